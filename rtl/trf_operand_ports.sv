// Operand A and B port registers with their credit counters.
module trf_operand_ports #(
  parameter int MAX_CREDITS = 8
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         reset_port_n,
  input  logic         scan_enable,
  input  logic         flush,
  input  logic [3:0]   credit_setting,
  input  logic         a_take,
  input  logic         b_take,
  input  logic [1:0]   a_cancel,
  input  logic [2:0]   b_cancel,
  input  logic         a_in_valid,
  input  logic [53:0]  a_in_info,
  input  logic [511:0] a_in_data,
  input  logic         b_in_valid,
  input  logic [511:0] b_in_data,
  input  logic         me_opa_credit,
  input  logic         me_opb_credit,
  output logic         a_credit_ok,
  output logic         b_credit_ok,
  output logic         me_opa_valid,
  output logic [53:0]  me_opa_info,
  output logic [511:0] me_opa_data,
  output logic         me_opb_valid,
  output logic [511:0] me_opb_data,
  output logic         a_beat_event,
  output logic         b_beat_event
);

  // CREDIT SETTING
  // A setting of zero or above the largest count means the largest count.
  logic [3:0] credit_limit;

  assign credit_limit = (credit_setting == 4'd0 || credit_setting > 4'(MAX_CREDITS)) ? 4'(MAX_CREDITS) : credit_setting;

  // CREDIT RETURN REGISTERS
  logic a_returned;
  logic b_returned;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      a_returned <= 1'b0;
      b_returned <= 1'b0;
    end else begin
      a_returned <= me_opa_credit;
      b_returned <= me_opb_credit;
    end
  end

  // CREDIT COUNTERS
  // Beats cancelled in the read pipeline at a flush give their credits back at once.
  logic [3:0] a_credits;
  logic [3:0] b_credits;
  logic [3:0] a_available;
  logic [3:0] b_available;

  assign a_available = a_credits + 4'(a_returned) + (flush ? 4'(a_cancel) : 4'd0);
  assign b_available = b_credits + 4'(b_returned) + (flush ? 4'(b_cancel) : 4'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      a_credits <= credit_limit;
      b_credits <= credit_limit;
    end else begin
      a_credits <= a_available - 4'(a_take);
      b_credits <= b_available - 4'(b_take);
    end
  end

  // CREDIT FLAGS
  // The select reads registered flags. A credit returned by a pulse can be spent in the cycle
  // after the pulse, which keeps the round trip within eight cycles when the engine pairs A and B beats.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      a_credit_ok <= 1'b1;
      b_credit_ok <= 1'b1;
    end else begin
      a_credit_ok <= (a_take ? a_available > 4'd1 : a_available != 4'd0) | me_opa_credit;
      b_credit_ok <= (b_take ? b_available > 4'd1 : b_available != 4'd0) | me_opb_credit;
    end
  end

  // PORT REGISTERS
  logic a_valid;
  logic b_valid;
  logic a_clock;
  logic b_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= a_in_valid;
      b_valid <= b_in_valid;
    end
  end

  trf_clock_gate u_gate_a (
    .clock       (clock),
    .enable      (a_in_valid),
    .test_enable (scan_enable),
    .gated_clock (a_clock)
  );

  always_ff @(posedge a_clock) begin
    me_opa_info <= a_in_info;
    me_opa_data <= a_in_data;
  end

  trf_clock_gate u_gate_b (
    .clock       (clock),
    .enable      (b_in_valid),
    .test_enable (scan_enable),
    .gated_clock (b_clock)
  );

  always_ff @(posedge b_clock) begin
    me_opb_data <= b_in_data;
  end

  // The valid outputs fall with the reset input itself, ahead of the pipelined reset.
  assign me_opa_valid = a_valid & reset_port_n;
  assign me_opb_valid = b_valid & reset_port_n;
  assign a_beat_event = a_valid;
  assign b_beat_event = b_valid;

  // CHECKS
  a_credit_in_range: assert property (
    @(posedge clock) disable iff (!reset_n)
    a_credits <= 4'(MAX_CREDITS) && !(a_take && a_available == 4'd0)
  );

  b_credit_in_range: assert property (
    @(posedge clock) disable iff (!reset_n)
    b_credits <= 4'(MAX_CREDITS) && !(b_take && b_available == 4'd0)
  );

endmodule
