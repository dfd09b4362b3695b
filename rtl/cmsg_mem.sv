// ==============================================================================
// cmsg_mem.sv : check-message store, six macros
// ==============================================================================

module cmsg_mem
  import ldpc_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            reset,

  // reads, one cycle ahead of the macro
  input  logic [CNU_COUNT-1:0]                            read_request,
  input  logic [CNU_COUNT-1:0][2:0]                       read_macro,
  input  logic [CNU_COUNT-1:0][7:0]                       read_address,
  output logic [CNU_COUNT-1:0][DEGREE-1:0][MSG_ENTRY_W-1:0] read_entry,

  // writes, with the message entry of the unit
  input  logic [CNU_COUNT-1:0]                            write_request,
  input  logic [CNU_COUNT-1:0][2:0]                       write_macro,
  input  logic [CNU_COUNT-1:0][7:0]                       write_address,
  input  logic [CNU_COUNT-1:0][DEGREE-1:0][MSG_ENTRY_W-1:0] write_entry
);

  localparam int MACROS  = 6;
  localparam int WORD_W  = DEGREE * MSG_ENTRY_W;
  localparam int MACRO_W = 128;

  logic [MACROS-1:0]                 enable_q;
  logic [MACROS-1:0]                 write_q;
  logic [MACROS-1:0][7:0]            address_q;
  logic [MACROS-1:0][MACRO_W-1:0]    macro_data;
  logic [CNU_COUNT-1:0][WORD_W-1:0]  write_word;
  logic [CNU_COUNT-1:0][2:0]         read_macro_q;
  logic [CNU_COUNT-1:0][2:0]         data_macro;

  // ----------------------------------------------------------------------------
  // Macros: with two units, even macros belong to unit 0 and odd ones to unit 1
  // ----------------------------------------------------------------------------
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int OWNER = m % CNU_COUNT;

    logic read_hit;
    logic write_hit;

    assign read_hit  = read_request[OWNER] && read_macro[OWNER] == 3'(m);
    assign write_hit = write_request[OWNER] && write_macro[OWNER] == 3'(m);

    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q[m] <= 1'b0;
        write_q[m]  <= 1'b0;
      end else begin
        enable_q[m] <= read_hit | write_hit;
        write_q[m]  <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      address_q[m] <= write_hit ? write_address[OWNER] : read_address[OWNER];
    end
  end

  sram_256x128 u_ram_0 (
    .clk          (clk),
    .chip_enable  (enable_q[0]),
    .write_enable (write_q[0]),
    .address      (address_q[0]),
    .write_data   ({{(MACRO_W - WORD_W){1'b0}}, write_word[0 % CNU_COUNT]}),
    .read_data    (macro_data[0])
  );

  sram_256x128 u_ram_1 (
    .clk          (clk),
    .chip_enable  (enable_q[1]),
    .write_enable (write_q[1]),
    .address      (address_q[1]),
    .write_data   ({{(MACRO_W - WORD_W){1'b0}}, write_word[1 % CNU_COUNT]}),
    .read_data    (macro_data[1])
  );

  sram_256x128 u_ram_2 (
    .clk          (clk),
    .chip_enable  (enable_q[2]),
    .write_enable (write_q[2]),
    .address      (address_q[2]),
    .write_data   ({{(MACRO_W - WORD_W){1'b0}}, write_word[2 % CNU_COUNT]}),
    .read_data    (macro_data[2])
  );

  sram_256x128 u_ram_3 (
    .clk          (clk),
    .chip_enable  (enable_q[3]),
    .write_enable (write_q[3]),
    .address      (address_q[3]),
    .write_data   ({{(MACRO_W - WORD_W){1'b0}}, write_word[3 % CNU_COUNT]}),
    .read_data    (macro_data[3])
  );

  sram_256x128 u_ram_4 (
    .clk          (clk),
    .chip_enable  (enable_q[4]),
    .write_enable (write_q[4]),
    .address      (address_q[4]),
    .write_data   ({{(MACRO_W - WORD_W){1'b0}}, write_word[4 % CNU_COUNT]}),
    .read_data    (macro_data[4])
  );

  sram_256x128 u_ram_5 (
    .clk          (clk),
    .chip_enable  (enable_q[5]),
    .write_enable (write_q[5]),
    .address      (address_q[5]),
    .write_data   ({{(MACRO_W - WORD_W){1'b0}}, write_word[5 % CNU_COUNT]}),
    .read_data    (macro_data[5])
  );

  // ----------------------------------------------------------------------------
  // Write data, one register per unit
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    write_word <= write_entry;
  end

  // ----------------------------------------------------------------------------
  // Read data, one output register per unit
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_macro_q <= read_macro;
    data_macro   <= read_macro_q;
  end

  for (genvar u = 0; u < CNU_COUNT; u++) begin : g_read_unit
    logic [WORD_W-1:0] selected;

    always_comb begin
      selected = '0;
      for (int m = u; m < MACROS; m += CNU_COUNT) begin
        if (data_macro[u] == 3'(m)) begin
          selected = selected | macro_data[m][WORD_W-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_entry[u] <= selected;
    end
  end

endmodule
