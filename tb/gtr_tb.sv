// Self-checking testbench of gtr_top
module gtr_tb;

  localparam int STREAMS = 8;
  localparam int STIMULUS_DEPTH = 8192;
  localparam int WORD_DEPTH = 2048;
  localparam int ACCEPT_DEPTH = 2048;
  localparam int CONFIG_DEPTH = 64;
  localparam int PAUSE_DEPTH = 16;
  localparam int WATCH_DEPTH = 16;
  localparam int STATUS_DEPTH = 4096;
  localparam int STEP_LIMIT = 1 << 21;
  localparam real CFG_PERIOD_NS = 8.0;

  // register map
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_TRACK_ENABLE = 8'h02;
  localparam logic [7:0] ADDRESS_SLICE_LEVEL = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDRESS_FREQ_INIT = 8'h08;
  localparam logic [7:0] ADDRESS_FREQ = 8'h0A;
  localparam logic [7:0] ADDRESS_WEIGHT_ZERO = 8'h0B;
  localparam logic [7:0] ADDRESS_ID = 8'h0C;
  localparam logic [7:0] ADDRESS_DROPS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4754_5201;

  // sweep values, so that a mix of address or data is never one of them
  localparam logic [31:0] SWEEP_OLD = 32'h002A_AAAA;
  localparam logic [31:0] SWEEP_NEW = 32'h0015_5555;
  localparam logic [31:0] SWEEP_SLICE = 32'hFFFF_FD55;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_WRITE_ERROR = 32'h2;
  localparam logic [31:0] STATUS_TRACK_ERROR = 32'h4;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h8;

  // settings: address, defined bits, default
  localparam int SETTINGS = 8;
  localparam logic [7:0] SETTING_ADDRESS [SETTINGS] = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09};
  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'hFFFF_FFFF, 32'h0000_03FF, 32'h0000_00FF, 32'h0000_00FF,
                                                      32'h0000_00FF, 32'h003F_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] SETTING_DEFAULT [SETTINGS] = '{32'hFFFF_FFFF, 32'd200, 32'h0000_00F8, 32'h0000_0082,
                                                         32'h0000_0054, 32'd8192, 32'h0000_0000, 32'h0040_0400};

  // clocks
  real core_period_ns = 0.941;
  real core_high_ns = 0.470;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $itor($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns) clk = 1'b1;
      #(core_high_ns) clk = 1'b0;
    end
  end

  // The configuration clock starts at an odd offset, and 8 ns is not a multiple of the core period,
  // so its edges sweep across every phase of clk during a run.
  initial begin
    #(3.3137);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // design
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [7:0] smp_valid_drive = '0;
  logic [12:0] smp_data_drive [STREAMS] = '{default: '0};
  logic [7:0] det_ready_drive = '1;
  wire [7:0] det_valid;
  wire [63:0] det_data [STREAMS];
  logic cfg_req_drive = 1'b0;
  logic cfg_we_drive = 1'b0;
  logic [7:0] cfg_addr_drive = '0;
  logic [31:0] cfg_wdata_drive = '0;

  // Inputs reach the design 100 ps after the bench sets them. Verilator with --timing lets a flop
  // take a value that the bench assigns right after the same edge, so without the delay a drive
  // after @(posedge clk) could land one cycle early; the bench's own monitors read these nets too.
  localparam real DRIVE_DELAY_NS = 0.1;
  wire [7:0] smp_valid;
  wire [12:0] smp_data [STREAMS];
  wire [7:0] det_ready;
  wire cfg_req;
  wire cfg_we;
  wire [7:0] cfg_addr;
  wire [31:0] cfg_wdata;

  assign #(DRIVE_DELAY_NS) smp_valid = smp_valid_drive;
  assign #(DRIVE_DELAY_NS) det_ready = det_ready_drive;
  assign #(DRIVE_DELAY_NS) cfg_req = cfg_req_drive;
  assign #(DRIVE_DELAY_NS) cfg_we = cfg_we_drive;
  assign #(DRIVE_DELAY_NS) cfg_addr = cfg_addr_drive;
  assign #(DRIVE_DELAY_NS) cfg_wdata = cfg_wdata_drive;

  for (genvar i = 0; i < STREAMS; i++) begin : gen_drive
    assign #(DRIVE_DELAY_NS) smp_data[i] = smp_data_drive[i];
  end
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  gtr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp0_valid(smp_valid[0]), .smp0_data(smp_data[0]),
    .smp1_valid(smp_valid[1]), .smp1_data(smp_data[1]),
    .smp2_valid(smp_valid[2]), .smp2_data(smp_data[2]),
    .smp3_valid(smp_valid[3]), .smp3_data(smp_data[3]),
    .smp4_valid(smp_valid[4]), .smp4_data(smp_data[4]),
    .smp5_valid(smp_valid[5]), .smp5_data(smp_data[5]),
    .smp6_valid(smp_valid[6]), .smp6_data(smp_data[6]),
    .smp7_valid(smp_valid[7]), .smp7_data(smp_data[7]),
    .det0_valid(det_valid[0]), .det0_data(det_data[0]), .det0_ready(det_ready[0]),
    .det1_valid(det_valid[1]), .det1_data(det_data[1]), .det1_ready(det_ready[1]),
    .det2_valid(det_valid[2]), .det2_data(det_data[2]), .det2_ready(det_ready[2]),
    .det3_valid(det_valid[3]), .det3_data(det_data[3]), .det3_ready(det_ready[3]),
    .det4_valid(det_valid[4]), .det4_data(det_data[4]), .det4_ready(det_ready[4]),
    .det5_valid(det_valid[5]), .det5_data(det_data[5]), .det5_ready(det_ready[5]),
    .det6_valid(det_valid[6]), .det6_data(det_data[6]), .det6_ready(det_ready[6]),
    .det7_valid(det_valid[7]), .det7_data(det_data[7]), .det7_ready(det_ready[7]),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  int failures = 0;
  string current_test = "";

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("ERROR [%s] %0t ps, core cycle %0d: %s", current_test, $time, core_cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL: stopped after: %s", message);
    $error("%s", message);
    $finish;
  endtask

  // core cycles and reset tracking
  // These counters update with nonblocking assignments, so a process that wakes on a clock edge reads
  // the count from before that edge.
  longint core_cycle = 0;
  int edges_high = 0;
  int edges_low = 0;
  int cfg_edges_low = 0;
  bit checks_armed = 1'b0;
  bit cfg_checks_armed = 1'b0;

  // After a core reset the streams stay quiet until the bench sets the run bit again, which moves
  // run_generation on.
  int run_generation = 0;
  int quiet_generation = -1;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst_n) begin
      edges_high <= 0;
      edges_low <= edges_low + 1;
    end else begin
      edges_high <= edges_high + 1;
      edges_low <= 0;
    end
  end

  real last_clk_rise = 0.0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_edges_low <= cfg_edges_low + 1;
    end else begin
      cfg_edges_low <= 0;
    end
  end

  // watchdog
  longint watchdog_deadline = 400000;

  task automatic arm_watchdog(input longint cycles);
    watchdog_deadline = core_cycle + cycles;
  endtask

  always @(posedge clk) begin
    if (core_cycle > watchdog_deadline) begin
      abort($sformatf("watchdog: no progress within the time allowed for this step (%0d cycles)", watchdog_deadline));
    end
  end

  // case data
  string cases_folder = "tests/cases";
  logic [39:0] config_lines [CONFIG_DEPTH];
  logic [135:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected_words [STREAMS * WORD_DEPTH];
  logic [63:0] frozen_words [STREAMS * WORD_DEPTH];
  logic [31:0] meta [32];
  int stimulus_cycles = 0;
  int drain_cycles = 0;
  int config_count = 0;
  int expected_count [STREAMS] = '{default: 0};
  int frozen_count [STREAMS] = '{default: 0};

  // optional case files: setting writes in pauses {cycle, addr, data}, cycles of WEIGHT_ZERO reads,
  // WEIGHT_ZERO from a cycle on {cycle, value}, and the cycle of a core reset in mid-detection
  logic [71:0] pause_lines [PAUSE_DEPTH];
  logic [31:0] watch_lines [WATCH_DEPTH];
  logic [63:0] status_lines [STATUS_DEPTH];
  logic [31:0] interrupt_lines [2];
  int pause_count = 0;
  int watch_count = 0;
  int status_count = 0;
  int interrupt_cycle = -1;
  int interrupt_word = -1;

  // acceptance seen from the ports
  int expected_track [STREAMS] = '{default: 0};
  int accepted_count [STREAMS][4] = '{default: '{default: 0}};
  int accept_cycle [STREAMS][4][ACCEPT_DEPTH];
  int discarded_count = 0;
  int first_discard_cycle = -1;
  longint stimulus_base = 0;

  // detector words
  logic [63:0] received [STREAMS][WORD_DEPTH];
  int received_cycle [STREAMS][WORD_DEPTH];
  int received_count [STREAMS] = '{default: 0};
  bit compare_words = 1'b0;
  int word_mismatches = 0;
  logic [7:0] last_valid = '0;
  logic [7:0] last_ready = '0;
  logic [63:0] last_data [STREAMS] = '{default: '0};

  // words taken in the cycle in which ready rose after they had waited, and transfers with the
  // next word valid in the following cycle
  int waited_transfers [STREAMS] = '{default: 0};
  int continued_transfers [STREAMS] = '{default: 0};
  logic [7:0] last_transfer = '0;

  // The stimulus count stands still while a case pauses the run.
  bit pause_requested = 1'b0;
  int paused_at = 0;

  function automatic int stimulus_now();
    if (pause_requested) begin
      return paused_at;
    end
    return int'(core_cycle - stimulus_base);
  endfunction

  // The caller clears stimulus_base before the stimulus starts.
  task automatic wait_stimulus_cycle(input int cycle);
    do begin
      @(posedge clk);
    end while (stimulus_base == 0 || stimulus_now() < cycle);
  endtask

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void clear_received();
    for (int i = 0; i < STREAMS; i++) begin
      received_count[i] = 0;
      expected_track[i] = 0;
      for (int t = 0; t < 4; t++) begin
        accepted_count[i][t] = 0;
      end
    end
    discarded_count = 0;
    first_discard_cycle = -1;
    word_mismatches = 0;
    for (int i = 0; i < STREAMS; i++) begin
      waited_transfers[i] = 0;
      continued_transfers[i] = 0;
    end
  endfunction

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("%h (flags %0d/%0d, samples %0d %0d %0d %0d %0d %0d)", word, word[63:61], word[60],
                     $signed(word[9:0]), $signed(word[19:10]), $signed(word[29:20]),
                     $signed(word[39:30]), $signed(word[49:40]), $signed(word[59:50]));
  endfunction

  function automatic void record_transfer(input int stream, input logic [63:0] word);
    int index;
    index = received_count[stream];
    if (index < WORD_DEPTH) begin
      received[stream][index] = word;
      received_cycle[stream][index] = stimulus_now() - 1;
    end
    received_count[stream] = index + 1;

    // word format
    if (word[63:61] == 3'd7 && word[60:0] != '0) begin
      fail($sformatf("stream %0d word %0d: marker word with other bits set: %h", stream, index, word));
    end
    if (word[63:61] == 3'd0 && word[60]) begin
      fail($sformatf("stream %0d word %0d: slip direction set without a slip: %h", stream, index, word));
    end

    // model comparison
    if (compare_words) begin
      if (index >= expected_count[stream]) begin
        word_mismatches++;
        fail($sformatf("stream %0d: word %0d is beyond the %0d expected: %s", stream, index,
                       expected_count[stream], word_text(word)));
      end else if (word !== expected_words[stream * WORD_DEPTH + index]) begin
        word_mismatches++;
        if (word_mismatches <= 8) begin
          fail($sformatf("stream %0d word %0d (track %0d) at stimulus cycle %0d:\n  got      %s\n  expected %s",
                         stream, index, index % 4, stimulus_now() - 1, word_text(word),
                         word_text(expected_words[stream * WORD_DEPTH + index])));
        end else begin
          failures++;
        end
      end
    end
  endfunction

  // detector stream monitor
  always @(posedge clk) begin
    if (edges_low >= 5) begin
      checks_armed <= 1'b1;
      quiet_generation <= run_generation;
    end
    for (int i = 0; i < STREAMS; i++) begin
      if (checks_armed) begin
        if ((edges_low >= 5 || quiet_generation == run_generation) && det_valid[i] !== 1'b0) begin
          fail($sformatf("det%0d_valid is high during or after a core reset", i));
        end
        if (rst_n && edges_low == 0 && last_valid[i] && !last_ready[i]
            && (det_valid[i] !== 1'b1 || det_data[i] !== last_data[i])) begin
          fail($sformatf("det%0d word changed or was withdrawn before its transfer: %h then %h", i,
                         last_data[i], det_data[i]));
        end
        if (det_valid[i] && det_ready[i]) begin
          record_transfer(i, det_data[i]);
        end
      end
      last_valid[i] <= det_valid[i];
      last_ready[i] <= det_ready[i];
      last_data[i] <= det_data[i];
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (checks_armed && rst_n && edges_low == 0) begin
        if (det_valid[i] && det_ready[i] && last_valid[i] && !last_ready[i]) begin
          waited_transfers[i]++;
        end
        if (last_transfer[i] && det_valid[i]) begin
          continued_transfers[i]++;
        end
      end
      last_transfer[i] <= det_valid[i] && det_ready[i];
    end
  end

  // register port monitor
  logic last_cfg_ack = 1'b0;
  logic last_cfg_req = 1'b0;
  logic [31:0] last_cfg_rdata = '0;
  bit acknowledge_forbidden = 1'b0;
  int ack_without_request = 0;

  // core cycles counted when the port takes the latest request
  longint request_cycle = 0;

  always @(posedge cfg_clk) begin
    if (cfg_edges_low >= 3) begin
      cfg_checks_armed <= 1'b1;
    end
    if (cfg_checks_armed) begin
      if (cfg_edges_low >= 3 && (cfg_ack !== 1'b0 || cfg_rdata !== '0)) begin
        fail($sformatf("cfg_ack %b, cfg_rdata %h during a configuration reset", cfg_ack, cfg_rdata));
      end
      // Also watched while a configuration reset starts: its synchronizer lets the port run on for
      // two edges, and cfg_ack may only fall then.
      if (cfg_ack && !last_cfg_ack && !last_cfg_req) begin
        ack_without_request++;
        fail("cfg_ack rose while cfg_req was low");
      end
      if (cfg_edges_low == 0 && cfg_ack && last_cfg_ack && cfg_rdata !== last_cfg_rdata) begin
        fail($sformatf("cfg_rdata changed under cfg_ack: %h then %h", last_cfg_rdata, cfg_rdata));
      end
      if (acknowledge_forbidden && cfg_ack && !last_cfg_ack) begin
        fail("cfg_ack rose for a request raised while the core was in reset");
      end
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end
    end
    if (cfg_req === 1'b1 && last_cfg_req !== 1'b1) begin
      request_cycle = core_cycle;
    end
    last_cfg_ack <= cfg_ack;
    last_cfg_req <= cfg_req;
    last_cfg_rdata <= cfg_rdata;
  end

  // resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic full_reset();
    fork
      core_reset(20);
      cfg_reset(6);
    join
    repeat (4) @(posedge cfg_clk);
  endtask

  // register port master
  // The request is raised at once with nonblocking assignments, so a caller positions it: after a
  // cfg_clk edge for an ordinary transfer, or at the release of a reset for the first cycle after it.
  // A configuration reset resets the master too: it drops the request and the transfer is abandoned.
  task automatic register_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit acknowledged);
    int waited;
    acknowledged = 1'b0;
    read_data = '0;
    waited = 0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 100) begin
        abort("cfg_ack stays high with no request");
      end
    end
    cfg_req_drive <= 1'b1;
    cfg_we_drive <= write;
    cfg_addr_drive <= address;
    cfg_wdata_drive <= data;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req_drive <= 1'b0;
        return;
      end
      waited++;
      if (waited > 200) begin
        abort($sformatf("no acknowledge for a %s of address %h", write ? "write" : "read", address));
      end
    end while (cfg_ack !== 1'b1);
    acknowledged = 1'b1;
    read_data = cfg_rdata;

    // Address and data may change once the request falls, so the master scrambles them.
    cfg_req_drive <= 1'b0;
    cfg_we_drive <= 1'($urandom);
    cfg_addr_drive <= 8'($urandom);
    cfg_wdata_drive <= $urandom;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        return;
      end
      waited++;
      if (waited > 200) begin
        abort($sformatf("cfg_ack does not fall after a transfer of address %h", address));
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    @(posedge cfg_clk);
    register_transfer(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of %h to address %h was not acknowledged", data, address));
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    @(posedge cfg_clk);
    register_transfer(1'b0, address, '0, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("read of address %h was not acknowledged", address));
    end
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: address %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  function automatic logic [31:0] frequency_of(input logic [31:0] setting);
    int value;
    value = int'({{8{setting[23]}}, setting[23:0]});
    if (value > STEP_LIMIT) begin
      value = STEP_LIMIT;
    end
    if (value < -STEP_LIMIT) begin
      value = -STEP_LIMIT;
    end
    return 32'(value);
  endfunction

  // Bits outside a setting's fields read 0. FREQ_INIT may also read back sign-extended.
  function automatic bit setting_reads(input int index, input logic [31:0] written, input logic [31:0] value);
    logic [31:0] field;
    field = written & SETTING_MASK[index];
    if (SETTING_ADDRESS[index] == ADDRESS_FREQ_INIT) begin
      return value === field || value === {{8{field[23]}}, field[23:0]};
    end
    return value === field;
  endfunction

  task automatic check_defaults(input string what);
    logic [31:0] value;
    register_expect(ADDRESS_CTRL, 32'h0, '1, {what, ": CTRL"});
    register_expect(ADDRESS_STATUS, 32'h0, '1, {what, ": STATUS"});
    for (int s = 0; s < SETTINGS; s++) begin
      register_read(SETTING_ADDRESS[s], value);
      if (!setting_reads(s, SETTING_DEFAULT[s], value)) begin
        fail($sformatf("%s: setting %h reads %h, default %h", what, SETTING_ADDRESS[s], value, SETTING_DEFAULT[s]));
      end
    end
    register_expect(ADDRESS_FREQ, 32'h0, '1, {what, ": FREQ"});
    register_expect(ADDRESS_WEIGHT_ZERO, 32'h0, '1, {what, ": WEIGHT_ZERO"});
    register_expect(ADDRESS_ID, ID_VALUE, '1, {what, ": ID"});
    for (int i = 0; i < STREAMS; i++) begin
      register_expect(ADDRESS_DROPS + 8'(i), 32'h0, '1, $sformatf("%s: DROPS%0d", what, i));
    end
  endtask

  // background traffic for the register and reset runs
  // Mode 0 is idle, 1 sends tracks in order, 2 sends anything, 3 sends only track 1 so every sample is
  // discarded. Modes 4 (track 0 only) and 5 (tracks in order) send a stamp instead of a sample: the
  // epoch bit and the low 9 bits of the cycle in which the bench drives it. Ready is held at the
  // stream's level, random when ready_random is set, or toggled in every cycle when ready_toggle is
  // set, with the phase of odd streams opposite to that of even ones.
  bit traffic_on = 1'b0;
  int traffic_mode [STREAMS] = '{default: 0};
  logic [7:0] traffic_ready = '1;
  bit ready_random = 1'b0;
  bit ready_toggle = 1'b0;
  bit toggle_phase = 1'b0;
  int traffic_track [STREAMS] = '{default: 0};
  bit traffic_epoch = 1'b0;
  logic [1:0] stamped_track [512];

  always @(posedge clk) begin
    if (traffic_on) begin
      for (int i = 0; i < STREAMS; i++) begin
        case (traffic_mode[i])
          1: begin
            smp_valid_drive[i] <= 1'b1;
            smp_data_drive[i] <= {1'b0, 2'(traffic_track[i]), 10'($urandom)};
            traffic_track[i] <= (traffic_track[i] + 1) % 4;
          end
          2: begin
            smp_valid_drive[i] <= 1'($urandom);
            smp_data_drive[i] <= 13'($urandom);
          end
          3: begin
            smp_valid_drive[i] <= 1'b1;
            smp_data_drive[i] <= {1'b0, 2'd1, 10'($urandom)};
          end
          4: begin
            smp_valid_drive[i] <= 1'b1;
            smp_data_drive[i] <= {1'b0, 2'd0, traffic_epoch, 9'(core_cycle)};
            stamped_track[9'(core_cycle)] <= 2'd0;
          end
          5: begin
            smp_valid_drive[i] <= 1'b1;
            smp_data_drive[i] <= {1'b0, 2'(traffic_track[i]), traffic_epoch, 9'(core_cycle)};
            stamped_track[9'(core_cycle)] <= 2'(traffic_track[i]);
            traffic_track[i] <= (traffic_track[i] + 1) % 4;
          end
          default: begin
            smp_valid_drive[i] <= 1'b0;
            smp_data_drive[i] <= '0;
          end
        endcase
        if (ready_random) begin
          det_ready_drive[i] <= 1'($urandom);
        end else if (ready_toggle) begin
          det_ready_drive[i] <= 1'(i) ^ core_cycle[0] ^ toggle_phase;
        end else begin
          det_ready_drive[i] <= traffic_ready[i];
        end
      end
    end
  end

  task automatic traffic_stop();
    @(posedge clk);
    traffic_on = 1'b0;
    smp_valid_drive <= '0;
    det_ready_drive <= '1;
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 0;
      traffic_track[i] = 0;
      smp_data_drive[i] <= '0;
    end
    ready_random = 1'b0;
    ready_toggle = 1'b0;
    toggle_phase = 1'b0;
    traffic_ready = '1;
    traffic_epoch = 1'b0;
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {cases_folder, "/", name, "/"};
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "stim.hex"}) || !file_exists({folder, "config.hex"})) begin
      abort({"case files are missing in ", folder});
    end
    for (int i = 0; i < 32; i++) begin
      meta[i] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    stimulus_cycles = int'(meta[0]);
    drain_cycles = int'(meta[1]);
    config_count = int'(meta[2]);
    if (meta[0] == '1 || stimulus_cycles > STIMULUS_DEPTH || config_count > CONFIG_DEPTH || drain_cycles > 100000) begin
      abort($sformatf("%smeta.hex is unreadable or too large: %0d cycles, %0d writes", folder, stimulus_cycles, config_count));
    end
    $readmemh({folder, "stim.hex"}, stimulus);
    if (config_count > 0) begin
      $readmemh({folder, "config.hex"}, config_lines);
    end
    for (int i = 0; i < STREAMS; i++) begin
      expected_count[i] = int'(meta[3 + i]);
      if (expected_count[i] > WORD_DEPTH) begin
        abort($sformatf("case %s expects %0d words on stream %0d", name, expected_count[i], i));
      end
      if (expected_count[i] > 0) begin
        if (!file_exists($sformatf("%sexpect%0d.hex", folder, i))) begin
          abort($sformatf("%sexpect%0d.hex is missing", folder, i));
        end
        $readmemh($sformatf("%sexpect%0d.hex", folder, i), expected_words, i * WORD_DEPTH);
      end
    end
    load_extras(folder);
  endtask

  // Each list ends at the first entry left at all ones, which no file holds.
  task automatic load_extras(input string folder);
    pause_count = 0;
    watch_count = 0;
    status_count = 0;
    interrupt_cycle = -1;
    interrupt_word = -1;
    for (int n = 0; n < PAUSE_DEPTH; n++) begin
      pause_lines[n] = '1;
    end
    for (int n = 0; n < WATCH_DEPTH; n++) begin
      watch_lines[n] = '1;
    end
    for (int n = 0; n < STATUS_DEPTH; n++) begin
      status_lines[n] = '1;
    end
    if (file_exists({folder, "pauses.hex"})) begin
      $readmemh({folder, "pauses.hex"}, pause_lines);
    end
    if (file_exists({folder, "watch.hex"})) begin
      $readmemh({folder, "watch.hex"}, watch_lines);
    end
    if (file_exists({folder, "weight_zero.hex"})) begin
      $readmemh({folder, "weight_zero.hex"}, status_lines);
    end
    if (file_exists({folder, "interrupt.hex"})) begin
      interrupt_lines[0] = '1;
      interrupt_lines[1] = '1;
      $readmemh({folder, "interrupt.hex"}, interrupt_lines);
      interrupt_cycle = int'(interrupt_lines[0]);
      interrupt_word = int'(interrupt_lines[1]);
    end
    while (pause_count < PAUSE_DEPTH && pause_lines[pause_count] != '1) begin
      pause_count++;
    end
    while (watch_count < WATCH_DEPTH && watch_lines[watch_count] != '1) begin
      watch_count++;
    end
    while (status_count < STATUS_DEPTH && status_lines[status_count] != '1) begin
      status_count++;
    end
    if (status_count == STATUS_DEPTH || pause_count == PAUSE_DEPTH || watch_count == WATCH_DEPTH) begin
      abort({folder, ": a list of pauses, reads or WEIGHT_ZERO values is too long for the bench"});
    end
  endtask

  task automatic load_frozen(input string name);
    string file;
    for (int i = 0; i < STREAMS; i++) begin
      file = $sformatf("%s/%s/expect_frozen%0d.hex", cases_folder, name, i);
      if (!file_exists(file)) begin
        abort({file, " is missing"});
      end
      // a marker with other bits set never occurs, so it marks the end of the file
      for (int w = 0; w < WORD_DEPTH; w++) begin
        frozen_words[i * WORD_DEPTH + w] = '1;
      end
      $readmemh(file, frozen_words, i * WORD_DEPTH);
      frozen_count[i] = 0;
      while (frozen_count[i] < WORD_DEPTH && frozen_words[i * WORD_DEPTH + frozen_count[i]] != '1) begin
        frozen_count[i]++;
      end
    end
  endtask

  task automatic write_case_config();
    for (int n = 0; n < config_count; n++) begin
      register_write(config_lines[n][39:32], config_lines[n][31:0]);
    end
  endtask

  task automatic start_running();
    logic [31:0] value;
    int tries;
    register_write(ADDRESS_CTRL, 32'h1);
    tries = 0;
    do begin
      register_read(ADDRESS_STATUS, value);
      tries++;
      if (tries > 20) begin
        abort("STATUS.running does not follow the run bit");
      end
    end while (!value[0]);
    run_generation++;
  endtask

  // Stimulus cycle 0 is a cycle in which the frame counter reads 0. The counter reads 0 in the cycle after
  // the second edge that samples rst_n high, and every fourth cycle after it. The edge count is read at the
  // falling edge, where it has settled, and cycle 0 is the cycle in progress.
  task automatic wait_frame_start();
    do begin
      @(negedge clk);
    end while (!rst_n || edges_high < 2 || (edges_high - 2) % 4 != 0);
  endtask

  // register port sharing between the polls and the pauses of a case
  bit port_busy = 1'b0;
  int pause_next = 0;
  int pauses_made = 0;

  // Stops the run in a gap of the stimulus, writes the settings that the case gives for this cycle and
  // starts again. The stimulus then goes on in the same phase of the frame strobe, and the cycles of the
  // pause are taken out of the stimulus count, so the model sees only the gap that the case holds. The
  // global loop reloads FREQ_INIT while stopped, and the model does the same at the pause cycle.
  task automatic pause_run(input int cycle);
    longint stopped;
    logic [31:0] value;
    int tries;
    stopped = core_cycle;
    paused_at = stimulus_now();
    pause_requested = 1'b1;
    wait (!port_busy);
    register_write(ADDRESS_CTRL, 32'h0);
    tries = 0;
    do begin
      register_read(ADDRESS_STATUS, value);
      tries++;
      if (tries > 20) begin
        abort("STATUS.running does not fall with the run bit");
      end
    end while (value[0]);
    while (pause_next < pause_count && int'(pause_lines[pause_next][71:40]) == cycle) begin
      register_write(pause_lines[pause_next][39:32], pause_lines[pause_next][31:0]);
      pause_next++;
    end
    start_running();
    do begin
      @(posedge clk);
    end while ((core_cycle - stopped) % 4 != 0);
    stimulus_base += core_cycle - stopped;
    pauses_made++;
    pause_requested = 1'b0;
  endtask

  // Drives the case from cycle 0, or its first cycles only, then drains.
  task automatic drive_stimulus(input int cycles, input int drain);
    logic [15:0] lane;
    int length;
    int track;
    int k;
    length = cycles < stimulus_cycles ? cycles : stimulus_cycles;
    pause_next = 0;
    pauses_made = 0;
    wait_frame_start();
    stimulus_base = core_cycle;
    for (int n = 0; n < length + drain; n++) begin
      if (n > 0) begin
        @(posedge clk);
      end
      if (n < length && pause_next < pause_count && n == int'(pause_lines[pause_next][71:40])) begin
        pause_run(n);
      end
      if (n < length) begin
        det_ready_drive <= stimulus[n][135:128];
        for (int i = 0; i < STREAMS; i++) begin
          lane = stimulus[n][16 * i +: 16];
          smp_valid_drive[i] <= lane[15];
          smp_data_drive[i] <= lane[12:0];
          if (lane[15]) begin
            track = int'(lane[11:10]);
            if (track == expected_track[i]) begin
              k = accepted_count[i][track];
              if (k < ACCEPT_DEPTH) begin
                accept_cycle[i][track][k] = n + 3;
              end
              accepted_count[i][track] = k + 1;
              expected_track[i] = (track + 1) % 4;
            end else begin
              discarded_count++;
              if (first_discard_cycle < 0) begin
                first_discard_cycle = n;
              end
            end
          end
        end
      end else begin
        det_ready_drive <= '1;
        smp_valid_drive <= '0;
      end
    end
    @(posedge clk);
    det_ready_drive <= '1;
    smp_valid_drive <= '0;
  endtask

  // register polling during a case
  bit poll_active = 1'b0;
  bit poll_frequency = 1'b1;
  bit poll_weights = 1'b1;
  bit poll_status = 1'b1;
  int polls = 0;
  bit saturation_seen = 1'b0;
  bit saturation_left = 1'b0;
  logic [31:0] weight_zero_set = '0;
  logic [31:0] weight_zero_cleared = '0;
  bit all_weights_zero_seen = 1'b0;
  bit single_live_track_seen = 1'b0;
  int track_error_low_last = -1;
  int track_error_high_first = -1;
  int weight_zero_checked = 0;
  int watches_made = 0;

  // WEIGHT_ZERO read in a transfer must be a value that the model's register holds between 16 cycles
  // before the port takes the request and the acknowledge, bit by bit.
  function automatic void check_weight_zero(input logic [31:0] value, input longint first, input longint last);
    logic [31:0] ones;
    logic [31:0] zeros;
    logic [31:0] wrong;
    longint held_from;
    longint held_until;
    ones = '0;
    zeros = '0;
    for (int n = 0; n < status_count; n++) begin
      held_from = longint'(status_lines[n][63:32]);
      held_until = n + 1 < status_count ? longint'(status_lines[n + 1][63:32]) : last + 1;
      if (held_from <= last && held_until > first) begin
        ones |= status_lines[n][31:0];
        zeros |= ~status_lines[n][31:0];
      end
    end
    wrong = (value & ~ones) | (~value & ~zeros);
    weight_zero_checked++;
    if (wrong != '0) begin
      fail($sformatf("WEIGHT_ZERO reads %h between stimulus cycles %0d and %0d; bits %h differ from the model", value,
                     first + 16, last, wrong));
    end
  endfunction

  task automatic read_weight_zero(output logic [31:0] value);
    bit acknowledged;
    register_transfer(1'b0, ADDRESS_WEIGHT_ZERO, '0, value, acknowledged);
    weight_zero_cleared |= weight_zero_set & ~value;
    weight_zero_set |= value;
    if (status_count > 0 && acknowledged) begin
      check_weight_zero(value, request_cycle - stimulus_base - 16, core_cycle - stimulus_base);
    end
  endtask

  task automatic poll_registers();
    logic [31:0] value;
    bit acknowledged;
    int started;
    int which;
    int watch_next;
    which = 0;
    watch_next = 0;
    while (poll_active) begin
      @(posedge cfg_clk);
      if (pause_requested || stimulus_base == 0) begin
        continue;
      end

      // reads that the case places, with the port kept free before them
      if (watch_next < watch_count && stimulus_now() >= int'(watch_lines[watch_next])) begin
        port_busy = 1'b1;
        read_weight_zero(value);
        port_busy = 1'b0;
        watch_next++;
        watches_made++;
        continue;
      end
      if (watch_next < watch_count && int'(watch_lines[watch_next]) - stimulus_now() < 160) begin
        continue;
      end

      port_busy = 1'b1;
      which = (which + 1) % 3;
      started = stimulus_now();
      if (which == 0 && poll_frequency) begin
        register_transfer(1'b0, ADDRESS_FREQ, '0, value, acknowledged);
        if (value[31:24] !== {8{value[23]}} || $signed(value) > STEP_LIMIT || $signed(value) < -STEP_LIMIT) begin
          fail($sformatf("FREQ reads %h, outside plus or minus 2^21 or not sign-extended", value));
        end
        if ($signed(value) == STEP_LIMIT || $signed(value) == -STEP_LIMIT) begin
          saturation_seen = 1'b1;
        end else if (saturation_seen) begin
          saturation_left = 1'b1;
        end
        polls++;
      end
      if (which == 1 && poll_weights) begin
        read_weight_zero(value);
        if (value == '1) begin
          all_weights_zero_seen = 1'b1;
        end else if (all_weights_zero_seen && $countones(value) == 31) begin
          single_live_track_seen = 1'b1;
        end
        polls++;
      end
      if (which == 2 && poll_status) begin
        register_transfer(1'b0, ADDRESS_STATUS, '0, value, acknowledged);
        if (!value[0]) begin
          fail("STATUS.running reads 0 during a run");
        end
        if (value[2] && track_error_high_first < 0) begin
          track_error_high_first = stimulus_now();
        end
        if (!value[2]) begin
          track_error_low_last = started;
        end
        polls++;
      end
      port_busy = 1'b0;
    end
  endtask

  task automatic reset_polls();
    polls = 0;
    saturation_seen = 1'b0;
    saturation_left = 1'b0;
    weight_zero_set = '0;
    weight_zero_cleared = '0;
    all_weights_zero_seen = 1'b0;
    single_live_track_seen = 1'b0;
    track_error_low_last = -1;
    track_error_high_first = -1;
    weight_zero_checked = 0;
    watches_made = 0;
  endtask

  // one case against the model
  task automatic run_case(input string name);
    load_case(name);
    if (name == "latency") begin
      load_frozen(name);
    end
    arm_watchdog(longint'(stimulus_cycles + drain_cycles) + 40000);
    full_reset();
    run_loaded_case(name);
  endtask

  // The case is loaded and the block is reset; every setting is at its default.
  task automatic run_loaded_case(input string name);
    logic [31:0] value;
    write_case_config();
    start_running();

    clear_received();
    reset_polls();
    poll_frequency = name != "dropout" && name != "weights" && name != "defect" && name != "track_errors"
                     && name.substr(0, 9) != "false_lock";
    poll_weights = name != "saturation" && name != "track_errors";
    poll_status = name != "saturation" && name != "dropout" && name != "weights" && name != "defect";
    compare_words = 1'b1;
    poll_active = 1'b1;
    stimulus_base = 0;
    fork
      begin
        drive_stimulus(stimulus_cycles, drain_cycles);
        poll_active = 1'b0;
      end
      poll_registers();
    join
    compare_words = 1'b0;
    $display("case %s: %0d stimulus and %0d drain cycles, %0d register polls, %0d discarded samples",
             name, stimulus_cycles, drain_cycles, polls, discarded_count);
    if (pause_count > 0 || watch_count > 0 || status_count > 0) begin
      $display("case %s: %0d of %0d pauses, %0d of %0d placed reads, %0d reads of WEIGHT_ZERO checked",
               name, pauses_made, pause_count, watches_made, watch_count, weight_zero_checked);
    end
    if (pauses_made != pause_count || watches_made != watch_count) begin
      fail($sformatf("case %s: %0d of %0d pauses and %0d of %0d placed reads of WEIGHT_ZERO were made", name,
                     pauses_made, pause_count, watches_made, watch_count));
    end

    // word counts and final registers
    for (int i = 0; i < STREAMS; i++) begin
      if (received_count[i] != expected_count[i]) begin
        fail($sformatf("stream %0d: %0d words transferred, the model expects %0d", i, received_count[i],
                       expected_count[i]));
      end
    end
    register_expect(ADDRESS_FREQ, meta[11], '1, "final FREQ");
    for (int i = 0; i < STREAMS; i++) begin
      register_expect(ADDRESS_DROPS + 8'(i), meta[12 + i], '1, $sformatf("final DROPS%0d", i));
    end
    register_expect(ADDRESS_WEIGHT_ZERO, meta[20], '1, "final WEIGHT_ZERO");
    register_read(ADDRESS_STATUS, value);
    if (value[3:1] !== meta[21][2:0] || !value[0]) begin
      fail($sformatf("final STATUS reads %h, the model expects running with bits [3:1] = %b", value, meta[21][2:0]));
    end

    check_features(name, value);
    if (name == "workload") begin
      $display("FIGURE cycles %0d", core_cycle);
    end
  endtask

  // what each case must show beyond the model comparison
  task automatic check_features(input string name, input logic [31:0] status);
    case (name)
      "workload": measure_throughput();
      "gaps": check_gaps();
      "erasures": check_erasures();
      "dropout": begin
        if ((weight_zero_cleared & ~meta[20]) == '0) begin
          fail("no track was seen to regain weight (no WEIGHT_ZERO bit set, then clear at the end)");
        end
      end
      "defect": begin
        if (!all_weights_zero_seen) begin
          fail("the full-width defect never showed zero weight on all 32 tracks");
        end
        if (meta[20] == '1) begin
          fail("no track recovered weight after the defect");
        end
      end
      "saturation": begin
        if (!saturation_seen || !saturation_left) begin
          fail($sformatf("FREQ was not seen at plus or minus 2^21 and back (at the bound %0d, left it %0d)",
                         saturation_seen, saturation_left));
        end
        check_step_band();
      end
      "slips": check_slips();
      "backpressure": check_backpressure(status);
      "handshake": check_handshake();
      "weights": begin
        if (!all_weights_zero_seen || !single_live_track_seen) begin
          fail($sformatf("WEIGHT_ZERO was not seen all set and then with one live track (%0d, %0d)",
                         all_weights_zero_seen, single_live_track_seen));
        end
      end
      "track_errors": check_track_errors(status);
      "latency": check_latency();
      "false_lock", "false_lock_edges", "false_lock_coast", "false_lock_band", "false_lock_states", "false_lock_fast",
      "false_lock_slow", "false_lock_loop": check_false_lock(name);
      default: ;
    endcase
  endtask

  // Every bit that the model sets in WEIGHT_ZERO and clears by the end has been read set and then clear.
  task automatic check_false_lock(input string name);
    logic [31:0] expected;
    expected = '0;
    for (int n = 0; n < status_count; n++) begin
      expected |= status_lines[n][31:0];
    end
    expected &= ~meta[20];
    if (weight_zero_checked < 10) begin
      fail($sformatf("case %s: only %0d reads of WEIGHT_ZERO were checked against the model", name,
                     weight_zero_checked));
    end
    if (name == "false_lock" && (weight_zero_cleared & 32'h2) == '0) begin
      fail("track 1 was not read with zero weight and then with weight again");
    end
    if (name == "false_lock_edges" && (weight_zero_set & 32'h1111_1111) != 32'h1111_1111) begin
      fail($sformatf("track 0 of every tile was not read with zero weight while its indicator was set (%h)",
                     weight_zero_set));
    end
    if (name == "false_lock_band" && ((weight_zero_cleared & 32'h0000_0040) == '0 ||
                                      (weight_zero_set & 32'h1000_0000) == '0)) begin
      fail($sformatf("track 6 was not read with zero weight and then with weight, or track 28 not with zero weight (%h, %h)",
                     weight_zero_set, weight_zero_cleared));
    end
    if (name == "false_lock_states" && ((weight_zero_cleared & 32'h2) == '0 || (weight_zero_set & 32'h8) == '0)) begin
      fail($sformatf("track 1 was not read with zero weight and then with weight, or track 3 not with zero weight (%h, %h)",
                     weight_zero_set, weight_zero_cleared));
    end
    if ((name == "false_lock_fast" || name == "false_lock_slow") && weight_zero_cleared == '0) begin
      fail("no track was read with zero weight while MOVED and then with weight again");
    end
    $display("case %s: WEIGHT_ZERO bits read set and then clear %h; the model sets and clears %h", name,
             weight_zero_cleared, expected);
  endtask

  // A core reset alone in mid-detection: the reset falls in the move back of track 0 of tile 0, with track 1
  // MOVED at a negative count, track 2 ARMED at a count over 100 and track 3 MOVED with its indicator set.
  // The words before the reset are compared with the model, and must reach the first word that shows a
  // move, so the block was in that state. A read of WEIGHT_ZERO goes in the first cycle after the reset. The
  // case is then run again from its start, without another reset, so that a state, count, indicator or
  // move kept through the reset changes its words or WEIGHT_ZERO.
  task automatic run_false_lock_reset();
    logic [31:0] value;
    bit acknowledged;
    load_case("false_lock_states");
    if (interrupt_cycle < 0 || interrupt_word < 0) begin
      abort("false_lock_states has no cycle for the core reset");
    end
    arm_watchdog(longint'(stimulus_cycles + drain_cycles) + 60000);
    full_reset();
    write_case_config();
    start_running();
    clear_received();
    reset_polls();
    compare_words = 1'b1;
    stimulus_base = 0;
    fork
      drive_stimulus(interrupt_cycle + 40, 0);
      begin
        wait_stimulus_cycle(interrupt_cycle - 100);
        port_busy = 1'b1;
        read_weight_zero(value);
        port_busy = 1'b0;
        wait_stimulus_cycle(interrupt_cycle);
        core_reset(8);
        register_transfer(1'b0, ADDRESS_WEIGHT_ZERO, '0, value, acknowledged);
        if (!acknowledged || value !== 32'h0) begin
          fail($sformatf("first access after a core reset in mid-detection: WEIGHT_ZERO reads %h", value));
        end
      end
    join
    compare_words = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      if (received_count[i] <= interrupt_word) begin
        fail($sformatf("stream %0d gave %0d words before the core reset; word %0d is the first to show a move", i,
                       received_count[i], interrupt_word));
      end
    end
    $display("false_lock_reset: %0d words on stream 0 compared with the model before the core reset",
             received_count[0]);
    check_defaults("after a core reset in mid-detection");
    $display("false_lock_reset: core reset at stimulus cycle %0d of false_lock_states: done", interrupt_cycle);
    current_test = "false_lock_reset: false_lock_states after the reset";
    run_loaded_case("false_lock_states");
    current_test = "false_lock_reset";
  endtask

  // Sends samples of the four tracks in turn from track 0, the same on every stream.
  task automatic drive_same(input int count);
    logic [9:0] value;
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      value = 10'($urandom);
      smp_valid_drive <= '1;
      for (int i = 0; i < STREAMS; i++) begin
        smp_data_drive[i] <= {1'b0, 2'(n % 4), value};
      end
    end
    @(posedge clk);
    smp_valid_drive <= '0;
  endtask

  // Steps 3 LSB above the negative bound. With every track disabled the step is FREQ_INIT alone: one sample
  // per track at 2^19 - 6 leaves each phase just below a filter phase boundary, and after a stop the phases
  // climb 3 LSB a sample across it. Every stream gets the same samples and must give the same words.
  task automatic check_step_band();
    arm_watchdog(40000);
    full_reset();
    register_write(ADDRESS_TRACK_ENABLE, 32'h0);
    register_write(ADDRESS_FREQ_INIT, 32'h0007_FFFA);
    start_running();
    clear_received();
    drive_same(4);
    repeat (40) @(posedge clk);
    register_write(ADDRESS_CTRL, 32'h0);
    register_write(ADDRESS_FREQ_INIT, 32'(-STEP_LIMIT + 3));
    start_running();
    drive_same(4 * 80);
    repeat (300) @(posedge clk);
    if (received_count[0] < 40) begin
      fail($sformatf("the step band run gave only %0d words", received_count[0]));
    end
    for (int i = 1; i < STREAMS; i++) begin
      if (received_count[i] != received_count[0]) begin
        fail($sformatf("step band: stream %0d gave %0d words, stream 0 %0d", i, received_count[i], received_count[0]));
      end
      for (int w = 0; w < received_count[i] && w < received_count[0] && w < WORD_DEPTH; w++) begin
        if (received[i][w] !== received[0][w]) begin
          fail($sformatf("step band: stream %0d word %0d differs from stream 0:\n  %s\n  %s", i, w,
                         word_text(received[i][w]), word_text(received[0][w])));
          break;
        end
      end
    end
    $display("saturation: steps 3 above the negative bound, %0d words on every stream: done", received_count[0]);
  endtask

  // slips: positions per track, counted in samples
  // The case drives track 3 of every tile across a wrap and back, and steady offsets on the others.
  task automatic check_slips();
    int last_slip [STREAMS][4];
    int words_of [STREAMS][4];
    int slips [2];
    int track;
    int position;
    slips = '{0, 0};
    for (int i = 0; i < STREAMS; i++) begin
      for (int t = 0; t < 4; t++) begin
        last_slip[i][t] = -1000;
        words_of[i][t] = 0;
      end
      for (int w = 0; w < received_count[i] && w < WORD_DEPTH; w++) begin
        track = w % 4;
        if (received[i][w][63:61] == 3'd7) begin
          last_slip[i][track] = -1000;
        end else begin
          if (received[i][w][63:61] != 3'd0) begin
            position = 6 * words_of[i][track] + int'(received[i][w][63:61]) - 1;
            if (position - last_slip[i][track] < 8) begin
              fail($sformatf("stream %0d track %0d: slips at samples %0d and %0d, under 8 apart", i, track,
                             last_slip[i][track], position));
            end
            last_slip[i][track] = position;
            slips[received[i][w][60]]++;
            if (track == 3) begin
              fail($sformatf("stream %0d: the dithering track 3 slips at sample %0d", i, position));
            end
          end
          words_of[i][track]++;
        end
      end
    end
    $display("slips: %0d repeated, %0d dropped samples", slips[0], slips[1]);
    if (slips[0] == 0 || slips[1] == 0) begin
      fail("the slips case does not slip in both directions");
    end
  endtask

  task automatic check_gaps();
    int gap_length;
    int lengths_seen;
    bit strobe_gap;
    bit [63:0] length_mask;
    length_mask = '0;
    strobe_gap = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      gap_length = 0;
      for (int n = 0; n < stimulus_cycles; n++) begin
        if (!stimulus[n][16 * i + 15]) begin
          gap_length++;
          if (n % 4 == 0) begin
            strobe_gap = 1'b1;
          end
        end else if (gap_length > 0) begin
          length_mask[gap_length < 63 ? gap_length : 63] = 1'b1;
          gap_length = 0;
        end
      end
    end
    lengths_seen = $countones(length_mask);
    if (!strobe_gap || lengths_seen < 3) begin
      fail($sformatf("the gaps case lacks gaps on the strobe cycle (%0d) or of several lengths (%0d)",
                     strobe_gap, lengths_seen));
    end
  endtask

  task automatic check_erasures();
    logic [31:0] enabled;
    int erasures;
    enabled = '1;
    for (int n = 0; n < config_count; n++) begin
      if (config_lines[n][39:32] == ADDRESS_TRACK_ENABLE) begin
        enabled = config_lines[n][31:0];
      end
    end
    erasures = 0;
    for (int n = 0; n < stimulus_cycles; n++) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (stimulus[n][16 * i + 15] && stimulus[n][16 * i + 12]) begin
          erasures++;
        end
      end
    end
    if (enabled == '1 || erasures == 0) begin
      fail($sformatf("the erasures case lacks disabled tracks (enable %h) or erasure samples (%0d)", enabled, erasures));
    end
    if ((meta[20] & ~enabled) != ~enabled) begin
      fail($sformatf("disabled tracks %h do not all show zero weight in WEIGHT_ZERO %h", ~enabled, meta[20]));
    end
  endtask

  task automatic check_track_errors(input logic [31:0] status);
    if (discarded_count == 0 || !status[2]) begin
      fail($sformatf("no discarded sample (%0d) or STATUS.track_error clear", discarded_count));
    end
    // A read returns what the core held some cycles after the request rose and before the acknowledge.
    if (track_error_high_first >= 0 && track_error_high_first < first_discard_cycle + 3) begin
      fail($sformatf("STATUS.track_error read 1 at stimulus cycle %0d, before the first wrong track at %0d",
                     track_error_high_first, first_discard_cycle));
    end
    if (track_error_low_last > first_discard_cycle + 20) begin
      fail($sformatf("STATUS.track_error still read 0 at stimulus cycle %0d, after the wrong track at %0d",
                     track_error_low_last, first_discard_cycle));
    end
  endtask

  // backpressure: marker groups, and slips in the data words that follow them
  task automatic check_backpressure(input logic [31:0] status);
    int markers;
    int slips_after;
    logic [31:0] drops;
    markers = 0;
    slips_after = 0;
    for (int i = 0; i < STREAMS; i++) begin
      for (int w = 0; w < received_count[i] && w < WORD_DEPTH; w++) begin
        if (received[i][w][63:61] == 3'd7) begin
          markers++;
          if (w % 4 != 0 || w + 3 >= received_count[i] || received[i][w + 3][63:61] != 3'd7) begin
            fail($sformatf("stream %0d: marker word %0d is not the start of a group of four", i, w));
          end
          for (int k = w + 4; k < w + 8 && k < received_count[i]; k++) begin
            if (received[i][k][63:61] != 3'd0 && received[i][k][63:61] != 3'd7) begin
              slips_after++;
            end
          end
          w += 3;
        end
      end
    end
    drops = '0;
    for (int i = 0; i < STREAMS; i++) begin
      drops |= meta[12 + i];
      if (meta[12 + i] % 4 != 0) begin
        fail($sformatf("DROPS%0d of %0d is not whole groups", i, meta[12 + i]));
      end
    end
    $display("backpressure: %0d marker groups, %0d slips in the groups after them", markers, slips_after);
    if (markers == 0 || drops == 0 || !status[3]) begin
      fail($sformatf("no marker group (%0d), drop count or overflow status (%b)", markers, status[3]));
    end
    if (slips_after == 0) begin
      fail("no data word right after a marker group carries a slip, so the case does not show the flag kept");
    end
  endtask

  // handshake: ready patterns of the case, words taken as ready rises and back to back
  task automatic check_handshake();
    logic [7:0] change;
    int changing;
    int longest_changing;
    int toggling;
    int longest_toggling;
    int shortest_toggling;
    int fewest_waited;
    int fewest_continued;

    changing = 0;
    longest_changing = 0;
    for (int n = 1; n < stimulus_cycles; n++) begin
      change = stimulus[n][135:128] ^ stimulus[n - 1][135:128];
      changing = change != '0 ? changing + 1 : 0;
      if (changing > longest_changing) begin
        longest_changing = changing;
      end
    end

    shortest_toggling = stimulus_cycles;
    fewest_waited = waited_transfers[0];
    fewest_continued = continued_transfers[0];
    for (int i = 0; i < STREAMS; i++) begin
      toggling = 0;
      longest_toggling = 0;
      for (int n = 1; n < stimulus_cycles; n++) begin
        toggling = stimulus[n][128 + i] != stimulus[n - 1][128 + i] ? toggling + 1 : 0;
        if (toggling > longest_toggling) begin
          longest_toggling = toggling;
        end
      end
      if (longest_toggling < shortest_toggling) begin
        shortest_toggling = longest_toggling;
      end
      if (waited_transfers[i] < fewest_waited) begin
        fewest_waited = waited_transfers[i];
      end
      if (continued_transfers[i] < fewest_continued) begin
        fewest_continued = continued_transfers[i];
      end
      if (waited_transfers[i] < 100 || continued_transfers[i] < 100) begin
        fail($sformatf("stream %0d: %0d words taken as ready rose after a wait, %0d followed at once by the next; 100 of each are needed",
                       i, waited_transfers[i], continued_transfers[i]));
      end
    end
    $display("handshake: ready toggles for %0d cycles in a row on every stream and the mask changes for %0d; per stream at least %0d words taken as ready rose after a wait, %0d followed at once by the next",
             shortest_toggling, longest_changing, fewest_waited, fewest_continued);
    if (shortest_toggling < 500 || longest_changing < 600) begin
      fail($sformatf("the handshake case toggles ready for only %0d cycles or changes the mask for only %0d",
                     shortest_toggling, longest_changing));
    end
  endtask

  // throughput over a steady window of whole 24-cycle periods, in which every stream sends four words
  task automatic measure_throughput();
    int window_start;
    int window_end;
    int words;
    real rate;
    for (int n = 0; n < stimulus_cycles; n++) begin
      if (stimulus[n][135:128] != '1) begin
        fail($sformatf("the workload holds a detector stream back at cycle %0d", n));
        break;
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (!stimulus[n][16 * i + 15]) begin
          fail($sformatf("the workload leaves stream %0d empty at cycle %0d", i, n));
          n = stimulus_cycles;
          break;
        end
      end
    end
    window_start = 480;
    window_end = window_start + 24 * ((stimulus_cycles - window_start) / 24);
    if (window_end - window_start < 960) begin
      fail("the workload is too short for a steady window");
      return;
    end
    words = 0;
    for (int i = 0; i < STREAMS; i++) begin
      for (int w = 0; w < received_count[i] && w < WORD_DEPTH; w++) begin
        if (received_cycle[i][w] >= window_start && received_cycle[i][w] < window_end
            && received[i][w][63:61] != 3'd7) begin
          words++;
        end
      end
    end
    rate = 6.0 * words / (window_end - window_start);
    $display("workload: %0d words in stimulus cycles %0d to %0d", words, window_start, window_end);
    $display("FIGURE samples_per_cycle %.4f", rate);
    $display("FIGURE window_start_ns %.1f", (stimulus_base + window_start) * core_period_ns);
    $display("FIGURE window_end_ns %.1f", (stimulus_base + window_end) * core_period_ns);
  endtask

  // Loop latency from the ports: for every track, the first sample that departs from the run with a frozen
  // loop, taken back to the cycle in which it was accepted. The latency counts to the last of the 32 tracks,
  // since the bound is to the new frequency in every accumulator.
  task automatic check_latency();
    int last;
    int first;
    int departed;
    int track;
    int slot;
    int sample;
    int cycle;
    int latency;
    logic [3:0] seen;
    logic [63:0] got;
    logic [63:0] frozen;
    if (meta[22] == '1) begin
      fail("the latency case has no frame with weight");
      return;
    end
    last = -1;
    first = -1;
    departed = 0;
    for (int i = 0; i < STREAMS; i++) begin
      seen = '0;
      for (int w = 0; w < received_count[i] && w < frozen_count[i]; w++) begin
        got = received[i][w];
        frozen = frozen_words[i * WORD_DEPTH + w];
        if (got[63:61] == 3'd7 || frozen[63:61] == 3'd7) begin
          fail("the latency case drops words, so samples cannot be traced to their inputs");
          return;
        end
        track = w % 4;
        if (got != frozen && !seen[track]) begin
          slot = 6;
          for (int s = 5; s >= 0; s--) begin
            if (got[10 * s +: 10] != frozen[10 * s +: 10]) begin
              slot = s;
            end
          end
          if (slot == 6) begin
            slot = int'(got[63:61] != 0 ? got[63:61] : frozen[63:61]) - 1;
          end
          sample = 6 * (w / 4) + slot;
          if (sample >= accepted_count[i][track] || sample >= ACCEPT_DEPTH) begin
            fail($sformatf("stream %0d word %0d: sample %0d of track %0d was never accepted", i, w, sample, track));
            return;
          end
          cycle = accept_cycle[i][track][sample];
          seen[track] = 1'b1;
          departed++;
          if (last < 0 || cycle > last) begin
            last = cycle;
          end
          if (first < 0 || cycle < first) begin
            first = cycle;
          end
        end
      end
    end
    if (departed != STREAMS * 4) begin
      fail($sformatf("only %0d of 32 tracks depart from the run with a frozen global loop", departed));
      return;
    end
    latency = last - int'(meta[22]);
    $display("latency: first frame with weight ends at cycle %0d, first track uses the new word in cycle %0d, the last in cycle %0d",
             meta[22], first, last);
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency > 18 || latency < 1) begin
      fail($sformatf("global loop latency of %0d cycles is outside 1 to 18", latency));
    end
  endtask

  // Replays the first cycles of the workload after a reset. Any state left by the reset shows up as a
  // word that differs from the model. With interrupted set the caller resets the core during the replay,
  // which then only makes traffic and is not compared.
  task automatic replay_workload(input int cycles, input bit interrupted, input string name = "workload");
    int emitted;
    int words;
    load_case(name);
    write_case_config();
    start_running();
    clear_received();
    compare_words = !interrupted;
    drive_stimulus(cycles, 300);
    compare_words = 1'b0;

    // A sample leaves the tile at the sixth accepted sample after it, so the last six stay inside.
    if (!interrupted) begin
      for (int i = 0; i < STREAMS; i++) begin
        emitted = accepted_count[i][0] + accepted_count[i][1] + accepted_count[i][2] + accepted_count[i][3] - 6;
        words = 0;
        for (int t = 0; t < 4; t++) begin
          words += (emitted / 4 + (t < emitted % 4 ? 1 : 0)) / 6;
        end
        if (received_count[i] != words) begin
          fail($sformatf("replay: stream %0d gave %0d words, the model %0d", i, received_count[i], words));
        end
      end
    end
  endtask

  // resets
  task automatic run_resets();
    logic [31:0] value;
    bit acknowledged;
    int at;

    // power-up without reset, with random inputs
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    traffic_on = 1'b1;
    ready_random = 1'b1;
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 2;
    end
    repeat (20) begin
      @(posedge cfg_clk);
      cfg_req_drive <= 1'($urandom);
      cfg_we_drive <= 1'($urandom);
      cfg_addr_drive <= 8'($urandom);
      cfg_wdata_drive <= $urandom;
    end
    // A transfer that the random requests left open may still land after a reset, so the port idles
    // first and the reset then starts from a quiet port.
    @(posedge cfg_clk);
    cfg_req_drive <= 1'b0;
    repeat (16) @(posedge cfg_clk);

    // both resets together at their minimum length, with inputs still random
    arm_watchdog(20000);
    fork
      core_reset(8);
      cfg_reset(4);
      begin
        @(posedge cfg_rst_n);
        register_transfer(1'b0, ADDRESS_ID, '0, value, acknowledged);
        if (!acknowledged || value !== ID_VALUE) begin
          fail($sformatf("first access after both resets: ID reads %h", value));
        end
      end
    join
    traffic_stop();
    check_defaults("after both resets from a random start");
    replay_workload(480, 1'b0);
    $display("resets: random start, both resets at minimum length: done");

    // core reset alone in mid-traffic
    arm_watchdog(30000);
    at = 200 + int'($urandom_range(0, 200));
    stimulus_base = 0;
    fork
      replay_workload(800, 1'b1);
      begin
        wait_stimulus_cycle(at);
        core_reset(8);
        register_transfer(1'b0, ADDRESS_CTRL, '0, value, acknowledged);
        if (!acknowledged || value !== 32'h0) begin
          fail($sformatf("first access after a core reset: CTRL reads %h", value));
        end
      end
    join
    check_defaults("after a core reset in mid-traffic");
    // the weights case coasts from its start, so the reset of the loop and detector state shows too
    replay_workload(480, 1'b0, "weights");
    $display("resets: core reset at stimulus cycle %0d: done", at);

    // A longer core reset with the buffers partly full: ready is held low, then random, and the inputs
    // run on through the reset and after it.
    arm_watchdog(30000);
    start_running();
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 1;
    end
    traffic_ready = '0;
    traffic_on = 1'b1;
    repeat (300 + int'($urandom_range(0, 200))) @(posedge clk);
    ready_random = 1'b1;
    repeat (int'($urandom_range(0, 30))) @(posedge clk);
    core_reset(8 + int'($urandom_range(0, 40)));
    register_transfer(1'b1, ADDRESS_SLICE_LEVEL, 32'd321, value, acknowledged);
    register_expect(ADDRESS_SLICE_LEVEL, 32'd321, '1, "a write in the first cycle after a core reset");
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 2;
    end
    repeat (200) @(posedge clk);
    traffic_stop();
    check_defaults_except_slice();
    core_reset(8);
    replay_workload(480, 1'b0);
    $display("resets: core reset with full buffers: done");
    reset_with_marker_owed();
    reset_while_coasting();
    check_both_resets_mid_traffic();

    // configuration reset alone in mid-traffic: the streams must not notice
    arm_watchdog(30000);
    core_reset(8);
    stimulus_base = 0;
    fork
      replay_workload(1400, 1'b0);
      cfg_resets_during_traffic();
    join
    $display("resets: configuration resets during traffic: done");

    requests_during_resets();
    withdrawn_requests();
    sweep_transfer_resets();
  endtask

  // A core reset while a buffer owes a marker: the reset empties the buffer, so the first group after
  // it is data, not a marker group.
  task automatic reset_with_marker_owed();
    logic [31:0] drops;
    arm_watchdog(30000);
    core_reset(8);
    start_running();
    @(negedge clk);
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 1;
    end
    traffic_ready = '0;
    traffic_on = 1'b1;
    clear_received();

    // every buffer overflows, drains with a marker group, and overflows again
    repeat (1800) @(posedge clk);
    traffic_ready = '1;
    repeat (600) @(posedge clk);
    traffic_ready = '0;
    repeat (1800) @(posedge clk);
    check_marker_groups();
    register_read(ADDRESS_DROPS, drops);
    if (drops == 0) begin
      fail("no group was dropped before the reset, so no marker was owed");
    end
    core_reset(8);
    traffic_stop();
    replay_workload(480, 1'b0);
    $display("resets: core reset with a marker owed after %0d dropped words: done", drops);
  endtask

  // Every stream has given a marker group, and every marker word is part of a whole group in track order.
  function automatic void check_marker_groups();
    int groups;
    for (int i = 0; i < STREAMS; i++) begin
      groups = 0;
      for (int w = 0; w < received_count[i] && w < WORD_DEPTH; w++) begin
        if (received[i][w][63:61] == 3'd7) begin
          if (w % 4 == 0) begin
            groups++;
            for (int k = w + 1; k < w + 4 && k < received_count[i]; k++) begin
              if (received[i][k][63:61] != 3'd7) begin
                fail($sformatf("stream %0d: word %0d of the marker group at word %0d is data", i, k, w));
              end
            end
          end else if (received[i][w - 1][63:61] != 3'd7) begin
            fail($sformatf("stream %0d: marker word %0d does not follow the start of a group", i, w));
          end
        end
      end
      if (groups == 0) begin
        fail($sformatf("stream %0d gave no marker group after it overflowed", i));
      end
    end
  endfunction

  // A core reset that interrupts coasting tracks. The replayed case decides the first sample of every
  // track +1 with a previous sample that must read 0, and starts odd streams coasting on a zero weight,
  // so a previous sample or a coast state kept through the reset changes its words.
  task automatic reset_while_coasting();
    int at;
    arm_watchdog(30000);
    core_reset(8);
    at = 200 + int'($urandom_range(0, 200));
    stimulus_base = 0;
    fork
      replay_workload(800, 1'b1, "weights");
      begin
        wait_stimulus_cycle(at);
        core_reset(8);
      end
    join
    replay_workload(960, 1'b0, "restart");
    $display("resets: core reset at stimulus cycle %0d of coasting traffic: done", at);
  endtask

  task automatic check_defaults_except_slice();
    register_expect(ADDRESS_CTRL, 32'h0, '1, "CTRL after a core reset");
    register_expect(ADDRESS_STATUS, 32'h0, '1, "STATUS after a core reset");
    register_expect(ADDRESS_THRESHOLD, SETTING_DEFAULT[5], '1, "THRESHOLD after a core reset");
    for (int i = 0; i < STREAMS; i++) begin
      register_expect(ADDRESS_DROPS + 8'(i), 32'h0, '1, $sformatf("DROPS%0d after a core reset", i));
    end
  endtask

  task automatic check_both_resets_mid_traffic();
    int at;
    logic [31:0] value;
    bit acknowledged;
    at = 150 + int'($urandom_range(0, 300));
    stimulus_base = 0;
    fork
      replay_workload(800, 1'b1);
      begin
        wait_stimulus_cycle(at);
        fork
          core_reset(8);
          cfg_reset(4);
        join
        register_transfer(1'b0, ADDRESS_CTRL, '0, value, acknowledged);
        if (!acknowledged || value !== 32'h0) begin
          fail($sformatf("first access after both resets in mid-traffic: CTRL reads %h", value));
        end
      end
    join
    check_defaults("after both resets in mid-traffic");
    replay_workload(480, 1'b0, "weights");
    $display("resets: both resets at stimulus cycle %0d: done", at);
  endtask

  // Configuration resets at random points of reads while the workload runs, each followed by an access
  // in the first cycle after it ends.
  task automatic cfg_resets_during_traffic();
    logic [31:0] value;
    bit acknowledged;
    wait_stimulus_cycle(100);
    repeat (4) begin
      fork
        begin
          @(posedge cfg_clk);
          register_transfer(1'b0, ADDRESS_SLICE_LEVEL, '0, value, acknowledged);
        end
        begin
          repeat (int'($urandom_range(0, 8))) @(posedge cfg_clk);
          cfg_reset(4 + int'($urandom_range(0, 2)));
        end
      join
      register_transfer(1'b0, ADDRESS_ID, '0, value, acknowledged);
      if (!acknowledged || value !== ID_VALUE) begin
        fail($sformatf("first access after a configuration reset: ID reads %h", value));
      end
      register_read(ADDRESS_STATUS, value);
      if (value !== STATUS_RUNNING) begin
        fail($sformatf("a configuration reset changed STATUS to %h", value));
      end
    end
  endtask

  // No request is taken while the logic behind the port is in reset.
  task automatic requests_during_resets();
    logic [31:0] value;
    bit acknowledged;
    arm_watchdog(20000);
    full_reset();
    register_write(ADDRESS_THRESHOLD, 32'h2A_AAAA);
    fork
      core_reset(40);
      begin
        repeat (10) @(posedge clk);
        acknowledge_forbidden = 1'b1;
        @(negedge cfg_clk);
        register_transfer(1'b0, ADDRESS_THRESHOLD, '0, value, acknowledged);
        if (!acknowledged || value !== SETTING_DEFAULT[5]) begin
          fail($sformatf("a read waiting through a core reset returns %h, expected the default", value));
        end
      end
      begin
        @(posedge rst_n);
        acknowledge_forbidden = 1'b0;
      end
    join

    // The master holds a request through its own reset: it must wait for the reset to end.
    fork
      cfg_reset(6);
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_req_drive <= 1'b1;
        cfg_we_drive <= 1'b0;
        cfg_addr_drive <= ADDRESS_ID;
        @(posedge cfg_rst_n);
      end
    join
    repeat (40) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        break;
      end
    end
    if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE) begin
      fail($sformatf("a request held through a configuration reset: cfg_ack %b, cfg_rdata %h", cfg_ack, cfg_rdata));
    end
    cfg_req_drive <= 1'b0;
    repeat (40) begin
      @(posedge cfg_clk);
      if (!cfg_ack) begin
        break;
      end
    end
    register_expect(ADDRESS_ID, ID_VALUE, '1, "after a request held through a configuration reset");
    $display("resets: requests during resets: done");
  endtask

  // A write taken by the configuration side while the core is in reset, then withdrawn before any
  // cfg_ack. The bench cannot set a power-up state, so this stands for a request register that powered
  // up set. The core reset has the minimum length, and the configuration reset follows at several
  // delays after rst_n rises, most of them after the core's hold-off has ended.
  task automatic withdrawn_requests();
    int delays [5] = '{0, 40, 100, 150, 300};
    logic [7:0] address;
    logic [31:0] data;
    int rises;
    string where;
    for (int pass = 0; pass < 2; pass++) begin
      address = pass == 0 ? ADDRESS_CTRL : ADDRESS_TRACK_ENABLE;
      data = pass == 0 ? 32'h1 : 32'h0000_00FF;
      foreach (delays[d]) begin
        where = $sformatf("a write of %h to %h withdrawn in a core reset, configuration reset %0d ns after it",
                          data, address, delays[d]);
        arm_watchdog(20000);
        full_reset();
        rises = ack_without_request;

        // The port takes the request at the next cfg_clk edge, about four core cycles into the reset.
        @(posedge cfg_clk);
        cfg_req_drive <= 1'b1;
        cfg_we_drive <= 1'b1;
        cfg_addr_drive <= address;
        cfg_wdata_drive <= data;
        #(CFG_PERIOD_NS - 4.0 * core_period_ns);
        fork
          core_reset(8);
          begin
            @(posedge cfg_clk);
            cfg_req_drive <= 1'b0;
            if (rst_n !== 1'b0 || cfg_ack !== 1'b0) begin
              abort({where, ": the request was not taken and withdrawn inside the core reset"});
            end
          end
        join

        #(delays[d]);
        cfg_reset(4);
        repeat (8) @(posedge cfg_clk);
        if (cfg_ack !== 1'b0) begin
          fail({where, ": cfg_ack is high with no request"});
        end
        check_defaults(where);
        if (ack_without_request != rises) begin
          fail($sformatf("%s: cfg_ack rose %0d times while cfg_req was low", where, ack_without_request - rises));
        end
      end
    end
    $display("resets: writes withdrawn during a core reset, configuration reset 0 to 300 ns after it: done");
  endtask

  // Sweeps a reset across every cfg_clk cycle of a transfer, from two cycles before the request to two
  // after the acknowledge falls, and across the core cycles within them where the core is reset. Outcomes
  // follow the reset-interaction table: the transfer completes with its data or cleanly does not, address
  // and data are never mixed, and the port is idle after.
  int sweep_landed [3] = '{0, 0, 0};
  int sweep_absent [3] = '{0, 0, 0};

  task automatic sweep_transfer_resets();
    logic [31:0] value;
    logic [31:0] threshold;
    logic [31:0] slice;
    bit acknowledged;
    int rise;
    int fall;
    int steps;

    // transfer length
    full_reset();
    @(posedge cfg_clk);
    cfg_req_drive <= 1'b1;
    cfg_we_drive <= 1'b0;
    cfg_addr_drive <= ADDRESS_ID;
    rise = 0;
    do begin
      @(posedge cfg_clk);
      rise++;
    end while (!cfg_ack && rise < 100);
    cfg_req_drive <= 1'b0;
    fall = rise;
    do begin
      @(posedge cfg_clk);
      fall++;
    end while (cfg_ack && fall < 200);
    $display("resets: a transfer takes %0d cfg_clk cycles to cfg_ack and %0d to its fall", rise, fall);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        steps = kind == 0 ? 4 : 1;
        for (int position = -2; position < fall + 2; position++) begin
          for (int step = 0; step < steps; step++) begin
            arm_watchdog(20000);
            register_write(ADDRESS_SLICE_LEVEL, SWEEP_SLICE);
            register_write(ADDRESS_THRESHOLD, SWEEP_OLD);
            @(posedge cfg_clk);
            fork
              begin
                repeat (2) @(posedge cfg_clk);
                register_transfer(write[0], ADDRESS_THRESHOLD, SWEEP_NEW, value, acknowledged);
              end
              begin
                repeat (position + 2) @(posedge cfg_clk);
                #(0.1 + step * CFG_PERIOD_NS / steps);
                case (kind)
                  0: core_reset(8);
                  1: cfg_reset(4);
                  default: fork
                    core_reset(8);
                    cfg_reset(4);
                  join
                endcase
              end
            join

            // port idle within 8 configuration cycles
            repeat (8) @(posedge cfg_clk);
            if (cfg_ack !== 1'b0) begin
              fail($sformatf("cfg_ack still high 8 cycles after a reset in cycle %0d.%0d of a transfer", position, step));
            end
            register_read(ADDRESS_THRESHOLD, threshold);
            register_read(ADDRESS_SLICE_LEVEL, slice);
            register_expect(ADDRESS_CTRL, 32'h0, '1, "CTRL after a reset during a transfer");
            register_expect(ADDRESS_ID, ID_VALUE, '1, "ID after a reset during a transfer");
            check_sweep_outcome(kind, write[0], position, step, acknowledged, value, threshold, slice);
          end
        end
      end
    end
    $display("resets: sweep outcomes of a write (core, configuration, both resets): landed %0d %0d %0d, absent %0d %0d %0d",
             sweep_landed[0], sweep_landed[1], sweep_landed[2], sweep_absent[0], sweep_absent[1], sweep_absent[2]);
    if (sweep_landed[0] == 0 || sweep_absent[0] == 0 || sweep_landed[1] == 0 || sweep_absent[1] == 0) begin
      fail("the sweep did not reach both outcomes of a reset during a transfer");
    end
  endtask

  // For a core reset a write lands when the request waited for the reset to end, and is absent when the
  // reset cleared it. For a configuration reset it is absent when the core never saw the request.
  task automatic check_sweep_outcome(input int kind, input bit write, input int position, input int step,
                                     input bit acknowledged, input logic [31:0] value, input logic [31:0] threshold,
                                     input logic [31:0] slice);
    string where;
    logic [31:0] slice_expected;
    logic [31:0] absent;
    where = $sformatf("%s reset in cycle %0d.%0d of a %s", kind == 0 ? "core" : kind == 1 ? "configuration" : "both",
                      position, step, write ? "write" : "read");
    slice_expected = kind == 1 ? (SWEEP_SLICE & SETTING_MASK[1]) : SETTING_DEFAULT[1];
    absent = kind == 1 ? SWEEP_OLD : SETTING_DEFAULT[5];
    if (slice !== slice_expected) begin
      fail($sformatf("%s: SLICE_LEVEL reads %h, expected %h", where, slice, slice_expected));
    end
    if (kind == 0 && !acknowledged) begin
      fail({where, ": the transfer did not complete"});
    end
    if (write) begin
      if (threshold === SWEEP_NEW) begin
        sweep_landed[kind]++;
      end else if (threshold === absent && !(kind == 1 && acknowledged)) begin
        sweep_absent[kind]++;
      end else begin
        fail($sformatf("%s: THRESHOLD reads %h (acknowledged %0d)", where, threshold, acknowledged));
      end
    end else begin
      if (acknowledged && value !== SWEEP_OLD && !(kind != 1 && value === SETTING_DEFAULT[5])) begin
        fail($sformatf("%s: read data %h", where, value));
      end
      if (threshold !== absent) begin
        fail($sformatf("%s: THRESHOLD reads %h after the reset, expected %h", where, threshold, absent));
      end
    end
  endtask

  // Ready in the first two core cycles after a reset ends, per kind of reset (core, configuration, both)
  // and stream, as bits {second cycle high, second cycle low, first cycle high, first cycle low}. The
  // first cycle is the one in which the reset input rises.
  logic [3:0] release_ready [3][STREAMS];
  int release_transfers [STREAMS];
  int release_holds [STREAMS];

  // Called at the release. Only a configuration reset leaves words behind to move.
  task automatic observe_release(input int kind);
    for (int k = 0; k < 2; k++) begin
      if (k > 0) begin
        @(negedge clk);
      end
      for (int i = 0; i < STREAMS; i++) begin
        release_ready[kind][i][2 * k + int'(det_ready[i])] = 1'b1;
        if (kind == 1 && k == 0 && det_valid[i] === 1'b1) begin
          if (det_ready[i]) begin
            release_transfers[i]++;
          end else begin
            release_holds[i]++;
          end
        end
        if (kind != 1 && det_valid[i] !== 1'b0) begin
          fail($sformatf("det%0d_valid is high in cycle %0d after a core reset", i, k));
        end
      end
    end
  endtask

  // A falling clk edge after which core_cycle has the given parity. Ready from the toggling traffic
  // then has a known value on every stream at a release there.
  task automatic wait_release_edge(input bit parity);
    do begin
      @(negedge clk);
    end while (core_cycle[0] != parity);
  endtask

  task automatic run_handshake_resets();
    int fewest_transfers;
    int fewest_holds;
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < STREAMS; i++) begin
        release_ready[kind][i] = '0;
        release_transfers[i] = 0;
        release_holds[i] = 0;
      end
    end
    arm_watchdog(20000);
    full_reset();
    handshake_configuration_resets();
    for (int both = 0; both < 2; both++) begin
      for (int phase = 0; phase < 2; phase++) begin
        handshake_core_reset(both[0], phase[0]);
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (release_ready[kind][i] != 4'hF) begin
          fail($sformatf("stream %0d: ready took only the values %b in the first two cycles after a %0s reset", i,
                         release_ready[kind][i], kind == 0 ? "core" : kind == 1 ? "configuration" : "combined"));
        end
      end
    end
    fewest_transfers = release_transfers[0];
    fewest_holds = release_holds[0];
    for (int i = 0; i < STREAMS; i++) begin
      if (release_transfers[i] == 0 || release_holds[i] == 0) begin
        fail($sformatf("stream %0d: %0d words moved and %0d held in the first cycle after a configuration reset",
                       i, release_transfers[i], release_holds[i]));
      end
      fewest_transfers = release_transfers[i] < fewest_transfers ? release_transfers[i] : fewest_transfers;
      fewest_holds = release_holds[i] < fewest_holds ? release_holds[i] : fewest_holds;
    end
    $display("handshake resets: at least %0d words moved and %0d held per stream in the first cycle after a configuration reset",
             fewest_transfers, fewest_holds);
  endtask

  // Configuration resets throughout the handshake case, each released at a falling clk edge of
  // alternate parity and followed by a read in its first cycle. The streams must not notice.
  task automatic handshake_configuration_resets();
    logic [31:0] value;
    bit acknowledged;
    int resets;
    arm_watchdog(60000);
    core_reset(8);
    stimulus_base = 0;
    resets = 0;
    fork
      replay_workload(STIMULUS_DEPTH, 1'b0, "handshake");
      begin
        wait_stimulus_cycle(20);
        while (stimulus_now() < stimulus_cycles - 100) begin
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
          repeat (4) @(posedge cfg_clk);
          @(negedge cfg_clk);
          wait_release_edge(1'(resets));
          cfg_rst_n = 1'b1;
          fork
            observe_release(1);
            register_transfer(1'b0, ADDRESS_ID, '0, value, acknowledged);
          join
          if (!acknowledged || value !== ID_VALUE) begin
            fail($sformatf("first access after a configuration reset: ID reads %h", value));
          end
          resets++;
        end
      end
    join
    register_expect(ADDRESS_STATUS, STATUS_RUNNING, '1, "STATUS after configuration resets in the handshake case");
    $display("handshake resets: %0d configuration resets during the handshake case: done", resets);
  endtask

  // A core reset, or both resets, in mid-traffic with full buffers. Ready toggles through the reset and
  // the cycles after it, with the phase given, and the handshake case is then replayed against the model.
  task automatic handshake_core_reset(input bit both, input bit phase);
    logic [31:0] value;
    bit acknowledged;
    arm_watchdog(60000);
    core_reset(8);
    start_running();
    @(negedge clk);
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 1;
    end
    traffic_ready = '0;
    traffic_on = 1'b1;
    repeat (300 + int'($urandom_range(0, 100))) @(posedge clk);
    toggle_phase = phase;
    ready_toggle = 1'b1;
    repeat (int'($urandom_range(1, 40))) @(posedge clk);

    // The core reset lasts at least 8 cycles and the configuration reset at least 4 cfg_clk cycles.
    @(negedge cfg_clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (9) @(posedge clk);
        wait_release_edge(1'b0);
        rst_n = 1'b1;
        observe_release(both ? 2 : 0);
      end
      begin
        if (both) begin
          cfg_rst_n = 1'b0;
          repeat (4) @(posedge cfg_clk);
          @(negedge cfg_clk);
          wait_release_edge(1'b0);
          cfg_rst_n = 1'b1;
          fork
            observe_release(2);
            register_transfer(1'b0, ADDRESS_CTRL, '0, value, acknowledged);
          join
          if (!acknowledged || value !== 32'h0) begin
            fail($sformatf("first access after both resets: CTRL reads %h", value));
          end
        end
      end
    join
    repeat (40) @(posedge clk);
    traffic_stop();
    replay_workload(STIMULUS_DEPTH, 1'b0, "handshake");
    $display("handshake resets: %0s with ready phase %0d, then the handshake case: done",
             both ? "both resets" : "core reset", phase);
  endtask

  // registers
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] programmed [SETTINGS];
    logic [31:0] patterns [6];
    logic [31:0] drops_first;
    logic [31:0] drops_second;
    int markers;

    arm_watchdog(200000);
    full_reset();
    check_defaults("after reset");

    // every setting while stopped
    for (int s = 0; s < SETTINGS; s++) begin
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, $urandom, $urandom};
      foreach (patterns[p]) begin
        register_write(SETTING_ADDRESS[s], patterns[p]);
        register_read(SETTING_ADDRESS[s], value);
        if (!setting_reads(s, patterns[p], value)) begin
          fail($sformatf("setting %h: wrote %h, reads %h", SETTING_ADDRESS[s], patterns[p], value));
        end
        if (SETTING_ADDRESS[s] == ADDRESS_FREQ_INIT) begin
          register_expect(ADDRESS_FREQ, frequency_of(patterns[p]), '1, "FREQ while stopped follows FREQ_INIT");
        end
      end
    end
    for (int s = 0; s < SETTINGS; s++) begin
      programmed[s] = $urandom & SETTING_MASK[s];
    end
    programmed[6] = 32'h00E0_0000;
    for (int s = 0; s < SETTINGS; s++) begin
      register_write(SETTING_ADDRESS[s], programmed[s]);
    end
    register_expect(ADDRESS_FREQ, 32'hFFE0_0000, '1, "FREQ at the negative bound");
    register_write(ADDRESS_FREQ_INIT, 32'h007F_FFFF);
    register_expect(ADDRESS_FREQ, 32'h0020_0000, '1, "FREQ at the positive bound");
    register_write(ADDRESS_FREQ_INIT, programmed[6]);
    register_expect(ADDRESS_STATUS, 32'h0, '1, "no write error while stopped");

    // read-only registers and the running bit ignore writes
    register_write(ADDRESS_STATUS, 32'hFFFF_FFF1);
    register_expect(ADDRESS_STATUS, 32'h0, '1, "STATUS after writing ones while clear");
    register_write(ADDRESS_FREQ, 32'h1234_5678);
    register_write(ADDRESS_WEIGHT_ZERO, 32'hFFFF_FFFF);
    register_write(ADDRESS_ID, 32'h0);
    for (int i = 0; i < STREAMS; i++) begin
      register_write(ADDRESS_DROPS + 8'(i), 32'hFFFF_FFFF);
    end
    register_expect(ADDRESS_FREQ, frequency_of(programmed[6]), '1, "FREQ after a write");
    register_expect(ADDRESS_WEIGHT_ZERO, 32'h0, '1, "WEIGHT_ZERO after a write");
    register_expect(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
    for (int i = 0; i < STREAMS; i++) begin
      register_expect(ADDRESS_DROPS + 8'(i), 32'h0, '1, $sformatf("DROPS%0d after a write", i));
    end

    // unlisted addresses read 0 and ignore writes
    for (int address = 0; address < 256; address++) begin
      if (!register_listed(8'(address))) begin
        register_write(8'(address), 32'hFFFF_FFFF);
        register_expect(8'(address), 32'h0, '1, "unlisted address");
      end
    end
    for (int s = 0; s < SETTINGS; s++) begin
      register_read(SETTING_ADDRESS[s], value);
      if (!setting_reads(s, programmed[s], value)) begin
        fail($sformatf("setting %h reads %h after writes elsewhere, expected %h", SETTING_ADDRESS[s], value, programmed[s]));
      end
    end
    register_expect(ADDRESS_CTRL, 32'h0, '1, "CTRL after writes elsewhere");
    register_expect(ADDRESS_STATUS, 32'h0, '1, "STATUS after writes elsewhere");
    $display("registers: defaults, settings, read-only and unlisted addresses: done");

    // settings refuse writes while running
    register_write(ADDRESS_TRACK_ENABLE, 32'hFFFF_FFFD);
    programmed[0] = 32'hFFFF_FFFD;
    start_running();
    register_expect(ADDRESS_CTRL, 32'h1, '1, "CTRL while running");
    for (int s = 0; s < SETTINGS; s++) begin
      register_write(SETTING_ADDRESS[s], ~programmed[s]);
      register_read(SETTING_ADDRESS[s], value);
      if (!setting_reads(s, programmed[s], value)) begin
        fail($sformatf("setting %h changed to %h by a write while running", SETTING_ADDRESS[s], value));
      end
      register_expect(ADDRESS_STATUS, STATUS_RUNNING | STATUS_WRITE_ERROR, '1, "write_error after a write while running");
      register_write(ADDRESS_STATUS, 32'h0);
      register_expect(ADDRESS_STATUS, STATUS_RUNNING | STATUS_WRITE_ERROR, '1, "writing 0 leaves write_error");
      register_write(ADDRESS_STATUS, STATUS_WRITE_ERROR);
      register_expect(ADDRESS_STATUS, STATUS_RUNNING, '1, "write_error cleared by writing 1");
    end
    register_write(ADDRESS_CTRL, 32'h1);
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_DROPS, 32'h0);
    register_write(8'hFF, 32'h1);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING, '1, "writes to CTRL, read-only and unlisted addresses while running");

    // sticky events: wrong tracks on stream 1, a full buffer on stream 0, a disabled track on tile 0
    arm_watchdog(60000);
    clear_received();
    traffic_mode[0] = 1;
    traffic_mode[1] = 3;
    traffic_ready = 8'hFE;
    traffic_on = 1'b1;
    repeat (200) @(posedge clk);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING | STATUS_TRACK_ERROR, '1, "track_error from wrong tracks");
    register_write(ADDRESS_STATUS, STATUS_TRACK_ERROR);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING | STATUS_TRACK_ERROR, '1, "track_error set again by new wrong tracks");
    traffic_mode[1] = 0;
    repeat (20) @(posedge clk);
    register_write(ADDRESS_STATUS, STATUS_TRACK_ERROR);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING, '1, "track_error cleared by writing 1");
    register_read(ADDRESS_WEIGHT_ZERO, value);
    if (value[1] !== 1'b1 || value[31:4] !== '0) begin
      fail($sformatf("WEIGHT_ZERO reads %h: the disabled track 1 must be set and idle tiles clear", value));
    end
    register_write(ADDRESS_WEIGHT_ZERO, 32'h0);
    register_expect(ADDRESS_WEIGHT_ZERO, value, 32'h2, "WEIGHT_ZERO after a write");

    // 256 words at one word per six cycles fill the buffer after about 1,540 cycles
    repeat (1500) @(posedge clk);
    register_read(ADDRESS_DROPS, drops_first);
    repeat (300) @(posedge clk);
    register_read(ADDRESS_DROPS, drops_second);
    if (drops_second == 0 || drops_second % 4 != 0 || drops_second <= drops_first) begin
      fail($sformatf("DROPS0 reads %0d then %0d while the buffer is held full", drops_first, drops_second));
    end
    for (int i = 1; i < STREAMS; i++) begin
      register_expect(ADDRESS_DROPS + 8'(i), 32'h0, '1, $sformatf("DROPS%0d of a stream that never fills", i));
    end
    register_expect(ADDRESS_STATUS, STATUS_RUNNING | STATUS_OVERFLOW, '1, "overflow while the buffer is full");
    register_write(ADDRESS_STATUS, STATUS_OVERFLOW);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING | STATUS_OVERFLOW, '1, "overflow set again by new drops");
    register_write(ADDRESS_DROPS, 32'h0);
    register_read(ADDRESS_DROPS, value);
    if (value < drops_second) begin
      fail($sformatf("DROPS0 fell from %0d to %0d after a write", drops_second, value));
    end
    traffic_ready = 8'hFF;
    repeat (1800) @(posedge clk);
    register_write(ADDRESS_STATUS, STATUS_OVERFLOW);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING, '1, "overflow cleared by writing 1 once drained");
    markers = 0;
    for (int w = 0; w < received_count[0] && w < WORD_DEPTH; w++) begin
      if (received[0][w][63:61] == 3'd7) begin
        markers++;
        if (w % 4 != 0 && received[0][w - 1][63:61] != 3'd7) begin
          fail($sformatf("stream 0: a marker group starts at word %0d, out of track order", w));
        end
      end
    end
    if (markers % 4 != 0 || markers == 0 || received_count[1] != 0) begin
      fail($sformatf("stream 0 gave %0d marker words after the drops; stream 1 gave %0d words", markers, received_count[1]));
    end

    // stopping, then a core reset returns everything to its default
    traffic_stop();
    register_write(ADDRESS_CTRL, 32'h0);
    register_expect(ADDRESS_STATUS, 32'h0, 32'h1, "running after the run bit is cleared");
    register_write(ADDRESS_SLICE_LEVEL, 32'd77);
    register_expect(ADDRESS_SLICE_LEVEL, 32'd77, '1, "a setting written once stopped again");
    core_reset(8);
    check_defaults("after a core reset");
    $display("registers: writes while running, sticky status, drops and reset: done");

    check_run_boundary();

    // settings at the ends of their ranges, against the model
    current_test = "limits";
    run_case("limits");
    current_test = "loop_limits";
    run_case("loop_limits");
    $display("registers: settings at the ends of their ranges: done");
  endtask

  // A write whose request is taken at a cfg_clk edge at least 150 ps from any clk edge, so the core's
  // synchronizer takes it at a known edge. Returns the core cycles counted at that cfg_clk edge.
  task automatic timed_write(input logic [7:0] address, input logic [31:0] data, output longint taken);
    logic [31:0] unused;
    bit acknowledged;
    real offset;
    real margin;
    repeat (3) @(posedge cfg_clk);
    do begin
      @(posedge cfg_clk);
      offset = $realtime + CFG_PERIOD_NS - last_clk_rise;
      offset = offset - core_period_ns * $floor(offset / core_period_ns);
      margin = offset < core_period_ns - offset ? offset : core_period_ns - offset;
    end while (margin < 0.15);
    register_transfer(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("timed write of %h to address %h was not acknowledged", data, address));
    end
    taken = request_cycle;
  endtask

  // Stamps carry 9 bits of the cycle; this puts one back in the 512 cycles up to reference.
  function automatic longint unstamp(input logic [8:0] stamp, input longint reference);
    return reference - longint'((9'(reference) - stamp) & 9'h1FF);
  endfunction

  // Where a stream stops when the run bit falls. With every track disabled and FREQ_INIT 0 the filter is a
  // pure delay of 9 samples, so the words list the stamps taken in. The tile takes nothing while its copy of
  // the run bit is clear and loses the two samples still in the feeder, so the last stamp taken in is the
  // first plus the core cycles between the two timed requests, less 3.
  task automatic check_run_boundary();
    longint rise_taken;
    longint fall_taken;
    longint first [STREAMS];
    longint last [STREAMS];
    longint predicted;
    logic [63:0] word;
    logic [9:0] sample;
    int resume_track;
    int index;
    bit after;

    arm_watchdog(40000);
    full_reset();
    register_write(ADDRESS_TRACK_ENABLE, 32'h0);
    clear_received();

    // track 0 only until the run bit is up: the first one is taken, the rest are discarded
    @(negedge clk);
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 4;
    end
    traffic_ready = '1;
    traffic_on = 1'b1;
    repeat (20) @(posedge clk);
    timed_write(ADDRESS_CTRL, 32'h1, rise_taken);
    run_generation++;
    register_expect(ADDRESS_STATUS, STATUS_RUNNING, STATUS_RUNNING, "running after the run bit is set");
    repeat (10) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < STREAMS; i++) begin
      traffic_track[i] = 1;
      traffic_mode[i] = 5;
    end
    repeat (40) @(posedge clk);
    timed_write(ADDRESS_CTRL, 32'h0, fall_taken);
    repeat (20) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 0;
    end
    if (fall_taken - rise_taken > 400) begin
      abort($sformatf("the run bit was set for %0d cycles, too long for 9-bit stamps", fall_taken - rise_taken));
    end

    // The first sample taken is track 0's sample 9, the fourth of its second word.
    for (int i = 0; i < STREAMS; i++) begin
      if (received_count[i] < 8) begin
        abort($sformatf("stream %0d gave only %0d words while running", i, received_count[i]));
      end
      first[i] = unstamp(received[i][4][38:30], rise_taken + 256);
    end
    predicted = first[0] + (fall_taken - rise_taken) - 3;
    resume_track = (int'(stamped_track[9'(predicted)]) + 1) % 4;

    // restart where the tile expects it, then flush every stamp out
    register_write(ADDRESS_STATUS, STATUS_TRACK_ERROR);
    start_running();
    repeat (10) @(posedge clk);
    @(negedge clk);
    traffic_epoch = 1'b1;
    for (int i = 0; i < STREAMS; i++) begin
      traffic_track[i] = resume_track;
      traffic_mode[i] = 5;
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < STREAMS; i++) begin
      traffic_mode[i] = 0;
    end
    repeat (200) @(posedge clk);
    register_expect(ADDRESS_STATUS, STATUS_RUNNING, '1,
                    "no sample discarded when the stream resumes at the track after the last one taken in");

    // the last stamp of the first epoch on each stream
    for (int i = 0; i < STREAMS; i++) begin
      last[i] = -1;
      for (int t = 0; t < 4; t++) begin
        after = 1'b0;
        for (int w = t; w < received_count[i] && w < WORD_DEPTH; w += 4) begin
          word = received[i][w];
          for (int slot = 0; slot < 6; slot++) begin
            index = 6 * (w / 4) + slot;
            sample = word[10 * slot +: 10];
            if (index >= 9 && !sample[9]) begin
              if (after) begin
                fail($sformatf("stream %0d track %0d: a stamp from before the stop follows one from after it", i, t));
              end
              if (unstamp(sample[8:0], fall_taken + 100) > last[i]) begin
                last[i] = unstamp(sample[8:0], fall_taken + 100);
              end
            end else if (index >= 9) begin
              after = 1'b1;
            end
          end
        end
      end
      if (first[i] != first[0] || last[i] != predicted) begin
        fail($sformatf("stream %0d: stamps %0d to %0d taken in, expected %0d to %0d (run bit set for %0d cycles)",
                       i, first[i], last[i], first[0], predicted, fall_taken - rise_taken));
      end
    end
    $display("registers: run bit set for %0d cycles, stamps %0d to %0d taken in", fall_taken - rise_taken,
             first[0], last[0]);
    traffic_stop();
  endtask

  function automatic bit register_listed(input logic [7:0] address);
    return address <= ADDRESS_ID || (address >= ADDRESS_DROPS && address < ADDRESS_DROPS + 8);
  endfunction

  // runs
  initial begin
    string tests;
    string name;
    int start;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    void'($value$plusargs("cases=%s", cases_folder));
    if (!$value$plusargs("test=%s", tests)) begin
      abort("no +test=NAME given");
    end
    if (tests == "resets") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    start = 0;
    for (int n = 0; n <= tests.len(); n++) begin
      if (n == tests.len() || tests.getc(n) == ",") begin
        name = tests.substr(start, n - 1);
        start = n + 1;
        current_test = name;
        $display("test %s", name);
        // The back-pressure run also holds the two handshake tests, because the bench allows
        // twelve runs and every one is taken.
        case (name)
          "resets": run_resets();
          "handshake_resets": run_handshake_resets();
          "registers": run_registers();
          "false_lock_reset": run_false_lock_reset();
          "backpressure": begin
            run_case(name);
            current_test = "handshake";
            $display("test %s", current_test);
            run_case(current_test);
            current_test = "handshake_resets";
            $display("test %s", current_test);
            run_handshake_resets();
          end
          default: run_case(name);
        endcase
      end
    end
    finish_run();
  end

endmodule
