// ==============================================================================
// idle_clock_tb.sv : registers that take a clock edge while idle
// ==============================================================================

`timescale 1ns/1ps

module idle_clock_tb;

  // clk_core at 833 ps and clk_cfg at 4 ns, with the edges of clk_cfg offset
  // from those of clk_core
  localparam realtime CORE_HIGH  = 0.416ns;
  localparam realtime CORE_LOW   = 0.417ns;
  localparam realtime CORE_DRIVE = 0.208ns;
  localparam realtime CFG_HALF   = 2ns;
  localparam realtime CFG_PHASE  = 1.379ns;
  localparam realtime CFG_DRIVE  = 1ns;

  // Eight clk_cfg cycles (32 ns, 38 clk_core cycles) are twice the minimum
  // of either reset.
  localparam int CFG_RESET_CYCLES  = 8;
  localparam int SETTLE_CFG_CYCLES = 4;
  localparam int CFG_TIMEOUT       = 200;

  localparam int HOLD_CYCLES   = 3;
  localparam int WINDOW_CYCLES = 1000;
  localparam int LIMIT_PERCENT = 10;
  localparam int GROUPS_SHOWN  = 20;
  localparam int REPORTS       = 10;

  localparam realtime WATCHDOG = 20us;

  localparam logic [7:0] REG_MAX_ITER = 8'h02;
  localparam logic [7:0] REG_OFFSET_V = 8'h03;
  localparam logic [7:0] REG_OFFSET_C = 8'h04;

  // ----------------------------------------------------------------------------
  // Block in functional mode
  // ----------------------------------------------------------------------------
  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [7:0]  cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;

  wire         llr_ready;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire         dec_last;
  wire  [7:0]  dec_status;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [16:0] scan_out;

  initial forever begin
    #(CORE_LOW)  clk_core = 1'b1;
    #(CORE_HIGH) clk_core = 1'b0;
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_HALF) clk_cfg = 1'b0;
      #(CFG_HALF);
    end
  end

  ldpc_dec dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_data   (64'd0),
    .llr_last   (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clock edges
  // ----------------------------------------------------------------------------
  // Edges are counted on the net at each clock pin, not at the pin, because
  // probes bound into the cells slowed the run about 70 times. Without delays
  // the net and its pins carry the same signal.
  bit counting;

  idle_clock_nets nets ();

  string instance_names[$];
  bit    is_macro      [$];
  int    counter       [$];

  function automatic void stop(string message);
    $error("IDLE CLOCK FAIL: %s", message);
    $finish;
  endfunction

  function automatic void read_pins(string path);
    int    file;
    string kind;
    int    index;
    string name;

    file = $fopen(path, "r");
    if (file == 0) stop($sformatf("can't open %s", path));
    while ($fscanf(file, "%s %d %s\n", kind, index, name) == 3) begin
      if (!(kind inside {"R", "M"}) || index < -1 || index >= nets.NETS)
        stop($sformatf("bad line in %s: %s %0d %s", path, kind, index, name));
      instance_names.push_back(name);
      is_macro.push_back(kind == "M");
      counter.push_back(index);
    end
    $fclose(file);
  endfunction

  function automatic int edges_at(int entry);
    return counter[entry] < 0 ? 0 : nets.edges[counter[entry]];
  endfunction

  function automatic int unknown_at(int entry);
    return counter[entry] < 0 ? 0 : nets.unknown[counter[entry]];
  endfunction

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------
  task automatic core_tick();
    @(posedge clk_core);
    #(CORE_DRIVE);
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(CFG_DRIVE);
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;

    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    do begin
      cfg_tick();
      if (++waited > CFG_TIMEOUT) stop($sformatf("no cfg_ack for the access to %02h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;

    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    waited    = 0;
    do begin
      cfg_tick();
      if (++waited > CFG_TIMEOUT) stop($sformatf("cfg_ack stays 1 after the access to %02h", address));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic configure(logic [7:0] address, logic [31:0] value);
    logic [31:0] read_data;

    cfg_access(1'b1, address, value, read_data);
    cfg_access(1'b0, address, '0, read_data);
    if (read_data !== value)
      stop($sformatf("register %02h reads %h after a write of %h", address, read_data, value));
  endtask

  // ----------------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------------
  int levels = 2;

  // The instance name less its last part, cut after the given number of levels
  function automatic string group_of(string name);
    int dots     = 0;
    int cut      = -1;
    int last_dot = -1;

    for (int index = 0; index < name.len(); index++)
      if (name[index] == ".") begin
        last_dot = index;
        if (++dots == levels) cut = index;
      end
    if (last_dot < 0) return "(top)";
    if (cut < 0 || cut > last_dot) cut = last_dot;
    return name.substr(0, cut - 1);
  endfunction

  function automatic void report(int expected_registers, int expected_macros);
    int    registers      = 0;
    int    macros         = 0;
    int    clocked        = 0;
    int    macros_clocked = 0;
    int    unknown_pins   = 0;
    int    constant_pins  = 0;
    int    busiest        = 0;
    int    group_registers[string];
    int    group_clocked  [string];
    int    group_edges    [string];
    bit    shown          [string];
    string group;
    real   share;

    foreach (instance_names[index]) begin
      if (counter[index] < 0) constant_pins++;
      if (is_macro[index]) begin
        macros++;
        if (edges_at(index) > 0) macros_clocked++;
      end else begin
        registers++;
        group = group_of(instance_names[index]);
        group_registers[group]++;
        if (edges_at(index) > 0) begin
          clocked++;
          group_clocked[group]++;
          group_edges[group] += edges_at(index);
          if (edges_at(index) > busiest) busiest = edges_at(index);
        end
      end
      if (unknown_at(index) > 0) begin
        unknown_pins++;
        if (unknown_pins <= REPORTS)
          $display("unknown clock pin: %s (%0d changes)", instance_names[index], unknown_at(index));
      end
    end

    share = registers == 0 ? 0.0 : 100.0 * clocked / registers;
    $display("registers                 %8d", registers);
    $display("registers clocked         %8d", clocked);
    $display("share                     %8.2f %%  (limit %0d %%)", share, LIMIT_PERCENT);
    $display("most edges at a register  %8d  in %0d core cycles", busiest, WINDOW_CYCLES);
    $display("clock pins unknown        %8d", unknown_pins);
    $display("clock pins tied           %8d", constant_pins);

    $display("");
    $display("largest groups of clocked registers, %0d levels", levels);
    $display("  %-48s %8s %8s %10s", "group", "clocked", "of", "edges");
    for (int rank = 0; rank < GROUPS_SHOWN; rank++) begin
      string best = "";
      int    most = 0;

      foreach (group_clocked[name])
        if (!shown.exists(name) && group_clocked[name] > most) begin
          best = name;
          most = group_clocked[name];
        end
      if (most == 0) break;
      shown[best] = 1'b1;
      $display("  %-48s %8d %8d %10d", best, most, group_registers[best], group_edges[best]);
    end

    $display("");
    $display("SRAM macros clocked       %8d  of %0d", macros_clocked, macros);
    foreach (instance_names[index])
      if (is_macro[index] && edges_at(index) > 0)
        $display("  %-48s %8d edges", instance_names[index], edges_at(index));
    $display("");

    if (expected_registers <= 0)
      stop("the netlist holds no registers");
    else if (registers != expected_registers || macros != expected_macros)
      stop($sformatf("the pin table gives %0d registers and %0d macros, against %0d and %0d in the netlist",
                     registers, macros, expected_registers, expected_macros));
    else if (unknown_pins > 0)
      stop($sformatf("%0d clock pins unknown in the window", unknown_pins));
    else if (clocked * 100 > registers * LIMIT_PERCENT)
      stop($sformatf("%0d of %0d registers (%0.2f %%) took a clock edge in %0d idle core cycles, limit %0d %%",
                     clocked, registers, share, WINDOW_CYCLES, LIMIT_PERCENT));
    else
      $display("IDLE CLOCK PASS: %0d of %0d registers (%0.2f %%) took a clock edge in %0d idle core cycles, limit %0d %%",
               clocked, registers, share, WINDOW_CYCLES, LIMIT_PERCENT);
  endfunction

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  initial begin : main
    string path;
    int    expected_registers;
    int    expected_macros;

    $timeformat(-9, 3, " ns", 11);
    if (!$value$plusargs("pins=%s", path)) stop("no +pins=FILE");
    if (!$value$plusargs("registers=%d", expected_registers)) stop("no +registers=N");
    if (!$value$plusargs("macros=%d", expected_macros)) stop("no +macros=N");
    void'($value$plusargs("levels=%d", levels));
    read_pins(path);

    repeat (CFG_RESET_CYCLES) cfg_tick();
    rst_cfg_n = 1'b1;
    core_tick();
    rst_core_n = 1'b1;
    repeat (SETTLE_CFG_CYCLES) cfg_tick();
    $display("%t resets released", $realtime);

    configure(REG_MAX_ITER, 32'd10);
    configure(REG_OFFSET_V, 32'd16);
    configure(REG_OFFSET_C, 32'd0);
    $display("%t MAX_ITER 10, OFFSET_V 16 and OFFSET_C 0 written and read back", $realtime);

    // The window opens and closes by a nonblocking update, so that a clock
    // edge in the same time step falls on the same side of it in any order.
    repeat (HOLD_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    counting <= 1'b1;
    $display("%t counting %0d core cycles", $realtime, WINDOW_CYCLES);
    repeat (WINDOW_CYCLES) @(posedge clk_core);
    counting <= 1'b0;
    @(negedge clk_core);
    $display("%t window closed", $realtime);

    report(expected_registers, expected_macros);
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG);
    stop("timed out");
  end

endmodule
