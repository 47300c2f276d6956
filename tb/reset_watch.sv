module reset_watch
  import bench_pkg::*;
(
  input  logic core_clk,
  input  logic ch_clk,
  input  logic core_rst_n,
  input  logic ch_rst_n,
  input  logic host_tready,
  input  logic ch0_tvalid,
  input  logic ch1_tvalid,
  input  realtime core_edge_time,          // set by the clock generators as the clock rises
  input  realtime ch_edge_time,
  output logic core_closed,                // host port closed by a reset
  output logic ch_closed,                  // channel ports closed by a reset
  output int   core_edges_since_release
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLOSING_EDGE = 3;
  localparam int SATURATION = 1_000_000;

  logic reset_asserted;
  int core_edges_in_reset;
  int ch_edges_in_reset;
  logic armed;

  assign reset_asserted = !core_rst_n || !ch_rst_n;

  initial begin
    core_closed = 1'b0;
    ch_closed = 1'b0;
    core_edges_in_reset = 0;
    ch_edges_in_reset = 0;
    core_edges_since_release = 0;
    armed = 1'b0;
  end

  // EDGE COUNTS
  always @(posedge core_clk) begin
    if (reset_asserted) begin
      core_edges_in_reset = core_edges_in_reset + 1;
      core_closed = core_edges_in_reset >= CLOSING_EDGE;
      core_edges_since_release = 0;
    end else begin
      core_edges_in_reset = 0;
      core_closed = 1'b0;
      core_edges_since_release = (core_edges_since_release < SATURATION) ? core_edges_since_release + 1 : SATURATION;
    end
  end

  always @(posedge ch_clk) begin
    if (reset_asserted) begin
      ch_edges_in_reset = ch_edges_in_reset + 1;
      ch_closed = ch_edges_in_reset >= CLOSING_EDGE;
    end else begin
      ch_edges_in_reset = 0;
      ch_closed = 1'b0;
    end
  end

  // CLOSED PORTS
  // Sampled in mid-cycle, where the outputs hold what the last edge gave them.
  always @(negedge core_clk) begin
    if (core_closed && host_tready) begin
      fail($sformatf("host_tready is 1 after core edge %0d of a reset", core_edges_in_reset));
    end
  end

  always @(negedge ch_clk) begin
    if (ch_closed && (ch0_tvalid || ch1_tvalid)) begin
      fail($sformatf("ch%0d_tvalid is 1 after channel edge %0d of a reset", ch0_tvalid ? 0 : 1, ch_edges_in_reset));
    end
  end

  // CHANGES ONLY AT EDGES
  always @(negedge reset_asserted) begin
    armed = 1'b1;
  end

  always @(host_tready) begin
    if (armed && $realtime != core_edge_time) begin
      fail($sformatf("host_tready changed %0.3f ns after a core_clk edge", $realtime - core_edge_time));
    end
  end

  always @(ch0_tvalid) begin
    if (armed && $realtime != ch_edge_time) begin
      fail($sformatf("ch0_tvalid changed %0.3f ns after a ch_clk edge", $realtime - ch_edge_time));
    end
  end

  always @(ch1_tvalid) begin
    if (armed && $realtime != ch_edge_time) begin
      fail($sformatf("ch1_tvalid changed %0.3f ns after a ch_clk edge", $realtime - ch_edge_time));
    end
  end

endmodule
