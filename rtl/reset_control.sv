// Reset synchronizers and the close-then-reset sequence of the core and channel domains.
module reset_control (
  input  logic core_clk,
  input  logic ch_clk,
  input  logic core_rst_n,
  input  logic ch_rst_n,
  input  logic test_mode,
  output logic core_port_open,
  output logic core_reset_n,
  output logic ch_port_open,
  output logic ch_reset_n
);

  // CORE DOMAIN
  logic [1:0] core_inputs;        // {ch_rst_n, core_rst_n} in core_clk
  logic [1:0] core_remote;        // {ch_held, ch_closed} in core_clk
  logic       core_inputs_high;
  logic       core_closed;        // host_tready is 0
  logic       core_hold;          // core logic reset requested
  logic       core_held;          // core logic has taken its reset
  logic       core_remote_seen;   // channel logic was held during this reset

  // CHANNEL DOMAIN
  logic [1:0] ch_inputs;          // {ch_rst_n, core_rst_n} in ch_clk
  logic [1:0] ch_remote;          // {core_held, core_closed} in ch_clk
  logic       ch_inputs_high;
  logic       ch_closed;          // ch0_tvalid and ch1_tvalid are 0
  logic       ch_hold;
  logic       ch_held;
  logic       ch_remote_seen;

  // CORE SEQUENCE
  sync_cell #(.WIDTH(2)) u_core_inputs (
    .clk (core_clk),
    .d   ({ch_rst_n, core_rst_n}),
    .q   (core_inputs)
  );

  sync_cell #(.WIDTH(2)) u_core_remote (
    .clk (core_clk),
    .d   ({ch_held, ch_closed}),
    .q   (core_remote)
  );

  assign core_inputs_high = &core_inputs;

  // The sequence flops carry no reset of their own. A low reset input sets the close
  // step directly, and the hold step is an OR into a known value, so even an unknown
  // start settles while a reset input is low.
  always_ff @(posedge core_clk) begin
    if (!core_inputs_high) begin
      core_closed <= 1'b1;
      core_hold <= core_closed & (core_hold | core_remote[0]);
    end else if (core_closed && core_hold && (core_remote_seen || core_remote[1])) begin
      core_closed <= 1'b0;
      core_hold <= 1'b0;
    end else begin
      core_hold <= core_closed & (core_hold | core_remote[0]);
    end
  end

  always_ff @(posedge core_clk) begin
    core_held <= core_hold;
    core_remote_seen <= core_hold & (core_remote_seen | core_remote[1]);
  end

  // CHANNEL SEQUENCE
  sync_cell #(.WIDTH(2)) u_ch_inputs (
    .clk (ch_clk),
    .d   ({ch_rst_n, core_rst_n}),
    .q   (ch_inputs)
  );

  sync_cell #(.WIDTH(2)) u_ch_remote (
    .clk (ch_clk),
    .d   ({core_held, core_closed}),
    .q   (ch_remote)
  );

  assign ch_inputs_high = &ch_inputs;

  always_ff @(posedge ch_clk) begin
    if (!ch_inputs_high) begin
      ch_closed <= 1'b1;
      ch_hold <= ch_closed & (ch_hold | ch_remote[0]);
    end else if (ch_closed && ch_hold && (ch_remote_seen || ch_remote[1])) begin
      ch_closed <= 1'b0;
      ch_hold <= 1'b0;
    end else begin
      ch_hold <= ch_closed & (ch_hold | ch_remote[0]);
    end
  end

  always_ff @(posedge ch_clk) begin
    ch_held <= ch_hold;
    ch_remote_seen <= ch_hold & (ch_remote_seen | ch_remote[1]);
  end

  // OUTPUTS
  // The port enables drop one cycle ahead of the sequence flops, so that the port flops
  // are 0 from the third edge after a reset input falls.
  assign core_port_open = test_mode | (~core_closed & core_inputs_high);
  assign ch_port_open = test_mode | (~ch_closed & ch_inputs_high);

  assign core_reset_n = test_mode ? core_rst_n : ~core_hold;
  assign ch_reset_n = test_mode ? ch_rst_n : ~ch_hold;

endmodule
