`timescale 1ps/1ps
// One SDRAM channel: two x16 256 Mb devices side by side as a 32-bit part.
//
// Commands are checked against the -7E CL3 timing of the specification and
// against the project's own rules (whole 18-word slot writes, full-page
// bursts ended by BURST TERMINATE or the next READ or WRITE). Storage is a
// fixed open-addressing table, because Icarus has no associative arrays.
// Retention is tracked per bank row and only AUTO REFRESH restores a row,
// which is all the device guarantees. The history before the first refresh
// is taken as a steady pass at the design's refresh interval, so a pause
// longer than the slack of that pass loses data even in a short run.
module sdram_device #(
  parameter int CHANNEL = 0,
  parameter int LOG_CAPACITY = 18
) (
  input  wire        clk,
  input  wire        cke,
  input  wire [12:0] a,
  input  wire [1:0]  ba,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  inout  wire [31:0] dq,
  input  wire        refresh_waiver
);

  import tb_pkg::*;

  // device timing, ps
  localparam longint T_RCD     = 15000;
  localparam longint T_RP      = 15000;
  localparam longint T_RC      = 60000;
  localparam longint T_RAS     = 37000;
  localparam longint T_RAS_MAX = 120000000;
  localparam longint T_RRD     = 14000;
  localparam longint T_RFC     = 60000;
  localparam longint T_IS      = 1500;
  localparam longint T_IH      = 800;
  localparam longint T_AC      = 5400;
  localparam longint T_OH      = 2700;
  localparam longint T_HZ      = 5400;
  localparam int     CL        = 3;
  localparam int     T_WR_CYCLES  = 2;
  localparam int     T_MRD_CYCLES = 2;
  localparam longint T_POWER_UP   = 200000000;
  localparam longint T_RETENTION  = 64'd64000000000;
  localparam longint T_REFI       = 7812500;

  // design refresh interval and the slot rules
  localparam longint T_REFRESH_DESIGN = 7000000;
  localparam longint T_AVERAGE_SLACK  = 1000000;
  localparam int     AVERAGE_WINDOW   = 64;
  localparam int     SLOT_WORDS       = 18;
  localparam int     SLOTS_PER_PAGE   = 28;

  localparam int ROWS = 8192;
  localparam int CAPACITY = 1 << LOG_CAPACITY;

  // Board round trip added to read data, from the clock pin of the FPGA
  // to the device and back to the capture register; +sdram_round_trip_ps
  // overrides the middle of the assumed range.
  longint round_trip;
  initial if (!$value$plusargs("sdram_round_trip_ps=%d", round_trip)) round_trip = 6200;

  bit trace;
  initial trace = $test$plusargs("sdram_trace");

  // error reports, at most a few printed per check
  int reported [0:31];

  function automatic void violation(input int check, input string message);
    if (reported[check] < 5)
      tb_error($sformatf("sdram%0d: %s", CHANNEL, message));
    else
      tb_error_quiet();
    reported[check]++;
  endfunction

  initial for (int k = 0; k < 32; k++) reported[k] = 0;

  // storage
  logic [24:0] key_store [0:CAPACITY-1];
  logic [39:0] value_store [0:CAPACITY-1];
  int stored;

  initial begin
    for (int k = 0; k < CAPACITY; k++) key_store[k] = 25'd0;
    stored = 0;
  end

  function automatic int slot_of(input logic [23:0] key);
    logic [31:0] mixed;
    mixed = {8'd0, key} * 32'h9E3779B1;
    return int'(mixed >> (32 - LOG_CAPACITY));
  endfunction

  function automatic int find(input logic [23:0] key, input bit create);
    int index;
    index = slot_of(key);
    for (int probe = 0; probe < CAPACITY; probe++) begin
      if (!key_store[index][24]) begin
        if (!create) return -1;
        if (stored >= CAPACITY - CAPACITY / 8) begin
          violation(0, "model storage is full, raise LOG_CAPACITY");
          return -1;
        end
        key_store[index] = {1'b1, key};
        stored++;
        return index;
      end
      if (key_store[index][23:0] == key) return index;
      index = (index + 1) % CAPACITY;
    end
    return -1;
  endfunction

  // $time is unsigned, and the assumed history lies before time zero
  function automatic longint now();
    return longint'($time);
  endfunction

  // retention per bank row
  longint restored [0:4*ROWS-1];
  logic [7:0] generation [0:4*ROWS-1];
  bit has_data [0:4*ROWS-1];

  initial for (int k = 0; k < 4 * ROWS; k++) begin
    restored[k] = 0;
    generation[k] = 8'd0;
    has_data[k] = 0;
  end

  function automatic void check_row(input int bank, input int row, input bit refreshing);
    int index;
    index = bank * ROWS + row;
    if (now() - restored[index] > T_RETENTION && has_data[index]) begin
      violation(1, $sformatf("bank %0d row %0d not refreshed for %0d us, contents lost",
                             bank, row, (now() - restored[index]) / 1000000));
      generation[index] = generation[index] + 8'd1;
      has_data[index] = 0;
    end
    if (refreshing) restored[index] = now();
  endfunction

  function automatic logic [31:0] read_word(input int bank, input int row, input int column);
    int index;
    logic [23:0] key;
    key = {2'(bank), 13'(row), 9'(column)};
    index = find(key, 0);
    if (index < 0 || value_store[index][39:32] != generation[bank * ROWS + row])
      return 32'hDEADBEEF ^ {8'd0, key};
    return value_store[index][31:0];
  endfunction

  function automatic void write_word(input int bank, input int row, input int column,
                                     input logic [31:0] data);
    int index;
    index = find({2'(bank), 13'(row), 9'(column)}, 1);
    if (index >= 0) value_store[index] = {generation[bank * ROWS + row], data};
    has_data[bank * ROWS + row] = 1;
  endfunction

  // bank state
  bit     bank_active [0:3];
  int     bank_row [0:3];
  longint activated [0:3];
  longint precharged [0:3];
  longint last_write_cycle [0:3];
  bit     open_too_long [0:3];
  bit     cke_was_high;
  longint last_activate;
  longint last_refresh;
  longint mode_cycle;
  longint cycle;
  longint first_clock;
  logic [12:0] mode;

  // init sequence
  bit init_precharged, mode_set, early_command_seen;
  int init_refreshes;

  // for the testbench's check of a board reset
  int     mode_loads;
  longint precharge_all_at;

  // Set by the testbench around a loss of the SDRAM PLL lock, when the
  // clock enable may fall inside a burst or with a bank open. The burst is
  // then suspended, and a write burst that resumes takes whatever is on DQ.
  bit     cut_allowed;
  longint cut_at;
  longint last_read_at;
  longint cke_rise_cycle;
  longint first_command_cycle;
  logic [2:0] first_command;
  bit     first_command_all;

  // bursts
  typedef enum int {BURST_NONE, BURST_READ, BURST_WRITE} burst_kind_t;
  burst_kind_t burst;
  int burst_bank, burst_row, burst_column, burst_words;
  longint slot_reads;

  // read pipeline, one entry per clock, CL entries deep in use
  bit          pipe_valid [0:7];
  logic [31:0] pipe_data [0:7];
  longint      last_read_data_cycle;

  // refresh bookkeeping
  int     refresh_row;
  bit     refreshed_once;
  longint refresh_times [0:AVERAGE_WINDOW-1];
  int     refresh_run;
  bit     waiver_seen;

  // pins
  logic [31:0] dq_value;
  logic        dq_drive;
  assign dq = dq_drive ? dq_value : 32'bz;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      bank_row[b] = 0;
      activated[b] = -T_RAS_MAX;
      precharged[b] = -T_RP;
      last_write_cycle[b] = -100;
      open_too_long[b] = 0;
    end
    cke_was_high = 0;
    cut_allowed = 0;
    cut_at = -1;
    last_read_at = -1;
    cke_rise_cycle = -1;
    first_command_cycle = -1;
    first_command = 3'b111;
    first_command_all = 0;
    for (int k = 0; k < 8; k++) pipe_valid[k] = 0;
    last_activate = -T_RC;
    last_refresh = -T_RFC;
    mode_cycle = -100;
    cycle = 0;
    first_clock = -1;
    init_precharged = 0;
    mode_set = 0;
    early_command_seen = 0;
    init_refreshes = 0;
    mode_loads = 0;
    precharge_all_at = -1;
    burst = BURST_NONE;
    slot_reads = 0;
    last_read_data_cycle = -100;
    refresh_row = 0;
    refreshed_once = 0;
    refresh_run = 0;
    waiver_seen = 0;
    dq_value = 32'd0;
    dq_drive = 0;
  end

  always @(posedge refresh_waiver) waiver_seen = 1;

  // setup and hold at the pins
  longint last_rise, last_command_change, last_dq_change;
  bit     capture_edge;

  initial begin
    last_rise = -1;
    last_command_change = 0;
    last_dq_change = 0;
    capture_edge = 0;
  end

  // The reset of a lock loss takes the pins to NOP at once, whatever the
  // clock is doing.
  function automatic void begin_cut();
    cut_allowed = 1;
    cut_at = $time;
  endfunction

  function automatic void end_cut();
    cut_allowed = 0;
  endfunction

  function automatic bit in_cut();
    return cut_allowed && ($time == cut_at || cke !== 1'b1);
  endfunction

  always @(a or ba or ras_n or cas_n or we_n or cke) begin
    if (last_rise >= 0 && $time - last_rise < T_IH && !in_cut())
      violation(2, $sformatf("command or address changed %0d ps after the clock (tIH)", $time - last_rise));
    last_command_change = $time;
  end

  always @(dq) begin
    if (!dq_drive) begin
      if (capture_edge && $time - last_rise < T_IH && !in_cut())
        violation(3, $sformatf("write data changed %0d ps after the clock (tIH)", $time - last_rise));
      last_dq_change = $time;
    end
  end

  // commands
  localparam logic [2:0] CMD_LOAD_MODE = 3'b000;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;
  localparam logic [2:0] CMD_NOP       = 3'b111;

  function automatic bit all_idle();
    return !bank_active[0] && !bank_active[1] && !bank_active[2] && !bank_active[3];
  endfunction

  function automatic void check_precharge_time(input string what);
    for (int b = 0; b < 4; b++)
      if ($time - precharged[b] < T_RP)
        violation(4, $sformatf("%s %0d ps after PRECHARGE of bank %0d (tRP)", what, $time - precharged[b], b));
    if ($time - last_refresh < T_RFC)
      violation(5, $sformatf("%s %0d ps after AUTO REFRESH (tRFC)", what, $time - last_refresh));
    if (cycle - mode_cycle < T_MRD_CYCLES)
      violation(6, $sformatf("%s %0d cycles after LOAD MODE (tMRD)", what, cycle - mode_cycle));
  endfunction

  function automatic void end_burst(input string why);
    if (burst == BURST_WRITE && burst_words < SLOT_WORDS)
      violation(7, $sformatf("write burst of %0d words ended by %s, a slot is %0d", burst_words, why, SLOT_WORDS));
    burst = BURST_NONE;
  endfunction

  function automatic void precharge_bank(input int b);
    if (bank_active[b]) begin
      if ($time - activated[b] < T_RAS)
        violation(8, $sformatf("PRECHARGE of bank %0d %0d ps after ACTIVE (tRAS)", b, $time - activated[b]));
      if ($time - activated[b] > T_RAS_MAX && !open_too_long[b])
        violation(8, $sformatf("bank %0d open for %0d ns (tRAS max)", b, ($time - activated[b]) / 1000));
      if (cycle - last_write_cycle[b] < T_WR_CYCLES)
        violation(9, $sformatf("PRECHARGE of bank %0d %0d cycles after write data (tWR)", b, cycle - last_write_cycle[b]));
      if (burst != BURST_NONE && burst_bank == b) end_burst("PRECHARGE");
    end
    bank_active[b] = 0;
    precharged[b] = $time;
  endfunction

  // Rows are assumed refreshed in a steady pass at the design interval
  // before the first refresh we see.
  function automatic void first_refresh();
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < 4; b++)
        restored[b * ROWS + r] = now() - longint'(ROWS - r) * T_REFRESH_DESIGN;
    refreshed_once = 1;
  endfunction

  function automatic void refresh();
    longint gap;
    if (!refreshed_once) first_refresh();
    for (int b = 0; b < 4; b++) check_row(b, refresh_row, 1);
    refresh_row = (refresh_row + 1) % ROWS;

    if (mode_set && refresh_run > 0) begin
      gap = $time - last_refresh;
      if (gap > 2 * T_REFI && !waiver_seen)
        violation(10, $sformatf("no AUTO REFRESH for %0d ns", gap / 1000));
    end
    if (waiver_seen || !mode_set) refresh_run = 0;
    refresh_run++;
    if (refresh_run > AVERAGE_WINDOW) begin
      gap = $time - refresh_times[refresh_run % AVERAGE_WINDOW];
      if (gap > AVERAGE_WINDOW * T_REFRESH_DESIGN + T_AVERAGE_SLACK)
        violation(11, $sformatf("average refresh interval %0d ns over %0d refreshes",
                                gap / AVERAGE_WINDOW / 1000, AVERAGE_WINDOW));
    end
    refresh_times[refresh_run % AVERAGE_WINDOW] = $time;
    waiver_seen = refresh_waiver;
    last_refresh = $time;
  endfunction

  // The data sheet reserves the mode bits above M9, and BA0 and BA1 with
  // them, to be programmed 0.
  function automatic void load_mode(input logic [1:0] bank);
    if (bank != 2'd0)        violation(31, $sformatf("LOAD MODE with bank address %0d, 0 expected", bank));
    if (mode[12:10] != 3'd0) violation(31, $sformatf("LOAD MODE with A[12:10] %b, reserved bits must be 0", mode[12:10]));
    if (mode[2:0] != 3'b111) violation(12, $sformatf("mode burst length %b, full page expected", mode[2:0]));
    if (mode[3])             violation(12, "mode burst type interleaved, sequential expected");
    if (mode[6:4] != 3'd3)   violation(12, $sformatf("mode CAS latency %0d, 3 expected", mode[6:4]));
    if (mode[8:7] != 2'd0)   violation(12, "mode operating mode not standard");
    if (mode[9])             violation(12, "mode single-location write, burst write expected");
  endfunction

  function automatic void command(input logic [2:0] code);
    int b;
    b = int'(ba);

    if (code != CMD_NOP && first_clock >= 0 && $time - first_clock < T_POWER_UP && !early_command_seen) begin
      violation(13, $sformatf("command %b %0d ns after the clock started, 200 us of NOP first", code, ($time - first_clock) / 1000));
      early_command_seen = 1;
    end
    if (code != CMD_NOP && code != CMD_TERMINATE && ($isunknown(a) || $isunknown(ba)))
      violation(14, $sformatf("command %b with unknown address", code));

    case (code)
      CMD_ACTIVE: begin
        if (!mode_set) violation(15, "ACTIVE before the init sequence finished");
        if (bank_active[b]) violation(16, $sformatf("ACTIVE to open bank %0d", b));
        if ($time - precharged[b] < T_RP)
          violation(4, $sformatf("ACTIVE bank %0d %0d ps after PRECHARGE (tRP)", b, $time - precharged[b]));
        if ($time - activated[b] < T_RC)
          violation(17, $sformatf("ACTIVE bank %0d %0d ps after the last ACTIVE (tRC)", b, $time - activated[b]));
        if ($time - last_activate < T_RRD)
          violation(18, $sformatf("ACTIVE %0d ps after ACTIVE of another bank (tRRD)", $time - last_activate));
        if ($time - last_refresh < T_RFC)
          violation(5, $sformatf("ACTIVE %0d ps after AUTO REFRESH (tRFC)", $time - last_refresh));
        if (cycle - mode_cycle < T_MRD_CYCLES) violation(6, "ACTIVE within tMRD of LOAD MODE");
        check_row(b, int'(a), 0);
        bank_active[b] = 1;
        bank_row[b] = int'(a);
        activated[b] = $time;
        open_too_long[b] = 0;
        last_activate = $time;
      end

      CMD_READ, CMD_WRITE: begin
        if (!bank_active[b]) violation(19, $sformatf("%s to closed bank %0d", code == CMD_READ ? "READ" : "WRITE", b));
        else if ($time - activated[b] < T_RCD)
          violation(20, $sformatf("READ or WRITE bank %0d %0d ps after ACTIVE (tRCD)", b, $time - activated[b]));
        if (a[10]) violation(21, "auto precharge with a full-page burst");
        if (burst != BURST_NONE) end_burst(code == CMD_READ ? "READ" : "WRITE");
        if (code == CMD_WRITE) begin
          if (last_read_data_cycle >= cycle)
            violation(22, "WRITE while read data is still due on the bus");
          if (a[8:0] % SLOT_WORDS != 0 || a[8:0] >= SLOT_WORDS * SLOTS_PER_PAGE)
            violation(23, $sformatf("WRITE at column %0d, not the start of a slot", a[8:0]));
        end
        if (code == CMD_READ) begin
          burst = BURST_READ;
          slot_reads++;
          last_read_at = $time;
        end else begin
          burst = BURST_WRITE;
        end
        burst_bank = b;
        burst_row = bank_row[b];
        burst_column = int'(a[8:0]);
        burst_words = 0;
      end

      CMD_TERMINATE: begin
        if (burst != BURST_NONE) end_burst("BURST TERMINATE");
      end

      CMD_PRECHARGE: begin
        if (a[10]) begin
          precharge_all_at = $time;
          for (int k = 0; k < 4; k++) precharge_bank(k);
          if (!mode_set) init_precharged = 1;
        end else begin
          precharge_bank(b);
        end
      end

      CMD_REFRESH: begin
        if (!all_idle()) violation(24, "AUTO REFRESH with a bank open");
        if (burst != BURST_NONE) violation(24, "AUTO REFRESH during a burst");
        check_precharge_time("AUTO REFRESH");
        if (!mode_set) begin
          if (!init_precharged) violation(25, "AUTO REFRESH before PRECHARGE ALL in the init sequence");
          init_refreshes++;
        end
        refresh();
      end

      CMD_LOAD_MODE: begin
        if (!all_idle() || burst != BURST_NONE) violation(26, "LOAD MODE with a bank open or a burst running");
        check_precharge_time("LOAD MODE");
        if (!mode_set && init_refreshes < 2)
          violation(25, $sformatf("LOAD MODE after %0d AUTO REFRESH in the init sequence, 2 needed", init_refreshes));
        mode = a;
        load_mode(ba);
        mode_set = 1;
        mode_loads++;
        mode_cycle = cycle;
        refresh_run = 0;
      end

      default: ;
    endcase
  endfunction

  // clock edge
  always @(posedge clk) begin
    logic [2:0] code;
    int slot;
    bit prev_valid, next_valid;

    cycle++;
    if (first_clock < 0) first_clock = $time;
    if (last_rise >= 0 && $time - last_command_change < T_IS && !in_cut())
      violation(2, $sformatf("command or address changed %0d ps before the clock (tIS)", $time - last_command_change));

    code = {ras_n, cas_n, we_n};
    if ($isunknown(code)) begin
      if (mode_set) violation(14, "unknown command");
      code = CMD_NOP;
    end
    // With CKE low the device ignores commands, which is how the pins sit
    // while the controller is in reset. The controller must have finished
    // its burst, closed every bank and let tRP, tRFC and the read data run
    // out before that.
    if (cke !== 1'b1) begin
      if (burst != BURST_NONE && !cut_allowed) violation(27, "CKE low during a burst");
      if (cke_was_high && !cut_allowed) begin
        for (int b = 0; b < 4; b++) begin
          if (bank_active[b]) violation(30, $sformatf("CKE low with bank %0d open", b));
          else if ($time - precharged[b] < T_RP)
            violation(30, $sformatf("CKE low %0d ps after PRECHARGE of bank %0d (tRP)", $time - precharged[b], b));
        end
        if ($time - last_refresh < T_RFC)
          violation(30, $sformatf("CKE low %0d ps after AUTO REFRESH (tRFC)", $time - last_refresh));
        if (last_read_data_cycle >= cycle) violation(30, "CKE low while read data is still due");
      end
      code = CMD_NOP;
    end
    // first command after the clock enable rises, for the lock-loss check
    if (cke === 1'b1 && !cke_was_high) begin
      cke_rise_cycle = cycle;
      first_command_cycle = -1;
    end
    if (cke === 1'b1 && code != CMD_NOP && first_command_cycle < 0) begin
      first_command_cycle = cycle;
      first_command = code;
      first_command_all = a[10];
    end
    cke_was_high = cke === 1'b1;

    // tRAS max is checked at every edge too, because a row left open by a
    // reset may never see its PRECHARGE
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b] && !open_too_long[b] && $time - activated[b] > T_RAS_MAX) begin
        violation(8, $sformatf("bank %0d open for more than %0d ns (tRAS max)", b, T_RAS_MAX / 1000));
        open_too_long[b] = 1;
      end
    end

    if (trace && code != CMD_NOP)
      $display("[%0t] sdram%0d: command %b bank %0d address %h", $time, CHANNEL, code, ba, a);
    command(code);

    // burst data for this edge
    slot = int'(cycle % 8);
    pipe_valid[slot] = 0;
    capture_edge = 0;
    if (cke !== 1'b1) begin
      // clock suspend
    end else if (burst == BURST_READ) begin
      pipe_valid[slot] = 1;
      pipe_data[slot] = read_word(burst_bank, burst_row, burst_column);
      last_read_data_cycle = cycle + CL;
      burst_column = (burst_column + 1) % 512;
      burst_words++;
    end else if (burst == BURST_WRITE) begin
      capture_edge = 1;
      if ($time - last_dq_change < T_IS)
        violation(3, $sformatf("write data changed %0d ps before the clock (tIS)", $time - last_dq_change));
      if ($isunknown(dq) && !cut_allowed) violation(28, $sformatf("unknown write data at column %0d", burst_column));
      if (burst_words == SLOT_WORDS && !cut_allowed)
        violation(29, $sformatf("write burst still running after %0d words, the next slot is overwritten", SLOT_WORDS));
      write_word(burst_bank, burst_row, burst_column, $isunknown(dq) ? 32'hBAD0_0000 ^ 32'(burst_column) : dq);
      last_write_cycle[burst_bank] = cycle;
      burst_column = (burst_column + 1) % 512;
      burst_words++;
    end
    last_rise = $time;

    // The word due at the next edge left the device tAC after this one;
    // the word due now stays until tOH, then the bus is unknown.
    prev_valid = pipe_valid[int'((cycle + 8 - CL) % 8)];
    next_valid = pipe_valid[int'((cycle + 9 - CL) % 8)];
    if (next_valid) begin
      schedule_drive($time + round_trip + T_OH, 32'bx, 1'b1);
      schedule_drive($time + round_trip + T_AC, pipe_data[int'((cycle + 9 - CL) % 8)], 1'b1);
    end else if (prev_valid) begin
      schedule_drive($time + round_trip + T_OH, 32'bx, 1'b1);
      schedule_drive($time + round_trip + T_HZ, 32'bx, 1'b0);
    end
  end

  // Read data changes are queued with their times and applied by one
  // process. Verilator takes the right-hand side of a delayed nonblocking
  // assignment late when its block runs again meanwhile, so those are not
  // used here. The times only grow, because tOH plus a clock exceeds tAC.
  longint      drive_times [$];
  logic [31:0] drive_values [$];
  bit          drive_enables [$];
  int          drives_scheduled, drives_applied;

  initial begin
    drives_scheduled = 0;
    drives_applied = 0;
  end

  function automatic void schedule_drive(input longint at, input logic [31:0] value, input bit enable);
    drive_times.push_back(at);
    drive_values.push_back(value);
    drive_enables.push_back(enable);
    drives_scheduled++;
  endfunction

  initial forever begin
    wait (drives_scheduled != drives_applied);
    if (drive_times[0] > $time) #(drive_times[0] - $time);
    dq_value = drive_values.pop_front();
    dq_drive = drive_enables.pop_front();
    void'(drive_times.pop_front());
    drives_applied++;
  end

  // called by the testbench at the end of a run
  function automatic void check_end();
    if (mode_set && $time - last_refresh > 2 * T_REFI && !waiver_seen && !refresh_waiver)
      violation(10, $sformatf("no AUTO REFRESH for the last %0d ns of the run", ($time - last_refresh) / 1000));
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && !open_too_long[b] && $time - activated[b] > T_RAS_MAX)
        violation(8, $sformatf("bank %0d still open after %0d ns at the end of the run (tRAS max)",
                               b, ($time - activated[b]) / 1000));
  endfunction

endmodule
