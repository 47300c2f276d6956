package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.1;   // inputs change this long after the rising edge
  localparam int FILLER_PAGE = 255;    // tag of beats that belong to no page of the vector table
  localparam int BEATS_PER_CODEWORD = pronghorn_pkg::CODEWORD_WORDS / 2;

  // CHANNEL READY PATTERNS
  typedef enum logic [1:0] {
    READY_ALWAYS,
    READY_HELD,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  // PAGE DATA
  // gen_vectors.py computes the same words.
  function automatic logic [63:0] splitmix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    logic [63:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  function automatic logic [63:0] codeword_seed(input int page, input int codeword);
    return splitmix64((64'(page) << 4) | 64'(codeword)) | 64'd1;
  endfunction

  function automatic int redundancy_words(input logic [1:0] profile);
    int bits;
    bits = 0;
    for (int row = 0; row < pronghorn_pkg::ROWS; row++) begin
      bits += pronghorn_pkg::SYMBOL_BITS * int'(pronghorn_pkg::profile_strength(profile, row));
    end
    return (bits + pronghorn_pkg::WORD_BITS - 1) / pronghorn_pkg::WORD_BITS;
  endfunction

  // REPORTING
  // $finish ends the run only after the current time step, so the flag keeps a later
  // BENCH PASS from being printed in that step.
  bit failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

endpackage
