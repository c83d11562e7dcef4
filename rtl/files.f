rtl/ddnp_pkg.sv
rtl/ddnp_clock_gate.sv
rtl/ddnp_reset_sync.sv
rtl/ddnp_sync.sv
rtl/ddnp_sram_256x128.sv
rtl/ddnp_sram_256x64.sv
rtl/ddnp_bus_stage.sv
rtl/ddnp_capture.sv
rtl/ddnp_sample_read.sv
rtl/ddnp_shadow.sv
rtl/ddnp_filter.sv
rtl/ddnp_branch_metric.sv
rtl/ddnp_acs.sv
rtl/ddnp_sova.sv
rtl/ddnp_best_state.sv
rtl/ddnp_det_output.sv
rtl/ddnp_detect.sv
rtl/ddnp_adapt.sv
rtl/ddnp_fold_word.sv
rtl/ddnp_fold.sv
rtl/ddnp_divsqrt.sv
rtl/ddnp_refresh.sv
rtl/ddnp_st_arbiter.sv
rtl/ddnp_pa_arbiter.sv
rtl/ddnp_handshake_source.sv
rtl/ddnp_handshake_sink.sv
rtl/ddnp_apb_regs.sv
rtl/ddnp_core_ctrl.sv
rtl/ddnp.sv
