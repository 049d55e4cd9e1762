module rs_corrector #(
  parameter int RS_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        grp_valid,
  input  logic [63:0] grp_data,
  input  logic        grp_start,
  input  logic        aligned,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_dropped,
  output logic        out_bad,
  output logic [2:0]  corrected,
  output logic        uncorrectable
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int k = 0; k < exponent % 255; k++) begin
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return power;
  endfunction

  // buffer rows are addressed as {bank, row} with row 0 to 14
  function automatic logic [7:0] next_row(input logic [7:0] address);
    if (address[3:0] == 4'd14) begin
      return {address[7:4] + 4'd1, 4'd0};
    end
    return {address[7:4], address[3:0] + 4'd1};
  endfunction

  localparam logic [6:0] LAST_DATA_GROUP = 7'd124;
  localparam logic [6:0] LAST_GROUP = 7'd126;

  // block framing
  logic       in_frame;
  logic [1:0] block;
  logic [6:0] group;
  logic [7:0] write_row;
  logic [7:0] block_row;
  logic       take;

  assign take = grp_valid && !grp_start && aligned && in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      block <= '0;
      group <= '0;
      write_row <= '0;
      block_row <= '0;
    end else if (!aligned || (grp_valid && grp_start)) begin
      // An incomplete block is dropped by rewinding to its first row.
      in_frame <= aligned;
      block <= '0;
      group <= '0;
      write_row <= block_row;
    end else if (take) begin
      if (group == LAST_GROUP) begin
        group <= '0;
        block <= block + 2'd1;
        block_row <= write_row;
        if (block == 2'd3) begin
          in_frame <= 1'b0;
        end
      end else begin
        group <= group + 7'd1;
      end
      if (group <= LAST_DATA_GROUP) begin
        write_row <= next_row(write_row);
      end
    end
  end

  logic gap;
  logic frame_gap;

  // A super block that ends early, a loss of alignment and groups past the
  // fourth block drop data that the parser has no other way to notice, so
  // the next super block is marked by out_dropped. The first one after reset
  // is marked too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 1'b1;
      frame_gap <= 1'b0;
    end else if (grp_valid && grp_start) begin
      gap <= 1'b0;
      frame_gap <= gap || in_frame;
    end else if (!aligned || (grp_valid && !in_frame)) begin
      gap <= 1'b1;
    end
  end

  logic        buffer_write;
  logic [7:0]  buffer_row;
  logic [63:0] group_data;
  logic        syndrome_enable;
  logic        syndrome_first;
  logic        syndrome_last;
  logic        block_first;
  logic        block_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      syndrome_enable <= 1'b0;
    end else begin
      buffer_write <= take && group <= LAST_DATA_GROUP;
      syndrome_enable <= take;
    end
    buffer_row <= write_row;
    group_data <= grp_data;
    syndrome_first <= group == '0;
    syndrome_last <= group == LAST_GROUP;
    block_first <= block == '0;
    block_dropped <= frame_gap;
  end

  // syndromes, two symbols of each codeword per group
  logic [7:0] accumulator [4][4];
  logic [7:0] accumulator_next [4][4];

  for (genvar word = 0; word < 4; word++) begin : g_word
    for (genvar root = 0; root < 4; root++) begin : g_root
      logic [7:0] held;
      logic [7:0] early;

      gf256_mul u_held  (.a(accumulator[word][root]), .b(alpha_power(2 * root)), .product(held));
      gf256_mul u_early (.a(group_data[8 * word +: 8]), .b(alpha_power(root)), .product(early));

      assign accumulator_next[word][root] = (syndrome_first ? 8'h00 : held) ^ early ^ group_data[8 * word + 32 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_enable) begin
      accumulator <= accumulator_next;
    end
  end

  // codewords waiting for an engine
  logic [31:0] pending [4];
  logic        pending_valid;
  logic [1:0]  pending_index;
  logic        pending_first;
  logic        pending_dropped;
  logic        dispatch_first;
  logic        dispatch_dropped;
  logic        block_done;

  logic [RS_ENGINES-1:0] engine_idle;
  logic [RS_ENGINES-1:0] engine_start;
  logic [RS_ENGINES-1:0] engine_done;
  logic [RS_ENGINES-1:0] engine_uncorrectable;
  logic [1:0]            engine_count [RS_ENGINES];
  logic [7:0]            engine_symbol0 [RS_ENGINES];
  logic [7:0]            engine_value0 [RS_ENGINES];
  logic [7:0]            engine_symbol1 [RS_ENGINES];
  logic [7:0]            engine_value1 [RS_ENGINES];

  assign block_done = syndrome_enable && syndrome_last;

  // At most one codeword starts a cycle, on the lowest idle engine. Every
  // engine takes the same time, so no two results arrive together and they
  // arrive in codeword order.
  always_comb begin
    engine_start = '0;
    for (int engine = RS_ENGINES - 1; engine >= 0; engine--) begin
      if (pending_valid && engine_idle[engine]) begin
        engine_start = '0;
        engine_start[engine] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_index <= '0;
    end else if (block_done) begin
      pending_valid <= 1'b1;
      pending_index <= '0;
    end else if (engine_start != '0) begin
      pending_index <= pending_index + 2'd1;
      if (pending_index == 2'd3) begin
        pending_valid <= 1'b0;
      end
    end
    if (block_done) begin
      for (int word = 0; word < 4; word++) begin
        pending[word] <= {accumulator_next[word][3], accumulator_next[word][2], accumulator_next[word][1], accumulator_next[word][0]};
      end
      pending_first <= block_first;
      pending_dropped <= block_dropped;
    end
    if (engine_start != '0 && pending_index == '0) begin
      dispatch_first <= pending_first;
      dispatch_dropped <= pending_dropped;
    end
  end

  pending_free: assert property (@(posedge clk) disable iff (!rst_n)
    block_done |-> !pending_valid || (engine_start != '0 && pending_index == 2'd3));

  for (genvar engine = 0; engine < RS_ENGINES; engine++) begin : g_engine
    rs_engine u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (engine_start[engine]),
      .syndromes    (pending[pending_index]),
      .idle         (engine_idle[engine]),
      .done         (engine_done[engine]),
      .uncorrectable(engine_uncorrectable[engine]),
      .count        (engine_count[engine]),
      .symbol0      (engine_symbol0[engine]),
      .value0       (engine_value0[engine]),
      .symbol1      (engine_symbol1[engine]),
      .value1       (engine_value1[engine])
    );
  end

  // results, in codeword order within a block
  logic       result_valid;
  logic [7:0] result_symbol0;
  logic [7:0] result_value0;
  logic [7:0] result_symbol1;
  logic [7:0] result_value1;
  logic [1:0] result_count_next;
  logic       result_uncorrectable_next;
  logic [7:0] result_symbol0_next;
  logic [7:0] result_value0_next;
  logic [7:0] result_symbol1_next;
  logic [7:0] result_value1_next;

  always_comb begin
    result_count_next = '0;
    result_uncorrectable_next = 1'b0;
    result_symbol0_next = '0;
    result_value0_next = '0;
    result_symbol1_next = '0;
    result_value1_next = '0;
    for (int engine = 0; engine < RS_ENGINES; engine++) begin
      if (engine_done[engine]) begin
        result_count_next = result_count_next | engine_count[engine];
        result_uncorrectable_next = result_uncorrectable_next | engine_uncorrectable[engine];
        result_symbol0_next = result_symbol0_next | engine_symbol0[engine];
        result_value0_next = result_value0_next | engine_value0[engine];
        result_symbol1_next = result_symbol1_next | engine_symbol1[engine];
        result_value1_next = result_value1_next | engine_value1[engine];
      end
    end
  end

  one_result: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(engine_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      corrected <= '0;
      uncorrectable <= 1'b0;
    end else begin
      result_valid <= engine_done != '0;
      corrected <= {1'b0, result_count_next};
      uncorrectable <= result_uncorrectable_next;
    end
    result_symbol0 <= result_symbol0_next;
    result_value0 <= result_value0_next;
    result_symbol1 <= result_symbol1_next;
    result_value1 <= result_value1_next;
  end

  // corrections of the block being decoded
  logic [1:0] result_index;
  logic [1:0] collect_count [4];
  logic [7:0] collect_symbol0 [4];
  logic [7:0] collect_value0 [4];
  logic [7:0] collect_symbol1 [4];
  logic [7:0] collect_value1 [4];
  logic       collect_bad;
  logic       collect_first;
  logic       collect_dropped;
  logic       collect_ready;
  logic       read_begin;
  logic       reading;

  assign read_begin = collect_ready && !reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_index <= '0;
      collect_ready <= 1'b0;
    end else begin
      if (result_valid) begin
        result_index <= result_index + 2'd1;
      end
      if (result_valid && result_index == 2'd3) begin
        collect_ready <= 1'b1;
      end else if (read_begin) begin
        collect_ready <= 1'b0;
      end
    end
    if (result_valid) begin
      collect_count[result_index] <= corrected[1:0];
      collect_symbol0[result_index] <= result_symbol0;
      collect_value0[result_index] <= result_value0;
      collect_symbol1[result_index] <= result_symbol1;
      collect_value1[result_index] <= result_value1;
      collect_bad <= (result_index != '0 && collect_bad) || uncorrectable;
      // The first result of a block always comes before the next block is
      // dispatched, so dispatch_first still belongs to it.
      if (result_index == '0) begin
        collect_first <= dispatch_first;
        collect_dropped <= dispatch_dropped;
      end
    end
  end

  collect_free: assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> !collect_ready || !reading);

  // corrections of the block being read
  logic [1:0] apply_count [4];
  logic [7:0] apply_symbol0 [4];
  logic [7:0] apply_value0 [4];
  logic [7:0] apply_symbol1 [4];
  logic [7:0] apply_value1 [4];
  logic       apply_bad;
  logic       apply_first;
  logic       apply_dropped;
  logic [6:0] read_group;
  logic [7:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_group <= '0;
      read_row <= '0;
    end else if (read_begin) begin
      reading <= 1'b1;
      read_group <= '0;
    end else if (reading) begin
      read_group <= read_group + 7'd1;
      read_row <= next_row(read_row);
      if (read_group == LAST_DATA_GROUP) begin
        reading <= 1'b0;
      end
    end
    if (read_begin) begin
      apply_count <= collect_count;
      apply_symbol0 <= collect_symbol0;
      apply_value0 <= collect_value0;
      apply_symbol1 <= collect_symbol1;
      apply_value1 <= collect_value1;
      apply_bad <= collect_bad;
      apply_first <= collect_first;
      apply_dropped <= collect_dropped;
    end
  end

  logic [63:0] buffer_data;

  // An enabled read never addresses the row written in the same cycle: when a
  // block's read begins, the writer is 5 rows behind the reader (modulo 240),
  // and a writer that rewinds after a dropped block lands only on the row of
  // a reader that has drained and is no longer enabled. The register-file
  // implementation of the buffer relies on this.
  buffer_collision: assert property (@(posedge clk) disable iff (!rst_n)
    reading && buffer_write |-> read_row != buffer_row);

  cb_buffer u_cbuf (
    .clk    (clk),
    .scan_en(scan_en),
    .wr_en  (buffer_write),
    .wr_addr(buffer_row),
    .wr_data(group_data),
    .rd_en  (reading),
    .rd_addr(read_row),
    .rd_data(buffer_data)
  );

  // The buffer returns a row two cycles after its address, and the mask is
  // built in the second of them.
  logic       fetch_valid;
  logic [6:0] fetch_group;
  logic       fetch_start;
  logic       fetch_dropped;
  logic       fetch_bad;
  logic       merge_valid;
  logic       merge_start;
  logic       merge_dropped;
  logic       merge_bad;
  logic [63:0] mask;
  logic [63:0] mask_next;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [7:0] target;
      logic [1:0] word;
      word = 2'(byte_index % 4);
      target = {fetch_group, byte_index >= 4};
      mask_next[8 * byte_index +: 8] =
          ((apply_count[word] != 2'd0 && apply_symbol0[word] == target) ? apply_value0[word] : 8'h00) |
          ((apply_count[word] == 2'd2 && apply_symbol1[word] == target) ? apply_value1[word] : 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      merge_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
      merge_valid <= fetch_valid;
      out_valid <= merge_valid;
    end
    fetch_group <= read_group;
    fetch_start <= apply_first && read_group == '0;
    fetch_dropped <= apply_dropped;
    fetch_bad <= apply_bad;
    merge_start <= fetch_start;
    merge_dropped <= fetch_dropped;
    merge_bad <= fetch_bad;
    mask <= mask_next;
    out_data <= buffer_data ^ mask;
    out_first <= merge_valid && merge_start;
    out_dropped <= merge_valid && merge_start && merge_dropped;
    out_bad <= merge_valid && merge_bad;
  end

endmodule
