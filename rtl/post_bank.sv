// ==============================================================================
// post_bank.sv : posterior bank, two macros at one address
// ==============================================================================

module post_bank
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   enable,
  input  logic                   low_only,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [POST_LIST_W-1:0] write_data,
  output logic [POST_LIST_W-1:0] read_data
);

  localparam int HALF_W  = POST_LIST_W / 2;
  localparam int MACRO_W = 128;

  logic               enable_q;
  logic               enable_high_q;
  logic               write_q;
  logic [7:0]         address_q;
  logic [MACRO_W-1:0] read_lo;
  logic [MACRO_W-1:0] read_hi;

  // ----------------------------------------------------------------------------
  // Command register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q      <= 1'b0;
      enable_high_q <= 1'b0;
      write_q       <= 1'b0;
    end else begin
      enable_q      <= enable;
      enable_high_q <= enable & ~low_only;
      write_q       <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // ----------------------------------------------------------------------------
  // Macros: entries 0 to 5 low, 6 to 11 high
  // ----------------------------------------------------------------------------

  // A dump read needs P[0] alone, so it leaves the high macro deselected.
  sram_256x128 u_ram_lo (
    .clk          (clk),
    .chip_enable  (enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   ({{(MACRO_W - HALF_W){1'b0}}, write_data[HALF_W-1:0]}),
    .read_data    (read_lo)
  );

  sram_256x128 u_ram_hi (
    .clk          (clk),
    .chip_enable  (enable_high_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   ({{(MACRO_W - HALF_W){1'b0}}, write_data[POST_LIST_W-1:HALF_W]}),
    .read_data    (read_hi)
  );

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------
  // Taken every cycle, as only the cycles that the read tags mark are used.
  // P[0].LLR is 0 in every list and is not held.
  logic [POST_LIST_W-1:0] read_list;
  logic [POST_LIST_W-POST_LLR_W-1:0] read_held;

  assign read_list = {read_hi[HALF_W-1:0], read_lo[HALF_W-1:0]};

  always_ff @(posedge clk) begin
    read_held <= {read_list[POST_LIST_W-1:POST_ENTRY_W], read_list[SYM_W-1:0]};
  end

  assign read_data = {read_held[POST_LIST_W-POST_LLR_W-1:SYM_W], {POST_LLR_W{1'b0}}, read_held[SYM_W-1:0]};

endmodule
