module frl_deskew_tb #(
  parameter int SHARE = 2
);

  localparam int SUPER_BLOCK = 61;
  localparam int CHARACTERS = 61 * 14;

  logic        clk;
  logic        rst_n;
  logic [3:0]  lane_valid;
  logic [63:0] lane_data;
  logic [3:0]  lane_start;
  logic [3:0]  lane_locked;
  logic        grp_valid;
  logic [63:0] grp_data;
  logic        grp_start;
  logic        aligned;
  logic        align_loss;

  frl_deskew dut (.*);

  // character c leaves lane n at cycle send_cycle[c] + skew[n]
  int send_cycle [CHARACTERS];
  int skew [4];
  int next_character [4] = '{0, 0, 0, 0};
  int cycle = 0;
  int failures = 0;
  int groups = 0;
  int losses = 0;
  int alignments = 0;
  int expected_group = -1;
  bit previous_aligned = 0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // lane 2 misses the start of super block 4, lane 1 unlocks in super block 9
  function automatic bit start_on(int lane, int index);
    return index % SUPER_BLOCK == 0 && !(lane == 2 && index == 4 * SUPER_BLOCK);
  endfunction

  function automatic bit unlocked(int lane, int index);
    return lane == 1 && index >= 9 * SUPER_BLOCK + 20 && index < 9 * SUPER_BLOCK + 30;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (align_loss) losses++;
      if (aligned && !previous_aligned) alignments++;
      previous_aligned = aligned;
      if (grp_valid && grp_start) begin
        groups++;
        if (grp_data != '0 || (expected_group >= 0 && expected_group % SUPER_BLOCK != 0)) begin
          failures++;
          $display("start group %h where group %0d was due", grp_data, expected_group);
        end
        expected_group = expected_group >= 0 ? expected_group + 1 : -2;
      end else if (grp_valid) begin
        automatic int index = int'(grp_data[13:0]);
        groups++;
        if (expected_group == -1 || (expected_group == -2 && index % SUPER_BLOCK != 1)
            || (expected_group >= 0 && index != expected_group)) begin
          failures++;
          $display("group %0d where %0d was due", index, expected_group);
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (grp_data[16 * lane +: 16] != {2'(lane), 14'(index)}) begin
            failures++;
            $display("group %0d lane %0d holds %h", index, lane, grp_data[16 * lane +: 16]);
          end
        end
        expected_group = index + 1;
      end
      if (align_loss) expected_group = -1;
    end
  end

  initial begin
    automatic int slot = 0;
    automatic int lead = 0;
    for (int c = 0; c < CHARACTERS; c++) begin
      while (slot % 3 >= SHARE) slot++;
      send_cycle[c] = 20 + slot;
      slot++;
    end
    // six characters between the earliest and the latest lane
    lead = 6 * 3 / SHARE;
    skew = '{lead / 2, lead, 0, lead / 3};
    rst_n = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    lane_start = '0;
    lane_locked = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (next_character[1] < CHARACTERS || next_character[0] < CHARACTERS) begin
      @(negedge clk);
      cycle++;
      lane_valid = '0;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int c = next_character[lane];
        lane_locked[lane] = cycle > 10 && !(c < CHARACTERS && unlocked(lane, c));
        if (c < CHARACTERS && send_cycle[c] + skew[lane] == cycle) begin
          lane_valid[lane] = lane_locked[lane];
          lane_start[lane] = start_on(lane, c);
          lane_data[16 * lane +: 16] = start_on(lane, c) ? 16'h0000 : {2'(lane), 14'(c)};
          next_character[lane]++;
        end
      end
    end
    @(negedge clk);
    lane_valid = '0;
    repeat (20) @(negedge clk);
    if (losses != 2 || alignments != 3) begin
      failures++;
      $display("%0d losses and %0d alignments, want 2 and 3", losses, alignments);
    end
    if (groups < CHARACTERS - 5 * SUPER_BLOCK) begin
      failures++;
      $display("only %0d groups", groups);
    end
    if (failures == 0) $display("PASS frl_deskew_tb: %0d groups, %0d losses", groups, losses);
    else $display("FAIL frl_deskew_tb: %0d failures", failures);
    $finish;
  end

endmodule
