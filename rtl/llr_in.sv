// ==============================================================================
// llr_in.sv : soft-input stream, framing and two soft-input slots
// ==============================================================================

module llr_in (
  input  logic         clk,
  input  logic         clk_soft,
  input  logic         reset,

  // stream
  input  logic         llr_valid,
  input  logic [63:0]  llr_data,
  input  logic         llr_last,
  output logic         llr_ready,

  // slot at the read pointer
  output logic         frame_available,
  output logic         frame_error,
  input  logic         frame_release,

  // soft reads, one cycle ahead of the macros
  input  logic         read_enable,
  input  logic [7:0]   read_address_even,
  input  logic [7:0]   read_address_odd,
  input  logic [3:0]   read_start,
  output logic [23:0]  read_field,

  // status and activity
  output logic         soft_active,
  output logic         frame_in_event,
  output logic         framing_error_event,
  output logic [1:0]   frames_held
);

  localparam int FRAME_BEATS = 360;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  logic        valid_q;
  logic [63:0] data_q;
  logic        last_q;
  logic        ready_q;
  logic        ready_seen;
  logic        beat_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q    <= llr_valid;
      ready_seen <= llr_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= llr_data;
    last_q <= llr_last;
  end

  assign llr_ready = ready_q & ~reset;
  assign beat_in   = valid_q & ready_seen;

  // ----------------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------------
  // A beat taken while both slots are full waits in the write data register
  // (held) until a slot is released, and ready stays low meanwhile.
  logic [1:0] slot_full;
  logic [1:0] slot_error;
  logic       load_slot;
  logic       read_slot;
  logic [8:0] beat_count;
  logic       held;
  logic       held_last;
  logic       slot_free;
  logic       beat_go;
  logic       beat_last;
  logic       frame_end;
  logic       frame_good;
  logic       store;
  logic [1:0] slot_full_next;
  logic       held_next;

  assign slot_free  = ~slot_full[load_slot];
  assign beat_go    = slot_free & (held | beat_in);
  assign beat_last  = held ? held_last : last_q;
  assign frame_end  = beat_go & beat_last;
  assign frame_good = beat_count == 9'(FRAME_BEATS - 1);
  assign store      = beat_go & (beat_count < 9'(FRAME_BEATS));
  assign held_next  = ~beat_go & (held | beat_in);

  always_comb begin
    slot_full_next = slot_full;
    if (frame_release) begin
      slot_full_next[read_slot] = 1'b0;
    end
    if (frame_end) begin
      slot_full_next[load_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full           <= 2'b00;
      slot_error          <= 2'b00;
      load_slot           <= 1'b0;
      read_slot           <= 1'b0;
      beat_count          <= 9'd0;
      held                <= 1'b0;
      held_last           <= 1'b0;
      ready_q             <= 1'b0;
      frame_in_event      <= 1'b0;
      framing_error_event <= 1'b0;
    end else begin
      slot_full           <= slot_full_next;
      frame_in_event      <= frame_end;
      framing_error_event <= frame_end & ~frame_good;

      if (frame_release) begin
        read_slot <= ~read_slot;
      end

      if (frame_end) begin
        slot_error[load_slot] <= ~frame_good;
        load_slot             <= ~load_slot;
        beat_count            <= 9'd0;
      end else if (beat_go && beat_count != 9'(FRAME_BEATS)) begin
        beat_count <= beat_count + 9'd1;
      end

      held <= held_next;
      if (!held) begin
        held_last <= last_q;
      end

      // Ready needs an empty hold and a free slot for the next beat. A beat
      // already on its way then finds a place, in the slot or, after a frame
      // end into a full slot, in the hold.
      ready_q <= ~held_next & ~slot_full_next[load_slot ^ frame_end];
    end
  end

  assign frame_available = slot_full[read_slot];
  assign frame_error     = slot_error[read_slot];
  assign frames_held     = {1'b0, slot_full[0]} + {1'b0, slot_full[1]};

  // ----------------------------------------------------------------------------
  // Slot macros: word n of slot s in macro 2s + (n mod 2) at n / 2
  // ----------------------------------------------------------------------------
  logic              take_beat;
  logic [3:0]        enable_q;
  logic [3:0]        write_q;
  logic [3:0][7:0]   address_q;
  logic [63:0]       write_data_q;
  logic [3:0][63:0]  macro_data;
  logic              read_q;
  logic              read_data_q;
  logic              read_slot_q;

  assign take_beat = beat_in & ~held;

  // The 24-bit field starts at nibble pair read_start of the 32-nibble ring,
  // so it touches the even word for pairs 0 to 7 and 14 to 15 (those wrap)
  // and the odd word for pairs 6 to 15.
  logic [1:0] read_words;

  assign read_words[0] = read_start <= 4'd7 || read_start >= 4'd14;
  assign read_words[1] = read_start >= 4'd6;

  always_ff @(posedge clk_soft) begin
    if (take_beat) begin
      write_data_q <= data_q;
    end
  end

  always_ff @(posedge clk_soft) begin
    if (reset) begin
      enable_q    <= 4'b0000;
      write_q     <= 4'b0000;
      read_q      <= 1'b0;
      read_data_q <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        logic write_hit;
        logic read_hit;
        write_hit   = store && (m / 2 == int'(load_slot)) && (m % 2 == int'(beat_count[0]));
        read_hit    = read_enable && (m / 2 == int'(read_slot)) && read_words[m % 2];
        enable_q[m] <= write_hit | read_hit;
        write_q[m]  <= write_hit;
      end
      read_q      <= read_enable;
      read_data_q <= read_q;
    end
  end

  always_ff @(posedge clk_soft) begin
    for (int m = 0; m < 4; m++) begin
      if (m / 2 != int'(read_slot) || !read_enable) begin
        address_q[m] <= beat_count[8:1];
      end else if (m % 2 == 0) begin
        address_q[m] <= read_address_even;
      end else begin
        address_q[m] <= read_address_odd;
      end
    end
    read_slot_q <= read_slot;
  end

  sram_256x64 u_soft_ram_0 (
    .clk          (clk_soft),
    .chip_enable  (enable_q[0]),
    .write_enable (write_q[0]),
    .address      (address_q[0]),
    .write_data   (write_data_q),
    .read_data    (macro_data[0])
  );

  sram_256x64 u_soft_ram_1 (
    .clk          (clk_soft),
    .chip_enable  (enable_q[1]),
    .write_enable (write_q[1]),
    .address      (address_q[1]),
    .write_data   (write_data_q),
    .read_data    (macro_data[1])
  );

  sram_256x64 u_soft_ram_2 (
    .clk          (clk_soft),
    .chip_enable  (enable_q[2]),
    .write_enable (write_q[2]),
    .address      (address_q[2]),
    .write_data   (write_data_q),
    .read_data    (macro_data[2])
  );

  sram_256x64 u_soft_ram_3 (
    .clk          (clk_soft),
    .chip_enable  (enable_q[3]),
    .write_enable (write_q[3]),
    .address      (address_q[3]),
    .write_data   (write_data_q),
    .read_data    (macro_data[3])
  );

  // ----------------------------------------------------------------------------
  // Read data: six nibbles of the ring {odd word, even word}
  // ----------------------------------------------------------------------------
  // read_start is the nibble pair in the ring where the symbol begins, in
  // the odd word for an odd word index; the field may wrap into the even word.
  logic [3:0]   start_q;
  logic [3:0]   start_d;
  logic         read_slot_d;
  logic [127:0] ring;

  always_ff @(posedge clk_soft) begin
    start_q     <= read_start;
    start_d     <= start_q;
    read_slot_d <= read_slot_q;
  end

  assign ring = read_slot_d ? {macro_data[3], macro_data[2]} : {macro_data[1], macro_data[0]};

  always_ff @(posedge clk_soft) begin
    for (int k = 0; k < 6; k++) begin
      logic [4:0] nibble;
      nibble                 = {start_d, 1'b0} + 5'(k);
      read_field[4 * k +: 4] <= ring[4 * nibble +: 4];
    end
  end

  assign soft_active = beat_in | beat_go | (|enable_q) | read_enable | read_q | read_data_q;

endmodule
