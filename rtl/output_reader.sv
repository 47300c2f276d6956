// Reads one channel's codewords from the page banks and redundancy SRAMs, in word order, into its FIFO.
module output_reader #(
  parameter int CHANNEL = 0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  // PAGES
  input  logic                  learn_valid,
  input  logic                  learn_page,
  input  logic [1:0][3:0]       page_codewords,
  input  logic [1:0][1:0]       page_profile,
  input  logic [1:0][7:0]       codeword_ready,

  // READ REQUESTS
  input  logic [1:0][7:0]       bank_free,
  output logic                  request_page,
  output logic [7:0]            bank_candidates,
  output logic                  redundancy_candidate,
  output logic [7:0]            request_address,
  input  logic [7:0]            bank_grant,
  input  logic                  redundancy_grant,

  // READ DATA
  input  logic [1:0][7:0][63:0] bank_read_data,
  input  logic [1:0][63:0]      redundancy_read_data,

  // FIFO
  input  logic                  fifo_full,
  output logic                  fifo_write,
  output logic [65:0]           fifo_write_data,      // {tlast, tuser, tdata}

  output logic                  page_done,
  output logic                  page_done_page
);

  localparam logic [2:0] FIRST_CODEWORD = 3'(CHANNEL);
  localparam int RECORD_WORDS = pronghorn_pkg::REDUNDANCY_WORDS_MAX;

  function automatic logic [4:0] redundancy_words(input logic [1:0] profile);
    int bits;
    bits = 0;
    for (int row = 0; row < pronghorn_pkg::ROWS; row++) begin
      bits += pronghorn_pkg::SYMBOL_BITS * int'(pronghorn_pkg::profile_strength(profile, row));
    end
    return 5'((bits + pronghorn_pkg::WORD_BITS - 1) / pronghorn_pkg::WORD_BITS);
  endfunction

  localparam logic [3:0][4:0] REDUNDANCY_LAST = {
    redundancy_words(2'd3) - 5'd1,
    redundancy_words(2'd2) - 5'd1,
    redundancy_words(2'd1) - 5'd1,
    redundancy_words(2'd0) - 5'd1
  };

  function automatic logic [2:0] bank_slot(input logic [7:0] grant);
    logic [2:0] slot;
    slot = 3'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (grant[bank]) begin
        slot = 3'(bank);
      end
    end
    return slot;
  endfunction

  // PAGE QUEUE
  logic [1:0] queue_page;          // [0] is the page being read
  logic [1:0] queue_count;
  logic       enqueue;
  logic       dequeue;
  logic       enqueue_slot;
  logic       head_page;

  // REQUEST STATE
  logic       busy;
  logic       redundancy_phase;
  logic [2:0] codeword;
  logic [4:0] group;
  logic [7:0] pending;
  logic [4:0] redundancy_index;
  logic [4:0] redundancy_last;
  logic [7:0] redundancy_address;
  logic       start;
  logic       data_grant;
  logic [7:0] pending_after;
  logic       codeword_done;
  logic       page_finished;

  // SLOTS
  logic [7:0]       slot_busy;     // requested and not yet written to the FIFO
  logic [7:0]       slot_full;
  logic [7:0][63:0] slot_data;
  logic [7:0]       slot_first;
  logic [7:0]       slot_last;
  logic [7:0]       slot_page_end;
  logic [7:0]       slot_page;
  logic [7:0]       grant_slots;
  logic [7:0]       redundancy_slot;
  logic [2:0]       emit_slot;

  // READ PIPELINE
  logic [2:1]       stage_valid;
  logic [2:1][2:0]  stage_slot;
  logic [2:1]       stage_redundancy;
  logic [2:1]       stage_page;
  logic [63:0]      capture_data;

  // QUEUE
  assign head_page = queue_page[0];
  assign enqueue = learn_valid && {1'b0, FIRST_CODEWORD} < page_codewords[learn_page];
  assign dequeue = page_finished;
  assign enqueue_slot = queue_count[0] ^ dequeue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else if (enqueue && !dequeue) begin
      queue_count <= queue_count + 2'd1;
    end else if (dequeue && !enqueue) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queue_page[0] <= queue_page[1];
    end
    if (enqueue) begin
      queue_page[enqueue_slot] <= learn_page;
    end
  end

  // REQUESTS
  assign start = !busy && queue_count != 2'd0 && codeword_ready[head_page][codeword];
  assign request_page = head_page;
  assign redundancy_slot = 8'd1 << redundancy_index[2:0];
  assign bank_candidates = (busy && !redundancy_phase) ? pending & ~slot_busy & bank_free[head_page] : 8'd0;
  assign redundancy_candidate = busy && redundancy_phase && (redundancy_slot & slot_busy) == 8'd0;
  assign request_address = redundancy_phase ? redundancy_address : {codeword, group};

  assign data_grant = |bank_grant;
  assign pending_after = pending & ~bank_grant;
  assign codeword_done = redundancy_grant && redundancy_index == redundancy_last;
  assign page_finished = codeword_done && {1'b0, codeword} + 4'd2 >= page_codewords[head_page];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      codeword <= FIRST_CODEWORD;
    end else if (start) begin
      busy <= 1'b1;
    end else if (codeword_done) begin
      busy <= 1'b0;
      codeword <= page_finished ? FIRST_CODEWORD : codeword + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      redundancy_phase <= 1'b0;
      group <= 5'd0;
      pending <= 8'hff;
      redundancy_index <= 5'd0;
      redundancy_last <= REDUNDANCY_LAST[page_profile[head_page]];
      redundancy_address <= 8'(codeword * RECORD_WORDS);
    end else if (data_grant) begin
      pending <= pending_after;
      if (pending_after == 8'd0) begin
        pending <= 8'hff;
        group <= group + 5'd1;
        redundancy_phase <= group == 5'd31;
      end
    end else if (redundancy_grant) begin
      redundancy_index <= redundancy_index + 5'd1;
      redundancy_address <= redundancy_address + 8'd1;
    end
  end

  // SLOT STATE
  assign grant_slots = bank_grant | (redundancy_grant ? redundancy_slot : 8'd0);

  // Word 0 of a codeword is always in slot 0, so the emit slot returns to 0 after
  // each last word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_busy <= 8'd0;
      slot_full <= 8'd0;
      emit_slot <= 3'd0;
    end else begin
      slot_busy <= (slot_busy | grant_slots) & ~(fifo_write ? 8'd1 << emit_slot : 8'd0);
      slot_full <= (slot_full | (stage_valid[2] ? 8'd1 << stage_slot[2] : 8'd0)) & ~(fifo_write ? 8'd1 << emit_slot : 8'd0);
      if (fifo_write) begin
        emit_slot <= slot_last[emit_slot] ? 3'd0 : emit_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (grant_slots[slot]) begin
        slot_first[slot] <= !redundancy_phase && group == 5'd0 && slot == 0;
        slot_last[slot] <= codeword_done;
        slot_page_end[slot] <= page_finished;
        slot_page[slot] <= head_page;
      end
    end
  end

  // READ PIPELINE
  // Read data is valid two cycles after the grant, and only in that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid[1] <= data_grant | redundancy_grant;
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= redundancy_grant ? redundancy_index[2:0] : bank_slot(bank_grant);
    stage_redundancy[1] <= redundancy_grant;
    stage_page[1] <= head_page;
    stage_slot[2] <= stage_slot[1];
    stage_redundancy[2] <= stage_redundancy[1];
    stage_page[2] <= stage_page[1];
  end

  assign capture_data = stage_redundancy[2] ? redundancy_read_data[stage_page[2]] : bank_read_data[stage_page[2]][stage_slot[2]];

  for (genvar slot = 0; slot < 8; slot++) begin : slots
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && stage_slot[2] == 3'(slot)),
      .test_enable (test_enable),
      .rst_n       (reset_n),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= capture_data;
    end

    assign slot_data[slot] = word;
  end

  // FIFO WRITE
  assign fifo_write = slot_full[emit_slot] && !fifo_full;
  assign fifo_write_data = {slot_last[emit_slot], slot_first[emit_slot], slot_data[emit_slot]};
  assign page_done = fifo_write && slot_page_end[emit_slot];
  assign page_done_page = slot_page[emit_slot];

  // CHECKS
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
      assert ((bank_grant & ~bank_candidates) == 8'd0);
      assert (!(redundancy_grant && !redundancy_candidate));
      assert (!(data_grant && redundancy_grant));
      assert ((bank_grant & (bank_grant - 8'd1)) == 8'd0);
      assert (!(enqueue && !dequeue && queue_count == 2'd2));
    end
  end

endmodule
