// Dual-clock FIFO with Gray-coded pointers and a clock-gated write side.
module async_fifo #(
  parameter int WIDTH        = 66,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic                    pointer_clk;
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;

  // WRITE SIDE
  assign write_pointer_next = write_pointer + 1'b1;

  clock_gate u_pointer_gate (
    .clk         (write_clk),
    .enable      (write),
    .test_enable (test_enable),
    .rst_n       (write_reset_n),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write && write_pointer[ADDRESS_BITS-1:0] == entry),
      .test_enable (test_enable),
      .rst_n       (write_reset_n),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  sync_cell #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2], read_gray_sync[POINTER_BITS-3:0]};

  // READ SIDE
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_cell #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;

  // Storage is written in write_clk and read here only after its pointer has
  // crossed, so the data path needs just a bounded delay.
  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

  // CHECKS
  // Armed by the first reset, so that no check fires on the random state before it.
  // The initial value serves simulation only; the flag has no load in the netlist.
  logic write_checks_armed = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset_n && write_checks_armed) begin
      assert (!(write && full));
    end
  end

  // Armed by the first reset, so that no check fires on the random state before it.
  // The initial value serves simulation only; the flag has no load in the netlist.
  logic read_checks_armed = 1'b0;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset_n && read_checks_armed) begin
      assert (!(read && empty));
    end
  end

endmodule
