// Shared sizes, row geometry and strength profiles of the Pronghorn-ECC encoder.
package pronghorn_pkg;

  // SIZING
  localparam int ROW_LANES      = 3;    // 3 to 6; set from the trial synthesis count
  localparam int ROWS           = 18;
  localparam int STAGES         = 7;    // outer RS stages 1..7
  localparam int MAX_STRENGTH   = 8;
  localparam int SYMBOL_BITS    = 10;   // GF(2^10)
  localparam int PARITY_BITS    = SYMBOL_BITS * MAX_STRENGTH;
  localparam int WORD_BITS      = 64;
  localparam int BANKS          = 8;
  localparam int BANK_DEPTH     = 256;
  localparam int PAGE_WORDS     = BANKS * BANK_DEPTH;   // 2,048 words, 16 KiB
  localparam int CODEWORD_WORDS = 256;                  // 2 KiB
  localparam int MAX_CODEWORDS  = PAGE_WORDS / CODEWORD_WORDS;
  localparam int REDUNDANCY_WORDS_MAX = 23;             // 10 * (4*6 + 14*8) = 1,360 bits, plus slack

  // ROW GEOMETRY
  // Rows 0 to 3 carry 15 words, rows 4 to 17 carry 14.
  function automatic int row_words(input int row);
    return (row < 4) ? 15 : 14;
  endfunction

  function automatic int row_first_word(input int row);
    return (row < 4) ? 15 * row : 60 + 14 * (row - 4);
  endfunction

  // STRENGTH PROFILES
  // Non-decreasing along the rows, and every strength between a profile's lowest and
  // highest is used, so no two outer stages complete in the same cycle.
  typedef logic [3:0] strength_t;
  typedef strength_t profile_t [ROWS];

  localparam profile_t PROFILE_0 = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 3, 3, 4, 4};
  localparam profile_t PROFILE_1 = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 4, 5, 5};
  localparam profile_t PROFILE_2 = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 4, 5, 6, 6};
  localparam profile_t PROFILE_3 = '{1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8};

  function automatic strength_t profile_strength(input logic [1:0] profile, input int row);
    case (profile)
      2'd0:    return PROFILE_0[row];
      2'd1:    return PROFILE_1[row];
      2'd2:    return PROFILE_2[row];
      default: return PROFILE_3[row];
    endcase
  endfunction

  // CONFIGURATION BEAT
  localparam int CFG_CODEWORDS_LSB = 0;   // host_tdata[3:0]: codewords per page, 1 to 8
  localparam int CFG_CODEWORDS_MSB = 3;
  localparam int CFG_PROFILE_LSB   = 4;   // host_tdata[5:4]: strength profile
  localparam int CFG_PROFILE_MSB   = 5;

endpackage
