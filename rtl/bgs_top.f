rtl/bgs_pkg.sv
rtl/bgs_cache_pkg.sv
rtl/bgs_gmm_pkg.sv
rtl/bgs_sync.sv
rtl/bgs_clock_gate.sv
rtl/bgs_reset_mux.sv
rtl/bgs_sram.sv
rtl/bgs_gmm_fa.sv
rtl/bgs_gmm_csa8.sv
rtl/bgs_gmm_match.sv
rtl/bgs_gmm_sort.sv
rtl/bgs_gmm.sv
rtl/bgs_axi_slice.sv
rtl/bgs_axi_arbiter.sv
rtl/bgs_axi.sv
rtl/bgs_regs_bridge.sv
rtl/bgs_regs_file.sv
rtl/bgs_regs.sv
rtl/bgs_pyramid_fifo.sv
rtl/bgs_pyramid_writer.sv
rtl/bgs_pyramid.sv
rtl/bgs_lane_results.sv
rtl/bgs_lane.sv
rtl/bgs_cache_xbar.sv
rtl/bgs_cache_lookup.sv
rtl/bgs_cache_fill.sv
rtl/bgs_cache_wb.sv
rtl/bgs_cache.sv
rtl/bgs_prop.sv
rtl/bgs_sched.sv
rtl/bgs_mask_stage.sv
rtl/bgs_mask.sv
rtl/bgs_seq_lines.sv
rtl/bgs_seq.sv
rtl/bgs_top.sv
