// Self-checking testbench of usid_top; tb/README.rst lists the runs
`timescale 1ns/1ps

module usid_tb;

  import usid_model_pkg::*;

  localparam int NUM_RANGES = usid_pkg::NUM_RANGES;
  localparam real AHB_PERIOD = 2.0;
  localparam real AHB_DRIVE = 0.25;
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int RESET_MIN_CYCLES = 16;
  localparam int SCAN_EN_HOLD = 10;
  localparam real WATCHDOG_NS = 30000.0;
  localparam real LONG_WATCHDOG_NS = 100000.0;

  // Allowed windows
  localparam int RESET_EDGE_FIRST = 12;
  localparam int RESET_EDGE_LAST = 15;
  localparam real REFUSE_NS = 3 * AHB_PERIOD;
  localparam int REFUSE_END_CYCLES = 20;
  localparam int AHB_RESET_EDGES = 3;
  localparam int AHB_RELEASE_EDGES = 10;
  localparam int IRQ_LAG = 12;
  localparam int QUEUE_LAG = 24;
  localparam int WAIT_LIMIT = 40;
  localparam int ERROR_LIMIT = 12;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DATA0 = 12'h008;
  localparam logic [11:0] REG_DATA1 = 12'h00C;
  localparam logic [11:0] REG_PUSH = 12'h010;
  localparam logic [11:0] REG_IRQ_CLEAR = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h020;

  localparam logic [2:0] TABLE_LOCAL = 3'd0;
  localparam logic [2:0] TABLE_WIDE = 3'd1;
  localparam logic [2:0] TABLE_MEMBER = 3'd2;
  localparam logic [2:0] TABLE_RANGE = 3'd3;
  localparam logic [2:0] TABLE_BLOCK = 3'd4;

  // Prefixes and table layout shared by the runs
  localparam logic [31:0] BLOCK_A = 32'h2001_0db8;
  localparam logic [31:0] BLOCK_B = 32'hfc00_0001;
  localparam logic [31:0] BLOCK_OFF = 32'h2001_0bad;
  localparam logic [31:0] BLOCK_C = 32'h03ff_fffe;
  localparam logic [31:0] BLOCK_D = 32'hdffe_f247;
  localparam logic [31:0] NO_BLOCK = 32'h2a00_1234;

  string test_name;
  real function_period;
  real core_period;
  real ahb_period;
  real core_shift;
  int errors;
  usid_model model;

  // Clocks and resets

  logic clk_core;
  logic clk_ahb;
  logic rst_core_n;
  logic rst_ahb_n;
  int cycle;
  int ahb_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", function_period)) begin
      function_period = 0.889;
    end
    core_period = function_period;
    core_shift = 0.0;
    clk_core = 1'b0;
    #(0.1);
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
      // A phase move stretches one low phase
      if (!clk_core && core_shift > 0.0) begin
        #(core_shift);
        core_shift = 0.0;
      end
    end
  end

  initial begin
    ahb_period = AHB_PERIOD;
    clk_ahb = 1'b0;
    #(0.73);
    forever begin
      #(ahb_period / 2.0);
      clk_ahb = !clk_ahb;
    end
  end

  initial begin
    cycle = 0;
    ahb_cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle++;
  end

  always @(posedge clk_ahb) begin
    ahb_cycle++;
  end

  // Design

  logic         hdr_valid [4];
  logic [127:0] hdr_dst [4];
  logic [187:0] hdr_key [4];
  logic [15:0]  hdr_meta [4];
  logic         res_valid [4];
  logic [2:0]   res_kind [4];
  logic [127:0] res_dst [4];
  logic [15:0]  res_meta [4];
  logic [25:0]  res_arg [4];
  logic [1:0]   res_err [4];
  logic         bubble_req;
  logic         bubble_gnt;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en;
  logic [49:0]  scan_in;
  logic [49:0]  scan_out;
  logic         foreign_wait;

  assign ahb_hready = ahb_hreadyout && !foreign_wait;

  usid_top dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_dst(hdr_dst[0]),
    .hdr0_key(hdr_key[0]),
    .hdr0_meta(hdr_meta[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_dst(hdr_dst[1]),
    .hdr1_key(hdr_key[1]),
    .hdr1_meta(hdr_meta[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_dst(hdr_dst[2]),
    .hdr2_key(hdr_key[2]),
    .hdr2_meta(hdr_meta[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_dst(hdr_dst[3]),
    .hdr3_key(hdr_key[3]),
    .hdr3_meta(hdr_meta[3]),
    .bubble_req(bubble_req),
    .bubble_gnt(bubble_gnt),
    .res0_valid(res_valid[0]),
    .res0_kind(res_kind[0]),
    .res0_dst(res_dst[0]),
    .res0_meta(res_meta[0]),
    .res0_arg(res_arg[0]),
    .res0_err(res_err[0]),
    .res1_valid(res_valid[1]),
    .res1_kind(res_kind[1]),
    .res1_dst(res_dst[1]),
    .res1_meta(res_meta[1]),
    .res1_arg(res_arg[1]),
    .res1_err(res_err[1]),
    .res2_valid(res_valid[2]),
    .res2_kind(res_kind[2]),
    .res2_dst(res_dst[2]),
    .res2_meta(res_meta[2]),
    .res2_arg(res_arg[2]),
    .res2_err(res_err[2]),
    .res3_valid(res_valid[3]),
    .res3_kind(res_kind[3]),
    .res3_dst(res_dst[3]),
    .res3_meta(res_meta[3]),
    .res3_arg(res_arg[3]),
    .res3_err(res_err[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string show(result_t r);
    return $sformatf("valid %0d kind %0d dst %h meta %h arg %h err %b",
                     r.valid, r.kind, r.dst, r.meta, r.arg, r.err);
  endfunction

  // The saturate and core_reset runs take about 60 us, the others well under
  // 30 us. The plusarg is read here again because test_name is not yet set
  // at time 0.
  initial begin
    string name;
    real limit;
    limit = WATCHDOG_NS;
    if ($value$plusargs("test=%s", name) && (name == "saturate" || name == "core_reset")) begin
      limit = LONG_WATCHDOG_NS;
    end
    #(limit);
    fail($sformatf("watchdog: the run did not finish in %0d us", int'(limit / 1000.0)));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  //--------------------------------------------------------------------------
  // Core reset windows
  //--------------------------------------------------------------------------

  typedef enum int {CORE_RUN, CORE_FALLING, CORE_HELD, CORE_RELEASING} core_phase_t;

  int  core_fall_edge;
  int  core_rise_edge;
  int  refuse_at_address;
  bit  data_known;
  int  last_push_cycle;
  real core_fall_time;
  int  core_reset_edge;
  bit  reset_edge_observed;
  int  core_release_edge;
  bit  refuse_seen;
  bit  refuse_over;

  initial begin
    core_fall_edge = -1;
    core_rise_edge = -1;
    core_fall_time = 0.0;
    core_reset_edge = -1;
    reset_edge_observed = 0;
    core_release_edge = -1;
    refuse_seen = 0;
    refuse_over = 0;
    refuse_at_address = 0;
    data_known = 0;
    last_push_cycle = -1000;
  end

  // Phase of the result ports in cycle n. The core clears on edge E and
  // takes its first header again on edge R, both 12 to 15 edges after the pin
  // changes, and that header's result shows in cycle R + 15.
  function automatic core_phase_t core_phase(int n);
    if (core_fall_edge < 0) begin
      return CORE_RUN;
    end
    if (core_rise_edge < 0 || n < core_rise_edge + RESET_EDGE_FIRST + 14) begin
      if (n < core_fall_edge + RESET_EDGE_FIRST - 1) begin
        return CORE_RUN;
      end
      if (core_reset_edge < 0 && n <= core_fall_edge + RESET_EDGE_LAST - 1) begin
        return CORE_FALLING;
      end
      return CORE_HELD;
    end
    if (n <= core_rise_edge + RESET_EDGE_LAST + 14) begin
      return CORE_RELEASING;
    end
    return CORE_RUN;
  endfunction

  // Lookups and table writes between the pin falling and the release window
  // have no lasting effect, so the model counts nothing for them.
  function automatic bit core_quiet(int n);
    if (core_fall_edge < 0) begin
      return 0;
    end
    return core_rise_edge < 0 || n <= core_rise_edge + RESET_EDGE_LAST;
  endfunction

  // The AHB side's view of the core reset, 0 or 1 when sure and 2 for either
  function automatic int refuse_state();
    if (core_fall_edge < 0) begin
      return 0;
    end
    if ($realtime < core_fall_time + REFUSE_NS) begin
      return refuse_seen ? 1 : 2;
    end
    if (core_rise_edge < 0 || cycle < core_rise_edge + RESET_EDGE_FIRST - 1) begin
      return 1;
    end
    if (cycle <= core_rise_edge + RESET_EDGE_LAST + REFUSE_END_CYCLES) begin
      return refuse_over ? 0 : 2;
    end
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Update queue, sequencer and parser
  //--------------------------------------------------------------------------

  typedef struct {
    logic [2:0]  table_code;
    logic [9:0]  index;
    logic [43:0] data;
    bit          raw;
    int          pushed;
  } update_t;

  // Shift mode. A member write is in the lanes' S11 register 11 cycles after
  // its grant, an action write in the pipes' S5 register 5 cycles after it.
  // The top's own chains end on the last scan_out bits, which the RTL ties
  // to 0.
  localparam int MEMBER_WRITE_CYCLE = 11;
  localparam int ACTION_WRITE_CYCLE = 5;
  localparam int SHIFT_LATE_GRANT = 15;
  localparam int SHIFT_CYCLES = 130;
  localparam int SHIFT_LIMIT = 200;
  localparam int SCAN_CHAINS = usid_pkg::SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = usid_pkg::SCAN_CHAINS - usid_pkg::TOP_CHAINS;

  update_t queue_model[$];
  update_t request_entry;
  bit      request_outstanding;
  int      last_request;
  int      grant_due;
  int      last_grant;
  int      request_cycles[$];
  int      grant_cycles[$];
  int      requests;
  int      grants;
  int      spurious_grants;
  int      spurious_wanted;
  int      last_spurious;
  int      spacing_min;
  int      wait_min;
  int      wait_max;
  int      gnt_delay_min;
  int      gnt_delay_max;
  bit      gnt_hold;
  bit [3:0] slot_mask;
  int      updates_applied;
  int      protocol_drops;
  bit      scan_dirty;
  bit      scan_core_reset;
  bit      scan_ahb_reset;
  int      scan_rise;
  int      scan_fall;
  bit      top_chains_shifted;
  int      shift_expected;
  int      shift_entry;
  int      shift_grant_due;
  int      shift_grant_entry;
  int      shift_grants;
  int      shift_member_grant;
  int      shift_action_grant;
  int      shift_member_cycle;
  int      shift_action_cycle;
  int      scan_lost;
  int      lost_expected;
  int      lost_grants;
  int      lost_member_grant;
  int      lost_action_grant;
  int      catch_offset;
  bit      catch_grant;
  int      caught_grants;
  int      grant_plan[$];
  int      spacing_misses;
  bit      early_wanted;
  int      last_early;
  int      early_cases;

  initial begin
    request_outstanding = 0;
    last_request = -1000;
    grant_due = -1;
    last_grant = -1000;
    requests = 0;
    grants = 0;
    spurious_grants = 0;
    spurious_wanted = 0;
    last_spurious = -1000;
    spacing_min = 1 << 30;
    wait_min = 1 << 30;
    wait_max = -1;
    gnt_delay_min = 1;
    gnt_delay_max = 3;
    gnt_hold = 0;
    slot_mask = 4'b0000;
    updates_applied = 0;
    protocol_drops = 0;
    catch_offset = -1;
    catch_grant = 0;
    caught_grants = 0;
    spacing_misses = 0;
    early_wanted = 0;
    last_early = -1000;
    early_cases = 0;
  end

  function automatic int recent_requests();
    int count;
    count = 0;
    foreach (request_cycles[i]) begin
      if (request_cycles[i] > cycle - QUEUE_LAG) begin
        count++;
      end
    end
    return count;
  endfunction

  // Lowest and highest queue count that the AHB side may see
  function automatic int queue_low();
    int held;
    held = (!request_outstanding && queue_model.size() > 0) ? 1 : 0;
    return queue_model.size() - held;
  endfunction

  function automatic int queue_high();
    return queue_model.size() + recent_requests();
  endfunction

  //--------------------------------------------------------------------------
  // Traffic
  //--------------------------------------------------------------------------

  typedef struct {
    logic [127:0] dst;
    logic [127:0] mask;
    bit           random_key;
    logic [187:0] key;
  } template_t;

  typedef struct {
    logic         valid;
    logic [127:0] dst;
    logic [187:0] key;
    logic [15:0]  meta;
    string        note;
  } header_t;

  template_t pool[$];
  template_t focus[$];
  int        kind_count [8];
  header_t   directed[4][$];
  int        traffic_pct;
  int        fallbacks;

  initial begin
    traffic_pct = 0;
    fallbacks = 0;
    for (int i = 0; i < 8; i++) begin
      kind_count[i] = 0;
    end
  end

  function automatic logic [187:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] random_dst();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] make_dst(logic [31:0] prefix, logic [15:0] usid, logic [15:0] argument);
    return {prefix, usid, argument, 64'h0};
  endfunction

  // Local lookups randomize bits 79:0, wide ones bits 63:0
  function automatic void add_template(logic [127:0] dst, bit wide, bit with_key, logic [187:0] key);
    template_t t;
    t.dst = dst;
    t.mask = wide ? {64'h0, {64{1'b1}}} : {48'h0, {80{1'b1}}};
    t.random_key = !with_key;
    t.key = key;
    pool.push_back(t);
  endfunction

  function automatic void add_local(logic [31:0] prefix, logic [15:0] usid);
    add_template(make_dst(prefix, usid, 16'h0), 0, 0, '0);
  endfunction

  function automatic void add_wide(logic [31:0] prefix, logic [15:0] usid, logic [15:0] argument);
    add_template(make_dst(prefix, usid, argument), 1, 0, '0);
  endfunction

  function automatic header_t make_header(template_t t);
    header_t h;
    h.valid = 1'b1;
    h.meta = 16'($urandom());
    h.dst = (t.dst & ~t.mask) | (random_dst() & t.mask);
    h.key = t.random_key ? random_key() : t.key;
    return h;
  endfunction

  // A header from the pool, or from the focus list, that reads no unwritten word
  function automatic header_t pick_header(bit from_focus);
    header_t h;
    lookup_t probe;
    for (int attempt = 0; attempt < 12; attempt++) begin
      if (from_focus && focus.size() > 0) begin
        h = make_header(focus[$urandom_range(focus.size() - 1)]);
      end else if (pool.size() > 0) begin
        h = make_header(pool[$urandom_range(pool.size() - 1)]);
      end else begin
        break;
      end
      probe = model.lookup(h.dst, h.key, h.meta);
      if (!probe.unknown) begin
        return h;
      end
    end
    if (pool.size() > 0) begin
      fallbacks++;
    end
    h.valid = 1'b1;
    h.meta = 16'($urandom());
    h.dst = {NO_BLOCK, 96'(random_dst())};
    h.key = random_key();
    return h;
  endfunction

  // Templates whose result the pending update changes. They fill the cycles
  // just ahead of and behind its slot, so that every update is seen from both
  // sides of the slot.
  function automatic void build_focus(update_t u);
    header_t h;
    lookup_t now;
    lookup_t then;
    focus.delete();
    foreach (pool[i]) begin
      h = make_header(pool[i]);
      now = model.lookup(h.dst, h.key, h.meta);
      then = model.lookup_after(u.table_code, u.index, u.data, u.raw, h.dst, h.key, h.meta);
      if (!now.unknown && !then.unknown && now.result !== then.result) begin
        focus.push_back(pool[i]);
      end
    end
  endfunction

  function automatic bit focus_cycle(int n);
    if (request_outstanding && !gnt_hold && grant_due >= 0 && n >= grant_due - 2 && n < grant_due) begin
      return 1;
    end
    return n > last_grant && n <= last_grant + 2;
  endfunction

  function automatic header_t next_header(int k, int n);
    header_t h;
    if (directed[k].size() > 0) begin
      return directed[k].pop_front();
    end
    if (traffic_pct > 0 && focus.size() > 0 && focus_cycle(n)) begin
      return pick_header(1);
    end
    h.valid = ($urandom_range(99) < traffic_pct);
    if (h.valid) begin
      return pick_header(0);
    end
    h.dst = random_dst();
    h.key = random_key();
    h.meta = 16'($urandom());
    return h;
  endfunction

  //--------------------------------------------------------------------------
  // Core cycle
  //--------------------------------------------------------------------------

  result_t expect_ring [4][64];
  string   note_ring [4][64];
  result_t held [4];
  bit      check_results;
  int      check_start;
  int      header_cycles [4][$];
  int      latency_min;
  int      latency_max;
  int      window_start;
  int      window_end;
  int      window_results;

  initial begin
    check_results = 0;
    check_start = 1 << 30;
    latency_min = 1 << 30;
    latency_max = -1;
    window_start = -1;
    window_end = -1;
    window_results = 0;
    for (int k = 0; k < 4; k++) begin
      held[k] = '0;
      for (int i = 0; i < 64; i++) begin
        expect_ring[k][i] = '0;
      end
    end
  end

  function automatic result_t observed(int k);
    result_t r;
    r.valid = res_valid[k];
    r.kind = res_kind[k];
    r.dst = res_dst[k];
    r.meta = res_meta[k];
    r.arg = res_arg[k];
    r.err = res_err[k];
    return r;
  endfunction

  function automatic result_t normal_output(int k, int n);
    result_t r;
    r = expect_ring[k][(n - 16) & 63];
    if (!r.valid) begin
      r = held[k];
      r.valid = 1'b0;
    end
    return r;
  endfunction

  function automatic void note_result(int k, int n, result_t seen);
    int header;
    if (!seen.valid) begin
      return;
    end
    held[k] = seen;
    if (header_cycles[k].size() > 0) begin
      header = header_cycles[k].pop_front();
      if (n - header < latency_min) begin
        latency_min = n - header;
      end
      if (n - header > latency_max) begin
        latency_max = n - header;
      end
    end
    if (window_start >= 0 && n >= window_start + 16 && (window_end < 0 || n < window_end + 16)) begin
      window_results++;
    end
  endfunction

  function automatic void check_outputs(int n);
    result_t seen [4];
    result_t normal [4];
    core_phase_t phase;
    bit all_normal;
    bit all_reset;
    bit any_distinct;
    bit accepted;
    bit lost;
    string note;

    phase = core_phase(n);
    // Shift mode leaves the flops with no defined contents, so nothing is
    // checked from then until both resets that follow it have ended
    if (scan_dirty) begin
      if (phase == CORE_HELD) begin
        for (int k = 0; k < 4; k++) begin
          held[k] = '0;
          header_cycles[k].delete();
        end
      end
      return;
    end
    all_normal = 1;
    all_reset = 1;
    any_distinct = 0;
    for (int k = 0; k < 4; k++) begin
      seen[k] = observed(k);
      normal[k] = normal_output(k, n);
      if (seen[k] !== normal[k]) begin
        all_normal = 0;
      end
      if (seen[k] !== result_t'('0)) begin
        all_reset = 0;
      end
      if (normal[k] !== result_t'('0)) begin
        any_distinct = 1;
      end
    end

    case (phase)
      CORE_RUN: begin
        for (int k = 0; k < 4; k++) begin
          if (seen[k] !== normal[k]) begin
            note = note_ring[k][(n - 16) & 63];
            fail($sformatf("pipe %0d result of header cycle %0d%s\n  expected %s\n  seen     %s",
                           k, n - 16, (note == "") ? "" : {" (", note, ")"}, show(normal[k]), show(seen[k])));
          end
          note_result(k, n, seen[k]);
        end
      end
      CORE_FALLING: begin
        if (all_normal) begin
          for (int k = 0; k < 4; k++) begin
            note_result(k, n, seen[k]);
          end
        end else if (all_reset && any_distinct) begin
          core_reset_edge = n;
          reset_edge_observed = 1;
          $display("note: core reset took hold on edge %0d after the pin fell", n - core_fall_edge + 1);
          for (int k = 0; k < 4; k++) begin
            held[k] = '0;
            header_cycles[k].delete();
          end
        end else begin
          for (int k = 0; k < 4; k++) begin
            fail($sformatf("pipe %0d while the core reset takes hold\n  expected %s\n  or all zero\n  seen     %s",
                           k, show(normal[k]), show(seen[k])));
          end
        end
      end
      CORE_HELD: begin
        if (core_reset_edge < 0) begin
          core_reset_edge = n;
        end
        for (int k = 0; k < 4; k++) begin
          held[k] = '0;
          header_cycles[k].delete();
          if (seen[k] !== result_t'('0)) begin
            fail($sformatf("pipe %0d during core reset: expected all zero, seen %s", k, show(seen[k])));
          end
        end
      end
      CORE_RELEASING: begin
        accepted = 0;
        lost = 0;
        for (int k = 0; k < 4; k++) begin
          if (seen[k] === normal[k]) begin
            if (seen[k].valid) begin
              accepted = 1;
            end
          end else if (!seen[k].valid && seen[k] === held[k] && normal[k].valid) begin
            lost = 1;
            if (header_cycles[k].size() > 0) begin
              void'(header_cycles[k].pop_front());
            end
          end else begin
            fail($sformatf("pipe %0d as the core reset ends\n  expected %s\n  seen     %s",
                           k, show(normal[k]), show(seen[k])));
          end
        end
        if (accepted && lost) begin
          fail("pipes leave the core reset at different edges");
        end
        if (lost && core_release_edge >= 0) begin
          fail("a header was lost after an earlier one had been looked up");
        end
        if (accepted && core_release_edge < 0) begin
          core_release_edge = n - 15;
          $display("note: core left reset on edge %0d after the pin rose", core_release_edge - core_rise_edge + 1);
          if (reset_edge_observed && core_release_edge - core_rise_edge != core_reset_edge - core_fall_edge) begin
            fail($sformatf("reset took hold %0d edges after the pin fell but released after %0d",
                           core_reset_edge - core_fall_edge + 1, core_release_edge - core_rise_edge + 1));
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (seen[k].valid) begin
            held[k] = seen[k];
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_request(int n);
    core_phase_t phase;
    int delay;
    phase = core_phase(n);
    // bubble_req means nothing in shift mode, and nothing is taken from the
    // queue model. In the RTL the sequencer still pops the writes queued for
    // shift mode, and they are granted so that the second last, a member
    // write, and the last, an action write, are each a set number of cycles
    // past their grants as scan_en falls.
    if (scan_dirty) begin
      if (scan_en && scan_out[SCAN_CHAINS-1:TOP_SCAN_LSB] !== '0) begin
        top_chains_shifted = 1;
      end
      if (scan_en && bubble_req === 1'b1 && shift_grant_due < 0) begin
        shift_grant_entry = shift_entry;
        shift_entry++;
        if (shift_grant_entry == shift_expected - 2) begin
          shift_grant_due = n + SHIFT_LATE_GRANT;
        end else if (shift_grant_entry == shift_expected - 1 && shift_member_grant >= 0
                     && n <= shift_member_grant + shift_member_cycle - shift_action_cycle) begin
          shift_grant_due = shift_member_grant + shift_member_cycle - shift_action_cycle;
        end else begin
          shift_grant_due = n + $urandom_range(gnt_delay_max, gnt_delay_min);
        end
      end
      return;
    end
    if (!bubble_req) begin
      return;
    end
    // A pop just before the sequencer is held is allowed, and never granted
    if (core_fall_edge >= 0 && core_rise_edge < 0 && phase != CORE_HELD) begin
      return;
    end
    if (core_fall_edge >= 0 && phase == CORE_HELD
        && (core_rise_edge < 0 || n < core_rise_edge + RESET_EDGE_FIRST - 1)) begin
      fail("bubble_req during core reset");
      return;
    end
    if (request_outstanding) begin
      fail($sformatf("bubble_req while the request of cycle %0d is still outstanding", last_request));
    end
    if (n - last_request < 16) begin
      fail($sformatf("bubble_req %0d cycles after the previous one", n - last_request));
    end
    // At the full update rate a request comes exactly 16 cycles after the
    // previous one. That holds when the previous grant came in the cycle of
    // its request or the next, and this entry was in the queue in time for a
    // pop 14 cycles after the previous request. Only the first miss fails,
    // so that a run with many still reaches its rate check.
    if (queue_model.size() > 0 && last_request >= 0 && last_grant >= last_request && last_grant <= last_request + 1
        && queue_model[0].pushed + QUEUE_LAG <= last_request + 14 && n - last_request > 16) begin
      spacing_misses++;
      if (spacing_misses == 1) begin
        fail($sformatf("bubble_req %0d cycles after the previous one, expected 16 at the full update rate (previous request in cycle %0d granted in cycle %0d, entry queued since cycle %0d)",
                       n - last_request, last_request, last_grant, queue_model[0].pushed));
      end
    end
    if (queue_model.size() > 0 && last_request >= 0 && last_grant > last_request) begin
      spacing_min = (n - last_request < spacing_min) ? n - last_request : spacing_min;
    end
    if (queue_model.size() == 0) begin
      fail("bubble_req with no update queued");
      return;
    end
    request_entry = queue_model.pop_front();
    build_focus(request_entry);
    request_outstanding = 1;
    last_request = n;
    requests++;
    request_cycles.push_back(n);
    if (request_cycles.size() > 8) begin
      void'(request_cycles.pop_front());
    end
    if (early_wanted) begin
      if (last_early != n - 1) begin
        fail("bench: no grant in the cycle before the request");
      end
      early_wanted = 0;
      early_cases++;
    end
    delay = (grant_plan.size() > 0) ? grant_plan.pop_front() : $urandom_range(gnt_delay_max, gnt_delay_min);
    grant_due = n + delay;
    // Action write ahead of the rise of scan_en
    if (scan_lost == 1 && lost_member_grant >= 0) begin
      grant_due = lost_member_grant + MEMBER_WRITE_CYCLE - ACTION_WRITE_CYCLE;
      if (grant_due < n) begin
        grant_due = n;
      end
    end
  endfunction

  function automatic void drive_inputs(int n);
    header_t h [4];
    bit real_grant;
    bit shift_grant;
    bit spurious;
    bit early;
    bit written;
    lookup_t look;
    int drops;

    real_grant = !scan_dirty && request_outstanding && grant_due >= 0 && n >= grant_due && !gnt_hold;
    shift_grant = scan_en && shift_grant_due >= 0 && n >= shift_grant_due && !gnt_hold;
    spurious = 0;
    if (!real_grant && !scan_dirty && spurious_wanted > 0 && !request_outstanding && !bubble_req && n > last_grant + 1 && n > last_spurious + 3
        && (queue_model.size() == 0 || n < last_request + 14) && !core_quiet(n)) begin
      spurious = 1;
      spurious_wanted--;
      spurious_grants++;
      last_spurious = n;
    end

    // Grants in every cycle while an entry waits for its request, so that
    // one comes in the cycle just before the bubble_req pulse
    early = !real_grant && !spurious && !scan_dirty && early_wanted && !request_outstanding && !bubble_req
            && queue_model.size() > 0 && !core_quiet(n);
    if (early) begin
      last_early = n;
    end

    for (int k = 0; k < 4; k++) begin
      h[k] = next_header(k, n);
      if (real_grant || shift_grant) begin
        h[k].valid = slot_mask[k];
      end
    end

    // A write granted in shift mode must never reach its macro, so the model
    // never applies it
    if (shift_grant) begin
      shift_grant_due = -1;
      shift_grants++;
      if (shift_grant_entry == shift_expected - 2) begin
        shift_member_grant = n;
      end
      if (shift_grant_entry == shift_expected - 1) begin
        shift_action_grant = n;
      end
    end

    if (real_grant) begin
      // A command granted after rst_core_n has fallen is caught by the core
      // reset before it reaches its table, so the model keeps the old entry
      // and counts nothing for it.
      if (catch_grant) begin
        catch_grant = 0;
        caught_grants++;
      end else begin
        // A write that is still on its way to the macro when scan_en rises
        // is lost, because the chip enables are held from the first shift
        // edge. It is counted all the same, since it got its slot in
        // function mode. The parser then holds the next grant until shift
        // mode has begun.
        if (scan_lost > 0) begin
          written = 1;
          scan_lost--;
          lost_grants++;
          if (request_entry.table_code == TABLE_MEMBER) begin
            lost_member_grant = n;
          end else begin
            lost_action_grant = n;
          end
          if (scan_lost == 0) begin
            gnt_hold = 1;
          end
        end else begin
          written = model.apply_update(request_entry.table_code, request_entry.index, request_entry.data, request_entry.raw);
        end
        model.add_event(CNT_UPDATES, n + 1, n + 20, written ? 1 : 0, 1);
        drops = 0;
        for (int k = 0; k < 4; k++) begin
          if (h[k].valid) begin
            drops++;
          end
        end
        model.add_event(CNT_PROTOCOL, n + EVENT_FIRST, n + EVENT_LAST, drops, drops);
        protocol_drops += drops;
      end
      updates_applied++;
      request_outstanding = 0;
      grant_due = -1;
      last_grant = n;
      grants++;
      grant_cycles.push_back(n);
    end

    for (int k = 0; k < 4; k++) begin
      expect_ring[k][n & 63] = '0;
      note_ring[k][n & 63] = (spurious || early) ? "slot of a grant with no request outstanding, which is ignored" : h[k].note;
      if (h[k].valid && !real_grant && !shift_grant) begin
        look = model.lookup(h[k].dst, h[k].key, h[k].meta);
        if (look.unknown) begin
          fail($sformatf("bench: pipe %0d header reads an entry that was never written (dst %h)", k, h[k].dst));
        end
        expect_ring[k][n & 63] = look.result;
        kind_count[look.result.kind]++;
        header_cycles[k].push_back(n);
        if (!core_quiet(n) && !scan_dirty) begin
          model.add_lookup_events(n, look.events);
        end
      end
      hdr_valid[k] = h[k].valid;
      hdr_dst[k] = h[k].dst;
      hdr_key[k] = h[k].key;
      hdr_meta[k] = h[k].meta;
    end
    bubble_gnt = real_grant || shift_grant || spurious || early;
    if (scan_en) begin
      scan_in = {18'($urandom()), $urandom()};
    end
  endfunction

  initial begin
    for (int k = 0; k < 4; k++) begin
      hdr_valid[k] = 1'b0;
      hdr_dst[k] = '0;
      hdr_key[k] = '0;
      hdr_meta[k] = '0;
    end
    bubble_gnt = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_dirty = 0;
    scan_core_reset = 0;
    scan_ahb_reset = 0;
    scan_rise = -1;
    scan_fall = -1;
    top_chains_shifted = 0;
    shift_expected = 0;
    shift_entry = 0;
    shift_grant_due = -1;
    shift_grant_entry = -1;
    shift_grants = 0;
    shift_member_grant = -1;
    shift_action_grant = -1;
    shift_member_cycle = MEMBER_WRITE_CYCLE;
    shift_action_cycle = ACTION_WRITE_CYCLE;
    scan_lost = 0;
    lost_expected = 0;
    lost_grants = 0;
    lost_member_grant = -1;
    lost_action_grant = -1;
  end

  // Both resets must follow shift mode before the block is checked again
  function automatic void scan_reset_seen();
    if (scan_dirty && scan_core_reset && scan_ahb_reset && rst_core_n === 1'b1 && rst_ahb_n === 1'b1) begin
      scan_dirty = 0;
    end
  endfunction

  // scan_en multicycle path
  // The layout times scan_en into every partition as a ten-cycle multicycle
  // path, so it must hold for ten core edges on either side of a change. The
  // partitions take it from the pin with no logic between, and the pin is
  // watched here because the bench may not name nets inside the design.
  logic scan_en_sampled;
  int   scan_en_edges;

  initial begin
    scan_en_sampled = 1'b0;
    scan_en_edges = 0;
  end

  always @(posedge clk_core) begin
    if (scan_en !== scan_en_sampled) begin
      if (scan_en_edges < SCAN_EN_HOLD) begin
        fail($sformatf("scan_en changed to %b after only %0d core cycles at %b, expected at least %0d",
                       scan_en, scan_en_edges, scan_en_sampled, SCAN_EN_HOLD));
      end
      scan_en_sampled = scan_en;
      scan_en_edges = 1;
    end else begin
      scan_en_edges++;
    end
  end

  always @(negedge clk_core) begin
    int n;
    n = cycle;
    if (model != null) begin
      if (check_results && n >= check_start) begin
        check_outputs(n);
        check_request(n);
      end
      void'(model.flag_step(n));
      drive_inputs(n);
    end
  end

  // Pin events of the core reset
  always @(negedge rst_core_n) begin
    core_fall_edge = cycle + 1;
    core_fall_time = $realtime;
    core_rise_edge = -1;
    core_reset_edge = -1;
    reset_edge_observed = 0;
    core_release_edge = -1;
    refuse_seen = 0;
    refuse_over = 0;
    queue_model.delete();
    if (catch_offset >= 0 && request_outstanding) begin
      catch_grant = 1;
      grant_due = core_fall_edge + catch_offset;
    end else begin
      request_outstanding = 0;
      grant_due = -1;
    end
    catch_offset = -1;
    if (scan_dirty && !scan_en) begin
      scan_core_reset = 1;
    end
    if (model != null) begin
      model.flag_reset(cycle, cycle + RESET_EDGE_LAST + 1);
    end
  end

  always @(posedge rst_core_n) begin
    core_rise_edge = cycle + 1;
    scan_reset_seen();
    if (model != null) begin
      model.core_reset();
      model.clear_counters();
    end
    last_request = -1000;
  end

  //--------------------------------------------------------------------------
  // AHB reset windows
  //--------------------------------------------------------------------------

  int  ahb_fall_edge;
  int  ahb_rise_edge;
  bit  ahb_ready_again;

  initial begin
    ahb_fall_edge = -1;
    ahb_rise_edge = -1;
    ahb_ready_again = 0;
  end

  typedef enum int {AHB_RUN, AHB_FALLING, AHB_HELD, AHB_RELEASING} ahb_phase_t;

  function automatic ahb_phase_t ahb_phase();
    if (ahb_fall_edge < 0) begin
      return AHB_RUN;
    end
    if (ahb_cycle < ahb_fall_edge + AHB_RESET_EDGES - 1) begin
      return AHB_FALLING;
    end
    if (ahb_rise_edge < 0 || ahb_cycle < ahb_rise_edge) begin
      return AHB_HELD;
    end
    if (ahb_cycle < ahb_rise_edge + AHB_RELEASE_EDGES && !ahb_ready_again) begin
      return AHB_RELEASING;
    end
    return AHB_RUN;
  endfunction

  always @(negedge rst_ahb_n) begin
    ahb_fall_edge = ahb_cycle + 1;
    ahb_rise_edge = -1;
    ahb_ready_again = 0;
    queue_model.delete();
    data_known = 0;
    if (scan_dirty && !scan_en) begin
      scan_ahb_reset = 1;
    end
  end

  always @(posedge rst_ahb_n) begin
    ahb_rise_edge = ahb_cycle + 1;
    scan_reset_seen();
  end

  //--------------------------------------------------------------------------
  // AHB master and response checks
  //--------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [1:0]  htrans;
    int          id;
  } ahb_xfer_t;

  ahb_xfer_t   ahb_todo[$];
  bit          addr_busy;
  ahb_xfer_t   addr_xfer;
  bit          data_busy;
  ahb_xfer_t   data_xfer;
  int          data_cycle;
  int          data_waits;
  bit          data_error_first;
  bit          irq_at_address;
  bit          ahb_done [int];
  bit          ahb_resp [int];
  logic [31:0] ahb_data [int];
  int          ahb_next_id;
  int          foreign_waits;
  logic [31:0] data0;
  logic [31:0] data1;
  int          last_clear_ahb;
  int          last_clear_cycle;
  int          first_ready_id;
  int          first_ready_edge;

  initial begin
    first_ready_id = -1;
    first_ready_edge = -1;
    addr_busy = 0;
    data_busy = 0;
    ahb_next_id = 0;
    foreign_waits = 0;
    foreign_wait = 1'b0;
    data0 = '0;
    data1 = '0;
    last_clear_ahb = -1000;
    last_clear_cycle = -1000;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hwdata = '0;
  end

  function automatic bit is_core_register(logic [11:0] offset);
    return offset == REG_IRQ_CLEAR || (offset >= REG_COUNTERS && offset <= 12'h03C);
  endfunction

  // Allowed answer is 0 for OKAY, 1 for ERROR and 2 for either
  function automatic void judge(ahb_xfer_t x, int waits, bit resp, logic [31:0] rdata, int first_cycle);
    logic [11:0] offset;
    int rule;
    int refuse;
    int low;
    int high;
    int counter;
    bit outside;
    logic [31:0] expect_id;
    bit core_access;

    offset = {x.addr[11:2], 2'b00};
    core_access = is_core_register(offset) && !(offset == REG_IRQ_CLEAR && !x.write);
    refuse = refuse_state();

    // Which answer is allowed
    rule = 0;
    if (offset == REG_ID || offset == REG_STATUS || (offset >= REG_COUNTERS && offset <= 12'h03C)) begin
      rule = x.write ? 1 : 0;
    end else if (offset == REG_DATA0 || offset == REG_DATA1) begin
      rule = 0;
    end else if (offset == REG_PUSH) begin
      rule = 0;
      if (x.write) begin
        if (x.wdata[14:12] >= 3'd5) begin
          rule = 1;
        end else if (refuse_at_address == 1 || queue_low() >= 8) begin
          rule = 1;
        end else if (refuse_at_address == 2 || refuse != 0 || queue_high() >= 8) begin
          rule = 2;
        end
      end
    end else if (offset == REG_IRQ_CLEAR) begin
      rule = 0;
    end else begin
      rule = 1;
    end
    if (core_access && !(rule == 1)) begin
      if (refuse_at_address == 1) begin
        rule = 1;
      end else if (refuse_at_address == 2 || refuse != 0) begin
        rule = 2;
      end
    end

    if (rule == 0 && resp) begin
      fail($sformatf("AHB %s 0x%03h: expected OKAY, seen ERROR", x.write ? "write" : "read", x.addr));
      return;
    end
    if (rule == 1 && !resp) begin
      fail($sformatf("AHB %s 0x%03h: expected ERROR, seen OKAY", x.write ? "write" : "read", x.addr));
    end

    // Once refusing, the slave refuses until the core is out of reset, and
    // once serving again it goes on serving
    if (rule == 2 && (core_access || (offset == REG_PUSH && x.write && queue_high() < 8))) begin
      if (core_rise_edge < 0) begin
        if (resp) begin
          refuse_seen = 1;
        end else if (refuse_seen) begin
          fail("a core access was served after an earlier one had been refused");
        end
      end else begin
        if (!resp) begin
          refuse_over = 1;
        end else if (refuse_over) begin
          fail("a core access was refused after an earlier one had been served");
        end
      end
    end

    // Wait states. A push takes one, in which its table code is checked; a
    // push refused at its address phase takes none.
    if (offset == REG_PUSH && x.write) begin
      if (!resp && waits != 1) begin
        fail($sformatf("AHB push: OKAY after %0d wait states, expected 1", waits));
      end
      if (resp && waits > 1) begin
        fail($sformatf("AHB push: ERROR after %0d wait states, expected at most 1", waits));
      end
      if (resp && waits != 1 && x.wdata[14:12] >= 3'd5 && rule == 1 && refuse_at_address == 0
          && refuse == 0 && queue_high() < 8) begin
        fail($sformatf("AHB push to table %0d: ERROR after %0d wait states, expected 1", x.wdata[14:12], waits));
      end
    end else if (!core_access && waits != 0) begin
      fail($sformatf("AHB %s 0x%03h: %0d wait states on an AHB-domain register",
                     x.write ? "write" : "read", x.addr, waits));
    end
    if (core_access && !resp && waits == 0) begin
      fail($sformatf("AHB access 0x%03h: served with no handshake", x.addr));
    end

    // The slave refuses in the address phase while the core is in reset, so
    // no handshake starts and the ERROR follows with no wait state
    if (resp && refuse_at_address == 1 && waits != 0 && (core_access || (offset == REG_PUSH && x.write))) begin
      fail($sformatf("AHB %s 0x%03h: refused during core reset after %0d wait states, expected none",
                     x.write ? "write" : "read", x.addr, waits));
    end
    if (core_access && !resp) begin
      wait_min = (waits < wait_min) ? waits : wait_min;
      wait_max = (waits > wait_max) ? waits : wait_max;
    end

    if (resp) begin
      return;
    end

    // Effects and read data
    case (offset)
      REG_ID: begin
        expect_id = {16'h5553, 8'h00, 8'(NUM_RANGES)};
        if (rdata !== expect_id) begin
          fail($sformatf("ID: expected %h, seen %h", expect_id, rdata));
        end
      end
      REG_STATUS: begin
        if (rdata[31:4] !== '0) begin
          fail($sformatf("STATUS: unlisted bits set, %h", rdata));
        end
        if (rdata[3] !== irq_at_address && rdata[3] !== irq) begin
          fail($sformatf("STATUS: irq bit %0d, irq pin %0d", rdata[3], irq));
        end
        if (refuse_at_address != 2 && refuse != 2 && refuse_at_address == refuse && rdata[2] !== 1'(refuse)) begin
          fail($sformatf("STATUS: core-in-reset bit %0d, expected %0d", rdata[2], refuse));
        end
        if (refuse == 0 && refuse_at_address == 0) begin
          check_queue_flags(rdata[1:0]);
        end
      end
      REG_DATA0: begin
        if (x.write) begin
          data0 = x.wdata;
        end else if (data_known && rdata !== data0) begin
          fail($sformatf("UPD_DATA0: expected %h, seen %h", data0, rdata));
        end
      end
      REG_DATA1: begin
        if (x.write) begin
          data1 = {20'h0, x.wdata[11:0]};
        end else if (data_known && rdata !== data1) begin
          fail($sformatf("UPD_DATA1: expected %h, seen %h", data1, rdata));
        end
      end
      REG_PUSH: begin
        if (x.write) begin
          accept_push(x.wdata);
        end else if (rdata !== '0) begin
          fail($sformatf("UPD_PUSH read: expected 0, seen %h", rdata));
        end
      end
      REG_IRQ_CLEAR: begin
        if (x.write) begin
          last_clear_ahb = ahb_cycle;
          last_clear_cycle = cycle;
        end else if (rdata !== '0) begin
          fail($sformatf("IRQ_CLEAR read: expected 0, seen %h", rdata));
        end
      end
      default: begin
        counter = (offset - REG_COUNTERS) / 4;
        model.counter_bounds(counter, first_cycle, cycle, low, high);
        if (counter_saturates(counter)) begin
          outside = int'(rdata[15:0]) < low || int'(rdata[15:0]) > high;
        end else begin
          outside = ((rdata[15:0] - low) & 16'hFFFF) > high - low;
        end
        if (rdata[31:16] !== '0 || outside) begin
          fail($sformatf("counter 0x%03h: expected %0d to %0d, seen %0d", offset, low, high, rdata));
        end
      end
    endcase
  endfunction

  function automatic void check_queue_flags(logic [1:0] flags);
    bit settled;
    int count;
    settled = 0;
    count = 0;
    if (queue_model.size() == 0 && !request_outstanding && cycle - last_request > QUEUE_LAG && cycle - last_push_cycle > QUEUE_LAG) begin
      settled = 1;
      count = 0;
    end else if (request_outstanding && cycle - last_request > QUEUE_LAG && cycle - last_push_cycle > QUEUE_LAG) begin
      settled = 1;
      count = queue_model.size();
    end
    if (!settled) begin
      return;
    end
    if (flags[0] !== (count == 8) || flags[1] !== (count == 0)) begin
      fail($sformatf("STATUS: full %0d empty %0d with %0d entries queued", flags[0], flags[1], count));
    end
  endfunction

  function automatic void accept_push(logic [31:0] command);
    update_t u;
    if (!data_known) begin
      fail("bench: push with the data registers unknown");
    end
    u.table_code = command[14:12];
    u.index = command[9:0];
    u.data = {data1[11:0], data0};
    u.raw = command[16];
    u.pushed = cycle;
    last_push_cycle = cycle;
    if (core_fall_edge >= 0 && $realtime >= core_fall_time && core_rise_edge < 0) begin
      return;
    end
    queue_model.push_back(u);
  endfunction

  // irq against the flag, 0 or 1 when sure, 2 for either
  function automatic int irq_rule();
    ahb_phase_t phase;
    byte flag;
    phase = ahb_phase();
    if (scan_dirty) begin
      return 2;
    end
    if (phase == AHB_HELD) begin
      return 0;
    end
    if (phase == AHB_FALLING || phase == AHB_RELEASING) begin
      return 2;
    end
    if (ahb_rise_edge >= 0 && ahb_cycle < ahb_rise_edge + AHB_RELEASE_EDGES) begin
      return 2;
    end
    flag = model.flag_over(cycle - 1 - IRQ_LAG, cycle - 1);
    if (ahb_cycle >= last_clear_ahb + 3 && model.flag_over(last_clear_cycle, cycle - 1) == FLAG_LOW) begin
      return 0;
    end
    return (flag == FLAG_EITHER) ? 2 : int'(flag);
  endfunction

  initial begin
    forever begin
      bit ready;
      bit resp;
      logic [31:0] rdata;
      bit complete;
      bit accept;
      bit bus_ready;
      bit first_ready;
      int rule;
      ahb_phase_t phase;

      @(negedge clk_ahb);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      bus_ready = ahb_hready;
      phase = ahb_phase();
      complete = 0;
      first_ready = 0;

      if (check_results && model != null) begin
        rule = irq_rule();
        if (rule != 2 && irq !== 1'(rule)) begin
          fail($sformatf("irq is %0d, expected %0d", irq, rule));
        end
      end

      if (phase == AHB_RELEASING && ready === 1'b1) begin
        ahb_ready_again = 1;
        phase = AHB_RUN;
        first_ready = 1;
        first_ready_edge = ahb_cycle - ahb_rise_edge + 1;
      end
      // No AHB response means anything between shift mode and the end of
      // the resets that follow it
      if (phase == AHB_HELD && check_results && !scan_dirty) begin
        if (ready !== 1'b0) begin
          fail("hreadyout high during AHB reset");
        end
      end else if (phase == AHB_RUN) begin
        if (data_busy) begin
          if (ready && !resp) begin
            if (data_error_first) begin
              fail("ERROR response cut to one cycle");
            end
            complete = 1;
          end else if (ready && resp) begin
            if (!data_error_first) begin
              fail("ERROR response without its first cycle");
            end
            complete = 1;
          end else if (!ready && resp) begin
            if (data_error_first) begin
              fail("ERROR response with hreadyout low for two cycles");
            end
            data_error_first = 1;
          end else begin
            if (data_error_first) begin
              fail("wait state after the first ERROR cycle");
            end
            data_waits++;
            if (data_waits > WAIT_LIMIT) begin
              fail($sformatf("AHB access 0x%03h not answered after %0d cycles", data_xfer.addr, data_waits));
              data_busy = 0;
            end
          end
        end else if (check_results && !scan_dirty && (ready !== 1'b1 || resp !== 1'b0)) begin
          fail($sformatf("idle AHB bus: hreadyout %b hresp %b", ready, resp));
        end
      end
      accept = addr_busy && bus_ready && phase == AHB_RUN;
      if (phase != AHB_RUN && data_busy) begin
        fail("AHB reset cut a transfer short");
        data_busy = 0;
      end

      @(posedge clk_ahb);
      if (complete) begin
        if (data_xfer.write && data_xfer.addr[11:2] == REG_IRQ_CLEAR[11:2]) begin
          model.close_clear(cycle + 1);
        end
        judge(data_xfer, data_waits, resp, rdata, data_cycle);
        ahb_done[data_xfer.id] = 1;
        ahb_resp[data_xfer.id] = resp;
        ahb_data[data_xfer.id] = rdata;
        data_busy = 0;
      end
      if (accept) begin
        data_xfer = addr_xfer;
        data_busy = 1;
        data_cycle = cycle;
        data_waits = 0;
        data_error_first = 0;
        irq_at_address = irq;
        refuse_at_address = refuse_state();
        if (first_ready) begin
          first_ready_id = addr_xfer.id;
        end
        if (addr_xfer.write && addr_xfer.addr[11:2] == REG_IRQ_CLEAR[11:2]) begin
          model.open_clear(cycle);
        end
        addr_busy = 0;
      end
      #(AHB_DRIVE);

      if (accept) begin
        ahb_hwdata = data_xfer.write ? data_xfer.wdata : $urandom();
      end
      if (foreign_wait) begin
        foreign_wait = 1'b0;
      end else if (!addr_busy && foreign_waits > 0 && !data_busy) begin
        foreign_waits--;
        foreign_wait = 1'b1;
      end
      if (!addr_busy && ahb_todo.size() > 0) begin
        addr_xfer = ahb_todo.pop_front();
        addr_busy = 1;
      end
      ahb_hsize = 3'($urandom());
      ahb_hburst = 3'($urandom());
      ahb_hprot = 4'($urandom());
      if (addr_busy) begin
        ahb_hsel = 1'b1;
        ahb_haddr = addr_xfer.addr;
        ahb_htrans = addr_xfer.htrans;
        ahb_hwrite = addr_xfer.write;
      end else begin
        // Idle cycles that must start nothing
        ahb_haddr = 12'($urandom());
        ahb_hwrite = 1'($urandom());
        if ($urandom_range(1) == 0) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'($urandom());
        end else begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'($urandom_range(1));
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Software primitives
  //--------------------------------------------------------------------------

  function automatic int ahb_post(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_xfer_t x;
    x.write = write;
    x.addr = addr;
    x.wdata = wdata;
    x.htrans = ($urandom_range(3) == 0) ? 2'd3 : 2'd2;
    x.id = ahb_next_id;
    ahb_next_id++;
    ahb_done[x.id] = 0;
    ahb_todo.push_back(x);
    return x.id;
  endfunction

  task automatic ahb_wait(int id, output bit resp, output logic [31:0] rdata);
    int guard;
    guard = 0;
    while (!ahb_done[id]) begin
      @(posedge clk_ahb);
      guard++;
      if (guard > 2000) begin
        fail("AHB transfer never completed");
        resp = 1'b1;
        rdata = '0;
        return;
      end
    end
    resp = ahb_resp[id];
    rdata = ahb_data[id];
    #(AHB_DRIVE + 0.01);
  endtask

  task automatic ahb_settle();
    while (ahb_todo.size() > 0 || addr_busy || data_busy) begin
      @(posedge clk_ahb);
    end
  endtask

  function automatic logic [31:0] push_command(logic [2:0] table_code, logic [9:0] index, bit raw);
    return {15'h0, raw, 1'b0, table_code, 2'b00, index};
  endfunction

  task automatic push(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, bit raw, output bit resp);
    int id;
    logic [31:0] rdata;
    void'(ahb_post(1, REG_DATA0, data[31:0]));
    void'(ahb_post(1, REG_DATA1, {20'h0, data[43:32]}));
    data_known = 1;
    id = ahb_post(1, REG_PUSH, push_command(table_code, index, raw));
    ahb_wait(id, resp, rdata);
  endtask

  // Keep the queue short of full, so that every push must be taken
  task automatic update(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, bit raw);
    bit resp;
    int guard;
    guard = 0;
    while (queue_high() >= 6) begin
      @(negedge clk_core);
      guard++;
      if (guard > 5000) begin
        fail("update queue never drained");
        return;
      end
    end
    push(table_code, index, data, raw, resp);
    if (resp) begin
      fail($sformatf("push of table %0d index %0d refused", table_code, index));
    end
  endtask

  task automatic updates_settle();
    int guard;
    guard = 0;
    while (queue_model.size() > 0 || request_outstanding || cycle < last_grant + 24) begin
      @(negedge clk_core);
      guard++;
      if (guard > 20000) begin
        fail("updates never finished");
        return;
      end
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic mid_cycle_core();
    @(negedge clk_core);
    #(core_period * 0.2);
  endtask

  task automatic mid_cycle_ahb();
    @(negedge clk_ahb);
    #(ahb_period * 0.15);
  endtask

  //--------------------------------------------------------------------------
  // Run scripts
  //--------------------------------------------------------------------------

  // Each run is a list of steps that one task carries out. Verilator copies
  // a timed task into every place that calls it, so the runs call them only
  // through this list, which keeps the build small.
  typedef enum int {
    S_POWER_UP, S_UPDATE, S_PUSH, S_SETTLE, S_WAIT, S_QUEUE_IDLE, S_AHB, S_POST,
    S_WAIT_POSTED, S_AHB_SETTLE, S_COUNTERS, S_SET, S_CALL, S_POOL_LOCAL, S_POOL_WIDE,
    S_DELAY_NS, S_CORE_FALL, S_CORE_RISE, S_AHB_FALL, S_AHB_RISE, S_SERVED, S_SCAN, S_CATCH,
    S_BOTH_RESETS, S_CLOCKS, S_RESET_PUSH, S_STREAM, S_SCAN_FALL
  } step_kind_t;

  typedef enum int {
    SET_TRAFFIC, SET_HOLD, SET_DELAY_MIN, SET_DELAY_MAX, SET_SLOT_MASK, SET_SPURIOUS,
    SET_FOREIGN, SET_DATA_KNOWN, SET_GRANT_NEXT, SET_EARLY
  } setting_t;

  typedef enum int {
    CALL_FIND_KEYS, CALL_POOL_STANDARD, CALL_POOL_CLEAR, CALL_POOL_ERRORS, CALL_DIRECTED_NULL,
    CALL_DIRECTED_ACTIONS, CALL_DIRECTED_XCONNECT, CALL_WINDOW_OPEN, CALL_WINDOW_CLOSE,
    CALL_WINDOW_OPEN_GRANT, CALL_WINDOW_CLOSE_GRANT, CALL_WORKLOAD_FIGURES, CALL_UPDATE_FIGURES,
    CALL_SPURIOUS_CHECK, CALL_DIRECTED_CRC, CALL_SCAN_CHECK, CALL_DIRECTED_PROBES, CALL_CATCH_CHECK,
    CALL_DIRECTED_BOUNDS, CALL_POOL_BOUNDS, CALL_DIRECTED_READS, CALL_DIRECTED_TABLES, CALL_DIRECTED_PAIRS,
    CALL_EARLY_CHECK
  } call_t;

  typedef struct {
    step_kind_t  kind;
    logic [2:0]  table_code;
    logic [9:0]  index;
    logic [43:0] data;
    bit          raw;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          answer;
    logic [31:0] mask;
    logic [31:0] value;
    int          number;
    int          argument;
    string       note;
  } step_t;

  step_t steps[$];

  function automatic step_t blank(step_kind_t kind);
    step_t s;
    s.kind = kind;
    s.table_code = '0;
    s.index = '0;
    s.data = '0;
    s.raw = 0;
    s.write = 0;
    s.addr = '0;
    s.wdata = '0;
    s.answer = 2;
    s.mask = '0;
    s.value = '0;
    s.number = 0;
    s.argument = 0;
    s.note = "";
    return s;
  endfunction

  function automatic void plan(step_kind_t kind, int number = 0);
    step_t s;
    s = blank(kind);
    s.number = number;
    steps.push_back(s);
  endfunction

  function automatic void plan_set(setting_t setting, int value);
    step_t s;
    s = blank(S_SET);
    s.number = setting;
    s.argument = value;
    steps.push_back(s);
  endfunction

  function automatic void plan_call(call_t code, int argument = 0);
    step_t s;
    s = blank(S_CALL);
    s.number = code;
    s.argument = argument;
    steps.push_back(s);
  endfunction

  function automatic void plan_update(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, bit raw = 0);
    step_t s;
    s = blank(S_UPDATE);
    s.table_code = table_code;
    s.index = index;
    s.data = data;
    s.raw = raw;
    steps.push_back(s);
  endfunction

  function automatic void plan_push(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, int answer, string note);
    step_t s;
    s = blank(S_PUSH);
    s.table_code = table_code;
    s.index = index;
    s.data = data;
    s.answer = answer;
    s.note = note;
    steps.push_back(s);
  endfunction

  function automatic void plan_ahb(bit write, logic [11:0] addr, logic [31:0] wdata, int answer,
                                   logic [31:0] mask = '0, logic [31:0] value = '0, string note = "");
    step_t s;
    s = blank(S_AHB);
    s.write = write;
    s.addr = addr;
    s.wdata = wdata;
    s.answer = answer;
    s.mask = mask;
    s.value = value;
    s.note = note;
    steps.push_back(s);
  endfunction

  function automatic void plan_post(bit write, logic [11:0] addr, logic [31:0] wdata);
    step_t s;
    s = blank(S_POST);
    s.write = write;
    s.addr = addr;
    s.wdata = wdata;
    steps.push_back(s);
  endfunction

  function automatic void plan_clocks(int period_ps, int lag_ps);
    step_t s;
    s = blank(S_CLOCKS);
    s.number = period_ps;
    s.argument = lag_ps;
    steps.push_back(s);
  endfunction

  function automatic void plan_pool(bit wide, logic [31:0] prefix, logic [15:0] usid, logic [15:0] argument = 16'h0);
    step_t s;
    s = blank(wide ? S_POOL_WIDE : S_POOL_LOCAL);
    s.wdata = prefix;
    s.index = 10'(usid);
    s.value = {usid, argument};
    steps.push_back(s);
  endfunction

  // Directed headers for a number of cycles. Nibble k of the selection is
  // pipe k's pool entry plus one, or 0 for an idle pipe.
  function automatic void plan_stream(logic [15:0] selection, int cycles);
    step_t s;
    s = blank(S_STREAM);
    s.value = 32'(selection);
    s.number = cycles;
    steps.push_back(s);
  endfunction

  function automatic void answer_check(step_t s, bit resp, logic [31:0] rdata);
    if (s.answer != 2 && resp != 1'(s.answer)) begin
      fail($sformatf("AHB %s 0x%03h answered %s: %s", s.write ? "write" : "read", s.addr,
                     resp ? "ERROR" : "OKAY", s.note));
    end
    if (!resp && s.mask != 0 && (rdata & s.mask) !== s.value) begin
      fail($sformatf("AHB read 0x%03h gave %h, expected %h under mask %h: %s", s.addr, rdata, s.value, s.mask, s.note));
    end
  endfunction

  function automatic void apply_setting(int setting, int value);
    case (setting_t'(setting))
      SET_TRAFFIC: traffic_pct = value;
      SET_HOLD: gnt_hold = value[0];
      SET_DELAY_MIN: gnt_delay_min = value;
      SET_DELAY_MAX: gnt_delay_max = value;
      SET_SLOT_MASK: slot_mask = 4'(value);
      SET_SPURIOUS: spurious_wanted = value;
      SET_FOREIGN: foreign_waits = value;
      SET_DATA_KNOWN: data_known = value[0];
      SET_GRANT_NEXT: grant_plan.push_back(value);
      SET_EARLY: early_wanted = value[0];
      default: fail("bench: unknown setting");
    endcase
  endfunction

  task automatic execute();
    step_t s;
    bit resp;
    logic [31:0] rdata;
    int id;
    int second;
    int posted [$];
    bit served;
    int refusals;
    real ahb_edge;
    real lag;
    int entry;
    int limit;
    bit fall;

    while (steps.size() > 0) begin
      s = steps.pop_front();
      case (s.kind)
        // At power-up 45 ns is more than 16 cycles of clk_ahb, the slower
        // clock. After shift mode both pins are held for exactly 16 cycles.
        S_POWER_UP, S_BOTH_RESETS: begin
          if (s.kind == S_POWER_UP) begin
            #(0.05);
          end else begin
            mid_cycle_core();
          end
          rst_core_n = 1'b0;
          rst_ahb_n = 1'b0;
          if (s.kind == S_POWER_UP) begin
            #(45.0);
            mid_cycle_core();
            rst_core_n = 1'b1;
            #(2.3);
            rst_ahb_n = 1'b1;
            check_start = core_fall_edge + RESET_EDGE_LAST + 1;
          end else begin
            #(RESET_MIN_CYCLES * ahb_period);
            rst_core_n = 1'b1;
            rst_ahb_n = 1'b1;
          end
          id = 0;
          while (ahb_phase() != AHB_RUN && id < 100) begin
            @(posedge clk_ahb);
            id++;
          end
          served = 0;
          for (int i = 0; i < 100 && !served; i++) begin
            ahb_wait(ahb_post(0, REG_STATUS, '0), resp, rdata);
            served = !resp && rdata[2] === 1'b0;
          end
          if (!served) begin
            fail("STATUS never showed the core out of reset");
          end
        end
        S_UPDATE: update(s.table_code, s.index, s.data, s.raw);
        S_PUSH: begin
          push(s.table_code, s.index, s.data, s.raw, resp);
          answer_check(s, resp, '0);
        end
        S_SETTLE: updates_settle();
        S_WAIT: core_wait(s.number);
        S_QUEUE_IDLE: begin
          while (request_outstanding || queue_model.size() > 0) begin
            @(negedge clk_core);
          end
        end
        S_AHB: begin
          ahb_wait(ahb_post(s.write, s.addr, s.wdata), resp, rdata);
          answer_check(s, resp, rdata);
        end
        S_POST: begin
          posted.push_back(ahb_post(s.write, s.addr, s.wdata));
          if (s.addr == REG_DATA0 || s.addr == REG_DATA1) begin
            data_known = 1;
          end
        end
        S_WAIT_POSTED: begin
          foreach (posted[i]) begin
            ahb_wait(posted[i], resp, rdata);
            if (s.number == 2) begin
              $display("note: posted access %0d of %0d answered %s", i + 1, posted.size(), resp ? "ERROR" : "OKAY");
            end
            if (s.number != 2 && resp != 1'(s.number)) begin
              fail($sformatf("posted access answered %s", resp ? "ERROR" : "OKAY"));
            end
          end
          posted.delete();
        end
        S_AHB_SETTLE: ahb_settle();
        S_COUNTERS: begin
          for (int i = 0; i < NUM_COUNTERS; i++) begin
            ahb_wait(ahb_post(0, REG_COUNTERS + 12'(4 * i), '0), resp, rdata);
            if (resp) begin
              fail($sformatf("counter %0d read refused", i));
            end
          end
        end
        S_SET: apply_setting(s.number, s.argument);
        S_CALL: do_call(s.number, s.argument);
        S_POOL_LOCAL: add_local(s.wdata, s.value[31:16]);
        S_POOL_WIDE: add_wide(s.wdata, s.value[31:16], s.value[15:0]);
        S_DELAY_NS: #(real'(s.number));
        S_CORE_FALL: begin
          mid_cycle_core();
          rst_core_n = 1'b0;
        end
        S_CORE_RISE: begin
          mid_cycle_core();
          rst_core_n = 1'b1;
        end
        S_CATCH: begin
          // The parser holds the grant of the request it has seen and gives
          // it s.number cycles after the pin falls
          while (!request_outstanding) begin
            @(negedge clk_core);
          end
          mid_cycle_core();
          catch_offset = s.number;
          gnt_hold = 0;
          rst_core_n = 1'b0;
        end
        S_AHB_FALL: begin
          mid_cycle_ahb();
          rst_ahb_n = 1'b0;
        end
        S_AHB_RISE: begin
          mid_cycle_ahb();
          rst_ahb_n = 1'b1;
        end
        // Each clock ends its current phase at the old period, so no phase
        // is cut short
        S_CLOCKS: begin
          @(negedge clk_core);
          if (s.number > 0) begin
            core_period = real'(s.number) / 1000.0;
            ahb_period = real'(s.number) / 1000.0;
          end else begin
            core_period = function_period;
            ahb_period = AHB_PERIOD;
          end

          // Phase of clk_core behind clk_ahb, in ps
          if (s.argument > 0) begin
            repeat (2) @(posedge clk_ahb);
            ahb_edge = $realtime;
            @(posedge clk_core);
            lag = real'(s.argument) / 1000.0 - ($realtime - ahb_edge);
            if (lag < 0.0) begin
              lag += core_period;
            end
            core_shift = lag;
            repeat (2) @(posedge clk_core);
            @(posedge clk_ahb);
            ahb_edge = $realtime;
            @(posedge clk_core);
            lag = $realtime - ahb_edge;
            $display("note: clk_core at %0.3f ns, %0.3f ns behind clk_ahb", core_period, lag);
            if (lag < real'(s.argument) / 1000.0 - 0.002 || lag > real'(s.argument) / 1000.0 + 0.002) begin
              fail($sformatf("bench: clk_core is %0.3f ns behind clk_ahb, wanted %0.3f", lag, real'(s.argument) / 1000.0));
            end
          end
        end

        // Both pins fall and rise 0.5 ns after a clk_core edge. With clk_core
        // behind clk_ahb, a clk_ahb edge then comes next, so the synchronizers
        // on clk_ahb release ahead of those on clk_core. The push waits on the
        // bus through the reset and is taken in the first cycle the slave is
        // ready, while the core is still in reset.
        S_RESET_PUSH: begin
          @(posedge clk_core);
          #(0.5);
          rst_core_n = 1'b0;
          rst_ahb_n = 1'b0;
          #(RESET_MIN_CYCLES * ahb_period);
          id = ahb_post(1, REG_PUSH, push_command(s.table_code, s.index, 0));
          rst_core_n = 1'b1;
          rst_ahb_n = 1'b1;
          ahb_wait(id, resp, rdata);
          $display("note: push taken at clk_ahb edge %0d after both pins rose, answered %s",
                   first_ready_edge + 1, resp ? "ERROR" : "OKAY");
          if (first_ready_id != id) begin
            fail("bench: the push after both resets was not taken in the first cycle the slave was ready");
          end
          answer_check(s, resp, '0);
        end
        // With s.raw set, the parser first grants the member write and the
        // action write at the head of the queue, six cycles apart, and
        // scan_en rises in the cycle in which they are in S11 and S5
        S_SCAN: begin
          if (s.number == 1 && s.raw) begin
            while (!request_outstanding) begin
              @(negedge clk_core);
            end
            mid_cycle_core();
            limit = cycle + SHIFT_LIMIT;
            scan_lost = 2;
            lost_grants = 0;
            lost_member_grant = -1;
            lost_action_grant = -1;
            gnt_hold = 0;
            do begin
              mid_cycle_core();
            end while ((scan_lost > 0 || cycle < lost_action_grant + ACTION_WRITE_CYCLE) && cycle < limit);
            lost_expected = 2;
            scan_lost = 0;
          end else begin
            mid_cycle_core();
            lost_expected = 0;
          end
          scan_en = 1'(s.number);
          if (scan_en) begin
            scan_dirty = 1;
            scan_core_reset = 0;
            scan_ahb_reset = 0;
            scan_rise = cycle;
            top_chains_shifted = 0;
            shift_expected = queue_model.size() + (request_outstanding ? 1 : 0);
            shift_entry = request_outstanding ? 1 : 0;
            shift_grant_entry = 0;
            shift_grants = 0;
            shift_member_grant = -1;
            shift_action_grant = -1;
            shift_member_cycle = s.argument;
            shift_action_cycle = int'(s.value);
            shift_grant_due = request_outstanding ? cycle + 1 : -1;
            request_outstanding = 0;
            grant_due = -1;
          end else begin
            scan_fall = cycle;
            shift_grant_due = -1;
          end
        end
        // scan_en falls in the cycle set for the last action write, or after
        // a fixed time where the top's chains shift and its requests are
        // random
        S_SCAN_FALL: begin
          fall = 0;
          while (!fall) begin
            mid_cycle_core();
            if (top_chains_shifted) begin
              fall = cycle >= scan_rise + SHIFT_CYCLES;
            end else begin
              fall = shift_action_grant >= 0 && cycle >= shift_action_grant + shift_action_cycle;
            end
            fall |= cycle >= scan_rise + SHIFT_LIMIT;
          end
          scan_en = 1'b0;
          scan_fall = cycle;
          shift_grant_due = -1;
        end
        // Every pipe gets one header a cycle, so the pipes stay in step and
        // their events of one cycle are counted together
        S_STREAM: begin
          for (int i = 0; i < s.number; i++) begin
            for (int k = 0; k < 4; k++) begin
              // The pool index goes through entry because, indexed with the
              // part-select itself, Verilator 5.046 read empty templates for
              // pipes 0 to 2
              entry = int'(s.value[4 * k +: 4]);
              if (entry == 0) begin
                add_directed(k, random_dst(), 16'($urandom()), 0);
              end else begin
                directed[k].push_back(make_header(pool[entry - 1]));
              end
            end
          end
          while (directed[0].size() > 0) begin
            @(negedge clk_core);
          end
        end
        S_SERVED: begin
          // A push and a counter read, back to back, until the push is served
          served = 0;
          refusals = 0;
          for (int i = 0; i < 60 && !served; i++) begin
            id = ahb_post(1, REG_PUSH, push_command(s.table_code, s.index, 0));
            second = ahb_post(0, REG_COUNTERS + 12'h1C, '0);
            ahb_wait(id, resp, rdata);
            served = !resp;
            refusals += resp;
            ahb_wait(second, resp, rdata);
          end
          if (!served) begin
            fail("no push served after the core reset");
          end else begin
            $display("note: push served after %0d refused", refusals);
          end
        end
        default: fail("bench: unknown step");
      endcase
    end
  endtask

  //--------------------------------------------------------------------------
  // Entry formats
  //--------------------------------------------------------------------------

  function automatic logic [43:0] action_word(bit valid, logic [1:0] code, logic [20:0] param);
    return 44'({valid, code, 3'b000, param});
  endfunction

  function automatic logic [20:0] xconnect_param(int count, int base);
    return {11'(count), 10'(base)};
  endfunction

  function automatic logic [43:0] range_word(bit valid, bit wide, int base, logic [15:0] lo, logic [15:0] hi);
    return {valid, wide, 10'(base), hi, lo};
  endfunction

  function automatic logic [43:0] block_word(bit valid, logic [31:0] prefix);
    return 44'({valid, prefix});
  endfunction

  function automatic logic [25:0] member_value(int index);
    return 26'({index[9:0], 16'(index * 16'h9e37 + 16'h1234)});
  endfunction

  // Raw codewords with flipped bits
  function automatic logic [43:0] flipped_action(logic [43:0] word, int a, int b, int c);
    logic [33:0] code;
    code = encode_action(word[26:0]);
    if (a >= 0) code[a] = !code[a];
    if (b >= 0) code[b] = !code[b];
    if (c >= 0) code[c] = !code[c];
    return 44'(code);
  endfunction

  function automatic logic [43:0] flipped_member(logic [25:0] word, int a, int b);
    logic [31:0] code;
    code = encode_member(word);
    if (a >= 0) code[a] = !code[a];
    if (b >= 0) code[b] = !code[b];
    return 44'(code);
  endfunction

  //--------------------------------------------------------------------------
  // Tables shared by the runs
  //--------------------------------------------------------------------------

  localparam int MEMBER_A = 100;
  localparam int MEMBER_B = 1022;
  localparam int MEMBER_C = 200;
  localparam int MEMBER_D = 300;
  localparam int MEMBER_E = 600;
  localparam int MEMBER_F = 700;
  localparam int MEMBER_BIG_COUNT = 2000;

  logic [187:0] big_count_keys [$];

  function automatic void plan_members();
    int list [$];
    list = '{MEMBER_A, MEMBER_A + 1, MEMBER_A + 2, MEMBER_A + 3, 1022, 1023, 0, 1, MEMBER_C, MEMBER_D,
             MEMBER_E, MEMBER_E + 1, MEMBER_F};
    foreach (list[i]) begin
      plan_update(TABLE_MEMBER, 10'(list[i]), 44'(member_value(list[i])));
    end
  endfunction

  function automatic void plan_local_entries();
    plan_update(TABLE_LOCAL, 0, action_word(1, 2'd0, 21'h1F1234));
    plan_update(TABLE_LOCAL, 1, action_word(1, 2'd1, 21'h00BEEF));
    plan_update(TABLE_LOCAL, 2, action_word(1, 2'd2, xconnect_param(4, MEMBER_A)));
    plan_update(TABLE_LOCAL, 3, action_word(1, 2'd2, xconnect_param(4, MEMBER_B)));
    plan_update(TABLE_LOCAL, 4, action_word(1, 2'd2, xconnect_param(0, MEMBER_C)));
    plan_update(TABLE_LOCAL, 5, action_word(0, 2'd0, 21'h000555));
    plan_update(TABLE_LOCAL, 6, action_word(1, 2'd3, 21'h000666));
    plan_update(TABLE_LOCAL, 7, action_word(1, 2'd2, xconnect_param(1, MEMBER_D)));
    for (int i = 16; i < 28; i++) begin
      case (i % 4)
        0: plan_update(TABLE_LOCAL, 10'(i), action_word(1, 2'd0, 21'(16'h1600 + i)));
        1: plan_update(TABLE_LOCAL, 10'(i), action_word(1, 2'd1, 21'(16'h1600 + i)));
        2: plan_update(TABLE_LOCAL, 10'(i), action_word(1, 2'd2, xconnect_param(3, MEMBER_A)));
        default: plan_update(TABLE_LOCAL, 10'(i), action_word(1, 2'd2, xconnect_param(MEMBER_BIG_COUNT, 50)));
      endcase
    end
    plan_update(TABLE_LOCAL, 1021, action_word(1, 2'd0, 21'h00A021));
    plan_update(TABLE_LOCAL, 1022, action_word(1, 2'd1, 21'h00A022));
    plan_update(TABLE_LOCAL, 1023, action_word(1, 2'd2, xconnect_param(2, MEMBER_A)));
    plan_update(TABLE_LOCAL, 40, action_word(1, 2'd0, 21'h004040));
    plan_update(TABLE_LOCAL, 41, action_word(1, 2'd1, 21'h004141));
    plan_update(TABLE_LOCAL, 42, action_word(1, 2'd2, xconnect_param(3, MEMBER_B)));
    plan_update(TABLE_LOCAL, 43, action_word(1, 2'd3, 21'h004343));
    plan_update(TABLE_LOCAL, 300, action_word(1, 2'd0, 21'h013000));
    plan_update(TABLE_LOCAL, 301, action_word(1, 2'd2, xconnect_param(2, MEMBER_E)));
    plan_update(TABLE_LOCAL, 600, action_word(1, 2'd1, 21'h016000));
    plan_update(TABLE_LOCAL, 601, action_word(1, 2'd2, xconnect_param(1, MEMBER_F)));
  endfunction

  // Wide range 1 has base 0x205. Bit 9 is ignored, so arguments 0, 1, 7,
  // 0x01FC and 0xFFFF land on entries 5, 6, 12, 1 and 4.
  function automatic void plan_wide_entries();
    plan_update(TABLE_WIDE, 5, action_word(1, 2'd0, 21'h000501));
    plan_update(TABLE_WIDE, 6, action_word(1, 2'd1, 21'h000601));
    plan_update(TABLE_WIDE, 12, action_word(1, 2'd0, 21'h000C01));
    plan_update(TABLE_WIDE, 1, action_word(1, 2'd2, xconnect_param(4, MEMBER_A)));
    plan_update(TABLE_WIDE, 4, action_word(0, 2'd1, 21'h000401));
    plan_update(TABLE_WIDE, 100, action_word(1, 2'd2, xconnect_param(2, MEMBER_B)));
    plan_update(TABLE_WIDE, 101, action_word(1, 2'd0, 21'h006501));
    plan_update(TABLE_WIDE, 102, action_word(1, 2'd1, 21'h006601));
    plan_update(TABLE_WIDE, 103, action_word(1, 2'd2, xconnect_param(0, MEMBER_D)));
    plan_update(TABLE_WIDE, 510, action_word(1, 2'd0, 21'h005100));
    plan_update(TABLE_WIDE, 511, action_word(1, 2'd2, xconnect_param(2, MEMBER_E)));
    plan_update(TABLE_WIDE, 300, action_word(1, 2'd1, 21'h003000));
    plan_update(TABLE_WIDE, 301, action_word(1, 2'd0, 21'h003010));
  endfunction

  function automatic void plan_blocks();
    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_B));
    plan_update(TABLE_BLOCK, 2, block_word(0, BLOCK_OFF));
    plan_update(TABLE_BLOCK, 3, block_word(1, BLOCK_D));
  endfunction

  // The range at index NUM_RANGES must write nothing
  function automatic void plan_ranges();
    plan_update(TABLE_RANGE, 0, range_word(1, 0, 0, 16'h0100, 16'h0107));
    plan_update(TABLE_RANGE, 1, range_word(1, 1, 12'h205, 16'hF000, 16'hF00F));
    plan_update(TABLE_RANGE, 2, range_word(1, 0, 1021, 16'h0200, 16'h0204));
    plan_update(TABLE_RANGE, 3, range_word(1, 0, 16, 16'h0104, 16'h010F));
    plan_update(TABLE_RANGE, 4, range_word(1, 0, 8, 16'h0300, 16'h02FF));
    plan_update(TABLE_RANGE, 5, range_word(0, 0, 8, 16'h0400, 16'h0407));
    plan_update(TABLE_RANGE, 6, range_word(1, 0, 600, 16'h0B00, 16'h0B01));
    plan_update(TABLE_RANGE, 7, range_word(1, 1, 100, 16'hE000, 16'hE000));
    plan_update(TABLE_RANGE, 8, range_word(1, 0, 300, 16'h0A00, 16'h0A01));
    plan_update(TABLE_RANGE, 10, range_word(1, 1, 12'h1FE, 16'hD000, 16'hD000));
    plan_update(TABLE_RANGE, 11, range_word(1, 1, 300, 16'hD100, 16'hD100));
    plan_update(TABLE_RANGE, 10'(NUM_RANGES - 1), range_word(1, 0, 40, 16'h0500, 16'h0503));
    plan_update(TABLE_RANGE, 10'(NUM_RANGES), range_word(1, 0, 0, 16'h0600, 16'h0600));
  endfunction

  function automatic void plan_standard_tables();
    plan_members();
    plan_local_entries();
    plan_wide_entries();
    plan_blocks();
    plan_ranges();
    plan(S_SETTLE);
    plan_call(CALL_FIND_KEYS);
    plan_call(CALL_POOL_STANDARD);
  endfunction

  // Keys for the entries with a count above 1,024 that land on written members
  function automatic void find_big_count_keys();
    logic [187:0] key;
    logic [9:0] index;
    big_count_keys.delete();
    while (big_count_keys.size() < 64) begin
      key = random_key();
      index = member_index(crc32_key(key), 11'(MEMBER_BIG_COUNT), 10'd50);
      if (model.member_known[index]) begin
        big_count_keys.push_back(key);
      end
    end
  endfunction

  function automatic void fill_pool();
    pool.delete();
    for (int u = 16'h0100; u <= 16'h010F; u++) begin
      if (u != 16'h0105 && u != 16'h0106) begin
        add_local(BLOCK_A, 16'(u));
      end
      add_local(BLOCK_B, 16'(u));
    end
    for (int u = 16'h0200; u <= 16'h0204; u++) begin
      add_local(BLOCK_D, 16'(u));
    end
    for (int u = 16'h0500; u <= 16'h0503; u++) begin
      add_local(BLOCK_A, 16'(u));
    end
    add_wide(BLOCK_A, 16'hF001, 16'h0000);
    add_wide(BLOCK_A, 16'hF00F, 16'h0001);
    add_wide(BLOCK_B, 16'hF007, 16'h0007);
    add_wide(BLOCK_A, 16'hF000, 16'h01FC);
    add_wide(BLOCK_D, 16'hF003, 16'hFFFF);
    for (int a = 0; a < 4; a++) begin
      add_wide(BLOCK_A, 16'hE000, 16'(a));
      add_wide(BLOCK_B, 16'hE000, 16'(a));
    end
    foreach (big_count_keys[i]) begin
      add_template(make_dst(BLOCK_A, 16'h010B, 16'h0), 0, 1, big_count_keys[i]);
    end
    add_local(BLOCK_A, 16'h0A00);
    add_local(BLOCK_B, 16'h0A01);
    add_local(BLOCK_D, 16'h0B00);
    add_local(BLOCK_A, 16'h0B01);
    add_wide(BLOCK_A, 16'hD000, 16'h0000);
    add_wide(BLOCK_B, 16'hD000, 16'h0001);
    add_wide(BLOCK_A, 16'hD000, 16'h0003);
    add_wide(BLOCK_D, 16'hD100, 16'h0000);
    add_wide(BLOCK_A, 16'hD100, 16'h0001);
    add_local(BLOCK_OFF, 16'h0100);
    add_local(NO_BLOCK, 16'h0100);
    add_local(BLOCK_A, 16'h0300);
    add_local(BLOCK_A, 16'h02FF);
    add_local(BLOCK_A, 16'h0403);
    add_local(BLOCK_A, 16'h0600);
    add_local(BLOCK_A, 16'h0900);
    add_local(BLOCK_B, 16'h0000);
  endfunction

  function automatic void fill_pool_errors();
    pool.delete();
    for (int i = 0; i < 12; i++) begin
      add_local(BLOCK_A, 16'(16'h0700 + i));
    end
    for (int a = 0; a < 4; a++) begin
      add_wide(BLOCK_A, 16'hF100, 16'(a));
    end
  endfunction

  function automatic void add_directed(int k, logic [127:0] dst, logic [15:0] meta, bit valid = 1);
    header_t h;
    h.valid = valid;
    h.dst = dst;
    h.key = random_key();
    h.meta = meta;
    directed[k].push_back(h);
  endfunction

  // Every outcome in every pipe, in a different order in each
  function automatic void directed_actions();
    logic [127:0] list [$];
    list.push_back(128'h2001_0db8_0100_0200_0300_0000_0000_0000);
    list.push_back(make_dst(BLOCK_A, 16'h0101, 16'h1111));
    list.push_back(make_dst(BLOCK_A, 16'h0102, 16'h2222));
    list.push_back(make_dst(BLOCK_A, 16'h0103, 16'h3333));
    list.push_back(make_dst(BLOCK_A, 16'h0104, 16'h4444));
    list.push_back(make_dst(BLOCK_A, 16'h0105, 16'h5555));
    list.push_back(make_dst(BLOCK_A, 16'h0106, 16'h6666));
    list.push_back(make_dst(BLOCK_A, 16'h0107, 16'h7777));
    list.push_back(make_dst(BLOCK_A, 16'h0108, 16'h8888));
    list.push_back(make_dst(BLOCK_A, 16'h010E, 16'h9999));
    list.push_back(128'h2001_0db8_f001_0007_0123_0000_0000_0000);
    list.push_back(make_dst(BLOCK_B, 16'hF00F, 16'h0001));
    list.push_back(make_dst(BLOCK_B, 16'hF000, 16'h01FC));
    list.push_back(make_dst(BLOCK_B, 16'hF000, 16'hFFFF));
    list.push_back(make_dst(BLOCK_D, 16'h0200, 16'h0000));
    list.push_back(make_dst(BLOCK_D, 16'h0203, 16'h0000));
    list.push_back(make_dst(BLOCK_D, 16'h0204, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'h0500, 16'h0001));
    list.push_back(make_dst(BLOCK_A, 16'h0502, 16'h0002));
    list.push_back(make_dst(BLOCK_A, 16'h0503, 16'h0003));
    list.push_back(make_dst(BLOCK_A, 16'hE000, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'hE000, 16'h0003));
    list.push_back(make_dst(BLOCK_OFF, 16'h0100, 16'h0000));
    list.push_back(make_dst(NO_BLOCK, 16'h0100, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'h0300, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'h02FF, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'h0400, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'h0600, 16'h0000));
    list.push_back(make_dst(BLOCK_A, 16'h0FFF, 16'h0000));
    list.push_back(128'h1);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < list.size(); i++) begin
        add_directed(k, list[(i + 7 * k) % list.size()], 16'(i + 256 * k));
        if (i % 5 == k) begin
          add_directed(k, random_dst(), 16'(i), 0);
        end
      end
    end
  endfunction

  // Back-to-back cross-connects with different keys in each pipe
  function automatic void directed_xconnect();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 24; i++) begin
        add_directed(k, make_dst((i % 2) ? BLOCK_A : BLOCK_B, (i % 3 == 0) ? 16'h0102 : 16'h010A, 16'(i)), 16'(i));
      end
    end
  endfunction

  // Keys from tests/cases/crc_targets.hex, each looked up once in every pipe
  // through local entry 22 (count 3 from MEMBER_A)
  function automatic void directed_crc();
    header_t h;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < crc_target_count; i++) begin
        h.valid = 1'b1;
        h.dst = make_dst((i % 2) ? BLOCK_A : BLOCK_B, 16'h010A, 16'($urandom()));
        h.key = crc_targets[(i + k * crc_target_count / 4) % crc_target_count][219:32];
        h.meta = 16'(i);
        directed[k].push_back(h);
      end
    end
  endfunction

  int grants_before;

  function automatic void do_call(int code, int argument);
    int count;
    real rate;
    case (call_t'(code))
      CALL_FIND_KEYS: find_big_count_keys();
      CALL_POOL_STANDARD: fill_pool();
      CALL_POOL_CLEAR: pool.delete();
      CALL_POOL_ERRORS: fill_pool_errors();
      CALL_DIRECTED_NULL: begin
        for (int k = 0; k < 4; k++) begin
          add_directed(k, 128'h1, 16'(16'hA000 + k));
          add_directed(k, 128'h0, 16'(16'hA010 + k));
        end
      end
      CALL_DIRECTED_ACTIONS: directed_actions();
      CALL_DIRECTED_XCONNECT: directed_xconnect();
      CALL_DIRECTED_CRC: directed_crc();
      CALL_WINDOW_OPEN: begin
        grants_before = grants;
        window_start = cycle + 1;
        window_results = 0;
        latency_min = 1 << 30;
        latency_max = -1;
      end
      CALL_WINDOW_CLOSE: window_end = cycle + 1;
      CALL_WINDOW_OPEN_GRANT: begin
        window_start = last_grant;
        window_results = 0;
      end
      CALL_WINDOW_CLOSE_GRANT: window_end = last_grant;
      CALL_WORKLOAD_FIGURES: begin
        if (grants != grants_before) begin
          fail("bench: updates inside the workload window");
        end
        $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / real'(window_end - window_start));
        $display("FIGURE latency_max_cycles %0d", latency_max);
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE cycles %0d", window_end - window_start);
      end
      CALL_UPDATE_FIGURES: begin
        count = 0;
        foreach (grant_cycles[i]) begin
          if (grant_cycles[i] >= window_start && grant_cycles[i] < window_end) begin
            count++;
          end
        end
        rate = real'(window_results) / real'(window_end - window_start);
        $display("FIGURE update_lookups_per_cycle %0.3f", rate);
        $display("note: %0d updates in a window of %0d cycles", count, window_end - window_start);
        // The window runs from one grant to another, so at one update per 16
        // cycles it holds whole periods and the rate is exactly 3.75. One
        // cycle more in its 500 or so would already move it by 0.0005.
        if (rate < 3.7499 || rate > 3.7501) begin
          fail($sformatf("lookup rate %0.4f per cycle with updates at the full rate, expected 3.75 (%0d updates in %0d cycles)",
                         rate, count, window_end - window_start));
        end
        if (window_results != 4 * (window_end - window_start - count)) begin
          fail($sformatf("%0d results in the update window, expected %0d",
                         window_results, 4 * (window_end - window_start - count)));
        end
        if (16 * count > window_end - window_start) begin
          fail("updates cost more than one slot in 16");
        end
        if (requests != grants) begin
          fail($sformatf("%0d requests, %0d grants", requests, grants));
        end
      end
      CALL_SCAN_CHECK: check_shift_grants();
      CALL_DIRECTED_TABLES: directed_tables(argument);
      CALL_DIRECTED_PAIRS: directed_pairs();
      CALL_EARLY_CHECK: begin
        if (early_cases != argument) begin
          fail($sformatf("bench: %0d requests met a grant in the cycle before them, expected %0d", early_cases, argument));
        end
      end
      CALL_DIRECTED_PROBES: directed_probes();
      CALL_DIRECTED_BOUNDS: directed_bounds(argument);
      CALL_POOL_BOUNDS: pool_bounds(argument);
      CALL_DIRECTED_READS: directed_reads();
      CALL_CATCH_CHECK: begin
        if (caught_grants != 3) begin
          fail($sformatf("bench: %0d grants caught by a core reset, expected 3", caught_grants));
        end
      end
      CALL_SPURIOUS_CHECK: begin
        if (spurious_grants < 8) begin
          fail($sformatf("bench: only %0d grants without a request were made", spurious_grants));
        end
      end
      default: fail("bench: unknown call");
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  function automatic void plan_counters_settled();
    plan(S_WAIT, 40);
    plan(S_COUNTERS);
  endfunction

  function automatic void plan_workload();
    plan_set(SET_TRAFFIC, 60);
    plan_standard_tables();
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 32);
    plan_call(CALL_WINDOW_OPEN);
    plan(S_WAIT, 3000);
    plan_call(CALL_WINDOW_CLOSE);
    plan(S_WAIT, 20);
    plan_counters_settled();
    plan_call(CALL_WORKLOAD_FIGURES);
  endfunction

  function automatic void plan_actions();
    plan_call(CALL_DIRECTED_NULL);
    plan(S_WAIT, 24);
    plan_set(SET_TRAFFIC, 30);
    plan_standard_tables();
    plan_call(CALL_DIRECTED_ACTIONS);
    plan(S_WAIT, 80);
    plan_call(CALL_DIRECTED_XCONNECT);
    plan_set(SET_TRAFFIC, 90);
    plan(S_WAIT, 400);
    plan_bit_neighbours();
    plan_member_probes();
    plan_crc_targets();
    plan_read_bits();
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  // Every read bit of every macro at 0 and at 1 in every pipe and lane. A
  // stuck bit then corrects one of these clean words, which shows as err 01.
  // The words are the all-zero and all-one data and, for the action words,
  // data 1, which sets the two check bits that the all-one data leaves
  // clear. The all-one data sets the reserved bits too, which are ignored.
  localparam int READ_RANGE = 40;
  localparam int READ_WIDE_RANGE = 41;
  localparam logic [15:0] READ_USID = 16'h6000;
  localparam logic [15:0] READ_WIDE_USID = 16'h6400;
  localparam logic [26:0] READ_ACTIONS [3] = '{27'h0, 27'h7FF_FFFF, 27'h1};
  localparam logic [25:0] READ_MEMBERS [2] = '{26'h0, 26'h3FF_FFFF};

  function automatic int read_local(int macro, int word);
    return 256 * macro + 'hB0 + word;
  endfunction

  function automatic int read_member(int quarter, int word);
    return 256 * quarter + 'hA0 + word;
  endfunction

  function automatic int read_xconnect(int quarter, int word);
    return 256 * quarter + 'hC0 + word;
  endfunction

  function automatic void plan_read_bits();
    logic [33:0] action_or;
    logic [33:0] action_and;
    logic [31:0] member_or;
    logic [31:0] member_and;
    action_or = '0;
    action_and = '1;
    foreach (READ_ACTIONS[j]) begin
      action_or |= encode_action(READ_ACTIONS[j]);
      action_and &= encode_action(READ_ACTIONS[j]);
    end
    member_or = '0;
    member_and = '1;
    foreach (READ_MEMBERS[j]) begin
      member_or |= encode_member(READ_MEMBERS[j]);
      member_and &= encode_member(READ_MEMBERS[j]);
    end
    if (action_or !== '1 || action_and !== '0 || member_or !== '1 || member_and !== '0) begin
      fail("bench: the read words leave a codeword bit at one value");
    end

    for (int q = 0; q < 4; q++) begin
      foreach (READ_ACTIONS[j]) begin
        plan_update(TABLE_LOCAL, 10'(read_local(q, j)), 44'(READ_ACTIONS[j]));
      end
      foreach (READ_MEMBERS[j]) begin
        plan_update(TABLE_MEMBER, 10'(read_member(q, j)), 44'(READ_MEMBERS[j]));
        plan_update(TABLE_LOCAL, 10'(read_xconnect(q, j)), action_word(1, 2'd2, xconnect_param(1, read_member(q, j))));
      end
    end
    for (int w = 0; w < 2; w++) begin
      foreach (READ_ACTIONS[j]) begin
        plan_update(TABLE_WIDE, 10'(read_local(w, j)), 44'(READ_ACTIONS[j]));
      end
    end
    plan_read_ranges();
    plan(S_SETTLE);
    plan_call(CALL_DIRECTED_READS);
    plan(S_WAIT, 60);
  endfunction

  // Local entry i at micro-SID 0x6000 + i, wide entry j at argument j
  function automatic void plan_read_ranges();
    plan_update(TABLE_RANGE, READ_RANGE, range_word(1, 0, 0, READ_USID, READ_USID + 16'h03FF));
    plan_update(TABLE_RANGE, READ_WIDE_RANGE, range_word(1, 1, 0, READ_WIDE_USID, READ_WIDE_USID));
  endfunction

  function automatic void directed_reads();
    logic [31:0] prefix;
    for (int k = 0; k < 4; k++) begin
      prefix = (k % 2) ? BLOCK_A : BLOCK_B;
      for (int q = 0; q < 4; q++) begin
        foreach (READ_ACTIONS[j]) begin
          add_directed(k, make_dst(prefix, READ_USID + 16'(read_local(q, j)), 16'($urandom())), 16'($urandom()));
        end
        foreach (READ_MEMBERS[j]) begin
          add_directed(k, make_dst(prefix, READ_USID + 16'(read_xconnect(q, j)), 16'($urandom())), 16'($urandom()));
        end
      end
      for (int w = 0; w < 2; w++) begin
        foreach (READ_ACTIONS[j]) begin
          add_directed(k, make_dst(prefix, READ_WIDE_USID, {7'($urandom()), 9'(read_local(w, j))}), 16'($urandom()));
        end
      end
    end
  endfunction

  // A centre entry and eight neighbours, each one index bit away, in one
  // local macro and in one wide macro. A stuck macro address bit makes the
  // centre share a word with one neighbour, and their contents differ, so
  // one of the two lookups sees the wrong entry.
  localparam int LOCAL_CENTRE = 421;
  localparam int WIDE_CENTRE = 90;

  function automatic logic [43:0] neighbour_word(int index, int n);
    case (n % 3)
      0: return action_word(1, 2'd0, 21'(index));
      1: return action_word(1, 2'd1, 21'(index));
      default: return action_word(1, 2'd2, xconnect_param(1 + n % 4, MEMBER_A));
    endcase
  endfunction

  function automatic void plan_bit_neighbours();
    int local_index [9];
    int wide_index [9];
    for (int n = 0; n < 9; n++) begin
      local_index[n] = (n == 0) ? LOCAL_CENTRE : LOCAL_CENTRE ^ (1 << (n - 1));
      wide_index[n] = (n == 0) ? WIDE_CENTRE : WIDE_CENTRE ^ (1 << (n - 1));
      plan_update(TABLE_LOCAL, 10'(local_index[n]), neighbour_word(local_index[n], n));
      plan_update(TABLE_WIDE, 10'(wide_index[n]), neighbour_word(wide_index[n], n));
    end
    plan_update(TABLE_RANGE, 30, range_word(1, 0, 256, 16'h1100, 16'h11FF));
    plan_update(TABLE_RANGE, 31, range_word(1, 1, 0, 16'hC000, 16'hC000));
    plan(S_SETTLE);

    plan_call(CALL_POOL_CLEAR);
    for (int n = 0; n < 9; n++) begin
      plan_pool(0, (n % 2) ? BLOCK_A : BLOCK_B, 16'(16'h1100 + local_index[n] - 256));
      plan_pool(1, (n % 2) ? BLOCK_B : BLOCK_D, 16'hC000, 16'(wide_index[n]));
    end
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 200);
  endfunction

  // Eight members, two word addresses in all four quarters, each reached by
  // a count-1 cross-connect. The first address is written in rising quarter
  // order and the second in falling order. A macro that takes another
  // quarter's write then holds the wrong word at one of the two.
  localparam int PROBE_LOCAL = 800;
  localparam int PROBE_RANGE = 32;
  localparam logic [15:0] PROBE_USID = 16'h1200;
  localparam int PROBE_MEMBERS [8] = '{'h050, 'h150, 'h250, 'h350, 'h3E0, 'h2E0, 'h1E0, 'h0E0};

  function automatic void plan_probe_range();
    plan_update(TABLE_RANGE, PROBE_RANGE, range_word(1, 0, PROBE_LOCAL, PROBE_USID, PROBE_USID + 16'd7));
  endfunction

  function automatic void plan_probe_pool();
    plan_call(CALL_POOL_CLEAR);
    for (int i = 0; i < 8; i++) begin
      plan_pool(0, (i % 2) ? BLOCK_A : BLOCK_B, PROBE_USID + 16'(i));
    end
  endfunction

  // Every probe header once in every pipe
  function automatic void directed_probes();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        add_directed(k, make_dst((i % 2) ? BLOCK_A : BLOCK_B, PROBE_USID + 16'(i), 16'h0),
                     16'(16'hC000 + 16 * k + i));
      end
    end
  endfunction

  function automatic void plan_member_probes();
    for (int i = 0; i < 8; i++) begin
      plan_update(TABLE_MEMBER, 10'(PROBE_MEMBERS[i]), 44'(member_value(PROBE_MEMBERS[i])));
    end
    for (int i = 0; i < 8; i++) begin
      plan_update(TABLE_LOCAL, 10'(PROBE_LOCAL + i), action_word(1, 2'd2, xconnect_param(1, PROBE_MEMBERS[i])));
    end
    plan_probe_range();
    plan(S_SETTLE);
    plan_probe_pool();
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 80);
  endfunction

  // Keys solved for hashes next to a member boundary of count 3, so that
  // one wrong hash bit, or one stuck key bit, moves the member
  function automatic void plan_crc_targets();
    plan_set(SET_TRAFFIC, 20);
    plan_call(CALL_DIRECTED_CRC);
    plan(S_WAIT, crc_target_count + 40);
  endfunction

  // Updates at the full rate, each granted in the cycle after its request
  function automatic void plan_updates();
    plan_set(SET_TRAFFIC, 50);
    plan_standard_tables();
    plan_set(SET_TRAFFIC, 100);
    plan_set(SET_DELAY_MIN, 1);
    plan_set(SET_DELAY_MAX, 1);
    for (int i = 0; i < 36; i++) begin
      if (i == 4) begin
        plan_call(CALL_WINDOW_OPEN_GRANT);
      end
      case (i % 6)
        0: plan_update(TABLE_LOCAL, 10'(i % 8),
                       action_word(1, 2'($urandom_range(2)), xconnect_param($urandom_range(3, 1), MEMBER_A)));
        1: plan_update(TABLE_MEMBER, 10'(MEMBER_A + i % 4), 44'(26'($urandom())));
        2: plan_update(TABLE_RANGE, 0, range_word(1, 0, (i % 12 == 2) ? 16 : 0, 16'h0100, 16'h0107));
        3: plan_update(TABLE_WIDE, 5, action_word(1, 2'($urandom_range(2)), xconnect_param(2, MEMBER_B)));
        4: plan_update(TABLE_BLOCK, 1, block_word(i % 12 != 4, BLOCK_B));
        default: plan_update(TABLE_LOCAL, 10'(16 + i % 8), action_word(1, 2'($urandom_range(1)), 21'($urandom())));
      endcase
    end
    plan(S_QUEUE_IDLE);
    plan_call(CALL_WINDOW_CLOSE_GRANT);
    plan(S_SETTLE);
    plan_call(CALL_UPDATE_FIGURES);
    plan_late_grants();
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  // Late grants, each followed by a prompt one. After a late grant the next
  // request comes four cycles later, so a grant in the cycle of that request
  // puts the two commands only four cycles apart on the update bus. Every
  // pair is of two different tables, and local entry 6 ends up on member 300.
  function automatic void plan_late_grants();
    int delays [12];
    delays = '{15, 0, 15, 0, 13, 1, 15, 0, 20, 0, 15, 0};
    plan(S_SETTLE);
    foreach (delays[i]) begin
      plan_set(SET_GRANT_NEXT, delays[i]);
    end
    plan_update(TABLE_MEMBER, MEMBER_D, 44'(member_value(MEMBER_D ^ 'h2A5)));
    plan_update(TABLE_LOCAL, 3, action_word(1, 2'd1, 21'h003333));
    plan_update(TABLE_LOCAL, 4, action_word(1, 2'd0, 21'h004444));
    plan_update(TABLE_WIDE, 5, action_word(1, 2'd1, 21'h000555));
    plan_update(TABLE_WIDE, 5, action_word(1, 2'd0, 21'h005A5A));
    plan_update(TABLE_MEMBER, MEMBER_D, 44'(member_value(MEMBER_D ^ 'h0F0)));
    plan_update(TABLE_RANGE, 0, range_word(1, 0, 0, 16'h0100, 16'h0106));
    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_C));
    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_B));
    plan_update(TABLE_LOCAL, 6, action_word(1, 2'd2, xconnect_param(1, MEMBER_D)));
    plan_update(TABLE_LOCAL, 5, action_word(1, 2'd2, xconnect_param(2, MEMBER_A)));
    plan_update(TABLE_MEMBER, MEMBER_D, 44'(member_value(MEMBER_D ^ 'h333)));
    plan(S_SETTLE);
    plan_call(CALL_DIRECTED_PAIRS);
    plan(S_WAIT, 60);
  endfunction

  // Micro-SIDs 0x100 to 0x107 and wide entry 5 through blocks 0 and 1, once
  // in every pipe
  function automatic void directed_pairs();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        add_directed(k, make_dst(BLOCK_A, 16'(16'h0100 + i), 16'($urandom())), 16'($urandom()));
        add_directed(k, make_dst(BLOCK_B, 16'(16'h0100 + i), 16'($urandom())), 16'($urandom()));
      end
      add_directed(k, make_dst(BLOCK_A, 16'hF000, 16'h0000), 16'($urandom()));
      add_directed(k, make_dst(BLOCK_B, 16'hF000, 16'h0000), 16'($urandom()));
    end
  endfunction

  function automatic void plan_slots();
    plan_early_grants();
    plan_set(SET_TRAFFIC, 40);
    plan_standard_tables();

    // Headers on every cycle around each slot use the entry being changed.
    // The grants come 0 to 8 cycles after the request.
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, 16'h0100);
    plan_pool(0, BLOCK_A, 16'h0103);
    plan_pool(0, BLOCK_B, 16'h0102);
    plan_pool(0, BLOCK_B, 16'h0107);
    plan_set(SET_TRAFFIC, 100);
    for (int i = 0; i < 9; i++) begin
      plan_set(SET_DELAY_MIN, i);
      plan_set(SET_DELAY_MAX, i);
      plan_update(TABLE_RANGE, 0, range_word(1, 0, (i % 2) ? 16 : 0, 16'h0100, 16'h0107));
      plan_update(TABLE_BLOCK, 1, block_word(i % 2, BLOCK_B));
      plan_update(TABLE_BLOCK, 0, block_word(1, (i % 2) ? BLOCK_D : BLOCK_A));
    end
    plan(S_SETTLE);
    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_B));
    plan_update(TABLE_RANGE, 0, range_word(1, 0, 0, 16'h0100, 16'h0107));
    for (int i = 0; i < 6; i++) begin
      plan_update(TABLE_LOCAL, 2, action_word(1, 2'd2, xconnect_param(4, MEMBER_A)));
      plan_update(TABLE_MEMBER, 10'(MEMBER_A + i % 4), 44'(member_value(i)));
      plan_update(TABLE_LOCAL, 0, action_word(1, 2'(i % 3), xconnect_param(2, MEMBER_A)));
    end
    plan(S_SETTLE);

    // Valid headers in granted slots are dropped and counted
    plan_call(CALL_POOL_STANDARD);
    plan_set(SET_DELAY_MIN, 2);
    plan_set(SET_DELAY_MAX, 6);
    plan_set(SET_SLOT_MASK, 4'b1011);
    plan_update(TABLE_LOCAL, 20, action_word(1, 2'd1, 21'h002020));
    plan_set(SET_SLOT_MASK, 4'b1111);
    plan_update(TABLE_LOCAL, 21, action_word(1, 2'd1, 21'h002121));
    plan_update(TABLE_LOCAL, 22, action_word(1, 2'd0, 21'h002222));
    plan(S_SETTLE);
    plan_set(SET_SLOT_MASK, 0);
    plan_counters_settled();

    // Grants with no request outstanding, while idle and just after a grant
    plan_set(SET_SPURIOUS, 6);
    plan(S_WAIT, 60);
    for (int i = 0; i < 6; i++) begin
      plan_set(SET_SPURIOUS, 1);
      plan_update(TABLE_LOCAL, 10'(16 + i), action_word(1, 2'd0, 21'(16'h3000 + i)));
      plan(S_WAIT, 4);
    end
    plan(S_SETTLE);
    plan_set(SET_SPURIOUS, 0);
    plan_call(CALL_SPURIOUS_CHECK);
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  // A grant in the cycle just before the bubble_req pulse must be ignored,
  // and the headers of its slot looked up, while the grant in the cycle
  // after the pulse answers it. No range is valid, so those headers miss,
  // and the update enables range 0 for the headers behind its slot. The
  // answer slot is idle the first time and holds valid headers the second.
  function automatic void plan_early_grants();
    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_B));
    for (int i = 0; i < 8; i++) begin
      plan_update(TABLE_LOCAL, 10'(i), action_word(1, 2'(i % 2), 21'(16'h0E00 + i)));
    end
    plan(S_SETTLE);
    plan_call(CALL_POOL_CLEAR);
    for (int i = 0; i < 8; i++) begin
      plan_pool(0, (i % 2) ? BLOCK_A : BLOCK_B, 16'(16'h0100 + i));
    end
    plan_set(SET_TRAFFIC, 100);
    plan_set(SET_DELAY_MIN, 1);
    plan_set(SET_DELAY_MAX, 1);
    for (int turn = 0; turn < 2; turn++) begin
      plan_set(SET_SLOT_MASK, turn ? 4'b1111 : 4'b0000);
      plan_set(SET_EARLY, 1);
      plan_update(TABLE_RANGE, 0, range_word(1, 0, 0, 16'h0100, 16'h0107));
      plan(S_SETTLE);
      plan_counters_settled();
      plan_set(SET_SLOT_MASK, 0);
      plan_update(TABLE_RANGE, 0, range_word(0, 0, 0, 16'h0100, 16'h0107));
      plan(S_SETTLE);
    end
    plan_call(CALL_EARLY_CHECK, 2);
    plan_set(SET_DELAY_MAX, 3);
  endfunction

  // Member 401 has one flipped bit, 402 two and 403 its parity bit. Local 49
  // has its last position flipped, 50 its parity bit, 57 and 59 two bits, and
  // 58 three bits whose syndrome points past the word. Wide 61 and 63 have one
  // and 62 two.
  function automatic void plan_error_tables();
    plan_update(TABLE_MEMBER, 400, 44'(member_value(400)));
    plan_update(TABLE_MEMBER, 401, flipped_member(member_value(401), 7, -1), 1);
    plan_update(TABLE_MEMBER, 402, flipped_member(member_value(402), 3, 20), 1);
    plan_update(TABLE_MEMBER, 403, flipped_member(member_value(403), 0, -1), 1);
    plan_update(TABLE_LOCAL, 48, action_word(1, 2'd0, 21'h004848));
    plan_update(TABLE_LOCAL, 49, flipped_action(action_word(1, 2'd1, 21'h004949), 33, -1, -1), 1);
    plan_update(TABLE_LOCAL, 50, flipped_action(action_word(1, 2'd0, 21'h005050), 0, -1, -1), 1);
    plan_update(TABLE_LOCAL, 51, flipped_action(action_word(0, 2'd0, 21'h005151), 12, -1, -1), 1);
    plan_update(TABLE_LOCAL, 52, flipped_action(action_word(1, 2'd3, 21'h005252), 32, -1, -1), 1);
    plan_update(TABLE_LOCAL, 53, flipped_action(action_word(1, 2'd2, xconnect_param(1, 401)), 5, -1, -1), 1);
    plan_update(TABLE_LOCAL, 54, action_word(1, 2'd2, xconnect_param(0, 402)));
    plan_update(TABLE_LOCAL, 55, flipped_action(action_word(1, 2'd2, xconnect_param(0, 402)), 17, -1, -1), 1);
    plan_update(TABLE_LOCAL, 56, action_word(1, 2'd2, xconnect_param(1, 403)));
    plan_update(TABLE_LOCAL, 57, flipped_action(action_word(1, 2'd0, 21'h005757), 2, 9, -1), 1);
    plan_update(TABLE_LOCAL, 58, flipped_action(action_word(1, 2'd1, 21'h005858), 33, 2, 4), 1);
    plan_update(TABLE_LOCAL, 59, flipped_action(action_word(1, 2'd2, xconnect_param(1, 400)), 30, 31, -1), 1);
    plan_update(TABLE_WIDE, 60, action_word(1, 2'd0, 21'h006060));
    plan_update(TABLE_WIDE, 61, flipped_action(action_word(1, 2'd1, 21'h006161), 14, -1, -1), 1);
    plan_update(TABLE_WIDE, 62, flipped_action(action_word(1, 2'd0, 21'h006262), 1, 33, -1), 1);
    plan_update(TABLE_WIDE, 63, flipped_action(action_word(1, 2'd2, xconnect_param(1, 401)), 8, -1, -1), 1);
    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
    plan_update(TABLE_RANGE, 0, range_word(1, 0, 48, 16'h0700, 16'h070B));
    plan_update(TABLE_RANGE, 1, range_word(1, 1, 60, 16'hF100, 16'hF100));
    plan(S_SETTLE);
  endfunction

  // Cross-connects 64 to 97, each with a different bit flipped, leading to
  // members 420 to 451, each with a different bit flipped
  function automatic void plan_every_position();
    for (int p = 0; p < 32; p++) begin
      plan_update(TABLE_MEMBER, 10'(420 + p), flipped_member(member_value(420 + p), p, -1), 1);
    end
    for (int p = 0; p < 34; p++) begin
      plan_update(TABLE_LOCAL, 10'(64 + p),
                  flipped_action(action_word(1, 2'd2, xconnect_param(1, 420 + (p + 5) % 32)), p, -1, -1), 1);
    end
    plan_update(TABLE_RANGE, 2, range_word(1, 0, 64, 16'h0900, 16'h0921));
    plan(S_SETTLE);
    plan_call(CALL_POOL_CLEAR);
    for (int p = 0; p < 34; p++) begin
      plan_pool(0, BLOCK_A, 16'(16'h0900 + p));
    end
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 200);
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
    plan_ahb(0, REG_STATUS, 0, 0, 32'h8, 32'h0, "irq bit set by corrected words");
  endfunction

  function automatic void plan_errors();
    plan_set(SET_TRAFFIC, 30);
    plan_error_tables();
    plan_every_position();

    // Clean and corrected words leave the flag low
    plan_call(CALL_POOL_CLEAR);
    for (int i = 0; i < 6; i++) begin
      plan_pool(0, BLOCK_A, 16'(16'h0700 + i));
    end
    plan_pool(0, BLOCK_A, 16'h0708);
    plan_pool(1, BLOCK_A, 16'hF100, 16'h0000);
    plan_pool(1, BLOCK_A, 16'hF100, 16'h0001);
    plan_pool(1, BLOCK_A, 16'hF100, 16'h0003);
    plan_set(SET_TRAFFIC, 60);
    plan(S_WAIT, 300);
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
    plan_ahb(0, REG_STATUS, 0, 0, 32'h8, 32'h0, "irq bit set by corrected words");

    // Uncorrectable words raise irq and IRQ_CLEAR drops it
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, 16'h0706);
    plan_pool(0, BLOCK_A, 16'h0707);
    plan_pool(0, BLOCK_A, 16'h0709);
    plan_pool(0, BLOCK_A, 16'h070A);
    plan_pool(0, BLOCK_A, 16'h070B);
    plan_pool(1, BLOCK_A, 16'hF100, 16'h0002);
    plan_set(SET_TRAFFIC, 20);
    plan(S_WAIT, 120);
    plan_set(SET_TRAFFIC, 0);
    plan(S_WAIT, 60);
    plan(S_COUNTERS);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h8, 32'h8, "irq bit low after uncorrectable words");
    plan_ahb(1, REG_IRQ_CLEAR, 0, 0);
    plan(S_WAIT, 20);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h8, 32'h0, "irq bit still set after IRQ_CLEAR");

    // A clear among continuous new errors leaves the flag set
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, 16'h0709);
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 60);
    plan_ahb(1, REG_IRQ_CLEAR, 0, 0);
    plan(S_WAIT, 30);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h8, 32'h8, "irq cleared while uncorrectable words kept arriving");
    plan_set(SET_TRAFFIC, 0);
    plan(S_WAIT, 60);
    plan_ahb(1, REG_IRQ_CLEAR, 0, 0);
    plan(S_WAIT, 20);
    plan(S_COUNTERS);

    // Everything mixed
    plan_call(CALL_POOL_ERRORS);
    plan_set(SET_TRAFFIC, 70);
    plan(S_WAIT, 200);
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
    plan_ahb(1, REG_IRQ_CLEAR, 0, 0);
    plan(S_WAIT, 30);
  endfunction

  function automatic void plan_core_reset();
    plan_set(SET_TRAFFIC, 40);
    plan_standard_tables();
    plan_sticky_flag();
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 40);
    plan(S_COUNTERS);

    // Queue entries that would change looked-up entries if replayed
    plan_set(SET_HOLD, 1);
    for (int i = 0; i < 4; i++) begin
      plan_update(TABLE_LOCAL, 10'(i), action_word(1, 2'd1, 21'(16'hDEAD)));
    end
    plan(S_WAIT, 20);

    // Pushes back to back while the pin falls
    plan_post(1, REG_DATA0, 32'(action_word(1, 2'd1, 21'(16'hDEAD))));
    plan_post(1, REG_DATA1, 32'h0);
    for (int i = 0; i < 6; i++) begin
      plan_post(1, REG_PUSH, push_command(TABLE_LOCAL, 10'(4 + i % 4), 0));
    end
    plan_post(0, REG_COUNTERS + 12'(4 * CNT_LOCAL_UNCORR), 0);
    plan(S_DELAY_NS, 7);
    plan(S_CORE_FALL);
    plan_set(SET_HOLD, 0);
    plan(S_WAIT_POSTED, 2);

    // Pushes and core accesses while in reset are refused
    for (int i = 0; i < 3; i++) begin
      plan_push(TABLE_LOCAL, 10'(i), action_word(1, 2'd1, 21'(16'hBAD0)), 1, "push during core reset");
    end
    plan_ahb(0, REG_COUNTERS + 12'h1C, 0, 1, '0, '0, "counter read during core reset");
    plan_ahb(1, REG_IRQ_CLEAR, 0, 1, '0, '0, "IRQ_CLEAR during core reset");
    plan_ahb(0, REG_ID, 0, 0);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h4, 32'h4, "STATUS does not show the core in reset");
    plan(S_DELAY_NS, 30);
    plan(S_CORE_RISE);

    // A push and a counter read in the first cycles the slave serves again
    plan_update_served(TABLE_LOCAL, 7);
    plan(S_COUNTERS);

    // Nothing stale is written, and ranges and blocks need writing again.
    // Range 9 was the last command before the reset and must stay invalid.
    plan(S_SETTLE);
    plan(S_WAIT, 100);
    plan_blocks();
    plan_pool(0, BLOCK_A, 16'h0800);
    plan(S_SETTLE);
    plan(S_WAIT, 100);
    plan_ranges();
    plan(S_SETTLE);
    plan(S_WAIT, 200);

    // A second reset that interrupts a counter read in its handshake, after
    // a block write that must not come back
    plan_update(TABLE_BLOCK, 2, block_word(1, BLOCK_C));
    plan_pool(0, BLOCK_C, 16'h0100);
    plan_pool(0, BLOCK_C, 16'h0101);
    plan(S_SETTLE);
    plan(S_WAIT, 40);
    plan_post(0, REG_COUNTERS + 12'(4 * CNT_UPDATES), 0);
    plan(S_DELAY_NS, 3);
    plan(S_CORE_FALL);
    plan(S_WAIT_POSTED, 2);
    plan(S_DELAY_NS, 40);
    plan(S_CORE_RISE);
    plan_update_served(TABLE_LOCAL, 7);
    plan_ranges();
    plan(S_SETTLE);
    plan(S_WAIT, 100);
    plan_blocks();
    plan(S_SETTLE);
    plan(S_WAIT, 200);
    plan_counters_settled();
    plan_scan_shift();
    plan_caught_updates();
    plan_slow_resets();
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  // Commands that the core reset catches after their pop. The pipes and the
  // ECMP clear on edge 15 after the pin falls, the sequencer on edge 14. A
  // member write granted 7 cycles after the fall is then in stage 3 of the
  // ECMP's write line, and an action write granted 9 cycles after it in the
  // pipes' shift stage. Both are granted before edge 12 and reach their
  // macros after edge 15. A grant 16 cycles after the fall finds the core
  // in reset and must be ignored.
  function automatic void plan_caught_updates();
    plan_caught(TABLE_MEMBER, 10'(PROBE_MEMBERS[5]), 44'(member_value(PROBE_MEMBERS[5] ^ 'h2AA)), 7);
    plan_caught(TABLE_LOCAL, 10'(PROBE_LOCAL + 6), action_word(1, 2'd1, 21'h00F00D), 9);
    plan_caught(TABLE_MEMBER, 10'(PROBE_MEMBERS[3]), 44'(member_value(PROBE_MEMBERS[3] ^ 'h0F0)), 16);
    plan_call(CALL_CATCH_CHECK);
  endfunction

  function automatic void plan_caught(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, int grant_offset);
    plan(S_SETTLE);
    plan_set(SET_HOLD, 1);
    plan_update(table_code, index, data);
    plan(S_CATCH, grant_offset);
    plan(S_DELAY_NS, 40);
    plan(S_CORE_RISE);
    plan_update_served(TABLE_LOCAL, 7);
    plan_blocks();
    plan_ranges();
    plan_probe_range();
    plan(S_SETTLE);
    plan_probe_pool();
    plan_call(CALL_DIRECTED_PROBES);
    plan(S_WAIT, 60);
  endfunction

  // Both resets at the shift period, with clk_core 3 ns and then 7 ns behind
  // clk_ahb. The push taken in the first cycle after the resets must be
  // refused, because the core is still in reset. The first push served after
  // it writes a probe entry, which every pipe must return once the ranges are
  // written again.
  localparam int SLOW_RESET_LAGS_PS [2] = '{3000, 7000};
  localparam logic [20:0] SLOW_RESET_PARAMS [2] = '{21'h00A5A5, 21'h005A5A};

  function automatic void plan_slow_resets();
    step_t s;
    logic [43:0] word;
    plan(S_SETTLE);
    plan(S_AHB_SETTLE);
    foreach (SLOW_RESET_LAGS_PS[i]) begin
      plan_clocks(SHIFT_PERIOD_PS, SLOW_RESET_LAGS_PS[i]);
      plan(S_WAIT, 12);

      // +reset_push_okay expects OKAY instead, which is how the check is
      // shown to fail
      s = blank(S_RESET_PUSH);
      s.write = 1;
      s.addr = REG_PUSH;
      s.table_code = TABLE_LOCAL;
      s.index = 10'(PROBE_LOCAL + 1 + 3 * i);
      s.answer = $test$plusargs("reset_push_okay") ? 0 : 1;
      s.note = "push in the first cycle after both resets at the shift period";
      steps.push_back(s);

      word = action_word(1, 2'd1, SLOW_RESET_PARAMS[i]);
      plan_post(1, REG_DATA0, word[31:0]);
      plan_post(1, REG_DATA1, 32'(word[43:32]));
      plan(S_WAIT_POSTED, 0);
      plan_update_served(TABLE_LOCAL, 10'(PROBE_LOCAL + 1 + 3 * i));
      plan(S_SETTLE);
    end
    plan(S_CLOCKS, 0);
    plan_blocks();
    plan_ranges();
    plan_probe_range();
    plan(S_SETTLE);
    plan_probe_pool();
    plan_call(CALL_DIRECTED_PROBES);
    plan(S_WAIT, 60);
  endfunction

  // Words of the shift step. Local entry i is a cross-connect of count 1 to
  // member i, so one pass over the local table reads every member as well.
  localparam int TABLE_READ_CYCLES = 1536;

  function automatic logic [43:0] table_word(logic [2:0] table_code, int index);
    case (table_code)
      TABLE_LOCAL: return action_word(1, 2'd2, xconnect_param(1, index));
      TABLE_WIDE: return action_word(1, 2'(index % 2), 21'(16'hB000 + index));
      default: return 44'(member_value(index));
    endcase
  endfunction

  // Every local, wide and member word once in every pipe and lane. Each pipe
  // starts a quarter further along the tables.
  function automatic void directed_tables(bit after_shift);
    header_t h;
    int index;
    h.valid = 1'b1;
    h.note = after_shift ? "word written before shift mode, which the macros keep through it and both resets" : "";
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 1024; i++) begin
        index = (i + 256 * k) % 1024;
        h.dst = make_dst((i % 2) ? BLOCK_A : BLOCK_B, READ_USID + 16'(index), 16'($urandom()));
        h.key = random_key();
        h.meta = 16'($urandom());
        directed[k].push_back(h);
      end
      for (int i = 0; i < 512; i++) begin
        index = (i + 128 * k) % 512;
        h.dst = make_dst((i % 2) ? BLOCK_B : BLOCK_A, READ_WIDE_USID, {7'($urandom()), 9'(index)});
        h.key = random_key();
        h.meta = 16'($urandom());
        directed[k].push_back(h);
      end
    end
  endfunction

  // Writes queued for shift mode, none with a word that its entry holds.
  // The last two are a member write and an action write, which are in S11
  // and S5 as scan_en falls.
  function automatic void plan_shift_writes();
    plan_update(TABLE_MEMBER, 10'h0A7, 44'(member_value('h0A7 ^ 'h155)));
    plan_update(TABLE_WIDE, 10'h1C3, action_word(1, 2'd0, 21'h005A5A));
    plan_update(TABLE_MEMBER, 10'h16D, 44'(member_value('h16D ^ 'h155)));
    plan_update(TABLE_LOCAL, 10'h15E, action_word(1, 2'd1, 21'h00D00D));
    plan_update(TABLE_MEMBER, 10'h2B4, 44'(member_value('h2B4 ^ 'h155)));
    plan_update(TABLE_MEMBER, 10'h3C9, 44'(member_value('h3C9 ^ 'h155)));
    plan_update(TABLE_LOCAL, 10'h2F1, action_word(1, 2'd1, 21'h00CAFE));
  endfunction

  // Shift mode in mid-traffic, twice. Every word of every table is written
  // and read back first. In the RTL the sequencer pops the queued writes
  // while scan_en is high and the parser grants each one, the last two so
  // that they are on their way to the macros as scan_en falls. Both resets
  // follow, and every word must read back as before.
  function automatic void plan_scan_shift();
    for (int i = 0; i < 1024; i++) begin
      plan_update(TABLE_MEMBER, 10'(i), table_word(TABLE_MEMBER, i));
    end
    for (int i = 0; i < 512; i++) begin
      plan_update(TABLE_WIDE, 10'(i), table_word(TABLE_WIDE, i));
    end
    for (int i = 0; i < 1024; i++) begin
      plan_update(TABLE_LOCAL, 10'(i), table_word(TABLE_LOCAL, i));
    end
    plan_read_ranges();
    plan(S_SETTLE);
    plan_call(CALL_DIRECTED_TABLES, 0);
    plan(S_WAIT, TABLE_READ_CYCLES + 40);

    // The member write in S11 and the action write in S5
    plan_set(SET_HOLD, 1);
    plan_shift_writes();
    plan_shift_mode(MEMBER_WRITE_CYCLE, ACTION_WRITE_CYCLE, 1, 0);

    // Both still on the update lines, three and one stages short of their
    // access registers, so the chip enables must stay held for some edges.
    // Ahead of them a member write and an action write to the fourth
    // macros are granted before scan_en rises and are in S11 and S5 as it
    // does, so scan_en alone must keep them out at the first shift edge.
    plan_set(SET_HOLD, 1);
    plan_update(TABLE_MEMBER, 10'h3A6, 44'(member_value('h3A6 ^ 'h2AA)));
    plan_update(TABLE_LOCAL, 10'h35C, action_word(1, 2'd0, 21'h00C0DE));
    plan_update(TABLE_WIDE, 10'h0F0, action_word(1, 2'd1, 21'h00BEAD));
    plan_update(TABLE_MEMBER, 10'h1E2, 44'(member_value('h1E2 ^ 'h2AA)));
    plan_update(TABLE_LOCAL, 10'h0B9, action_word(1, 2'd0, 21'h00FADE));
    plan_shift_mode(MEMBER_WRITE_CYCLE - 3, ACTION_WRITE_CYCLE - 1, 0, 1);
    plan_member_probes();
  endfunction

  // The writes wait behind a held grant. As scan_en falls the last member
  // write is member_cycle and the last action write action_cycle cycles past
  // its grant.
  function automatic void plan_shift_mode(int member_cycle, int action_cycle, bit by_hand, bit writes_ahead);
    step_t s;
    int shift_cycles;
    plan(S_WAIT, 30);
    plan(S_AHB_SETTLE);

    // Both clocks run at the shift period from twelve cycles before scan_en
    // rises until twelve cycles after it falls
    plan(S_CLOCKS, SHIFT_PERIOD_PS);
    plan(S_WAIT, 12);
    s = blank(S_SCAN);
    s.number = 1;
    s.argument = member_cycle;
    s.value = 32'(action_cycle);
    s.raw = writes_ahead;
    steps.push_back(s);

    // +scan_en_cycles=N drops scan_en after N cycles with no grant given,
    // which is how the scan_en hold check is shown to fail
    if (by_hand && $value$plusargs("scan_en_cycles=%d", shift_cycles)) begin
      plan(S_WAIT, shift_cycles);
      plan(S_SCAN, 0);
    end else begin
      plan_set(SET_HOLD, 0);
      plan(S_SCAN_FALL);
    end
    plan_set(SET_HOLD, 0);
    plan(S_WAIT, 12);
    plan(S_CLOCKS, 0);
    plan(S_WAIT, 3);
    plan(S_BOTH_RESETS);
    plan_call(CALL_SCAN_CHECK);
    plan_blocks();
    plan_read_ranges();
    plan(S_SETTLE);
    plan_call(CALL_DIRECTED_TABLES, 1);
    plan(S_WAIT, TABLE_READ_CYCLES + 40);
  endfunction

  // In the RTL every write queued for shift mode is granted in it, and the
  // last two are where the step placed them as scan_en falls. Where the
  // top's chains shift, bubble_req is random in shift mode and only a grant
  // is required.
  function automatic void check_shift_grants();
    if (lost_expected > 0) begin
      $display("note: %0d writes granted before scan_en rose, the member write %0d and the action write %0d cycles before it",
               lost_grants, scan_rise - lost_member_grant, scan_rise - lost_action_grant);
      if (lost_grants != lost_expected || lost_member_grant < 0 || lost_action_grant < 0
          || scan_rise != lost_member_grant + MEMBER_WRITE_CYCLE || scan_rise != lost_action_grant + ACTION_WRITE_CYCLE) begin
        fail($sformatf("%0d of the %0d writes planned ahead of shift mode were granted before scan_en rose, the member write %0d and the action write %0d cycles before it, expected %0d and %0d, so that the two are in S11 and S5 as scan_en rises",
                       lost_grants, lost_expected, scan_rise - lost_member_grant, scan_rise - lost_action_grant,
                       MEMBER_WRITE_CYCLE, ACTION_WRITE_CYCLE));
      end
      lost_expected = 0;
    end
    if (top_chains_shifted) begin
      $display("note: the top's scan chains shifted, %0d grants given in shift mode", shift_grants);
      if (shift_grants == 0) begin
        fail("no grant given in shift mode");
      end
      return;
    end
    if (shift_grants != shift_expected) begin
      fail($sformatf("%0d of the %0d writes queued for shift mode were granted in it", shift_grants, shift_expected));
      return;
    end
    $display("note: %0d writes granted in shift mode, the last %0d cycles after the one before, scan_en fell %0d cycles after it",
             shift_grants, shift_action_grant - shift_member_grant, scan_fall - shift_action_grant);
    if (shift_action_grant - shift_member_grant != shift_member_cycle - shift_action_cycle
        || scan_fall != shift_action_grant + shift_action_cycle) begin
      fail($sformatf("the last action write was granted %0d cycles after the member write and scan_en fell %0d cycles after it, expected %0d and %0d, so that the two are at cycles %0d and %0d after their grants as scan_en falls",
                     shift_action_grant - shift_member_grant, scan_fall - shift_action_grant,
                     shift_member_cycle - shift_action_cycle, shift_action_cycle, shift_member_cycle, shift_action_cycle));
    end
  endfunction

  // Every range index, alone and nested, and every block index
  function automatic void plan_ranges_run();
    int bases [5];
    int entries [16];
    plan_set(SET_TRAFFIC, 40);
    plan_standard_tables();

    // Each range alone with four micro-SIDs, every fifth one wide. A second
    // pass puts the complement of the first pass's bounds in every range.
    // Bases are chosen where four entries in a row can be looked up with any
    // key.
    bases = '{0, 1021, 40, 1023, 1022};
    plan_single_ranges(16'h2000, 0, bases);
    plan_single_ranges(16'hDFFC, 1, bases);

    // Every range moved to the next base under full traffic, the wide ones
    // made local. The header just ahead of a slot reads the range's base and
    // kind in S4 in the cycle in which the range is written, and must still
    // get the old ones.
    for (int r = 0; r < NUM_RANGES; r++) begin
      plan_update(TABLE_RANGE, 10'(r),
                  range_word(1, 0, bases[(3 * r + 3) % 5], 16'(16'hDFFC - 4 * r), 16'(16'hDFFF - 4 * r)));
    end
    plan(S_SETTLE);
    plan(S_WAIT, 60);

    // Updates of the other tables with the index of a live range
    for (int r = 0; r < NUM_RANGES; r++) begin
      case (r % 4)
        0: plan_update(TABLE_LOCAL, 10'(512 + r), action_word(1, 2'd1, 21'(16'h5000 + r)));
        1: plan_update(TABLE_WIDE, 10'(448 + r), action_word(1, 2'd0, 21'(16'h5000 + r)));
        2: plan_update(TABLE_MEMBER, 10'(r), 44'(member_value(r)));
        default: plan_update(TABLE_BLOCK, 10'(r), block_word(1, BLOCK_D));
      endcase
    end
    plan(S_SETTLE);
    plan(S_WAIT, 200);

    // Nested ranges. Range r covers 0x3000 to 0x3000 + r, so micro-SID
    // 0x3000 + j is in ranges j and up and range j must win. Its base puts
    // the winner on a written entry and neighbouring ranges on other ones.
    entries = '{0, 1, 2, 3, 16, 17, 18, 20, 21, 22, 24, 25, 26, 40, 41, 1021};
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, 16'h2FFF);
    for (int j = 0; j <= NUM_RANGES; j++) begin
      plan_pool(0, (j % 2) ? BLOCK_A : BLOCK_B, 16'(16'h3000 + j));
    end
    for (int r = 0; r < NUM_RANGES; r++) begin
      plan_update(TABLE_RANGE, 10'(r), range_word(1, 0, (entries[(7 * r) % 16] - r) & 1023, 16'h3000, 16'(16'h3000 + r)));
    end
    plan_update(TABLE_RANGE, 21, range_word(0, 0, 0, 16'h3000, 16'h3015));
    plan(S_SETTLE);
    plan(S_WAIT, 150);

    // Block prefixes rotated through every index. D is the complement of A,
    // and C of B, so every prefix bit of every block is seen both ways.
    plan_call(CALL_POOL_CLEAR);
    for (int j = 0; j < NUM_RANGES; j += 3) begin
      plan_pool(0, BLOCK_A, 16'(16'h3000 + j));
      plan_pool(0, BLOCK_B, 16'(16'h3000 + j + 1));
      plan_pool(0, BLOCK_C, 16'(16'h3000 + j + 2));
      plan_pool(0, BLOCK_D, 16'(16'h3000 + j));
    end
    for (int turn = 0; turn < 4; turn++) begin
      for (int b = 0; b < 4; b++) begin
        case ((b + turn) % 4)
          0: plan_update(TABLE_BLOCK, 10'(b), block_word(1, BLOCK_A));
          1: plan_update(TABLE_BLOCK, 10'(b), block_word(turn != 2, BLOCK_B));
          2: plan_update(TABLE_BLOCK, 10'(b), block_word(1, BLOCK_C));
          default: plan_update(TABLE_BLOCK, 10'(b), block_word(1, BLOCK_D));
        endcase
      end
      plan(S_WAIT, 40);
    end
    plan(S_SETTLE);
    plan(S_WAIT, 60);
    plan_range_bounds();
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  // Range bounds in four passes: A one micro-SID V, B the same invalid, C the
  // complement of V, D random lo and width (tb/README.rst). V mod 4 is 1 or
  // 2, so that between A and C lo - 1 has every bit clear once and hi + 1
  // every bit set once. Ranges stay one micro-SID apart, so no other range
  // covers the neighbour of a bound.
  localparam int BOUND_FIRST = 496;
  localparam int BOUND_LAST = 526;
  localparam int BOUND_PASSES = 4;

  template_t bound_templates [BOUND_PASSES][$];

  function automatic bit bound_clear(int lo, int hi, int los [$], int his [$]);
    if (lo < 2 || hi > 16'hFFFD) begin
      return 0;
    end
    // Clear of the nested ranges, which are still live while pass A is written
    if (lo <= 16'h30FF && hi >= 16'h2F00) begin
      return 0;
    end
    foreach (los[i]) begin
      if (hi + 2 > los[i] && his[i] + 2 > lo) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A wide range reads (base + argument) mod 512, so the argument is solved
  // for one of the written wide entries 100 to 103, with random upper bits
  function automatic logic [15:0] wide_argument(int base, int r);
    return {7'($urandom()), 9'(100 + r % 4 - base)};
  endfunction

  function automatic void bound_probe(int pass, bit wide, int usid, logic [15:0] argument, int r);
    template_t t;
    logic [31:0] prefix;
    case ((r + usid) % 4)
      0: prefix = BLOCK_A;
      1: prefix = BLOCK_B;
      2: prefix = BLOCK_C;
      default: prefix = BLOCK_D;
    endcase
    t.dst = make_dst(prefix, 16'(usid), argument);
    t.mask = wide ? {64'h0, {64{1'b1}}} : {48'h0, {80{1'b1}}};
    t.random_key = 1;
    t.key = '0;
    bound_templates[pass].push_back(t);
  endfunction

  function automatic void plan_bound_pass(int pass);
    plan(S_SETTLE);
    plan(S_WAIT, 20);
    plan_call(CALL_DIRECTED_BOUNDS, pass);
    plan(S_WAIT, bound_templates[pass].size() + 40);
  endfunction

  function automatic void plan_range_bounds();
    int value [NUM_RANGES];
    int local_base [NUM_RANGES];
    int wide_base [NUM_RANGES];
    logic [15:0] argument [NUM_RANGES];
    logic [15:0] complement_argument [NUM_RANGES];
    int los [$];
    int his [$];
    int lo;
    int hi;
    int width;
    int base;
    int bases [NUM_RANGES];
    bit wide;
    logic [15:0] pass_argument;

    // Entries 496 to 526 lie about 511, so a base b and its partner 1022 - b
    // both fall among them, and the stored offsets of passes A and C are
    // each other's complement
    for (int e = BOUND_FIRST; e <= BOUND_LAST; e++) begin
      case (e % 3)
        0: plan_update(TABLE_LOCAL, 10'(e), action_word(1, 2'd0, 21'(16'h7000 + e)));
        1: plan_update(TABLE_LOCAL, 10'(e), action_word(1, 2'd1, 21'(16'h7400 + e)));
        default: plan_update(TABLE_LOCAL, 10'(e), action_word(1, 2'd2, xconnect_param(4, MEMBER_A)));
      endcase
    end
    plan(S_SETTLE);

    // Passes A to C
    for (int r = 0; r < NUM_RANGES; r++) begin
      do begin
        value[r] = ($urandom_range(16'hFFFF) & ~3) | (1 + $urandom_range(1));
      end while (!bound_clear(value[r], value[r], los, his));
      los.push_back(value[r]);
      his.push_back(value[r]);
      local_base[r] = BOUND_FIRST + $urandom_range(BOUND_LAST - BOUND_FIRST);
      wide_base[r] = $urandom_range(1023);
      argument[r] = wide_argument(wide_base[r], r);
      complement_argument[r] = wide_argument(wide_base[r] ^ 1023, r);
      wide = (r % 4 == 3);
      for (int d = -1; d <= 1; d++) begin
        bound_probe(0, wide, value[r] + d, argument[r], r);
        bound_probe(1, wide, value[r] + d, argument[r], r);
        bound_probe(2, wide, 16'(~value[r]) + d, complement_argument[r], r);
      end
    end
    for (int pass = 0; pass < 3; pass++) begin
      plan_call(CALL_POOL_BOUNDS, pass);
      plan_set(SET_TRAFFIC, 100);
      for (int r = 0; r < NUM_RANGES; r++) begin
        wide = (r % 4 == 3);
        if (pass == 2) begin
          base = wide ? wide_base[r] ^ 1023 : 1022 - local_base[r];
          lo = 16'(~value[r]);
        end else begin
          base = wide ? wide_base[r] : local_base[r];
          lo = value[r];
        end
        plan_update(TABLE_RANGE, 10'(r), range_word(pass != 1, wide, base, 16'(lo), 16'(lo)));
      end
      plan_bound_pass(pass);
    end

    // Pass D
    los.delete();
    his.delete();
    for (int r = 0; r < NUM_RANGES; r++) begin
      width = (r % 6 == 0) ? 1 : 1 + $urandom_range(15);
      do begin
        lo = $urandom_range(16'hFFFF);
        hi = lo + width - 1;
      end while (!bound_clear(lo, hi, los, his));
      los.push_back(lo);
      his.push_back(hi);
      wide = (r % 4 == 1);
      base = wide ? $urandom_range(1023) : BOUND_FIRST + $urandom_range(BOUND_LAST - BOUND_FIRST + 1 - width);
      bases[r] = base;
      pass_argument = wide ? wide_argument(base, r) : 16'($urandom());
      bound_probe(3, wide, lo - 1, pass_argument, r);
      bound_probe(3, wide, lo, pass_argument, r);
      if (width > 2) begin
        bound_probe(3, wide, lo + width / 2, pass_argument, r);
      end
      if (width > 1) begin
        bound_probe(3, wide, hi, pass_argument, r);
      end
      bound_probe(3, wide, hi + 1, pass_argument, r);
    end
    plan_call(CALL_POOL_BOUNDS, 3);
    for (int r = 0; r < NUM_RANGES; r++) begin
      plan_update(TABLE_RANGE, 10'(r), range_word(1, r % 4 == 1, bases[r], 16'(los[r]), 16'(his[r])));
    end
    plan_bound_pass(3);
  endfunction

  function automatic void pool_bounds(int pass);
    pool.delete();
    foreach (bound_templates[pass][i]) begin
      pool.push_back(bound_templates[pass][i]);
    end
  endfunction

  // Every probe of a pass once in every pipe, each pipe starting a quarter
  // further along the list
  function automatic void directed_bounds(int pass);
    int count;
    count = bound_templates[pass].size();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < count; i++) begin
        directed[k].push_back(make_header(bound_templates[pass][(i + k * count / 4) % count]));
      end
    end
  endfunction

  function automatic void plan_single_ranges(logic [15:0] first, int turn, int bases [5]);
    logic [15:0] lo;
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, first - 16'd1);
    plan_pool(0, BLOCK_B, 16'(first + 4 * NUM_RANGES));
    plan_set(SET_TRAFFIC, 100);
    for (int r = 0; r < NUM_RANGES; r++) begin
      lo = (turn == 0) ? 16'(first + 4 * r) : 16'(first - 4 * r);
      if (r % 5 == 4) begin
        plan_pool(1, BLOCK_A, lo + 16'(r % 4), 16'h0000);
        plan_pool(1, BLOCK_B, lo + 16'd3, 16'hFFFF);
        plan_update(TABLE_RANGE, 10'(r), range_word(1, 1, 5 + 512 * turn, lo, lo + 16'd3));
      end else begin
        for (int j = 0; j < 4; j++) begin
          plan_pool(0, (j % 2) ? BLOCK_A : BLOCK_B, lo + 16'(j));
        end
        plan_update(TABLE_RANGE, 10'(r), range_word(1, 0, bases[(3 * r + 2 * turn) % 5], lo, lo + 16'd3));
      end
    end
    plan(S_SETTLE);
    plan(S_WAIT, 120);
  endfunction

  function automatic void plan_update_served(logic [2:0] table_code, logic [9:0] index);
    step_t s;
    s = blank(S_SERVED);
    s.table_code = table_code;
    s.index = index;
    steps.push_back(s);
  endfunction

  // Set the sticky flag with a few lookups of one uncorrectable word
  function automatic void plan_sticky_flag();
    plan_update(TABLE_LOCAL, 60, flipped_action(action_word(1, 2'd0, 21'h006060), 4, 6, -1), 1);
    plan_update(TABLE_RANGE, 9, range_word(1, 0, 60, 16'h0800, 16'h0800));
    plan(S_SETTLE);
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, 16'h0800);
    plan_set(SET_TRAFFIC, 10);
    plan(S_WAIT, 40);
    plan_call(CALL_POOL_STANDARD);
  endfunction

  function automatic void plan_ahb_reset();
    plan_set(SET_TRAFFIC, 40);
    plan_standard_tables();
    plan_sticky_flag();
    plan_set(SET_TRAFFIC, 100);
    plan(S_WAIT, 40);

    // Queue entries behind an outstanding request, then reset the AHB side
    plan_set(SET_HOLD, 1);
    plan_update(TABLE_LOCAL, 1, action_word(1, 2'd1, 21'h00C0DE));
    plan_update(TABLE_LOCAL, 0, action_word(1, 2'd1, 21'h00DEAD));
    plan_update(TABLE_LOCAL, 2, action_word(1, 2'd1, 21'h00DEAD));
    plan_update(TABLE_LOCAL, 3, action_word(1, 2'd1, 21'h00DEAD));
    plan(S_WAIT, 30);
    plan(S_AHB_SETTLE);
    plan(S_AHB_FALL);
    plan(S_WAIT, 20);
    plan_set(SET_HOLD, 0);

    // An access waits on the bus until the reset has ended
    plan(S_DELAY_NS, 30);
    plan_post(0, REG_COUNTERS + 12'h1C, 32'h0);
    plan(S_AHB_RISE);
    plan(S_WAIT_POSTED, 0);
    plan_update(TABLE_LOCAL, 4, action_word(1, 2'd1, 21'h00F00D));
    plan(S_SETTLE);
    plan(S_WAIT, 200);
    plan(S_COUNTERS);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h8, 32'h8, "irq did not rise again after the AHB reset");
    plan_ahb(1, REG_IRQ_CLEAR, 0, 0);
    plan(S_WAIT, 20);

    // AHB reset alone with the queue empty and no entry held. Two pops since
    // the last reset leave the read pointer at 2, so the queue's core half
    // must offer nothing while it is held, or the sequencer pops a stale entry.
    plan_update(TABLE_LOCAL, 1, action_word(1, 2'd1, 21'h00BEEF));
    plan(S_SETTLE);
    plan(S_AHB_SETTLE);
    plan(S_AHB_FALL);
    plan(S_DELAY_NS, 40);
    plan(S_AHB_RISE);
    plan(S_WAIT, 40);

    // The queue starts again from zero
    plan_update(TABLE_LOCAL, 4, action_word(1, 2'd2, xconnect_param(0, MEMBER_C)));
    plan(S_SETTLE);
    plan(S_WAIT, 40);
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  function automatic void plan_ahb_registers();
    plan_set(SET_TRAFFIC, 30);
    plan_update(TABLE_LOCAL, 0, action_word(1, 2'd0, 21'h000100));
    plan_update(TABLE_LOCAL, 1, action_word(1, 2'd1, 21'h000101));
    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
    plan_update(TABLE_RANGE, 0, range_word(1, 0, 0, 16'h0100, 16'h0101));
    plan(S_SETTLE);
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, 16'h0100);
    plan_pool(0, BLOCK_A, 16'h0101);

    // Registers and decoding
    plan_ahb(0, REG_ID, 0, 0);
    plan_ahb(0, REG_ID | 12'h3, 0, 0);
    plan_ahb(0, REG_STATUS, 0, 0);
    plan_ahb(1, REG_DATA0, 32'hA5A5_5A5A, 0);
    plan_ahb(1, REG_DATA1, 32'hFFFF_F123, 0);
    plan_set(SET_DATA_KNOWN, 1);
    plan_ahb(0, REG_DATA0, 0, 0, 32'hFFFF_FFFF, 32'hA5A5_5A5A);
    plan_ahb(0, REG_DATA1 | 12'h2, 0, 0, 32'hFFFF_FFFF, 32'h0000_0123);
    plan_ahb(0, REG_PUSH, 0, 0);
    plan_ahb(0, REG_IRQ_CLEAR, 0, 0);
    plan_ahb(1, REG_ID, 32'h1, 1);
    plan_ahb(1, REG_STATUS, 32'h1, 1);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      plan_ahb(1, REG_COUNTERS + 12'(4 * i), 32'h1, 1);
    end
    plan_ahb(0, 12'h018, 0, 1);
    plan_ahb(1, 12'h01C, 32'h0, 1);
    plan_ahb(0, 12'h040, 0, 1);
    plan_ahb(1, 12'h400, 32'h0, 1);
    plan_ahb(0, 12'h420, 0, 1);
    plan_ahb(0, 12'hFFC, 0, 1);
    for (int t = 5; t < 8; t++) begin
      plan_ahb(1, REG_PUSH, push_command(3'(t), 10'd0, 0), 1, '0, '0, "push with table code 5 to 7");
    end
    plan(S_COUNTERS);

    // Back-to-back transfers, with another slave's wait states in between
    for (int i = 0; i < 12; i++) begin
      plan_set(SET_FOREIGN, 2);
      plan_post(1, REG_DATA0, $urandom());
      plan_post(0, REG_DATA0, 0);
      plan_post(0, REG_COUNTERS + 12'(4 * (i % 8)), 0);
      plan_post(1, REG_DATA1, $urandom());
      plan_post(0, REG_DATA1, 0);
      plan_post(0, 12'h044, 0);
      plan_post(0, REG_ID, 0);
    end
    plan(S_WAIT_POSTED, 2);
    plan_set(SET_FOREIGN, 0);

    // Fill the queue behind a withheld grant, then one entry too many
    plan_set(SET_HOLD, 1);
    plan_update(TABLE_LOCAL, 0, action_word(1, 2'd0, 21'h000200));
    plan(S_WAIT, 30);
    for (int i = 0; i < 8; i++) begin
      plan_push(TABLE_LOCAL, 10'(i % 2), action_word(1, 2'(i % 2), 21'(16'h0300 + i)), 0, "push with the queue not full");
    end
    plan(S_WAIT, 40);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h3, 32'h1, "STATUS with the queue full");
    plan_push(TABLE_LOCAL, 0, action_word(1, 2'd1, 21'h00BAD0), 1, "push to a full queue");
    plan_set(SET_HOLD, 0);
    plan(S_SETTLE);
    plan(S_WAIT, 30);
    plan_ahb(0, REG_STATUS, 0, 0, 32'h3, 32'h2, "STATUS with the queue empty");

    // Counter reads while events occur
    plan_update(TABLE_LOCAL, 0, flipped_action(action_word(1, 2'd0, 21'h000400), 10, -1, -1), 1);
    plan(S_SETTLE);
    plan_set(SET_TRAFFIC, 100);
    for (int i = 0; i < 6; i++) begin
      plan_ahb(0, REG_COUNTERS + 12'(4 * CNT_LOCAL_CORR), 0, 0);
      plan_ahb(0, REG_COUNTERS + 12'(4 * CNT_UPDATES), 0, 0);
    end
    plan_set(SET_TRAFFIC, 0);
    plan_counters_settled();
  endfunction

  //--------------------------------------------------------------------------
  // Saturating counters
  //--------------------------------------------------------------------------

  // The run's lookups, in pool order from entry 1: a corrected local
  // cross-connect to a corrected member, a corrected wide cross-connect to
  // an uncorrectable member, an uncorrectable local word and an
  // uncorrectable wide word. The cross-connects have count 1, so every key
  // reads the same member.
  localparam int SATURATE_ENTRY = 110;
  localparam int SATURATE_MEMBER = 500;
  localparam logic [15:0] SATURATE_USID = 16'h7100;
  localparam logic [15:0] SATURATE_WIDE_USID = 16'hF700;
  localparam int FILL_CYCLES = 16383;
  localparam int HOLD_CYCLES = 8;

  function automatic string counter_name(int counter);
    string names [NUM_COUNTERS];
    names = '{"CNT_LOCAL_CORR", "CNT_LOCAL_UNCORR", "CNT_WIDE_CORR", "CNT_WIDE_UNCORR",
              "CNT_MEMBER_CORR", "CNT_MEMBER_UNCORR", "CNT_PROTOCOL", "CNT_UPDATES"};
    return names[counter];
  endfunction

  // A counter read that must return exactly this value
  function automatic void plan_count(int counter, int value, string note);
    plan_ahb(0, REG_COUNTERS + 12'(4 * counter), 0, 0, 32'hFFFF_FFFF, 32'(value),
             $sformatf("%s %s", counter_name(counter), note));
  endfunction

  function automatic logic [15:0] on_pipes(int entry, logic [3:0] pipes);
    logic [15:0] selection;
    selection = '0;
    for (int k = 0; k < 4; k++) begin
      if (pipes[k]) begin
        selection[4 * k +: 4] = 4'(entry);
      end
    end
    return selection;
  endfunction

  // Blocks and ranges, which the core reset clears
  function automatic void plan_saturate_ranges();
    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_B));
    plan_update(TABLE_RANGE, 0, range_word(1, 0, SATURATE_ENTRY, SATURATE_USID, SATURATE_USID + 16'd1));
    plan_update(TABLE_RANGE, 1, range_word(1, 1, SATURATE_ENTRY, SATURATE_WIDE_USID, SATURATE_WIDE_USID));
    plan(S_SETTLE);
  endfunction

  function automatic void plan_saturate_tables();
    plan_update(TABLE_MEMBER, SATURATE_MEMBER, flipped_member(member_value(SATURATE_MEMBER), 13, -1), 1);
    plan_update(TABLE_MEMBER, SATURATE_MEMBER + 1, flipped_member(member_value(SATURATE_MEMBER + 1), 4, 22), 1);
    plan_update(TABLE_LOCAL, SATURATE_ENTRY,
                flipped_action(action_word(1, 2'd2, xconnect_param(1, SATURATE_MEMBER)), 9, -1, -1), 1);
    plan_update(TABLE_LOCAL, SATURATE_ENTRY + 1, flipped_action(action_word(1, 2'd0, 21'h007111), 3, 20, -1), 1);
    plan_update(TABLE_WIDE, SATURATE_ENTRY,
                flipped_action(action_word(1, 2'd2, xconnect_param(1, SATURATE_MEMBER + 1)), 27, -1, -1), 1);
    plan_update(TABLE_WIDE, SATURATE_ENTRY + 1, flipped_action(action_word(1, 2'd1, 21'h00F711), 0, 33, -1), 1);
    plan_saturate_ranges();
    plan_call(CALL_POOL_CLEAR);
    plan_pool(0, BLOCK_A, SATURATE_USID);
    plan_pool(1, BLOCK_B, SATURATE_WIDE_USID, 16'h0000);
    plan_pool(0, BLOCK_A, SATURATE_USID + 16'd1);
    plan_pool(1, BLOCK_B, SATURATE_WIDE_USID, 16'h0001);
  endfunction

  // All four pipes bring the counters to 65,532, the pipes in short_pipes
  // add one event each, and those in cross_pipes then pass the limit in one
  // cycle. The counters are read before and after that cycle, and again
  // after more events.
  function automatic void plan_saturate_pass(int entry, int counters [$], logic [3:0] short_pipes, logic [3:0] cross_pipes);
    int count;
    plan_stream(on_pipes(entry, 4'b1111), FILL_CYCLES);
    count = 4 * FILL_CYCLES;
    if (short_pipes != 0) begin
      plan_stream(on_pipes(entry, short_pipes), 1);
      count += $countones(short_pipes);
    end
    plan(S_WAIT, 40);
    foreach (counters[i]) begin
      plan_count(counters[i], count, "short of the limit");
    end

    plan_stream(on_pipes(entry, cross_pipes), 1);
    plan(S_WAIT, 40);
    foreach (counters[i]) begin
      plan_count(counters[i], COUNTER_MAX, $sformatf("after %0d + %0d events", count, $countones(cross_pipes)));
    end

    plan_stream(on_pipes(entry, 4'b1111), HOLD_CYCLES);
    plan(S_WAIT, 40);
    foreach (counters[i]) begin
      plan_count(counters[i], COUNTER_MAX, "after more events at the limit");
    end
  endfunction

  function automatic void plan_saturate();
    plan_saturate_tables();

    // The limit is passed as 65,533 + 4, 65,534 + 2, 65,535 + 1 and 65,532 + 4
    plan_saturate_pass(1, '{CNT_LOCAL_CORR, CNT_MEMBER_CORR}, 4'b0001, 4'b1111);
    plan_saturate_pass(2, '{CNT_WIDE_CORR, CNT_MEMBER_UNCORR}, 4'b0011, 4'b1100);
    plan_saturate_pass(3, '{CNT_LOCAL_UNCORR}, 4'b0111, 4'b1000);
    plan_saturate_pass(4, '{CNT_WIDE_UNCORR}, 4'b0000, 4'b1111);

    // Every pipe on a different lookup, with all six read meanwhile
    for (int i = 0; i < CNT_PROTOCOL; i++) begin
      plan_post(0, REG_COUNTERS + 12'(4 * i), 0);
    end
    plan_stream(16'h4321, 200);
    plan(S_WAIT_POSTED, 0);
    plan(S_WAIT, 40);
    for (int i = 0; i < CNT_PROTOCOL; i++) begin
      plan_count(i, COUNTER_MAX, "with events in all six");
    end

    // The core reset clears them, and they count from zero again
    plan(S_CORE_FALL);
    plan(S_DELAY_NS, 40);
    plan(S_CORE_RISE);
    plan(S_WAIT, 60);
    for (int i = 0; i < CNT_PROTOCOL; i++) begin
      plan_count(i, 0, "after the core reset");
    end
    plan_saturate_ranges();
    plan_stream(16'h4321, 3);
    plan(S_WAIT, 40);
    for (int i = 0; i < CNT_PROTOCOL; i++) begin
      plan_count(i, 3, "three lookups after the core reset");
    end
    plan(S_COUNTERS);
  endfunction

  //--------------------------------------------------------------------------
  // Vectors from the generator
  //--------------------------------------------------------------------------

  logic [271:0] crc_cases [0:15];
  logic [135:0] action_cases [0:23];
  logic [135:0] member_cases [0:23];
  logic [223:0] crc_targets [0:1023];
  int           crc_target_count;

  function automatic void check_vectors();
    logic [187:0] key;
    logic [31:0] crc;
    logic [31:0] data;
    logic [1:0] status;
    for (int i = 0; i < 16; i++) begin
      crc_cases[i] = '1;
    end
    for (int i = 0; i < 24; i++) begin
      action_cases[i] = '1;
      member_cases[i] = '1;
    end
    $readmemh("tests/cases/crc32.hex", crc_cases);
    $readmemh("tests/cases/secded_action.hex", action_cases);
    $readmemh("tests/cases/secded_member.hex", member_cases);
    for (int i = 0; i < 1024; i++) begin
      crc_targets[i] = '1;
    end
    $readmemh("tests/cases/crc_targets.hex", crc_targets);
    crc_target_count = 0;
    while (crc_target_count < 1024 && crc_targets[crc_target_count][223:220] == 4'h0) begin
      crc_target_count++;
    end
    if (crc_target_count < 64) begin
      fail($sformatf("only %0d keys read from crc_targets.hex", crc_target_count));
    end
    for (int i = 0; i < crc_target_count; i++) begin
      if (crc32_key(crc_targets[i][219:32]) !== crc_targets[i][31:0]) begin
        fail($sformatf("model CRC of target key %0d: %h, file %h", i, crc32_key(crc_targets[i][219:32]),
                       crc_targets[i][31:0]));
      end
    end
    for (int i = 0; i < 16; i++) begin
      key = crc_cases[i][267:80];
      crc = crc_cases[i][79:48];
      if (crc_cases[i][271:268] !== 4'h0 || crc32_key(key) !== crc) begin
        fail($sformatf("model CRC of vector %0d: %h, file %h", i, crc32_key(key), crc));
      end
      if (member_index(crc, crc_cases[i][42:32], crc_cases[i][25:16]) !== crc_cases[i][9:0]) begin
        fail($sformatf("model member index of vector %0d", i));
      end
    end
    for (int i = 0; i < 24; i++) begin
      if (action_cases[i][7:0] == 0 && 64'(encode_action(action_cases[i][130:104])) !== action_cases[i][103:40]) begin
        fail($sformatf("model action encoding of vector %0d", i));
      end
      secded_decode(action_cases[i][103:40], ACTION_CODE_BITS, data, status);
      if (action_cases[i][135:131] !== '0 || data !== action_cases[i][39:8] || 8'(status) !== action_cases[i][7:0]) begin
        fail($sformatf("model action decoding of vector %0d", i));
      end
      if (member_cases[i][7:0] == 0 && 64'(encode_member(member_cases[i][129:104])) !== member_cases[i][103:40]) begin
        fail($sformatf("model member encoding of vector %0d", i));
      end
      secded_decode(member_cases[i][103:40], MEMBER_CODE_BITS, data, status);
      if (member_cases[i][135:130] !== '0 || data !== member_cases[i][39:8] || 8'(status) !== member_cases[i][7:0]) begin
        fail($sformatf("model member decoding of vector %0d", i));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    errors = 0;
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new(NUM_RANGES);
    check_vectors();
    check_results = 1;

    plan(S_POWER_UP);
    case (test_name)
      "workload": plan_workload();
      "actions": plan_actions();
      "updates": plan_updates();
      "slots": plan_slots();
      "errors": plan_errors();
      "core_reset": plan_core_reset();
      "ahb_reset": plan_ahb_reset();
      "ahb": plan_ahb_registers();
      "ranges": plan_ranges_run();
      "saturate": plan_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    plan_set(SET_TRAFFIC, 0);
    plan(S_WAIT, 40);
    plan(S_AHB_SETTLE);
    execute();

    if (scan_en_edges < SCAN_EN_HOLD) begin
      fail($sformatf("scan_en changed %0d core cycles before the end of the run", scan_en_edges));
    end
    if (fallbacks > 0) begin
      $display("note: %0d headers fell back to a plain miss", fallbacks);
    end
    $display("%s: %0d core cycles, %0d updates, %0d spurious grants, %0d protocol drops",
             test_name, cycle, updates_applied, spurious_grants, protocol_drops);
    $display("lookups: %0d miss, %0d shift, %0d decap, %0d xconnect, %0d error",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4]);
    $display("core-domain accesses served after %0d to %0d wait states; requests at least %0d cycles apart",
             wait_min, wait_max, spacing_min);
    if (spacing_misses > 0) begin
      $display("note: %0d requests came later than 16 cycles after the previous one at the full update rate", spacing_misses);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
