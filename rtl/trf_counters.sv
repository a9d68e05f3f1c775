// Event counters in clk_core, cleared by a command toggle from the aclk registers.
module trf_counters (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic [7:0]   event_strobe,
  input  logic         clear_toggle,
  input  logic         aclk_reset_n,
  output logic [255:0] counts
);

  // CLEAR TOGGLE
  // The copy follows the toggle in every cycle and a difference fires only while both resets
  // are released, so a toggle that either reset has cleared on one side never fires again.
  logic toggle_copy;
  logic clear;

  always_ff @(posedge clock) begin
    toggle_copy <= clear_toggle;
  end

  assign clear = (clear_toggle != toggle_copy) & reset_n & aclk_reset_n;

  // EVENT REGISTER
  // The strobes are registered first because they come from across the block.
  logic [7:0] event_pending;

  always_ff @(posedge clock) begin
    if (!reset_n)
      event_pending <= 8'b0;
    else
      event_pending <= event_strobe;
  end

  // COUNTERS
  // A clear in the cycle of an event wins, and that event is not counted.
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    trf_clock_gate u_gate (
      .clock       (clock),
      .enable      (event_pending[i] | clear | ~reset_n),
      .test_enable (scan_enable),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!reset_n || clear)
        count <= 32'b0;
      else
        count <= count + 32'd1;
    end

    assign counts[32*i +: 32] = count;
  end

endmodule
