// Starts rows on free row lanes under the bank phase rule and streams their words.
module row_dispatch
  import pronghorn_pkg::ROWS,
         pronghorn_pkg::WORD_BITS,
         pronghorn_pkg::BANKS,
         pronghorn_pkg::row_words,
         pronghorn_pkg::row_first_word,
         pronghorn_pkg::profile_strength;
#(
  parameter int ROW_LANES = pronghorn_pkg::ROW_LANES
) (
  input  logic                                     clk,
  input  logic                                     reset_n,

  // ENCODE SEQUENCE
  input  logic                                     encode_start,
  input  logic                                     encode_page,
  input  logic [1:0][3:0]                          page_codewords,
  input  logic [1:0][1:0]                          page_profile,
  input  logic                                     codeword_done,

  // ROW STARTS
  input  logic [ROW_LANES-1:0]                     lane_ready,
  output logic [ROW_LANES-1:0]                     start_valid,
  output logic [2:0]                               start_lane,
  output logic [4:0]                               start_row,
  output logic [3:0]                               start_strength,
  output logic                                     start_tag,
  output logic [1:0]                               start_profile,

  // BANK READS
  output logic                                     read_page,
  output logic [ROW_LANES-1:0]                     lane_read,
  output logic [ROW_LANES-1:0][2:0]                lane_bank,
  output logic [ROW_LANES-1:0][7:0]                lane_address,
  output logic [BANKS-1:0]                         bank_claim,     // banks the lanes read in the next cycle
  input  logic [1:0][BANKS-1:0][WORD_BITS-1:0]     bank_read_data,

  // LANE WORDS
  output logic [ROW_LANES-1:0]                     word_valid,
  output logic [ROW_LANES-1:0]                     word_last,
  output logic [ROW_LANES-1:0][WORD_BITS-1:0]      word_data
);

  localparam int LAST_ROW = ROWS - 1;

  // ROW SEQUENCE
  logic       active;
  logic       page;
  logic [2:0] codeword;
  logic [4:0] row;
  logic       tag;            // alternates from codeword to codeword
  logic [1:0] in_flight;      // codewords started and not yet released
  logic [7:0] row_first;      // W_r of the current row
  logic       row_long;       // the row has 15 words, else 14
  logic [3:0] row_strength;
  logic [1:0] profile;

  assign profile = page_profile[page];

  // LANE READ STATE
  // The page word read in this cycle is {lane_address, lane_bank}.
  logic [ROW_LANES-1:0]       reading;
  logic [ROW_LANES-1:0][3:0]  words_left;     // words after this one

  // ISSUE
  // A row may start only when its first bank differs from the bank that every
  // lane still streaming reads in the same cycle.
  logic [ROW_LANES-1:0]       continuing;
  logic [ROW_LANES-1:0][2:0]  next_bank;
  logic [ROW_LANES-1:0]       eligible;
  logic [ROW_LANES-1:0]       chosen;
  logic                       row_pending;
  logic                       clash;
  logic                       issue;
  logic [2:0]                 chosen_lane;

  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : lane_issue
    assign continuing[lane] = reading[lane] && (words_left[lane] != '0);
    assign next_bank[lane] = lane_bank[lane] + 3'd1;
    assign eligible[lane] = lane_ready[lane] && !continuing[lane];
  end

  always_comb begin
    clash = 1'b0;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (continuing[lane] && next_bank[lane] == row_first[2:0]) begin
        clash = 1'b1;
      end
    end
  end

  always_comb begin
    chosen = '0;
    chosen_lane = '0;
    for (int lane = ROW_LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        chosen = '0;
        chosen[lane] = 1'b1;
        chosen_lane = 3'(lane);
      end
    end
  end

  assign row_pending = active && (row != '0 || in_flight != 2'd2);
  assign issue = row_pending && !clash && (|eligible);

  // ROW ADVANCE
  logic       last_row;
  logic       last_codeword;
  logic [4:0] following_row;

  assign last_row = (row == 5'(LAST_ROW));
  assign last_codeword = (codeword == 3'(page_codewords[page] - 4'd1));
  assign following_row = last_row ? '0 : row + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      page <= 1'b0;
      codeword <= '0;
      row <= '0;
      tag <= 1'b0;
    end else if (encode_start) begin
      active <= 1'b1;
      page <= encode_page;
      codeword <= '0;
      row <= '0;
    end else if (issue) begin
      row <= following_row;
      if (last_row) begin
        tag <= !tag;
        codeword <= codeword + 3'd1;
        active <= !last_codeword;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(issue && row == '0) - 2'(codeword_done);
    end
  end

  // Geometry of the row to issue next, looked up one cycle ahead.
  always_ff @(posedge clk) begin
    if (encode_start) begin
      row_first <= 8'(row_first_word(0));
      row_strength <= profile_strength(page_profile[encode_page], 0);
    end else if (issue) begin
      row_first <= 8'(row_first_word(32'(following_row)));
      row_strength <= profile_strength(profile, 32'(following_row));
    end
  end

  // The length is one bit with a reset. Synthesis recoded a 4-bit length register
  // without reset as a one-hot state machine, whose all-zero power-up state gave the
  // first row a single word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_long <= 1'b1;
    end else if (encode_start) begin
      row_long <= (row_words(0) == 15);
    end else if (issue) begin
      row_long <= (row_words(32'(following_row)) == 15);
    end
  end

  // START REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= '0;
    end else begin
      start_valid <= issue ? chosen : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      start_lane <= chosen_lane;
      start_row <= row;
      start_strength <= row_strength;
      start_tag <= tag;
      start_profile <= profile;
    end
  end

  // LANE READS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= '0;
    end else begin
      for (int lane = 0; lane < ROW_LANES; lane++) begin
        reading[lane] <= continuing[lane] || (issue && chosen[lane]);
      end
    end
  end

  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : lane_word
    always_ff @(posedge clk) begin
      if (issue && chosen[lane]) begin
        lane_address[lane] <= {codeword, row_first[7:3]};
        lane_bank[lane] <= row_first[2:0];
        words_left[lane] <= row_long ? 4'd14 : 4'd13;
      end else if (continuing[lane]) begin
        {lane_address[lane], lane_bank[lane]} <= {lane_address[lane], lane_bank[lane]} + 11'd1;
        words_left[lane] <= words_left[lane] - 4'd1;
      end
    end
  end

  assign read_page = page;
  assign lane_read = reading;

  always_comb begin
    bank_claim = '0;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (continuing[lane]) begin
        bank_claim[next_bank[lane]] = 1'b1;
      end
    end
    if (issue) begin
      bank_claim[row_first[2:0]] = 1'b1;
    end
  end

  // READ DATA
  // The SRAM output is valid two cycles after the request, and the lane's input
  // port is driven from the register after the bank multiplexer. The bank and
  // page selects travel one-hot, so the multiplexers reduce to AND-OR trees.
  logic [ROW_LANES-1:0]              read_valid_1;
  logic [ROW_LANES-1:0]              read_valid_2;
  logic [ROW_LANES-1:0]              read_last_1;
  logic [ROW_LANES-1:0]              read_last_2;
  logic [ROW_LANES-1:0][BANKS-1:0]   read_select_1;
  logic [ROW_LANES-1:0][BANKS-1:0]   read_select_2;
  logic [1:0]                        page_select_1;
  logic [1:0]                        page_select_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_1 <= '0;
      read_valid_2 <= '0;
    end else begin
      read_valid_1 <= reading;
      read_valid_2 <= read_valid_1;
    end
  end

  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : lane_select
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_select_1[lane] <= '0;
        read_select_2[lane] <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          read_select_1[lane][bank] <= reading[lane] && (lane_bank[lane] == 3'(bank));
        end
        read_select_2[lane] <= read_select_1[lane];
      end
    end

    always_ff @(posedge clk) begin
      read_last_1[lane] <= (words_left[lane] == '0);
      read_last_2[lane] <= read_last_1[lane];
    end
  end

  always_ff @(posedge clk) begin
    page_select_1 <= {page, !page};
    page_select_2 <= page_select_1;
  end

  // Every lane reads the page being encoded, so one page multiplexer per bank serves them all.
  logic [BANKS-1:0][WORD_BITS-1:0] page_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      page_data[bank] = ({WORD_BITS{page_select_2[0]}} & bank_read_data[0][bank])
                        | ({WORD_BITS{page_select_2[1]}} & bank_read_data[1][bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= '0;
      word_last <= '0;
    end else begin
      word_valid <= read_valid_2;
      word_last <= read_valid_2 & read_last_2;
    end
  end

  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : lane_multiplexer
    logic [WORD_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        selected = selected | ({WORD_BITS{read_select_2[lane][bank]}} & page_data[bank]);
      end
    end

    always_ff @(posedge clk) begin
      word_data[lane] <= selected;
    end
  end

  // CHECKS
  logic [ROW_LANES-1:0] start_history_1;
  logic [ROW_LANES-1:0] start_history_2;
  logic [ROW_LANES-1:0] start_history_3;

  always_ff @(posedge clk) begin
    start_history_1 <= start_valid;
    start_history_2 <= start_history_1;
    start_history_3 <= start_history_2;
  end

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
      for (int first = 0; first < ROW_LANES; first++) begin
        start_taken : assert (!start_valid[first] || lane_ready[first]);
        start_spacing : assert (!(start_valid[first] && (start_history_1[first] || start_history_2[first] || start_history_3[first])));
        for (int second = first + 1; second < ROW_LANES; second++) begin
          lane_bank_collision : assert (!(reading[first] && reading[second] && lane_bank[first] == lane_bank[second]));
        end
      end
    end
  end

endmodule
