// Channel stream output registers with a skid buffer behind ready.
module channel_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        port_open,
  input  logic        fifo_empty,
  input  logic [65:0] fifo_data,     // {tlast, tuser, tdata}
  output logic        fifo_read,
  output logic [63:0] tdata,
  output logic        tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  logic [65:0] out_word;
  logic        skid_valid;
  logic [65:0] skid_word;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  // The FIFO is read only while the skid register is empty, so a word popped in a
  // stalled cycle always has a place and tready never reaches the FIFO pointers.
  assign fifo_read = ~fifo_empty & ~skid_valid;
  assign out_free = ~tvalid | tready;
  assign out_load = out_free & (skid_valid | fifo_read);
  assign skid_load = ~out_free & fifo_read;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      tvalid <= (skid_valid | fifo_read) & port_open;
      skid_valid <= 1'b0;
    end else begin
      tvalid <= port_open;
      skid_valid <= skid_valid | fifo_read;
    end
  end

  // DATA
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .rst_n       (reset_n),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .rst_n       (reset_n),
    .gated_clk   (skid_clk)
  );

  // The flags are reset so that no control output is unknown after reset; the data
  // word needs none.
  always_ff @(posedge out_clk) begin
    out_word[63:0] <= skid_valid ? skid_word[63:0] : fifo_data[63:0];
  end

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_word[65:64] <= 2'b00;
    end else begin
      out_word[65:64] <= skid_valid ? skid_word[65:64] : fifo_data[65:64];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= fifo_data;
  end

  assign tdata = out_word[63:0];
  assign tuser = out_word[64];
  assign tlast = out_word[65];

endmodule
