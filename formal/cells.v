// ============================================================================
// cells.v : kit clock gate cell as a black box
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
endmodule
