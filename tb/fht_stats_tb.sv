// ============================================================================
// fht_stats_tb.sv
// Self-checking testbench of the statistics partition
// ============================================================================

module fht_stats_tb;

  import fht_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int LANES          = 4;
  localparam int BINS           = 256;
  localparam int SLOTS          = 64;
  localparam int SWEEP_CYCLES   = 128;
  localparam int READ_WAIT_MAX  = 256;
  localparam int ACK_MAX        = 270;
  localparam int WORKLOAD       = 4096;
  localparam int CYCLE_LIMIT    = 600000;

  localparam logic [15:0] STATS_CTRL   = 16'h0000;
  localparam logic [15:0] STATS_STATUS = 16'h0001;

  localparam int KIND_HIST      = 0;
  localparam int KIND_FRAMES    = 1;
  localparam int KIND_SAMPLES   = 2;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                     clk;
  logic                     rst_n;
  logic [3:0]               lat_valid;
  logic [31:0]              lat_bin;
  logic [3:0]               err_valid;
  logic [23:0]              err_flow;
  logic [63:0]              err_count;
  logic                     cfg_req;
  logic                     cfg_write;
  logic [15:0]              cfg_addr;
  logic [31:0]              cfg_wdata;
  logic                     cfg_ack;
  logic [1:0]               cfg_status;
  logic [31:0]              cfg_rdata;
  logic                     lanes_idle;
  logic                     stats_sweeping;
  logic                     bist_sel;
  logic                     bist_ce;
  logic                     bist_we;
  logic                     bist_bg;
  logic                     bist_cmp;
  logic                     bist_clr;
  logic [7:0]               bist_addr;
  logic [7:0]               bist_fail;
  logic                     dft_scan_en;
  logic                     dft_test_mode;
  logic [STATS_CHAINS-1:0]  dft_scan_in;
  logic [STATS_CHAINS-1:0]  dft_scan_out;

  fht_stats dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lat_valid      (lat_valid),
    .lat_bin        (lat_bin),
    .err_valid      (err_valid),
    .err_flow       (err_flow),
    .err_count      (err_count),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_status     (cfg_status),
    .cfg_rdata      (cfg_rdata),
    .lanes_idle     (lanes_idle),
    .stats_sweeping (stats_sweeping),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .bist_clr       (bist_clr),
    .bist_addr      (bist_addr),
    .bist_fail      (bist_fail),
    .dft_scan_en    (dft_scan_en),
    .dft_test_mode  (dft_test_mode),
    .dft_scan_in    (dft_scan_in),
    .dft_scan_out   (dft_scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  realtime period_ns;
  realtime high_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(period_ns * (CYCLE_LIMIT + 1000));
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  string        test_name;
  int           cycle;
  int           errors;
  bit           checking;

  // Events per lane and cycle, as queued by the tests
  typedef struct packed {
    logic        lat;
    logic [7:0]  bin;
    logic        err;
    logic [5:0]  flow;
    logic [15:0] count;
    logic        mark;
  } event_t;

  event_t       script [LANES][$];
  bit           counting;
  int           mark_kind [LANES];
  int           mark_index [LANES];
  longint       mark_value [LANES];

  // Expected contents
  longint       hist_exp [LANES][BINS];
  longint       frames_exp [LANES][SLOTS];
  longint       samples_exp [LANES][SLOTS];

  // Configuration request in flight
  bit           req_drop;
  bit           req_outstanding;
  bit           ack_expect;
  logic [1:0]   ack_status_exp;
  bit           ack_rdata_check;
  logic [31:0]  ack_rdata_exp;
  int           req_cycle;
  bit           ack_seen;
  logic [1:0]   ack_status;
  logic [31:0]  ack_rdata;
  int           ack_cycle;

  // BIST bus as staged by the tests
  logic [6:0]   bist_stage;
  logic [7:0]   bist_addr_stage;
  logic [7:0]   fail_exp;
  logic [7:0]   fail_free;

  // Sweep window: every cycle in [sweep_from, sweep_to] must show sweeping,
  // every cycle from sweep_idle on must not
  int           sweep_start;
  int           sweep_from;
  int           sweep_to;
  int           sweep_idle;
  int           sweep_rise;
  int           sweep_fall;
  bit           sweeping_q;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is %0h, expected %0h", what, got, expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------

  function automatic logic [15:0] hist_addr(int lane, int index);
    return 16'h1000 + 16'(256 * lane + index);
  endfunction

  function automatic logic [15:0] frames_addr(int lane, int flow);
    return 16'h2000 + 16'(256 * lane + 2 * flow);
  endfunction

  function automatic logic [15:0] samples_addr(int lane, int flow);
    return 16'h2000 + 16'(256 * lane + 2 * flow + 1);
  endfunction

  function automatic logic [15:0] counter_addr(int kind, int lane, int index);
    case (kind)
      KIND_HIST:   return hist_addr(lane, index);
      KIND_FRAMES: return frames_addr(lane, index);
      default:     return samples_addr(lane, index);
    endcase
  endfunction

  function automatic longint expected_of(int kind, int lane, int index);
    case (kind)
      KIND_HIST:   return hist_exp[lane][index];
      KIND_FRAMES: return frames_exp[lane][index];
      default:     return samples_exp[lane][index];
    endcase
  endfunction

  function automatic longint saturate(longint value);
    return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  function automatic void fill_expected(longint value);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < BINS; index++) begin
        hist_exp[lane][index] = value;
      end
      for (int index = 0; index < SLOTS; index++) begin
        frames_exp[lane][index] = value;
        samples_exp[lane][index] = value;
      end
    end
  endfunction

  function automatic void apply_event(int lane, event_t item);
    if (item.lat) begin
      hist_exp[lane][item.bin] = saturate(hist_exp[lane][item.bin] + 1);
    end
    if (item.err) begin
      frames_exp[lane][item.flow] = saturate(frames_exp[lane][item.flow] + 1);
      samples_exp[lane][item.flow] = saturate(samples_exp[lane][item.flow] + item.count);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle step
  // --------------------------------------------------------------------------

  // Outputs are sampled and inputs are driven at the falling edge, so every
  // value the bench presents in a cycle is registered at the next rising edge.
  // Test code runs after cycle_done and may still change inputs of the cycle.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL %s cycle limit", test_name);
      $finish;
    end
    if (checking) begin
      check_outputs();
    end
    drive_events();
    drive_cfg();
    drive_bist();
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  function automatic void check_outputs();

    // Configuration response
    if (cfg_ack === 1'b1) begin
      if (!req_outstanding) begin
        fail("cfg_ack without a request");
      end else begin
        req_outstanding = 1'b0;
        ack_seen = 1'b1;
        ack_status = cfg_status;
        ack_rdata = cfg_rdata;
        ack_cycle = cycle;
        if (ack_expect) begin
          ack_expect = 1'b0;
          if (cfg_status !== ack_status_exp) begin
            fail($sformatf("background request status %0d, expected %0d", cfg_status, ack_status_exp));
          end else if (ack_rdata_check && cfg_rdata !== ack_rdata_exp) begin
            fail($sformatf("background read data %h, expected %h", cfg_rdata, ack_rdata_exp));
          end
        end
      end
    end else begin
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack unknown");
      end
      if (cfg_status !== 2'd0 || cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_status %0d cfg_rdata %h while cfg_ack is low", cfg_status, cfg_rdata));
      end
    end
    if (req_outstanding && cycle - req_cycle > ACK_MAX) begin
      fail($sformatf("no cfg_ack %0d cycles after the request", cycle - req_cycle));
      req_outstanding = 1'b0;
    end

    // BIST flags
    if ((bist_fail & ~fail_free) !== (fail_exp & ~fail_free)) begin
      fail($sformatf("bist_fail %b, expected %b (free %b)", bist_fail, fail_exp, fail_free));
    end

    // Sweep flag
    if (stats_sweeping !== 1'b0 && stats_sweeping !== 1'b1) begin
      fail("stats_sweeping unknown");
    end
    if (cycle >= sweep_from && cycle <= sweep_to && stats_sweeping !== 1'b1) begin
      fail("stats_sweeping low during the sweep");
    end
    if (cycle >= sweep_idle && stats_sweeping !== 1'b0) begin
      fail("stats_sweeping high after the sweep");
    end
    if (stats_sweeping === 1'b1 && !sweeping_q) begin
      sweep_rise = cycle;
    end
    if (stats_sweeping === 1'b0 && sweeping_q && sweep_start >= 0) begin
      sweep_fall = cycle;
      if (sweep_rise < sweep_start) begin
        sweep_rise = sweep_start;
      end
      if (sweep_fall - sweep_rise < SWEEP_CYCLES || sweep_fall - sweep_rise > SWEEP_CYCLES + 6) begin
        fail($sformatf("sweep lasted %0d cycles", sweep_fall - sweep_rise));
      end
    end
    sweeping_q = (stats_sweeping === 1'b1);
  endfunction

  function automatic void drive_events();
    logic [3:0]  next_lat_valid;
    logic [31:0] next_lat_bin;
    logic [3:0]  next_err_valid;
    logic [23:0] next_err_flow;
    logic [63:0] next_err_count;
    event_t      item;

    next_lat_valid = '0;
    next_lat_bin = '0;
    next_err_valid = '0;
    next_err_flow = '0;
    next_err_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      item = '0;
      if (script[lane].size() > 0) begin
        item = script[lane].pop_front();
      end
      if (item.mark) begin
        mark_value[lane] = expected_of(mark_kind[lane], lane, mark_index[lane]);
      end
      next_lat_valid[lane] = item.lat;
      next_err_valid[lane] = item.err;
      // Idle lanes carry random payload, which must be ignored
      next_lat_bin[8*lane +: 8] = item.lat ? item.bin : 8'($urandom);
      next_err_flow[6*lane +: 6] = item.err ? item.flow : 6'($urandom);
      next_err_count[16*lane +: 16] = item.err ? item.count : 16'($urandom);
      if (counting) begin
        apply_event(lane, item);
      end
    end
    lat_valid = next_lat_valid;
    lat_bin = next_lat_bin;
    err_valid = next_err_valid;
    err_flow = next_err_flow;
    err_count = next_err_count;
  endfunction

  // Request fields carry random values outside the request cycle
  function automatic void drive_cfg();
    if (req_drop || !cfg_req) begin
      req_drop = 1'b0;
      cfg_req = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 16'($urandom);
      cfg_wdata = $urandom;
    end
  endfunction

  function automatic void drive_bist();
    {bist_sel, bist_ce, bist_we, bist_bg, bist_cmp, bist_clr} = bist_stage[5:0];
    if (bist_stage[5] || bist_stage[4]) begin
      bist_addr = bist_addr_stage;
    end else begin
      bist_addr = 8'($urandom);
      bist_bg = 1'($urandom);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------

  // The request is presented in the current cycle
  task automatic cfg_start(bit write, logic [15:0] addr, logic [31:0] wdata);
    while (req_outstanding) begin
      step();
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    req_drop = 1'b1;
    req_outstanding = 1'b1;
    req_cycle = cycle;
    ack_seen = 1'b0;
    ack_expect = 1'b0;
  endtask

  task automatic cfg_start_checked(bit write, logic [15:0] addr, logic [1:0] status_exp,
                                   bit check_data, logic [31:0] rdata_exp);
    cfg_start(write, addr, 32'd0);
    ack_expect = 1'b1;
    ack_status_exp = status_exp;
    ack_rdata_check = check_data;
    ack_rdata_exp = rdata_exp;
  endtask

  task automatic cfg_wait(output logic [1:0] status, output logic [31:0] rdata);
    while (!ack_seen && req_outstanding) begin
      step();
    end
    status = ack_seen ? ack_status : 2'd3;
    rdata = ack_seen ? ack_rdata : 32'hX;
    ack_seen = 1'b0;
  endtask

  // A strobe the partition must ignore: any cfg_ack that follows is an error
  task automatic cfg_ignored(logic [15:0] addr);
    while (req_outstanding) begin
      step();
    end
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = addr;
    cfg_wdata = '0;
    req_drop = 1'b1;
    ack_seen = 1'b0;
  endtask

  task automatic cfg_access(bit write, logic [15:0] addr, logic [31:0] wdata,
                            output logic [1:0] status, output logic [31:0] rdata);
    cfg_start(write, addr, wdata);
    cfg_wait(status, rdata);
  endtask

  task automatic expect_read(logic [15:0] addr, logic [1:0] status_exp, longint value_exp);
    logic [1:0]  status;
    logic [31:0] rdata;
    cfg_access(1'b0, addr, 32'd0, status, rdata);
    if (status !== status_exp) begin
      fail($sformatf("read %h status %0d, expected %0d", addr, status, status_exp));
    end else if (status_exp == ST_OK && rdata !== 32'(value_exp)) begin
      fail($sformatf("read %h data %h, expected %h", addr, rdata, 32'(value_exp)));
    end
  endtask

  task automatic expect_write(logic [15:0] addr, logic [31:0] wdata, logic [1:0] status_exp);
    logic [1:0]  status;
    logic [31:0] rdata;
    cfg_access(1'b1, addr, wdata, status, rdata);
    if (status !== status_exp) begin
      fail($sformatf("write %h status %0d, expected %0d", addr, status, status_exp));
    end
  endtask

  task automatic check_counter(int kind, int lane, int index);
    expect_read(counter_addr(kind, lane, index), ST_OK, expected_of(kind, lane, index));
  endtask

  task automatic check_all_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < BINS; index++) begin
        check_counter(KIND_HIST, lane, index);
      end
      for (int index = 0; index < SLOTS; index++) begin
        check_counter(KIND_FRAMES, lane, index);
        check_counter(KIND_SAMPLES, lane, index);
      end
    end
  endtask

  task automatic check_some_counters(int count);
    repeat (count) begin
      check_counter($urandom_range(2), $urandom_range(LANES - 1), $urandom_range(SLOTS - 1));
      check_counter(KIND_HIST, $urandom_range(LANES - 1), $urandom_range(BINS - 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Event scripts
  // --------------------------------------------------------------------------

  function automatic event_t lat_event(int bin_index);
    event_t item;
    item = '0;
    item.lat = 1'b1;
    item.bin = 8'(bin_index);
    return item;
  endfunction

  function automatic event_t err_event(int flow, int count);
    event_t item;
    item = '0;
    item.err = 1'b1;
    item.flow = 6'(flow);
    item.count = 16'(count);
    return item;
  endfunction

  function automatic event_t both_event(int bin_index, int flow, int count);
    event_t item;
    item = lat_event(bin_index);
    item.err = 1'b1;
    item.flow = 6'(flow);
    item.count = 16'(count);
    return item;
  endfunction

  function automatic event_t random_event(int density, int bin_low, int bin_high,
                                          int flow_low, int flow_high);
    event_t item;
    item = '0;
    item.lat = ($urandom_range(99) < density);
    item.bin = 8'($urandom_range(bin_high, bin_low));
    item.err = ($urandom_range(99) < density);
    item.flow = 6'($urandom_range(flow_high, flow_low));
    item.count = 16'($urandom);
    return item;
  endfunction

  function automatic bit scripts_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (script[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain_scripts();
    while (!scripts_empty()) begin
      step();
    end
  endtask

  task automatic random_traffic(int cycles, int density);
    for (int index = 0; index < cycles; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        script[lane].push_back(random_event(density, 0, BINS - 1, 0, SLOTS - 1));
      end
    end
  endtask

  task automatic idle_lanes(int cycles);
    for (int index = 0; index < cycles; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        script[lane].push_back('0);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and sweep
  // --------------------------------------------------------------------------

  // rst_n is low for exactly length cycles; the task returns in the cycle in
  // which rst_n is high again. The first cycle after reset is the next one,
  // when the partition's registered reset has also gone high.
  task automatic apply_reset(int length);
    sweep_start = -1;
    sweep_from = 32'h7FFF_FFFF;
    sweep_to = 0;
    sweep_idle = 32'h7FFF_FFFF;
    rst_n = 1'b0;

    // The partition registers rst_n, so its outputs act normally one more
    // cycle, and from a random start they hold no defined value until the
    // output registers have seen the registered reset.
    steps(2);
    checking = 1'b1;
    req_outstanding = 1'b0;
    ack_seen = 1'b0;
    ack_expect = 1'b0;
    fail_exp = '0;
    fail_free = '0;
    sweeping_q = 1'b0;
    steps(length - 2);
    rst_n = 1'b1;
    expect_sweep(cycle, 1, 0);
  endtask

  // A sweep triggered in cycle start shows stats_sweeping from start+lead at
  // the latest, and ends within the given slack after 128 cycles
  function automatic void expect_sweep(int start, int lead, int slack);
    sweep_start = start;
    sweep_from = start + lead;
    sweep_to = start + SWEEP_CYCLES - 1;
    sweep_idle = start + SWEEP_CYCLES + 12 + slack;
    fill_expected(0);
  endfunction

  function automatic void forget_sweep();
    sweep_start = -1;
    sweep_from = 32'h7FFF_FFFF;
    sweep_to = 0;
    sweep_idle = 32'h7FFF_FFFF;
  endfunction

  task automatic wait_sweep_done();
    while (cycle < sweep_idle) begin
      step();
    end
    steps(3);
  endtask

  task automatic start_after_reset();
    counting = 1'b0;
    apply_reset(8);
    wait_sweep_done();
    counting = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // BIST bus
  // --------------------------------------------------------------------------

  // bist_stage = {sel, ce, we, bg, cmp, clr}
  task automatic bist_op(bit we, bit bg, bit cmp, int addr);
    bist_stage = {1'b0, 1'b1, 1'b1, we, bg, cmp, 1'b0};
    bist_addr_stage = 8'(addr);
    step();
  endtask

  task automatic bist_quiet(int cycles);
    bist_stage = {1'b0, 1'b1, 5'b00000};
    steps(cycles);
  endtask

  task automatic bist_enter();
    bist_stage = {1'b0, 1'b1, 5'b00000};
    steps(4);
  endtask

  task automatic bist_leave();
    bist_quiet(4);
    bist_stage = '0;
    steps(4);
  endtask

  task automatic bist_clear_flags();
    bist_stage = {1'b0, 1'b1, 5'b00001};
    step();
    bist_quiet(1);
  endtask

  task automatic bist_fill(bit bg);
    for (int addr = 0; addr < 256; addr++) begin
      bist_op(1'b1, bg, 1'b0, addr);
    end
  endtask

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  // Reads of the counters are issued on the way and must be BUSY.
  task automatic march(logic [7:0] flags_exp);
    bist_fill(1'b0);
    for (int addr = 0; addr < 256; addr++) begin
      if (addr == 0) begin
        fail_free = flags_exp;
      end
      if (addr == 6) begin
        fail_free = '0;
        fail_exp = flags_exp;
      end
      if (addr == 100) begin
        cfg_start_checked(1'b0, hist_addr(1, 5), ST_BUSY, 1'b0, 0);
      end
      bist_op(1'b0, 1'b0, 1'b1, addr);
      bist_op(1'b1, 1'b1, 1'b0, addr);
    end
    for (int addr = 0; addr < 256; addr++) begin
      if (addr == 100) begin
        cfg_start_checked(1'b0, frames_addr(2, 6), ST_BUSY, 1'b0, 0);
      end
      bist_op(1'b0, 1'b1, 1'b1, addr);
      bist_op(1'b1, 1'b0, 1'b0, addr);
    end
    for (int addr = 255; addr >= 0; addr--) begin
      if (addr == 100) begin
        cfg_start_checked(1'b0, samples_addr(3, 7), ST_BUSY, 1'b0, 0);
      end
      bist_op(1'b0, 1'b0, 1'b1, addr);
      bist_op(1'b1, 1'b1, 1'b0, addr);
    end
    for (int addr = 255; addr >= 0; addr--) begin
      if (addr == 100) begin
        cfg_start_checked(1'b0, STATS_STATUS, ST_OK, 1'b1, 0);
      end
      bist_op(1'b0, 1'b1, 1'b1, addr);
      bist_op(1'b1, 1'b0, 1'b0, addr);
    end
    for (int addr = 0; addr < 256; addr++) begin
      bist_op(1'b0, 1'b0, 1'b1, addr);
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  logic [127:0] workload_events [WORKLOAD];
  logic [31:0]  workload_expect [LANES * BINS + LANES * SLOTS * 2];

  task automatic run_workload();
    logic [1:0]  status;
    logic [31:0] rdata;
    longint      counted;
    int          position;

    $readmemh("tests/cases/stats/workload_events.hex", workload_events);
    $readmemh("tests/cases/stats/workload_expect.hex", workload_expect);
    start_after_reset();

    for (int index = 0; index < WORKLOAD; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] field;
        field = workload_events[index][32*lane +: 32];
        script[lane].push_back(both_event(field[23:16], field[29:24], field[15:0]));
      end
    end
    drain_scripts();
    steps(8);

    // Every bin and counter against the model, and against the bench's own sums
    counted = 0;
    position = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < BINS; index++) begin
        cfg_access(1'b0, hist_addr(lane, index), 32'd0, status, rdata);
        expect_value($sformatf("HIST %0d bin %0d status", lane, index), status, ST_OK);
        expect_value($sformatf("HIST %0d bin %0d", lane, index), rdata, workload_expect[position]);
        expect_value($sformatf("bench sum %0d bin %0d", lane, index), hist_exp[lane][index],
                     workload_expect[position]);
        counted += rdata;
        position++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int flow = 0; flow < SLOTS; flow++) begin
        cfg_access(1'b0, frames_addr(lane, flow), 32'd0, status, rdata);
        expect_value($sformatf("FLOW_FRAMES %0d %0d", lane, flow), rdata, workload_expect[position]);
        position++;
        cfg_access(1'b0, samples_addr(lane, flow), 32'd0, status, rdata);
        expect_value($sformatf("FLOW_SAMPLES %0d %0d", lane, flow), rdata, workload_expect[position]);
        position++;
      end
    end
    $display("FIGURE hist_updates_per_cycle %0.6f", real'(counted) / real'(LANES * WORKLOAD));
  endtask

  task automatic run_hazards();
    int word;
    start_after_reset();

    // Same word at distance 1..6, with idle cycles or other words between
    for (int distance = 1; distance <= 6; distance++) begin
      for (int variant = 0; variant < 4; variant++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          word = 8 * distance + 2 * variant + (lane & 1);
          script[lane].push_back(both_event(2 * word, word, 100 + lane));
          for (int gap = 1; gap < distance; gap++) begin
            if (variant >= 2) begin
              script[lane].push_back(both_event(2 * word + 64 + gap, 56 + gap, 1));
            end else begin
              script[lane].push_back('0);
            end
          end
          script[lane].push_back(both_event(2 * word + (variant & 1), word, 7));
          script[lane].push_back('0);
          for (int filler = 0; filler < 6; filler++) begin
            script[lane].push_back('0);
          end
        end
      end
    end
    drain_scripts();
    steps(8);
    check_all_counters();

    // Dense traffic over four words and three flows
    for (int index = 0; index < 3000; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        script[lane].push_back(random_event(70, 40, 47, 20, 22));
      end
    end
    drain_scripts();
    steps(8);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 40; index < 48; index++) begin
        check_counter(KIND_HIST, lane, index);
      end
      for (int index = 20; index < 23; index++) begin
        check_counter(KIND_FRAMES, lane, index);
        check_counter(KIND_SAMPLES, lane, index);
      end
    end

    // Reads 1..4 cycles after an event on the word they read
    for (int distance = 0; distance <= 4; distance++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int index;
          index = (kind == KIND_HIST) ? 100 + 2 * distance + (lane & 1) : 40 + distance;
          if (kind == KIND_HIST) begin
            script[lane].push_back(lat_event(index));
          end else begin
            script[lane].push_back(err_event(index, 300 + distance));
          end
          steps(distance + 1);
          check_counter(kind, lane, index);
          steps(3);
        end
      end
    end
  endtask

  // One read while lane events keep arriving; the read must return the
  // count at the first cycle with no event on its lane
  task automatic read_against_events(int kind, int lane, int index, int busy_cycles,
                                     bit resume, bit busy_expected);
    event_t item;
    event_t gap;
    logic [1:0]  status;
    logic [31:0] rdata;

    for (int pre = 0; pre < 6; pre++) begin
      script[lane].push_back(kind == KIND_HIST ? lat_event(index) : err_event(index, 1000 + pre));
    end
    for (int during = 0; during < busy_cycles; during++) begin
      item = (kind == KIND_HIST) ? lat_event(($urandom_range(1)) ? index : (index ^ 1))
                                 : err_event(($urandom_range(1)) ? index : (index ^ 1), during);
      script[lane].push_back(item);
    end
    gap = '0;
    gap.mark = 1'b1;
    mark_kind[lane] = kind;
    mark_index[lane] = index;
    script[lane].push_back(gap);
    if (resume) begin
      for (int after = 0; after < 40; after++) begin
        script[lane].push_back(kind == KIND_HIST ? lat_event(index) : err_event(index, 77));
      end
    end
    steps(6);
    cfg_access(1'b0, counter_addr(kind, lane, index), 32'd0, status, rdata);
    if (busy_expected) begin
      expect_value("read starved of free cycles, status", status, ST_BUSY);
    end else begin
      expect_value("read against events, status", status, ST_OK);
      expect_value($sformatf("read against events, kind %0d lane %0d index %0d", kind, lane, index),
                   rdata, mark_value[lane]);
    end
    drain_scripts();
    steps(4);
  endtask

  task automatic run_access();
    logic [1:0]  status;
    logic [31:0] rdata;
    start_after_reset();

    // Register map
    expect_read(STATS_STATUS, ST_OK, 0);
    expect_write(STATS_STATUS, 32'h1, ST_ERROR);
    expect_write(hist_addr(2, 17), 32'h5, ST_ERROR);
    expect_write(frames_addr(3, 63), 32'h5, ST_ERROR);
    expect_write(samples_addr(1, 0), 32'h5, ST_ERROR);
    expect_write(16'h0002, 32'h1, ST_ERROR);
    expect_read(16'h0002, ST_ERROR, 0);
    expect_read(16'h0FFF, ST_ERROR, 0);
    expect_read(16'h1400, ST_ERROR, 0);
    expect_read(16'h2080, ST_ERROR, 0);
    expect_read(16'h21FF, ST_ERROR, 0);
    expect_read(16'h2400, ST_ERROR, 0);
    expect_read(16'h8000, ST_ERROR, 0);

    // Reads against events
    random_traffic(200, 60);
    drain_scripts();
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_against_events(KIND_HIST, lane, 2 * $urandom_range(127), 20 + 7 * round, 1'b1, 1'b0);
        read_against_events(KIND_FRAMES, lane, $urandom_range(63), 20 + 7 * round, 1'b1, 1'b0);
        read_against_events(KIND_SAMPLES, lane, $urandom_range(63), 20 + 7 * round, 1'b1, 1'b0);
      end
    end
    read_against_events(KIND_HIST, 2, 77, 200, 1'b1, 1'b0);
    read_against_events(KIND_SAMPLES, 1, 9, 200, 1'b0, 1'b0);
    read_against_events(KIND_HIST, 3, 12, 300, 1'b0, 1'b1);
    read_against_events(KIND_FRAMES, 0, 33, 300, 1'b0, 1'b1);

    // Events on the other three lanes never hold a read back
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 1) begin
        for (int index = 0; index < 400; index++) begin
          script[lane].push_back(random_event(100, 0, 255, 0, 63));
        end
      end
    end
    steps(5);
    check_counter(KIND_HIST, 1, 200);
    check_counter(KIND_SAMPLES, 1, 5);
    drain_scripts();
    steps(4);
    check_all_counters();

    // Clear refused while lanes are busy
    random_traffic(100, 50);
    drain_scripts();
    steps(6);
    lanes_idle = 1'b0;
    steps(4);
    expect_write(STATS_CTRL, 32'h1, ST_BUSY);
    steps(150);
    if (stats_sweeping !== 1'b0) begin
      fail("refused clear started a sweep");
    end
    check_some_counters(20);
    lanes_idle = 1'b1;
    steps(4);

    // Clear accepted; reads and a second clear are BUSY during the sweep, and
    // events well inside the sweep are dropped
    cfg_start(1'b1, STATS_CTRL, 32'h1);
    expect_sweep(cycle, 8, 8);
    counting = 1'b0;
    cfg_wait(status, rdata);
    expect_value("clear status", status, ST_OK);
    expect_read(STATS_STATUS, ST_OK, 1);
    expect_read(hist_addr(0, 1), ST_BUSY, 0);
    expect_read(frames_addr(3, 2), ST_BUSY, 0);
    expect_read(samples_addr(2, 3), ST_BUSY, 0);
    expect_write(STATS_CTRL, 32'h1, ST_BUSY);
    random_traffic(60, 100);
    drain_scripts();
    wait_sweep_done();
    counting = 1'b1;
    expect_read(STATS_STATUS, ST_OK, 0);
    check_all_counters();

    // Counting resumes after the sweep
    random_traffic(500, 80);
    drain_scripts();
    steps(6);
    check_all_counters();
  endtask

  task automatic run_saturation();
    int compare_cycle;
    start_after_reset();

    // Samples reach 2^32-1 by events: 65536 events of 0xFFFF leave 0xFFFF0000
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 65536; index++) begin
        script[lane].push_back(both_event(3 * lane + 1, 7 + lane, 16'hFFFF));
      end
    end
    drain_scripts();
    steps(6);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(samples_addr(lane, 7 + lane), ST_OK, 32'hFFFF_0000);
      expect_read(frames_addr(lane, 7 + lane), ST_OK, 65536);
      expect_read(hist_addr(lane, 3 * lane + 1), ST_OK, 65536);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      script[lane].push_back(err_event(7 + lane, 16'hFFFE));
    end
    drain_scripts();
    steps(6);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(samples_addr(lane, 7 + lane), ST_OK, 32'hFFFF_FFFE);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      script[lane].push_back(err_event(7 + lane, 1));
      script[lane].push_back(err_event(7 + lane, 5));
      script[lane].push_back(err_event(7 + lane, 16'hFFFF));
      script[lane].push_back(err_event(7 + lane, 0));
    end
    drain_scripts();
    steps(6);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(samples_addr(lane, 7 + lane), ST_OK, 32'hFFFF_FFFF);
      expect_read(frames_addr(lane, 7 + lane), ST_OK, 65541);
    end

    // Frames and bins cannot reach 2^32-1 by events in the time of a run, so
    // every word is preloaded with ones through the BIST write path
    bist_enter();
    bist_fill(1'b1);
    bist_leave();
    fill_expected(64'hFFFF_FFFF);
    check_some_counters(8);
    random_traffic(400, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      script[lane].push_back(both_event(0, 0, 0));
      script[lane].push_back(both_event(255, 63, 0));
      script[lane].push_back(both_event(255, 63, 1));
    end
    drain_scripts();
    steps(6);
    check_all_counters();
  endtask

  task automatic run_reset();
    int          length;
    int          start;
    logic [1:0]  status;
    logic [31:0] rdata;
    start_after_reset();

    for (int round = 0; round < 14; round++) begin
      // Random state: traffic, a read in flight, sometimes a clear
      random_traffic($urandom_range(400, 20), $urandom_range(100, 10));
      if (round % 4 == 3) begin
        steps($urandom_range(60, 5));
        cfg_start(1'b1, STATS_CTRL, 32'h1);
        forget_sweep();
        counting = 1'b0;
      end
      steps($urandom_range(30, 1));
      if (!req_outstanding) begin
        cfg_start(1'b0, hist_addr($urandom_range(3), $urandom_range(255)), 32'd0);
      end
      steps($urandom_range(6));

      // Minimum reset, events still arriving
      counting = 1'b0;
      apply_reset(4);
      for (int lane = 0; lane < LANES; lane++) begin
        script[lane].delete();
      end
      random_traffic(100, 100);

      // rst_n is high again, but the partition still holds its registered
      // reset, so a request in this cycle is not acknowledged
      if (round % 3 == 2) begin
        cfg_ignored(STATS_STATUS);
        steps(30);
      end else begin
        step();
      end

      // Access in the first cycle after reset
      start = cycle;
      if (round % 2 == 0) begin
        cfg_access(1'b0, STATS_STATUS, 32'd0, status, rdata);
        expect_value("status read in the first cycle after reset", status, ST_OK);
        expect_value("sweeping bit after reset", rdata, 1);
      end else begin
        cfg_access(1'b0, hist_addr(round % 4, round), 32'd0, status, rdata);
        expect_value("histogram read in the first cycle after reset", status, ST_BUSY);
      end
      expect_write(STATS_CTRL, 32'h1, ST_BUSY);
      expect_read(samples_addr(2, 4), ST_BUSY, 0);
      drain_scripts();
      wait_sweep_done();
      counting = 1'b1;
      check_some_counters(10);
    end

    // Everything was cleared, and counting works after the last reset
    random_traffic(300, 90);
    drain_scripts();
    steps(6);
    check_all_counters();
  endtask

  task automatic run_bist();
    int         fault_flag;
    bit         faulty;
    logic [7:0] flags_exp;

    faulty = $value$plusargs("fault_flag=%d", fault_flag);
    flags_exp = faulty ? 8'(1 << fault_flag) : 8'h00;
    start_after_reset();
    random_traffic(500, 80);
    drain_scripts();
    steps(10);

    // March C- on all eight register files
    bist_enter();
    bist_clear_flags();
    march(flags_exp);
    bist_quiet(16);

    // Every flag can be set and cleared: read ones where zeros are stored
    fail_free = 8'hFF;
    for (int addr = 0; addr < 4; addr++) begin
      bist_op(1'b0, 1'b1, 1'b1, addr);
    end
    bist_quiet(12);
    fail_exp = 8'hFF;
    fail_free = '0;
    steps(2);
    fail_free = 8'hFF;
    bist_clear_flags();
    bist_quiet(8);
    fail_exp = '0;
    fail_free = '0;
    bist_leave();

    // Functional access after BIST finds zeros and counts again
    if (!faulty) begin
      fill_expected(0);
      check_some_counters(16);
      random_traffic(300, 80);
      drain_scripts();
      steps(6);
      check_all_counters();
    end
  endtask

  // With dft_test_mode high every register file read returns the word that
  // its wrapper last took on the write port, so each event increments the
  // previous event's word and writes the result at its own address.
  task automatic run_bypass();
    logic [63:0] last_hist [LANES];
    logic [63:0] last_flow [LANES];
    logic [63:0] hist_word [LANES][BINS / 2];
    logic [63:0] flow_word [LANES][SLOTS];
    logic [31:0] count;
    event_t      item;
    start_after_reset();

    // The sweep wrote zeros last
    counting = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_hist[lane] = '0;
      last_flow[lane] = '0;
      for (int index = 0; index < BINS / 2; index++) begin
        hist_word[lane][index] = '0;
      end
      for (int index = 0; index < SLOTS; index++) begin
        flow_word[lane][index] = '0;
      end
    end
    dft_test_mode = 1'b1;
    steps(4);

    // Spaced events, with reads of arbitrary addresses on the way
    for (int round = 0; round < 40; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        item = both_event($urandom_range(BINS - 1), $urandom_range(SLOTS - 1), $urandom);
        item.lat = (round % 5 != 3);
        item.err = (round % 7 != 2);
        script[lane].push_back(item);
        if (item.lat) begin
          count = item.bin[0] ? last_hist[lane][63:32] : last_hist[lane][31:0];
          count = 32'(saturate(longint'(count) + 1));
          if (item.bin[0]) begin
            last_hist[lane][63:32] = count;
          end else begin
            last_hist[lane][31:0] = count;
          end
          hist_word[lane][item.bin[7:1]] = last_hist[lane];
        end
        if (item.err) begin
          last_flow[lane][63:32] = 32'(saturate(longint'(last_flow[lane][63:32]) + 1));
          last_flow[lane][31:0] = 32'(saturate(longint'(last_flow[lane][31:0]) + item.count));
          flow_word[lane][item.flow] = last_flow[lane];
        end
      end
      idle_lanes(10);
      drain_scripts();
      if (round % 4 == 3) begin
        for (int lane = 0; lane < LANES; lane++) begin
          expect_read(hist_addr(lane, $urandom_range(BINS - 1) & ~1), ST_OK, last_hist[lane][31:0]);
          expect_read(hist_addr(lane, $urandom_range(BINS - 1) | 1), ST_OK, last_hist[lane][63:32]);
          expect_read(frames_addr(lane, $urandom_range(SLOTS - 1)), ST_OK, last_flow[lane][63:32]);
          expect_read(samples_addr(lane, $urandom_range(SLOTS - 1)), ST_OK, last_flow[lane][31:0]);
        end
      end
    end

    // The arrays hold what was written through the bypass
    dft_test_mode = 1'b0;
    steps(4);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < BINS; index++) begin
        hist_exp[lane][index] = index[0] ? hist_word[lane][index / 2][63:32] : hist_word[lane][index / 2][31:0];
      end
      for (int index = 0; index < SLOTS; index++) begin
        frames_exp[lane][index] = flow_word[lane][index][63:32];
        samples_exp[lane][index] = flow_word[lane][index][31:0];
      end
    end
    check_all_counters();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    counting = 1'b0;
    rst_n = 1'b0;
    lat_valid = '0;
    lat_bin = '0;
    err_valid = '0;
    err_flow = '0;
    err_count = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    lanes_idle = 1'b1;
    bist_sel = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_bg = 1'b0;
    bist_cmp = 1'b0;
    bist_clr = 1'b0;
    bist_addr = '0;
    bist_stage = '0;
    bist_addr_stage = '0;
    dft_scan_en = 1'b0;
    dft_test_mode = 1'b0;
    dft_scan_in = '0;
    req_drop = 1'b0;
    req_outstanding = 1'b0;
    ack_seen = 1'b0;
    ack_expect = 1'b0;
    fail_exp = '0;
    fail_free = '0;
    forget_sweep();
    sweeping_q = 1'b0;
    sweep_rise = 0;
    sweep_fall = 0;
    req_cycle = 0;
    ack_cycle = 0;
    fill_expected(0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    case (test_name)
      "workload":   run_workload();
      "hazards":    run_hazards();
      "access":     run_access();
      "saturation": run_saturation();
      "reset":      run_reset();
      "bist":       run_bist();
      "bypass":     run_bypass();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    steps(20);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
