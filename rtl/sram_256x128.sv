// ==============================================================================
// sram_256x128.sv : wrapper of the fakeram_256x128 macro
// ==============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Read data is registered in the macro and follows the address by one
  // cycle. A write cycle returns the word held before the write, and read
  // data holds while chip_enable is 0.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
