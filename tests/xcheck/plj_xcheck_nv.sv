// =============================================================================
// plj_xcheck_nv.sv : blank NV buffer that answers every burst
// =============================================================================

`timescale 1ns/1ps

module plj_xcheck_nv (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic         wvalid,
  output logic         wready,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  int unsigned responses;
  int unsigned beats_left;

  assign awready = rst_n;
  assign wready  = rst_n;
  assign bvalid  = responses != 0;
  assign bid     = '0;
  assign bresp   = 2'b00;

  // Every read returns zeros, as from a blank NV buffer
  assign arready = rst_n && beats_left == 0;
  assign rvalid  = beats_left != 0;
  assign rid     = '0;
  assign rdata   = '0;
  assign rresp   = 2'b00;
  assign rlast   = beats_left == 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responses  <= 0;
      beats_left <= 0;
    end else begin
      responses <= responses + (wvalid && wready && wlast) - (bvalid && bready);
      if (arvalid && arready) begin
        beats_left <= arlen + 1;
      end else if (rvalid && rready) begin
        beats_left <= beats_left - 1;
      end
    end
  end

endmodule
