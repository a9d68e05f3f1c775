// Operand B reads waiting behind their A reads, in A order.
module trf_pending_b #(
  parameter int DEPTH = 4
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic       flush,
  input  logic       push,
  input  logic [3:0] push_tile,
  input  logic       push_column,
  input  logic [3:0] push_beat,
  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head_tile,
  output logic       head_column,
  output logic [3:0] head_beat,
  output logic       room
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // POINTERS
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  logic [INDEX_BITS:0] count_kept;

  assign count_kept = count - (INDEX_BITS+1)'(pop);

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      room <= push ? count_kept < (INDEX_BITS+1)'(DEPTH - 1) : count_kept < (INDEX_BITS+1)'(DEPTH);
      if (push)
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      count <= count_kept + (INDEX_BITS+1)'(push);
    end
  end

  assign head_valid = count != '0;

  // ENTRIES
  logic [3:0] tile [DEPTH];
  logic       column [DEPTH];
  logic [3:0] beat [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clock;
    logic [3:0] entry_tile;
    logic       entry_column;
    logic [3:0] entry_beat;

    trf_clock_gate u_gate_entry (
      .clock       (clock),
      .enable      (push & (write_index == INDEX_BITS'(i))),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tile <= push_tile;
      entry_column <= push_column;
      entry_beat <= push_beat;
    end

    assign tile[i] = entry_tile;
    assign column[i] = entry_column;
    assign beat[i] = entry_beat;
  end

  assign head_tile = tile[read_index];
  assign head_column = column[read_index];
  assign head_beat = beat[read_index];

  // CHECKS
  no_overflow: assert property (
    @(posedge clock) disable iff (!reset_n)
    !push || room
  );

  no_underflow: assert property (
    @(posedge clock) disable iff (!reset_n)
    !pop || head_valid
  );

endmodule
