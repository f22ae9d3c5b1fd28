module tx_gso_tb #(
  // header window that the vectors were generated for and the ID register reports; it must match the DUT's
  parameter int HDR_BYTES = 192
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int INGRESS_DEPTH = 32768;
  localparam int EGRESS_DEPTH = 65536;
  localparam int FRAME_DEPTH = 32768;
  localparam int STALL_LIMIT = 20000;
  localparam int REG_WAIT_LIMIT = 64;
  localparam int IDLE_POLL_LIMIT = 64;

  // a first beat after at least this many idle cycles starts a STATUS trial
  localparam int STATUS_TRIAL_GAP = 16;
  localparam int STATUS_SETTLE = 40;
  localparam int STATUS_READ_EDGES = 3;

  localparam realtime REG_PERIOD = 10ns;

  // register port inputs change this long after a reg_clk edge, well inside its input budget
  localparam realtime REG_HOLD = 1ns;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_TCP_FLAGS = 10'h002;
  localparam logic [9:0] ADDR_INJECT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_SCRATCH = 10'h005;
  localparam logic [9:0] ADDR_COUNTERS = 10'h010;

  localparam logic [31:0] ID_VALUE = {16'h6750, 8'(HDR_BYTES / 16), 8'h01};
  localparam logic [31:0] TCP_FLAGS_RESET = 32'h007F_76F6;
  localparam logic [31:0] TCP_FLAGS_TEST = 32'h00A5_C3F0;

  localparam string COUNTER_NAMES [8] = '{"SP_IN", "SEG_OUT", "PASS_WHOLE", "DESC_ERR",
                                          "PAR_IN", "PAR_BANK", "PAR_TMPL", "POISONED"};

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [511:0] in_tdata = '0;
  logic [63:0]  in_tpar = '0;
  logic [63:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [63:0]  in_tdesc = '0;
  logic [511:0] out_tdata;
  logic [63:0]  out_tpar;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tx_gso dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (in_tdata),
    .in_tpar    (in_tpar),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdesc   (in_tdesc),
    .out_tdata  (out_tdata),
    .out_tpar   (out_tpar),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  string single_case = "";
  int    seed = 1;
  real   period_ns = 1.0;
  bit    use_gaps = 1'b0;
  bit    ready_random = 1'b0;
  string ready_mode = "high";
  int    max_failures = 1;
  int    failures = 0;

  // vectors of the current case
  logic [719:0] ingress_mem [INGRESS_DEPTH];
  logic [647:0] egress_mem [EGRESS_DEPTH];
  logic [63:0]  frame_mem [FRAME_DEPTH];
  logic [31:0]  counter_mem [8];
  string        case_name = "";
  int           ingress_count = 0;
  int           egress_count = 0;
  int           frame_count = 0;

  // ingress driver state
  bit           ingress_active = 1'b0;
  bit           ingress_done = 1'b0;
  int           ingress_index = 0;
  int           gap_left = 0;
  int           ingress_stop = INGRESS_DEPTH;
  int           accept_cycle [INGRESS_DEPTH];
  int           accept_sent [INGRESS_DEPTH];

  // egress checker state
  bit           egress_armed = 1'b0;
  int           egress_index = 0;
  int           frames_started = 0;
  int           frames_done = 0;
  int           frame_beat = 0;
  int           frame_first_cycle [FRAME_DEPTH];
  int           frame_last_cycle [FRAME_DEPTH];

  // STATUS reads judged against the ports
  int           frames_in = 0;
  bit           held_now = 1'b0;
  bit           held_before = 1'b0;
  bit           valid_before = 1'b0;
  int           status_edges = 0;
  int           status_cycle = 0;
  bit           status_busy = 1'b0;
  bit           status_on_port = 1'b0;
  bit           status_held = 1'b0;

  // port and run supervision
  int           cycle = 0;
  int           last_progress = 0;
  int           cycle_budget = 100000;
  bit           reset_seen = 1'b0;
  int           since_release = -1;
  logic [31:0]  random_state = 32'h1;
  int           ready_left = 0;
  int           ready_percent = 100;
  int           cases_sent = 0;

  // rst_n pulses between two clk edges
  localparam int PULSE_QUIET_EDGES = 4;
  bit           ready_low = 1'b0;
  int           pulse_edges = -1;
  int           pulse_width_ps = 0;
  bit           pulse_discard = 1'b0;

  // register port supervision
  bit           access_open = 1'b0;
  bit           access_abandoned = 1'b0;
  int           access_rises = 0;
  logic         ack_seen = 1'b0;
  realtime      access_start_time = 0;
  realtime      access_ack_time = 0;
  realtime      access_rise_time = 0;
  int           core_reset_edges = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // reg_clk runs at 100 MHz with an offset that keeps its edges off the clk edges
  initial begin
    #(3.37ns);
    forever begin
      #(REG_PERIOD / 2);
      reg_clk = ~reg_clk;
    end
  end

  // +max_failures=N lets a debugging run go on past the first failure
  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s: %s (case %s, cycle %0d)", test_name, reason, case_name, cycle);
    if (failures >= max_failures) begin
      $fatal(1, "%s", reason);
    end
  endtask

  function automatic void restart_ready(input int number);
    random_state = (32'(seed) ^ 32'h9E37_79B9) + 32'(number) * 32'h6C8E_9CF5;
    if (random_state == 32'h0) begin
      random_state = 32'h1;
    end
    ready_left = 0;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // case loading

  function automatic string case_file(input string name, input string file);
    return {case_root, "/", name, "/", file};
  endfunction

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    int first_flags;
    int gap_sum;

    case_name = name;
    require_file(case_file(name, "ingress.hex"));
    require_file(case_file(name, "egress.hex"));
    require_file(case_file(name, "frames.hex"));
    require_file(case_file(name, "counters.hex"));
    $readmemh(case_file(name, "ingress.hex"), ingress_mem);
    $readmemh(case_file(name, "egress.hex"), egress_mem);
    $readmemh(case_file(name, "frames.hex"), frame_mem);
    $readmemh(case_file(name, "counters.hex"), counter_mem);

    ingress_count = -1;
    gap_sum = 0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      if (ingress_mem[i][647] === 1'b1) begin
        ingress_count = i;
        break;
      end
      gap_sum += int'(ingress_mem[i][719:712]);
    end
    if (ingress_count < 0) begin
      fail($sformatf("ingress.hex of %s has no end line within %0d lines", name, INGRESS_DEPTH));
    end

    egress_count = -1;
    first_flags = 0;
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      if (egress_mem[i][647] === 1'b1) begin
        egress_count = i;
        break;
      end
      if (egress_mem[i][641] === 1'b1) begin
        first_flags++;
      end
    end
    if (egress_count < 0) begin
      fail($sformatf("egress.hex of %s has no end line within %0d lines", name, EGRESS_DEPTH));
    end

    frame_count = -1;
    for (int i = 0; i < FRAME_DEPTH; i++) begin
      if (frame_mem[i][63:62] === 2'b11) begin
        frame_count = i;
        break;
      end
    end
    if (frame_count < 0) begin
      fail($sformatf("frames.hex of %s has no end line within %0d lines", name, FRAME_DEPTH));
    end
    for (int i = 0; i < frame_count; i++) begin
      if (frame_mem[i][63] && (i == 0 || frame_mem[i][62:61] != 2'b00)) begin
        fail($sformatf("frames.hex of %s: frame %0d cannot be a short last segment", name, i));
      end
      if (frame_mem[i][61] && (frame_mem[i][62] || frame_mem[i][45:40] == 6'd0)) begin
        fail($sformatf("frames.hex of %s: frame %0d ends in a header beat but %s", name, i,
                       "is pass-whole or has no headers"));
      end
    end
    if (frame_count != first_flags) begin
      fail($sformatf("vectors of %s disagree: frames.hex lists %0d frames, egress.hex starts %0d",
                     name, frame_count, first_flags));
    end

    if (!use_gaps) begin
      gap_sum = 0;
    end
    cycle_budget += 4 * (ingress_count + gap_sum + egress_count) + 20000;
    $display("case %s: %0d ingress beats, %0d egress beats, %0d frames",
             name, ingress_count, egress_count, frame_count);
  endtask

  // ingress driver, called once per clk edge

  task automatic drive_ingress();
    logic [719:0] line;

    if (in_tvalid && in_tready === 1'b1) begin
      accept_cycle[ingress_index] = cycle;
      accept_sent[ingress_index] = egress_index;
      ingress_index++;
      gap_left = use_gaps ? int'(ingress_mem[ingress_index][719:712]) : 0;
      last_progress = cycle;
    end

    if (!rst_n || !ingress_active) begin
      in_tvalid <= 1'b0;
      ingress_active = ingress_active && rst_n;
    end else if (in_tvalid && in_tready !== 1'b1) begin
      // the offered beat holds until it is taken
    end else if (ingress_index >= ingress_count) begin
      in_tvalid <= 1'b0;
      ingress_active = 1'b0;
      ingress_done = 1'b1;
    end else if (ingress_index >= ingress_stop) begin
      in_tvalid <= 1'b0;
    end else if (gap_left > 0) begin
      in_tvalid <= 1'b0;
      gap_left--;
    end else begin
      line = ingress_mem[ingress_index];
      in_tvalid <= 1'b1;
      in_tdesc <= line[711:648];
      in_tlast <= line[640];
      in_tkeep <= line[639:576];
      in_tpar <= line[575:512];
      in_tdata <= line[511:0];
    end
  endtask

  task automatic start_ingress();
    ingress_index = 0;
    frames_in = 0;
    ingress_done = 1'b0;
    gap_left = use_gaps ? int'(ingress_mem[0][719:712]) : 0;
    ingress_active = 1'b1;
  endtask

  // egress checker, called once per clk edge

  function automatic int bad_parity_lanes(input logic [575:0] beat);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if (^{beat[512 + i], beat[8 * i +: 8]} !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_beat_mismatch(input logic [647:0] expected);
    int lane;

    $display("mismatch at egress beat %0d of %s (frame %0d, beat %0d of the frame)",
             egress_index, case_name, frames_started - (expected[641] ? 0 : 1),
             expected[641] ? 0 : frame_beat);
    lane = -1;
    for (int i = 0; i < 64; i++) begin
      if (lane < 0 && out_tdata[8 * i +: 8] !== expected[8 * i +: 8]) begin
        lane = i;
      end
    end
    if (lane >= 0) begin
      $display("  data: first differing lane %0d, expected %02h got %02h", lane,
               expected[8 * lane +: 8], out_tdata[8 * lane +: 8]);
      $display("  data expected %0128h", expected[511:0]);
      $display("  data got      %0128h", out_tdata);
    end
    if (out_tpar !== expected[575:512]) begin
      $display("  par  expected %016h got %016h", expected[575:512], out_tpar);
    end
    if (out_tpar !== expected[575:512]) begin
      $display("  lanes failing odd parity: expected %0d, got %0d", bad_parity_lanes(expected[575:0]),
               bad_parity_lanes({out_tpar, out_tdata}));
    end
    if (out_tkeep !== expected[639:576]) begin
      $display("  keep expected %016h got %016h", expected[639:576], out_tkeep);
    end
    if (out_tlast !== expected[640]) begin
      $display("  last expected %0b got %0b", expected[640], out_tlast);
    end
  endtask

  task automatic check_egress();
    logic [647:0] expected;
    string field;

    if (reset_seen && rst_n && $isunknown(out_tvalid)) begin
      fail("out_tvalid is unknown");
    end
    if (!(out_tvalid === 1'b1 && out_tready)) begin
      return;
    end

    last_progress = cycle;
    if (!egress_armed || egress_index >= egress_count) begin
      fail($sformatf("egress beat beyond the expected %0d beats", egress_count));
      return;
    end
    expected = egress_mem[egress_index];
    if (out_tdata !== expected[511:0] || out_tpar !== expected[575:512] ||
        out_tkeep !== expected[639:576] || out_tlast !== expected[640]) begin
      report_beat_mismatch(expected);
      field = (out_tdata !== expected[511:0]) ? "data" :
              (out_tpar !== expected[575:512]) ? "parity" :
              (out_tkeep !== expected[639:576]) ? "keep" : "last";
      fail($sformatf("egress beat %0d differs in %s", egress_index, field));
    end

    if (expected[641]) begin
      frame_first_cycle[frames_started] = cycle;
      frames_started++;
      frame_beat = 0;
    end
    frame_beat++;
    if (expected[640]) begin
      frame_last_cycle[frames_started - 1] = cycle;
      frames_done++;
    end
    egress_index++;
  endtask

  task automatic arm_egress();
    egress_index = 0;
    frames_started = 0;
    frames_done = 0;
    frame_beat = 0;
    egress_armed = 1'b1;
  endtask

  // egress back-pressure

  task automatic drive_out_ready();
    if (ready_low) begin
      out_tready <= 1'b0;
      return;
    end
    if (!ready_random) begin
      out_tready <= 1'b1;
      return;
    end
    if (ready_left == 0) begin
      ready_left = 1 + int'(next_random() % 64);
      case (next_random() % 6)
        0: ready_percent = 100;
        1: ready_percent = 100;
        2: ready_percent = 75;
        3: ready_percent = 50;
        4: ready_percent = 10;
        default: ready_percent = 0;
      endcase
    end
    ready_left--;
    out_tready <= int'(next_random() % 100) < ready_percent;
  endtask

  // reset rules at the ports, watchdog and budget

  task automatic watch_ports();
    if (!rst_n) begin
      if (reset_seen && (in_tready !== 1'b0 || out_tvalid !== 1'b0)) begin
        fail($sformatf("in_tready %b and out_tvalid %b while rst_n is low", in_tready, out_tvalid));
      end
    end else if (since_release >= 0) begin
      since_release++;
      if (in_tready === 1'b1) begin
        since_release = -1;
      end else if (since_release >= 9) begin
        fail("in_tready did not rise within 8 cycles after rst_n rose");
      end
    end
    if (reset_seen && rst_n && $isunknown(in_tready)) begin
      fail("in_tready is unknown");
    end

    // the ports stay idle until the core reset has acted on the logic behind them
    if (pulse_edges >= 0) begin
      pulse_edges++;
      if (in_tready !== 1'b0 || out_tvalid !== 1'b0) begin
        fail($sformatf("in_tready %b and out_tvalid %b at clk edge %0d after a %0d ps rst_n pulse, %s%s%s",
                       in_tready, out_tvalid, pulse_edges, pulse_width_ps, "before the core reset acted",
                       in_tready === 1'b1 && in_tvalid ? $sformatf(": ingress beat %0d is taken", ingress_index) : "",
                       out_tvalid === 1'b1 && out_tready ? ": a beat of a frame held before the reset is taken" : ""));
      end
      if (pulse_edges >= PULSE_QUIET_EDGES) begin
        pulse_edges = -1;
      end
    end
    if (pulse_discard && out_tvalid === 1'b1 && out_tready) begin
      fail($sformatf("egress beat taken after a %0d ps rst_n pulse that discarded every frame", pulse_width_ps));
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("nothing moved for %0d cycles (ingress beat %0d of %0d, egress beat %0d of %0d)",
                     STALL_LIMIT, ingress_index, ingress_count, egress_index, egress_count));
    end
    if (cycle > cycle_budget) begin
      fail($sformatf("run passed its budget of %0d cycles", cycle_budget));
    end
  endtask

  // The core samples STATUS in the cycle that ends at the fourth clk edge after the reg_clk edge that raises
  // its request, and the value was registered from the idle flags of the cycle before. A beat taken at the end
  // of that cycle is not yet in any flag, so only frames held in it count, with out_tvalid in both cycles.
  task automatic track_status();
    if (status_edges > 0) begin
      status_edges--;
      if (status_edges == 0) begin
        status_cycle = cycle;
        status_held = held_before;
        status_on_port = out_tvalid === 1'b1;
        status_busy = held_before || valid_before || status_on_port;
      end
    end

    while (frames_in < frame_count && int'(frame_mem[frames_in][19:0]) < ingress_index) begin
      frames_in++;
    end
    held_before = held_now;
    held_now = frames_in > frames_done;
    valid_before = out_tvalid === 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    watch_ports();
    check_egress();
    drive_ingress();
    track_status();
    drive_out_ready();
  end

  // register port monitor

  int reg_reset_edges;

  always @(posedge reg_clk) begin
    if (reg_ack !== ack_seen) begin
      last_progress = cycle;
    end
    // a rise seen now took place at the previous edge
    if (reg_ack === 1'b1 && ack_seen !== 1'b1) begin
      access_rises++;
      access_rise_time = $realtime - REG_PERIOD;
      if (access_abandoned) begin
        fail("an access interrupted by reg_rst_n completed");
      end else if (reg_rst_n && !access_open) begin
        fail("reg_ack rose with no access open");
      end else if (reg_rst_n && access_rises > 1) begin
        fail("reg_ack rose twice for one access");
      end else if (core_reset_edges > 3) begin
        fail("reg_ack rose while the core is in reset");
      end
    end
    ack_seen = reg_ack;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

    // reg_ack falls by the third reg_clk edge after reg_rst_n falls, the
    // synchronizer's latency; the value sampled here is the one before this edge
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    if (reg_reset_edges > 3 && reg_ack !== 1'b0) begin
      fail("reg_ack is not low while reg_rst_n is low");
    end
  end

  // register access

  task automatic reg_begin(input logic write, input logic [9:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    access_start_time = $realtime;
    #(REG_HOLD);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_open = 1'b1;
    access_rises = 0;
  endtask

  task automatic reg_finish(output logic [31:0] data);
    int waited;

    waited = 0;
    do begin
      @(posedge reg_clk);
      if (rst_n) begin
        waited++;
      end
      if (waited > REG_WAIT_LIMIT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (address %03h)", REG_WAIT_LIMIT, reg_addr));
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    access_ack_time = $realtime;
    #(REG_HOLD);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_WAIT_LIMIT) begin
        fail("reg_ack stays high after reg_req fell");
      end
    end while (reg_ack !== 1'b0);
    if (access_rises != 1) begin
      fail($sformatf("reg_ack rose %0d times for one access", access_rises));
    end
    access_open = 1'b0;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_begin(1'b0, address, 32'h0);
    reg_finish(data);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_begin(1'b1, address, data);
    reg_finish(unused);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)",
                     what, address, value, expected, mask));
    end
  endtask

  // resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    last_progress = cycle;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    since_release = 0;
    last_progress = cycle;
  endtask

  task automatic core_reset(input int hold_cycles);
    core_reset_assert();
    repeat (hold_cycles) @(posedge clk);
    core_reset_release();
    wait (since_release < 0);
    repeat (4) @(posedge clk);
  endtask

  task automatic power_on_reset();
    #(0.1ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_seen = 1'b1;
    #(60ns);
    reg_rst_n = 1'b1;
    core_reset_release();
    wait (since_release < 0);
    repeat (4) @(posedge clk);
  endtask

  // case sequence

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] tcp_flags,
                           input logic [31:0] inject);
    if (ctrl != 32'h0) begin
      reg_write(ADDR_CTRL, ctrl);
      reg_expect(ADDR_CTRL, ctrl, 32'hFFFF_FFFF, "CTRL after write");
    end
    if (tcp_flags != TCP_FLAGS_RESET) begin
      reg_write(ADDR_TCP_FLAGS, tcp_flags);
      reg_expect(ADDR_TCP_FLAGS, tcp_flags, 32'hFFFF_FFFF, "TCP_FLAGS after write");
    end
    if (inject != 32'h0) begin
      reg_write(ADDR_INJECT, inject);
      reg_expect(ADDR_INJECT, inject, 32'h0000_0007, "INJECT held while idle");
    end
  endtask

  task automatic start_case();
    arm_egress();
    start_ingress();
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < IDLE_POLL_LIMIT; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
      repeat (50) @(posedge clk);
    end
    fail("STATUS.idle stays 0 after the case drained");
  endtask

  task automatic check_counters();
    logic [31:0] value [8];
    bit mismatch;

    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_COUNTERS + 10'(i), value[i]);
    end
    mismatch = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (value[i] !== counter_mem[i]) begin
        $display("  counter %s expected %0d got %0d", COUNTER_NAMES[i], counter_mem[i], value[i]);
        mismatch = 1'b1;
      end
    end
    if (mismatch) begin
      fail("counters differ from counters.hex");
    end else begin
      $display("case %s: counters match", case_name);
    end
  endtask

  task automatic finish_case();
    wait (ingress_done && egress_index >= egress_count);
    wait_idle();
    repeat (16) @(posedge clk);
    egress_armed = 1'b0;
    $display("case %s: %0d frames checked", case_name, frames_done);
    check_counters();
  endtask

  task automatic send_case(input string name, input logic [31:0] ctrl, input logic [31:0] tcp_flags,
                           input logic [31:0] inject);
    // A later case restarts the out_tready pattern, so that the pattern it meets does not depend on
    // how long the cases before it took.
    if (cases_sent > 0) begin
      restart_ready(cases_sent);
    end
    cases_sent++;
    core_reset(6);
    load_case(name);
    configure(ctrl, tcp_flags, inject);
    start_case();
    finish_case();
    if (inject != 32'h0) begin
      reg_expect(ADDR_INJECT, 32'h0, 32'h0000_0007, "INJECT after its injection");
    end
  endtask

  task automatic run_case(input string name, input logic [31:0] ctrl, input logic [31:0] tcp_flags,
                          input logic [31:0] inject);
    send_case(name, ctrl, tcp_flags, inject);
    check_latency();
  endtask

  // figures and header latency

  function automatic bit gaps_between(input int first, input int last);
    if (!use_gaps) begin
      return 1'b0;
    end
    for (int i = first; i <= last; i++) begin
      if (ingress_mem[i][719:712] != 8'h0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int packet_start(input int beat);
    int first;
    first = beat;
    while (first > 0 && ingress_mem[first - 1][640] !== 1'b1) begin
      first--;
    end
    return first;
  endfunction

  // A single segment whose payload ends in a header beat is timed from its super-packet's first beat,
  // because the walk needs that beat. A short last segment closed by its predecessor's beat is timed
  // from the predecessor's last beat.
  function automatic int frame_latency(input int f);
    logic [63:0] entry;
    entry = frame_mem[f];
    if (entry[61]) begin
      return frame_first_cycle[f] - accept_cycle[packet_start(int'(entry[19:0]))];
    end
    if (entry[63] && f > 0) begin
      return frame_first_cycle[f] - frame_last_cycle[f - 1];
    end
    return frame_first_cycle[f] - accept_cycle[int'(entry[19:0])];
  endfunction

  function automatic int latency_bound(input int f);
    return frame_mem[f][61] ? 2 * int'(frame_mem[f][45:40]) + 12 : 8;
  endfunction

  // egress beats of earlier frames not yet sent when the frame's super-packet had its first beat taken
  function automatic int backlog_beats(input int f);
    int earlier;
    int started;
    earlier = 0;
    started = 0;
    for (int i = 0; i < egress_count; i++) begin
      if (egress_mem[i][641] === 1'b1) begin
        if (started == f) begin
          break;
        end
        started++;
      end
      earlier++;
    end
    return earlier - accept_sent[packet_start(int'(frame_mem[f][19:0]))];
  endfunction

  int segment_worst_frame = 0;
  int latency_worst_frame = 0;

  task automatic measure(output int segment_max, output int segment_pairs,
                         output int latency_max, output int latency_frames);
    int latency;
    int span;
    logic [63:0] entry;
    logic [63:0] next_entry;

    segment_max = 0;
    segment_worst_frame = 0;
    latency_worst_frame = 0;
    segment_pairs = 0;
    latency_max = 0;
    latency_frames = 0;
    for (int f = 0; f < frame_count; f++) begin
      entry = frame_mem[f];
      if (entry[62] || entry[61]) begin
        continue;
      end

      latency = frame_latency(f);
      if (latency_frames == 0 || latency > latency_max) begin
        latency_max = latency;
        latency_worst_frame = f;
      end
      latency_frames++;

      // a next frame starved by ingress gaps says nothing about the block
      if (entry[39:20] == 20'd1500 && f + 1 < frame_count) begin
        next_entry = frame_mem[f + 1];
        if (!gaps_between(int'(entry[19:0]) + 1, int'(next_entry[19:0]))) begin
          span = frame_first_cycle[f + 1] - frame_first_cycle[f];
          if (span > segment_max) begin
            segment_max = span;
            segment_worst_frame = f;
          end
          segment_pairs++;
        end
      end
    end
  endtask

  // every segment meets its bound while out_tready is high
  task automatic check_latency();
    int segment_max;
    int segment_pairs;
    int latency_max;
    int latency_frames;
    int late;

    if (ready_random) begin
      return;
    end
    measure(segment_max, segment_pairs, latency_max, latency_frames);
    $display("case %s: header latency at most %0d over %0d segments (frame %0d)", case_name,
             latency_max, latency_frames, latency_worst_frame);
    for (int f = 0; f < frame_count; f++) begin
      if (frame_mem[f][61]) begin
        $display("case %s: frame %0d (%0d bytes, %0d headers) ends in a header beat, %0d cycles %s, bound %0d%s",
                 case_name, f, frame_mem[f][39:20], frame_mem[f][45:40], frame_latency(f),
                 "from its first beat", latency_bound(f),
                 $sformatf(", %0d earlier beats waiting", backlog_beats(f)));
      end
    end

    late = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_mem[f][62] && frame_latency(f) > latency_bound(f)) begin
        if (late < 10) begin
          $display("  frame %0d (%0d bytes): header latency %0d, bound %0d", f, frame_mem[f][39:20],
                   frame_latency(f), latency_bound(f));
        end
        late++;
      end
    end
    if (late > 0) begin
      fail($sformatf("%0d segments above their header latency bound", late));
    end
  endtask

  // runs

  task automatic run_workload();
    int segment_max;
    int segment_pairs;
    int latency_max;
    int latency_frames;

    use_gaps = 1'b1;
    ready_random = 1'b0;
    send_case("workload", 32'h0, TCP_FLAGS_RESET, 32'h0);
    measure(segment_max, segment_pairs, latency_max, latency_frames);
    $display("segment_cycles over %0d pairs, largest after frame %0d", segment_pairs,
             segment_worst_frame);
    $display("header_latency over %0d segments, largest at frame %0d", latency_frames,
             latency_worst_frame);
    $display("FIGURE segment_cycles %0d", segment_max);
    $display("FIGURE header_latency %0d", latency_max);
    if (segment_pairs == 0 || latency_frames == 0) begin
      fail("the workload has no 1,500-byte segments to measure");
    end
    if (segment_max > 25) begin
      fail($sformatf("segment_cycles %0d is above 25", segment_max));
    end
    check_latency();
  endtask

  task automatic run_short();
    use_gaps = 1'b1;
    run_case("short", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("stress_short", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("backlog_header", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("mismatch_latency", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("close_mismatch", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("queued_pass", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_status("status_idle");
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_begin(1'b0, ADDR_STATUS, 32'h0);
    @(posedge reg_clk);
    status_edges = 4;
    reg_finish(value);
  endtask

  // Each trial waits until the block has drained and is released on a reg_clk edge. Its STATUS read is raised
  // STATUS_READ_EDGES reg_clk edges later, so the trial's gap places its frames against the sampling cycle.
  task automatic run_status(input string name);
    int starts [$];
    int busy_reads;
    int port_reads;
    int idle_reads;
    logic [31:0] value;
    string reason;

    if (cases_sent > 0) begin
      restart_ready(cases_sent);
    end
    cases_sent++;
    core_reset(6);
    load_case(name);
    for (int i = 0; i < ingress_count; i++) begin
      if (i == 0 || (ingress_mem[i - 1][640] === 1'b1 && int'(ingress_mem[i][719:712]) >= STATUS_TRIAL_GAP)) begin
        starts.push_back(i);
      end
    end
    cycle_budget += 4 * starts.size() * (STATUS_SETTLE + 10 * STATUS_READ_EDGES + 100);

    busy_reads = 0;
    port_reads = 0;
    idle_reads = 0;
    ingress_stop = 0;
    start_case();
    foreach (starts[k]) begin
      wait (ingress_index >= starts[k] && frames_done >= frames_in);
      repeat (STATUS_SETTLE) @(posedge clk);
      @(posedge reg_clk);
      ingress_stop = k + 1 < starts.size() ? starts[k + 1] : ingress_count;
      repeat (STATUS_READ_EDGES - 1) @(posedge reg_clk);
      status_read(value);

      busy_reads += status_busy;
      port_reads += status_on_port;
      idle_reads += value[0] === 1'b1;
      if (status_busy && value[0] !== 1'b0) begin
        if (status_on_port) begin
          reason = "while a beat stood on out_tvalid";
        end else if (status_held) begin
          reason = "after a cycle with a frame in the block";
        end else begin
          reason = "after a cycle with out_tvalid high";
        end
        fail($sformatf("STATUS.idle read 1 in trial %0d, sampled in cycle %0d %s", k, status_cycle, reason));
      end
    end
    ingress_stop = INGRESS_DEPTH;
    finish_case();
    check_latency();

    $display("case %s: %0d STATUS reads, %0d with a frame in the block, %0d of them with a beat on out_tvalid",
             name, starts.size(), busy_reads, port_reads);
    $display("case %s: %0d STATUS reads of idle", name, idle_reads);
    if (port_reads == 0) begin
      fail("no STATUS read was sampled while a beat stood on out_tvalid");
    end
  endtask

  task automatic run_random();
    use_gaps = 1'b1;
    ready_random = 1'b1;
    run_case("random", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("stress_random", 32'h0, TCP_FLAGS_RESET, 32'h0);
  endtask

  task automatic run_parity();
    run_case("parity", 32'h0, TCP_FLAGS_RESET, 32'h0);
    run_case("inject_bank", 32'h0, TCP_FLAGS_RESET, 32'h1);
    run_case("inject_tmpl", 32'h0, TCP_FLAGS_RESET, 32'h2);
    run_case("inject_rec", 32'h0, TCP_FLAGS_RESET, 32'h4);
  endtask

  task automatic check_register_resets();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID reset value");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(ADDR_TCP_FLAGS, TCP_FLAGS_RESET, 32'hFFFF_FFFF, "TCP_FLAGS reset value");
    reg_expect(ADDR_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT reset value");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.idle after reset");
    reg_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset value");
    for (int i = 0; i < 8; i++) begin
      reg_expect(ADDR_COUNTERS + 10'(i), 32'h0, 32'hFFFF_FFFF, {COUNTER_NAMES[i], " reset value"});
    end
  endtask

  task automatic check_access_types();
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID is read-only");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL holds PASS_ALL alone");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL cleared");
    reg_write(ADDR_TCP_FLAGS, 32'hFFFF_FFFF);
    reg_expect(ADDR_TCP_FLAGS, 32'h00FF_FFFF, 32'hFFFF_FFFF, "TCP_FLAGS holds 24 bits");
    reg_write(ADDR_TCP_FLAGS, 32'h0);
    reg_expect(ADDR_TCP_FLAGS, 32'h0, 32'hFFFF_FFFF, "TCP_FLAGS cleared");
    reg_write(ADDR_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(ADDR_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH read back");
    reg_write(ADDR_SCRATCH, 32'h5A5A_A5A5);
    reg_expect(ADDR_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH read back");
    reg_write(ADDR_INJECT, 32'h7);
    reg_expect(ADDR_INJECT, 32'h7, 32'h7, "INJECT held while idle");
    reg_write(ADDR_INJECT, 32'h0);
    reg_expect(ADDR_INJECT, 32'h0, 32'h7, "INJECT cleared");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS is read-only");
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_COUNTERS + 10'(i), 32'hFFFF_FFFF);
      reg_expect(ADDR_COUNTERS + 10'(i), 32'h0, 32'hFFFF_FFFF, {COUNTER_NAMES[i], " is not writable"});
    end
  endtask

  function automatic bit defined_address(input logic [9:0] address);
    return address <= ADDR_SCRATCH || (address >= ADDR_COUNTERS && address <= ADDR_COUNTERS + 10'd7);
  endfunction

  // undefined addresses next to the map and every one-bit alias of a defined one
  task automatic check_undefined_addresses();
    logic [9:0] defined [14] = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h010,
                                 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017};
    logic [9:0] address;
    int checked;

    checked = 0;
    for (int i = 6; i < 32; i++) begin
      address = 10'(i);
      if (!defined_address(address)) begin
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, 32'h0, 32'hFFFF_FFFF, "undefined address");
        checked++;
      end
    end
    for (int i = 0; i < 14; i++) begin
      for (int b = 5; b < 10; b++) begin
        address = defined[i] | (10'h1 << b);
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, 32'h0, 32'hFFFF_FFFF, "undefined address");
        checked++;
      end
    end
    $display("%0d undefined addresses read 0 after a write", checked);
  endtask

  task automatic run_flags();
    check_register_resets();
    check_access_types();

    // the reset brings back every reset value
    core_reset(6);
    check_register_resets();

    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    run_case("flags", 32'h0, TCP_FLAGS_TEST, 32'h0);

    // the core reset of run_case cleared SCRATCH
    reg_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after core reset");
    reg_write(ADDR_SCRATCH, 32'hC0DE_F00D);
    check_undefined_addresses();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after undefined writes");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after undefined writes");
    reg_expect(ADDR_TCP_FLAGS, TCP_FLAGS_TEST, 32'hFFFF_FFFF, "TCP_FLAGS after undefined writes");
    reg_expect(ADDR_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after undefined writes");
    reg_expect(ADDR_SCRATCH, 32'hC0DE_F00D, 32'hFFFF_FFFF, "SCRATCH after undefined writes");
    check_counters();

    // counters clear on a write of any value
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_COUNTERS + 10'(i), 32'h0000_0001 << i);
      reg_expect(ADDR_COUNTERS + 10'(i), 32'h0, 32'hFFFF_FFFF, {COUNTER_NAMES[i], " after a write"});
    end
  endtask

  // pick a moment with a frame open on egress and a super-packet still arriving
  task automatic wait_mid_traffic(input int egress_beats);
    wait (egress_index >= egress_beats);
    do begin
      @(posedge clk);
      if (egress_index >= egress_count || !ingress_active) begin
        fail("traffic ended before a mid-traffic moment was found");
      end
    end while (!(frames_started > frames_done && out_tvalid === 1'b1 && in_tready === 1'b1));
  endtask

  task automatic run_core_reset();
    int frames_before;

    // an idle core reset with the synchronizers bypassed, as in test
    test_mode = 1'b1;
    core_reset(6);
    test_mode = 1'b0;

    reg_write(ADDR_SCRATCH, 32'h5CA1_AB1E);
    load_case("reset_a");
    start_case();
    wait_mid_traffic(egress_count / 2);

    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    last_progress = cycle;
    #(period_ns * 0.2 * 1ns);
    if (in_tready !== 1'b0 || out_tvalid !== 1'b0) begin
      fail($sformatf("in_tready %b and out_tvalid %b did not fall with rst_n", in_tready, out_tvalid));
    end
    frames_before = frames_done;
    egress_armed = 1'b0;
    $display("core reset after %0d complete frames and %0d ingress beats of reset_a", frames_before,
             ingress_index);
    if (frames_before == 0) begin
      fail("no complete frame of reset_a before the core reset");
    end
    repeat (5) @(posedge clk);

    load_case("reset_b");
    arm_egress();
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    since_release = 0;
    start_ingress();
    reg_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH read in the first reg_clk cycle after rst_n");
    finish_case();
    check_latency();
    reset_pulses();
  endtask

  // rst_n low for width_ps from offset_ps after a rising clk edge, released before the next one; the DMA and
  // the MAC are reset by the same pulse
  task automatic core_reset_pulse(input int offset_ps, input int width_ps);
    if (offset_ps + width_ps >= int'(period_ns * 1000.0)) begin
      fail($sformatf("an rst_n pulse of %0d ps at %0d ps does not fit in one clk cycle", width_ps, offset_ps));
    end
    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    pulse_width_ps = width_ps;
    pulse_edges = 0;
    ingress_active = 1'b0;
    in_tvalid <= 1'b0;
    ready_low = 1'b0;
    out_tready <= 1'b1;
    last_progress = cycle;
    #(width_ps * 1ps);
    rst_n = 1'b1;
    since_release = 0;
  endtask

  // a frame waits on egress with out_tready low, and out_tready is high from the pulse on
  task automatic pulse_on_held_frame(input int offset_ps, input int width_ps);
    core_reset(6);
    load_case("reset_b");
    ready_low = 1'b1;
    start_case();
    do begin
      @(posedge clk);
    end while (out_tvalid !== 1'b1);
    repeat (20) @(posedge clk);

    egress_armed = 1'b0;
    pulse_discard = 1'b1;
    core_reset_pulse(offset_ps, width_ps);
    repeat (40) @(posedge clk);
    pulse_discard = 1'b0;
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, $sformatf("STATUS.idle after a %0d ps rst_n pulse", width_ps));
  endtask

  // the block idle, and a super-packet offered from the first cycle after the pulse
  task automatic pulse_before_packet(input int offset_ps, input int width_ps);
    core_reset(6);
    load_case("reset_pulse");
    arm_egress();
    core_reset_pulse(offset_ps, width_ps);
    start_ingress();
    finish_case();
    check_latency();
  endtask

  task automatic reset_pulses();
    int offsets_ps [3] = '{850, 400, 100};
    int widths_ps [3] = '{50, 250, 450};

    foreach (widths_ps[i]) begin
      $display("rst_n pulse of %0d ps, %0d ps after a clk edge", widths_ps[i], offsets_ps[i]);
      pulse_on_held_frame(offsets_ps[i], widths_ps[i]);
      pulse_before_packet(offsets_ps[i], widths_ps[i]);
    end
  endtask

  // Write B, pulse reg_rst_n while its acknowledge may be on its way, and write C at once: C must land and
  // be acknowledged once. The 0.8 ns pulses fall between two reg_clk edges, the others hold one.
  task automatic reg_reset_pulses();
    realtime widths [2] = '{0.8ns, REG_PERIOD};
    realtime offset;
    logic [31:0] first;
    logic [31:0] abandoned;
    logic [31:0] wanted;
    logic [31:0] value;
    string name;
    int count;

    name = case_name;
    count = 0;
    foreach (widths[w]) begin
      for (int c = 0; c < 3; c++) begin
        for (int f = 0; f < 6; f++) begin
          offset = REG_PERIOD - REG_HOLD + c * REG_PERIOD + 0.5ns + f * 1.5ns;
          case_name = $sformatf("reg_rst_n pulse of %0.1f ns, %0.1f ns into a write", widths[w], offset);
          first = 32'hA000_0000 | 32'(count);
          abandoned = 32'hB000_0000 | 32'(count);
          wanted = 32'hC000_0000 | 32'(count);
          count++;

          reg_write(ADDR_SCRATCH, first);
          reg_begin(1'b1, ADDR_SCRATCH, abandoned);
          #(offset);
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          #(widths[w]);
          reg_rst_n = 1'b1;
          access_open = 1'b0;
          while (reg_ack !== 1'b0) begin
            @(posedge reg_clk);
          end

          reg_write(ADDR_SCRATCH, wanted);
          reg_read(ADDR_SCRATCH, value);
          if (value !== wanted) begin
            fail($sformatf("SCRATCH reads %08h after a write of %08h raised right after the pulse %s", value,
                           wanted, value === abandoned ? "(the abandoned write's value)" : ""));
          end
        end
      end
    end
    case_name = name;
    $display("%0d writes after a reg_rst_n pulse landed", count);
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;

    reg_write(ADDR_SCRATCH, 32'h5CA1_AB1E);
    load_case("reset_a");
    start_case();

    // an access abandoned within its first reg_clk cycle
    wait_mid_traffic(egress_count / 4);
    $display("reg_rst_n during a read at egress beat %0d", egress_index);
    reg_begin(1'b0, ADDR_COUNTERS, 32'h0);
    access_abandoned = 1'b1;
    #(3ns);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(REG_HOLD);
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(3ns);
    reg_rst_n = 1'b1;
    access_open = 1'b0;
    access_abandoned = 1'b0;
    reg_expect(ADDR_SCRATCH, 32'h5CA1_AB1E, 32'hFFFF_FFFF,
               "SCRATCH read in the first reg_clk cycle after reg_rst_n");
    if (egress_count - egress_index > 200) begin
      reg_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.idle in mid-traffic");
    end

    // a write that may have reached the core before reg_rst_n
    wait_mid_traffic(egress_count / 2);
    $display("reg_rst_n during a write at egress beat %0d", egress_index);
    reg_begin(1'b1, ADDR_SCRATCH, 32'h0BAD_CAFE);
    @(posedge reg_clk);
    #(3ns);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(REG_HOLD);
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(3ns);
    reg_rst_n = 1'b1;
    access_open = 1'b0;
    reg_read(ADDR_SCRATCH, value);
    if (value !== 32'h5CA1_AB1E && value !== 32'h0BAD_CAFE) begin
      fail($sformatf("SCRATCH reads %08h after a write abandoned by reg_rst_n", value));
    end
    $display("SCRATCH reads %08h after the abandoned write", value);

    // reg_rst_n while reg_ack is high
    reg_begin(1'b0, ADDR_TCP_FLAGS, 32'h0);
    wait (reg_ack === 1'b1);
    $display("reg_rst_n during an acknowledge at egress beat %0d", egress_index);
    #(3ns);
    reg_rst_n = 1'b0;
    #(REG_HOLD);
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(3ns);
    reg_rst_n = 1'b1;
    access_open = 1'b0;
    reg_expect(ADDR_SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH after reg_rst_n during an acknowledge");

    finish_case();
    check_latency();
    reg_reset_pulses();
  endtask

  // raise an access 20 cycles into a core reset and finish it after the reset
  task automatic access_in_core_reset(input logic write, input logic [9:0] address,
                                      input logic [31:0] data, output logic [31:0] result);
    realtime release_time;

    core_reset_assert();
    repeat (20) @(posedge clk);
    reg_begin(write, address, data);
    repeat (100) @(posedge clk);
    core_reset_release();
    release_time = $realtime;
    reg_finish(result);
    if (access_rise_time < release_time) begin
      fail("an access raised in core reset was served before rst_n rose");
    end
    wait (since_release < 0);
  endtask

  // assert rst_n two cycles before the reg_clk edge that raises reg_ack, by a measured latency
  task automatic access_cut_by_core_reset(input logic write, input logic [9:0] address,
                                          input logic [31:0] data, input realtime latency,
                                          output logic [31:0] result);
    realtime fall_time;
    realtime release_time;

    reg_begin(write, address, data);
    #(latency - REG_HOLD - REG_PERIOD - 2.0 * period_ns * 1ns);
    rst_n = 1'b0;
    fall_time = $realtime;
    last_progress = cycle;
    repeat (40) @(posedge clk);
    core_reset_release();
    release_time = $realtime;
    reg_finish(result);
    if (access_rise_time < fall_time) begin
      fail("the core reset came after reg_ack rose, so the access was not cut");
    end
    $display("rst_n fell %0.1f ns after the access was raised, reg_ack rose %0.1f ns after, %s rst_n rose",
             fall_time - access_start_time, access_rise_time - fall_time,
             access_rise_time < release_time ? "before" : "after");
    wait (since_release < 0);
  endtask

  task automatic run_reg_cross();
    logic [31:0] value;
    realtime read_latency;
    realtime write_latency;

    // a read raised during the core reset is served after it, on reset values
    reg_write(ADDR_TCP_FLAGS, 32'h0012_3456);
    access_in_core_reset(1'b0, ADDR_TCP_FLAGS, 32'h0, value);
    if (value !== TCP_FLAGS_RESET) begin
      fail($sformatf("read raised during core reset returned %08h, not the reset value", value));
    end

    // a read whose core part is done completes once with the old value
    reg_write(ADDR_TCP_FLAGS, 32'h0012_3456);
    reg_read(ADDR_TCP_FLAGS, value);
    read_latency = access_ack_time - access_start_time;
    $display("read latency %0.1f ns", read_latency);
    access_cut_by_core_reset(1'b0, ADDR_TCP_FLAGS, 32'h0, read_latency, value);
    if (value !== 32'h0012_3456) begin
      fail($sformatf("read cut by core reset returned %08h, not the value before the reset", value));
    end
    reg_expect(ADDR_TCP_FLAGS, TCP_FLAGS_RESET, 32'hFFFF_FFFF, "TCP_FLAGS after core reset");

    // a write whose core part is done is cleared by the reset and not repeated
    reg_write(ADDR_CTRL, 32'h0);
    write_latency = access_ack_time - access_start_time;
    $display("write latency %0.1f ns", write_latency);
    access_cut_by_core_reset(1'b1, ADDR_CTRL, 32'h1, write_latency, value);
    repeat (20) @(posedge reg_clk);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written before core reset");
    load_case("reset_b");
    start_case();
    finish_case();
    check_latency();

    // a write raised during the core reset lands once after it
    access_in_core_reset(1'b1, ADDR_CTRL, 32'h1, value);
    repeat (20) @(posedge reg_clk);
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL written during core reset");
    load_case("passall");
    start_case();
    finish_case();
  endtask

  // port assertions

  a_out_hold: assert property (@(posedge clk) disable iff (!rst_n || pulse_edges >= 0)
      out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tpar) &&
                                    $stable(out_tkeep) && $stable(out_tlast))
    else fail("egress outputs changed while out_tvalid was high and out_tready low");

  a_idle_in_reset: assert property (@(posedge clk) reset_seen && !rst_n |-> !in_tready && !out_tvalid)
    else fail("in_tready or out_tvalid high while rst_n is low");

  a_ports_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !$isunknown({in_tready, out_tvalid}))
    else fail("in_tready or out_tvalid unknown after reset");

  a_ack_known: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !reset_seen)
      !$isunknown(reg_ack))
    else fail("reg_ack unknown after reset");

  a_ack_needs_req: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
      $rose(reg_ack) |-> reg_req)
    else fail("reg_ack rose without reg_req");

  a_ack_holds: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
      reg_ack && reg_req |=> reg_ack)
    else fail("reg_ack fell while reg_req was high");

  // test sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", single_case));
    void'($value$plusargs("max_failures=%d", max_failures));
    if ($value$plusargs("ready=%s", ready_mode)) begin
      ready_random = ready_mode == "random";
    end
    restart_ready(0);
    $display("run %s, seed %0d, clk period %0.3f ns, cases from %s", test_name, seed, period_ns,
             case_root);

    power_on_reset();
    case (test_name)
      "workload":   run_workload();
      "chains":     run_case("chains", 32'h0, TCP_FLAGS_RESET, 32'h0);
      "random":     run_random();
      "short":      run_short();
      "backlog_header": begin
        use_gaps = 1'b1;
        run_case("backlog_header", 32'h0, TCP_FLAGS_RESET, 32'h0);
      end
      "passwhole": begin
        run_case("passwhole", 32'h0, TCP_FLAGS_RESET, 32'h0);
        run_case("passall", 32'h1, TCP_FLAGS_RESET, 32'h0);
      end
      "descerr": begin
        run_case("descerr", 32'h0, TCP_FLAGS_RESET, 32'h0);
        run_case("many_segments", 32'h0, TCP_FLAGS_RESET, 32'h0);
      end
      "many_segments": run_case("many_segments", 32'h0, TCP_FLAGS_RESET, 32'h0);
      "parity":     run_parity();
      "flags":      run_flags();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "reg_cross":  run_reg_cross();
      "mismatch_latency": begin
        use_gaps = 1'b1;
        run_case("mismatch_latency", 32'h0, TCP_FLAGS_RESET, 32'h0);
      end
      "close_mismatch": begin
        use_gaps = 1'b1;
        run_case("close_mismatch", 32'h0, TCP_FLAGS_RESET, 32'h0);
      end
      "queued_pass": begin
        use_gaps = 1'b1;
        run_case("queued_pass", 32'h0, TCP_FLAGS_RESET, 32'h0);
      end
      "status_idle": begin
        use_gaps = 1'b1;
        run_status("status_idle");
      end
      "case": begin
        if (single_case == "") begin
          fail("+test=case needs +case=NAME");
        end
        use_gaps = 1'b1;
        run_case(single_case, 32'h0, TCP_FLAGS_RESET, 32'h0);
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("run %s: %0d cycles", test_name, cycle);
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $fatal(1, "%0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
