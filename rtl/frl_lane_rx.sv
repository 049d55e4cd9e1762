module frl_lane_rx #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] rx_bits,
  input  logic        rx_valid,
  output logic        char_valid,
  output logic [15:0] char_data,
  output logic        char_start,
  output logic        locked,
  output logic        hdr_error
);

  localparam logic [15:0] SEED = 16'hFFFF - 16'(LANE);
  localparam logic [15:0] SR_PAYLOAD = 16'hA55A;
  localparam logic [15:0] SSB_PAYLOAD = 16'h5AA5;

  function automatic logic [15:0] advance(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int k = 0; k < 16; k++) begin
      next = {next[14:0], next[15] ^ next[4] ^ next[3] ^ next[2]};
    end
    return next;
  endfunction

  // port registers
  logic [11:0] bits;
  logic        bits_valid;

  always_ff @(posedge clk) begin
    bits <= rx_bits;
    if (!rst_n) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= rx_valid;
    end
  end

  // gearbox, the newest bits at the top
  logic [28:0]       gearbox;
  logic signed [5:0] stored;
  logic              emit;
  logic [17:0]       word;
  logic              header_ok;
  logic              slip;
  logic              slip_pending;
  logic              counted;
  logic signed [5:0] stored_next;

  always_ff @(posedge clk) begin
    if (bits_valid) begin
      gearbox <= {bits, gearbox[28:12]};
    end
  end

  assign emit = stored >= 6'sd18;

  always_comb begin
    word = '0;
    for (int offset = 0; offset < 12; offset++) begin
      if (stored == 6'(29 - offset)) begin
        word = gearbox[offset +: 18];
      end
    end
  end

  // A slip takes effect one cycle after its bad header, to keep the header
  // check out of the loop through stored. A character taken in that cycle
  // still has the old offset and is ignored by the search.
  assign header_ok = word[0] ^ word[1];
  assign counted = emit && !slip_pending;
  assign slip = counted && !header_ok && !locked;

  // The count of bits not yet taken drops to -1 when a slip takes a bit
  // that has not arrived.
  always_comb begin
    stored_next = stored;
    if (bits_valid) begin
      stored_next = stored_next + 6'sd12;
    end
    if (emit) begin
      stored_next = stored_next - 6'sd18;
    end
    if (slip_pending) begin
      stored_next = stored_next - 6'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      slip_pending <= 1'b0;
    end else begin
      stored <= stored_next;
      slip_pending <= slip;
    end
  end

  // alignment
  logic [5:0] good_run;
  logic [5:0] window_count;
  logic [2:0] bad_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_run <= '0;
      window_count <= '0;
      bad_count <= '0;
    end else if (counted && !locked) begin
      if (!header_ok) begin
        good_run <= '0;
      end else if (good_run == 6'd63) begin
        locked <= 1'b1;
        window_count <= '0;
        bad_count <= '0;
      end else begin
        good_run <= good_run + 6'd1;
      end
    end else if (emit) begin
      window_count <= window_count + 6'd1;
      if (!header_ok && bad_count == 3'd7) begin
        locked <= 1'b0;
        good_run <= '0;
      end else if (window_count == 6'd63) begin
        bad_count <= '0;
      end else if (!header_ok) begin
        bad_count <= bad_count + 3'd1;
      end
    end
  end

  logic [17:0] character;
  logic        character_valid;

  always_ff @(posedge clk) begin
    character <= word;
    if (!rst_n) begin
      character_valid <= 1'b0;
    end else begin
      character_valid <= emit && locked;
    end
  end

  // decode and descramble
  logic [15:0] payload;
  logic        control;
  logic        start;
  logic        error;
  logic        scrambler_reset;
  logic [15:0] scrambler;
  logic [15:0] key;

  assign payload = character[17:2];
  assign control = character[1:0] == 2'b10;
  assign scrambler_reset = control && payload == SR_PAYLOAD;
  assign start = scrambler_reset || (control && payload == SSB_PAYLOAD);
  assign error = character[1:0] == 2'b00 || character[1:0] == 2'b11 || (control && !start);

  // The key bit of payload bit k is s[15] after k steps, which is s[15-k] now.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      key[k] = scrambler[15 - k];
    end
  end

  // A control header with an unknown payload is most likely a data character
  // with a damaged header, so the state advances past it as the sender's did.
  always_ff @(posedge clk) begin
    if (character_valid && scrambler_reset) begin
      scrambler <= SEED;
    end else if (character_valid && !start) begin
      scrambler <= advance(scrambler);
    end
  end

  // Characters ahead of the first SR after lock are held back, because they
  // would be descrambled with a stale state.
  logic seeded;
  logic deliver;

  assign deliver = character_valid && (seeded || scrambler_reset);

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      seeded <= 1'b0;
    end else if (character_valid && scrambler_reset) begin
      seeded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      char_valid <= 1'b0;
      char_start <= 1'b0;
      hdr_error <= 1'b0;
    end else begin
      char_valid <= deliver;
      char_start <= deliver && start;
      hdr_error <= character_valid && error;
    end
    char_data <= control ? 16'h0000 : payload ^ key;
  end

endmodule
