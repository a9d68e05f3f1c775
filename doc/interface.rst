Kewanee-TRF interface
=====================

This note gives what is seen at the ports and registers of ``kewanee_trf``. Every rule that the testbench checks is stated here once. Cycle numbers count rising edges of ``clk_core``. "Cycle c" is the clock period that ends with edge c, and an input "in cycle c" is sampled at that edge. After a reset of clk_core, cycle r is the first cycle in which rst_core_n is high, so edge r is the first edge that samples it high.

Parameters
----------

==================  ========  =========================================================
Parameter           Value     Meaning
==================  ========  =========================================================
QUEUE_DEPTH         8         operation queue entries (8 to 24 accepted)
HISTORY_DEPTH       32        rename history records
OPERAND_CREDITS     8         largest operand credit count on each operand port
RESULT_CREDITS      4         result buffer rows, the largest result credit count
LOAD_BUFFER_ROWS    4         L2 load rows waiting for an array write cycle
STORE_BUFFER_ROWS   6         store rows between the read pipeline and the L2 store port
==================  ========  =========================================================

Ports
-----

Every functional port is registered inside the block, in both directions. Outputs change only after a rising edge of their clock. The one exception is the reset gating of the accepting and valid outputs (see Resets).

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  =====================================================================
Port            Dir    Width  Description
==============  =====  =====  =====================================================================
clk_core        in     1      core clock, 1.0 GHz
rst_core_n      in     1      clk_core domain reset, active low, asserted and released on clk_core
aclk            in     1      AXI4-Lite clock, clk_core divided by two, rising edges aligned
aresetn         in     1      aclk domain reset, active low, asserted and released on aclk
scan_en         in     1      scan shift enable, also the test enable of every clock gate
test_mode       in     1      scan test mode, bypasses the reset synchronizers
scan_in         in     40     scan chain inputs
scan_out        out    40     scan chain outputs, driven low until the chains are stitched
==============  =====  =====  =====================================================================

