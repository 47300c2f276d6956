// Page buffer states, per-page configuration and the page bank request multiplexers.
module page_control
  import pronghorn_pkg::WORD_BITS, pronghorn_pkg::BANKS;
#(
  parameter int ROW_LANES = pronghorn_pkg::ROW_LANES
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,

  // INGEST
  input  logic                                   page_start,
  input  logic                                   page_full,
  input  logic                                   page_discard,
  input  logic                                   fill_page,
  input  logic [3:0]                             pending_codewords,
  input  logic [1:0]                             pending_profile,
  input  logic                                   write_valid,
  input  logic                                   write_page,
  input  logic [1:0]                             write_pair,
  input  logic [7:0]                             write_address,
  input  logic [2*WORD_BITS-1:0]                 write_data,
  output logic [1:0]                             page_free,

  // PAGE CONFIGURATION
  output logic [1:0][3:0]                        page_codewords,
  output logic [1:0][1:0]                        page_profile,

  // ENCODE SEQUENCE
  output logic                                   encode_start,
  output logic                                   encode_page,
  input  logic                                   page_encoded,
  input  logic [1:0]                             page_drained,
  output logic                                   host_encoding,

  // LANE READS
  input  logic                                   read_page,
  input  logic [ROW_LANES-1:0]                   lane_read,
  input  logic [ROW_LANES-1:0][2:0]              lane_bank,
  input  logic [ROW_LANES-1:0][7:0]              lane_address,
  input  logic [BANKS-1:0]                       bank_claim,

  // OUTPUT READS
  output logic [1:0][BANKS-1:0]                  bank_free,
  input  logic [1:0][BANKS-1:0]                  bank_read,
  input  logic [1:0][BANKS-1:0][7:0]             bank_read_address,
  output logic [1:0][BANKS-1:0][WORD_BITS-1:0]   bank_read_data
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FULL,
    ENCODING,
    DRAINING
  } page_state_t;

  // PAGE STATES
  page_state_t [1:0] state;
  page_state_t [1:0] state_next;
  logic              encode_pointer;     // page encoded now, or the next to be encoded
  logic              encode_go;

  assign encode_go = (state[encode_pointer] == FULL);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      state_next[p] = state[p];
      case (state[p])
        FREE: begin
          if (page_start && !page_discard && fill_page == 1'(p)) begin
            state_next[p] = FILLING;
          end
        end
        FILLING: begin
          if (page_discard && fill_page == 1'(p)) begin
            state_next[p] = FREE;
          end else if (page_full && fill_page == 1'(p)) begin
            state_next[p] = FULL;
          end
        end
        FULL: begin
          if (encode_go && encode_pointer == 1'(p)) begin
            state_next[p] = ENCODING;
          end
        end
        ENCODING: begin
          if (page_encoded && encode_pointer == 1'(p)) begin
            state_next[p] = DRAINING;
          end
        end
        DRAINING: begin
          if (page_drained[p]) begin
            state_next[p] = FREE;
          end
        end
        default: begin
          state_next[p] = FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= {FREE, FREE};
      encode_pointer <= 1'b0;
      encode_start <= 1'b0;
      host_encoding <= 1'b0;
    end else begin
      state <= state_next;
      encode_pointer <= encode_pointer ^ page_encoded;
      encode_start <= encode_go;
      host_encoding <= (state_next[0] == ENCODING) || (state_next[1] == ENCODING);
    end
  end

  always_ff @(posedge clk) begin
    encode_page <= encode_pointer;
  end

  assign page_free[0] = (state[0] == FREE);
  assign page_free[1] = (state[1] == FREE);

  // PAGE CONFIGURATION
  // Each page takes the pending configuration at its first data beat and keeps
  // it until the page is free again.
  for (genvar p = 0; p < 2; p++) begin : configuration
    logic       config_clk;
    logic [3:0] codewords;
    logic [1:0] profile;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (page_start && fill_page == 1'(p)),
      .test_enable (test_enable),
      .rst_n       (reset_n),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!reset_n) begin
        codewords <= '0;
        profile <= '0;
      end else begin
        codewords <= pending_codewords;
        profile <= pending_profile;
      end
    end

    assign page_codewords[p] = codewords;
    assign page_profile[p] = profile;
  end

  // OUTPUT READ PERMISSION
  // Lanes have priority on the page being encoded. A draining page is free for
  // the output reader alone, and a page that is filling or full is never read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_free <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_free[p][bank] <= (state[p] == DRAINING)
                                || (state[p] == ENCODING && !(read_page == 1'(p) && bank_claim[bank]));
        end
      end
    end
  end

  // BANK REQUESTS
  // CHECK ARMING
  // Armed by the first reset, so that no check fires on the random state before it.
  // The initial value serves simulation only; the flag has no load in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : pages
    for (genvar bank = 0; bank < BANKS; bank++) begin : banks
      logic                 host_hit;
      logic                 lane_hit;
      logic                 output_hit;
      logic [2:0]           lane_hits;
      logic [7:0]           lane_address_selected;
      logic [7:0]           address;

      assign host_hit = write_valid && write_page == 1'(p) && write_pair == 2'(bank / 2);
      assign output_hit = bank_read[p][bank];

      always_comb begin
        lane_hits = '0;
        lane_address_selected = '0;
        for (int lane = 0; lane < ROW_LANES; lane++) begin
          if (lane_read[lane] && read_page == 1'(p) && lane_bank[lane] == 3'(bank)) begin
            lane_hits = lane_hits + 3'd1;
            lane_address_selected = lane_address_selected | lane_address[lane];
          end
        end
      end

      assign lane_hit = (lane_hits != '0);

      always_comb begin
        if (host_hit) begin
          address = write_address;
        end else if (lane_hit) begin
          address = lane_address_selected;
        end else begin
          address = bank_read_address[p][bank];
        end
      end

      sram_bank u_bank (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (lane_hit || output_hit),
        .write      (host_hit),
        .address    (address),
        .write_data (write_data[(bank % 2)*WORD_BITS +: WORD_BITS]),
        .read_data  (bank_read_data[p][bank])
      );

      always_ff @(posedge clk) begin
        if (reset_n && checks_armed) begin
          one_request_per_bank : assert (32'(host_hit) + 32'(output_hit) + 32'(lane_hits) <= 1);
          output_read_allowed : assert (!output_hit || bank_free[p][bank]);
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      for (int p = 0; p < 2; p++) begin
        drained_page_was_draining : assert (!page_drained[p] || state[p] == DRAINING);
        written_page_is_filling : assert (!(write_valid && write_page == 1'(p)) || state[p] == FILLING || state[p] == FULL);
      end
      encoded_page_was_encoding : assert (!page_encoded || state[encode_pointer] == ENCODING);
    end
  end

endmodule
