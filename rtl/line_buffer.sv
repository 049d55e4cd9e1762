module line_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [10:0] wr_addr,
  output logic        wr_full,
  output logic        link_discard,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_req,
  input  logic        rd_skip,
  output logic [10:0] rd_addr,
  output logic [10:0] rd_avail,
  output logic [63:0] rd_data,
  output logic        rd_data_valid,
  output logic        pix_discard,
  input  logic        scan_en
);

  function automatic logic [10:0] gray_to_bin(input logic [10:0] gray);
    for (int i = 0; i < 11; i++) begin
      gray_to_bin[i] = ^(gray >> i);
    end
  endfunction

  logic         wr_running;
  logic         rd_running;
  logic         wr_running_sync;
  logic         rd_running_sync;
  logic [10:0]  wr_ptr;
  logic [10:0]  wr_gray;
  logic [10:0]  wr_gray_sync;
  logic [10:0]  rd_ptr_wr;
  logic         wr_take;
  logic [7:0]   ram_we;
  logic [6:0]   ram_waddr;
  logic [63:0]  ram_wdata;
  logic [10:0]  rd_ptr;
  logic [10:0]  rd_gray;
  logic [10:0]  rd_gray_sync;
  logic [10:0]  wr_ptr_rd;
  logic         rd_nonempty;
  logic         rd_take;
  logic         rd_read;
  logic [7:0]   ram_re;
  logic         read_q;
  logic [2:0]   read_sel_q;
  logic [511:0] ram_rdata;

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
    .WIDTH (11)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // The converted pointer sits one register behind the synchronizer, so a
  // pointer jump from a pix reset is never seen before link_discard.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_ptr_wr <= '0;
    end else begin
      rd_ptr_wr <= gray_to_bin(rd_gray_sync);
    end
  end

  assign link_discard = ~rd_running_sync;
  assign wr_full      = link_discard | ((wr_ptr[10] != rd_ptr_wr[10]) & (wr_ptr[9:0] == rd_ptr_wr[9:0]));
  assign wr_take      = wr_en & ~wr_full;
  assign wr_addr      = wr_ptr;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || link_discard) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr + 11'(wr_take);
      wr_gray <= wr_ptr ^ (wr_ptr >> 1);
    end
  end

  // macro write registers, nothing between them and the pins
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      ram_we <= '0;
    end else begin
      ram_we <= wr_take ? (8'd1 << wr_ptr[2:0]) : 8'd0;
    end
  end

  always_ff @(posedge wr_clk) begin
    ram_waddr <= wr_ptr[9:3];
    ram_wdata <= wr_data;
  end

  lb_ram u_ram [7:0] (
    .wclk  (wr_clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (rd_clk),
    .re    (ram_re),
    .raddr (rd_ptr[9:3]),
    .rdata (ram_rdata),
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
    .WIDTH (11)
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

  assign pix_discard = ~wr_running_sync;
  assign rd_nonempty = ~pix_discard & (wr_ptr_rd != rd_ptr);
  assign rd_avail    = pix_discard ? 11'd0 : wr_ptr_rd - rd_ptr;
  assign rd_take     = (rd_req | rd_skip) & rd_nonempty;
  assign rd_read     = rd_req & rd_nonempty;
  assign rd_addr     = rd_ptr;
  assign ram_re      = rd_read ? (8'd1 << rd_ptr[2:0]) : 8'd0;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || pix_discard) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr + 11'(rd_take);
      rd_gray <= rd_ptr ^ (rd_ptr >> 1);
    end
  end

  // macro output, bank select, output register
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || pix_discard) begin
      read_q        <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_q        <= rd_read;
      rd_data_valid <= read_q;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_read) begin
      read_sel_q <= rd_ptr[2:0];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_q) begin
      rd_data <= ram_rdata[64*read_sel_q +: 64];
    end
  end

endmodule
