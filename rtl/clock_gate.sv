// Integrated clock gate wrapper around the kit's ICGx1 cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  // The gate is held open while the domain reset is asserted, so that gated
  // registers still see their synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
