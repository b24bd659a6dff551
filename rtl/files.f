// ============================================================================
// files.f : RTL sources of rdp in dependency order
// ============================================================================
rtl/rdp_pkg.sv
rtl/rdp_reset_sync.sv
rtl/rdp_clock_gate.sv
rtl/rdp_sram_256x64.sv
rtl/rdp_sram_256x48.sv
rtl/rdp_regs.sv
rtl/rdp_ctrl.sv
rtl/rdp_capture.sv
rtl/rdp_sample_store.sv
rtl/rdp_codegen.sv
rtl/rdp_lag.sv
rtl/rdp_correlator.sv
rtl/rdp_sum_store.sv
rtl/rdp_lane.sv
rtl/rdp_combiner.sv
rtl/rdp_peak.sv
rtl/rdp_result.sv
rtl/rdp.sv
