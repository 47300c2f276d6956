module pronghorn_ecc_tb;

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CH_PERIOD = 2.222;
  localparam realtime CH_PHASE = 0.3;
  localparam realtime RESET_LEAD = 0.005;    // a reset falls this long before the chosen edge
  localparam int ROW_LANES = pronghorn_pkg::ROW_LANES;
  localparam int QUIET_CYCLES = 32;
  localparam int DRAIN_LIMIT = 40_000;       // core cycles
  localparam int PHASE_RESETS = 24;

  // CLOCKS AND RESETS
  realtime core_period = 0.943;
  realtime core_high = 0.471;
  realtime core_low = 0.472;
  logic core_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ch_rst_n = 1'b0;
  logic checking = 1'b0;

  realtime core_edge_time = 0.0;
  realtime ch_edge_time = 0.0;

  task automatic run_core_clock();
    forever begin
      #(core_low);
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  endtask

  task automatic run_ch_clock();
    #(CH_PHASE);
    forever begin
      #(CH_PERIOD / 2);
      ch_edge_time = $realtime;
      ch_clk = 1'b1;
      #(CH_PERIOD / 2) ch_clk = 1'b0;
    end
  endtask

  // DESIGN
  logic [127:0] host_tdata = '0;
  logic host_tuser = 1'b0;
  logic host_tlast = 1'b0;
  logic host_tvalid = 1'b0;
  logic host_tready;
  logic host_restart;
  logic host_error;
  logic host_encoding;
  logic [63:0] ch0_tdata;
  logic [63:0] ch1_tdata;
  logic ch0_tuser;
  logic ch1_tuser;
  logic ch0_tlast;
  logic ch1_tlast;
  logic ch0_tvalid;
  logic ch1_tvalid;
  logic ch0_tready;
  logic ch1_tready;
  logic [7:0] scan_out;

  pronghorn_ecc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_tdata    (host_tdata),
    .host_tuser    (host_tuser),
    .host_tlast    (host_tlast),
    .host_tvalid   (host_tvalid),
    .host_tready   (host_tready),
    .host_restart  (host_restart),
    .host_error    (host_error),
    .host_encoding (host_encoding),
    .ch_clk        (ch_clk),
    .ch_rst_n      (ch_rst_n),
    .ch0_tdata     (ch0_tdata),
    .ch0_tuser     (ch0_tuser),
    .ch0_tlast     (ch0_tlast),
    .ch0_tvalid    (ch0_tvalid),
    .ch0_tready    (ch0_tready),
    .ch1_tdata     (ch1_tdata),
    .ch1_tuser     (ch1_tuser),
    .ch1_tlast     (ch1_tlast),
    .ch1_tvalid    (ch1_tvalid),
    .ch1_tready    (ch1_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CHECKERS
  logic core_closed;
  logic ch_closed;
  int core_edges_since_release;
  logic [7:0] beat_page = 8'(FILLER_PAGE);
  int beat_number = 0;
  logic page_valid;
  logic [7:0] page_number;
  logic [3:0] page_codewords;
  logic [1:0] page_profile;
  logic [63:0] seed = 64'd1;
  ready_mode_t ch0_mode = READY_ALWAYS;
  ready_mode_t ch1_mode = READY_ALWAYS;

  reset_watch watch (
    .core_clk                 (core_clk),
    .ch_clk                   (ch_clk),
    .core_rst_n               (core_rst_n),
    .ch_rst_n                 (ch_rst_n),
    .host_tready              (host_tready),
    .ch0_tvalid               (ch0_tvalid),
    .ch1_tvalid               (ch1_tvalid),
    .core_edge_time           (core_edge_time),
    .ch_edge_time             (ch_edge_time),
    .core_closed              (core_closed),
    .ch_closed                (ch_closed),
    .core_edges_since_release (core_edges_since_release)
  );

  host_checker host (
    .core_clk                 (core_clk),
    .enable                   (checking),
    .reset_asserted           (!core_rst_n || !ch_rst_n),
    .core_closed              (core_closed),
    .core_edges_since_release (core_edges_since_release),
    .host_tdata               (host_tdata),
    .host_tuser               (host_tuser),
    .host_tlast               (host_tlast),
    .host_tvalid              (host_tvalid),
    .host_tready              (host_tready),
    .host_restart             (host_restart),
    .host_error               (host_error),
    .host_encoding            (host_encoding),
    .beat_page                (beat_page),
    .beat_number              (beat_number),
    .page_valid               (page_valid),
    .page_number              (page_number),
    .page_codewords           (page_codewords),
    .page_profile             (page_profile)
  );

  channel_checker #(.CHANNEL(0)) channel0 (
    .core_clk           (core_clk),
    .ch_clk             (ch_clk),
    .enable             (checking),
    .closed             (ch_closed),
    .seed               (seed),
    .ready_mode         (ch0_mode),
    .page_valid         (page_valid),
    .page_number        (page_number),
    .page_codewords     (page_codewords),
    .page_profile       (page_profile),
    .tdata              (ch0_tdata),
    .tuser              (ch0_tuser),
    .tlast              (ch0_tlast),
    .tvalid             (ch0_tvalid),
    .tready             (ch0_tready)
  );

  channel_checker #(.CHANNEL(1)) channel1 (
    .core_clk           (core_clk),
    .ch_clk             (ch_clk),
    .enable             (checking),
    .closed             (ch_closed),
    .seed               (~seed),
    .ready_mode         (ch1_mode),
    .page_valid         (page_valid),
    .page_number        (page_number),
    .page_codewords     (page_codewords),
    .page_profile       (page_profile),
    .tdata              (ch1_tdata),
    .tuser              (ch1_tuser),
    .tlast              (ch1_tlast),
    .tvalid             (ch1_tvalid),
    .tready             (ch1_tready)
  );

  // VECTOR TABLE
  logic [31:0] page_table [0:255];
  logic [63:0] schedule_table [0:255];      // 16 bits for each of 3 to 6 lanes, 3 lowest

  initial begin
    $readmemh("tb/vectors/pages.hex", page_table);
    $readmemh("tb/vectors/schedule.hex", schedule_table);
  end

  function automatic int table_codewords(input int page);
    return int'(page_table[page][3:0]);
  endfunction

  function automatic int table_profile(input int page);
    return int'(page_table[page][5:4]);
  endfunction

  // The schedule model's cycles from first row start to last row release for the
  // page encoded alone.
  task automatic schedule_cycles(input int page, output int cycles);
    if (ROW_LANES < 3 || ROW_LANES > 6) begin
      fail($sformatf("bench: tb/vectors/schedule.hex has no figures for %0d lanes", ROW_LANES));
    end
    cycles = int'(schedule_table[page][16 * (ROW_LANES - 3) +: 16]);
    if (cycles == 0) begin
      fail($sformatf("bench: no schedule figure for page %0d; rerun tb/gen_vectors.py", page));
    end
  endtask

  // WAITS
  // Every wait ends just after a core edge, where the host inputs may change.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ch_cycles(input int count);
    repeat (count) @(posedge ch_clk);
    core_cycles(1);
  endtask

  task automatic wait_drained(input string what);
    int waited;
    waited = 0;
    core_cycles(4);
    while (channel0.busy || channel1.busy || host.in_page) begin
      core_cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("timeout: %s not sent after %0d core cycles (ch0 %0d of %0d codewords, ch1 %0d of %0d)", what,
                       DRAIN_LIMIT, channel0.codewords_received, channel0.codewords_expected - channel0.codewords_dropped,
                       channel1.codewords_received, channel1.codewords_expected - channel1.codewords_dropped));
      end
    end
  endtask

  task automatic check_errors(input string what);
    core_cycles(QUIET_CYCLES);
    if (host.error_pulses != host.expected_errors) begin
      fail($sformatf("%s: %0d host_error pulses, expected %0d", what, host.error_pulses, host.expected_errors));
    end
  endtask

  // Once every page is sent, both buffers are free and nothing is encoded.
  task automatic check_quiet(input string what);
    check_errors(what);
    if (host_encoding) begin
      fail($sformatf("%s: host_encoding is 1 with every page sent", what));
    end
    if (!host_tready) begin
      fail($sformatf("%s: host_tready is 0 with both page buffers sent", what));
    end
  endtask

  // HOST DRIVER
  logic host_abort = 1'b0;
  int resets = 0;
  logic traffic_running = 1'b0;
  logic [63:0] bench_random = 64'h0123456789ABCDEF;
  logic [63:0] data_state = 64'd0;
  int data_page = -1;
  int data_beat = -1;

  function automatic logic [63:0] next_random();
    bench_random = xorshift64(bench_random);
    return bench_random;
  endfunction

  function automatic logic [127:0] page_beat(input int page, input int beat);
    logic [63:0] low;
    if (page != data_page || beat != data_beat + 1 || beat % BEATS_PER_CODEWORD == 0) begin
      data_state = codeword_seed(page, beat / BEATS_PER_CODEWORD);
      for (int step = 0; step < 2 * (beat % BEATS_PER_CODEWORD); step++) begin
        data_state = xorshift64(data_state);
      end
    end
    data_page = page;
    data_beat = beat;
    data_state = xorshift64(data_state);
    low = data_state;
    data_state = xorshift64(data_state);
    return {data_state, low};
  endfunction

  // Holds the beat until it is taken, or until a reset makes the driver give it up.
  task automatic present(input logic [127:0] data, input logic user, input logic last, input int page, input int number);
    logic accepted;
    host_tdata = data;
    host_tuser = user;
    host_tlast = last;
    beat_page = 8'(page);
    beat_number = number;
    host_tvalid = 1'b1;
    accepted = 1'b0;
    while (!accepted && !host_abort) begin
      @(negedge core_clk);
      accepted = host_tready;
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic idle_host();
    host_tvalid = 1'b0;
    host_tuser = 1'b0;
    host_tlast = 1'b0;
    beat_page = 8'(FILLER_PAGE);
  endtask

  // The bits above the profile are ignored by the design and carry random values.
  task automatic send_config(input int codewords, input int profile, input logic last);
    logic [127:0] data;
    data = {next_random(), next_random()};
    data[pronghorn_pkg::CFG_CODEWORDS_MSB:pronghorn_pkg::CFG_CODEWORDS_LSB] = 4'(codewords);
    data[pronghorn_pkg::CFG_PROFILE_MSB:pronghorn_pkg::CFG_PROFILE_LSB] = 2'(profile);
    present(data, 1'b1, last, FILLER_PAGE, 0);
  endtask

  task automatic configure(input int page);
    send_config(table_codewords(page), table_profile(page), next_random() > 64'h8000_0000_0000_0000);
  endtask

  task automatic send_beats(input int page, input int first, input int count, input int last_beat, input int gap_percent);
    for (int beat = first; beat < first + count; beat++) begin
      if (host_abort) begin
        idle_host();
        return;
      end
      while (gap_percent > 0 && int'(next_random() % 100) < gap_percent) begin
        idle_host();
        core_cycles(1);
      end
      present(page_beat(page, beat), 1'b0, beat == last_beat, page, beat);
    end
  endtask

  task automatic send_page(input int page, input int gap_percent = 0);
    int beats;
    beats = table_codewords(page) * BEATS_PER_CODEWORD;
    send_beats(page, 0, beats, beats - 1, gap_percent);
  endtask

  // RESETS
  task automatic assert_reset(input logic channel_reset, input logic at_channel_edge);
    if (at_channel_edge) begin
      @(posedge ch_clk);
      #(CH_PERIOD - RESET_LEAD);
    end else begin
      @(posedge core_clk);
      #(core_period - RESET_LEAD);
    end
    host_abort = 1'b1;
    resets++;
    if (channel_reset) begin
      ch_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
  endtask

  // The next beat is presented only once the host port has closed, or it would be
  // taken as an ordinary transfer and lost.
  task automatic wait_traffic_stopped();
    core_cycles(1);
    while (traffic_running || !core_closed) begin
      core_cycles(1);
    end
    host_abort = 1'b0;
  endtask

  task automatic release_after(input int ch_cycle_count);
    repeat (ch_cycle_count) @(posedge ch_clk);
    #(CH_PERIOD / 4);
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
  endtask

  task automatic wait_words(input int channel, input int count, input string what);
    int waited;
    waited = 0;
    while ((channel == 0 ? channel0.words_received : channel1.words_received) < count) begin
      core_cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("timeout: %s", what));
      end
    end
  endtask

  task automatic wait_stalled(input int channel, input int ch_cycle_count, input string what);
    int waited;
    int target;
    waited = 0;
    target = (channel == 0 ? channel0.stalled_cycles : channel1.stalled_cycles) + ch_cycle_count;
    while ((channel == 0 ? channel0.stalled_cycles : channel1.stalled_cycles) < target) begin
      core_cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("timeout: %s", what));
      end
    end
  endtask

  task automatic expect_restart(input string what);
    if (!host.restart_expected || !host_restart) begin
      fail($sformatf("%s: host_restart is %b, expected 1", what, host_restart));
    end
  endtask

  // RUNS
  int invalid_counts [3] = '{0, 9, 15};

  // Three full pages of profile 3, the longest encode, at the full host rate with
  // both channels always ready.
  task automatic run_workload();
    int codeword_cycles;
    int idle;
    int scheduled;
    int page_cycles;

    configure(0);
    scheduled = 0;
    for (int page = 0; page < 3; page++) begin
      send_page(page);
      schedule_cycles(page, page_cycles);
      scheduled += page_cycles;
    end
    idle_host();
    wait_drained("workload");
    check_quiet("workload");

    codeword_cycles = (host.encoding_cycles + host.codewords_accepted - 1) / host.codewords_accepted;
    idle = channel0.idle_cycles + channel1.idle_cycles;
    $display("FIGURE codeword_cycles %0d", codeword_cycles);
    $display("FIGURE row_lanes %0d", ROW_LANES);
    $display("FIGURE channel_idle_cycles %0d", idle);
    $display("workload: %0d codewords, %0d host_encoding cycles against %0d in the schedule model, channel idle cycles %0d and %0d",
             host.codewords_accepted, host.encoding_cycles, scheduled, channel0.idle_cycles, channel1.idle_cycles);

    // A lane that never takes a row still keeps the rate within 768 / ROW_LANES, but
    // not within the schedule model's figure.
    if (host.encoding_cycles > scheduled) begin
      fail($sformatf("host_encoding was 1 for %0d cycles, above the %0d of the schedule model at %0d lanes",
                     host.encoding_cycles, scheduled, ROW_LANES));
    end

    if (codeword_cycles * ROW_LANES > 768) begin
      fail($sformatf("%0d core cycles a codeword at %0d lanes, above 768 / ROW_LANES", codeword_cycles, ROW_LANES));
    end
    if (host.encoding_cycles < host.codewords_accepted * pronghorn_pkg::CODEWORD_WORDS / ROW_LANES) begin
      fail($sformatf("host_encoding was 1 for %0d cycles, too few for %0d lanes to read %0d codewords",
                     host.encoding_cycles, ROW_LANES, host.codewords_accepted));
    end
    if (idle != 0) begin
      fail($sformatf("the channels idled %0d cycles with both always ready", idle));
    end
  endtask

  // One page at a time, so that each page's host_encoding time stands alone. The
  // schedule model bounds profile 3 only. Its lanes take the next row straight after
  // the last read of a row, which makes it faster than the RTL where the lanes and
  // not the stage waits set the pace.
  task automatic run_profiles();
    int start;
    int cycles;
    int codewords;
    int scheduled;

    for (int page = 3; page <= 6; page++) begin
      codewords = table_codewords(page);
      start = host.encoding_cycles;
      configure(page);
      send_page(page);
      idle_host();
      wait_drained($sformatf("page %0d", page));
      check_quiet($sformatf("page %0d", page));
      cycles = host.encoding_cycles - start;
      if (cycles < codewords * pronghorn_pkg::CODEWORD_WORDS / ROW_LANES || cycles > codewords * 768 / ROW_LANES) begin
        fail($sformatf("page %0d: host_encoding was 1 for %0d cycles for %0d codewords", page, cycles, codewords));
      end
      schedule_cycles(page, scheduled);
      if (table_profile(page) == 3 && cycles > scheduled) begin
        fail($sformatf("page %0d: host_encoding was 1 for %0d cycles, above the %0d of the schedule model",
                       page, cycles, scheduled));
      end
    end
  endtask

  // Each configuration beat follows the page before it at once, while that page is
  // still encoded and earlier ones are still sent.
  task automatic run_back_to_back();
    for (int page = 7; page <= 11; page++) begin
      configure(page);
      if (page > 7 && !channel0.busy && !channel1.busy) begin
        fail("bench: the configuration beat did not overlap an earlier page");
      end
      send_page(page);
    end
    idle_host();
    wait_drained("back-to-back pages");
    check_quiet("back-to-back pages");
  endtask

  task automatic hold_one_channel(input int held, input int first_page);
    int other_before;
    int held_before;

    other_before = held == 0 ? channel1.codewords_received : channel0.codewords_received;
    held_before = held == 0 ? channel0.codewords_received : channel1.codewords_received;
    ch0_mode = held == 0 ? READY_HELD : READY_ALWAYS;
    ch1_mode = held == 0 ? READY_ALWAYS : READY_HELD;

    configure(first_page);
    send_page(first_page);
    send_page(first_page + 1);
    idle_host();

    // the free channel sends its codewords of both pages
    for (int waited = 0; (held == 0 ? channel1.codewords_received : channel0.codewords_received) < other_before + 2; waited++) begin
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("channel %0d stopped while channel %0d was held", 1 - held, held));
      end
      core_cycles(1);
    end
    if ((held == 0 ? channel0.codewords_received : channel1.codewords_received) != held_before) begin
      fail($sformatf("channel %0d finished a codeword with ch%0d_tready held at 0", held, held));
    end
    if ((held == 0 ? channel0.stalled_cycles : channel1.stalled_cycles) == 0) begin
      fail($sformatf("channel %0d offered no word while held", held));
    end

    // both buffers hold unsent codewords, so no new page can start
    ch_cycles(300);
    if (host_tready) begin
      fail($sformatf("host_tready is 1 with both page buffers waiting for channel %0d", held));
    end

    if (held == 0) begin
      ch0_mode = READY_RANDOM;
    end else begin
      ch1_mode = READY_RANDOM;
    end
    wait_drained($sformatf("pages after channel %0d was held", held));
    check_quiet($sformatf("channel %0d held", held));
  endtask

  task automatic run_backpressure();
    hold_one_channel(0, 12);
    hold_one_channel(1, 14);

    // random and long stalls on both, and gaps in the host stream
    ch0_mode = READY_BURSTS;
    ch1_mode = READY_BURSTS;
    configure(16);
    send_page(16, 20);
    configure(17);
    send_page(17, 20);
    idle_host();
    wait_drained("pages with stalls on both channels");
    ch0_mode = READY_ALWAYS;
    ch1_mode = READY_ALWAYS;
    check_quiet("stalls on both channels");
  endtask

  // Starts two pages in the background and returns once channel 1 is well into them.
  task automatic start_traffic(input int first_page, input int ch1_words);
    configure(first_page);
    traffic_running = 1'b1;
    fork
      begin
        send_page(first_page);
        send_page(first_page + 1);
        traffic_running = 1'b0;
      end
    join_none
    wait_words(1, channel1.words_received + ch1_words, "traffic before a reset");
  endtask

  // The configuration beat is already valid when the reset ends, and is taken in the
  // first cycle host_tready is 1.
  task automatic reset_with_config(input logic channel_reset, input logic at_channel_edge,
                                   input int width, input int next_page);
    assert_reset(channel_reset, at_channel_edge);
    ch0_mode = READY_ALWAYS;
    ch1_mode = READY_ALWAYS;
    wait_traffic_stopped();
    fork
      release_after(width);
      configure(next_page);
    join
    expect_no_restart("configuration beat after reset");
    send_page(next_page);
    idle_host();
    wait_drained("page after reset");
    check_quiet("page after reset");
  endtask

  // Data beats are already valid when the reset ends. They are taken and dropped until
  // the configuration beat.
  task automatic reset_with_data(input logic channel_reset, input logic at_channel_edge,
                                 input int width, input int next_page);
    assert_reset(channel_reset, at_channel_edge);
    ch0_mode = READY_ALWAYS;
    ch1_mode = READY_ALWAYS;
    wait_traffic_stopped();
    fork
      release_after(width);
      send_beats(FILLER_PAGE, 0, 6, 3, 0);
    join
    check_errors("data beats after reset");
    expect_restart("data beats after reset");
    configure(next_page);
    send_page(next_page);
    idle_host();
    wait_drained("page after reset");
    check_quiet("page after reset");
  endtask

  task automatic expect_no_restart(input string what);
    core_cycles(1);
    if (host.restart_expected || host_restart) begin
      fail($sformatf("%s: host_restart is %b, expected 0", what, host_restart));
    end
  endtask

  task automatic run_reset_core();
    // both channels running, reset just before a core edge
    start_traffic(18, 100);
    reset_with_config(1'b0, 1'b0, 6, 20);

    // channel 0 held with its FIFO full, reset just before a channel edge
    ch0_mode = READY_HELD;
    start_traffic(21, 100);
    wait_stalled(0, 300, "channel 0 held with a full FIFO");
    reset_with_data(1'b0, 1'b1, 10, 23);
  endtask

  task automatic run_reset_channel();
    // channel 1 held with its FIFO full, reset just before a channel edge
    ch1_mode = READY_HELD;
    start_traffic(24, 0);
    wait_stalled(1, 300, "channel 1 held with a full FIFO");
    reset_with_config(1'b1, 1'b1, 8, 26);

    // both channels running, the shortest reset just before a core edge
    start_traffic(27, 100);
    reset_with_data(1'b1, 1'b0, 4, 29);

    // core_rst_n joins and is released last, so the ports stay closed until it rises
    start_traffic(36, 100);
    assert_reset(1'b1, 1'b1);
    ch_cycles(2);
    core_rst_n = 1'b0;
    wait_traffic_stopped();
    fork
      begin
        ch_cycles(6);
        ch_rst_n = 1'b1;
        ch_cycles(8);
        core_rst_n = 1'b1;
      end
      configure(38);
    join
    expect_no_restart("configuration beat after overlapping resets");
    send_page(38);
    idle_host();
    wait_drained("page after overlapping resets");
    check_quiet("page after overlapping resets");
  endtask

  // A reset input that changes in the same time step as a clock edge could be counted
  // on that edge by the bench and on the next one by the design, so such changes move
  // off the edge by a few picoseconds.
  function automatic logic near_edge(input realtime last_edge, input realtime period);
    realtime since;
    since = $realtime - last_edge;
    return since < RESET_LEAD || period - since < RESET_LEAD;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_edge_time, core_period) || near_edge(ch_edge_time, CH_PERIOD)) begin
      #(RESET_LEAD);
    end
  endtask

  // With overlap the other input pulses inside the first one's pulse, which the block
  // must take as one reset that ends when the first input rises.
  task automatic pulse_inputs(input logic channel_reset, input logic overlap, input realtime rise);
    if (overlap) begin
      #(CH_PERIOD * (1.0 + real'(next_random() % 1000) / 1000.0));
      clear_of_edges();
      if (channel_reset) begin
        core_rst_n = 1'b0;
      end else begin
        ch_rst_n = 1'b0;
      end
      #(4 * CH_PERIOD);
      clear_of_edges();
      if (channel_reset) begin
        core_rst_n = 1'b1;
      end else begin
        ch_rst_n = 1'b1;
      end
    end
    #(rise - $realtime);
    clear_of_edges();
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
  endtask

  // Resets at any phase of both clocks in mid-traffic, from the shortest allowed pulse
  // up. Every third one holds one input low while the other pulses.
  task automatic run_reset_phases();
    logic channel_reset;
    logic overlap;
    logic config_waiting;
    realtime width;

    for (int index = 0; index < PHASE_RESETS; index++) begin
      channel_reset = index[0];
      overlap = index % 3 == 2;
      config_waiting = index % 4 < 2;

      // traffic up to a random point, channel 0 sometimes held with its FIFO full
      case (next_random() % 3)
        0: ch0_mode = READY_ALWAYS;
        1: ch0_mode = READY_RANDOM;
        default: ch0_mode = READY_HELD;
      endcase
      ch1_mode = next_random() % 2 == 0 ? READY_ALWAYS : READY_RANDOM;
      start_traffic(39, int'(next_random() % 400));

      // fall anywhere in three ch_clk periods, 4 to 9 cycles wide
      #(CH_PERIOD * real'(next_random() % 3000) / 1000.0);
      if (overlap) begin
        width = CH_PERIOD * (7.0 + real'(next_random() % 2000) / 1000.0);
      end else begin
        width = CH_PERIOD * (4.0 + real'(next_random() % 5000) / 1000.0);
      end
      clear_of_edges();
      host_abort = 1'b1;
      resets++;
      if (channel_reset) begin
        ch_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      ch0_mode = READY_ALWAYS;
      ch1_mode = READY_ALWAYS;

      // a configuration beat or data beats already valid as the reset ends
      fork
        pulse_inputs(channel_reset, overlap, $realtime + width);
        begin
          wait_traffic_stopped();
          if (config_waiting) begin
            configure(41);
          end else begin
            send_beats(FILLER_PAGE, 0, 6, 3, 0);
          end
        end
      join
      if (config_waiting) begin
        expect_no_restart("configuration beat after a reset at a random phase");
      end else begin
        check_errors("data beats after a reset at a random phase");
        expect_restart("data beats after a reset at a random phase");
        configure(41);
      end
      send_page(41);
      idle_host();
      wait_drained("page after a reset at a random phase");
      check_quiet("page after a reset at a random phase");
    end
  endtask

  task automatic run_host_errors();
    // data before the first configuration beat
    send_beats(FILLER_PAGE, 0, 6, 5, 0);
    send_beats(FILLER_PAGE, 6, 6, 11, 0);
    idle_host();
    check_errors("data before the first configuration beat");
    expect_restart("data before the first configuration beat");

    // a configuration beat in mid-page sets only the pending configuration
    configure(30);
    send_beats(30, 0, 57, -1, 0);
    send_config(table_codewords(31), table_profile(31), 1'b1);
    send_beats(30, 57, 2 * BEATS_PER_CODEWORD - 57, 2 * BEATS_PER_CODEWORD - 1, 0);
    send_page(31);
    idle_host();

    // invalid codeword counts leave the pending configuration as it was
    foreach (invalid_counts[index]) begin
      send_config(invalid_counts[index], 3 - index, 1'b0);
      idle_host();
      core_cycles(4);
    end
    check_errors("invalid configuration beats");
    send_page(32);
    idle_host();
    wait_drained("pages around the configuration errors");
    check_quiet("configuration errors");

    // short pages free their buffers
    send_config(7, 0, 1'b0);
    send_beats(FILLER_PAGE, 0, 300, 299, 0);
    configure(33);
    send_beats(FILLER_PAGE, 0, 1, 0, 0);
    send_page(33);
    idle_host();
    check_errors("short pages");

    // a long page is encoded and its tail dropped
    configure(34);
    send_beats(34, 0, BEATS_PER_CODEWORD + 9, BEATS_PER_CODEWORD + 8, 0);
    send_page(35);
    idle_host();
    wait_drained("pages around the length errors");
    check_quiet("length errors");
  endtask

  // MAIN
  initial begin
    string test;
    realtime watchdog;
    int period_ps;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
      period_ps = int'($rtoi(core_period * 1000.0 + 0.5));
      core_high = real'(period_ps / 2) / 1000.0;
      core_low = real'(period_ps - period_ps / 2) / 1000.0;
      core_period = core_high + core_low;
    end

    fork
      run_core_clock();
      run_ch_clock();
    join_none

    watchdog = test == "reset_phases" ? 200_000.0 : 60_000.0;
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog));
      end
    join_none

    // reset at start; the outputs are judged only once it has acted
    repeat (9) @(posedge ch_clk);
    #(CH_PERIOD / 4);
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    checking = 1'b1;
    core_cycles(12);

    case (test)
      "workload":      run_workload();
      "profiles":      run_profiles();
      "back_to_back":  run_back_to_back();
      "backpressure":  run_backpressure();
      "reset_core":    run_reset_core();
      "reset_channel": run_reset_channel();
      "host_errors":   run_host_errors();
      "reset_phases":  run_reset_phases();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    $display("run %s: %0d pages, %0d codewords, %0d host_error pulses, %0d resets, ch0 %0d words, ch1 %0d words",
             test, host.pages_accepted, host.codewords_accepted, host.error_pulses, resets,
             channel0.words_received, channel1.words_received);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
