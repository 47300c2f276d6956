// Row data remainder modulo g_8, one 64-bit word a cycle.
module lane_remainder
  import lane_tables_pkg::*;
(
  input  logic        clk,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic [79:0] remainder,
  output logic [79:0] remainder_next   // includes this cycle's word
);

  // REMAINDER STEP
  // R' = (R x^64 + w) mod g_8. R[15:0] x^64 stays below degree 80, so only
  // R[79:16] goes through the reduction map.
  for (genvar k = 0; k < 80; k++) begin : g_bit
    logic reduced;

    assign reduced = ^(remainder[79:16] & REMAINDER_MAP[64 * k +: 64]);

    if (k < 64) begin : g_word
      assign remainder_next[k] = reduced ^ word_data[k];
    end else begin : g_shift
      assign remainder_next[k] = reduced ^ remainder[k - 64];
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
    end else if (word_valid) begin
      remainder <= remainder_next;
    end
  end

endmodule