Dispatch, retire and flush (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ===============================================
Port            Dir    Width  Description
==============  =====  =====  ===============================================
disp_valid      in     1      a decoded tile operation is offered
disp_ready      out    1      the block accepts an operation in this cycle
disp_op         in     64     the operation, encoded as below
rob_retire      in     1      retire the oldest renamed operation
rob_flush       in     1      squash every operation that has not retired
==============  =====  =====  ===============================================

L2 load and store (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ===============================================
Port            Dir    Width  Description
==============  =====  =====  ===============================================
l2_ld_valid     in     1      a load row is offered
l2_ld_ready     out    1      the block accepts a load row in this cycle
l2_ld_tag       in     5      tag of the load that the row belongs to
l2_ld_row       in     4      row number within the tile
l2_ld_data      in     512    row data, byte 0 in bits 7:0
l2_st_valid     out    1      a store row is offered
l2_st_ready     in     1      L2 accepts the store row in this cycle
l2_st_tag       out    5      tag of the store
l2_st_row       out    4      row number within the tile
l2_st_data      out    512    row data
==============  =====  =====  ===============================================

Matrix engine (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  =====================================================================
Port            Dir    Width  Description
==============  =====  =====  =====================================================================
me_opa_valid    out    1      an operand A beat is on me_opa_data
me_opa_info     out    54     {engine fields[45:0], destination tile[3:0], beat[3:0]}
me_opa_data     out    512    operand A beat
me_opa_credit   in     1      one operand A credit returned
me_opb_valid    out    1      an operand B beat is on me_opb_data
me_opb_data     out    512    operand B beat
me_opb_credit   in     1      one operand B credit returned
me_res_valid    in     1      a result row is offered, using one result credit
me_res_tile     in     4      physical destination tile, as given in me_opa_info
me_res_row      in     4      row number within the tile
me_res_data     in     512    row data
me_res_credit   out    1      one result credit returned
==============  =====  =====  =====================================================================

Pass-through (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ==============================================================
Port            Dir    Width  Description
==============  =====  =====  ==============================================================
pt_in_valid     in     1      store-data beat from the vector unit (west edge)
pt_in_data      in     512    beat data
pt_out_valid    out    1      the beat, exactly two cycles later (east edge)
pt_out_data     out    512    beat data, exactly two cycles later
==============  =====  =====  ==============================================================

AXI4-Lite slave (aclk)
~~~~~~~~~~~~~~~~~~~~~~

The usual AXI4-Lite signals with a 12-bit address and 32-bit data: s_axi_awvalid, s_axi_awready, s_axi_awaddr[11:0], s_axi_awprot[2:0], s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0], s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0], s_axi_arvalid, s_axi_arready, s_axi_araddr[11:0], s_axi_arprot[2:0], s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0] and s_axi_rresp[1:0]. The prot inputs are ignored.

Operation encoding
------------------

===========  ==========  ======================================================================
Bits         Field       Meaning
===========  ==========  ======================================================================
1:0          class       0 load, 1 store, 2 move, 3 compute
4:2          dest        architectural destination tile (load, move, compute)
7:5          source_a    store source, move source, compute source A
10:8         source_b    compute source B
11           mode_a      read mode of source A, 0 row, 1 column (compute only)
12           mode_b      read mode of source B, 0 row, 1 column (compute only)
17:13        tag         L2 tag (load, store)
63:18        engine      engine fields, passed unchanged to me_opa_info[53:8]
===========  ==========  ======================================================================

Fields that a class does not use are ignored. A store always reads its source in row mode.

Every source is read in 16 beats of 64 bytes. Beat k of a row-mode source is row k. Beat k of a column-mode source is half h of rows 2j and 2j+1, with h = k[3] and j = k[2:0]. Half 0 is bytes 0 to 31 and half 1 is bytes 32 to 63. The lower 32 bytes of the beat (bits 255:0) come from row 2j and the upper 32 bytes from row 2j+1. A column-mode beat k therefore needs rows 2j and 2j+1 to be ready, and a row-mode beat k needs row k.

Dispatch and rename
-------------------

An operation transfers in each cycle in which disp_valid and disp_ready are both high. disp_valid may fall, and the offered operation change, in a cycle without a transfer. disp_ready is a register output. It is high only when the block can rename two more operations without stalling, so an operation accepted in cycle c is always renamed in cycle c+1. Exactly, disp_ready is high when the tiles free for allocation, the free queue entries and the free history records are each at least two, plus one if an operation is being renamed in the same cycle. A queue entry is free from the cycle after its last read is chosen: a compute's 16th A read, a store's 16th row. Its physical destination tile, history record and queue entry are taken in that cycle, and a load's tag is entered in the tag table at edge c+1.

Physical tiles are allocated lowest number first, among the tiles that have a reference count of zero and no row write outstanding (see Late writes). Renaming writes one history record per operation: (architectural destination, new tile, old tile). A store has no destination and its record only marks its place in program order.

=========  ==============================================  =====================  ============
Class      Rename action                                    Queue entry            Complete when
=========  ==============================================  =====================  ============
load       new tile for dest, rows cleared, tag entered     no                     all 16 rows transferred
store      none                                             yes, 16 reads          all 16 rows accepted by L2
move       dest maps to source's tile, its count + 1       no                     at rename
compute    new tile for dest, rows cleared                  yes, 16 A and 16 B     all 16 result rows written
=========  ==============================================  =====================  ============

disp_ready is low while fewer than two tiles are free for allocation, fewer than two queue entries or history records are free, during reset and for the flush recovery (below). A move and a store need no tile but are held by the same rule.

Retire and flush
----------------

rob_retire in cycle c pops the oldest history record at edge c+1. The retirement map takes the new tile at the architectural destination, and the count of the old tile falls by one. A store's record changes neither. The core raises rob_retire only while a renamed operation is outstanding, and retires an operation only after it is complete. A move is complete at rename, so it may retire from the cycle after its dispatch handshake. The core learns completion from the L2 (a load's 16 rows delivered, a store's 16 rows accepted) and from the matrix engine (the credit of a compute's last result row returned).

rob_flush in cycle c squashes every operation that has not retired, including one accepted in cycle c. If rob_retire is also high in cycle c, the oldest record retires first. From edge c+1:

- the speculative map is loaded from the retirement map, and every count is recomputed as the number of architectural tiles that map to it;
- the queue, the rename history, the tag table, the pending B reads and the store buffer are cleared, and the read pipeline's beats are cancelled;
- operand credits of cancelled beats are restored (see Operand ports at a flush);
- result rows in the result path are dropped and their credits returned;
- accepted L2 rows are still written.

disp_ready is low in cycles c+1 to c+3 while the counts are recomputed. An operation accepted in cycle c is not renamed and is not counted in OPS_RENAMED.

A flush in cycles r to r+2 after rst_core_n is released has no effect.

Row ready bits
--------------

Every physical tile has 16 row-ready bits. They are cleared when the tile is allocated and set at the edge at which a row is written into its array. After reset, tiles 0 to 7 are ready with undefined contents. A read that needs a row is selected at the earliest in the cycle after the edge that writes it.

L2 load
-------

A row transfers in each cycle in which l2_ld_valid and l2_ld_ready are both high. l2_ld_ready is a register output. l2_ld_valid may fall, and the offered row change, in a cycle without a transfer. Rows of one load may come in any order, and each of its 16 rows exactly once. The first row of a load may transfer in the cycle after the load's dispatch handshake or later. The tag table maps the row's tag to the load's physical tile. A row whose tag is not in the table (a load squashed by a flush) is accepted and dropped. A tag leaves the table in the cycle after its 16th row is accepted, or at a flush. The core reuses a tag only after all 16 rows of its earlier load have transferred.

