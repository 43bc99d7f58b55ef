// =============================================================================
// plj_dma_pipe.sv : two-stage pass-through of the DMA bus
// =============================================================================

module plj_dma_pipe (
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic [255:0] dma_in_data,
  input  logic [31:0]  dma_in_side,
  output logic [255:0] dma_out_data,
  output logic [31:0]  dma_out_side
);

  logic [287:0] middle;

  // The banks are separate instances so that each can be placed beside its own index SRAM
  plj_dma_stage #(
    .WIDTH (288)
  ) u_stage1 (
    .clk   (dma_clk),
    .rst_n (dma_rst_n),
    .d     ({dma_in_side, dma_in_data}),
    .q     (middle)
  );

  plj_dma_stage #(
    .WIDTH (288)
  ) u_stage2 (
    .clk   (dma_clk),
    .rst_n (dma_rst_n),
    .d     (middle),
    .q     ({dma_out_side, dma_out_data})
  );

endmodule
