// ============================================================================
// fpga_files.f : sources of the FPGA top level
// ============================================================================

// Packages
rtl/subsystem/pucch_pkg.sv
rtl/subsystem/scheduler/sched_pkg.sv
rtl/subsystem/estimator/est_pkg.sv
rtl/subsystem/decoder/decoder_pkg.sv
rtl/subsystem/fft/fft_twiddle_pkg.sv
rtl/subsystem/combiner/combiner_tables_pkg.sv
rtl/shell/eth/eth_pkg.sv

// Wrappers
rtl/wrappers/fpga/sram_sp.sv
rtl/wrappers/fpga/rom_sp.sv
rtl/wrappers/fpga/sram_sdp.sv
rtl/wrappers/fpga/sram_sdp_2c.sv
rtl/wrappers/fpga/sram_tdp.sv
rtl/wrappers/fpga/sram_tdp_2c.sv
rtl/wrappers/fpga/cg_wrap.sv
rtl/wrappers/fpga/clk_div2_wrap.sv
rtl/wrappers/fpga/clk_glb_wrap.sv
rtl/wrappers/fpga/rst_glb_wrap.sv

// Subsystem
rtl/subsystem/fft/fft_butterfly.sv
rtl/subsystem/fft/fft_rotator.sv
rtl/subsystem/fft/fft_datapath.sv
rtl/subsystem/fft/fft_control.sv
rtl/subsystem/fft/fft_unit.sv
rtl/subsystem/grid/grid_unit.sv
rtl/subsystem/scheduler/slot_scheduler.sv
rtl/subsystem/release/result_release.sv
rtl/subsystem/estimator/est_gold.sv
rtl/subsystem/estimator/est_cordic.sv
rtl/subsystem/estimator/est_setup.sv
rtl/subsystem/estimator/est_store.sv
rtl/subsystem/estimator/est_core.sv
rtl/subsystem/estimator/pucch_estimator.sv
rtl/subsystem/estimator/est_scale.sv
rtl/subsystem/estimator/est_smooth_core.sv
rtl/subsystem/estimator/pucch_estimator_smooth.sv
rtl/subsystem/combiner/combiner_fifo.sv
rtl/subsystem/combiner/combiner_rotator.sv
rtl/subsystem/combiner/combiner_butterfly.sv
rtl/subsystem/combiner/combiner_mrc.sv
rtl/subsystem/combiner/combiner_phase.sv
rtl/subsystem/combiner/combiner_scrambler.sv
rtl/subsystem/combiner/combiner_soft.sv
rtl/subsystem/combiner/combiner_accumulate.sv
rtl/subsystem/combiner/combiner.sv
rtl/subsystem/handoff/handoff_buffer.sv
rtl/subsystem/combiner/combiner_top.sv
rtl/subsystem/decoder/decoder_rm.sv
rtl/subsystem/decoder/decoder_loader.sv
rtl/subsystem/decoder/decoder_pe.sv
rtl/subsystem/decoder/decoder_sort.sv
rtl/subsystem/decoder/decoder_core.sv
rtl/subsystem/decoder/decoder_output.sv
rtl/subsystem/decoder/pucch_decoder.sv
rtl/subsystem/regs/pucch_regs.sv
rtl/subsystem/pucch_subsystem.sv

// I/O cells
rtl/shell/io/link_io.sv
rtl/shell/io/pll_core.sv
rtl/shell/io/pll_sys.sv
rtl/shell/io/clock_out.sv
rtl/shell/io/rgmii_io.sv

// Link receive and bridge
rtl/shell/reset_sync.sv
rtl/shell/link_rx.sv
rtl/shell/bridge_fifo.sv
rtl/shell/clock_monitor.sv
rtl/shell/link_bridge.sv
rtl/shell/link_receiver.sv

// Ethernet
rtl/shell/eth/eth_reset_sync.sv
rtl/shell/eth/eth_cdc_fifo.sv
rtl/shell/eth/eth_reg_bridge.sv
rtl/shell/eth/eth_mac_rx.sv
rtl/shell/eth/eth_rx_parser.sv
rtl/shell/eth/eth_tx.sv
rtl/shell/eth/eth_report.sv
rtl/shell/eth/eth_mdio.sv
rtl/shell/eth/pucch_eth.sv

// Trace and SDRAM
rtl/shell/sdram/sdram_ctrl.sv
rtl/shell/trace/trace_reset_sync.sv
rtl/shell/trace/trace_sync.sv
rtl/shell/trace/trace_fifo.sv
rtl/shell/trace/trace_regs.sv
rtl/shell/trace/trace_capture.sv
rtl/shell/trace/trace_mover.sv
rtl/shell/trace/trace_readout.sv
rtl/shell/trace/trace_top.sv

// Top level
rtl/shell/pucch_top.sv
