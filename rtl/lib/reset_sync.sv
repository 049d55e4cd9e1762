module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  logic func_select;

  assign func_select = ~scan_mode;

  // A kit cell keeps the bypass a plain AND-OR, so that case analysis on
  // scan_mode cuts the raw reset out of functional timing. Synthesis builds
  // a ternary as a glitch-free mux whose reset arc stays live.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (sync_stage2),
    .A2 (func_select),
    .B1 (rst_n_in),
    .B2 (scan_mode),
    .Y  (rst_n_out)
  );

endmodule
