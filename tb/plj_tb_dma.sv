// =============================================================================
// plj_tb_dma.sv : pass-through source and checker
// =============================================================================

module plj_tb_dma (
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  output logic [255:0] in_data,
  output logic [31:0]  in_side,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_side
);

  import plj_ref_pkg::*;
  import plj_tb_pkg::*;

  logic [287:0] sent_1 = '0;
  logic [287:0] sent_2 = '0;
  int           reset_edges   = 0;
  int           release_edges = 0;
  bit           armed         = 0;
  int           checked       = 0;

  always @(posedge dma_clk) begin
    logic [287:0] seen;
    seen = {out_side, out_data};
    if (model != null) begin
      if (!dma_rst_n) begin
        reset_edges++;
        release_edges = 0;
        if (reset_edges >= 2) armed = 1;
        if (armed && reset_edges >= 2 && seen != '0) begin
          model.fail($sformatf("pass-through output %072h in reset", seen));
        end
      end else begin
        reset_edges = 0;
        release_edges++;

        // Output equals the input two edges back, or zero while the stages leave reset.
        if (armed && release_edges > 4 && seen !== sent_2) begin
          model.fail($sformatf("pass-through output %072h, expected %072h", seen, sent_2));
        end else if (armed && release_edges <= 4 && seen != '0 && seen !== sent_2) begin
          model.fail($sformatf("pass-through output %072h after reset, expected 0 or %072h", seen, sent_2));
        end
        if (armed && release_edges > 4) checked++;
      end
      sent_2 = sent_1;
      sent_1 = {in_side, in_data};
      if (!rng_pct(ctl.dma_idle_pct)) begin
        in_data <= {rng32(), rng32(), rng32(), rng32(), rng32(), rng32(), rng32(), rng32()};
        in_side <= rng32();
      end
    end
  end

  initial begin
    in_data = '0;
    in_side = '0;
  end

endmodule
