rtl/flt_pkg.sv
rtl/flt_sram_256x128.sv
rtl/flt_sram_256x64.sv
rtl/flt_clock_gate.sv
rtl/flt_reset_tree.sv
rtl/flt_ingress.sv
rtl/flt_hash.sv
rtl/flt_fingerprint.sv
rtl/flt_command.sv
rtl/flt_way.sv
rtl/flt_stash.sv
rtl/flt_resolve.sv
rtl/flt_config.sv
rtl/flt_counters.sv
rtl/flt_update_queue.sv
rtl/flt_update_main.sv
rtl/flt_update_refresh_lane.sv
rtl/flt_update_refresh_stash.sv
rtl/flt_update_refresh.sv
rtl/flt_scanner.sv
rtl/flt_update.sv
rtl/flt_event_fifo.sv
rtl/flt_top.sv
