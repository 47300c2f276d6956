// Outer Reed-Solomon encoder of one stage, a systematic LFSR over GF(2^10).
module rs_encoder
  import pronghorn_pkg::SYMBOL_BITS;
  import rs_tables_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   release_valid,
  input  logic [3:0]             release_strength,
  input  logic [SYMBOL_BITS-1:0] release_symbol,    // S_(2s+1) of the released row
  input  logic                   codeword_done,

  input  logic                   shift,             // head symbol handed to a redundancy row
  output logic [SYMBOL_BITS-1:0] head
);

  // INFORMATION SYMBOL
  logic take;

  assign take = release_valid && (release_strength <= 4'(STAGE));

  // LFSR STEP
  // A shift is the same step with the feedback forced to zero, so the parity
  // symbols move towards the head one at a time.
  logic [RS_PARITY-1:0][SYMBOL_BITS-1:0] parity;
  logic [RS_PARITY-1:0][SYMBOL_BITS-1:0] product;
  logic [RS_PARITY-1:0][SYMBOL_BITS-1:0] parity_next;
  logic [SYMBOL_BITS-1:0]                feedback;

  assign feedback = take ? (release_symbol ^ parity[RS_PARITY-1]) : '0;

  for (genvar i = 0; i < RS_PARITY; i++) begin : multipliers
    for (genvar k = 0; k < SYMBOL_BITS; k++) begin : bits
      assign product[i][k] = ^(feedback & RS_PRODUCT[(i*SYMBOL_BITS + k)*SYMBOL_BITS +: SYMBOL_BITS]);
    end
  end

  assign parity_next[0] = product[0];

  for (genvar i = 1; i < RS_PARITY; i++) begin : shift_register
    assign parity_next[i] = parity[i-1] ^ product[i];
  end

  // STATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | shift | codeword_done),
    .test_enable (test_enable),
    .rst_n       (reset_n),
    .gated_clk   (gated_clk)
  );

  // The codeword's last row clears the state even when it is an information row,
  // because no redundancy row follows it.
  always_ff @(posedge gated_clk) begin
    if (!reset_n || codeword_done) begin
      parity <= '0;
    end else begin
      parity <= parity_next;
    end
  end

  assign head = parity[RS_PARITY-1];

  // CHECKS
  // Armed by the first reset, so that no check fires on the random state before it.
  // The initial value serves simulation only; the flag has no load in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      take_or_shift : assert (!(take && shift));
    end
  end

endmodule
