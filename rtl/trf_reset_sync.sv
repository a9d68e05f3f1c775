// Reset synchronizer with asynchronous assertion and two-flop release.
module trf_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] release_stage;

  // RELEASE FLOPS
  // These two flops stay off the scan chains, since scan controls the reset through test_mode.
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // TEST BYPASS
  assign reset_out_n = test_mode ? reset_in_n : release_stage[1];

endmodule
