// ============================================================================
// lpm_root_stage.sv : two-way root bucket residue check
// ============================================================================

module lpm_root_stage #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset,

  // Grant cycle
  input  logic [CONTEXTS-1:0] grant,
  input  logic                grant_valid,
  input  logic [20:0]         grant_residue,

  // Read cycle
  input  logic [63:0]         read_data,
  output logic [CONTEXTS-1:0] select,
  output logic                hit,
  output logic [7:0]          pointer
);

  // ==========================================================================
  // Grant staging
  // ==========================================================================

  logic        root_clk;
  logic [20:0] residue;

  lpm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (reset | grant_valid | (|select)),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (reset)
      select <= '0;
    else
      select <= grant;
  end

  // Residue of the granted walk, ready before the read data
  always_ff @(posedge root_clk) begin
    residue <= grant_residue;
  end

  // ==========================================================================
  // Residue compare
  // ==========================================================================
  // Way 0 wins when both ways match.

  logic [31:0] way_0;
  logic [31:0] way_1;
  logic        match_0;
  logic        match_1;

  assign way_0   = read_data[31:0];
  assign way_1   = read_data[63:32];
  assign match_0 = way_0[31] & (way_0[30:10] == residue);
  assign match_1 = way_1[31] & (way_1[30:10] == residue);

  assign hit     = match_0 | match_1;
  assign pointer = match_0 ? way_0[9:2] : way_1[9:2];

endmodule
