module frl_lane_rx_tb #(
  parameter int LANE = 2,
  parameter int EVERY = 1
);

  localparam int SLIP = 2400;

  typedef struct {
    bit          start;
    bit          sr;
    logic [15:0] data;
  } character_t;

  logic        clk;
  logic        rst_n;
  logic [11:0] rx_bits;
  logic        rx_valid;
  logic        char_valid;
  logic [15:0] char_data;
  logic        char_start;
  logic        locked;
  logic        hdr_error;

  frl_lane_rx #(.LANE(LANE)) dut (.*);

  character_t sent [$];
  bit         stream [$];
  character_t segment [$];
  int         segment_errors = 0;
  int         segments = 0;
  int         failures = 0;
  int         lock_cycle [3];
  int         cycle = 0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  task automatic put_bits(input logic [17:0] value, input int count);
    for (int k = 0; k < count; k++) stream.push_back(value[k]);
  endtask

  // a segment opens with an SR, found in the sent stream by the data after it
  task automatic check_segment(input int expected_errors);
    int first = -1;
    int origin = -1;
    for (int j = 0; j + 8 < segment.size() && first < 0; j++) begin
      if (segment[j].start) begin
        for (int e = 0; e + 8 < sent.size() && origin < 0; e++) begin
          if (sent[e].sr) begin
            bit same = 1;
            for (int k = 1; k <= 8; k++) same &= segment[j + k].data == sent[e + k].data;
            if (same) origin = e;
          end
        end
        if (origin >= 0) first = j;
      end
    end
    if (first != 0) begin
      failures++;
      $display("segment %0d: the SR came as character %0d", segments, first);
    end else begin
      for (int j = first; j < segment.size(); j++) begin
        automatic character_t want = sent[origin + j - first];
        // characters taken between the slip and the loss of lock are not framed
        if (origin < SLIP && origin + j - first >= SLIP) break;
        if (segment[j].start != want.start || segment[j].data != want.data) begin
          failures++;
          if (failures < 6) $display("segment %0d char %0d: got %0d %h want %0d %h", segments, j,
                                     segment[j].start, segment[j].data, want.start, want.data);
        end
      end
      if (segment.size() - first < 200) begin
        failures++;
        $display("segment %0d: only %0d characters checked", segments, segment.size() - first);
      end
    end
    if (expected_errors >= 0 ? segment_errors != expected_errors : segment_errors < 8) begin
      failures++;
      $display("segment %0d: %0d header errors", segments, segment_errors);
    end
    segment.delete();
    segment_errors = 0;
  endtask

  always @(posedge clk) begin
    if (char_valid) segment.push_back('{start: char_start, sr: 0, data: char_data});
    if (hdr_error) segment_errors++;
  end

  initial begin
    automatic logic [15:0] scrambler = 16'hFFFF - 16'(LANE);
    automatic bit          previous_lock = 0;
    automatic int          expected_errors [3] = '{16, -1, 0};

    // scrambled stream with header faults, a bad SSB and a bit slip
    put_bits(18'h2A5A5, 11);
    for (int n = 0; n < 3600; n++) begin
      character_t item;
      logic [17:0] bits;
      if (n % 61 == 0) begin
        automatic bit sr = (n / 61) % 2 == 0;
        automatic logic [15:0] payload = sr ? 16'hA55A : 16'h5AA5;
        item = '{start: 1, sr: sr, data: 16'h0000};
        if (sr) scrambler = 16'hFFFF - 16'(LANE);
        // an unknown control payload passes as data zero and steps the state
        if (n == 61 * 9) begin
          payload[6] = !payload[6];
          item.start = 0;
          for (int k = 0; k < 16; k++) begin
            scrambler = {scrambler[14:0], scrambler[15] ^ scrambler[4] ^ scrambler[3] ^ scrambler[2]};
          end
        end
        bits = {payload, 2'b10};
      end else begin
        automatic logic [15:0] plain = 16'($urandom);
        logic [15:0] key;
        for (int k = 0; k < 16; k++) begin
          key[k] = scrambler[15];
          scrambler = {scrambler[14:0], scrambler[15] ^ scrambler[4] ^ scrambler[3] ^ scrambler[2]};
        end
        item = '{start: 0, sr: 0, data: plain};
        bits = {plain ^ key, 2'b01};
        if ((n >= 400 && n < 464 && n % 9 == 1) || (n >= 1200 && n < 1215)) bits[1:0] = (n % 2 == 1) ? 2'b11 : 2'b00;
      end
      sent.push_back(item);
      if (n == SLIP) put_bits(18'h15, 5);
      put_bits(bits, 18);
    end

    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_bits = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (stream.size() >= 12) begin
      @(negedge clk);
      cycle++;
      rx_valid = cycle % EVERY == 0;
      if (rx_valid) begin
        for (int k = 0; k < 12; k++) rx_bits[k] = stream.pop_front();
      end
      if (locked && !previous_lock) begin
        if (segments > 0) check_segment(expected_errors[segments - 1]);
        if (segments < 3) lock_cycle[segments] = cycle;
        segments++;
      end
      previous_lock = locked;
    end
    @(negedge clk);
    rx_valid = 1'b0;
    repeat (8) @(negedge clk);
    check_segment(expected_errors[segments - 1]);
    if (segments != 3) begin
      failures++;
      $display("locked %0d times, want 3", segments);
    end
    // 2,000 characters take 3,000 valid cycles
    if (lock_cycle[0] > 3000 * EVERY) failures++;
    if (failures == 0) $display("PASS frl_lane_rx_tb: lane %0d, locked at cycles %0d %0d %0d", LANE, lock_cycle[0], lock_cycle[1], lock_cycle[2]);
    else $display("FAIL frl_lane_rx_tb: %0d failures", failures);
    $finish;
  end

endmodule
