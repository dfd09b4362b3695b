// ==============================================================================
// bank_xbar.sv : registered networks between banks and check-node units
// ==============================================================================

module bank_xbar
  import ldpc_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             reset,

  // decode commands, one cycle ahead of the macro
  input  logic [BANKS-1:0]                                 decode_read,
  input  logic [BANKS-1:0]                                 decode_write,
  input  logic [BANKS-1:0][7:0]                            decode_address,
  input  logic [BANKS-1:0]                                 decode_cnu,
  input  logic [BANKS-1:0][3:0]                            decode_edge,

  // intrinsic lists, one entry a cycle
  input  logic [BANKS-1:0]                                 fill_entry_valid,
  input  logic [BANKS-1:0][POST_ENTRY_W-1:0]               fill_entry,
  input  logic [BANKS-1:0]                                 fill_write,
  input  logic [BANKS-1:0][7:0]                            fill_address,

  // hard-decision reads
  input  logic [BANKS-1:0]                                 dump_read,
  input  logic [BANKS-1:0][7:0]                            dump_address,

  // check-node units
  output logic [CNU_COUNT-1:0][DEGREE-1:0]                 post_valid,
  output logic [DEGREE-1:0][POST_LIST_W-1:0]               post_list,
  input  logic [CNU_COUNT-1:0][DEGREE-1:0][POST_LIST_W-1:0] new_list,

  // lists as read, for the syndrome
  output logic [BANKS-1:0]                                 list_valid,
  output logic [BANKS-1:0]                                 list_cnu,
  output logic [BANKS-1:0][3:0]                            list_edge,
  output logic [BANKS-1:0][SYM_W-1:0]                      list_symbol,

  // banks
  output logic [BANKS-1:0]                                 bank_enable,
  output logic [BANKS-1:0]                                 bank_write,
  output logic [BANKS-1:0][7:0]                            bank_address,
  output logic [BANKS-1:0][POST_LIST_W-1:0]                bank_write_data,
  input  logic [BANKS-1:0][POST_LIST_W-1:0]                bank_read_data
);

  // edge j can meet bank b in some layer
  function automatic bit reaches(input int edge_index, input int bank_index);
    for (int l = 0; l < LAYERS; l++) begin
      if (int'(ldpc_code_pkg::EDGE_COLUMN[l][edge_index]) % BANKS == bank_index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // read tags: command, macro, output register, crossbar register
  localparam int TAG_STAGES = 4;

  // P[0].LLR is 0 in every list, so those bits are neither routed nor held
  localparam int HELD_W = POST_LIST_W - POST_LLR_W;

  // one entry down in held form: entry 1 moves to entry 0 and loses its LLR,
  // which is 0 once the list is complete
  localparam int SHIFT_LOW    = 2 * POST_ENTRY_W - POST_LLR_W;
  localparam int SHIFT_SYMBOL = POST_ENTRY_W - POST_LLR_W;

  function automatic logic [HELD_W-1:0] pack(input logic [POST_LIST_W-1:0] list);
    return {list[POST_LIST_W-1:POST_ENTRY_W], list[SYM_W-1:0]};
  endfunction

  function automatic logic [POST_LIST_W-1:0] unpack(input logic [HELD_W-1:0] held);
    return {held[HELD_W-1:SYM_W], {POST_LLR_W{1'b0}}, held[SYM_W-1:0]};
  endfunction

  logic [TAG_STAGES-1:0][BANKS-1:0]      tag_valid;
  logic [TAG_STAGES-1:0][BANKS-1:0]      tag_cnu;
  logic [TAG_STAGES-1:0][BANKS-1:0][3:0] tag_edge;
  logic [BANKS-1:0][HELD_W-1:0]          read_list;
  logic [BANKS-1:0][HELD_W-1:0]          write_list;
  logic [BANKS-1:0][HELD_W-1:0]          write_held;
  logic [DEGREE-1:0][HELD_W-1:0]         edge_list;
  logic                                  write_cnu;

  // ----------------------------------------------------------------------------
  // Bank commands
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b]  = decode_read[b] | decode_write[b] | fill_write[b] | dump_read[b];
      bank_write[b]   = decode_write[b] | fill_write[b];
      bank_address[b] = ({8{decode_read[b] | decode_write[b]}} & decode_address[b])
                      | ({8{fill_write[b]}} & fill_address[b])
                      | ({8{dump_read[b]}} & dump_address[b]);
    end
  end

  // ----------------------------------------------------------------------------
  // Read network
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], decode_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_cnu  <= {tag_cnu[TAG_STAGES-2:0], decode_cnu};
    tag_edge <= {tag_edge[TAG_STAGES-2:0], decode_edge};
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_list[b] <= pack(bank_read_data[b]);
    end
  end

  for (genvar j = 0; j < DEGREE; j++) begin : g_read_edge
    always_comb begin
      post_list[j] = '0;
      for (int u = 0; u < CNU_COUNT; u++) begin
        post_valid[u][j] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (reaches(j, b)) begin
          if (tag_valid[TAG_STAGES-1][b] && tag_edge[TAG_STAGES-1][b] == 4'(j)) begin
            post_list[j] = post_list[j] | unpack(read_list[b]);
            for (int u = 0; u < CNU_COUNT; u++) begin
              if (tag_cnu[TAG_STAGES-1][b] == 1'(u)) begin
                post_valid[u][j] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      list_valid[b]  = tag_valid[TAG_STAGES-1][b];
      list_cnu[b]    = tag_cnu[TAG_STAGES-1][b];
      list_edge[b]   = tag_edge[TAG_STAGES-1][b];
      list_symbol[b] = read_list[b][SYM_W-1:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Write network
  // ----------------------------------------------------------------------------
  // All writes of one cycle come from one unit, so each edge is first chosen
  // between the units and then routed to the banks it can reach.
  always_comb begin
    write_cnu = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      write_cnu = write_cnu | (decode_write[b] & decode_cnu[b]);
    end
    for (int j = 0; j < DEGREE; j++) begin
      edge_list[j] = '0;
      for (int u = 0; u < CNU_COUNT; u++) begin
        if (write_cnu == 1'(u)) begin
          edge_list[j] = edge_list[j] | pack(new_list[u][j]);
        end
      end
    end
  end

  // The register is the macro data register. Intrinsic entries shift in from
  // the top, so entry 0 sits at the bottom after twelve entries.
  for (genvar b = 0; b < BANKS; b++) begin : g_write_bank
    always_comb begin
      write_list[b] = '0;
      for (int j = 0; j < DEGREE; j++) begin
        if (reaches(j, b)) begin
          if (decode_write[b] && decode_edge[b] == 4'(j)) begin
            write_list[b] = write_list[b] | edge_list[j];
          end
        end
      end
      if (fill_entry_valid[b]) begin
        write_list[b] = write_list[b] | {fill_entry[b], write_held[b][HELD_W-1:SHIFT_LOW], write_held[b][SHIFT_SYMBOL+SYM_W-1:SHIFT_SYMBOL]};
      end
    end

    always_ff @(posedge clk) begin
      write_held[b] <= write_list[b];
    end

    assign bank_write_data[b] = unpack(write_held[b]);
  end

endmodule
