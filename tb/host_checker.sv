module host_checker
  import bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         enable,
  input  logic         reset_asserted,      // either reset input is low
  input  logic         core_closed,         // from reset_watch
  input  int           core_edges_since_release,

  input  logic [127:0] host_tdata,
  input  logic         host_tuser,
  input  logic         host_tlast,
  input  logic         host_tvalid,
  input  logic         host_tready,
  input  logic         host_restart,
  input  logic         host_error,
  input  logic         host_encoding,

  // what the driver put on host_tdata
  input  logic [7:0]   beat_page,
  input  int           beat_number,

  output logic         page_valid,
  output logic [7:0]   page_number,
  output logic [3:0]   page_codewords,
  output logic [1:0]   page_profile
);

  timeunit 1ns;
  timeprecision 1ps;

  // STATE READ BY THE SCENARIOS
  logic restart_expected;
  logic in_page;
  logic discarding;
  int pages_accepted;
  int codewords_accepted;
  int expected_errors;
  int error_pulses;
  int encoding_cycles;

  // The core domain leaves reset within eight cycles of the release. One more edge
  // lets host_tready and host_restart come from their flip-flops.
  localparam int OUT_OF_RESET_EDGES = 9;

  // The ingest registers each beat before decoding it, so host_restart falls one cycle
  // after the edge that takes the first configuration beat.
  localparam int RESTART_LATENCY = 1;

  logic [3:0] pending_codewords;
  logic [1:0] pending_profile;
  logic [3:0] fill_codewords;
  logic [1:0] fill_profile;
  logic [7:0] fill_page;
  int fill_beats;
  logic fill_in_order;
  int pages_since_reset;
  logic previous_error;
  int restart_clearing;
  logic out_of_reset;

  initial begin
    page_valid = 1'b0;
    page_number = 8'd0;
    page_codewords = 4'd0;
    page_profile = 2'd0;
    restart_expected = 1'b1;
    in_page = 1'b0;
    discarding = 1'b0;
    pages_accepted = 0;
    codewords_accepted = 0;
    expected_errors = 0;
    error_pulses = 0;
    encoding_cycles = 0;
    pending_codewords = 4'd0;
    pending_profile = 2'd0;
    fill_codewords = 4'd0;
    fill_profile = 2'd0;
    fill_page = 8'd0;
    fill_beats = 0;
    fill_in_order = 1'b0;
    pages_since_reset = 0;
    previous_error = 1'b0;
    restart_clearing = 0;
  end

  assign out_of_reset = !reset_asserted && core_edges_since_release >= OUT_OF_RESET_EDGES;

  // OUTPUT CHECKS
  // Each sample holds what the last edge gave the outputs, so these run before the beat
  // that the next edge takes updates the expectations.
  task automatic check_outputs();
    if (host_error) begin
      if (previous_error) begin
        fail("host_error is 1 for two cycles in a row");
      end
      error_pulses++;
      if (error_pulses > expected_errors) begin
        fail($sformatf("host_error pulse %0d, but only %0d errors were sent", error_pulses, expected_errors));
      end
    end
    previous_error = host_error;

    if (host_encoding) begin
      encoding_cycles++;
    end

    if (reset_asserted) begin
      return;
    end
    if (restart_clearing > 0) begin
      restart_clearing--;
    end else if (!restart_expected && host_restart) begin
      fail("host_restart is 1 after a configuration beat was accepted");
    end
    if (!out_of_reset) begin
      return;
    end
    if (restart_expected && !host_restart) begin
      fail("host_restart is 0 before the first configuration beat after reset");
    end
    if (restart_expected && !host_tready) begin
      fail("host_tready is 0 while data beats are discarded after reset");
    end
    if (in_page && !host_tready) begin
      fail("host_tready is 0 while a page is being filled");
    end
    if (discarding && !host_tready) begin
      fail("host_tready is 0 while the tail of a long page is discarded");
    end
    if (pages_since_reset == 0 && host_encoding) begin
      fail("host_encoding is 1 with no complete page since reset");
    end
  endtask

  // INGEST RULES
  task automatic take_configuration();
    logic [3:0] codewords;
    logic [1:0] profile;

    codewords = host_tdata[pronghorn_pkg::CFG_CODEWORDS_MSB:pronghorn_pkg::CFG_CODEWORDS_LSB];
    profile = host_tdata[pronghorn_pkg::CFG_PROFILE_MSB:pronghorn_pkg::CFG_PROFILE_LSB];
    if (codewords >= 4'd1 && codewords <= 4'(pronghorn_pkg::MAX_CODEWORDS)) begin
      pending_codewords = codewords;
      pending_profile = profile;
      if (restart_expected) begin
        restart_clearing = RESTART_LATENCY;
      end
      restart_expected = 1'b0;
    end else begin
      if (restart_expected) begin
        fail("bench: an invalid configuration beat during restart is not covered by the interface");
      end
      expected_errors++;
    end
  endtask

  task automatic take_data();
    if (restart_expected) begin
      return;
    end
    if (discarding) begin
      discarding = !host_tlast;
      return;
    end

    if (!in_page) begin
      in_page = 1'b1;
      fill_codewords = pending_codewords;
      fill_profile = pending_profile;
      fill_page = beat_page;
      fill_beats = 0;
      fill_in_order = 1'b1;
    end
    if (beat_page != fill_page || beat_number != fill_beats) begin
      fill_in_order = 1'b0;
    end
    fill_beats++;

    if (fill_beats == int'(fill_codewords) * BEATS_PER_CODEWORD) begin
      if (!fill_in_order || fill_page == 8'(FILLER_PAGE)) begin
        fail($sformatf("bench: page %0d was not sent as beats 0 to %0d of one vector page", fill_page, fill_beats - 1));
      end
      in_page = 1'b0;
      page_valid <= 1'b1;
      page_number <= fill_page;
      page_codewords <= fill_codewords;
      page_profile <= fill_profile;
      pages_accepted++;
      pages_since_reset++;
      codewords_accepted += int'(fill_codewords);
      if (!host_tlast) begin
        discarding = 1'b1;
        expected_errors++;
      end
    end else if (host_tlast) begin
      in_page = 1'b0;
      expected_errors++;
    end
  endtask

  // Sampled in mid-cycle: a beat seen here is taken at the next rising edge.
  always @(negedge core_clk) begin
    page_valid <= 1'b0;
    if (!enable) begin
      previous_error = 1'b0;
    end else if (core_closed) begin
      restart_expected = 1'b1;
      restart_clearing = 0;
      in_page = 1'b0;
      discarding = 1'b0;
      pages_since_reset = 0;
      previous_error = 1'b0;
    end else begin
      check_outputs();
      if (host_tvalid && host_tready) begin
        if (host_tuser) begin
          take_configuration();
        end else begin
          take_data();
        end
      end
    end
  end

endmodule
