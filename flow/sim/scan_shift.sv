// ============================================================================
// scan_shift.sv : shift testbench through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift;

`ifdef BLOCK
  localparam string LEVEL  = "block";
  localparam int    CHAINS = 96;
`else
  localparam string LEVEL  = "slice";
  localparam int    CHAINS = 10;
`endif
  localparam int SPARE      = 256;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_SHIFTS = MAX_LENGTH + SPARE;

  // ==========================================================================
  // Shift clocks
  // ==========================================================================
  // Both run in phase at 10 ns. They start unknown and fall at 1 ns, so that
  // every flop model has seen a defined level before the first rising edge.
  logic clk      = 1'bx;
  logic ring_clk = 1'bx;
  initial begin
    #1 clk = 1'b0;
    ring_clk = 1'b0;
    forever #5 begin
      clk      = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  // scan_en selects SI at every flop and opens every clock gate, so the
  // resets are simply held released and the functional inputs at zero.

`ifdef BLOCK
  wire        lk_ready, rs_valid, tc_key_valid, rg_out_valid;
  wire [39:0] rs_data;
  wire [47:0] tc_key;
  wire [31:0] rg_out_data;

  pangolin_lpm dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lk_valid        (1'b0),
    .lk_data         (64'd0),
    .lk_ready        (lk_ready),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .rs_credit       (1'b0),
    .tc_key_valid    (tc_key_valid),
    .tc_key          (tc_key),
    .tc_result_valid (1'b0),
    .tc_result       (28'd0),
    .rg_in_valid     (1'b0),
    .rg_in_data      (32'd0),
    .rg_out_valid    (rg_out_valid),
    .rg_out_data     (rg_out_data)
  );
`else
  wire        disp_credit, res_valid, cfg_done, rsp_valid, bist_done;
  wire [34:0] res_data;
  wire [31:0] rsp_data;
  wire [5:0]  bist_fail;

  lpm_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .disp_valid  (1'b0),
    .disp_data   (52'd0),
    .disp_credit (disp_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (1'b0),
    .cfg_valid   (1'b0),
    .cfg_data    (32'd0),
    .cfg_done    (cfg_done),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );
`endif

  // ==========================================================================
  // Expected lengths
  // ==========================================================================

  int                    length [CHAINS];
  bit                    listed [CHAINS];
  logic [MAX_SHIFTS-1:0] pattern [CHAINS];
  logic [MAX_SHIFTS:0]   observed [CHAINS];

  string file;
  int    channel, index, flops, count;

  task read_lengths;
    if (!$value$plusargs("lengths=%s", file)) $fatal(1, "scan-sim: FAIL no +lengths file given");
    channel = $fopen(file, "r");
    if (channel == 0) $fatal(1, "scan-sim: FAIL cannot read %s", file);
    count = 0;
    while ($fscanf(channel, "%d %d\n", index, flops) == 2) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "scan-sim: FAIL chain %0d is out of range", index);
      if (listed[index]) $fatal(1, "scan-sim: FAIL chain %0d listed twice", index);
      if (flops < 1 || flops > MAX_LENGTH) $fatal(1, "scan-sim: FAIL chain %0d has length %0d", index, flops);
      listed[index] = 1'b1;
      length[index] = flops;
      count++;
    end
    if (!$feof(channel)) $fatal(1, "scan-sim: FAIL %s has a line that is not 'chain length'", file);
    $fclose(channel);
    if (count != CHAINS) $fatal(1, "scan-sim: FAIL %s lists %0d chains, the %s has %0d", file, count, LEVEL, CHAINS);
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // One xorshift sequence per chain, each from its own seed, so a chain
  // connected to another chain's input also fails.

  logic [31:0] state;

  task make_patterns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0100_0193 * (chain + 1));
      for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // After e shift edges the last flop of a chain of length L holds the bit
  // presented before edge e - L + 1, inverted once per SDFH stage because
  // the stitch links QN to SI directly.

  int   shifts, shortest, longest, failed, bits;
  int   compared [CHAINS];
  int   wrong    [CHAINS];
  int   first    [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen     [CHAINS];
  logic expected;

  initial begin
    read_lengths();
    make_patterns();
    shortest = MAX_LENGTH;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < shortest) shortest = length[chain];
      if (length[chain] > longest)  longest  = length[chain];
      compared[chain] = 0;
      wrong[chain]    = 0;
    end
    shifts = longest + SPARE;

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]];
          if (length[chain] % 2 == 1) expected = ~expected;
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first[chain]          = edge_count;
              first_expected[chain] = expected;
              first_seen[chain]     = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    failed = 0;
    bits   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += compared[chain];
      if (wrong[chain] != 0) begin
        failed++;
        $display("scan-sim: FAIL %s chain %0d (length %0d): %0d of %0d bits wrong, first after shift %0d (expected %b, got %b)",
                 LEVEL, chain, length[chain], wrong[chain], compared[chain], first[chain],
                 first_expected[chain], first_seen[chain]);
        report_delay(chain);
      end
    end

    $display("scan-sim: %s, %0d chains, lengths %0d to %0d, %0d shifts at 10 ns, %0d bits compared, %0d chains wrong",
             LEVEL, CHAINS, shortest, longest, shifts, bits, failed);
    if (failed != 0) $display("scan-sim: FAIL %s", LEVEL);
    else             $display("scan-sim: PASS %s", LEVEL);
    $finish;
  end

  // ==========================================================================
  // Diagnosis
  // ==========================================================================
  // The chain pattern, delay and polarity that a failing chain's output
  // matches over the last 64 shifts, its own pattern first. The verdict
  // never uses it.

  int hint_source, hint_delay, hint_invert, hint_edge;
  bit hint_match;

  task report_delay(input int chain);
    for (int turn = 0; turn < CHAINS; turn++) begin
      hint_source = (chain + turn) % CHAINS;
      for (hint_delay = 1; hint_delay <= shifts - 65; hint_delay++) begin
        for (hint_invert = 0; hint_invert < 2; hint_invert++) begin
          hint_match = 1'b1;
          for (hint_edge = shifts - 64; hint_edge <= shifts && hint_match; hint_edge++)
            if (observed[chain][hint_edge] !== (pattern[hint_source][hint_edge - hint_delay] ^ hint_invert[0]))
              hint_match = 1'b0;
          if (hint_match) begin
            $display("scan-sim:   chain %0d output matches the pattern of chain %0d delayed by %0d shifts%0s",
                     chain, hint_source, hint_delay, hint_invert ? " and inverted" : "");
            return;
          end
        end
      end
    end
    $display("scan-sim:   chain %0d output matches no chain's pattern at any delay", chain);
  endtask

endmodule
