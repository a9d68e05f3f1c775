// Operation queue with per-row wakeup, oldest-first select of operand A reads and the store head.
module trf_queue #(
  parameter int DEPTH = 16
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_enable,
  input  logic                       flush,
  input  logic                       fill_valid,
  input  logic                       fill_store,
  input  logic [3:0]                 fill_tile_a,
  input  logic                       fill_column_a,
  input  logic [3:0]                 fill_tile_b,
  input  logic                       fill_column_b,
  input  logic [15:0]                fill_rows_a,
  input  logic [15:0]                fill_rows_b,
  input  logic [49:0]                fill_info,
  output logic [$clog2(DEPTH+1)-1:0] free_entries,
  input  logic                       load_write_valid,
  input  logic [3:0]                 load_write_tile,
  input  logic [3:0]                 load_write_row,
  input  logic                       result_write_valid,
  input  logic [3:0]                 result_write_tile,
  input  logic [3:0]                 result_write_row,
  input  logic [3:0]                 array_busy,
  input  logic                       a_credit_ok,
  input  logic                       pending_room,
  output logic [3:0]                 a_want,
  output logic                       a_fire,
  output logic [3:0]                 a_array,
  output logic [1:0]                 a_slot,
  output logic [3:0]                 a_beat,
  output logic                       a_column,
  output logic [49:0]                issued_info,
  output logic [3:0]                 a_tile_b,
  output logic                       a_column_b,
  input  logic                       store_go,
  output logic                       store_valid,
  output logic                       store_ready,
  output logic [3:0]                 store_tile,
  output logic [3:0]                 store_row,
  output logic [4:0]                 store_tag
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Beat k of a column source needs rows 2j and 2j+1 with j = k mod 8.
  function automatic logic [15:0] beat_ready(input logic [15:0] rows, input logic column);
    logic [15:0] beats;
    for (int k = 0; k < 16; k++)
      beats[k] = column ? (rows[2 * (k % 8)] & rows[2 * (k % 8) + 1]) : rows[k];
    return beats;
  endfunction

  function automatic int pair(input int older_index, input int younger_index);
    return older_index * DEPTH - older_index * (older_index + 1) / 2 + younger_index - older_index - 1;
  endfunction

  // ENTRY STATE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] store;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] grant;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] store_head;
  logic [3:0]       tile_a [DEPTH];
  logic [3:0]       tile_b [DEPTH];
  logic [DEPTH-1:0] column_a;
  logic [DEPTH-1:0] column_b;
  logic [3:0]       beat [DEPTH];
  logic [49:0]      info [DEPTH];
  logic [3:0]       source_array [DEPTH];

  // FILL
  // A new entry takes the lowest free position, and its age comes from the age matrix.
  logic [15:0] fill_rows_b_entry;
  logic        fill_ready_a;
  logic        fill_ready_b;
  logic        fill_ready;

  assign fill_rows_b_entry = fill_store ? 16'hFFFF : fill_rows_b;
  assign fill_ready_a = fill_rows_a[0] & (fill_rows_a[1] | ~fill_column_a);
  assign fill_ready_b = fill_rows_b_entry[0] & (fill_rows_b_entry[1] | ~fill_column_b);
  assign fill_ready = fill_ready_a & fill_ready_b;

  always_comb begin
    fill = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        fill = '0;
        fill[i] = fill_valid;
      end
    end
  end

  always_comb begin
    free_entries = '0;
    for (int i = 0; i < DEPTH; i++)
      free_entries = free_entries + ($clog2(DEPTH+1))'(!valid[i]);
  end

  // WAKEUP ROWS
  logic [15:0] load_row_select;
  logic [15:0] result_row_select;

  always_comb begin
    load_row_select = 16'd0;
    load_row_select[load_write_row] = load_write_valid;
    result_row_select = 16'd0;
    result_row_select[result_write_row] = result_write_valid;
  end

  // AGE MATRIX
  // Bit pair(i, j) with i < j is set when entry i is older than entry j.
  logic [PAIRS-1:0]  age;
  logic [DEPTH-1:0]  elder [DEPTH];       // elder[i][j]: entry j is older than entry i

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      elder[i][i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i) begin
          elder[j][i] = age[pair(i, j)];
          elder[i][j] = ~age[pair(i, j)];
        end
      end
    end
  end

  logic age_clock;

  trf_clock_gate u_gate_age (
    .clock       (clock),
    .enable      (fill_valid),
    .test_enable (scan_enable),
    .gated_clock (age_clock)
  );

  always_ff @(posedge age_clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i && fill[j])
          age[pair(i, j)] <= 1'b1;
        else if (j > i && fill[i])
          age[pair(i, j)] <= 1'b0;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [15:0] rows_a;
    logic [15:0] rows_b;
    logic [15:0] rows_a_next;
    logic [15:0] rows_b_next;
    logic [15:0] beats_next;
    logic        wake;
    logic        advance;
    logic        static_clock;
    logic        dynamic_clock;
    logic        entry_store;
    logic [3:0]  entry_tile_a;
    logic        entry_column_a;
    logic [3:0]  entry_tile_b;
    logic        entry_column_b;
    logic [49:0] entry_info;
    logic [3:0]  entry_beat;
    logic        entry_ready;

    // Static fields
    trf_clock_gate u_gate_static (
      .clock       (clock),
      .enable      (fill[i]),
      .test_enable (scan_enable),
      .gated_clock (static_clock)
    );

    always_ff @(posedge static_clock) begin
      entry_store <= fill_store;
      entry_tile_a <= fill_tile_a;
      entry_column_a <= fill_column_a;
      entry_tile_b <= fill_tile_b;
      entry_column_b <= fill_column_b;
      entry_info <= fill_info;
    end

    assign store[i] = entry_store;
    assign tile_a[i] = entry_tile_a;
    assign column_a[i] = entry_column_a;
    assign tile_b[i] = entry_tile_b;
    assign column_b[i] = entry_column_b;
    assign info[i] = entry_info;

    // Wakeup and beat readiness for the next cycle
    assign rows_a_next = rows_a
                       | (load_row_select & {16{load_write_tile == tile_a[i]}})
                       | (result_row_select & {16{result_write_tile == tile_a[i]}});
    assign rows_b_next = rows_b
                       | (load_row_select & {16{load_write_tile == tile_b[i]}})
                       | (result_row_select & {16{result_write_tile == tile_b[i]}});
    assign beats_next = beat_ready(rows_a_next, column_a[i]) & beat_ready(rows_b_next, column_b[i]);
    assign wake = (load_write_valid & (load_write_tile == tile_a[i] | load_write_tile == tile_b[i]))
                | (result_write_valid & (result_write_tile == tile_a[i] | result_write_tile == tile_b[i]));
    assign advance = store[i] ? store_go & store_head[i] : grant[i];

    // Dynamic fields
    trf_clock_gate u_gate_dynamic (
      .clock       (clock),
      .enable      (fill[i] | (valid[i] & (wake | advance))),
      .test_enable (scan_enable),
      .gated_clock (dynamic_clock)
    );

    always_ff @(posedge dynamic_clock) begin
      if (fill[i]) begin
        rows_a <= fill_rows_a;
        rows_b <= fill_rows_b_entry;
        entry_beat <= 4'd0;
        entry_ready <= fill_ready;
      end else begin
        rows_a <= rows_a_next;
        rows_b <= rows_b_next;
        entry_beat <= entry_beat + 4'(advance);
        entry_ready <= advance ? beats_next[entry_beat + 4'd1] : beats_next[entry_beat];
      end
    end

    assign beat[i] = entry_beat;
    assign ready[i] = entry_ready;

    // Valid
    always_ff @(posedge clock) begin
      if (!reset_n || flush)
        valid[i] <= 1'b0;
      else if (fill[i])
        valid[i] <= 1'b1;
      else if (advance && beat[i] == 4'd15)
        valid[i] <= 1'b0;
    end

    // A request
    always_comb begin
      source_array[i] = 4'd0;
      source_array[i][tile_a[i][1:0]] = 1'b1;
    end

    assign candidate[i] = valid[i] & ~store[i] & ready[i] & a_credit_ok & pending_room & ~flush;
    assign request[i] = candidate[i] & ~|(source_array[i] & array_busy);
  end

  // A SELECT
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      grant[i] = request[i] & ~|(request & elder[i]);
  end

  assign a_fire = |grant;

  always_comb begin
    a_want = 4'd0;
    a_array = 4'd0;
    a_slot = 2'd0;
    a_beat = 4'd0;
    a_column = 1'b0;
    a_tile_b = 4'd0;
    a_column_b = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      a_want = a_want | (source_array[i] & {4{candidate[i]}});
      a_array = a_array | (source_array[i] & {4{grant[i]}});
      a_slot = a_slot | (tile_a[i][3:2] & {2{grant[i]}});
      a_beat = a_beat | (beat[i] & {4{grant[i]}});
      a_column = a_column | (column_a[i] & grant[i]);
      a_tile_b = a_tile_b | (tile_b[i] & {4{grant[i]}});
      a_column_b = a_column_b | (column_b[i] & grant[i]);
    end
  end

  // ISSUED INFO
  // The engine fields of an A read are taken in the cycle after its select, from a registered grant,
  // to keep the wide multiplexer off the select path. An entry freed by that select is refilled at
  // the earliest at the next edge, so its fields are still in place.
  logic [DEPTH-1:0] issued;
  logic             issued_clock;

  trf_clock_gate u_gate_issued (
    .clock       (clock),
    .enable      (a_fire),
    .test_enable (scan_enable),
    .gated_clock (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    issued <= grant;
  end

  always_comb begin
    issued_info = 50'd0;
    for (int i = 0; i < DEPTH; i++)
      issued_info = issued_info | (info[i] & {50{issued[i]}});
  end

  // STORE HEAD
  // Only the oldest store reads, so rows of two stores never interleave on the L2 store port.
  logic [DEPTH-1:0] store_entry;
  logic [DEPTH-1:0] store_waiting;
  logic [DEPTH-1:0] store_successor;
  logic [DEPTH-1:0] store_head_next;
  logic             store_completing;

  assign store_entry = valid & store;
  assign store_waiting = store_entry & ~store_head;
  assign store_valid = |store_head;
  assign store_ready = |(store_head & ready);
  assign store_completing = store_go & store_row == 4'd15;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      store_successor[i] = store_waiting[i] & ~|(store_waiting & elder[i]);
  end

  always_comb begin
    store_tile = 4'd0;
    store_row = 4'd0;
    store_tag = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      store_tile = store_tile | (tile_a[i] & {4{store_head[i]}});
      store_row = store_row | (beat[i] & {4{store_head[i]}});
      store_tag = store_tag | (info[i][4:0] & {5{store_head[i]}});
    end
  end

  always_comb begin
    if (store_valid && !store_completing)
      store_head_next = store_head;
    else if (store_waiting != '0)
      store_head_next = store_successor;
    else if (fill_store)
      store_head_next = fill;
    else
      store_head_next = '0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      store_head <= '0;
    else
      store_head <= store_head_next;
  end

  // CHECKS
  fill_has_room: assert property (
    @(posedge clock) disable iff (!reset_n)
    !fill_valid || valid != '1
  );

  store_go_has_head: assert property (
    @(posedge clock) disable iff (!reset_n)
    !store_go || (store_valid && store_ready)
  );

endmodule
