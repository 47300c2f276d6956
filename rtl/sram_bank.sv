// One 256x64 single-port SRAM with its input registers placed at the macro pins.
module sram_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // INPUT REGISTERS
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address_reg;
  logic [63:0] write_data_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= read | write;
      write_enable <= write;
    end
  end

  // Address and data carry no reset, because the SRAM ignores them while ce_in is low.
  always_ff @(posedge clk) begin
    address_reg <= address;
    write_data_reg <= write_data;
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
      assert (!(read && write));
    end
  end

  // MACRO
  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address_reg),
    .wd_in   (write_data_reg),
    .rd_out  (read_data)
  );

endmodule
