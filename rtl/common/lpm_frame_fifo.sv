// ============================================================================
// lpm_frame_fifo.sv : asynchronous FIFO with frame commit and abort
// ============================================================================

module lpm_frame_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                     scan_en,

  input  logic                     write_clk,
  input  logic                     write_hold,
  input  logic                     write_reset,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     write_commit,
  input  logic                     write_abort,
  output logic [$clog2(DEPTH):0]   write_space,

  input  logic                     read_clk,
  input  logic                     read_hold,
  input  logic                     read_reset,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_pop
);

  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic pointer_t next_gray(input pointer_t value);
    return binary_to_gray(gray_to_binary(value) + POINTER_BITS'(1));
  endfunction

  // Read pointers
  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t frames_read;
  pointer_t frames_read_gray;
  pointer_t next_frames_read;
  pointer_t commit_gray_synced;
  pointer_t next_read_pointer;

  // ==========================================================================
  // Write domain
  // ==========================================================================
  // write_pointer counts every word written and commit_pointer the words of
  // committed frames. A commit can publish several words at once, so what
  // crosses is a Gray count of committed frames, which steps by one per
  // commit. Each word carries a flag that marks the last word of its frame.
  //
  // A hold stops each half's outputs, and a reset empties the half. A reset
  // moves its half's count to zero in one step, so it must come only while
  // the other half is held, and end before that hold does.

  pointer_t write_pointer;
  pointer_t commit_pointer;
  pointer_t commit_count;
  pointer_t commit_gray;
  pointer_t read_gray_synced;
  pointer_t read_pointer_synced;
  pointer_t used_words;
  logic     full;
  logic     write_accept;
  logic     frame_overflow;
  logic     frame_dropped;
  logic     frame_published;
  pointer_t next_write_pointer;
  logic [INDEX_BITS-1:0] last_entry;

  lpm_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_pointer_synced = gray_to_binary(read_gray_synced);
  assign used_words          = write_pointer - read_pointer_synced;
  assign full                = used_words[INDEX_BITS];
  assign write_space         = write_hold ? '0 : POINTER_BITS'(DEPTH) - used_words;
  assign write_accept        = write_valid && !full && !write_abort;
  assign next_write_pointer  = write_pointer + POINTER_BITS'(write_accept);
  assign last_entry          = next_write_pointer[INDEX_BITS-1:0] - INDEX_BITS'(1);

  // A word lost to a full FIFO would leave a gap in its frame, so the
  // frame is dropped at its commit instead of being published.
  assign frame_dropped   = frame_overflow || (write_valid && full);
  assign frame_published = write_commit && !write_abort && !frame_dropped && next_write_pointer != commit_pointer;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      commit_count   <= '0;
      commit_gray    <= '0;
      frame_overflow <= 1'b0;
    end
    else if (write_abort || (write_commit && frame_dropped)) begin
      write_pointer  <= commit_pointer;
      frame_overflow <= 1'b0;
    end
    else if (write_commit) begin
      write_pointer  <= next_write_pointer;
      commit_pointer <= next_write_pointer;
      frame_overflow <= 1'b0;
      if (frame_published) begin
        commit_count <= commit_count + POINTER_BITS'(1);
        commit_gray  <= binary_to_gray(commit_count + POINTER_BITS'(1));
      end
    end
    else begin
      write_pointer  <= next_write_pointer;
      frame_overflow <= frame_dropped;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Each entry is clocked only in the cycle it is written. The last-word
  // flags are set by the word itself when it comes with the commit, and
  // otherwise at the commit, on the entry written last.

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic             last_clk;

  lpm_clock_gate u_last_gate (
    .clk         (write_clk),
    .enable      (write_accept || frame_published),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic             last_load;
    logic [WIDTH-1:0] word;
    logic             last;

    assign entry_write = write_accept && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry));
    assign last_load   = entry_write || (frame_published && last_entry == INDEX_BITS'(entry));

    lpm_clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    always_ff @(posedge last_clk) begin
      if (last_load) begin
        last <= frame_published;
      end
    end

    assign entries[entry]    = word;
    assign entry_last[entry] = last;
  end

  // ==========================================================================
  // Read domain
  // ==========================================================================
  // A frame is readable once its commit count has arrived. Its words were
  // written before that, and the count ends it at its last-word flag.

  logic read_last;

  lpm_sync #(
    .WIDTH (POINTER_BITS)
  ) u_commit_count_sync (
    .clk (read_clk),
    .d   (commit_gray),
    .q   (commit_gray_synced)
  );

  assign read_valid        = !read_hold && (commit_gray_synced != frames_read_gray);
  assign read_data         = entries[read_pointer[INDEX_BITS-1:0]];
  assign read_last         = entry_last[read_pointer[INDEX_BITS-1:0]];
  assign next_read_pointer = read_pointer + POINTER_BITS'(read_pop && read_valid);
  assign next_frames_read  = frames_read + POINTER_BITS'(read_pop && read_valid && read_last);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      frames_read      <= '0;
      frames_read_gray <= '0;
    end
    else begin
      read_pointer     <= next_read_pointer;
      read_gray        <= binary_to_gray(next_read_pointer);
      frames_read      <= next_frames_read;
      frames_read_gray <= binary_to_gray(next_frames_read);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Each Gray count that leaves its domain either holds or takes its next
  // value at an edge, unless the half that reads it is held. The edge of a
  // reset counts too.

  logic     write_checking;
  pointer_t commit_gray_before;
  logic     read_checking;
  pointer_t read_gray_before;

  lpm_check_enable u_write_check_enable (
    .clk      (write_clk),
    .reset    (write_hold),
    .checking (write_checking)
  );

  lpm_check_enable u_read_check_enable (
    .clk      (read_clk),
    .reset    (read_hold),
    .checking (read_checking)
  );

  always_ff @(posedge write_clk) begin
    commit_gray_before <= commit_gray;
  end

  always_ff @(posedge read_clk) begin
    read_gray_before <= read_gray;
  end

  assert property (@(posedge write_clk) disable iff (!write_checking)
                   read_hold || commit_gray == commit_gray_before || commit_gray == next_gray(commit_gray_before))
    else $error("commit count stepped out of order while its reader was not held");

  assert property (@(posedge read_clk) disable iff (!read_checking)
                   write_hold || read_gray == read_gray_before || read_gray == next_gray(read_gray_before))
    else $error("read pointer stepped out of order while its writer was not held");

endmodule