Accepted rows wait in the load buffer (LOAD_BUFFER_ROWS) for a write cycle of their array, and each is written within 24 cycles of its transfer. l2_ld_ready falls early enough that no row is ever refused.

L2 store
--------

A store reads rows 0 to 15 of its source in order and offers them on l2_st_* with its tag. A row transfers in each cycle in which l2_st_valid and l2_st_ready are both high. l2_st_valid is a register output and stays high with the row unchanged until the row transfers. l2_st_ready may fall at any time. A store read is selected only when a slot of the store buffer is reserved for it, so no row is lost while l2_st_ready is low. Rows of different stores never interleave.

At a flush in cycle c no retired store has a row left in the block. The row offered in cycle c+1 belongs to a squashed store. L2 discards every row that it accepted through cycle c+1 for a store that had not retired before the flush, and the block offers no row of a squashed store from cycle c+2 on.

Operand ports
-------------

Each operand port carries beats with a valid bit and no handshake. The block holds a credit count for each port, loaded at reset release from the AXI4-Lite register OPERAND_CREDITS (1 to 8, reset value 8). A beat takes one credit. The engine returns a credit with a one-cycle pulse on me_opa_credit or me_opb_credit after it has taken the beat out of its input buffer. The engine's buffer for each port holds at least OPERAND_CREDITS beats.

Beat k of a compute's operand A is sent with me_opa_info = {engine fields, destination tile, k}. The engine pairs the i-th A beat with the i-th B beat, counting from reset or from the end of a flush window. The block sends B beats strictly in the order of their A beats, and never sends a B beat before the A beat of the same pair. An A read is selected only when the rows of both operands of that beat are ready, so a B read that is due never waits for a row.

The operand read takes four cycles. A read selected in cycle c puts its beat on the port in cycle c+4.

At a flush in cycle c, beats still in the read pipeline are cancelled and their credits are restored by the block. The beats on the ports in cycle c+1 were loaded before the block saw the flush. The engine discards every beat that arrives in cycle c+1 (its operand flush window) and returns its credit as usual. The block sends no beat of squashed work after cycle c+1.

Result port
-----------

A result row is offered with me_res_valid and uses one result credit. After reset release the block returns RESULT_CREDITS credits (the AXI4-Lite register of that name, 1 to 4, reset value 4) with one me_res_credit pulse per cycle. The block returns one credit for each row in the cycle in which the row's write is granted its array, or in which the row is dropped. Credits come back in the order in which the rows were accepted. The engine sends a row only while it holds a credit.

A result row for tile t and row r is written into t's array and sets the ready bit of row r. A compute is complete when the credit of its last result row has come back.

At a flush in cycle c the engine discards its squashed work and offers no row of it after cycle c+2 (the result flush window). The block drops every result row that it has accepted but not yet written, and every row that arrives through cycle c+2, and returns their credits. Because no retired compute has a row in flight, every dropped row belongs to a squashed operation.

Late writes
-----------

A tile is never allocated while any row for it is in the load buffer, the result buffer or the write registers. A load tile freed at a flush whose accepted rows are still in the load buffer therefore stays out of the free list until they are written, and its ready bits are cleared again when it is allocated.

Array access
------------

Each array serves one access a cycle: a write of one row, a row read, or a column read. Writes are granted one cycle ahead. When reads wanted an array in the previous cycle and a write holds it in this one, the next cycle goes to the reads, so a write and a read that keep wanting one array alternate. A load row and a result row for one array take turns, and the turn passes only when a write gets the array. Two reads never go to one array in one cycle. When the A read and the second bus want one array, the second bus goes first. A B read follows its A read by at least two cycles, so when the two sources of a compute beat are in one array, its reads never meet. A read and a write of one row never meet, because a row is read only after it is ready and is written once between allocations.

Select
------

Each cycle the select picks at most two reads in two different arrays: one for operand A, and one for the second read bus, which serves operand B and the store port. The second bus is chosen first, one cycle ahead. It serves the oldest pending B read (in A order) when its array is free and it has a B credit, else the oldest store entry whose next row is ready and has a store buffer slot. The A read then goes to the oldest queue entry whose next beat is ready for both operands, whose array is not taken by the second bus, and which has an A credit and a free entry in the pending B reads. Both give way to the array's write as the alternation above decides.

Pass-through
------------

pt_in_valid and pt_in_data are registered twice, so pt_out_valid and pt_out_data follow them by exactly two cycles, from a beat offered in cycle r on. The valid stages take rst_core_n itself as their reset, and the data stages are not reset. pt_out_data is undefined while pt_out_valid is low.

