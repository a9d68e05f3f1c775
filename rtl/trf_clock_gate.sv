// Latch-based clock gate, mapped to the integrated clock gate cell in synthesis.
module trf_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  // ENABLE LATCH
  always_latch begin
    if (!clock)
      enable_latched = enable | test_enable;
  end

  // GATED CLOCK
  assign gated_clock = clock & enable_latched;

endmodule
