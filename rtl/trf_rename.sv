// Rename stage with the speculative and retirement maps, reference counts and rename history.
module trf_rename #(
  parameter int QUEUE_DEPTH = 16,
  parameter int HISTORY_DEPTH = 32
) (
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             reset_port_n,
  input  logic                             scan_enable,
  input  logic                             disp_valid,
  output logic                             disp_ready,
  input  logic [63:0]                      disp_op,
  input  logic                             rob_retire,
  input  logic                             rob_flush,
  output logic                             flush,
  output logic                             flush_window,
  input  logic [15:0]                      pending_write,
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_free,
  output logic                             rename_valid,
  output logic                             rename_load,
  output logic                             rename_store,
  output logic                             rename_compute,
  output logic [3:0]                       rename_tile,
  output logic [3:0]                       source_tile_a,
  output logic [3:0]                       source_tile_b,
  output logic                             source_column_a,
  output logic                             source_column_b,
  output logic [4:0]                       rename_tag,
  output logic [45:0]                      rename_engine,
  output logic                             stall_event
);

  localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH);
  localparam logic [1:0] CLASS_LOAD = 2'd0;
  localparam logic [1:0] CLASS_STORE = 2'd1;
  localparam logic [1:0] CLASS_MOVE = 2'd2;
  localparam logic [1:0] CLASS_COMPUTE = 2'd3;

  // INPUT REGISTERS
  logic        accept;
  logic        operation_valid;
  logic [63:0] operation;
  logic        operation_clock;
  logic        retire;
  logic        flush_second;
  logic        flush_third;
  logic        disp_ready_register;

  assign disp_ready = disp_ready_register & reset_port_n;
  assign accept = disp_valid & disp_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operation_valid <= 1'b0;
      retire <= 1'b0;
      flush <= 1'b0;
      flush_second <= 1'b0;
      flush_third <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      operation_valid <= accept;
      retire <= rob_retire;
      flush <= rob_flush;
      flush_second <= flush;
      flush_third <= flush_second;
      stall_event <= disp_valid & ~disp_ready;
    end
  end

  trf_clock_gate u_gate_operation (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clock (operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    operation <= disp_op;
  end

  assign flush_window = flush | flush_second | flush_third;

  // DECODE
  logic [1:0] operation_class;
  logic [2:0] destination;
  logic [2:0] source_a;
  logic [2:0] source_b;
  logic       is_store;
  logic       is_move;
  logic       allocate;

  assign operation_class = operation[1:0];
  assign destination = operation[4:2];
  assign source_a = operation[7:5];
  assign source_b = operation[10:8];
  assign is_store = operation_class == CLASS_STORE;
  assign is_move = operation_class == CLASS_MOVE;

  // An operation accepted in the cycle of a flush is squashed here.
  assign rename_valid = operation_valid & ~flush;
  assign rename_load = operation_class == CLASS_LOAD;
  assign rename_store = is_store;
  assign rename_compute = operation_class == CLASS_COMPUTE;
  assign allocate = rename_valid & (rename_load | rename_compute);
  assign source_column_a = rename_compute & operation[11];
  assign source_column_b = rename_compute & operation[12];
  assign rename_tag = operation[17:13];
  assign rename_engine = operation[63:18];

  // MAPS
  logic [3:0] speculative_map [8];
  logic [3:0] retirement_map [8];
  logic [3:0] previous_tile;

  assign source_tile_a = speculative_map[source_a];
  assign source_tile_b = speculative_map[source_b];
  assign previous_tile = speculative_map[destination];

  // FREE TILE ALLOCATION
  // A tile with a row still waiting in a buffer is not handed out, so no late write reaches its next owner.
  logic [15:0] free_tiles;
  logic [15:0] allocatable;
  logic [4:0]  allocatable_count;

  assign allocatable = free_tiles & ~pending_write;

  always_comb begin
    rename_tile = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (allocatable[t])
        rename_tile = 4'(t);
    end
  end

  always_comb begin
    allocatable_count = 5'd0;
    for (int t = 0; t < 16; t++)
      allocatable_count = allocatable_count + 5'(allocatable[t]);
  end

  // HISTORY
  logic [2:0]            history_destination [HISTORY_DEPTH];
  logic [3:0]            history_new [HISTORY_DEPTH];
  logic [3:0]            history_old [HISTORY_DEPTH];
  logic                  history_maps [HISTORY_DEPTH];
  logic [HISTORY_BITS:0] history_head;
  logic [HISTORY_BITS:0] history_tail;
  logic [HISTORY_BITS:0] history_used;
  logic [3:0]            record_new;
  logic [2:0]            retire_destination;
  logic [3:0]            retire_new;
  logic [3:0]            retire_old;
  logic                  retire_maps;

  assign record_new = is_move ? source_tile_a : rename_tile;
  assign history_used = history_tail - history_head;
  assign retire_destination = history_destination[history_head[HISTORY_BITS-1:0]];
  assign retire_new = history_new[history_head[HISTORY_BITS-1:0]];
  assign retire_old = history_old[history_head[HISTORY_BITS-1:0]];
  assign retire_maps = retire & history_maps[history_head[HISTORY_BITS-1:0]];

  for (genvar i = 0; i < HISTORY_DEPTH; i++) begin : g_history
    logic       record_clock;
    logic [2:0] record_destination;
    logic [3:0] record_new_tile;
    logic [3:0] record_old_tile;
    logic       record_maps;

    trf_clock_gate u_gate_record (
      .clock       (clock),
      .enable      (rename_valid & (history_tail[HISTORY_BITS-1:0] == HISTORY_BITS'(i))),
      .test_enable (scan_enable),
      .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record_destination <= destination;
      record_new_tile <= record_new;
      record_old_tile <= previous_tile;
      record_maps <= ~is_store;
    end

    assign history_destination[i] = record_destination;
    assign history_new[i] = record_new_tile;
    assign history_old[i] = record_old_tile;
    assign history_maps[i] = record_maps;
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      history_head <= '0;
      history_tail <= '0;
    end else begin
      history_head <= history_head + (HISTORY_BITS+1)'(retire);
      history_tail <= history_tail + (HISTORY_BITS+1)'(rename_valid);
    end
  end

  // MAP UPDATE
  // The speculative map is reloaded in the second cycle of a flush, after the retire of the first.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int i = 0; i < 8; i++) begin
        speculative_map[i] <= 4'(i);
        retirement_map[i] <= 4'(i);
      end
    end else begin
      if (retire_maps)
        retirement_map[retire_destination] <= retire_new;
      if (flush_second) begin
        for (int i = 0; i < 8; i++)
          speculative_map[i] <= retirement_map[i];
      end else if (rename_valid && !is_store)
        speculative_map[destination] <= record_new;
    end
  end

  // REFERENCE COUNTS
  // A count can reach 40: eight architectural tiles and a full history of moves.
  logic [5:0]  reference_count [16];
  logic [5:0]  count_next [16];
  logic [3:0]  recount [16];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      recount[t] = 4'd0;
      for (int i = 0; i < 8; i++)
        recount[t] = recount[t] + 4'(retirement_map[i] == 4'(t));
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      if (flush_second)
        count_next[t] = 6'(recount[t]);
      else
        count_next[t] = reference_count[t]
          + 6'((allocate && rename_tile == 4'(t)) || (rename_valid && is_move && source_tile_a == 4'(t)))
          - 6'(retire_maps && retire_old == 4'(t));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int t = 0; t < 16; t++)
        reference_count[t] <= 6'(t < 8);
      free_tiles <= 16'hFF00;
    end else begin
      for (int t = 0; t < 16; t++) begin
        reference_count[t] <= count_next[t];
        free_tiles[t] <= count_next[t] == 6'd0;
      end
    end
  end

  // DISPATCH READY
  // Ready promises room for two more operations: the one that may be accepted now and the next.
  // The operation in the input register is charged for a tile, an entry and a record whatever its class.
  logic [2:0]              needed;
  logic [HISTORY_BITS+1:0] history_free;
  logic                    ready_next;

  assign needed = 3'd2 + 3'(operation_valid);
  assign history_free = (HISTORY_BITS+2)'(HISTORY_DEPTH) - (HISTORY_BITS+2)'(history_used);
  assign ready_next = ~rob_flush
                    & ~flush
                    & ~flush_second
                    & (allocatable_count >= 5'(needed))
                    & (queue_free >= ($clog2(QUEUE_DEPTH+1))'(needed))
                    & (history_free >= (HISTORY_BITS+2)'(needed));

  always_ff @(posedge clock) begin
    if (!reset_n)
      disp_ready_register <= 1'b0;
    else
      disp_ready_register <= ready_next;
  end

  // CHECKS
  tile_available: assert property (
    @(posedge clock) disable iff (!reset_n)
    !allocate || allocatable != 16'd0
  );

  history_not_empty: assert property (
    @(posedge clock) disable iff (!reset_n)
    !retire || history_used != '0
  );

  history_not_full: assert property (
    @(posedge clock) disable iff (!reset_n)
    !rename_valid || history_used != (HISTORY_BITS+1)'(HISTORY_DEPTH)
  );

endmodule
