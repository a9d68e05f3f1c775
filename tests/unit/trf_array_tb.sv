// Unit testbench of trf_array against a row model, with random writes, row reads and column reads.
`timescale 1ns/1ps
module trf_array_tb;

  logic         clock;
  logic         reset_n = 1'b0;
  logic         request_valid = 1'b0;
  logic         request_write = 1'b0;
  logic         request_column = 1'b0;
  logic [1:0]   request_slot = 2'd0;
  logic [3:0]   request_index = 4'd0;
  logic [511:0] write_data = '0;
  logic [511:0] read_data;

  trf_array dut (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (1'b0),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_column (request_column),
    .request_slot   (request_slot),
    .request_index  (request_index),
    .write_data     (write_data),
    .read_data      (read_data)
  );

  initial clock = 1'b0;

  always #0.5 clock = ~clock;

  // ROW MODEL
  logic [511:0] rows [0:3][0:15];
  logic [15:0]  written [0:3];
  logic [511:0] expected [0:3];      // indexed by the cycle in which the data is due, modulo 4
  logic         due [0:3];
  logic [511:0] last_read;
  int           cycle = 0;
  int           reads = 0;
  int           errors = 0;

  function automatic logic [511:0] random_row();
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [511:0] model_read(logic column, logic [1:0] slot, logic [3:0] index);
    logic [511:0] even_row;
    logic [511:0] odd_row;
    if (!column)
      return rows[slot][index];
    even_row = rows[slot][{index[2:0], 1'b0}];
    odd_row = rows[slot][{index[2:0], 1'b1}];
    return {odd_row[256*index[3] +: 256], even_row[256*index[3] +: 256]};
  endfunction

  // STIMULUS AND CHECK
  // Inputs change just after a rising edge, and the data of a read presented in cycle c is checked in cycle c+3.
  initial begin
    for (int s = 0; s < 4; s++)
      written[s] = '0;
    for (int i = 0; i < 4; i++)
      due[i] = 1'b0;

    repeat (3) @(posedge clock);
    #0.1 reset_n = 1'b1;

    for (int step = 0; step < 4000; step++) begin
      logic [1:0]   slot;
      logic [3:0]   index;
      logic         column;
      int           kind;

      @(posedge clock);
      cycle++;
      #0.1;

      if (due[cycle % 4]) begin
        reads++;
        if (read_data !== expected[cycle % 4]) begin
          errors++;
          $display("BENCH FAIL cycle %0d read data mismatch", cycle);
        end
        last_read = read_data;
      end else if (reads > 0 && read_data !== last_read) begin
        errors++;
        $display("BENCH FAIL cycle %0d read data not held", cycle);
      end
      due[cycle % 4] = 1'b0;

      slot = 2'($urandom_range(3));
      index = 4'($urandom_range(15));
      column = 1'($urandom_range(1));
      kind = $urandom_range(9);

      request_valid = 1'b0;
      request_write = 1'b0;
      request_column = 1'b0;
      request_slot = slot;
      request_index = index;
      write_data = random_row();

      if (kind < 4) begin
        request_valid = 1'b1;
        request_write = 1'b1;
        rows[slot][index] = write_data;
        written[slot][index] = 1'b1;
      end else if (kind < 9) begin
        logic ready;
        ready = column ? written[slot][{index[2:0], 1'b0}] && written[slot][{index[2:0], 1'b1}] : written[slot][index];
        if (ready) begin
          request_valid = 1'b1;
          request_column = column;
          expected[(cycle + 3) % 4] = model_read(column, slot, index);
          due[(cycle + 3) % 4] = 1'b1;
        end
      end
    end

    @(posedge clock);
    request_valid = 1'b0;
    repeat (4) @(posedge clock);

    $display("FIGURE array_reads_checked %0d", reads);
    if (errors == 0 && reads > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %0d reads", errors, reads);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
