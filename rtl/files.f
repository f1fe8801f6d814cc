rtl/roc_pkg.sv
rtl/sram_1024x64.sv
rtl/sram_1024x32.sv
rtl/sram_512x64.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_forward.sv
rtl/link_deframer.sv
rtl/link_fifo.sv
rtl/link_monitor.sv
rtl/link_rx.sv
rtl/link_buffer.sv
rtl/merge_node.sv
rtl/merge_tree.sv
rtl/bunch_window.sv
rtl/coinc_first.sv
rtl/coinc_window.sv
rtl/out_fifo.sv
rtl/out_port.sv
rtl/config_ring.sv
rtl/config_regs.sv
rtl/scan_out_mux.sv
rtl/roc_core.sv
rtl/bivalve_roc.sv
