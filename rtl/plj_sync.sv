// =============================================================================
// plj_sync.sv : two-flop synchronizer
// =============================================================================

module plj_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= '0;
      stage_two <= '0;
    end else begin
      stage_one <= d;
      stage_two <= stage_one;
    end
  end

  assign q = stage_two;

endmodule
