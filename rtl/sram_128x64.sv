// ==============================================================================
// sram_128x64.sv : wrapper of the fakeram7_128x64 macro
// ==============================================================================

module sram_128x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data is registered in the macro and follows the address by one
  // cycle. A write cycle returns the word held before the write, and read
  // data holds while chip_enable is 0.
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
