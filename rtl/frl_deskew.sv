module frl_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_valid,
  input  logic [63:0] lane_data,
  input  logic [3:0]  lane_start,
  input  logic [3:0]  lane_locked,
  output logic        grp_valid,
  output logic [63:0] grp_data,
  output logic        grp_start,
  output logic        aligned,
  output logic        align_loss
);

  // one FIFO of eight characters a lane, the start flag in bit 16
  logic [16:0] entries [4][8];
  logic [3:0]  write_pointer [4];
  logic [3:0]  read_pointer [4];
  logic [16:0] head [4];
  logic [3:0]  not_empty;
  logic [3:0]  full;
  logic [3:0]  head_start;
  logic        all_ready;
  logic        pop_group;
  logic        loss;
  logic [3:0]  drop;
  logic [3:0]  overflow;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] used;
      used = write_pointer[lane] - read_pointer[lane];
      head[lane] = entries[lane][read_pointer[lane][2:0]];
      not_empty[lane] = used != 4'd0;
      full[lane] = used[3];
      head_start[lane] = not_empty[lane] && head[lane][16];
    end
  end

  assign all_ready = not_empty == 4'hF;
  assign overflow = lane_valid & full;
  assign pop_group = all_ready && (aligned || (head_start == 4'hF && lane_locked == 4'hF));

  // loss of alignment
  assign loss = aligned && (lane_locked != 4'hF || (all_ready && head_start != 4'h0 && head_start != 4'hF)
                            || (overflow & ~{4{pop_group}}) != 4'h0);

  // While unaligned, a lane drops its head until it is a start character. It
  // drops a start character too when the FIFO would overflow.
  assign drop = (aligned || pop_group) ? 4'h0 : not_empty & (~head_start | overflow);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane]) begin
        entries[lane][write_pointer[lane][2:0]] <= {lane_start[lane], lane_data[16 * lane +: 16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || loss || !lane_locked[lane]) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
      end else begin
        if (lane_valid[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 4'd1;
        end
        if (pop_group || drop[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      align_loss <= 1'b0;
      grp_valid <= 1'b0;
    end else begin
      aligned <= !loss && (aligned || pop_group);
      align_loss <= loss;
      grp_valid <= pop_group && !loss;
    end
    grp_start <= head_start == 4'hF;
    grp_data <= {head[3][15:0], head[2][15:0], head[1][15:0], head[0][15:0]};
  end

endmodule
