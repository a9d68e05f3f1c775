// One single-port array: a pair of 64x256 macros with rows rotated across the pair.
module trf_array (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic         request_column,
  input  logic [1:0]   request_slot,
  input  logic [3:0]   request_index,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // ISSUE AND WRITE REGISTERS
  logic         issue_valid;
  logic         issue_write;
  logic         issue_column;
  logic [1:0]   issue_slot;
  logic [3:0]   issue_index;
  logic [511:0] issue_data;
  logic         issue_clock;
  logic         write_clock;

  always_ff @(posedge clock) begin
    if (!reset_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= request_valid;
  end

  trf_clock_gate u_gate_issue (
    .clock       (clock),
    .enable      (request_valid),
    .test_enable (scan_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_write <= request_write;
    issue_column <= request_column;
    issue_slot <= request_slot;
    issue_index <= request_index;
  end

  trf_clock_gate u_gate_write (
    .clock       (clock),
    .enable      (request_valid & request_write),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    issue_data <= write_data;
  end

  // ADDRESS AND ROTATION DECODE
  // A column read takes the same half of rows 2j and 2j+1, so the macros get different addresses.
  logic [5:0]   address0;
  logic [5:0]   address1;
  logic         swap;
  logic [255:0] write_data0;
  logic [255:0] write_data1;

  always_comb begin
    if (issue_column) begin
      address0 = {issue_slot, issue_index[2:0], issue_index[3]};
      address1 = {issue_slot, issue_index[2:0], ~issue_index[3]};
      swap = issue_index[3];
    end else begin
      address0 = {issue_slot, issue_index};
      address1 = {issue_slot, issue_index};
      swap = issue_index[0];
    end
  end

  assign write_data0 = issue_index[0] ? issue_data[511:256] : issue_data[255:0];
  assign write_data1 = issue_index[0] ? issue_data[255:0] : issue_data[511:256];

  // MACRO PAIR
  logic [255:0] macro_data0;
  logic [255:0] macro_data1;

  trf_sram u_sram0 (
    .clock        (clock),
    .chip_enable  (issue_valid),
    .write_enable (issue_write),
    .address      (address0),
    .write_data   (write_data0),
    .read_data    (macro_data0)
  );

  trf_sram u_sram1 (
    .clock        (clock),
    .chip_enable  (issue_valid),
    .write_enable (issue_write),
    .address      (address1),
    .write_data   (write_data1),
    .read_data    (macro_data1)
  );

  // READ STAGE
  logic read_valid;
  logic read_swap;
  logic read_clock;

  always_ff @(posedge clock) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_valid & ~issue_write;
  end

  always_ff @(posedge clock) begin
    read_swap <= swap;
  end

  trf_clock_gate u_gate_read (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (read_swap)
      read_data <= {macro_data0, macro_data1};
    else
      read_data <= {macro_data1, macro_data0};
  end

  // READ LATENCY
  // A read presented in cycle 0 must load the read register at the end of cycle 2.
  read_in_cycle_three: assert property (
    @(posedge clock) disable iff (!reset_n)
    !$past(reset_n, 1) || !$past(reset_n, 2) || read_valid == $past(request_valid && !request_write, 2)
  );

endmodule
