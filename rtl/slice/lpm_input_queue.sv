// ============================================================================
// lpm_input_queue.sv : dispatch input register and four-entry queue
// ============================================================================

module lpm_input_queue (
  input  logic        clk,
  input  logic        slice_clk,
  input  logic        scan_en,
  input  logic        reset,

  // Dispatch port
  input  logic        disp_valid,
  input  logic [51:0] disp_data,
  output logic        disp_credit,

  // Queue head
  input  logic        pop,
  output logic        head_valid,
  output logic [51:0] head_data,
  output logic        active
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The input register runs on the ungated clock, so a dispatch that reaches
  // a sleeping slice is kept. Its data bits load only with a valid.

  logic        arrival_valid;
  logic [51:0] arrival_data;
  logic        arrival_clk;

  always_ff @(posedge clk) begin
    if (reset)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= disp_valid;
  end

  lpm_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (reset | disp_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= disp_data;
  end

  // ==========================================================================
  // Queue
  // ==========================================================================
  // The spine holds one credit for each entry, so a dispatch never finds the
  // queue full.

  logic [3:0][51:0] entry;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        credit;
  logic        control_clk;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic entry_clk;

    lpm_clock_gate u_entry_gate (
      .clk         (slice_clk),
      .enable      (reset | (arrival_valid & (write_pointer == 2'(k)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [51:0] entry_held;

    always_ff @(posedge entry_clk) begin
      entry_held <= arrival_data;
    end

    assign entry[k] = entry_held;
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = entry[read_pointer];
  assign active     = arrival_valid | head_valid | credit;

  lpm_clock_gate u_control_gate (
    .clk         (slice_clk),
    .enable      (reset | active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + 2'(arrival_valid);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(arrival_valid) - 3'(pop);
      credit        <= pop;
    end
  end

  assign disp_credit = credit;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks wait for the first full reset

  logic checking;

  lpm_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  no_overflow: assert property (
    @(posedge slice_clk) disable iff (reset || !checking)
    !(arrival_valid && !pop && count == 3'd4)
  );

  pop_from_head: assert property (
    @(posedge slice_clk) disable iff (reset || !checking)
    !pop || head_valid
  );

endmodule
