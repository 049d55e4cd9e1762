module packet_queue (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [6:0]  wr_used,
  output logic        link_discard,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_full,
  output logic        pix_discard,
  input  logic        scan_en
);

  function automatic logic [6:0] gray_to_bin(input logic [6:0] gray);
    for (int i = 0; i < 7; i++) begin
      gray_to_bin[i] = ^(gray >> i);
    end
  endfunction

  logic        wr_running;
  logic        rd_running;
  logic        wr_running_sync;
  logic        rd_running_sync;
  logic [6:0]  wr_ptr;
  logic [6:0]  wr_gray;
  logic [6:0]  wr_gray_sync;
  logic [6:0]  rd_ptr_wr;
  logic [6:0]  used;
  logic        wr_full;
  logic        wr_take;
  logic        ram_we;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [6:0]  pop_ptr;
  logic [6:0]  fetch_ptr;
  logic [6:0]  rd_gray;
  logic [6:0]  rd_gray_sync;
  logic [6:0]  wr_ptr_rd;
  logic        head_valid;
  logic        pop;
  logic        fetch;

  // write side
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_running <= 1'b0;
    end else begin
      wr_running <= 1'b1;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_rd_running_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_running),
    .q     (rd_running_sync)
  );

  sync_2ff #(
    .WIDTH (7)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // one register behind the synchronizer, as in the line buffer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_ptr_wr <= '0;
    end else begin
      rd_ptr_wr <= gray_to_bin(rd_gray_sync);
    end
  end

  assign link_discard = ~rd_running_sync;
  assign used         = wr_ptr - rd_ptr_wr;
  assign wr_used      = link_discard ? 7'd64 : used;
  assign wr_full      = link_discard | ((wr_ptr[6] != rd_ptr_wr[6]) & (wr_ptr[5:0] == rd_ptr_wr[5:0]));
  assign wr_take      = wr_en & ~wr_full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || link_discard) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr + 7'(wr_take);
      wr_gray <= wr_ptr ^ (wr_ptr >> 1);
    end
  end

  // macro write registers
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      ram_we <= 1'b0;
    end else begin
      ram_we <= wr_take;
    end
  end

  always_ff @(posedge wr_clk) begin
    ram_waddr <= wr_ptr[5:0];
    ram_wdata <= wr_data;
  end

  pq_ram u_ram (
    .wclk  (wr_clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (rd_clk),
    .re    (fetch),
    .raddr (fetch_ptr[5:0]),
    .rdata (rd_data),
    .test_enable (scan_en)
  );

  // read side
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_running <= 1'b0;
    end else begin
      rd_running <= 1'b1;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_wr_running_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_running),
    .q     (wr_running_sync)
  );

  sync_2ff #(
    .WIDTH (7)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_ptr_rd <= '0;
    end else begin
      wr_ptr_rd <= gray_to_bin(wr_gray_sync);
    end
  end

  // The head record is the macro output itself, which holds until the next
  // read. The pointer sent to the link side counts popped records, so the
  // head still counts as in use.
  assign pix_discard = ~wr_running_sync;
  assign rd_valid    = head_valid & ~pix_discard;
  assign fetch_ptr   = pop_ptr + 7'(head_valid);
  assign pop         = rd_pop & rd_valid;
  assign fetch       = ~pix_discard & (wr_ptr_rd != fetch_ptr) & (~head_valid | pop);
  assign rd_full     = ~pix_discard & (wr_ptr_rd[6] != pop_ptr[6]) & (wr_ptr_rd[5:0] == pop_ptr[5:0]);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || pix_discard) begin
      pop_ptr    <= '0;
      rd_gray    <= '0;
      head_valid <= 1'b0;
    end else begin
      pop_ptr    <= pop_ptr + 7'(pop);
      rd_gray    <= pop_ptr ^ (pop_ptr >> 1);
      head_valid <= fetch | (head_valid & ~pop);
    end
  end

endmodule
