// ============================================================================
// lpm_leaf_match.sv : parallel compare of a three-entry leaf bucket
// ============================================================================

module lpm_leaf_match #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset,

  // Grant cycle
  input  logic [CONTEXTS-1:0] grant,
  input  logic                grant_valid,

  // Read cycle
  input  logic [127:0]        read_data,
  input  logic [15:0]         key,
  output logic [CONTEXTS-1:0] read_select,

  // Match cycle
  output logic [CONTEXTS-1:0] select,
  output logic                hit,
  output logic [4:0]          length,
  output logic [19:0]         next_hop
);

  // ==========================================================================
  // Stage selects
  // ==========================================================================

  logic control_clk;
  logic entry_clk;

  lpm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | grant_valid | (|read_select) | (|select)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  lpm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (reset | (|read_select)),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      read_select <= '0;
      select      <= '0;
    end
    else begin
      read_select <= grant;
      select      <= read_select;
    end
  end

  // ==========================================================================
  // Read cycle: prefix compare per entry
  // ==========================================================================

  logic [2:0]       entry_valid;
  logic [2:0][4:0]  entry_length;
  logic [2:0][15:0] entry_prefix;
  logic [2:0][19:0] entry_next_hop;
  logic [2:0]       entry_match;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic [15:0] mask;

    assign entry_valid[e]    = read_data[42 * e + 41];
    assign entry_length[e]   = read_data[42 * e + 36 +: 5];
    assign entry_prefix[e]   = read_data[42 * e + 20 +: 16];
    assign entry_next_hop[e] = read_data[42 * e +: 20];

    // Top length bits of the prefix
    always_comb begin
      for (int k = 0; k < 16; k++)
        mask[15 - k] = (5'(k) < entry_length[e]);
    end

    assign entry_match[e] = entry_valid[e] & !(|((key ^ entry_prefix[e]) & mask));
  end

  logic [2:0]       match_held;
  logic [2:0][4:0]  length_held;
  logic [2:0][19:0] next_hop_held;

  always_ff @(posedge entry_clk) begin
    match_held    <= entry_match;
    length_held   <= entry_length;
    next_hop_held <= entry_next_hop;
  end

  // ==========================================================================
  // Match cycle: longest entry
  // ==========================================================================
  // On equal lengths the lower entry wins.

  logic [2:0] winner;

  assign winner[0] = match_held[0]
                   & (!match_held[1] | (length_held[0] >= length_held[1]))
                   & (!match_held[2] | (length_held[0] >= length_held[2]));
  assign winner[1] = match_held[1]
                   & (!match_held[0] | (length_held[1] >  length_held[0]))
                   & (!match_held[2] | (length_held[1] >= length_held[2]));
  assign winner[2] = match_held[2]
                   & (!match_held[0] | (length_held[2] >  length_held[0]))
                   & (!match_held[1] | (length_held[2] >  length_held[1]));

  always_comb begin
    hit      = |match_held;
    length   = '0;
    next_hop = '0;
    for (int e = 0; e < 3; e++) begin
      length   = length | ({5{winner[e]}} & length_held[e]);
      next_hop = next_hop | ({20{winner[e]}} & next_hop_held[e]);
    end
  end

endmodule
