// =============================================================================
// bench.f : testbench sources in compile order
// =============================================================================
model/plj_ref_pkg.sv
tb/plj_tb_pkg.sv
tb/plj_tb_nv.sv
tb/plj_tb_engine.sv
tb/plj_tb_dma.sv
tb/plj_tb.sv
