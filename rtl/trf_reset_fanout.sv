// Local copies of the synchronized clk_core reset, one register for each unit.
module trf_reset_fanout #(
  parameter int UNITS = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  output logic [UNITS-1:0] unit_reset_n
);

  // LOCAL RESET REGISTERS
  // The registers are kept apart in synthesis, so each drives only its own unit and the reset
  // reaches every flop one cycle after the synchronizer.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    (* keep *)
    always_ff @(posedge clock) begin
      unit_reset_n[u] <= reset_n;
    end
  end

endmodule
