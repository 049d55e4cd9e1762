module rs_corrector_tb #(
  parameter int RS_ENGINES = 2
);
  import rs_model::*;

  localparam int RANDOM_ERRORS = -1;

  typedef struct {
    logic [63:0] data;
    bit          first;
    bit          dropped;
    bit          bad;
  } group_t;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        grp_valid;
  logic [63:0] grp_data;
  logic        grp_start;
  logic        aligned;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_dropped;
  logic        out_bad;
  logic [2:0]  corrected;
  logic        uncorrectable;

  rs_corrector #(.RS_ENGINES(RS_ENGINES)) dut (.*);

  group_t expected [$];
  int     mismatches = 0;
  int     groups_checked = 0;
  int     expected_corrected = 0;
  int     expected_uncorrectable = 0;
  int     seen_corrected = 0;
  int     seen_uncorrectable = 0;
  int     occupancy;
  int     peak_occupancy = 0;
  int     share = 2;
  int     slot = 0;
  bit     dropped_next = 1;

  function automatic int row_number(logic [7:0] address);
    return 15 * int'(address[7:4]) + int'(address[3:0]);
  endfunction

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // pacing: a group may go in share of every three cycles
  task automatic send(input logic [63:0] data, input bit start);
    @(negedge clk);
    while (slot % 3 >= share) begin
      grp_valid = 1'b0;
      slot++;
      @(negedge clk);
    end
    grp_valid = 1'b1;
    grp_data = data;
    grp_start = start;
    slot++;
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      grp_valid = 1'b0;
    end
  endtask

  task automatic send_block(input int errors, input bit first, input int length);
    symbol_t received [4][254];
    bit      bad = 0;
    int      base = expected.size();
    if (length == 127) begin
      for (int g = 0; g < 125; g++) expected.push_back('{data: '0, first: first && g == 0, dropped: first && g == 0 && dropped_next, bad: 0});
      if (first) dropped_next = 0;
    end
    for (int word = 0; word < 4; word++) begin
      symbol_t codeword [254];
      symbol_t s [4];
      decode_t result;
      int      weight;
      bit      hit [254] = '{default: 0};
      for (int i = 0; i < 250; i++) codeword[i] = 8'($urandom);
      encode(codeword);
      weight = (errors == RANDOM_ERRORS) ? $urandom_range(3) : errors;
      for (int e = 0; e < weight; e++) begin
        int i;
        do i = $urandom_range(253); while (hit[i]);
        hit[i] = 1;
        codeword[i] ^= 8'($urandom_range(255, 1));
      end
      compute_syndromes(codeword, s);
      result = decode(s);
      received[word] = codeword;
      if (length == 127) begin
        if (result.fail) begin
          bad = 1;
          expected_uncorrectable++;
        end else begin
          expected_corrected += result.count;
          for (int k = 0; k < result.count; k++) codeword[result.symbol[k]] ^= result.value[k];
        end
        for (int g = 0; g < 125; g++) begin
          expected[base + g].data[8 * word +: 8] = codeword[2 * g];
          expected[base + g].data[8 * word + 32 +: 8] = codeword[2 * g + 1];
        end
      end
    end
    if (bad) begin
      for (int g = 0; g < 125; g++) expected[base + g].bad = 1;
    end
    for (int g = 0; g < length; g++) begin
      logic [63:0] data;
      for (int word = 0; word < 4; word++) begin
        data[8 * word +: 8] = received[word][2 * g];
        data[8 * word + 32 +: 8] = received[word][2 * g + 1];
      end
      send(data, 0);
    end
  endtask

  task automatic send_super_block(input int errors);
    send(64'($urandom), 1);
    for (int b = 0; b < 4; b++) send_block(errors, b == 0, 127);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        group_t want;
        if (expected.size() == 0) begin
          mismatches++;
          $display("unexpected group at %0t", $time);
        end else begin
          want = expected.pop_front();
          if (out_data !== want.data || out_first !== want.first || out_dropped !== want.dropped || out_bad !== want.bad) begin
            mismatches++;
            if (mismatches < 8) $display("group %0d: got %h first %0d dropped %0d bad %0d, want %h first %0d dropped %0d bad %0d",
                                         groups_checked, out_data, out_first, out_dropped, out_bad,
                                         want.data, want.first, want.dropped, want.bad);
          end
        end
        groups_checked++;
      end
      seen_corrected += int'(corrected);
      seen_uncorrectable += int'(uncorrectable);
      occupancy = (row_number(dut.write_row) - row_number(dut.read_row) + 240) % 240;
      if (occupancy > peak_occupancy) peak_occupancy = occupancy;
    end
  end

  task automatic drain(input string phase);
    pause(600);
    if (expected.size() != 0) begin
      mismatches++;
      $display("%s: %0d groups never came out", phase, expected.size());
      expected.delete();
    end
    $display("%s: peak buffer use %0d rows", phase, peak_occupancy);
    if (peak_occupancy > 240) mismatches++;
    peak_occupancy = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    grp_valid = 1'b0;
    grp_data = '0;
    grp_start = 1'b0;
    aligned = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // 12 Gbps, 0 to 3 errors in each codeword
    for (int n = 0; n < 3; n++) send_super_block(RANDOM_ERRORS);
    drain("random errors at 12 Gbps");

    // 12 Gbps, two errors in every codeword
    for (int n = 0; n < 4; n++) send_super_block(2);
    drain("two errors at 12 Gbps");

    // 6 Gbps
    share = 1;
    for (int n = 0; n < 2; n++) send_super_block(RANDOM_ERRORS);
    drain("random errors at 6 Gbps");
    share = 2;

    // a super block cut short drops its incomplete block, and the next one is marked
    send(64'h0, 1);
    send_block(1, 1, 127);
    send_block(1, 0, 60);
    dropped_next = 1;
    send_super_block(0);

    // groups past the fourth block are dropped until a start group
    for (int g = 0; g < 20; g++) send(64'($urandom), 0);
    dropped_next = 1;
    send_super_block(1);

    // loss of alignment drops the open block
    send(64'h0, 1);
    send_block(2, 1, 127);
    send_block(2, 0, 90);
    @(negedge clk);
    grp_valid = 1'b0;
    aligned = 1'b0;
    pause(10);
    aligned = 1'b1;
    dropped_next = 1;
    send_super_block(2);
    drain("framing");

    // super blocks that deliver no block: a start group after 2 and after
    // 121 groups, one straight after another, and a loss of alignment
    send(64'h0, 1);
    send_block(1, 1, 2);
    dropped_next = 1;
    send_super_block(1);
    send(64'h0, 1);
    send_block(1, 1, 121);
    dropped_next = 1;
    send_super_block(1);
    send(64'h0, 1);
    dropped_next = 1;
    send_super_block(0);
    send(64'h0, 1);
    send_block(2, 1, 40);
    @(negedge clk);
    grp_valid = 1'b0;
    aligned = 1'b0;
    pause(10);
    aligned = 1'b1;
    dropped_next = 1;
    send_super_block(2);
    send_super_block(1);
    drain("super blocks without a block");

    if (seen_corrected != expected_corrected || seen_uncorrectable != expected_uncorrectable) begin
      mismatches++;
      $display("counts: corrected %0d want %0d, uncorrectable %0d want %0d",
               seen_corrected, expected_corrected, seen_uncorrectable, expected_uncorrectable);
    end
    if (mismatches == 0) $display("PASS rs_corrector_tb: RS_ENGINES %0d, %0d groups, %0d symbols corrected, %0d uncorrectable",
                                  RS_ENGINES, groups_checked, seen_corrected, seen_uncorrectable);
    else $display("FAIL rs_corrector_tb: %0d mismatches", mismatches);
    $finish;
  end

endmodule
