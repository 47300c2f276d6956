// Output side of the encoder: redundancy packing, codeword reads, channel FIFOs and channel ports.
module output_assembler (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  ch_clk,
  input  logic                  ch_reset_n,
  input  logic                  ch_port_open,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0][3:0]       page_codewords,
  input  logic [1:0][1:0]       page_profile,
  input  logic                  row_valid,
  input  logic                  row_page,
  input  logic [2:0]            row_codeword,
  input  logic [4:0]            row_index,
  input  logic [3:0]            row_strength,
  input  logic [79:0]           row_parity,
  input  logic [1:0][7:0]       bank_free,
  output logic [1:0][7:0]       bank_read,
  output logic [1:0][7:0][7:0]  bank_read_address,
  input  logic [1:0][7:0][63:0] bank_read_data,
  output logic [1:0]            page_drained,
  output logic [63:0]           ch0_tdata,
  output logic                  ch0_tuser,
  output logic                  ch0_tlast,
  output logic                  ch0_tvalid,
  input  logic                  ch0_tready,
  output logic [63:0]           ch1_tdata,
  output logic                  ch1_tuser,
  output logic                  ch1_tlast,
  output logic                  ch1_tvalid,
  input  logic                  ch1_tready
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // PACKER
  logic            learn_valid;
  logic            learn_page;
  logic [1:0][7:0] codeword_ready;
  logic            packer_write;
  logic            packer_page;
  logic [7:0]      packer_address;
  logic [63:0]     packer_data;

  redundancy_packer u_packer (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .test_enable    (test_enable),
    .row_valid      (row_valid),
    .row_page       (row_page),
    .row_codeword   (row_codeword),
    .row_index      (row_index),
    .row_strength   (row_strength),
    .row_parity     (row_parity),
    .learn_valid    (learn_valid),
    .learn_page     (learn_page),
    .codeword_ready (codeword_ready),
    .write_valid    (packer_write),
    .write_page     (packer_page),
    .write_address  (packer_address),
    .write_data     (packer_data)
  );

  // READERS
  logic [1:0]            request_page;
  logic [1:0][7:0]       bank_candidates;
  logic [1:0]            redundancy_candidate;
  logic [1:0][7:0]       request_address;
  logic [1:0][7:0]       bank_grant;
  logic [1:0]            redundancy_grant;
  logic [1:0][63:0]      redundancy_read_data;
  logic [1:0]            fifo_full;
  logic [1:0]            fifo_write;
  logic [1:0][65:0]      fifo_write_data;
  logic [1:0]            page_done;
  logic [1:0]            page_done_page;

  for (genvar channel = 0; channel < 2; channel++) begin : readers
    output_reader #(.CHANNEL(channel)) u_reader (
      .clk                  (core_clk),
      .reset_n              (core_reset_n),
      .test_enable          (test_enable),
      .learn_valid          (learn_valid),
      .learn_page           (learn_page),
      .page_codewords       (page_codewords),
      .page_profile         (page_profile),
      .codeword_ready       (codeword_ready),
      .bank_free            (bank_free),
      .request_page         (request_page[channel]),
      .bank_candidates      (bank_candidates[channel]),
      .redundancy_candidate (redundancy_candidate[channel]),
      .request_address      (request_address[channel]),
      .bank_grant           (bank_grant[channel]),
      .redundancy_grant     (redundancy_grant[channel]),
      .bank_read_data       (bank_read_data),
      .redundancy_read_data (redundancy_read_data),
      .fifo_full            (fifo_full[channel]),
      .fifo_write           (fifo_write[channel]),
      .fifo_write_data      (fifo_write_data[channel]),
      .page_done            (page_done[channel]),
      .page_done_page       (page_done_page[channel])
    );
  end

  // BANK ARBITRATION
  // Channel 0 chooses first in even cycles and channel 1 in odd cycles. The other
  // channel then chooses among the banks that remain on a shared page.
  logic       odd_cycle;
  logic       first_channel;
  logic       second_channel;
  logic       same_page;
  logic [7:0] first_grant;
  logic [7:0] second_grant;
  logic [1:0] redundancy_wanted;
  logic       redundancy_first;
  logic       redundancy_second;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  function automatic logic [7:0] lowest_bank(input logic [7:0] candidates);
    return candidates & (~candidates + 8'd1);
  endfunction

  assign first_channel = odd_cycle;
  assign second_channel = ~odd_cycle;
  assign same_page = request_page[0] == request_page[1];
  assign first_grant = lowest_bank(bank_candidates[first_channel]);
  assign second_grant = lowest_bank(bank_candidates[second_channel] & ~(same_page ? first_grant : 8'd0));

  assign bank_grant[0] = odd_cycle ? second_grant : first_grant;
  assign bank_grant[1] = odd_cycle ? first_grant : second_grant;

  for (genvar page = 0; page < 2; page++) begin : bank_requests
    for (genvar bank = 0; bank < 8; bank++) begin : banks
      logic [1:0] request;

      assign request[0] = bank_grant[0][bank] && request_page[0] == page;
      assign request[1] = bank_grant[1][bank] && request_page[1] == page;
      assign bank_read[page][bank] = |request;
      assign bank_read_address[page][bank] = request[1] ? request_address[1] : request_address[0];
    end
  end

  // REDUNDANCY ARBITRATION
  // A packer write takes its SRAM first and the read waits.
  assign redundancy_wanted[0] = redundancy_candidate[0] && !(packer_write && packer_page == request_page[0]);
  assign redundancy_wanted[1] = redundancy_candidate[1] && !(packer_write && packer_page == request_page[1]);
  assign redundancy_first = redundancy_wanted[first_channel];
  assign redundancy_second = redundancy_wanted[second_channel] && !(redundancy_first && same_page);

  assign redundancy_grant[0] = odd_cycle ? redundancy_second : redundancy_first;
  assign redundancy_grant[1] = odd_cycle ? redundancy_first : redundancy_second;

  // REDUNDANCY SRAMS
  for (genvar page = 0; page < 2; page++) begin : redundancy
    logic [1:0] read;
    logic       write;
    logic [7:0] address;

    assign read[0] = redundancy_grant[0] && request_page[0] == page;
    assign read[1] = redundancy_grant[1] && request_page[1] == page;
    assign write = packer_write && packer_page == page;
    assign address = write ? packer_address : (read[1] ? request_address[1] : request_address[0]);

    sram_bank u_bank (
      .clk        (core_clk),
      .reset_n    (core_reset_n),
      .read       (|read),
      .write      (write),
      .address    (address),
      .write_data (packer_data),
      .read_data  (redundancy_read_data[page])
    );
  end

  // PAGE DRAIN
  // A page is drained once each channel has written the last word of its last
  // codeword of that page into its FIFO. A channel with no codeword in the page is
  // done when the page is learned.
  logic [1:0]      page_active;
  logic [1:0][1:0] channel_done;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      page_active <= 2'b00;
      channel_done <= '0;
      page_drained <= 2'b00;
    end else begin
      for (int page = 0; page < 2; page++) begin
        page_drained[page] <= page_active[page] && (&channel_done[page]);
        if (page_active[page] && (&channel_done[page])) begin
          page_active[page] <= 1'b0;
        end
        for (int channel = 0; channel < 2; channel++) begin
          if (page_done[channel] && page_done_page[channel] == 1'(page)) begin
            channel_done[page][channel] <= 1'b1;
          end
        end
        if (learn_valid && learn_page == 1'(page)) begin
          page_active[page] <= 1'b1;
          channel_done[page][0] <= 1'b0;
          channel_done[page][1] <= page_codewords[page] < 4'd2;
        end
      end
    end
  end

  // CHANNEL FIFOS AND PORTS
  logic [1:0]       fifo_read;
  logic [1:0]       fifo_empty;
  logic [1:0][65:0] fifo_read_data;
  logic [1:0][63:0] tdata;
  logic [1:0]       tuser;
  logic [1:0]       tlast;
  logic [1:0]       tvalid;
  logic [1:0]       tready;

  assign tready = {ch1_tready, ch0_tready};

  for (genvar channel = 0; channel < 2; channel++) begin : channels
    async_fifo #(.WIDTH(66), .ADDRESS_BITS(3)) u_fifo (
      .write_clk     (core_clk),
      .write_reset_n (core_reset_n),
      .test_enable   (test_enable),
      .write         (fifo_write[channel]),
      .write_data    (fifo_write_data[channel]),
      .full          (fifo_full[channel]),
      .read_clk      (ch_clk),
      .read_reset_n  (ch_reset_n),
      .read          (fifo_read[channel]),
      .read_data     (fifo_read_data[channel]),
      .empty         (fifo_empty[channel])
    );

    channel_port u_port (
      .clk         (ch_clk),
      .reset_n     (ch_reset_n),
      .test_enable (test_enable),
      .port_open   (ch_port_open),
      .fifo_empty  (fifo_empty[channel]),
      .fifo_data   (fifo_read_data[channel]),
      .fifo_read   (fifo_read[channel]),
      .tdata       (tdata[channel]),
      .tuser       (tuser[channel]),
      .tlast       (tlast[channel]),
      .tvalid      (tvalid[channel]),
      .tready      (tready[channel])
    );
  end

  assign ch0_tdata = tdata[0];
  assign ch0_tuser = tuser[0];
  assign ch0_tlast = tlast[0];
  assign ch0_tvalid = tvalid[0];
  assign ch1_tdata = tdata[1];
  assign ch1_tuser = tuser[1];
  assign ch1_tlast = tlast[1];
  assign ch1_tvalid = tvalid[1];

endmodule
