// Second read bus select, read pipeline tags and the crossbar from the four arrays to the two read buses.
module trf_read_control (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          flush,
  input  logic          a_fire,
  input  logic [3:0]    a_array,
  input  logic [3:0]    a_beat,
  input  logic [49:0]   a_issued_info,
  input  logic          b_head_valid,
  input  logic [3:0]    b_head_tile,
  input  logic          b_head_column,
  input  logic [3:0]    b_head_beat,
  input  logic          b_credit_ok,
  output logic          b_go,
  input  logic          store_valid,
  input  logic          store_ready,
  input  logic [3:0]    store_tile,
  input  logic [3:0]    store_row,
  input  logic [4:0]    store_tag,
  input  logic          slot_ok,
  output logic          store_go,
  input  logic [3:0]    write_next,
  output logic [3:0]    bus_want,
  output logic [3:0]    bus_next,
  output logic [3:0]    bus_array,
  output logic [1:0]    bus_slot,
  output logic [3:0]    bus_index,
  output logic          bus_column,
  output logic [1:0]    a_cancel,
  output logic [2:0]    b_cancel,
  input  logic [2047:0] read_data,
  output logic          a_out_valid,
  output logic [53:0]   a_out_info,
  output logic [511:0]  a_out_data,
  output logic          b_out_valid,
  output logic          store_out_valid,
  output logic [4:0]    store_out_tag,
  output logic [3:0]    store_out_row,
  output logic [511:0]  bus_out_data
);

  // SECOND BUS SELECT
  // The second bus is chosen a cycle ahead from registered state, so the A select in the next
  // cycle sees its array as busy without a long path. A pending B read goes first, then the store head.
  logic [3:0] b_array;
  logic [3:0] store_array;
  logic       b_candidate;
  logic       store_candidate;

  always_comb begin
    b_array = 4'd0;
    b_array[b_head_tile[1:0]] = 1'b1;
    store_array = 4'd0;
    store_array[store_tile[1:0]] = 1'b1;
  end

  assign b_candidate = b_head_valid & b_credit_ok;
  assign store_candidate = store_valid & store_ready & slot_ok;
  assign b_go = b_candidate & ~|(b_array & write_next) & ~flush;
  assign store_go = ~b_go & store_candidate & ~|(store_array & write_next) & ~flush;
  assign bus_want = b_candidate ? b_array : (store_candidate ? store_array : 4'd0);
  assign bus_next = b_go ? b_array : (store_go ? store_array : 4'd0);

  // SECOND BUS REQUEST
  logic       bus_valid;
  logic       bus_store;
  logic [4:0] bus_tag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
      bus_store <= 1'b0;
      bus_array <= 4'd0;
    end else begin
      bus_valid <= b_go | store_go;
      bus_store <= store_go;
      bus_array <= bus_next;
    end
  end

  always_ff @(posedge clock) begin
    if (b_go) begin
      bus_slot <= b_head_tile[3:2];
      bus_index <= b_head_beat;
      bus_column <= b_head_column;
    end else if (store_go) begin
      bus_slot <= store_tile[3:2];
      bus_index <= store_row;
      bus_column <= 1'b0;
      bus_tag <= store_tag;
    end
  end

  // READ PIPELINE TAGS
  // Stage k holds the reads issued k cycles ago, and a flush cancels every stage. The A engine
  // fields join in stage 2, one cycle after the select.
  logic [3:0]  a_stage_valid;
  logic [3:0]  a_stage_array [4];
  logic [3:0]  a_first_beat;
  logic [53:0] a_info_2;
  logic [53:0] a_info_3;
  logic        a_info_clock_2;
  logic        a_info_clock_3;
  logic [3:0]  bus_stage_valid;
  logic [3:0]  bus_stage_store;
  logic [3:0]  bus_stage_array [4];
  logic [4:0]  bus_stage_tag [4];
  logic [3:0]  bus_stage_row [4];

  assign a_stage_valid[0] = a_fire;
  assign a_stage_array[0] = a_array;
  assign bus_stage_valid[0] = bus_valid;
  assign bus_stage_store[0] = bus_store;
  assign bus_stage_array[0] = bus_array;
  assign bus_stage_tag[0] = bus_tag;
  assign bus_stage_row[0] = bus_index;

  for (genvar s = 1; s < 4; s++) begin : g_stage
    logic        bus_info_clock;
    logic        a_valid_stage;
    logic [3:0]  a_array_stage;
    logic        bus_valid_stage;
    logic        bus_store_stage;
    logic [3:0]  bus_array_stage;
    logic [4:0]  bus_tag_stage;
    logic [3:0]  bus_row_stage;

    always_ff @(posedge clock) begin
      if (!reset_n || flush) begin
        a_valid_stage <= 1'b0;
        bus_valid_stage <= 1'b0;
      end else begin
        a_valid_stage <= a_stage_valid[s-1];
        bus_valid_stage <= bus_stage_valid[s-1];
      end
    end

    always_ff @(posedge clock) begin
      a_array_stage <= a_stage_array[s-1];
      bus_array_stage <= bus_stage_array[s-1];
      bus_store_stage <= bus_stage_store[s-1];
    end

    assign a_stage_valid[s] = a_valid_stage;
    assign a_stage_array[s] = a_array_stage;
    assign bus_stage_valid[s] = bus_valid_stage;
    assign bus_stage_array[s] = bus_array_stage;
    assign bus_stage_store[s] = bus_store_stage;

    trf_clock_gate u_gate_bus_info (
      .clock       (clock),
      .enable      (bus_stage_valid[s-1] & bus_stage_store[s-1]),
      .test_enable (scan_enable),
      .gated_clock (bus_info_clock)
    );

    always_ff @(posedge bus_info_clock) begin
      bus_tag_stage <= bus_stage_tag[s-1];
      bus_row_stage <= bus_stage_row[s-1];
    end

    assign bus_stage_tag[s] = bus_tag_stage;
    assign bus_stage_row[s] = bus_row_stage;
  end

  always_ff @(posedge clock) begin
    if (a_fire)
      a_first_beat <= a_beat;
  end

  trf_clock_gate u_gate_a_info_2 (
    .clock       (clock),
    .enable      (a_stage_valid[1]),
    .test_enable (scan_enable),
    .gated_clock (a_info_clock_2)
  );

  always_ff @(posedge a_info_clock_2) begin
    a_info_2 <= {a_issued_info, a_first_beat};
  end

  trf_clock_gate u_gate_a_info_3 (
    .clock       (clock),
    .enable      (a_stage_valid[2]),
    .test_enable (scan_enable),
    .gated_clock (a_info_clock_3)
  );

  always_ff @(posedge a_info_clock_3) begin
    a_info_3 <= a_info_2;
  end

  // CANCELLED BEATS
  assign a_cancel = 2'(a_stage_valid[1]) + 2'(a_stage_valid[2]) + 2'(a_stage_valid[3]);
  logic [3:0] b_stage_valid;

  assign b_stage_valid = bus_stage_valid & ~bus_stage_store;
  assign b_cancel = 3'(b_stage_valid[0]) + 3'(b_stage_valid[1]) + 3'(b_stage_valid[2]) + 3'(b_stage_valid[3]);

  // CROSSBAR
  // Each bus merges the two arrays of a macro column first (arrays 0 and 2 on the west, 1 and 3 on the east). The
  // kept column partials stop synthesis from merging all four arrays in one gate, which the placer then pulled to
  // the middle of the block between the columns (run r13).
  (* keep *) logic [511:0] a_west_data;
  (* keep *) logic [511:0] a_east_data;
  (* keep *) logic [511:0] bus_west_data;
  (* keep *) logic [511:0] bus_east_data;

  assign a_west_data = (read_data[0 +: 512] & {512{a_stage_array[3][0]}}) | (read_data[1024 +: 512] & {512{a_stage_array[3][2]}});
  assign a_east_data = (read_data[512 +: 512] & {512{a_stage_array[3][1]}}) | (read_data[1536 +: 512] & {512{a_stage_array[3][3]}});
  assign bus_west_data = (read_data[0 +: 512] & {512{bus_stage_array[3][0]}}) | (read_data[1024 +: 512] & {512{bus_stage_array[3][2]}});
  assign bus_east_data = (read_data[512 +: 512] & {512{bus_stage_array[3][1]}}) | (read_data[1536 +: 512] & {512{bus_stage_array[3][3]}});
  assign a_out_data = a_west_data | a_east_data;
  assign bus_out_data = bus_west_data | bus_east_data;

  assign a_out_valid = a_stage_valid[3] & ~flush;
  assign a_out_info = a_info_3;
  assign b_out_valid = bus_stage_valid[3] & ~bus_stage_store[3] & ~flush;
  assign store_out_valid = bus_stage_valid[3] & bus_stage_store[3] & ~flush;
  assign store_out_tag = bus_stage_tag[3];
  assign store_out_row = bus_stage_row[3];

  // CHECKS
  one_read_per_array: assert property (
    @(posedge clock) disable iff (!reset_n)
    (a_array & bus_array) == 4'd0
  );

  second_bus_after_write: assert property (
    @(posedge clock) disable iff (!reset_n)
    !(b_go && store_go)
  );

endmodule
