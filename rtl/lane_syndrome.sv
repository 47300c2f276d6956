// Data syndromes of a finished row remainder, two 10-bit chunks a cycle.
module lane_syndrome
  import lane_tables_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic        odd_strength,
  input  logic [79:0] remainder,
  input  logic        step,
  output logic [79:0] data_syndrome    // D_(2q+1) in bits [10q+9:10q]
);

  logic [89:0] chunks;
  logic [19:0] pair;

  // CHUNK SHIFTER
  // The chunk sequence is R followed by t zero chunks, which multiplies R by
  // x^(10t). An odd t gets one leading zero chunk so that the sequence fills
  // whole pairs.
  always_ff @(posedge clk) begin
    if (load) begin
      chunks <= odd_strength ? {10'd0, remainder} : {remainder, 10'd0};
    end else begin
      chunks <= {chunks[69:0], 20'd0};
    end
  end

  assign pair = chunks[89:70];

  // HORNER ACCUMULATORS
  for (genvar q = 0; q < 8; q++) begin : g_syndrome
    logic [9:0] accumulator;
    logic [9:0] state_term;
    logic [9:0] pair_term;

    for (genvar k = 0; k < 10; k++) begin : g_bit
      assign state_term[k] = ^(accumulator & HORNER_STATE_MAP[10 * (10 * q + k) +: 10]);
      assign pair_term[k] = ^(pair & HORNER_PAIR_MAP[20 * (10 * q + k) +: 20]);
    end

    always_ff @(posedge clk) begin
      if (load) begin
        accumulator <= '0;
      end else if (step) begin
        accumulator <= state_term ^ pair_term;
      end
    end

    assign data_syndrome[10 * q +: 10] = accumulator;
  end

endmodule
