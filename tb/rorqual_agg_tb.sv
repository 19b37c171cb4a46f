// Rorqual-AGG top-level testbench

module rorqual_agg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [7:0] ADDR_SEED = 8'h00;
  localparam logic [7:0] ADDR_PROBE_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ROWS = 8'h0C;
  localparam logic [7:0] ADDR_INSERTS = 8'h10;
  localparam logic [7:0] ADDR_MERGES = 8'h14;
  localparam logic [7:0] ADDR_RETRIES = 8'h18;
  localparam logic [7:0] ADDR_SPILLS = 8'h1C;
  localparam logic [7:0] ADDR_GROUPS = 8'h20;

  localparam logic [31:0] SEED_RESET = 32'h9E3779B9;
  localparam int LIMIT_RESET = 8;
  localparam logic [31:0] STATUS_BATCH = 32'h2;
  localparam logic [31:0] STATUS_CLOSING = 32'h4;

  // clk_reg is 0.34% slow and starts off the core grid, so the two clocks drift through every phase
  localparam real REG_HALF_PERIOD = 5.017;
  localparam real REG_START = 0.37;
  localparam real REG_SKEW = 1.0;

  // watchdog limits in ns
  localparam real PROGRESS_LIMIT = 5000.0;
  localparam real RUN_LIMIT = 200000.0;
  localparam int REG_TIMEOUT = 150;
  localparam int WAIT_TIMEOUT = 50000;

  // a batch without rows offers its last beat within this many core cycles
  localparam int EMPTY_BATCH_CYCLES = 64;
  // A hot slot at one row per cycle keeps one key in every lane at 8,000 rows per kcycle; 600 beats
  // let a bank at three rows in four cycles fall to about 6,700 (hot_slot_banks in test_hot_key)
  localparam int HOT_SLOT_BEATS = 600;
  localparam int HOT_SLOT_RATE = 7800;
  // batches of few keys with most of them on one slice (crowded_slice_sets in test_hot_key)
  localparam int CROWDED_SLICE_BEATS = 1000;
  localparam int CROWDED_SLICE_RATE = 4000;
  // core cycles that s_axis_tready stays low before ROWS is read with the input held back
  localparam int INPUT_HELD_CYCLES = 500;

  localparam string CASE_BEATS = "tests/cases/model_case.beats.hex";
  localparam string CASE_TOTALS = "tests/cases/model_case.totals.hex";
  localparam int CASE_BEATS_MAX = 16384;
  localparam int CASE_KEYS_MAX = 65536;

  typedef struct packed {
    logic last;
    logic [7:0] mask;
    logic [511:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] key;
    logic [31:0] value;
  } row_t;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rorqual_agg dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  real core_period = 1.0;
  bit failed = 1'b0;
  bit checking = 1'b0;
  longint unsigned cycle = 0;
  realtime last_progress = 0.0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  // stream drivers
  beat_t input_queue[$];
  int unsigned input_idle_percent = 0;
  bit input_flush = 1'b0;
  bit input_wait_ready = 1'b0;
  int unsigned output_ready_percent = 100;
  bit output_hold = 1'b0;

  // core reset tracking
  bit core_clearing = 1'b1;
  bit core_reset_seen = 1'b0;
  realtime core_reset_fall_time = 0.0;
  realtime core_ready_time = 0.0;
  realtime core_release_time = 0.0;
  int unsigned core_resets = 0;

  // input stream tracking
  bit input_stalled = 1'b0;
  beat_t input_held = '0;

  // output stream tracking
  bit output_stalled = 1'b0;
  logic [290:0] output_held = '0;
  longint unsigned output_records = 0;

  // register port tracking
  bit reg_ack_previous = 1'b0;
  logic [31:0] reg_rdata_previous = 'x;
  bit reset_recent = 1'b0;
  bit reset_recent_previous = 1'b0;
  realtime reg_request_time = 0.0;
  realtime reg_ack_time = 0.0;

  // register model
  logic [31:0] seed_model = SEED_RESET;
  int limit_model = LIMIT_RESET;
  bit config_known = 1'b1;

  // counter model since the last clear
  logic [31:0] model_rows = '0;
  logic [31:0] model_groups = '0;
  logic [31:0] model_spills = '0;
  longint model_table_rows_min = 0;
  longint model_table_rows_max = 0;
  longint model_retries_min = 0;
  longint model_retries_max = 0;

  // current batch
  logic [31:0] expect_count [bit [31:0]];
  logic [63:0] expect_sum [bit [31:0]];
  int unsigned expect_rows [bit [31:0]];
  logic [31:0] seen_count [bit [31:0]];
  logic [63:0] seen_sum [bit [31:0]];
  bit seen_group [bit [31:0]];
  bit seen_spill [bit [31:0]];
  bit batch_open = 1'b0;
  bit batch_closing = 1'b0;
  int unsigned batch_beats = 0;
  int unsigned batch_rows = 0;
  int unsigned batch_merged = 0;
  int unsigned batch_groups = 0;
  int unsigned batch_spills = 0;
  int unsigned batch_output_beats = 0;
  longint unsigned batch_first_cycle = 0;
  longint unsigned batch_last_cycle = 0;
  longint unsigned batch_offer_cycle = 0;
  logic [31:0] batch_seed = SEED_RESET;
  int batch_limit = LIMIT_RESET;
  bit batch_config_known = 1'b1;

  // closed batches
  int unsigned batches_done = 0;
  int unsigned last_rows = 0;
  int unsigned last_groups = 0;
  int unsigned last_spills = 0;
  int unsigned last_rate = 0;
  bit last_exact = 1'b0;
  longint last_retries_min = 0;
  longint last_retries_max = 0;
  longint last_table_rows_min = 0;
  longint unsigned total_spills = 0;

  // table occupancy by home slot, used while a batch is closed
  int unsigned home_keys [8192] = '{default: 0};

  // flags for forked processes
  bit background_stop = 1'b0;

  // test data
  row_t work_rows[$];
  logic [31:0] work_keys[$];
  bit key_taken [bit [31:0]];

  // Reporting

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  // Random numbers

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = random32();
    end
    return data;
  endfunction

  // Slot index hash

  function automatic logic [12:0] slot_index(logic [31:0] key, logic [31:0] seed);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    a = key ^ seed;
    b = a + (a << 16);
    c = b ^ (b >> 17);
    d = c + (c << 11);
    return d[31:19] ^ d[12:0];
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(REG_START);
    forever begin
      #(REG_HALF_PERIOD);
      clk_reg = ~clk_reg;
    end
  end

  // Core reset events

  always @(negedge rst_core_n) begin
    core_reset_fall_time = $realtime;
    core_reset_seen = 1'b1;
    core_clearing = 1'b1;
    core_resets++;
    last_progress = $realtime;
    drop_batch();
    seed_model = SEED_RESET;
    limit_model = LIMIT_RESET;
    config_known = 1'b1;
    clear_counter_model();
  end

  // Stream monitors and drivers

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (checking) begin
      check_core_reset_outputs();
      check_input_edge();
      check_output_edge();
    end
    core_reset_seen = 1'b0;
    drive_input();
    m_axis_tready <= !output_hold && (random_below(100) < output_ready_percent);
  end

  task automatic check_core_reset_outputs();
    if (!rst_core_n || core_clearing) begin
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high during core reset or clear");
      end
      if (s_axis_tready && rst_core_n) begin
        core_clearing = 1'b0;
        core_ready_time = $realtime;
        last_progress = $realtime;
      end
      else if (s_axis_tready) begin
        fail("s_axis_tready high while rst_core_n is low");
      end
    end
  endtask

  task automatic check_input_edge();
    beat_t beat;
    beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    if (input_stalled && rst_core_n && !core_clearing && (!s_axis_tvalid || beat != input_held)) begin
      fail("input beat withdrawn or changed before it was taken");
    end
    input_stalled = s_axis_tvalid && !s_axis_tready;
    input_held = beat;
    if (batch_closing && s_axis_tready) begin
      fail("s_axis_tready high after the tlast beat was taken and before the batch's output ended");
    end
    if (s_axis_tvalid && s_axis_tready) begin
      take_beat({s_axis_tlast, s_axis_tuser, s_axis_tdata});
    end
  endtask

  task automatic check_output_edge();
    logic [290:0] beat;
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
    if (output_stalled && !core_reset_seen) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end
      else if (beat != output_held) begin
        fail("output beat changed while m_axis_tready was low");
      end
    end
    output_stalled = m_axis_tvalid && !m_axis_tready;
    output_held = beat;
    if (m_axis_tvalid && m_axis_tlast && batch_closing && batch_offer_cycle == 0) begin
      batch_offer_cycle = cycle;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      take_output();
    end
  endtask

  task automatic drive_input();
    beat_t beat;
    if (input_flush) begin
      input_queue.delete();
      input_flush = 1'b0;
      s_axis_tvalid <= 1'b0;
    end
    else if (!s_axis_tvalid || s_axis_tready) begin
      if (input_queue.size() > 0 && (!input_wait_ready || s_axis_tready) && random_below(100) >= input_idle_percent) begin
        beat = input_queue.pop_front();
        input_wait_ready = 1'b0;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat.data;
        s_axis_tuser <= beat.mask;
        s_axis_tlast <= beat.last;
      end
      else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= random_data();
        s_axis_tuser <= random32()[7:0];
        s_axis_tlast <= random32()[0];
      end
    end
  endtask

  // Register port monitor

  always @(posedge clk_reg) begin
    if (checking) begin
      if (reg_ack) begin
        if (!rst_reg_n) begin
          fail("reg_ack high during register reset");
        end
        if (!reg_req) begin
          fail("reg_ack without a request");
        end
        if (reg_ack_previous) begin
          fail("reg_ack high for more than one clk_reg cycle");
        end
        if (core_clearing) begin
          fail("reg_ack between a core reset and the end of its clear");
        end
        last_progress = $realtime;
      end

      // check that read data holds between acknowledges
      // A reset in the acknowledge cycle or the one before hides reg_ack but not its data.
      if (!rst_reg_n || !rst_core_n) begin
        reset_recent = 1'b1;
      end
      if (reg_rdata !== reg_rdata_previous && !$isunknown(reg_rdata_previous) && !reg_ack &&
          !reset_recent && !reset_recent_previous) begin
        fail($sformatf("reg_rdata changed from %08x to %08x without reg_ack", reg_rdata_previous, reg_rdata));
      end
    end
    reg_ack_previous = reg_ack;
    reg_rdata_previous = reg_rdata;
    reset_recent_previous = reset_recent || !rst_reg_n || !rst_core_n;
    reset_recent = 1'b0;
  end

  always @(negedge rst_reg_n or negedge rst_core_n) begin
    reset_recent = 1'b1;
  end

  always @(negedge rst_reg_n) begin
    reg_ack_previous = 1'b0;
  end

  // Watchdog

  initial begin
    forever begin
      #1000.0;
      if ($realtime - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0.0f ns", $realtime - last_progress));
      end
      if ($realtime > RUN_LIMIT) begin
        fail("watchdog: run time limit reached");
      end
    end
  end

  // Scoreboard

  function automatic void clear_counter_model();
    model_rows = '0;
    model_groups = '0;
    model_spills = '0;
    model_table_rows_min = 0;
    model_table_rows_max = 0;
    model_retries_min = 0;
    model_retries_max = 0;
  endfunction

  function automatic void clear_batch();
    expect_count.delete();
    expect_sum.delete();
    expect_rows.delete();
    seen_count.delete();
    seen_sum.delete();
    seen_group.delete();
    seen_spill.delete();
    batch_open = 1'b0;
    batch_closing = 1'b0;
    batch_offer_cycle = 0;
    batch_beats = 0;
    batch_rows = 0;
    batch_merged = 0;
    batch_groups = 0;
    batch_spills = 0;
    batch_output_beats = 0;
  endfunction

  function automatic void drop_batch();
    if (batch_open) begin
      note($sformatf("core reset drops batch %0d after %0d beats", batches_done, batch_beats));
    end
    clear_batch();
    output_stalled = 1'b0;
  endfunction

  function automatic void take_beat(beat_t beat);
    logic [31:0] key;
    logic [31:0] value;
    bit leader;
    if (batch_closing) begin
      fail("input beat taken after the batch's tlast beat and before its output ended");
    end
    if (!batch_open) begin
      batch_open = 1'b1;
      batch_first_cycle = cycle;
      batch_seed = seed_model;
      batch_limit = limit_model;
      batch_config_known = config_known;
    end
    batch_beats++;
    last_progress = $realtime;

    // add every row to its key
    for (int lane = 0; lane < 8; lane++) begin
      if (beat.mask[lane]) begin
        key = beat.data[64*lane +: 32];
        value = beat.data[64*lane+32 +: 32];
        if (!expect_count.exists(key)) begin
          expect_count[key] = '0;
          expect_sum[key] = '0;
          expect_rows[key] = 0;
        end
        expect_count[key] = expect_count[key] + 1;
        expect_sum[key] = expect_sum[key] + {{32{value[31]}}, value};
        batch_rows++;
      end
    end

    // combine equal keys of the beat into rows
    for (int lane = 0; lane < 8; lane++) begin
      key = beat.data[64*lane +: 32];
      leader = beat.mask[lane];
      for (int other = 0; other < lane; other++) begin
        if (beat.mask[other] && beat.data[64*other +: 32] == key) begin
          leader = 1'b0;
        end
      end
      if (leader) begin
        expect_rows[key] = expect_rows[key] + 1;
        batch_merged++;
      end
    end

    if (beat.last) begin
      batch_closing = 1'b1;
      batch_last_cycle = cycle;
    end
  endfunction

  function automatic void take_output();
    logic [15:0] keep;
    logic [127:0] record;
    logic [31:0] key;
    logic [31:0] count;
    logic [63:0] sum;
    batch_output_beats++;

    // check record framing
    for (int r = 0; r < 2; r++) begin
      keep = m_axis_tkeep[16*r +: 16];
      if (keep != 16'h0000 && keep != 16'hFFFF) begin
        fail($sformatf("m_axis_tkeep record %0d is %04x, neither all ones nor all zeros", r, keep));
      end
    end
    if (m_axis_tkeep[31:16] == 16'hFFFF && m_axis_tkeep[15:0] == 16'h0000) begin
      fail("record 1 present without record 0");
    end

    // account each record
    for (int r = 0; r < 2; r++) begin
      if (m_axis_tkeep[16*r +: 16] == 16'hFFFF) begin
        record = m_axis_tdata[128*r +: 128];
        key = record[31:0];
        count = record[63:32];
        sum = record[127:64];
        last_progress = $realtime;
        output_records++;
        if (!expect_count.exists(key)) begin
          fail($sformatf("record for key %08x, which has no row in the batch", key));
          return;
        end
        if (m_axis_tuser[r]) begin
          if (count < 1 || count > 8 || $signed(sum) < -longint'(count) * 64'sh8000_0000 || $signed(sum) > longint'(count) * 64'sh7FFF_FFFF) begin
            fail($sformatf("spilled record of key %08x has count %0d and sum %016x, which no row can have", key, count, sum));
          end
          if (seen_count.exists(key) && longint'(seen_count[key]) + count > longint'(expect_count[key])) begin
            fail($sformatf("records of key %08x count more rows than were taken", key));
          end
          seen_spill[key] = 1'b1;
          batch_spills++;
        end
        else begin
          if (seen_group.exists(key)) begin
            fail($sformatf("second group for key %08x in one batch", key));
          end
          if (count == 0) begin
            fail($sformatf("group of key %08x with a zero count", key));
          end
          seen_group[key] = 1'b1;
          batch_groups++;
        end
        if (!seen_count.exists(key)) begin
          seen_count[key] = '0;
          seen_sum[key] = '0;
        end
        seen_count[key] = seen_count[key] + count;
        seen_sum[key] = seen_sum[key] + sum;
      end
    end

    if (m_axis_tlast) begin
      last_progress = $realtime;
      if (!batch_closing) begin
        fail("m_axis_tlast before the batch's tlast beat was taken");
      end
      close_batch();
    end
  endfunction

  function automatic void close_batch();
    int unsigned rate;
    int unsigned mismatches = 0;

    // compare totals of every key
    foreach (expect_count[key]) begin
      if (!seen_count.exists(key)) begin
        if (mismatches < 4) begin
          $display("  key %08x: %0d rows but no record", key, expect_count[key]);
        end
        mismatches++;
      end
      else if (seen_count[key] != expect_count[key] || seen_sum[key] != expect_sum[key]) begin
        if (mismatches < 4) begin
          $display("  key %08x: count %0d sum %016x, expected count %0d sum %016x",
                   key, seen_count[key], seen_sum[key], expect_count[key], expect_sum[key]);
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("batch %0d: %0d of %0d keys have wrong totals", batches_done, mismatches, expect_count.size()));
    end
    foreach (seen_spill[key]) begin
      if (seen_group.exists(key)) begin
        fail($sformatf("key %08x has a group and spilled rows, so a row spilled past its own key", key));
      end
    end
    if (batch_beats == 1 && batch_rows == 0 && batch_output_beats != 1) begin
      fail($sformatf("empty batch gave %0d output beats instead of one", batch_output_beats));
    end
    if (batch_rows == 0 && batch_offer_cycle - batch_last_cycle > EMPTY_BATCH_CYCLES) begin
      fail($sformatf("batch %0d without rows offered its last beat %0d cycles after its tlast beat (limit %0d)",
                     batches_done, batch_offer_cycle - batch_last_cycle, EMPTY_BATCH_CYCLES));
    end

    analyse_batch();

    // update the counter model
    model_rows = model_rows + batch_rows;
    model_table_rows_min = model_table_rows_min + last_table_rows_min;
    model_table_rows_max = model_table_rows_max + batch_merged;
    model_groups = model_groups + batch_groups;
    model_spills = model_spills + batch_spills;
    model_retries_min = model_retries_min + last_retries_min;
    model_retries_max = model_retries_max + last_retries_max;
    total_spills = total_spills + batch_spills;

    rate = batch_rows * 1000 / int'(batch_last_cycle - batch_first_cycle + 1);
    note($sformatf("batch %0d: %0d beats, %0d rows, %0d keys, %0d groups, %0d spilled rows, %0d rows_per_kcycle",
                   batches_done, batch_beats, batch_rows, expect_count.size(), batch_groups, batch_spills, rate));
    last_rows = batch_rows;
    last_groups = batch_groups;
    last_spills = batch_spills;
    last_rate = rate;
    batches_done++;
    clear_batch();
  endfunction

  // A spilled key needs at least a limit's worth of other keys with homes that near. Keys that share one
  // home, a limit or more from every other home, fill their slots alike in any order: the first keys to
  // arrive take the limit's worth of slots and every row of the others spills. Rows of one key combine
  // only across beats, so groups are exact for such clusters, and spills and retries too when no key
  // occurs in more than one beat.
  function automatic void analyse_batch();
    int limit;
    logic [12:0] home;
    logic [12:0] slot;
    int neighbours;
    int first;
    int previous;
    bit isolated;
    bit single_beat;
    longint placed;
    longint keys;
    longint least_groups;
    longint least_spills;
    longint least_retries;
    longint crowding;
    limit = batch_limit;
    last_exact = 1'b0;

    // bound the rows reaching the table
    single_beat = 1'b1;
    last_table_rows_min = 0;
    foreach (expect_count[key]) begin
      last_table_rows_min += (longint'(expect_count[key]) + 7) / 8;
      if (expect_rows[key] > 1) begin
        single_beat = 1'b0;
      end
    end
    if (single_beat) begin
      last_table_rows_min = batch_merged;
    end

    if (!batch_config_known) begin
      last_retries_min = 0;
      last_retries_max = longint'(batch_merged) * 15;
      return;
    end

    // count keys at each home
    foreach (expect_count[key]) begin
      home = slot_index(key, batch_seed);
      home_keys[home] = home_keys[home] + 1;
    end

    // check spilled keys are crowded
    foreach (seen_spill[key]) begin
      home = slot_index(key, batch_seed);
      neighbours = -1;
      for (int offset = 1 - limit; offset < limit; offset++) begin
        slot = {home[12:10], home[9:0] + 10'(offset)};
        neighbours += home_keys[slot];
      end
      if (neighbours < limit) begin
        fail($sformatf("key %08x spilled with only %0d other keys within %0d slots of its home %0d (limit %0d)",
                       key, neighbours, limit - 1, home, limit));
      end
    end

    // predict isolated clusters
    isolated = 1'b1;
    crowding = 0;
    least_groups = 0;
    least_spills = 0;
    least_retries = 0;
    for (int slice = 0; slice < 8; slice++) begin
      first = -1;
      previous = -1;
      for (int position = 0; position < 1024; position++) begin
        slot = 13'(slice * 1024 + position);
        if (home_keys[slot] > 0) begin
          if (previous >= 0 && position - previous < limit) begin
            isolated = 1'b0;
          end
          if (first < 0) begin
            first = position;
          end
          previous = position;
          keys = home_keys[slot];
          placed = keys < limit ? keys : limit;
          crowding += keys - 1;
          least_groups += placed;
          least_spills += keys - placed;
          least_retries += placed * (placed - 1) / 2 + (keys - placed) * (limit - 1);
        end
      end
      if (first >= 0 && first != previous && first + 1024 - previous < limit) begin
        isolated = 1'b0;
      end
    end

    last_retries_max = longint'(batch_merged) * (limit - 1);
    if (isolated) begin
      last_exact = 1'b1;
      if (batch_groups != least_groups) begin
        fail($sformatf("batch %0d: %0d groups, the table allows exactly %0d", batches_done, batch_groups, least_groups));
      end
      if (single_beat ? batch_spills != least_spills : batch_spills < least_spills) begin
        fail($sformatf("batch %0d: %0d spilled rows, the table allows %s%0d", batches_done, batch_spills,
                       single_beat ? "exactly " : "at least ", least_spills));
      end
      last_retries_min = least_retries;
      if (single_beat) begin
        last_retries_max = least_retries;
      end
    end
    else begin
      last_retries_min = limit > 1 ? crowding : 0;
    end

    // clear the occupancy
    foreach (expect_count[key]) begin
      home = slot_index(key, batch_seed);
      home_keys[home] = 0;
    end
  endfunction

  // Batch building

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.data = random_data();
    beat.mask = '0;
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic beat_t set_lane(beat_t beat, int lane, logic [31:0] key, logic [31:0] value);
    beat_t result;
    result = beat;
    result.data[64*lane +: 32] = key;
    result.data[64*lane+32 +: 32] = value;
    result.mask[lane] = 1'b1;
    return result;
  endfunction

  // Pack work_rows into beats, eight lanes a beat or lanes drawn at random
  function automatic void queue_rows(bit random_masks, bit end_batch);
    beat_t beat;
    int index;
    logic [7:0] lanes;
    index = 0;
    while (index < work_rows.size()) begin
      beat = idle_beat();
      if (random_masks) begin
        lanes = random32()[7:0] & random32()[7:0] | random32()[7:0];
        if (random_below(20) == 0) begin
          lanes = '0;
        end
      end
      else begin
        lanes = 8'hFF;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[lane] && index < work_rows.size()) begin
          beat = set_lane(beat, lane, work_rows[index].key, work_rows[index].value);
          index++;
        end
      end
      beat.last = end_batch && index == work_rows.size();
      input_queue.push_back(beat);
    end
    if (end_batch && work_rows.size() == 0) begin
      beat = idle_beat();
      beat.last = 1'b1;
      input_queue.push_back(beat);
    end
  endfunction

  // Put each row of work_rows in one beat, copied into one to eight lanes with values of their own
  function automatic void queue_lane_groups();
    beat_t beat;
    int lane;
    int lanes;
    beat = idle_beat();
    lane = 0;
    foreach (work_rows[index]) begin
      lanes = 1 + random_below(8);
      if (lane + lanes > 8) begin
        input_queue.push_back(beat);
        beat = idle_beat();
        lane = 0;
      end
      for (int copy = 0; copy < lanes; copy++) begin
        beat = set_lane(beat, lane, work_rows[index].key, random32());
        lane++;
      end
    end
    beat.last = 1'b1;
    input_queue.push_back(beat);
  endfunction

  function automatic void queue_empty_beat(bit last);
    beat_t beat;
    beat = idle_beat();
    beat.last = last;
    input_queue.push_back(beat);
  endfunction

  function automatic void shuffle_rows();
    row_t row;
    int other;
    for (int index = work_rows.size() - 1; index > 0; index--) begin
      other = random_below(index + 1);
      row = work_rows[index];
      work_rows[index] = work_rows[other];
      work_rows[other] = row;
    end
  endfunction

  // Draw distinct keys that no other part of the run uses
  function automatic void draw_keys(int count);
    logic [31:0] key;
    work_keys.delete();
    while (work_keys.size() < count) begin
      key = random32();
      if (!key_taken.exists(key)) begin
        key_taken[key] = 1'b1;
        work_keys.push_back(key);
      end
    end
  endfunction

  // Draw fresh keys whose homes all differ
  function automatic void draw_spread_keys(int count);
    logic [31:0] key;
    bit home_used [bit [12:0]];
    work_keys.delete();
    while (work_keys.size() < count) begin
      key = random32();
      if (!key_taken.exists(key) && !home_used.exists(slot_index(key, seed_model))) begin
        key_taken[key] = 1'b1;
        home_used[slot_index(key, seed_model)] = 1'b1;
        work_keys.push_back(key);
      end
    end
  endfunction

  // Find a fresh key whose slot index lies in a window
  function automatic logic [31:0] key_near(logic [12:0] index, int width, logic [31:0] seed);
    logic [31:0] key;
    logic [12:0] found;
    key = random32();
    forever begin
      key = key + 32'h9E37_79B1;
      found = slot_index(key, seed);
      if (found[12:10] == index[12:10] && 10'(found[9:0] - index[9:0]) < width && !key_taken.exists(key)) begin
        key_taken[key] = 1'b1;
        return key;
      end
    end
  endfunction

  // Find a fresh key at the reset seed whose home slot lies in one bank of one slice (slot mod 4) and
  // differs from the homes already used
  function automatic logic [31:0] key_in_bank(int slice, int bank, ref bit home_used [bit [12:0]]);
    logic [31:0] key;
    logic [12:0] found;
    key = random32();
    forever begin
      key = key + 32'h9E37_79B1;
      found = slot_index(key, SEED_RESET);
      if (int'(found[12:10]) == slice && int'(found[1:0]) == bank && !home_used.exists(found)
          && !key_taken.exists(key)) begin
        key_taken[key] = 1'b1;
        home_used[found] = 1'b1;
        return key;
      end
    end
  endfunction

  function automatic void draw_cluster(int count, logic [12:0] index, logic [31:0] seed);
    work_keys.delete();
    for (int number = 0; number < count; number++) begin
      work_keys.push_back(key_near(index, 1, seed));
    end
  endfunction

  // A cluster of keys at one home in each slice, homes 37 slots apart from one slice to the next
  function automatic void draw_slice_clusters(int count, int first_home);
    logic [31:0] keys[$];
    for (int slice = 0; slice < 8; slice++) begin
      draw_cluster(count, 13'(slice * 1024 + first_home + 37 * slice), SEED_RESET);
      keys = {keys, work_keys};
    end
    work_keys = keys;
  endfunction

  // Rows of work_keys, each key once per round
  function automatic void rows_of_keys(int rounds);
    row_t row;
    work_rows.delete();
    for (int round = 0; round < rounds; round++) begin
      foreach (work_keys[index]) begin
        row.key = work_keys[index];
        row.value = random32();
        work_rows.push_back(row);
      end
    end
  endfunction

  // Rows drawn uniformly from work_keys
  function automatic void rows_from_pool(int count);
    row_t row;
    work_rows.delete();
    for (int number = 0; number < count; number++) begin
      row.key = work_keys[random_below(work_keys.size())];
      row.value = random32();
      work_rows.push_back(row);
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_batches(int unsigned target);
    int waited;
    waited = 0;
    while (batches_done < target) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_TIMEOUT) begin
        fail($sformatf("batch %0d did not end", batches_done));
      end
    end
  endtask

  task automatic run_batch();
    int unsigned target;
    target = batches_done + 1;
    wait_batches(target);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_clearing) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("s_axis_tready did not rise after the core reset");
      end
    end
  endtask

  // Wait until the stream is idle and the counters have settled
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (input_queue.size() > 0 || s_axis_tvalid || batch_open || core_clearing) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_TIMEOUT) begin
        fail("stream did not become idle");
      end
    end
    core_cycles(40);
  endtask

  // Step a reset edge off both clock grids, since a reset that meets a clock edge has no defined order
  task automatic step_off_edges();
    real core_half;
    real core_position;
    real reg_position;
    core_half = core_period / 2.0;
    forever begin
      core_position = $realtime - core_half * $floor($realtime / core_half);
      reg_position = $realtime - REG_START - REG_HALF_PERIOD * $floor(($realtime - REG_START) / REG_HALF_PERIOD);
      if (core_position > 0.05 && core_position < core_half - 0.05 && reg_position > 0.05 && reg_position < REG_HALF_PERIOD - 0.05) begin
        break;
      end
      #(0.07);
    end
  endtask

  // Core reset that falls between clock edges
  task automatic core_reset_now(real hold_cycles);
    step_off_edges();
    rst_core_n = 1'b0;
    #(0.02);
    if (s_axis_tready || m_axis_tvalid) begin
      fail("s_axis_tready or m_axis_tvalid did not fall at once with rst_core_n");
    end
    #(hold_cycles * core_period);
    step_off_edges();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Register port

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_time = $realtime;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of address %02x", write ? "write" : "read", address));
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_ack_time = $realtime;
    #(REG_SKEW);
    reg_req = 1'b0;
    reg_we = random32()[0];
    reg_addr = random32()[7:0];
    reg_wdata = random32();
  endtask

  function automatic void model_write(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_SEED: begin
        seed_model = data;
        config_known = 1'b1;
      end
      ADDR_PROBE_LIMIT: begin
        if (data >= 1 && data <= 16) begin
          limit_model = int'(data);
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
    model_write(address, data);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %02x reads %08x, expected %08x", what, address, data, expected));
    end
  endtask

  task automatic clear_counters();
    reg_write(ADDR_ROWS, random32());
    reg_write(ADDR_INSERTS, random32());
    reg_write(ADDR_MERGES, random32());
    reg_write(ADDR_RETRIES, random32());
    reg_write(ADDR_SPILLS, random32());
    reg_write(ADDR_GROUPS, random32());
    clear_counter_model();
  endtask

  // Compare every counter with the scoreboard, with the stream idle
  task automatic check_counters();
    logic [31:0] rows;
    logic [31:0] inserts;
    logic [31:0] merges;
    logic [31:0] retries;
    logic [31:0] spills;
    logic [31:0] groups;
    wait_quiet();
    reg_read(ADDR_ROWS, rows);
    reg_read(ADDR_INSERTS, inserts);
    reg_read(ADDR_MERGES, merges);
    reg_read(ADDR_RETRIES, retries);
    reg_read(ADDR_SPILLS, spills);
    reg_read(ADDR_GROUPS, groups);
    note($sformatf("counters ROWS %0d INSERTS %0d MERGES %0d RETRIES %0d SPILLS %0d GROUPS %0d",
                   rows, inserts, merges, retries, spills, groups));
    if (rows != model_rows) begin
      fail($sformatf("ROWS is %0d, %0d rows were taken", rows, model_rows));
    end
    if (groups != model_groups) begin
      fail($sformatf("GROUPS is %0d, %0d group records were sent", groups, model_groups));
    end
    if (spills != model_spills) begin
      fail($sformatf("SPILLS is %0d, %0d spilled records were sent", spills, model_spills));
    end
    if (inserts != model_groups) begin
      fail($sformatf("INSERTS is %0d, %0d group records were sent", inserts, model_groups));
    end
    if (longint'(inserts + merges + spills) < model_table_rows_min || longint'(inserts + merges + spills) > model_table_rows_max) begin
      fail($sformatf("INSERTS + MERGES + SPILLS is %0d, the rows that can reach the table number %0d to %0d",
                     inserts + merges + spills, model_table_rows_min, model_table_rows_max));
    end
    if (longint'(retries) < model_retries_min || longint'(retries) > model_retries_max) begin
      fail($sformatf("RETRIES is %0d, the batches allow %0d to %0d", retries, model_retries_min, model_retries_max));
    end
  endtask

  // Time from a request to its acknowledge, the longest of a few
  task automatic measure_reg_latency(bit write, output real latency);
    logic [31:0] data;
    latency = 0.0;
    for (int number = 0; number < 4; number++) begin
      if (write) begin
        reg_write(ADDR_SEED, seed_model);
      end
      else begin
        reg_read(ADDR_SEED, data);
      end
      if (reg_ack_time - reg_request_time > latency) begin
        latency = reg_ack_time - reg_request_time;
      end
    end
    note($sformatf("register %s takes up to %0.1f ns", write ? "write" : "read", latency));
  endtask

  // Tests

  task automatic test_workload();
    int unsigned lowest;
    int sizes [3] = '{1, 8, 32};
    lowest = 32'hFFFF_FFFF;
    input_idle_percent = 0;
    output_ready_percent = 100;

    // measure batches of few keys
    foreach (sizes[number]) begin
      draw_keys(sizes[number]);
      rows_from_pool(2048);
      queue_rows(1'b0, 1'b1);
      run_batch();
      note($sformatf("workload %0d keys: %0d rows_per_kcycle", sizes[number], last_rate));
      if (last_rate < lowest) begin
        lowest = last_rate;
      end
    end

    // measure 60% table load
    draw_keys(4920);
    rows_of_keys(1);
    shuffle_rows();
    queue_rows(1'b0, 1'b1);
    run_batch();
    note($sformatf("workload 4920 keys (60%% load): %0d rows_per_kcycle", last_rate));
    if (last_rate < lowest) begin
      lowest = last_rate;
    end

    $display("FIGURE rows_per_kcycle %0d", lowest);
    check_counters();
  endtask

  task automatic test_duplicates();
    beat_t beat;
    logic [31:0] key;
    int first;
    int second;
    logic [31:0] extremes [6] = '{32'h8000_0000, 32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, 32'h8000_0001};
    input_idle_percent = 10;
    output_ready_percent = 90;

    // send equal keys in some lanes
    note("duplicates: equal keys in several lanes");
    draw_keys(6);
    for (int number = 0; number < 96; number++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, work_keys[random_below(6)], random32());
      end
      beat.last = number == 95;
      input_queue.push_back(beat);
    end
    run_batch();

    // send all lanes equal
    note("duplicates: all lanes equal");
    draw_keys(4);
    for (int number = 0; number < 48; number++) begin
      beat = idle_beat();
      key = work_keys[number % 4];
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, key, number < 24 ? extremes[number % 6] : random32());
      end
      beat.last = number == 47;
      input_queue.push_back(beat);
    end
    run_batch();

    // hide equal keys in masked lanes
    note("duplicates: masked lanes with equal keys");
    draw_keys(5);
    for (int number = 0; number < 80; number++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, work_keys[random_below(5)], random32() | 32'h1);
      end
      beat.mask = random32()[7:0];
      beat.last = number == 79;
      input_queue.push_back(beat);
    end
    run_batch();

    // use keys at the range ends
    note("duplicates: keys 0 and ffffffff, pairs at lanes 0 and 7");
    for (int number = 0; number < 40; number++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        key = lane == 0 || lane == 7 ? 32'h0000_0000 : lane == 3 || lane == 4 ? 32'hFFFF_FFFF : 32'h8000_0000 + 32'(lane % 2);
        beat = set_lane(beat, lane, key, extremes[random_below(6)]);
      end
      if (number % 5 == 4) begin
        beat.mask = 8'b1000_0001;
      end
      beat.last = number == 39;
      input_queue.push_back(beat);
    end
    run_batch();

    // Pair every two lanes of a beat, over seven rounds that cover each pair once, and give each pair keys
    // that differ in one bit. The bit is clear in the first lane of the pair in one beat and set in the next.
    note("duplicates: keys one bit apart in every pair of lanes");
    for (int round = 0; round < 7; round++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        beat = idle_beat();
        for (int pair = 0; pair < 4; pair++) begin
          first = pair == 0 ? 7 : (round + pair) % 7;
          second = pair == 0 ? round : (round + 7 - pair) % 7;
          key = random32();
          key[bit_index / 2] = bit_index % 2;
          beat = set_lane(beat, first, key, random32());
          beat = set_lane(beat, second, key ^ (32'h1 << (bit_index / 2)), random32());
        end
        beat.last = round == 6 && bit_index == 63;
        input_queue.push_back(beat);
      end
    end
    run_batch();

    // Crowd one slice so that rows wait in the lane queues, then send a key one bit away from a waiting key
    // in the same lane two beats later.
    note("duplicates: keys one bit apart in one lane queue");
    work_keys.delete();
    for (int lane = 0; lane < 8; lane++) begin
      work_keys.push_back(key_near(13'(2 * 1024), 1024, seed_model));
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, work_keys[lane], random32());
      end
      input_queue.push_back(beat);
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, key_near(13'(2 * 1024), 1024, seed_model), random32());
      end
      input_queue.push_back(beat);
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, work_keys[lane] ^ (32'h1 << bit_index), random32());
      end
      beat.last = bit_index == 31;
      input_queue.push_back(beat);
    end
    run_batch();

    // Mix two keys of slice 2 per lane with keys one bit away from them, so that entries are freed and
    // taken again by other keys while equal and nearly equal keys still wait.
    note("duplicates: waiting keys mixed with keys one bit away");
    work_keys.delete();
    for (int number = 0; number < 16; number++) begin
      work_keys.push_back(key_near(13'(2 * 1024), 1024, seed_model));
    end
    for (int number = 0; number < 640; number++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        key = work_keys[2 * lane + random_below(2)];
        case (random_below(5))
          0, 1: beat = set_lane(beat, lane, key, random32());
          2, 3: beat = set_lane(beat, lane, key ^ (32'h1 << ((number + lane) % 32)), random32());
          default: begin
          end
        endcase
      end
      beat.last = number == 639;
      input_queue.push_back(beat);
    end
    run_batch();
    check_counters();
  endtask

  task automatic test_hot_key();
    beat_t beat;
    logic [31:0] hot;
    logic [31:0] fillers[$];
    draw_keys(1);
    hot = work_keys[0];
    draw_keys(5);
    input_idle_percent = 0;
    output_ready_percent = 100;

    // send one key in every lane
    note("hot_key: one key in every lane");
    for (int number = 0; number < 600; number++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, hot, random32());
      end
      beat.last = number == 599;
      input_queue.push_back(beat);
    end
    run_batch();

    // mix in a few other keys
    note("hot_key: hot key with a few other keys");
    input_idle_percent = 5;
    output_ready_percent = 80;
    for (int number = 0; number < 600; number++) begin
      beat = idle_beat();
      for (int lane = 0; lane < 8; lane++) begin
        beat = set_lane(beat, lane, random_below(12) == 0 ? work_keys[random_below(5)] : hot, random32());
      end
      if (number % 7 == 3) begin
        beat.mask = random32()[7:0];
      end
      beat.last = number == 599;
      input_queue.push_back(beat);
    end
    run_batch();

    // Fill the probe sequence of one home first. Keys of that home then spill, and a key in four lanes of
    // consecutive beats gives rows of count 4 that combine in its lane queue while slice 4 is crowded.
    note("hot_key: keys of a full home in several lanes, combined before they spill");
    input_idle_percent = 0;
    output_ready_percent = 100;
    draw_cluster(limit_model, 13'(4 * 1024 + 300), seed_model);
    rows_of_keys(1);
    queue_rows(1'b0, 1'b0);
    repeat (64) begin
      queue_empty_beat(1'b0);
    end
    draw_cluster(8, 13'(4 * 1024 + 300), seed_model);
    fillers = work_keys;
    for (int lane = 0; lane < 6; lane++) begin
      hot = key_near(13'(4 * 1024 + 300), 1, seed_model);
      for (int number = 0; number < 10; number++) begin
        beat = idle_beat();
        for (int other = 0; other < 8; other++) begin
          beat = set_lane(beat, other, other >= lane && other < lane + 4 ? hot : fillers[other], random32());
        end
        beat.last = lane == 5 && number == 9;
        input_queue.push_back(beat);
      end
    end
    run_batch();
    hot_slot_banks();
    crowded_slice_sets();
    check_counters();
  endtask

  // Part of the hot_key run: one key at one home slot in every lane, a beat every cycle, at each of the 32
  // banks in turn. The specification (Forwarding and write-back buffer) has a hot slot take one row per
  // cycle, so the input must stay at eight rows per cycle: a bank that reads its SRAM for a slot pending in its write-back
  // buffer, or holds a buffer entry for such a row, takes fewer, and the lane queues' combining absorbs
  // the loss only for a few tens of beats.
  task automatic hot_slot_banks();
    beat_t beat;
    logic [31:0] key;
    logic [12:0] home;
    int unsigned lowest;
    lowest = 32'hFFFF_FFFF;
    input_idle_percent = 0;
    output_ready_percent = 100;
    for (int bank = 0; bank < 32; bank++) begin
      // slot s lies in slice s div 1024 and bank s mod 4; the offset in the slice stays below 1024
      home = 13'((bank / 4) * 1024 + 4 * (16 + 7 * bank) + bank % 4);
      key = key_near(home, 1, seed_model);
      for (int number = 0; number < HOT_SLOT_BEATS; number++) begin
        beat = idle_beat();
        for (int lane = 0; lane < 8; lane++) begin
          beat = set_lane(beat, lane, key, random32());
        end
        beat.last = number == HOT_SLOT_BEATS - 1;
        input_queue.push_back(beat);
      end
      run_batch();
      note($sformatf("hot_slot: slice %0d bank %0d (slot %0d): %0d rows_per_kcycle",
                     bank / 4, bank % 4, home, last_rate));
      if (last_rate < HOT_SLOT_RATE) begin
        fail($sformatf("hot_slot: one key at slot %0d of slice %0d took %0d rows per kcycle (limit %0d)",
                       home, bank / 4, last_rate, HOT_SLOT_RATE));
      end
      if (last_rate < lowest) begin
        lowest = last_rate;
      end
    end
    note($sformatf("hot_slot: lowest %0d rows_per_kcycle over 32 banks", lowest));
  endtask

  // Part of the hot_key run: batches of few keys with most of them on one slice, all lanes set and a beat
  // offered in every cycle. That slice's link carries one row per cycle, so the input keeps four rows per
  // cycle only while its lane queues combine the slice's rows of several beats into one. In the last four
  // sets, several of the crowded keys have their home slots in one bank, whose write-back buffer must then
  // keep four pending entries beside its retained entries and rows in flight (specification, Forwarding and
  // write-back buffer).
  task automatic crowded_slice_sets();
    int key_counts [7] = '{8, 8, 16, 8, 8, 8, 16};
    int crowded_counts [7] = '{5, 6, 8, 6, 5, 6, 8};
    int banked_counts [7] = '{0, 0, 0, 5, 5, 6, 5};
    int crowded;
    int bank;
    int slice;
    int lowest_set;
    int unsigned lowest;
    bit home_used [bit [12:0]];
    lowest = 32'hFFFF_FFFF;
    lowest_set = 0;
    input_idle_percent = 0;
    output_ready_percent = 100;

    // check the seed and limit
    expect_register(ADDR_SEED, SEED_RESET, "SEED before the crowded slice batches");
    expect_register(ADDR_PROBE_LIMIT, LIMIT_RESET, "PROBE_LIMIT before the crowded slice batches");

    foreach (key_counts[set]) begin
      // draw keys, most on one slice and some of those in one bank
      crowded = random_below(8);
      bank = random_below(4);
      home_used.delete();
      work_keys.delete();
      for (int number = 0; number < key_counts[set]; number++) begin
        if (number < banked_counts[set]) begin
          work_keys.push_back(key_in_bank(crowded, bank, home_used));
        end else if (number < crowded_counts[set] && banked_counts[set] != 0) begin
          work_keys.push_back(key_in_bank(crowded, (bank + 1 + random_below(3)) % 4, home_used));
        end else begin
          slice = number < crowded_counts[set] ? crowded : (crowded + 1 + (number - crowded_counts[set]) % 7) % 8;
          work_keys.push_back(key_near(13'(slice * 1024), 1024, SEED_RESET));
        end
      end

      // send the keys shuffled
      note($sformatf("crowded_slice: %0d of %0d keys on slice %0d, %s, %0d beats", crowded_counts[set],
                     key_counts[set], crowded, banked_counts[set] == 0 ? "banks at random" :
                     $sformatf("%0d of them in bank %0d", banked_counts[set], bank), CROWDED_SLICE_BEATS));
      rows_of_keys(8 * CROWDED_SLICE_BEATS / key_counts[set]);
      shuffle_rows();
      queue_rows(1'b0, 1'b1);
      run_batch();

      // check groups and spills
      if (last_groups != key_counts[set] || last_spills != 0) begin
        fail($sformatf("crowded_slice: %0d groups and %0d spilled rows for %0d keys under a limit of %0d",
                       last_groups, last_spills, key_counts[set], LIMIT_RESET));
      end

      // record the rate
      note($sformatf("crowded_slice: %0d of %0d keys on slice %0d, %0d of them in one bank: %0d rows_per_kcycle",
                     crowded_counts[set], key_counts[set], crowded, banked_counts[set], last_rate));
      if (last_rate < lowest) begin
        lowest = last_rate;
        lowest_set = set;
      end
    end

    // Hold every set to the rate only once all are measured, so that a failing run still reports each set.
    note($sformatf("crowded_slice: lowest %0d rows_per_kcycle over %0d key sets", lowest, $size(key_counts)));
    if (lowest < CROWDED_SLICE_RATE) begin
      fail($sformatf("crowded_slice: %0d of %0d keys on one slice, %0d in one bank, took %0d rows per kcycle (limit %0d)",
                     crowded_counts[lowest_set], key_counts[lowest_set], banked_counts[lowest_set], lowest,
                     CROWDED_SLICE_RATE));
    end
  endtask

  task automatic test_probe_limit(int limit);
    logic [31:0] data;
    int cluster_spills;
    reg_write(ADDR_PROBE_LIMIT, limit);
    expect_register(ADDR_PROBE_LIMIT, limit, "PROBE_LIMIT read-back");
    input_idle_percent = 0;
    output_ready_percent = 100;

    // fill one home past the slice end
    note($sformatf("probe_limit_%0d: 24 keys with home slot 1018 of slice 5", limit));
    draw_cluster(24, 13'(5 * 1024 + 1018), SEED_RESET);
    rows_of_keys(1);
    queue_rows(1'b0, 1'b1);
    run_batch();
    cluster_spills = last_spills;
    if (!last_exact) begin
      fail("cluster batch was not predicted exactly");
    end

    // repeat the keys three times
    note($sformatf("probe_limit_%0d: the same keys, three rows each", limit));
    rows_of_keys(3);
    queue_rows(1'b0, 1'b1);
    run_batch();

    // crowd one home in every slice
    for (int offset = 0; offset < 4; offset += 2) begin
      note($sformatf("probe_limit_%0d: a cluster of %0d keys in every slice, three rows each", limit, limit + 3));
      draw_slice_clusters(limit + 3, 200 + offset);
      rows_of_keys(3);
      queue_rows(1'b0, 1'b1);
      run_batch();
      if (!last_exact) begin
        fail("clusters were not predicted exactly");
      end
    end

    // Most rows of these clusters spill after a full probe sequence, so every retry queue stays full and each of
    // its entries sends spilled rows. Each key of the first two passes is in one beat, which makes the spills
    // exact, and the second pass merges one to eight lanes into each row, so spilled counts reach 8.
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("probe_limit_%0d: %0d keys at one home in every slice, flood pass %0d", limit, 4 * limit + 16, pass));
      draw_slice_clusters(4 * limit + 16, 600);
      rows_of_keys(pass < 2 ? 1 : 2);
      shuffle_rows();
      if (pass == 1) begin
        queue_lane_groups();
      end
      else begin
        queue_rows(pass == 2, 1'b1);
      end
      run_batch();
      if (!last_exact) begin
        fail("flooded clusters were not predicted exactly");
      end
    end

    // Give a full probe sequence to exactly one limit of keys in every slice. No row spills, and rows that
    // merge after several retries hold every retry entry in turn.
    note($sformatf("probe_limit_%0d: %0d keys at one home in every slice, twelve rows each", limit, limit));
    draw_slice_clusters(limit, 700);
    rows_of_keys(12);
    shuffle_rows();
    queue_rows(1'b1, 1'b1);
    run_batch();
    if (!last_exact) begin
      fail("full clusters were not predicted exactly");
    end

    // give most slots of the table a key of their own
    if (limit == 1) begin
      note("probe_limit_1: 6000 keys, each at its own home");
      draw_spread_keys(6000);
      rows_of_keys(1);
      queue_rows(1'b0, 1'b1);
      run_batch();
    end

    // crowd a window of one slice
    note($sformatf("probe_limit_%0d: 160 keys with homes in 40 slots of slice 1", limit));
    work_keys.delete();
    for (int number = 0; number < 160; number++) begin
      work_keys.push_back(key_near(13'(1 * 1024 + 300), 40, SEED_RESET));
    end
    rows_from_pool(960);
    queue_rows(1'b1, 1'b1);
    run_batch();

    check_counters();
    note($sformatf("probe_limit_%0d: the 24-key cluster spilled %0d rows, %0d spilled rows in all", limit, cluster_spills, total_spills));
    if (total_spills == 0) begin
      fail("no row spilled");
    end
    if (limit > 1 && cluster_spills >= 23) begin
      fail("a limit above 1 spilled as many rows as a limit of 1");
    end
    reg_read(ADDR_RETRIES, data);
    if (limit == 1 && data != 0) begin
      fail("RETRIES is not zero with a probe limit of 1");
    end
  endtask

  task automatic test_backpressure();
    row_t saved[$];
    background_stop = 1'b0;
    input_idle_percent = 0;
    output_ready_percent = 40;

    // hold m_axis_tready low at times
    fork
      begin
        while (!background_stop) begin
          core_cycles(100 + random_below(300));
          output_hold = 1'b1;
          core_cycles(200 + random_below(400));
          output_hold = 1'b0;
        end
      end
    join_none

    // send many groups
    note("backpressure: 2500 keys, two rows each");
    draw_keys(2500);
    rows_of_keys(2);
    shuffle_rows();
    queue_rows(1'b0, 1'b1);
    run_batch();

    // spill while the batch arrives
    note("backpressure: spilled rows during the batch");
    draw_cluster(30, 13'(3 * 1024 + 512), SEED_RESET);
    rows_of_keys(20);
    saved = work_rows;
    draw_keys(600);
    rows_of_keys(2);
    work_rows = {saved, work_rows};
    shuffle_rows();
    queue_rows(1'b1, 1'b1);
    run_batch();

    // stall both streams at random
    note("backpressure: random stalls on both streams");
    background_stop = 1'b1;
    input_idle_percent = 30;
    output_ready_percent = 25;
    draw_keys(400);
    rows_from_pool(3000);
    queue_rows(1'b1, 1'b1);
    run_batch();
    output_ready_percent = 100;
    check_counters();
    rows_while_held();
  endtask

  // Part of the backpressure run: spilled rows fill the output path while m_axis_tready stays low, until the
  // input is held back with two beats in the input skid buffer. ROWS counts a beat as the port takes it, so
  // it must then hold every row taken, those two beats too.
  task automatic rows_while_held();
    logic [31:0] rows;
    logic [31:0] keys[$];
    int old_limit;
    int held;
    int waited;
    old_limit = limit_model;
    input_idle_percent = 0;

    // clear counters, set limit 1
    clear_counters();
    reg_write(ADDR_PROBE_LIMIT, 1);

    // Hold m_axis_tready low through output_ready_percent rather than output_hold, which the stall loop
    // of this run may still set and clear.
    output_ready_percent = 0;

    // crowd four homes, most rows spilling
    note("backpressure: ROWS with the output stalled and the input held back");
    for (int home = 0; home < 4; home++) begin
      draw_cluster(12, 13'((2 * home + 1) * 1024 + 300 + 50 * home), seed_model);
      keys = {keys, work_keys};
    end
    work_keys = keys;
    rows_of_keys(50);
    shuffle_rows();
    queue_rows(1'b0, 1'b1);

    // wait for the input to stall
    held = 0;
    waited = 0;
    while (held < INPUT_HELD_CYCLES) begin
      @(posedge clk_core);
      held = s_axis_tready ? 0 : held + 1;
      waited++;
      if (waited > WAIT_TIMEOUT) begin
        fail("s_axis_tready did not stay low with the output stalled");
      end
    end
    if (batch_closing) begin
      fail("the tlast beat was taken before the stalled output held the input back");
    end

    // compare ROWS with the rows taken
    reg_read(ADDR_ROWS, rows);
    note($sformatf("backpressure: input held back after %0d beats, ROWS %0d, %0d rows taken", batch_beats, rows,
                   8 * batch_beats));
    if (rows != 8 * batch_beats) begin
      fail($sformatf("ROWS is %0d with the input held back, %0d rows were taken", rows, 8 * batch_beats));
    end

    // drain the output, restore the limit
    output_ready_percent = 100;
    run_batch();
    reg_write(ADDR_PROBE_LIMIT, old_limit);
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] rows;
    logic [7:0] unused [12] = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h21};
    logic [31:0] ignored_limits [6] = '{32'd0, 32'd17, 32'd32, 32'hFFFF_FFFF, 32'h8000_0003, 32'h0000_0104};
    logic [31:0] old_seed;
    int old_limit;

    // check reset values
    note("registers: reset values");
    expect_register(ADDR_SEED, SEED_RESET, "SEED reset value");
    expect_register(ADDR_PROBE_LIMIT, LIMIT_RESET, "PROBE_LIMIT reset value");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the clear");
    for (logic [7:0] address = ADDR_ROWS; address <= ADDR_GROUPS; address += 4) begin
      expect_register(address, 32'h0, "counter reset value");
    end

    // write and read back
    note("registers: write and read back");
    for (int number = 0; number < 6; number++) begin
      value = random32();
      reg_write(ADDR_SEED, value);
      expect_register(ADDR_SEED, value, "SEED read-back");
    end
    reg_write(ADDR_SEED, 32'h0);
    expect_register(ADDR_SEED, 32'h0, "SEED read-back");
    reg_write(ADDR_SEED, 32'hFFFF_FFFF);
    expect_register(ADDR_SEED, 32'hFFFF_FFFF, "SEED read-back");
    for (int limit = 1; limit <= 16; limit += 5) begin
      reg_write(ADDR_PROBE_LIMIT, limit);
      expect_register(ADDR_PROBE_LIMIT, limit, "PROBE_LIMIT read-back");
    end
    reg_write(ADDR_PROBE_LIMIT, 16);
    expect_register(ADDR_PROBE_LIMIT, 16, "PROBE_LIMIT read-back");
    reg_write(ADDR_PROBE_LIMIT, 5);
    foreach (ignored_limits[index]) begin
      reg_write(ADDR_PROBE_LIMIT, ignored_limits[index]);
      expect_register(ADDR_PROBE_LIMIT, 5, $sformatf("PROBE_LIMIT after writing %08x", ignored_limits[index]));
    end

    // probe unmapped and unaligned addresses
    note("registers: unmapped and unaligned addresses");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write(ADDR_SEED, 32'h1234_5678);
    foreach (unused[index]) begin
      reg_write(unused[index], 32'hA5A5_A5A5);
      expect_register(unused[index], 32'h0, "unmapped or unaligned address");
    end
    expect_register(ADDR_SEED, 32'h1234_5678, "SEED after writes to other addresses");
    expect_register(ADDR_PROBE_LIMIT, 5, "PROBE_LIMIT after writes to other addresses");

    // clear counters by writing
    note("registers: counter clear");
    draw_keys(40);
    rows_from_pool(300);
    queue_rows(1'b1, 1'b1);
    run_batch();
    check_counters();
    reg_read(ADDR_ROWS, rows);
    expect_register(ADDR_ROWS, rows, "ROWS read twice");
    for (logic [7:0] address = ADDR_ROWS; address <= ADDR_GROUPS; address += 4) begin
      reg_write(address, random32());
      expect_register(address, 32'h0, "counter after a write");
    end
    clear_counter_model();

    // write SEED and PROBE_LIMIT mid-batch
    note("registers: SEED and PROBE_LIMIT written in the middle of a batch");
    old_seed = seed_model;
    old_limit = limit_model;
    draw_cluster(12, 13'(6 * 1024 + 700), old_seed);
    rows_of_keys(1);
    output_ready_percent = 100;
    input_idle_percent = 0;
    begin
      row_t later[$];
      later = work_rows[8:$];
      work_rows = work_rows[0:7];
      queue_rows(1'b0, 1'b0);
      core_cycles(30);
      expect_register(ADDR_STATUS, STATUS_BATCH, "STATUS with a batch open");
      reg_write(ADDR_SEED, 32'h0BAD_F00D);
      reg_write(ADDR_PROBE_LIMIT, 16);
      expect_register(ADDR_SEED, 32'h0BAD_F00D, "SEED written in a batch");
      expect_register(ADDR_PROBE_LIMIT, 16, "PROBE_LIMIT written in a batch");
      work_rows = later;
      queue_rows(1'b0, 1'b1);
      while (!batch_closing) begin
        @(posedge clk_core);
      end
      output_hold = 1'b1;
      core_cycles(30);
      expect_register(ADDR_STATUS, STATUS_BATCH | STATUS_CLOSING, "STATUS with output stalled");
      output_hold = 1'b0;
      run_batch();
    end
    if (!last_exact || last_groups != old_limit) begin
      fail("batch open during the SEED write did not keep its seed and limit");
    end
    wait_quiet();
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the batch");
    check_counters();

    // check the next batch uses them
    note("registers: next batch under the new seed and limit");
    draw_cluster(20, 13'(4 * 1024 + 50), 32'h0BAD_F00D);
    rows_of_keys(2);
    queue_rows(1'b1, 1'b1);
    run_batch();
    if (!last_exact || last_groups != 16) begin
      fail("batch after the SEED write did not use the new seed and limit");
    end
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    real latency;
    real phases [10] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95, 1.1, 1.4, 1.8};
    int early;
    int late;
    logic [7:0] address;
    realtime acknowledged;
    realtime requested;

    // reset while a beat is offered
    note("core_reset: reset while a beat is offered");
    reg_write(ADDR_SEED, 32'h1357_9BDF);
    reg_write(ADDR_PROBE_LIMIT, 3);
    input_idle_percent = 0;
    output_ready_percent = 100;
    draw_keys(2000);
    rows_of_keys(1);
    queue_rows(1'b0, 1'b1);
    while (batch_beats < 120) begin
      @(posedge clk_core);
    end
    #(0.3 * core_period);
    while (!(s_axis_tvalid && s_axis_tready)) begin
      @(posedge clk_core);
      #(0.3 * core_period);
    end
    input_flush = 1'b1;
    core_reset_now(6.0);

    // offer a beat during the clear
    rows_of_keys(1);
    queue_rows(1'b0, 1'b1);
    wait_core_ready();
    note($sformatf("core_reset: s_axis_tready rose %0.0f ns after the release", core_ready_time - core_release_time));
    run_batch();
    check_counters();
    expect_register(ADDR_SEED, SEED_RESET, "SEED after core reset");
    expect_register(ADDR_PROBE_LIMIT, LIMIT_RESET, "PROBE_LIMIT after core reset");

    // reset while output is sent
    note("core_reset: reset while the output is sent");
    draw_keys(3000);
    rows_of_keys(1);
    queue_rows(1'b0, 1'b1);
    output_ready_percent = 70;
    while (!batch_closing || batch_groups < 300) begin
      @(posedge clk_core);
    end
    #(0.4 * core_period);
    while (!m_axis_tvalid) begin
      @(posedge clk_core);
      #(0.4 * core_period);
    end
    core_reset_now(5.0);
    output_ready_percent = 100;

    // offer a beat as s_axis_tready rises
    input_wait_ready = 1'b1;
    rows_of_keys(1);
    queue_rows(1'b0, 1'b1);
    wait_core_ready();
    run_batch();
    check_counters();

    // reset with the output stalled
    note("core_reset: reset while the output is stalled");
    draw_keys(500);
    rows_of_keys(1);
    queue_rows(1'b1, 1'b1);
    while (!batch_closing) begin
      @(posedge clk_core);
    end
    output_hold = 1'b1;
    while (!m_axis_tvalid) begin
      @(posedge clk_core);
    end
    core_cycles(20);
    #(0.7 * core_period);
    fork
      core_reset_now(4.5);
      begin
        #(2.0);
        reg_read(ADDR_STATUS, status);
      end
    join
    output_hold = 1'b0;
    if (reg_ack_time < core_ready_time) begin
      fail("STATUS read acknowledged before the clear ended");
    end
    if (status != 32'h0 && status != 32'h1) begin
      fail($sformatf("STATUS read across the clear is %08x", status));
    end
    for (logic [7:0] counter = ADDR_ROWS; counter <= ADDR_GROUPS; counter += 4) begin
      expect_register(counter, 32'h0, "counter after core reset");
    end
    rows_of_keys(2);
    queue_rows(1'b1, 1'b1);
    run_batch();

    // reset during register writes
    measure_reg_latency(1'b1, latency);
    early = 0;
    late = 0;
    foreach (phases[index]) begin
      value = random32();
      fork
        reg_write(ADDR_SEED, value);
        begin
          @(posedge reg_req);
          #(phases[index] * latency + 0.13);
          core_reset_now(5.0 + index);
        end
      join
      wait_core_ready();
      acknowledged = reg_ack_time;
      requested = reg_request_time;
      reg_read(ADDR_SEED, data);
      note($sformatf("core_reset: write raised at %0.1f, reset at %0.1f, acknowledged at %0.1f ns, SEED %08x",
                     requested, core_reset_fall_time, acknowledged, data));
      if (acknowledged < core_reset_fall_time) begin
        early++;
        if (data != value && data != SEED_RESET) begin
          fail($sformatf("SEED reads %08x after a write of %08x acknowledged before the reset", data, value));
        end
      end
      else begin
        late++;
        if (data != value) begin
          fail($sformatf("SEED reads %08x after a write of %08x acknowledged after the reset", data, value));
        end
      end
      seed_model = data;
    end
    note($sformatf("core_reset: %0d writes acknowledged before the reset, %0d after it", early, late));
    if (early == 0 || late == 0) begin
      fail("reset phases did not cover both sides of the write acknowledge");
    end

    // reset during register reads
    measure_reg_latency(1'b0, latency);
    early = 0;
    late = 0;
    foreach (phases[index]) begin
      address = index % 2 == 0 ? ADDR_SEED : ADDR_PROBE_LIMIT;
      value = index % 2 == 0 ? random32() : 32'(2 + index % 5);
      reg_write(address, value);
      fork
        reg_read(address, data);
        begin
          @(posedge reg_req);
          #(phases[index] * latency + 0.29);
          core_reset_now(4.0 + index);
        end
      join
      wait_core_ready();
      if (reg_ack_time < core_reset_fall_time) begin
        early++;
        if (data != value) begin
          fail($sformatf("read of %02x acknowledged before the reset returned %08x, not %08x", address, data, value));
        end
      end
      else begin
        late++;
        if (data != (address == ADDR_SEED ? SEED_RESET : LIMIT_RESET)) begin
          fail($sformatf("read of %02x acknowledged after the reset returned %08x", address, data));
        end
      end
    end
    note($sformatf("core_reset: %0d reads acknowledged before the reset, %0d after it", early, late));
    if (early == 0 || late == 0) begin
      fail("reset phases did not cover both sides of the read acknowledge");
    end
    check_counters();
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] value;
    real latency;
    real phases [8] = '{0.1, 0.3, 0.5, 0.7, 0.85, 0.95, 1.0, 1.1};
    int waited;
    realtime release_time;
    realtime first_ack_time;
    string kind;
    real clear_time;
    realtime reset_edge;
    logic [31:0] limit;
    int performed;
    int dropped;

    reg_write(ADDR_PROBE_LIMIT, 6);
    measure_reg_latency(1'b1, latency);
    background_stop = 1'b0;
    input_idle_percent = 40;
    output_ready_percent = 75;

    // keep stream traffic running
    draw_keys(2500);
    fork
      begin
        while (!background_stop) begin
          rows_from_pool(64);
          queue_rows(1'b1, 1'b0);
          while (input_queue.size() > 4) begin
            @(posedge clk_core);
          end
        end
        work_rows.delete();
        queue_rows(1'b0, 1'b1);
      end
    join_none
    while (!batch_open) begin
      @(posedge clk_core);
    end

    foreach (phases[index]) begin
      kind = index % 2 == 0 ? "write" : "read";
      note($sformatf("reg_reset: register reset at %0.2f of a %s", phases[index], kind));

      // raise a request
      @(posedge clk_reg);
      #(REG_SKEW);
      reg_we = index % 2 == 0;
      reg_addr = index % 2 == 0 ? ADDR_SEED : ADDR_ROWS;
      reg_wdata = random32();
      reg_req = 1'b1;
      config_known = 1'b0;

      // reset part-way or during the acknowledge
      if (phases[index] == 1.0) begin
        waited = 0;
        while (!reg_ack) begin
          #(0.5);
          waited++;
          if (waited > 2 * REG_TIMEOUT * 10) begin
            fail("no reg_ack before the register reset");
          end
        end
        #(1.3);
      end
      else begin
        #(phases[index] * latency + 0.41);
        step_off_edges();
      end
      rst_reg_n = 1'b0;
      #(0.02);
      if (reg_ack) begin
        fail("reg_ack did not fall at once with rst_reg_n");
      end
      reg_req = 1'b0;
      repeat (5) @(posedge clk_reg);
      #(3.1);
      step_off_edges();
      rst_reg_n = 1'b1;
      release_time = $realtime;

      // issue a request at once
      value = random32();
      if (index % 2 == 0) begin
        reg_write(ADDR_SEED, value);
        first_ack_time = reg_ack_time;
        expect_register(ADDR_SEED, value, "SEED written after a register reset");
      end
      else begin
        reg_read(ADDR_PROBE_LIMIT, data);
        first_ack_time = reg_ack_time;
        if (data != 6) begin
          fail($sformatf("PROBE_LIMIT read after a register reset is %08x", data));
        end
        reg_write(ADDR_SEED, value);
      end
      if (first_ack_time - release_time > latency + 8.0 * 2.0 * REG_HALF_PERIOD) begin
        fail($sformatf("first request after the register reset took %0.1f ns from the release", first_ack_time - release_time));
      end
    end
    background_stop = 1'b1;
    run_batch();
    check_counters();

    // check seed and limit are kept
    expect_register(ADDR_PROBE_LIMIT, 6, "PROBE_LIMIT after register resets");
    note("reg_reset: cluster under the last seed and a limit of 6");
    draw_cluster(10, 13'(0 * 1024 + 1000), seed_model);
    rows_of_keys(1);
    input_idle_percent = 0;
    output_ready_percent = 100;
    queue_rows(1'b0, 1'b1);
    run_batch();
    if (!last_exact || last_groups != 6) begin
      fail("seed or limit changed by the register resets");
    end
    check_counters();

    // A write of SEED waits through a core reset, and a register reset ends it within a few cycles of the end
    // of the clear, with PROBE_LIMIT's address on the port. The write is either performed or dropped, and
    // nothing else may change. The values are valid limits, so a write that took the wrong address would show.
    note("reg_reset: register reset across the end of a clear, with a SEED write waiting");
    core_reset_now(5.0);
    wait_core_ready();
    clear_time = core_ready_time - core_release_time;
    performed = 0;
    dropped = 0;
    for (int step = 0; step < 21; step++) begin
      value = 32'(9 + step % 8);

      // raise the write during a core reset
      step_off_edges();
      rst_core_n = 1'b0;
      @(posedge clk_reg);
      #(REG_SKEW);
      reg_we = 1'b1;
      reg_addr = ADDR_SEED;
      reg_wdata = value;
      reg_req = 1'b1;

      // release the core so that its clear ends near a clk_reg edge
      @(posedge clk_reg);
      reset_edge = $realtime + 2.0 * REG_HALF_PERIOD * $ceil((clear_time + 20.0) / (2.0 * REG_HALF_PERIOD));
      #(reset_edge - clear_time + 0.5 * (step - 10) - $realtime);
      step_off_edges();
      rst_core_n = 1'b1;
      core_release_time = $realtime;

      // reset the register port just ahead of that edge
      #(reset_edge - 0.8 - $realtime);
      step_off_edges();
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      reg_addr = ADDR_PROBE_LIMIT;
      repeat (5) @(posedge clk_reg);
      #(3.1);
      step_off_edges();
      rst_reg_n = 1'b1;

      // read both registers back
      wait_core_ready();
      reg_read(ADDR_SEED, data);
      reg_read(ADDR_PROBE_LIMIT, limit);
      if (data == value) begin
        performed++;
      end
      else if (data == SEED_RESET) begin
        dropped++;
      end
      else begin
        fail($sformatf("SEED reads %08x after a write of %08x that a register reset ended", data, value));
      end
      if (limit != LIMIT_RESET) begin
        fail($sformatf("PROBE_LIMIT reads %08x after a register reset that ended a write of SEED", limit));
      end
      seed_model = data;
    end
    note($sformatf("reg_reset: %0d waiting writes performed, %0d dropped", performed, dropped));
    if (performed == 0 || dropped == 0) begin
      fail("register resets did not cover both sides of the end of the clear");
    end
  endtask

  task automatic test_batch_edges();
    beat_t beat;
    int unsigned first;

    // send an empty batch first
    note("batch_edges: empty batch");
    queue_empty_beat(1'b1);
    run_batch();

    // send one-beat batches
    note("batch_edges: one-beat batches");
    draw_keys(8);
    rows_of_keys(1);
    queue_rows(1'b0, 1'b1);
    run_batch();
    beat = idle_beat();
    beat = set_lane(beat, 5, work_keys[0], 32'hFFFF_FFFF);
    beat.last = 1'b1;
    input_queue.push_back(beat);
    run_batch();
    beat = idle_beat();
    for (int lane = 0; lane < 8; lane++) begin
      beat = set_lane(beat, lane, work_keys[1], 32'(lane));
    end
    beat.last = 1'b1;
    input_queue.push_back(beat);
    run_batch();

    // end on an empty tlast beat
    note("batch_edges: tlast beat with an empty mask");
    draw_keys(20);
    rows_from_pool(31);
    queue_rows(1'b0, 1'b0);
    queue_empty_beat(1'b1);
    run_batch();

    // send batches back to back
    note("batch_edges: batches back to back");
    first = batches_done;
    queue_empty_beat(1'b1);
    queue_empty_beat(1'b1);
    rows_from_pool(8);
    queue_rows(1'b0, 1'b1);
    queue_empty_beat(1'b1);
    rows_from_pool(40);
    queue_rows(1'b1, 1'b0);
    queue_empty_beat(1'b0);
    queue_empty_beat(1'b1);
    rows_from_pool(1);
    queue_rows(1'b0, 1'b1);
    queue_empty_beat(1'b1);
    wait_batches(first + 7);
    input_idle_percent = 50;
    output_ready_percent = 50;
    for (int number = 0; number < 6; number++) begin
      rows_from_pool(1 + random_below(20));
      queue_rows(1'b1, 1'b1);
    end
    wait_batches(first + 13);

    // end while one slice is crowded
    input_idle_percent = 0;
    output_ready_percent = 100;
    for (int slice = 0; slice < 8; slice++) begin
      note($sformatf("batch_edges: tlast beat with slice %0d crowded", slice));
      draw_cluster(24, 13'(slice * 1024 + 101 + slice), SEED_RESET);
      rows_of_keys(3);
      queue_rows(1'b0, 1'b1);
      run_batch();
      if (!last_exact) begin
        fail("crowded slice was not predicted exactly");
      end
    end

    // Take one output beat in eight cycles while spilled rows flood one slice. That slice gets a row credit
    // back only as a spilled row leaves, so its link is out of credits when the tlast beat reaches the
    // crossbar, and the idle links send their end-of-batch markers first.
    background_stop = 1'b0;
    fork
      begin
        while (!background_stop) begin
          output_hold = 1'b1;
          core_cycles(7);
          output_hold = 1'b0;
          core_cycles(1);
        end
      end
    join_none
    for (int slice = 0; slice < 8; slice++) begin
      note($sformatf("batch_edges: tlast beat with the link of slice %0d out of credits", slice));
      draw_cluster(limit_model + 120, 13'(slice * 1024 + 501 + 3 * slice), SEED_RESET);
      rows_of_keys(1);
      queue_rows(1'b0, 1'b1);
      run_batch();
      if (!last_exact) begin
        fail("flooded slice was not predicted exactly");
      end
    end
    background_stop = 1'b1;
    core_cycles(8);

    // repeat the floods with the output ready at random
    output_ready_percent = 10;
    for (int slice = 0; slice < 8; slice++) begin
      note($sformatf("batch_edges: tlast beat with the link of slice %0d out of credits, output ready at random", slice));
      draw_cluster(limit_model + 120, 13'(slice * 1024 + 501 + 3 * slice), SEED_RESET);
      rows_of_keys(1);
      queue_rows(1'b0, 1'b1);
      run_batch();
      if (!last_exact) begin
        fail("flooded slice was not predicted exactly");
      end
    end
    output_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_random();
    int unsigned beats;
    for (int number = 0; number < 10; number++) begin
      if (random_below(3) == 0) begin
        reg_write(ADDR_PROBE_LIMIT, 1 + random_below(16));
      end
      if (random_below(3) == 0) begin
        reg_write(ADDR_SEED, random32());
      end
      if (random_below(2) == 0) begin
        draw_keys(1 + random_below(24));
      end
      else begin
        draw_keys(200 + random_below(3000));
      end
      input_idle_percent = random_below(60);
      output_ready_percent = 20 + random_below(81);
      output_hold = random_below(4) == 0;
      beats = 1 + random_below(400);
      note($sformatf("random: batch of about %0d beats over %0d keys, limit %0d, input idle %0d%%, output ready %0d%%",
                     beats, work_keys.size(), limit_model, input_idle_percent, output_ready_percent));
      rows_from_pool(beats * 5);
      queue_rows(1'b1, 1'b1);
      if (output_hold) begin
        core_cycles(100 + random_below(400));
        output_hold = 1'b0;
      end
      run_batch();
    end
    check_counters();
  endtask

  task automatic test_model_case();
    logic [523:0] beats [CASE_BEATS_MAX];
    logic [127:0] totals [CASE_KEYS_MAX];
    logic [31:0] file_count [bit [31:0]];
    logic [63:0] file_sum [bit [31:0]];
    logic [31:0] case_count [bit [31:0]];
    logic [63:0] case_sum [bit [31:0]];
    int beat_count;
    int key_count;
    int file;
    int first;
    int mismatches;
    beat_t beat;
    logic [31:0] key;

    // read the case files
    foreach (beats[index]) begin
      beats[index] = {1'b1, 523'b0};
    end
    foreach (totals[index]) begin
      totals[index] = '0;
    end
    file = $fopen(CASE_BEATS, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", CASE_BEATS));
      return;
    end
    $fclose(file);
    file = $fopen(CASE_TOTALS, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", CASE_TOTALS));
      return;
    end
    $fclose(file);
    $readmemh(CASE_BEATS, beats);
    $readmemh(CASE_TOTALS, totals);
    beat_count = 0;
    while (beat_count < CASE_BEATS_MAX && beats[beat_count][523:521] == 3'b000) begin
      beat_count++;
    end
    key_count = 0;
    while (key_count < CASE_KEYS_MAX && totals[key_count] != '0) begin
      key = totals[key_count][31:0];
      if (!file_count.exists(key)) begin
        file_count[key] = '0;
        file_sum[key] = '0;
      end
      file_count[key] = file_count[key] + totals[key_count][63:32];
      file_sum[key] = file_sum[key] + totals[key_count][127:64];
      key_count++;
    end
    note($sformatf("model_case: %0d beats and %0d keys read", beat_count, key_count));
    if (beat_count == 0 || beat_count == CASE_BEATS_MAX || key_count == 0) begin
      fail("model case files are empty, too long or not in the expected format");
      return;
    end
    if (!beats[beat_count - 1][520]) begin
      fail("model case does not end with a tlast beat");
      return;
    end

    // send the beats, sum the records
    input_idle_percent = 10;
    output_ready_percent = 85;
    first = batches_done;
    for (int index = 0; index < beat_count; index++) begin
      beat.last = beats[index][520];
      beat.mask = beats[index][519:512];
      beat.data = beats[index][511:0];
      input_queue.push_back(beat);
    end
    fork
      begin
        while (batches_done < first + 1 || input_queue.size() > 0 || batch_open) begin
          @(posedge clk_core);
          if (m_axis_tvalid && m_axis_tready) begin
            for (int r = 0; r < 2; r++) begin
              if (m_axis_tkeep[16*r +: 16] == 16'hFFFF) begin
                key = m_axis_tdata[128*r +: 32];
                if (!case_count.exists(key)) begin
                  case_count[key] = '0;
                  case_sum[key] = '0;
                end
                case_count[key] = case_count[key] + m_axis_tdata[128*r+32 +: 32];
                case_sum[key] = case_sum[key] + m_axis_tdata[128*r+64 +: 64];
              end
            end
          end
        end
      end
    join

    // compare with the totals file
    mismatches = 0;
    foreach (file_count[key]) begin
      if (!case_count.exists(key) || case_count[key] != file_count[key] || case_sum[key] != file_sum[key]) begin
        if (mismatches < 4) begin
          $display("  key %08x: file count %0d sum %016x, output count %0d sum %016x", key, file_count[key], file_sum[key],
                   case_count.exists(key) ? case_count[key] : 0, case_count.exists(key) ? case_sum[key] : 0);
        end
        mismatches++;
      end
    end
    foreach (case_count[key]) begin
      if (!file_count.exists(key)) begin
        mismatches++;
        $display("  key %08x is in the output but not in the totals file", key);
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("model case: %0d keys differ from the totals file", mismatches));
    end
    else begin
      note($sformatf("model_case: %0d keys match the totals file", file_count.size()));
    end
    check_counters();
  endtask

  // Main sequence

  initial begin
    logic [31:0] seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = {seed, 32'h9E37_79B9} ^ 64'h2545F4914F6CDD1D;
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = random_state ^ (64'(test_name[index]) << (8 * (index % 8)));
      void'(random32());
    end
    void'(random32());
    scan_in = random32()[19:0];
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));

    // apply both resets
    #(0.2);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(0.05);
    checking = 1'b1;
    #(8.0 * core_period);
    rst_core_n = 1'b1;
    #(52.0);
    rst_reg_n = 1'b1;
    wait_core_ready();
    note($sformatf("clear done, s_axis_tready high at %0.1f ns", core_ready_time));

    case (test_name)
      "workload": test_workload();
      "duplicates": test_duplicates();
      "hot_key": test_hot_key();
      "probe_limit_1": test_probe_limit(1);
      "probe_limit_16": test_probe_limit(16);
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "batch_edges": test_batch_edges();
      "random": test_random();
      "model_case": test_model_case();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!failed) begin
      note($sformatf("%0d batches, %0d records, %0d core resets", batches_done, output_records, core_resets));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
