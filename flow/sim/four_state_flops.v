// ============================================================================
// four_state_flops.v : flop models for four-state gate-level runs
// ============================================================================

// The kit's table-based models update in the active region, so a flop on a
// deeper clock-tree leaf races its neighbour in zero-delay simulation. These
// models update with nonblocking assignments instead. A clock edge to or from
// X or Z keeps the state only where it equals the new value and makes it X
// elsewhere, as the kit's tables do, so a clock gate with an unknown enable
// is not hidden.

`timescale 1ns/1ps

`define FOUR_STATE_CAPTURE(next)                                   \
  reg last_clock;                                                  \
  always @(CLK) begin                                              \
    if (last_clock === 1'b0 && CLK === 1'b1)                       \
      QN <= next;                                                  \
    else if (last_clock !== 1'b1 && CLK !== 1'b0)                  \
      QN <= (QN === next) ? QN : 1'bx;                             \
    last_clock = CLK;                                              \
  end

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  `FOUR_STATE_CAPTURE(~D)
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  `FOUR_STATE_CAPTURE(~D)
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  `FOUR_STATE_CAPTURE(~D)
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  `FOUR_STATE_CAPTURE(~(SE ? SI : D))
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  `FOUR_STATE_CAPTURE(~(SE ? SI : D))
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  `FOUR_STATE_CAPTURE(~(SE ? SI : D))
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  `FOUR_STATE_CAPTURE(~(SE ? SI : D))
endmodule