Configuration and counters
--------------------------

The AXI4-Lite slave accepts one write and one read at a time. A write transfers its address and data in any order and answers on the B channel. Unmapped addresses answer SLVERR, and reads of them return zero. Writes to read-only registers are ignored and answer OKAY. COMMAND reads as zero. Byte strobes are honoured on writable registers.

=======  ==================  ======  =============  ====================================================
Offset   Register            Access  Reset          Meaning
=======  ==================  ======  =============  ====================================================
0x000    ID                  RO      0x4B545246     block identification
0x004    COMMAND             WO      0              bit 0: clear all counters (a one-shot command)
0x008    OPERAND_CREDITS     RW      8              operand credits per port, taken from the register's value in cycle r+2
0x00C    RESULT_CREDITS      RW      4              result credits, taken from the register's value in cycle r+2
0x100    OPS_RENAMED         RO      0              operations renamed
0x104    BEATS_A             RO      0              beats sent on operand A
0x108    BEATS_B             RO      0              beats sent on operand B
0x10C    ROWS_LOADED         RO      0              L2 load rows accepted
0x110    ROWS_STORED         RO      0              L2 store rows transferred
0x114    STALL_CYCLES        RO      0              cycles with disp_valid high and disp_ready low
0x118    FLUSHES             RO      0              rob_flush cycles
0x11C    RESULT_ROWS         RO      0              result rows offered on me_res_valid, rows dropped at a flush included
=======  ==================  ======  =============  ====================================================

The credit registers hold four bits. A value of 0, or above the largest count, is taken as the largest count. The counters are 32 bits wide, kept in clk_core and wrap. A clear command in the COMMAND register is sent to clk_core as a toggle and clears the counters exactly once. The COMMAND register toggles at the aclk edge at which s_axi_bvalid rises for the write. Where edge e is that edge, the counters then count every event from cycle e+1 and none before cycle e, and whether an event of cycle e is counted is free. The counters count events from cycle r+3.

Resets
------

Both resets are asserted and released synchronously to their own clock at the port. A reset may be as short as one cycle of its clock. Each is released inside the block through a two-flop synchronizer, and all other flops but the pass-through's two valid stages use a synchronous reset from it. The accepting outputs (disp_ready, l2_ld_ready, me_res_credit) and the valid outputs (l2_st_valid, me_opa_valid, me_opb_valid, pt_out_valid) are forced low by rst_core_n itself, and s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid by aresetn itself. These paths are timed from the reset port to the outputs, so no port accepts or offers a transfer from the cycle in which its reset asserts until the reset has ended. The outputs also stay low until the reset has cleared the registers behind them, so a short reset never lets a stale register through.

A reset of clk_core alone empties the queue, history, tag table, buffers and read pipeline and drops the beats in the pass-through stages, reloads the identity map (architectural tile i on physical tile i, count one, tiles 8 to 15 free, tiles 0 to 7 ready), takes the credit counts from the AXI4-Lite registers, and clears the counters. The AXI4-Lite registers keep their values. The matrix engine and the core's load unit are reset with clk_core, and the L2 delivers no row of a cancelled load after the reset has ended.

A reset of aclk alone returns the AXI4-Lite registers to their reset values and holds the AXI4-Lite ready and valid outputs low. clk_core traffic goes on unchanged. A command toggle never fires across a reset of either domain, because its clk_core copy follows the aclk toggle while either reset is asserted.

The first transfer after a reset may come in the first cycle after the reset ends at each port whose ready output is high then. The cycles below count from the first edge that samples the reset high. After rst_core_n is released, disp_ready and l2_ld_ready rise within 4 cycles, and the RESULT_CREDITS credit pulses start within 4 cycles. s_axi_awready and s_axi_arready rise within 4 aclk cycles of aresetn's release.

Where requests meet
-------------------

===================================================================  =================================================================
Case                                                                 Outcome
===================================================================  =================================================================
a read and a write of one row in one cycle                           cannot occur: a row is read only after its write has set it ready
a write and a read wanting one array                                 they alternate, the loser of the previous contest first
two reads in one array                                               the second bus first, the A read a cycle later
a load row and a result row for one array                            they alternate
retire and flush in one cycle                                        the retire acts first
a flush with credits and rows in flight                              see Retire and flush, Operand ports and Result port
dispatch in the cycle of a flush                                     the operation is squashed
rst_core_n alone                                                     see Resets; AXI4-Lite registers kept
aresetn alone                                                        see Resets; clk_core traffic unchanged
two loads write one array in consecutive cycles                      in load buffer order
an AXI4-Lite read and a write of one register outstanding together   the order is free: the read returns the value before or after the write
===================================================================  =================================================================
