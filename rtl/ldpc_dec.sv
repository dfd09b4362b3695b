// ==============================================================================
// ldpc_dec.sv : layered GF(64) LDPC decoder, top level
// ==============================================================================

module ldpc_dec
  import ldpc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  // soft input
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [63:0] llr_data,
  input  logic        llr_last,

  // decoded output
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic [7:0]  dec_status,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  logic reset_core;
  logic reset_cfg;
  logic core_reset_cfg;

  reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .scan_mode   (scan_mode),
    .reset       (reset_core)
  );

  reset_sync u_reset_cfg (
    .clk         (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .scan_mode   (scan_mode),
    .reset       (reset_cfg)
  );

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------
  logic        request;
  logic        request_core;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_core;
  logic [31:0] acknowledge_rdata;
  logic [4:0]  max_iter;
  logic [5:0]  offset_v;
  logic [5:0]  offset_c;

  logic        frame_in_event;
  logic        frame_out_event;
  logic        framing_error_event;
  logic        decode_failure_event;
  logic        decode_done;
  logic [4:0]  done_iterations;
  logic        iteration_event;
  logic [15:0] iteration_cycles;
  logic        loop_event;
  logic [7:0]  loop_cycles;
  logic        decoding;
  logic        sending;
  logic [1:0]  frames_held;

  cfg_if u_cfg_if (
    .clk               (clk_cfg),
    .reset             (reset_cfg | core_reset_cfg),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  cfg_cdc u_cfg_cdc (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .request          (request),
    .request_core     (request_core),
    .acknowledge_core (acknowledge_core),
    .acknowledge      (acknowledge),
    .core_reset       (reset_core),
    .core_reset_cfg   (core_reset_cfg)
  );

  regs u_regs (
    .clk                  (clk_core),
    .reset                (reset_core),
    .request              (request_core),
    .request_we           (request_we),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .acknowledge_core     (acknowledge_core),
    .acknowledge_rdata    (acknowledge_rdata),
    .max_iter             (max_iter),
    .offset_v             (offset_v),
    .offset_c             (offset_c),
    .frame_in_event       (frame_in_event),
    .frame_out_event      (frame_out_event),
    .framing_error_event  (framing_error_event),
    .decode_failure_event (decode_failure_event),
    .decode_done          (decode_done),
    .done_iterations      (done_iterations),
    .iteration_event      (iteration_event),
    .iteration_cycles     (iteration_cycles),
    .loop_event           (loop_event),
    .loop_cycles          (loop_cycles),
    .decoding             (decoding),
    .sending              (sending),
    .frames_held          (frames_held)
  );

  // ----------------------------------------------------------------------------
  // Clock gates, held open in reset and for a few cycles after activity
  // ----------------------------------------------------------------------------
  localparam int GATES  = 5;
  localparam int LINGER = 3;

  localparam int GATE_SOFT      = 0;
  localparam int GATE_INTRINSIC = 1;
  localparam int GATE_BANKS     = 2;
  localparam int GATE_CMSG      = 3;
  localparam int GATE_OUTPUT    = 4;

  logic [GATES-1:0]             gate_active;
  logic [GATES-1:0][LINGER-1:0] gate_linger;
  logic [GATES-1:0]             gate_enable;
  logic                         clk_soft;
  logic                         clk_intrinsic;
  logic                         clk_banks;
  logic                         clk_cmsg;
  logic                         clk_output;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      gate_linger <= '0;
    end else begin
      for (int g = 0; g < GATES; g++) begin
        gate_linger[g] <= {gate_linger[g][LINGER-2:0], gate_active[g]};
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GATES; g++) begin
      gate_enable[g] = reset_core | gate_active[g] | (|gate_linger[g]);
    end
  end

  clock_gate u_gate_soft (
    .clk         (clk_core),
    .enable      (gate_enable[GATE_SOFT]),
    .test_enable (scan_en),
    .gated_clk   (clk_soft)
  );

  clock_gate u_gate_intrinsic (
    .clk         (clk_core),
    .enable      (gate_enable[GATE_INTRINSIC]),
    .test_enable (scan_en),
    .gated_clk   (clk_intrinsic)
  );

  clock_gate u_gate_banks (
    .clk         (clk_core),
    .enable      (gate_enable[GATE_BANKS]),
    .test_enable (scan_en),
    .gated_clk   (clk_banks)
  );

  clock_gate u_gate_cmsg (
    .clk         (clk_core),
    .enable      (gate_enable[GATE_CMSG]),
    .test_enable (scan_en),
    .gated_clk   (clk_cmsg)
  );

  clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (gate_enable[GATE_OUTPUT]),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // ----------------------------------------------------------------------------
  // Soft input
  // ----------------------------------------------------------------------------
  logic         frame_available;
  logic         frame_error;
  logic         frame_release;
  logic         soft_read;
  logic [7:0]   soft_address_even;
  logic [7:0]   soft_address_odd;
  logic [3:0]   soft_start;
  logic [23:0]  soft_field;
  logic         soft_active;

  llr_in u_llr_in (
    .clk                 (clk_core),
    .clk_soft            (clk_soft),
    .reset               (reset_core),
    .llr_valid           (llr_valid),
    .llr_data            (llr_data),
    .llr_last            (llr_last),
    .llr_ready           (llr_ready),
    .frame_available     (frame_available),
    .frame_error         (frame_error),
    .frame_release       (frame_release),
    .read_enable         (soft_read),
    .read_address_even   (soft_address_even),
    .read_address_odd    (soft_address_odd),
    .read_start          (soft_start),
    .read_field          (soft_field),
    .soft_active         (soft_active),
    .frame_in_event      (frame_in_event),
    .framing_error_event (framing_error_event),
    .frames_held         (frames_held)
  );

  // ----------------------------------------------------------------------------
  // Intrinsic lists
  // ----------------------------------------------------------------------------
  logic                              fill_start;
  logic                              fill_busy;
  logic                              fill_done;
  logic [BANKS-1:0]                  fill_entry_valid;
  logic [BANKS-1:0][POST_ENTRY_W-1:0] fill_entry;
  logic [BANKS-1:0]                  fill_write;
  logic [BANKS-1:0][7:0]             fill_address;

  intrinsic_gen u_intrinsic (
    .clk               (clk_intrinsic),
    .reset             (reset_core),
    .start             (fill_start),
    .busy              (fill_busy),
    .done              (fill_done),
    .soft_read         (soft_read),
    .soft_address_even (soft_address_even),
    .soft_address_odd  (soft_address_odd),
    .soft_start        (soft_start),
    .soft_field        (soft_field),
    .entry_valid       (fill_entry_valid),
    .entry             (fill_entry),
    .list_write        (fill_write),
    .list_address      (fill_address)
  );

  // ----------------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------------
  logic [4:0]                codeword_max_iter;
  logic [5:0]                codeword_offset_v;
  logic [5:0]                codeword_offset_c;
  logic [CNU_COUNT-1:0]      slot_start;
  logic                      first_iter;
  logic [1:0]                layer;
  logic [BANKS-1:0]          decode_read;
  logic [BANKS-1:0]          decode_write;
  logic [BANKS-1:0][7:0]     decode_address;
  logic [BANKS-1:0]          decode_cnu;
  logic [BANKS-1:0][3:0]     decode_edge;
  logic [CNU_COUNT-1:0]      msg_read;
  logic [CNU_COUNT-1:0][2:0] msg_read_macro;
  logic [CNU_COUNT-1:0][7:0] msg_read_address;
  logic [CNU_COUNT-1:0]      msg_write;
  logic [CNU_COUNT-1:0][2:0] msg_write_macro;
  logic [CNU_COUNT-1:0][7:0] msg_write_address;
  logic                      codeword_start;
  logic [CNU_COUNT-1:0]      check_done;
  logic                      layer_check;
  logic                      stop;
  logic                      converged;
  logic [4:0]                iterations;
  logic                      dump_idle;
  logic                      dump_banks_free;
  logic                      dump_reading;
  logic                      dump_request;
  logic                      dump_error;
  logic [7:0]                dump_status;
  logic                      bank_active;
  logic                      cmsg_active;

  sched u_sched (
    .clk                  (clk_core),
    .reset                (reset_core),
    .frame_available      (frame_available),
    .frame_error          (frame_error),
    .frame_release        (frame_release),
    .fill_start           (fill_start),
    .fill_done            (fill_done),
    .max_iter             (max_iter),
    .offset_v             (offset_v),
    .offset_c             (offset_c),
    .codeword_max_iter    (codeword_max_iter),
    .codeword_offset_v    (codeword_offset_v),
    .codeword_offset_c    (codeword_offset_c),
    .slot_start           (slot_start),
    .first_iter           (first_iter),
    .layer                (layer),
    .decode_read          (decode_read),
    .decode_write         (decode_write),
    .decode_address       (decode_address),
    .decode_cnu           (decode_cnu),
    .decode_edge          (decode_edge),
    .msg_read             (msg_read),
    .msg_read_macro       (msg_read_macro),
    .msg_read_address     (msg_read_address),
    .msg_write            (msg_write),
    .msg_write_macro      (msg_write_macro),
    .msg_write_address    (msg_write_address),
    .codeword_start       (codeword_start),
    .check_done           (check_done),
    .layer_check          (layer_check),
    .stop                 (stop),
    .converged            (converged),
    .iterations           (iterations),
    .dump_idle            (dump_idle),
    .dump_banks_free      (dump_banks_free),
    .dump_request         (dump_request),
    .dump_error           (dump_error),
    .dump_status          (dump_status),
    .decoding             (decoding),
    .bank_active          (bank_active),
    .cmsg_active          (cmsg_active),
    .decode_done          (decode_done),
    .done_iterations      (done_iterations),
    .decode_failure_event (decode_failure_event),
    .iteration_event      (iteration_event),
    .iteration_cycles     (iteration_cycles),
    .loop_event           (loop_event),
    .loop_cycles          (loop_cycles)
  );

  // ----------------------------------------------------------------------------
  // Posterior banks and crossbar
  // ----------------------------------------------------------------------------
  logic [BANKS-1:0]                                 dump_read;
  logic [BANKS-1:0][7:0]                            dump_address;
  logic [CNU_COUNT-1:0][DEGREE-1:0]                 post_valid;
  logic [DEGREE-1:0][POST_LIST_W-1:0]               post_list;
  logic [CNU_COUNT-1:0][DEGREE-1:0][POST_LIST_W-1:0] new_list;
  logic [BANKS-1:0]                                 list_valid;
  logic [BANKS-1:0]                                 list_cnu;
  logic [BANKS-1:0][3:0]                            list_edge;
  logic [BANKS-1:0][SYM_W-1:0]                      list_symbol;
  logic [BANKS-1:0]                                 bank_enable;
  logic [BANKS-1:0]                                 bank_write;
  logic [BANKS-1:0][7:0]                            bank_address;
  logic [BANKS-1:0][POST_LIST_W-1:0]                bank_write_data;
  logic [BANKS-1:0][POST_LIST_W-1:0]                bank_read_data;

  bank_xbar u_bank_xbar (
    .clk              (clk_banks),
    .reset            (reset_core),
    .decode_read      (decode_read),
    .decode_write     (decode_write),
    .decode_address   (decode_address),
    .decode_cnu       (decode_cnu),
    .decode_edge      (decode_edge),
    .fill_entry_valid (fill_entry_valid),
    .fill_entry       (fill_entry),
    .fill_write       (fill_write),
    .fill_address     (fill_address),
    .dump_read        (dump_read),
    .dump_address     (dump_address),
    .post_valid       (post_valid),
    .post_list        (post_list),
    .new_list         (new_list),
    .list_valid       (list_valid),
    .list_cnu         (list_cnu),
    .list_edge        (list_edge),
    .list_symbol      (list_symbol),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  post_bank u_post_bank_0 (
    .clk        (clk_banks),
    .reset      (reset_core),
    .enable     (bank_enable[0]),
    .low_only   (dump_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  post_bank u_post_bank_1 (
    .clk        (clk_banks),
    .reset      (reset_core),
    .enable     (bank_enable[1]),
    .low_only   (dump_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  post_bank u_post_bank_2 (
    .clk        (clk_banks),
    .reset      (reset_core),
    .enable     (bank_enable[2]),
    .low_only   (dump_read[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  post_bank u_post_bank_3 (
    .clk        (clk_banks),
    .reset      (reset_core),
    .enable     (bank_enable[3]),
    .low_only   (dump_read[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // ----------------------------------------------------------------------------
  // Check messages
  // ----------------------------------------------------------------------------
  logic [CNU_COUNT-1:0][DEGREE-1:0][MSG_ENTRY_W-1:0] old_entry;
  logic [CNU_COUNT-1:0][DEGREE-1:0][MSG_ENTRY_W-1:0] msg_entry;

  cmsg_mem u_cmsg_mem (
    .clk           (clk_cmsg),
    .reset         (reset_core),
    .read_request  (msg_read),
    .read_macro    (msg_read_macro),
    .read_address  (msg_read_address),
    .read_entry    (old_entry),
    .write_request (msg_write),
    .write_macro   (msg_write_macro),
    .write_address (msg_write_address),
    .write_entry   (msg_entry)
  );

  // ----------------------------------------------------------------------------
  // Check-node units
  // ----------------------------------------------------------------------------
  logic [CNU_COUNT-1:0] msg_valid;
  logic [CNU_COUNT-1:0] new_valid;
  logic [CNU_COUNT-1:0] hd_changed;

  for (genvar u = 0; u < CNU_COUNT; u++) begin : g_cnu
    cnu u_cnu (
      .clk        (clk_core),
      .reset      (reset_core),
      .scan_en    (scan_en),
      .slot_start (slot_start[u]),
      .first_iter (first_iter),
      .layer      (layer),
      .offset_v   (codeword_offset_v),
      .offset_c   (codeword_offset_c),
      .old_entry  (old_entry[u]),
      .post_valid (post_valid[u]),
      .post_list  (post_list),
      .msg_valid  (msg_valid[u]),
      .msg_entry  (msg_entry[u]),
      .new_valid  (new_valid[u]),
      .new_list   (new_list[u]),
      .hd_changed (hd_changed[u])
    );
  end

  // ----------------------------------------------------------------------------
  // Syndrome and stopping rule
  // ----------------------------------------------------------------------------
  syndrome u_syndrome (
    .clk            (clk_core),
    .reset          (reset_core),
    .codeword_start (codeword_start),
    .max_iter       (codeword_max_iter),
    .layer          (layer),
    .list_valid     (list_valid),
    .list_cnu       (list_cnu),
    .list_edge      (list_edge),
    .list_symbol    (list_symbol),
    .check_done     (check_done),
    .new_valid      (new_valid),
    .hd_changed     (hd_changed),
    .layer_check    (layer_check),
    .stop           (stop),
    .converged      (converged),
    .iterations     (iterations)
  );

  // ----------------------------------------------------------------------------
  // Hard decisions and output
  // ----------------------------------------------------------------------------
  logic        ram_free;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_data;
  logic        out_idle;
  logic        frame_ready;
  logic [7:0]  frame_status;
  logic        out_active;

  hd_dump u_hd_dump (
    .clk            (clk_output),
    .reset          (reset_core),
    .request        (dump_request),
    .request_error  (dump_error),
    .request_status (dump_status),
    .idle           (dump_idle),
    .reading        (dump_reading),
    .banks_free     (dump_banks_free),
    .bank_read      (dump_read),
    .bank_address   (dump_address),
    .bank_data      (bank_read_data),
    .ram_free       (ram_free),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_data       (ram_data),
    .out_idle       (out_idle),
    .frame_ready    (frame_ready),
    .frame_status   (frame_status)
  );

  dec_out u_dec_out (
    .clk             (clk_output),
    .reset           (reset_core),
    .frame_ready     (frame_ready),
    .frame_status    (frame_status),
    .idle            (out_idle),
    .ram_free        (ram_free),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_data        (ram_data),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .dec_status      (dec_status),
    .dec_ready       (dec_ready),
    .sending         (sending),
    .frame_out_event (frame_out_event),
    .out_active      (out_active)
  );

  // ----------------------------------------------------------------------------
  // Gate activity
  // ----------------------------------------------------------------------------
  assign gate_active[GATE_SOFT]      = soft_active;
  assign gate_active[GATE_INTRINSIC] = fill_start | fill_busy | fill_done;
  assign gate_active[GATE_BANKS]     = bank_active | fill_busy | dump_reading;
  assign gate_active[GATE_CMSG]      = cmsg_active;
  assign gate_active[GATE_OUTPUT]    = dump_request | ~dump_idle | dump_banks_free | out_active;

endmodule
