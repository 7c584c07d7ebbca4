// ============================================================================
// sync_late.sv : synchronizer model that resolves one cycle late
// ============================================================================

module lpm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign q = stage3;

endmodule
