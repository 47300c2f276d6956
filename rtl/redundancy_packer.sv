// Packs released row parities into 64-bit redundancy words and writes them to the redundancy SRAMs.
module redundancy_packer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic            row_valid,
  input  logic            row_page,
  input  logic [2:0]      row_codeword,
  input  logic [4:0]      row_index,
  input  logic [3:0]      row_strength,
  input  logic [79:0]     row_parity,
  output logic            learn_valid,       // first row of codeword 0: a new page
  output logic            learn_page,
  output logic [1:0][7:0] codeword_ready,
  output logic            write_valid,
  output logic            write_page,
  output logic [7:0]      write_address,
  output logic [63:0]     write_data
);

  localparam logic [4:0] LAST_ROW = 5'(pronghorn_pkg::ROWS - 1);
  localparam int RECORD_WORDS = pronghorn_pkg::REDUNDANCY_WORDS_MAX;

  // NEW PAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      learn_valid <= 1'b0;
    end else begin
      learn_valid <= row_valid && row_index == 5'd0 && row_codeword == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    learn_page <= row_page;
  end

  // ROW QUEUE
  // Rows arrive at up to one a cycle with up to 80 bits each, while one 64-bit word is
  // written a cycle. Four rows absorb the bursts that finished lanes release.
  typedef struct packed {
    logic        first;
    logic        last;
    logic        page;
    logic [2:0]  codeword;
    logic [3:0]  strength;
    logic [79:0] parity;
  } row_t;

  row_t [3:0] queue;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic       queue_empty;
  row_t       row;

  for (genvar entry = 0; entry < 4; entry++) begin : rows
    logic entry_clk;
    row_t held;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (row_valid && queue_tail[1:0] == 2'(entry)),
      .test_enable (test_enable),
      .rst_n       (reset_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= '{
        first:    row_index == 5'd0,
        last:     row_index == LAST_ROW,
        page:     row_page,
        codeword: row_codeword,
        strength: row_strength,
        parity:   row_parity
      };
    end

    assign queue[entry] = held;
  end

  assign queue_empty = queue_head == queue_tail;
  assign row = queue[queue_head[1:0]];

  // ACCUMULATOR
  // Bits 0 to fill-1 hold parity bits that are not yet written. Rows are appended only
  // while fewer than 64 bits remain after this cycle's write, so 144 bits suffice.
  logic [143:0] accumulator;
  logic [7:0]   fill;
  logic         closing;           // last row appended, words still to write
  logic         page;
  logic [2:0]   codeword;
  logic [7:0]   address;
  logic         write;
  logic         last_write;
  logic [7:0]   fill_after_write;
  logic         append;
  logic [6:0]   append_bits;
  logic [143:0] appended;

  assign write = fill[7:6] != 2'd0 || (closing && fill != 8'd0);
  assign last_write = write && closing && fill <= 8'd64;
  assign fill_after_write = (fill[7:6] != 2'd0) ? fill - 8'd64 : (write ? 8'd0 : fill);
  assign append = !queue_empty && fill_after_write[7:6] == 2'd0 && !(closing && !last_write);
  assign append_bits = {row.strength, 3'b000} + {2'b00, row.strength, 1'b0};
  assign appended = {64'd0, row.parity} << fill_after_write[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      fill <= 8'd0;
      closing <= 1'b0;
    end else begin
      if (row_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (append) begin
        queue_head <= queue_head + 3'd1;
      end
      fill <= fill_after_write + (append ? {1'b0, append_bits} : 8'd0);
      closing <= (closing && !last_write) || (append && row.last);
    end
  end

  // Bits above the last parity bit of a row are 0, so appending is an OR. The
  // accumulator is cleared in reset because a reset in mid-codeword leaves bits above
  // the cleared fill count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else if (write || append) begin
      accumulator <= (write ? {64'd0, accumulator[143:64]} : accumulator) | (append ? appended : 144'd0);
    end
  end

  // Each codeword's words start at address 23c.
  always_ff @(posedge clk) begin
    if (append && row.first) begin
      address <= 8'(row.codeword * RECORD_WORDS);
      page <= row.page;
      codeword <= row.codeword;
    end else if (write) begin
      address <= address + 8'd1;
    end
  end

  // SRAM WRITE
  assign write_valid = write;
  assign write_page = page;
  assign write_address = address;
  assign write_data = accumulator[63:0];

  // CODEWORD READY FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      codeword_ready <= '0;
    end else begin
      if (learn_valid) begin
        codeword_ready[learn_page] <= 8'd0;
      end
      if (last_write) begin
        codeword_ready[page][codeword] <= 1'b1;
      end
    end
  end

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
      assert (!(row_valid && queue_tail - queue_head == 3'd4));
      if (row_valid) begin
        assert ((row_parity >> (10 * row_strength)) == 80'd0);
        assert (row_strength >= 4'd1 && row_strength <= 4'd8);
      end
    end
  end

endmodule
