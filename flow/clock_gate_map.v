module trf_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);
  ICGx1_ASAP7_75t_L u_icg (.CLK(clock), .ENA(enable), .SE(test_enable), .GCLK(gated_clock));
endmodule
