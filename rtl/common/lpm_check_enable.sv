// ============================================================================
// lpm_check_enable.sv : assertion enable after the first full reset
// ============================================================================

module lpm_check_enable (
  input  logic clk,
  input  logic reset,
  output logic checking
);

  localparam logic [31:0] COUNTING = 32'h3C96_5AE1;
  localparam logic [31:0] ARMED    = 32'hA5C3_0F69;

  // Gate-level runs start every register at random, and a random start can
  // hold a synchronized reset high for a cycle or two before the real reset
  // arrives. The checks therefore start after eight consecutive reset
  // cycles, and the state is a 32-bit code so that no random start looks
  // armed.
  logic [31:0] code;
  logic [2:0]  count;

  always_ff @(posedge clk) begin
    if (code == ARMED) begin
      code <= ARMED;
    end else if (!reset) begin
      code <= '0;
    end else if (code != COUNTING) begin
      code  <= COUNTING;
      count <= '0;
    end else if (count == 3'd7) begin
      code <= ARMED;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign checking = code == ARMED;

endmodule
