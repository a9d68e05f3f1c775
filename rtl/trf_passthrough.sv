// Two-stage pipeline for the vector unit's store-data bus.
module trf_passthrough (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage1_clock;
  logic         stage2_clock;

  // STAGE 1
  always_ff @(posedge clock) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  trf_clock_gate u_gate_stage1 (
    .clock       (clock),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= in_data;
  end

  // STAGE 2
  always_ff @(posedge clock) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage1_valid;
  end

  trf_clock_gate u_gate_stage2 (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    out_data <= stage1_data;
  end

endmodule
