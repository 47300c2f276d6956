// Pronghorn-ECC page encoder for one NAND channel pair.
module pronghorn_ecc
  import pronghorn_pkg::STAGES,
         pronghorn_pkg::SYMBOL_BITS,
         pronghorn_pkg::PARITY_BITS,
         pronghorn_pkg::WORD_BITS,
         pronghorn_pkg::BANKS;
#(
  parameter int ROW_LANES = pronghorn_pkg::ROW_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // HOST STREAM
  input  logic [127:0] host_tdata,
  input  logic         host_tuser,
  input  logic         host_tlast,
  input  logic         host_tvalid,
  output logic         host_tready,
  output logic         host_restart,
  output logic         host_error,
  output logic         host_encoding,

  // CHANNEL STREAMS
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  output logic [63:0]  ch0_tdata,
  output logic         ch0_tuser,
  output logic         ch0_tlast,
  output logic         ch0_tvalid,
  input  logic         ch0_tready,
  output logic [63:0]  ch1_tdata,
  output logic         ch1_tuser,
  output logic         ch1_tlast,
  output logic         ch1_tvalid,
  input  logic         ch1_tready,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SYNDROME_BITS = STAGES * SYMBOL_BITS;

  // The flow stitches the scan chains.
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // RESETS
  logic core_port_open;
  logic core_reset_n;
  logic ch_port_open;
  logic ch_reset_n;

  reset_control u_reset_control (
    .core_clk       (core_clk),
    .ch_clk         (ch_clk),
    .core_rst_n     (core_rst_n),
    .ch_rst_n       (ch_rst_n),
    .test_mode      (test_mode),
    .core_port_open (core_port_open),
    .core_reset_n   (core_reset_n),
    .ch_port_open   (ch_port_open),
    .ch_reset_n     (ch_reset_n)
  );

  // INGEST
  logic [1:0]             page_free;
  logic                   page_start;
  logic                   page_full;
  logic                   page_discard;
  logic                   fill_page;
  logic [3:0]             pending_codewords;
  logic [1:0]             pending_profile;
  logic                   write_valid;
  logic                   write_page;
  logic [1:0]             write_pair;
  logic [7:0]             write_address;
  logic [2*WORD_BITS-1:0] write_data;

  host_ingest u_host_ingest (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (test_enable),
    .port_open         (core_port_open),
    .host_tdata        (host_tdata),
    .host_tuser        (host_tuser),
    .host_tlast        (host_tlast),
    .host_tvalid       (host_tvalid),
    .host_tready       (host_tready),
    .host_restart      (host_restart),
    .host_error        (host_error),
    .page_free         (page_free),
    .page_start        (page_start),
    .page_full         (page_full),
    .page_discard      (page_discard),
    .fill_page         (fill_page),
    .pending_codewords (pending_codewords),
    .pending_profile   (pending_profile),
    .write_valid       (write_valid),
    .write_page        (write_page),
    .write_pair        (write_pair),
    .write_address     (write_address),
    .write_data        (write_data)
  );

  // PAGE BUFFERS
  logic [1:0][3:0]                    page_codewords;
  logic [1:0][1:0]                    page_profile;
  logic                               encode_start;
  logic                               encode_page;
  logic                               page_encoded;
  logic [1:0]                         page_drained;
  logic                               read_page;
  logic [ROW_LANES-1:0]               lane_read;
  logic [ROW_LANES-1:0][2:0]          lane_bank;
  logic [ROW_LANES-1:0][7:0]          lane_address;
  logic [BANKS-1:0]                   bank_claim;
  logic [1:0][BANKS-1:0]              bank_free;
  logic [1:0][BANKS-1:0]              bank_read;
  logic [1:0][BANKS-1:0][7:0]         bank_read_address;
  logic [1:0][BANKS-1:0][WORD_BITS-1:0] bank_read_data;

  page_control #(
    .ROW_LANES (ROW_LANES)
  ) u_page_control (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (test_enable),
    .page_start        (page_start),
    .page_full         (page_full),
    .page_discard      (page_discard),
    .fill_page         (fill_page),
    .pending_codewords (pending_codewords),
    .pending_profile   (pending_profile),
    .write_valid       (write_valid),
    .write_page        (write_page),
    .write_pair        (write_pair),
    .write_address     (write_address),
    .write_data        (write_data),
    .page_free         (page_free),
    .page_codewords    (page_codewords),
    .page_profile      (page_profile),
    .encode_start      (encode_start),
    .encode_page       (encode_page),
    .page_encoded      (page_encoded),
    .page_drained      (page_drained),
    .host_encoding     (host_encoding),
    .read_page         (read_page),
    .lane_read         (lane_read),
    .lane_bank         (lane_bank),
    .lane_address      (lane_address),
    .bank_claim        (bank_claim),
    .bank_free         (bank_free),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data)
  );

  // ROW DISPATCH
  logic [ROW_LANES-1:0]                lane_ready;
  logic [ROW_LANES-1:0]                start_valid;
  logic [2:0]                          start_lane;
  logic [4:0]                          start_row;
  logic [3:0]                          start_strength;
  logic                                start_tag;
  logic [1:0]                          start_profile;
  logic [ROW_LANES-1:0]                word_valid;
  logic [ROW_LANES-1:0]                word_last;
  logic [ROW_LANES-1:0][WORD_BITS-1:0] word_data;
  logic                                codeword_done;

  row_dispatch #(
    .ROW_LANES (ROW_LANES)
  ) u_row_dispatch (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .encode_start   (encode_start),
    .encode_page    (encode_page),
    .page_codewords (page_codewords),
    .page_profile   (page_profile),
    .codeword_done  (codeword_done),
    .lane_ready     (lane_ready),
    .start_valid    (start_valid),
    .start_lane     (start_lane),
    .start_row      (start_row),
    .start_strength (start_strength),
    .start_tag (start_tag),
    .start_profile  (start_profile),
    .read_page      (read_page),
    .lane_read      (lane_read),
    .lane_bank      (lane_bank),
    .lane_address   (lane_address),
    .bank_claim     (bank_claim),
    .bank_read_data (bank_read_data),
    .word_valid     (word_valid),
    .word_last      (word_last),
    .word_data      (word_data)
  );

  // ROW LANES
  logic [ROW_LANES-1:0]                       tau_valid;
  logic [ROW_LANES-1:0][2:0]                  tau_stage;
  logic [ROW_LANES-1:0][SYMBOL_BITS-1:0]      tau_data;
  logic [ROW_LANES-1:0]                       done_valid;
  logic [ROW_LANES-1:0]                       done_ready;
  logic [ROW_LANES-1:0][4:0]                  done_row;
  logic [ROW_LANES-1:0][3:0]                  done_strength;
  logic [ROW_LANES-1:0][PARITY_BITS-1:0]      done_parity;
  logic [ROW_LANES-1:0][SYNDROME_BITS-1:0]    done_syndrome;

  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : lanes
    row_lane u_lane (
      .core_clk       (core_clk),
      .rst_n          (core_reset_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (1'b0),
      .scan_out       (),
      .lane_ready     (lane_ready[lane]),
      .start_valid    (start_valid[lane]),
      .start_row      (start_row),
      .start_strength (start_strength),
      .word_valid     (word_valid[lane]),
      .word_last      (word_last[lane]),
      .word_data      (word_data[lane]),
      .tau_valid      (tau_valid[lane]),
      .tau_stage      (tau_stage[lane]),
      .tau_data       (tau_data[lane]),
      .done_valid     (done_valid[lane]),
      .done_ready     (done_ready[lane]),
      .done_row       (done_row[lane]),
      .done_strength  (done_strength[lane]),
      .done_parity    (done_parity[lane]),
      .done_syndrome  (done_syndrome[lane])
    );
  end

  // ROW RELEASE
  logic                      release_valid;
  logic [3:0]                release_strength;
  logic [SYNDROME_BITS-1:0]  release_syndrome;
  logic                      taken_tag;
  logic [4:0]                taken_rows;
  logic [1:0]                taken_profile;
  logic                      row_valid;
  logic                      row_page;
  logic [2:0]                row_codeword;
  logic [4:0]                row_index;
  logic [3:0]                row_strength;
  logic [PARITY_BITS-1:0]    row_parity;

  row_release #(
    .ROW_LANES (ROW_LANES)
  ) u_row_release (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .start_valid      (|start_valid),
    .start_lane       (start_lane),
    .start_tag   (start_tag),
    .start_row        (start_row),
    .page_codewords   (page_codewords),
    .page_profile     (page_profile),
    .done_valid       (done_valid),
    .done_row         (done_row),
    .done_strength    (done_strength),
    .done_parity      (done_parity),
    .done_syndrome    (done_syndrome),
    .done_ready       (done_ready),
    .release_valid    (release_valid),
    .release_strength (release_strength),
    .release_syndrome (release_syndrome),
    .codeword_done    (codeword_done),
    .page_encoded     (page_encoded),
    .taken_tag   (taken_tag),
    .taken_rows       (taken_rows),
    .taken_profile    (taken_profile),
    .row_valid        (row_valid),
    .row_page         (row_page),
    .row_codeword     (row_codeword),
    .row_index        (row_index),
    .row_strength     (row_strength),
    .row_parity       (row_parity),
    .lane_start       (start_valid),
    .tau_valid        (tau_valid),
    .tau_stage        (tau_stage)
  );

  // OUTER RS STAGES
  logic [STAGES:1][SYMBOL_BITS-1:0] stage_head;
  logic [STAGES:1]                  stage_shift;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : stages
    rs_encoder #(
      .STAGE (stage)
    ) u_rs_encoder (
      .clk              (core_clk),
      .reset_n          (core_reset_n),
      .test_enable      (test_enable),
      .release_valid    (release_valid),
      .release_strength (release_strength),
      .release_symbol   (release_syndrome[stage*SYMBOL_BITS-1 -: SYMBOL_BITS]),
      .codeword_done    (codeword_done),
      .shift            (stage_shift[stage]),
      .head             (stage_head[stage])
    );
  end

  forced_select #(
    .ROW_LANES (ROW_LANES)
  ) u_forced_select (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .start_valid    (start_valid),
    .start_row      (start_row),
    .start_strength (start_strength),
    .start_tag (start_tag),
    .start_profile  (start_profile),
    .codeword_done  (codeword_done),
    .taken_tag (taken_tag),
    .taken_rows     (taken_rows),
    .taken_profile  (taken_profile),
    .stage_head     (stage_head),
    .stage_shift    (stage_shift),
    .tau_valid      (tau_valid),
    .tau_stage      (tau_stage),
    .tau_data       (tau_data)
  );

  // OUTPUT
  output_assembler u_output_assembler (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .ch_clk            (ch_clk),
    .ch_reset_n        (ch_reset_n),
    .ch_port_open      (ch_port_open),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .page_codewords    (page_codewords),
    .page_profile      (page_profile),
    .row_valid         (row_valid),
    .row_page          (row_page),
    .row_codeword      (row_codeword),
    .row_index         (row_index),
    .row_strength      (row_strength),
    .row_parity        (row_parity),
    .bank_free         (bank_free),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .page_drained      (page_drained),
    .ch0_tdata         (ch0_tdata),
    .ch0_tuser         (ch0_tuser),
    .ch0_tlast         (ch0_tlast),
    .ch0_tvalid        (ch0_tvalid),
    .ch0_tready        (ch0_tready),
    .ch1_tdata         (ch1_tdata),
    .ch1_tuser         (ch1_tuser),
    .ch1_tlast         (ch1_tlast),
    .ch1_tvalid        (ch1_tvalid),
    .ch1_tready        (ch1_tready)
  );

endmodule
