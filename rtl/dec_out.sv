// ==============================================================================
// dec_out.sv : hard-decision macro and output stream
// ==============================================================================

module dec_out (
  input  logic        clk,
  input  logic        reset,

  // frame from hd_dump
  input  logic        frame_ready,
  input  logic [7:0]  frame_status,
  output logic        idle,
  output logic        ram_free,

  // writes from hd_dump
  input  logic        ram_write,
  input  logic [6:0]  ram_address,
  input  logic [63:0] ram_data,

  // stream
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic [7:0]  dec_status,
  input  logic        dec_ready,

  // status and activity
  output logic        sending,
  output logic        frame_out_event,
  output logic        out_active
);

  localparam int BEATS = 90;
  localparam int DEPTH = 2;

  logic        busy;
  logic        error;
  logic [6:0]  fetch_count;
  logic        issue;
  logic [1:0]  issue_q;
  logic [2:0]  occupancy;
  logic        pop;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  // ----------------------------------------------------------------------------
  // Output queue: entry 0 drives the ports
  // ----------------------------------------------------------------------------
  // A word holds its place from the read until it leaves the head, four
  // cycles at least, so two entries give one beat every two cycles.
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0][63:0] entry_data;

  // dec_ready goes straight to the head register: a registered ready would
  // repeat or drop a beat
  assign pop = entry_valid[0] & dec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        logic shifted_valid;
        logic below_valid;
        shifted_valid = pop ? (k + 1 < DEPTH && entry_valid[k + 1]) : entry_valid[k];
        below_valid   = (k == 0) || (pop ? entry_valid[k] : entry_valid[k - 1]);
        entry_valid[k] <= shifted_valid | (push & ~shifted_valid & below_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      logic shifted_valid;
      logic below_valid;
      shifted_valid = pop ? (k + 1 < DEPTH && entry_valid[k + 1]) : entry_valid[k];
      below_valid   = (k == 0) || (pop ? entry_valid[k] : entry_valid[k - 1]);
      if (push && !shifted_valid && below_valid) begin
        entry_data[k] <= push_data;
        entry_last[k] <= push_last;
      end else if (pop && k + 1 < DEPTH) begin
        entry_data[k] <= entry_data[(k + 1) % DEPTH];
        entry_last[k] <= entry_last[(k + 1) % DEPTH];
      end
    end
  end

  assign dec_valid = entry_valid[0] & ~reset;
  assign dec_data  = entry_data[0];
  assign dec_last  = entry_valid[0] & entry_last[0];

  // ----------------------------------------------------------------------------
  // Frame
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      busy            <= 1'b0;
      error           <= 1'b0;
      dec_status      <= 8'd0;
      frame_out_event <= 1'b0;
    end else begin
      frame_out_event <= pop & entry_last[0];
      if (frame_ready) begin
        busy       <= 1'b1;
        error      <= frame_status[1];
        dec_status <= frame_status;
      end else if (pop && entry_last[0]) begin
        busy <= 1'b0;
      end
    end
  end

  assign idle     = ~busy;
  assign ram_free = ~busy | error | (fetch_count == 7'(BEATS));
  assign sending  = busy;

  // ----------------------------------------------------------------------------
  // Macro port: writes from hd_dump, reads for the queue
  // ----------------------------------------------------------------------------
  logic        enable_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic [1:0]  last_q;

  always_comb begin
    occupancy = 3'(issue_q[0]) + 3'(issue_q[1]);
    for (int k = 0; k < DEPTH; k++) begin
      occupancy = occupancy + 3'(entry_valid[k]);
    end
  end
  assign issue     = busy && fetch_count != 7'(BEATS) && occupancy < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_count <= 7'd0;
      issue_q     <= 2'b00;
      enable_q    <= 1'b0;
      write_q     <= 1'b0;
    end else begin
      if (frame_ready) begin
        fetch_count <= 7'd0;
      end else if (issue) begin
        fetch_count <= fetch_count + 7'd1;
      end
      issue_q  <= {issue_q[0], issue};
      enable_q <= ram_write | (issue & ~error);
      write_q  <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= ram_write ? ram_address : fetch_count;
    write_data_q <= ram_data;
    last_q       <= {last_q[0], issue && fetch_count == 7'(BEATS - 1)};
  end

  sram_128x64 u_hd_ram (
    .clk          (clk),
    .chip_enable  (enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (write_data_q),
    .read_data    (macro_data)
  );

  assign push      = issue_q[1];
  assign push_data = error ? 64'd0 : macro_data;
  assign push_last = last_q[1];

  assign out_active = busy | frame_ready | ram_write | enable_q | (|issue_q);

endmodule
