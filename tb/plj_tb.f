// =============================================================================
// plj_tb.f : design, memory models and testbench for the simulator
// =============================================================================
rtl/plj_pkg.sv
rtl/plj_axi_master.sv
rtl/plj_clock_gate.sv
rtl/plj_commit_seq.sv
rtl/plj_cpl_tracker.sv
rtl/plj_crc32c.sv
rtl/plj_delta.sv
rtl/plj_delta_buffer.sv
rtl/plj_dma_pipe.sv
rtl/plj_dma_stage.sv
rtl/plj_ingress.sv
rtl/plj_journal_index.sv
rtl/plj_open_table.sv
rtl/plj_replay_out.sv
rtl/plj_reset_sync.sv
rtl/plj_ring_node.sv
rtl/plj_secded_dec.sv
rtl/plj_secded_enc.sv
rtl/plj_slice.sv
rtl/plj_slice_commit.sv
rtl/plj_slice_regs.sv
rtl/plj_sram_256x64.sv
rtl/plj_sram_512x64.sv
rtl/plj_sync.sv
rtl/plj_top.sv
rtl/plj_top_regs.sv
rtl/plj_walker.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
+notimingchecks
-f tb/bench.f
