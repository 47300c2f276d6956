module channel_checker
  import bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        ch_clk,
  input  logic        enable,
  input  logic        closed,              // from reset_watch: the port is closed by a reset
  input  logic [63:0] seed,
  input  ready_mode_t ready_mode,

  // completed pages, on core_clk
  input  logic        page_valid,
  input  logic [7:0]  page_number,
  input  logic [3:0]  page_codewords,
  input  logic [1:0]  page_profile,

  // channel port
  input  logic [63:0] tdata,
  input  logic        tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  // STATE READ BY THE SCENARIOS
  int words_received;
  int codewords_received;
  int codewords_expected;
  int codewords_dropped;                   // lost in a reset
  int idle_cycles;                         // tvalid low between words
  int stalled_cycles;                      // tvalid high, tready low
  logic busy;

  localparam int PAGE_LIMIT = 256;

  // VECTORS
  logic [31:0] page_table [0:255];
  logic [63:0] redundancy [0:65535];

  initial begin
    $readmemh("tb/vectors/pages.hex", page_table);
    $readmemh("tb/vectors/redundancy.hex", redundancy);
  end

  function automatic int table_offset(input int page);
    return int'(page_table[page][31:16]);
  endfunction

  function automatic int table_words(input int page);
    return int'(page_table[page][15:8]);
  endfunction

  function automatic int table_profile(input int page);
    return int'(page_table[page][5:4]);
  endfunction

  function automatic int table_codewords(input int page);
    return int'(page_table[page][3:0]);
  endfunction

  // EXPECTED PAGES
  // Written on core_clk and read on ch_clk. A page that completes at the host is
  // pushed one core cycle later, hundreds of cycles before its first codeword can be
  // encoded, so the channel side never reads a half-written entry.
  int page_numbers [PAGE_LIMIT];
  int page_codeword_counts [PAGE_LIMIT];
  int page_profiles [PAGE_LIMIT];
  int pages_pushed;

  initial begin
    pages_pushed = 0;
    codewords_expected = 0;
    for (int index = 0; index < PAGE_LIMIT; index++) begin
      page_numbers[index] = 0;
      page_codeword_counts[index] = 0;
      page_profiles[index] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (page_valid) begin
      if (pages_pushed == PAGE_LIMIT) begin
        fail("bench: too many pages in one run");
      end
      page_numbers[pages_pushed] <= int'(page_number);
      page_codeword_counts[pages_pushed] <= int'(page_codewords);
      page_profiles[pages_pushed] <= int'(page_profile);
      pages_pushed <= pages_pushed + 1;
      codewords_expected <= codewords_expected + (int'(page_codewords) + 1 - CHANNEL) / 2;
    end
  end

  // READY
  logic [63:0] random_state;
  int stall_left;

  initial begin
    tready = 1'b0;
    random_state = 64'd0;
    stall_left = 0;
  end

  // Bursts mode: mostly ready, with a stall of 20 to 275 cycles about every 256 cycles.
  always @(posedge ch_clk) begin
    #(DRIVE_DELAY);
    random_state = xorshift64(random_state == 64'd0 ? seed | 64'd1 : random_state);
    case (ready_mode)
      READY_ALWAYS: tready = 1'b1;
      READY_HELD:   tready = 1'b0;
      READY_RANDOM: tready = random_state[40];
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          tready = 1'b0;
        end else if (random_state[15:8] == 8'd0) begin
          stall_left = 20 + int'(random_state[23:16]);
          tready = 1'b0;
        end else begin
          tready = random_state[40] | random_state[41];
        end
      end
    endcase
  end

  // RECEIVED WORDS
  int page_read;                 // index of the page that holds the next codeword
  int next_codeword;
  logic in_codeword;
  int current_page;
  int current_codeword;
  int current_profile;
  int current_words;             // redundancy words of the current codeword
  int word_index;
  logic [63:0] data_state;
  logic [63:0] expected;

  logic previous_valid;
  logic previous_ready;
  logic [63:0] previous_data;
  logic previous_user;
  logic previous_last;
  int idle_run;

  initial begin
    page_read = 0;
    next_codeword = CHANNEL;
    in_codeword = 1'b0;
    current_page = 0;
    current_codeword = 0;
    current_profile = 0;
    current_words = 0;
    word_index = 0;
    data_state = 64'd0;
    expected = 64'd0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = 64'd0;
    previous_user = 1'b0;
    previous_last = 1'b0;
    idle_run = 0;
    words_received = 0;
    codewords_received = 0;
    idle_cycles = 0;
    stalled_cycles = 0;
    codewords_dropped = 0;
  end

  function automatic string where();
    return $sformatf("ch%0d page %0d codeword %0d word %0d", CHANNEL, current_page, current_codeword, word_index);
  endfunction

  task automatic start_codeword();
    while (page_read < pages_pushed && next_codeword >= page_codeword_counts[page_read]) begin
      page_read++;
      next_codeword = CHANNEL;
    end
    if (page_read == pages_pushed) begin
      fail($sformatf("ch%0d sent word %h with no codeword outstanding", CHANNEL, tdata));
    end

    current_page = page_numbers[page_read];
    current_codeword = next_codeword;
    current_profile = page_profiles[page_read];
    current_words = table_words(current_page);
    next_codeword += 2;

    // consistency of the scenario with the vector table
    if (current_page == FILLER_PAGE) begin
      fail($sformatf("bench: a page of filler beats was accepted and ch%0d must send it", CHANNEL));
    end
    if (current_profile != table_profile(current_page) || page_codeword_counts[page_read] > table_codewords(current_page)) begin
      fail($sformatf("bench: page %0d was accepted with profile %0d and %0d codewords, but its vectors hold profile %0d and %0d",
                     current_page, current_profile, page_codeword_counts[page_read],
                     table_profile(current_page), table_codewords(current_page)));
    end
    if (current_words != redundancy_words(2'(current_profile))) begin
      fail($sformatf("bench: the vectors hold %0d redundancy words for profile %0d, pronghorn_pkg gives %0d; rerun tb/gen_vectors.py",
                     current_words, current_profile, redundancy_words(2'(current_profile))));
    end

    in_codeword = 1'b1;
    word_index = 0;
    data_state = codeword_seed(current_page, current_codeword);
  endtask

  task automatic take_word();
    int last_index;

    if (!in_codeword) begin
      start_codeword();
    end
    last_index = pronghorn_pkg::CODEWORD_WORDS + current_words - 1;

    if (word_index < pronghorn_pkg::CODEWORD_WORDS) begin
      data_state = xorshift64(data_state);
      expected = data_state;
    end else begin
      expected = redundancy[table_offset(current_page) + current_codeword * current_words
                            + word_index - pronghorn_pkg::CODEWORD_WORDS];
    end

    if (tdata !== expected) begin
      fail($sformatf("%s: tdata %h, expected %h", where(), tdata, expected));
    end
    if (tuser !== (word_index == 0)) begin
      fail($sformatf("%s: tuser %b, expected %b", where(), tuser, word_index == 0));
    end
    if (tlast !== (word_index == last_index)) begin
      fail($sformatf("%s: tlast %b, expected %b", where(), tlast, word_index == last_index));
    end

    words_received++;
    if (word_index == last_index) begin
      in_codeword = 1'b0;
      codewords_received++;
    end
    word_index++;
  endtask

  // Sampled in mid-cycle: a word seen here with tready is taken at the next rising edge.
  always @(negedge ch_clk) begin
    if (!enable) begin
      previous_valid = 1'b0;
    end else if (closed) begin
      // the logic behind the port is in reset and every page is lost
      codewords_dropped = codewords_expected - codewords_received;
      page_read = pages_pushed;
      next_codeword = CHANNEL;
      in_codeword = 1'b0;
      idle_run = 0;
      previous_valid = 1'b0;
    end else begin
      if (previous_valid && !previous_ready) begin
        if (!tvalid) begin
          fail($sformatf("ch%0d_tvalid fell while ch%0d_tready was 0", CHANNEL, CHANNEL));
        end
        if (tdata !== previous_data || tuser !== previous_user || tlast !== previous_last) begin
          fail($sformatf("ch%0d word changed while ch%0d_tready was 0", CHANNEL, CHANNEL));
        end
      end

      if (tvalid && tready) begin
        take_word();
        idle_cycles += idle_run;
        idle_run = 0;
      end else if (tvalid) begin
        stalled_cycles++;
      end else if (words_received > 0) begin
        idle_run++;
      end

      previous_valid = tvalid;
      previous_ready = tready;
      previous_data = tdata;
      previous_user = tuser;
      previous_last = tlast;
    end
  end

  assign busy = in_codeword || codewords_received + codewords_dropped < codewords_expected;

endmodule
