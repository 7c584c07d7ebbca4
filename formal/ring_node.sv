// ============================================================================
// ring_node.sv : forwarding FIFO bound of the ring node
// ============================================================================

module ring_node
  import lpm_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset,
  input  logic                 crossing_reset,
  input  logic                 crossing_request,
  input  logic                 rg_in_valid,
  input  logic [RING_BITS-1:0] rg_in_data,
  input  logic [4:0]           take_space,
  input  logic                 response_valid,
  input  logic [RING_BITS-1:0] response_data
);

  // scan_en is held low. With it high every clock gate opens and each FIFO
  // entry loads every cycle, which is shift mode, not operation.
  lpm_ring_node u_node (
    .ring_clk         (ring_clk),
    .scan_en          (1'b0),
    .ring_reset       (ring_reset),
    .crossing_reset   (crossing_reset),
    .crossing_request (crossing_request),
    .rg_in_valid      (rg_in_valid),
    .rg_in_data       (rg_in_data),
    .rg_out_valid     (),
    .rg_out_data      (),
    .take_valid       (),
    .take_data        (),
    .take_commit      (),
    .take_abort       (),
    .take_space       (take_space),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_pop     (),
    .response_active  (),
    .bad_frame_toggle (),
    .overrun_toggle   ()
  );

  // Start in ring reset
  logic started = 1'b0;

  always_ff @(posedge ring_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (ring_reset);
    end
  end

  // Words held in the FIFO
  logic [3:0] fill;

  assign fill = u_node.write_pointer - u_node.read_pointer;

  always_comb begin
    if (started) begin
      never_overflows: assert (!u_node.forward_overflow);
      at_most_six:     assert (fill <= 4'd6);
    end
  end

endmodule
