rtl/trf_clock_gate.sv
rtl/trf_reset_sync.sv
rtl/trf_sram.sv
rtl/trf_array.sv
rtl/trf_passthrough.sv
rtl/trf_counters.sv
rtl/trf_axi_slave.sv
rtl/trf_reset_fanout.sv
rtl/trf_rename.sv
rtl/trf_row_ready.sv
rtl/trf_queue.sv
rtl/trf_pending_b.sv
rtl/trf_read_control.sv
rtl/trf_operand_ports.sv
rtl/trf_load_port.sv
rtl/trf_result_port.sv
rtl/trf_store_port.sv
rtl/trf_array_arbiter.sv
rtl/kewanee_trf.sv
