// Row-ready bits of the sixteen physical tiles, set by row writes and cleared at allocation.
module trf_row_ready (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear_valid,
  input  logic [3:0]  clear_tile,
  input  logic        load_write_valid,
  input  logic [3:0]  load_write_tile,
  input  logic [3:0]  load_write_row,
  input  logic        result_write_valid,
  input  logic [3:0]  result_write_tile,
  input  logic [3:0]  result_write_row,
  input  logic [3:0]  read_tile_a,
  input  logic [3:0]  read_tile_b,
  output logic [15:0] rows_a,
  output logic [15:0] rows_b
);

  // ROW WRITES
  logic [15:0] row_set [16];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      row_set[t] = 16'd0;
      if (load_write_valid && load_write_tile == 4'(t))
        row_set[t][load_write_row] = 1'b1;
      if (result_write_valid && result_write_tile == 4'(t))
        row_set[t][result_write_row] = 1'b1;
    end
  end

  // READY TABLE
  // After reset the tiles of the identity map hold undefined contents that count as written.
  logic [15:0] ready [16];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int t = 0; t < 16; t++)
        ready[t] <= (t < 8) ? 16'hFFFF : 16'h0000;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (clear_valid && clear_tile == 4'(t))
          ready[t] <= 16'h0000;
        else
          ready[t] <= ready[t] | row_set[t];
      end
    end
  end

  // READ WITH BYPASS
  // A queue entry filled at an edge also takes the rows written at that edge.
  assign rows_a = ready[read_tile_a] | row_set[read_tile_a];
  assign rows_b = ready[read_tile_b] | row_set[read_tile_b];

  // CHECKS
  no_write_at_allocation: assert property (
    @(posedge clock) disable iff (!reset_n)
    !clear_valid || row_set[clear_tile] == 16'd0
  );

endmodule
