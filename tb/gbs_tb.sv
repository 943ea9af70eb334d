// Self-checking top-level testbench of gbs_top
`timescale 1ns/1ps

module gbs_tb;
  import gbs_pkg::*;
  import gbs_model_pkg::*;

  // ports of the unit
  // The clocks start low and the resets high, so that the resets fall at time 0
  // whatever state the simulator starts from and no clock edge comes first.
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b1;

  // The bus master leaves its reset separately, so that it can start a transfer in the
  // first fabric cycle after fab_rst_n rises.
  logic         master_rst_n = 1'b1;

  `include "gbs_top_harness.svh"

  // run settings
  string          test_name;
  longint         seed;
  real            core_period;
  real            fab_period;
  longint         cycle_limit;
  longint         cycle;
  int             errors;

  gbs_random      rng;
  gbs_random      ready_rng;
  gbs_random      traffic_rng;
  gbs_pass1_model pass1;
  gbs_pass2_model pass2;
  gbs_scoreboard  scoreboard;

  // core clock, period from +period_ns
  initial begin
    string text;
    real high;
    core_period = 0.869;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    high = $floor(core_period * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // fabric clock, 750 MHz, free phase against the core clock
  initial begin
    fab_period = 1.333;
    fab_clk = 1'b0;
    #0.211;
    forever begin
      #0.666 fab_clk = 1'b1;
      #0.667 fab_clk = 1'b0;
    end
  end

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s at %0.3f ns (core cycle %0d): %s", test_name, $realtime, cycle, text);
    end
  endfunction

  // ------------------------------------------------------------------
  // Row source
  // ------------------------------------------------------------------

  typedef struct packed {
    bit [255:0] data;
    bit [3:0]   keep;
    bit         last;
    bit [15:0]  gap;
  } beat_t;

  beat_t    beats [$];
  bit       head_shown;
  bit       gap_loaded;
  int       gap_left;

  // accounting since the last register clear
  bit       pass2_mode;
  bit       enable_possible;
  bit       lines_quiet;
  bit [1:0] ctrl_value;
  int       rows_counted;
  int       lines_counted;
  int       beats_accepted;
  longint   first_beat_cycle;
  longint   last_beat_cycle;
  longint   last_line_cycle;
  bit [31:0] input_value_sum;

  function automatic int popcount4(bit [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function automatic void take_beat(bit [255:0] data, bit [3:0] keep, bit last);
    if (!enable_possible) begin
      fail("a beat was taken while CTRL.ENABLE was 0");
    end
    beats_accepted++;
    rows_counted += popcount4(keep);
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    if (last) begin
      last_beat_cycle = cycle;
    end
    for (int i = 0; i < 4; i++) begin
      if (keep[i]) begin
        input_value_sum = input_value_sum + data[64*i +: 32];
      end
    end
    if (!pass2_mode) begin
      for (int i = 0; i < 4; i++) begin
        if (keep[i]) begin
          pass1.push(data[64*i +: 64]);
        end
      end
      if (last) begin
        pass1.end_mark();
      end
      while (pass1.lines.size() != 0) begin
        scoreboard.expect_line(pass1.lines.pop_front());
      end
    end else begin
      pass2.push_beat(data, keep, last);
      if (pass2.lines.size() != 0 && scoreboard.expected[pass2.lines[0].bucket].size() != 0) begin
        fail($sformatf("bench: two pass-2 buckets of descriptor %0d in flight, their order is free",
                       pass2.lines[0].bucket));
      end
      while (pass2.lines.size() != 0) begin
        scoreboard.expect_line(pass2.lines.pop_front());
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // transfer at this edge
    if (core_rst_n && row_valid === 1'b1 && row_ready === 1'b1) begin
      take_beat(row_data, row_keep, row_last);
      lines_quiet <= 1'b0;
      void'(beats.pop_front());
      head_shown = 1'b0;
    end

    // next beat, after its idle cycles
    if (!head_shown && beats.size() != 0) begin
      if (!gap_loaded) begin
        gap_left = int'(beats[0].gap);
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        head_shown = 1'b1;
        gap_loaded = 1'b0;
      end
    end
    row_valid <= head_shown;
    if (head_shown) begin
      row_data <= beats[0].data;
      row_keep <= beats[0].keep;
      row_last <= beats[0].last;
    end
  end

  // ------------------------------------------------------------------
  // Line sink
  // ------------------------------------------------------------------

  bit       ready_plan_level [$];
  int       ready_plan_cycles [$];
  int       ready_percent;
  bit       line_held;
  bit       order_watch;
  int       line_partitions [$];
  int       line_buckets [$];
  longint   line_cycles [$];
  bit [511:0] held_data;
  bit [7:0]   held_keep;
  bit [39:0]  held_addr;

  always @(posedge core_clk) begin
    bit next_ready;

    // a line offered and not taken stays offered, unchanged
    if (line_held && core_rst_n) begin
      if (line_valid !== 1'b1 || line_keep !== held_keep || line_addr !== held_addr) begin
        fail($sformatf("line at %h withdrawn or changed before it was taken", held_addr));
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (held_keep[i] && line_data[64*i +: 64] !== held_data[64*i +: 64]) begin
            fail($sformatf("row %0d of the line at %h changed before it was taken", i, held_addr));
          end
        end
      end
    end
    line_held = judge_ports && core_rst_n && line_valid === 1'b1 && line_ready !== 1'b1;
    held_data = line_data;
    held_keep = line_keep;
    held_addr = line_addr;

    if (core_rst_n && line_valid === 1'b1 && line_ready === 1'b1) begin
      if ($isunknown(line_keep) || $isunknown(line_addr)) begin
        fail("line_keep or line_addr unknown on a transfer");
      end
      for (int i = 0; i < 8; i++) begin
        if (line_keep[i] === 1'b1 && $isunknown(line_data[64*i +: 64])) begin
          fail($sformatf("row %0d of the line at %h is unknown", i, line_addr));
        end
      end
      if (lines_quiet) begin
        fail($sformatf("a line at %h was sent after a core reset, before any row was taken", line_addr));
      end
      scoreboard.receive(line_addr, line_data, line_keep, cycle);
      if (order_watch) begin
        line_partitions.push_back(gbs_scoreboard::region_bucket(line_addr) / 128);
        line_buckets.push_back(gbs_scoreboard::region_bucket(line_addr));
        line_cycles.push_back(cycle);
      end
      lines_counted++;
      last_line_cycle = cycle;
    end

    // line_ready for the next edge
    if (ready_plan_level.size() != 0) begin
      next_ready = ready_plan_level[0];
      ready_plan_cycles[0]--;
      if (ready_plan_cycles[0] <= 0) begin
        void'(ready_plan_level.pop_front());
        void'(ready_plan_cycles.pop_front());
      end
    end else begin
      next_ready = ready_rng.below(100) < ready_percent;
    end
    line_ready <= next_ready;
  end

  // ------------------------------------------------------------------
  // Port checks
  // ------------------------------------------------------------------

  // Neither port may transfer at an edge while core_rst_n is low, the first edge included.
  always @(posedge core_clk) begin
    if (judge_ports && !core_rst_n && (row_ready !== 1'b0 || line_valid !== 1'b0)) begin
      fail("row_ready or line_valid not low at an edge during core reset");
    end
  end

  always @(negedge core_clk) begin
    if (judge_ports && ($isunknown(row_ready) || $isunknown(line_valid))) begin
      fail("row_ready or line_valid unknown");
    end
  end

  always @(negedge fab_clk) begin
    if (judge_ports && fab_rst_n && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end
  end

  // last core_clk and fab_clk edges, and the last address phase that the slave took
  real core_edge_ns;
  real fab_edge_ns;
  real address_ns;

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
  end

  always @(posedge fab_clk) begin
    fab_edge_ns = $realtime;
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout) begin
      address_ns = $realtime;
    end
  end

  // ------------------------------------------------------------------
  // Background traffic for the reset runs
  // ------------------------------------------------------------------

  bit       traffic_on;
  int       traffic_buckets [$];

  always @(posedge core_clk) begin
    beat_t beat;
    if (traffic_on && beats.size() < 8) begin
      beat.data = '0;
      for (int i = 0; i < 4; i++) begin
        beat.data[64*i +: 64] = random_row(traffic_rng, traffic_buckets, 0);
      end
      beat.keep = 4'(traffic_rng.next32());
      beat.last = 1'b0;
      beat.gap = traffic_rng.chance(10) ? 16'd1 : 16'd0;
      beats.push_back(beat);
    end
  end

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------

  localparam int PACK_DENSE  = 0;
  localparam int PACK_RANDOM = 1;
  localparam int PACK_SINGLE = 2;

  localparam int GAP_NONE   = 0;
  localparam int GAP_ONE    = 1;
  localparam int GAP_RANDOM = 2;

  function automatic row_t make_row(int bucket, bit [22:0] low, bit [31:0] value);
    return {9'(bucket), low, value};
  endfunction

  // A row with a random value. Each draw stands in a statement of its own, so that
  // every simulator draws the same stimulus.
  function automatic row_t row_in(int bucket, bit [22:0] low);
    bit [31:0] value;
    value = rng.next32();
    return make_row(bucket, low, value);
  endfunction

  // A row in one of the buckets; alphabet 0 draws the low key bits freely.
  function automatic row_t random_row(gbs_random source, int buckets[$], int alphabet);
    int bucket;
    bit [22:0] low;
    bucket = buckets[source.below(buckets.size())];
    low = (alphabet == 0) ? 23'(source.next32()) : 23'(source.below(alphabet) * 7919);
    return make_row(bucket, low, source.next32());
  endfunction

  function automatic void add_beat(bit [255:0] data, bit [3:0] keep, bit last, int gap);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.gap = 16'(gap);
    beats.push_back(beat);
  endfunction

  // A beat without rows: idle cycles at the port that let the FIFOs run empty
  function automatic void pause(int cycles);
    add_beat('0, 4'b0000, 1'b0, cycles);
  endfunction

  function automatic int draw_gap(int mode);
    case (mode)
      GAP_ONE:    return 1;
      GAP_RANDOM: return rng.chance(30) ? rng.below(4) : 0;
      default:    return 0;
    endcase
  endfunction

  // Rows go into beats in order, lower row positions first.
  function automatic void add_rows(row_t rows[$], bit last, int packing, int gap_mode);
    int next;
    int take;
    bit [255:0] data;
    bit [3:0] keep;
    bit [3:0] slots;
    next = 0;
    while (next < rows.size()) begin
      data = '0;
      keep = '0;
      case (packing)
        PACK_SINGLE: take = 1;
        PACK_RANDOM: take = rng.chance(5) ? 0 : 1 + rng.below(4);
        default:     take = 4;
      endcase
      if (take > rows.size() - next) begin
        take = rows.size() - next;
      end

      // positions: a prefix when dense, else a random subset of the right size
      if (packing == PACK_DENSE) begin
        slots = 4'((5'd1 << take) - 5'd1);
      end else begin
        do begin
          slots = 4'(rng.next32());
        end while (popcount4(slots) != take);
      end
      for (int i = 0; i < 4; i++) begin
        if (slots[i]) begin
          data[64*i +: 64] = rows[next];
          next++;
          keep[i] = 1'b1;
        end else begin
          data[64*i +: 64] = rng.next64();
        end
      end
      add_beat(data, keep, last && next == rows.size(), draw_gap(gap_mode));
    end
    if (last && rows.size() == 0) begin
      add_beat('0, 4'b0000, 1'b1, 0);
    end
  endfunction

  function automatic void shuffle_rows(ref row_t rows[$]);
    row_t swap;
    int other;
    for (int i = rows.size() - 1; i > 0; i--) begin
      other = rng.below(i + 1);
      swap = rows[i];
      rows[i] = rows[other];
      rows[other] = swap;
    end
  endfunction

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  function automatic bit [15:0] desc_address(int bucket);
    return DESC_BASE + 16'(8 * bucket);
  endfunction

  task automatic ahb_access(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size,
                            output bit error, output bit [31:0] rdata);
    int id;
    id = ahb.post(write, addr, wdata, size, 1'b1, 0, 1'b0);
    ahb.wait_done(id);
    error = !ahb.okay(id);
    rdata = ahb.rdata_of(id);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    ahb_access(1'b1, addr, data, 3'd2, error, rdata);
    if (error) begin
      fail($sformatf("write of %h to %h answered ERROR", data, addr));
    end
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, 3'd2, error, data);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) begin
      fail($sformatf("%s reads %h, expected %h", what, data, value));
    end
  endtask

  task automatic write_ctrl(bit [31:0] value);
    if (value[CTRL_ENABLE]) begin
      enable_possible = 1'b1;
    end
    reg_write(REG_CTRL, value);
    if (!value[CTRL_ENABLE]) begin
      enable_possible = 1'b0;
    end
    ctrl_value = value[1:0];
  endtask

  // Writes pipelined on the bus, a few in flight.
  task automatic desc_write_list(int buckets[$], bit [63:0] values[$]);
    int ids [$];
    int id;
    foreach (buckets[i]) begin
      ids.push_back(ahb.post(1'b1, desc_address(buckets[i]), values[i][31:0], 3'd2, 1'b1, 0, 1'b0));
      ids.push_back(ahb.post(1'b1, desc_address(buckets[i]) + 16'd4, values[i][63:32], 3'd2, 1'b1, 0, 1'b0));
      while (ids.size() > 8) begin
        id = ids.pop_front();
        ahb.wait_done(id);
        if (!ahb.okay(id)) begin
          fail($sformatf("descriptor write of bucket %0d answered ERROR", buckets[i]));
        end
      end
    end
    while (ids.size() != 0) begin
      id = ids.pop_front();
      ahb.wait_done(id);
      if (!ahb.okay(id)) begin
        fail("descriptor write answered ERROR");
      end
    end
  endtask

  task automatic desc_write(int bucket, bit [63:0] value);
    int buckets [$];
    bit [63:0] values [$];
    buckets.push_back(bucket);
    values.push_back(value);
    desc_write_list(buckets, values);
  endtask

  task automatic desc_read(int bucket, output bit [63:0] value);
    int low;
    int high;
    low = ahb.post(1'b0, desc_address(bucket), 32'h0, 3'd2, 1'b1, 0, 1'b0);
    high = ahb.post(1'b0, desc_address(bucket) + 16'd4, 32'h0, 3'd2, 1'b1, 0, 1'b0);
    ahb.wait_done(high);
    if (!ahb.okay(low) || !ahb.okay(high)) begin
      fail($sformatf("descriptor read of bucket %0d answered ERROR", bucket));
    end
    value = {ahb.rdata_of(high), ahb.rdata_of(low)};
  endtask

  // A descriptor in the bucket's own address region: ADDR = {tag, bucket, offset}.
  function automatic bit [63:0] fresh_desc(int bucket, bit [4:0] tag, int left);
    bit [19:0] offset;
    offset = 20'(rng.below(1 << 19));
    if (left < 0) begin
      left = 8000 + rng.below(8000);
    end
    return desc_pack({tag, 9'(bucket), offset}, 14'(left), 16'(rng.below(40000)));
  endfunction

  task automatic program_buckets(int buckets[$], bit [4:0] tag, int left);
    bit [63:0] values [$];
    foreach (buckets[i]) begin
      values.push_back(fresh_desc(buckets[i], tag, left));
      scoreboard.set_desc(buckets[i], values[i]);
    end
    desc_write_list(buckets, values);
  endtask

  task automatic check_descs(int buckets[$]);
    bit [63:0] value;
    foreach (buckets[i]) begin
      desc_read(buckets[i], value);
      if (value != scoreboard.desc_value(buckets[i])) begin
        fail($sformatf("descriptor %0d reads %h, expected %h", buckets[i], value, scoreboard.desc_value(buckets[i])));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------

  function automatic void clear_accounting();
    rows_counted = 0;
    lines_counted = 0;
    beats_accepted = 0;
    pass2.strays = 0;
    pass2.overflows = 0;
    scoreboard.clear_counts();
  endfunction

  function automatic void start_measure();
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    last_line_cycle = -1;
    input_value_sum = '0;
    scoreboard.value_sum = '0;
    scoreboard.rows_seen = 0;
    pass1.rows_in = 0;
    pass1.merges = 0;
  endfunction

  task automatic start_pass1();
    write_ctrl(32'h0);
    pass2_mode = 1'b0;
    write_ctrl(32'h1);
  endtask

  task automatic start_pass2();
    write_ctrl(32'h0);
    write_ctrl(32'h2);
    pass2_mode = 1'b1;
    pass2.restart();
    write_ctrl(32'h3);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // All beats taken and every expected line seen.
  task automatic drain(string what, int limit);
    longint start;
    start = cycle;
    while (beats.size() != 0 || head_shown) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d beats still not taken after %0d cycles", what, beats.size(), limit));
        beats.delete();
        return;
      end
      @(posedge core_clk);
    end
    while (scoreboard.outstanding() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d lines missing after %0d cycles", what, scoreboard.outstanding(), limit));
        scoreboard.discard();
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_idle(string what);
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, status);
      if (status[4]) begin
        if (status[3:0] != 4'd0) begin
          fail($sformatf("%s: STATUS %h has IDLE with PART_BUSY set", what, status));
        end
        if (status[5] != ctrl_value[1]) begin
          fail($sformatf("%s: STATUS.PASS2 is %0d with CTRL.PASS2 %0d", what, status[5], ctrl_value[1]));
        end
        return;
      end
      wait_core(8);
    end
    fail($sformatf("%s: STATUS.IDLE never rose", what));
  endtask

  // Error flags and counters against the bench's own count, then cleared.
  task automatic check_registers(string what);
    bit [31:0] flags;
    flags = '0;
    flags[ERROR_STRAY] = pass2.strays != 0;
    flags[ERROR_OVERFLOW] = pass2.overflows != 0;
    flags[ERROR_LIMIT] = scoreboard.lines_dropped != 0;
    reg_expect(REG_ERROR, flags, {what, ": ERROR"});
    reg_expect(REG_STRAY_COUNT, 32'(pass2.strays), {what, ": STRAY_COUNT"});
    reg_expect(REG_ROW_COUNT, 32'(rows_counted), {what, ": ROW_COUNT"});
    reg_expect(REG_LINE_COUNT, 32'(lines_counted), {what, ": LINE_COUNT"});
    reg_write(REG_ERROR, 32'h7);
    reg_write(REG_STRAY_COUNT, 32'h0);
    reg_write(REG_ROW_COUNT, 32'h0);
    reg_write(REG_LINE_COUNT, 32'h0);
    clear_accounting();
    reg_expect(REG_ERROR, 32'h0, {what, ": ERROR after clear"});
  endtask

  task automatic set_ready_plan(bit level, int cycles);
    ready_plan_level.push_back(level);
    ready_plan_cycles.push_back(cycles);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic void forget_core_state();
    enable_possible = 1'b0;
    ctrl_value = 2'b00;
    pass1.reset();
    pass2.reset();
    scoreboard.discard();
    clear_accounting();
  endfunction

  // Asserted asynchronously; both ports must close at once.
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    line_held = 1'b0;
    forget_core_state();
    #0.002;
    if (judge_ports && (row_ready !== 1'b0 || line_valid !== 1'b0)) begin
      fail("row_ready or line_valid still high just after core_rst_n fell");
    end
  endtask

  // A point inside the next core cycle, clear of both edges.
  task automatic core_phase();
    @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0));
  endtask

  task automatic fab_phase();
    @(posedge fab_clk);
    #(fab_period * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0));
  endtask

  // fab_rst_n is released by a fabric clock edge, as the system must do it.
  bit fab_release;

  always @(posedge fab_clk) begin
    if (fab_release) begin
      fab_rst_n <= 1'b1;
      fab_release = 1'b0;
    end
  end

  // The master leaves reset one cycle ahead, so that it can drive the first cycle.
  task automatic release_fab_reset();
    @(negedge fab_clk);
    master_rst_n = 1'b1;
    fab_release = 1'b1;
    @(posedge fab_clk);
  endtask

  task automatic assert_fab_reset();
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
    wait_fab(8);
    core_phase();
    core_rst_n = 1'b1;
    release_fab_reset();
    wait_core(8);
    judge_ports = 1'b1;
    wait_answer();
  endtask

  // Accesses get ERROR until the core domain has answered the end of a reset.
  task automatic wait_answer();
    bit error;
    bit [31:0] data;
    for (int retry = 0; retry < 100; retry++) begin
      ahb_access(1'b0, REG_ID, 32'h0, 3'd2, error, data);
      if (!error) begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
    end
    fail("the registers never answered after reset");
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  function automatic void all_buckets(output int buckets[$]);
    buckets.delete();
    for (int b = 0; b < 512; b++) begin
      buckets.push_back(b);
    end
  endfunction

  // The bucket of one index in each of the four partitions
  function automatic void per_partition(int index, ref int buckets[$]);
    for (int p = 0; p < 4; p++) begin
      buckets.push_back(128 * p + index);
    end
  endfunction

  // rates of the specification
  localparam real PASS1_MIN_RATE = 3.8;
  localparam int  PASS2_MAX_BUCKET_CYCLES = 1600;
  localparam int  ENGINES = 3;

  // Pass 1 on random keys, then one lone 256-row bucket in pass 2.
  task automatic test_workload();
    int buckets [$];
    row_t rows [$];
    longint span;
    int bucket;
    real start_ns;

    all_buckets(buckets);
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();
    ready_percent = 100;
    for (int i = 0; i < 32768; i++) begin
      rows.push_back(rng.next64());
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    wait (first_beat_cycle >= 0);
    start_ns = $realtime;
    drain("workload pass 1", 100000);
    $display("FIGURE pass1_start_ns %0.1f", start_ns);
    $display("FIGURE pass1_end_ns %0.1f", $realtime);

    span = last_beat_cycle - first_beat_cycle + 1;
    $display("FIGURE pass1_rows_per_cycle %0.3f", real'(rows_counted) / real'(span));
    if (real'(rows_counted) < PASS1_MIN_RATE * real'(span)) begin
      fail($sformatf("pass 1 sustained %0.3f rows per cycle, below the specified %0.1f",
                     real'(rows_counted) / real'(span), PASS1_MIN_RATE));
    end
    span = last_line_cycle - first_beat_cycle + 1;
    $display("FIGURE pass1_end_to_end_rows_per_cycle %0.3f", real'(rows_counted) / real'(span));
    $display("workload: %0d rows in %0d beats, %0d lines, %0d merged", rows_counted, beats_accepted,
             lines_counted, pass1.merges);

    // conservation
    if (scoreboard.rows_seen + pass1.merges != pass1.rows_in) begin
      fail($sformatf("rows out %0d plus merges %0d differ from rows in %0d",
                     scoreboard.rows_seen, pass1.merges, pass1.rows_in));
    end
    if (scoreboard.value_sum != input_value_sum) begin
      fail($sformatf("value sum out %h differs from sum in %h", scoreboard.value_sum, input_value_sum));
    end
    wait_idle("workload pass 1");
    check_registers("workload pass 1");
    check_descs(buckets);

    // lone bucket
    bucket = rng.below(512);
    buckets.delete();
    buckets.push_back(bucket);
    program_buckets(buckets, 5'd2, -1);
    start_pass2();
    start_measure();
    rows.delete();
    for (int i = 0; i < 256; i++) begin
      rows.push_back(row_in(bucket, 23'(rng.next32())));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    drain("workload pass 2", 20000);
    $display("FIGURE pass2_bucket_cycles %0d", last_line_cycle - first_beat_cycle);
    if (last_line_cycle - first_beat_cycle > PASS2_MAX_BUCKET_CYCLES) begin
      fail($sformatf("a lone bucket of 256 rows took %0d cycles, above the specified %0d",
                     last_line_cycle - first_beat_cycle, PASS2_MAX_BUCKET_CYCLES));
    end
    if (scoreboard.value_sum != input_value_sum) begin
      fail("pass 2 value sum not conserved");
    end
    wait_idle("workload pass 2");
    check_registers("workload pass 2");
    check_descs(buckets);
  endtask

  // Equal keys back to back and every other cycle merge into one row.
  task automatic test_merge();
    int buckets [$];
    int same_bank [$];
    int other_bank [$];
    row_t rows [$];
    bit [22:0] low [4];
    bit [22:0] other_low;
    int bucket;
    int count;

    for (int p = 0; p < 4; p++) begin
      bucket = 128 * p + 2 * rng.below(60);
      buckets.push_back(bucket);
      same_bank.push_back(bucket + 2);
      other_bank.push_back(bucket + 1);
    end
    buckets = {buckets, same_bank, other_bank};
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();

    // one key in full beats: four rows a cycle into one partition
    for (int p = 0; p < 4; p++) begin
      low[p] = 23'(rng.next32());
      rows.delete();
      for (int i = 0; i < 48; i++) begin
        rows.push_back(row_in(buckets[p], low[p]));
      end
      add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
    end

    // runs of equal keys, broken by other keys of the same bucket
    for (int p = 0; p < 4; p++) begin
      rows.delete();
      for (int run = 0; run < 12; run++) begin
        other_low = (run % 3 == 2) ? low[p] : 23'(rng.below(4));
        count = 1 + rng.below(6);
        for (int i = 0; i < count; i++) begin
          rows.push_back(row_in(buckets[p], other_low));
        end
      end
      add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
    end
    add_beat('0, 4'b0000, 1'b1, 0);

    // every other cycle with bubbles, once the FIFOs have run empty
    pause(400);
    rows.delete();
    for (int i = 0; i < 16; i++) begin
      rows.push_back(row_in(buckets[0], low[0]));
    end
    for (int i = 0; i < 16; i++) begin
      rows.push_back(row_in(buckets[i % 2 == 0 ? 0 : 4], low[0]));
    end
    add_rows(rows, 1'b0, PACK_SINGLE, GAP_ONE);

    // every other cycle with another bucket between, in the same tail bank and in the other
    for (int p = 0; p < 4; p++) begin
      rows.delete();
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0) begin
          rows.push_back(row_in(buckets[p], low[p]));
        end else begin
          bucket = (i < 20) ? same_bank[p] : other_bank[p];
          rows.push_back(row_in(bucket, 23'(rng.below(3))));
        end
      end
      add_rows(rows, p == 3, PACK_DENSE, GAP_NONE);
    end
    drain("merge runs", 20000);

    // small alphabets over three buckets of each partition, random packing and gaps
    for (int scan = 0; scan < 3; scan++) begin
      rows.delete();
      for (int i = 0; i < 600; i++) begin
        rows.push_back(random_row(rng, buckets, 3));
      end
      add_rows(rows, 1'b1, scan == 0 ? PACK_DENSE : PACK_RANDOM, scan == 2 ? GAP_RANDOM : GAP_NONE);
    end
    drain("merge mixed", 40000);
    $display("merge: %0d rows, %0d merged into the open row", pass1.rows_in, pass1.merges);
    wait_idle("merge");
    check_registers("merge");
    check_descs(buckets);
  endtask

  // Distinct keys of one bucket back to back and every other cycle, across the slot wrap.
  task automatic test_buckets();
    int buckets [$];
    int mates [$];
    row_t rows [$];
    int bucket;

    for (int p = 0; p < 4; p++) begin
      bucket = 128 * p + rng.below(126);
      buckets.push_back(bucket);
      mates.push_back(bucket + 2);
    end
    buckets = {buckets, mates};
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();

    // from an empty bucket, 4 distinct keys a beat, then every other cycle
    for (int p = 0; p < 4; p++) begin
      rows.delete();
      for (int i = 0; i < 43; i++) begin
        rows.push_back(row_in(buckets[p], 23'(i * 104729 + 3)));
      end
      add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
      pause(60);
      rows.delete();
      for (int i = 0; i < 21; i++) begin
        rows.push_back(row_in(buckets[p], 23'(i * 7 + 5)));
      end
      add_rows(rows, p == 3, PACK_SINGLE, GAP_ONE);
    end
    drain("buckets from empty", 20000);

    // every start count, then a burst across the wrap
    for (int start = 0; start < 8; start++) begin
      for (int p = 0; p < 4; p++) begin
        rows.delete();
        for (int i = 0; i < start; i++) begin
          rows.push_back(row_in(buckets[p], 23'(rng.next32())));
        end
        add_rows(rows, 1'b0, PACK_SINGLE, GAP_ONE);
      end
      rows.delete();
      for (int i = 0; i < 40; i++) begin
        rows.push_back(row_in(buckets[i % 4], 23'(rng.next32())));
      end
      add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
      rows.delete();
      for (int i = 0; i < 12; i++) begin
        bucket = buckets[rng.below(4)];
        rows.push_back(row_in(bucket, 23'(rng.next32())));
      end
      add_rows(rows, 1'b1, PACK_SINGLE, GAP_ONE);
    end
    drain("buckets wrap", 40000);

    // distinct keys of one bucket every other cycle, with a bucket of the same bank between
    rows.delete();
    for (int i = 0; i < 64; i++) begin
      rows.push_back(row_in((i % 2 == 0) ? buckets[0] : mates[0], 23'(rng.next32())));
    end
    add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);

    // random traffic over two buckets of each partition, keys that merge now and then
    rows.delete();
    for (int i = 0; i < 800; i++) begin
      rows.push_back(random_row(rng, buckets, 5));
    end
    add_rows(rows, 1'b1, PACK_RANDOM, GAP_RANDOM);
    drain("buckets random", 40000);
    wait_idle("buckets");
    check_registers("buckets");
    check_descs(buckets);
  endtask

  // Last beats that reach 0 to 4 partitions, then two small pass-2 buckets in one partition.
  task automatic test_endmark();
    int buckets [$];
    int pass2_buckets [$];
    row_t rows [$];
    bit [255:0] data;
    bit [3:0] keep;
    int reach;
    int order [4];
    int swap;
    int other;
    int bucket;
    int count;

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) begin
        buckets.push_back(128 * p + 40 * i + rng.below(40));
      end
    end
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();

    for (int scan = 0; scan < 25; scan++) begin
      rows.delete();
      count = 4 * rng.below(12);
      count += rng.below(4);
      for (int i = 0; i < count; i++) begin
        rows.push_back(random_row(rng, buckets, 6));
      end
      add_rows(rows, 1'b0, PACK_RANDOM, GAP_NONE);

      // the last beat reaches a chosen number of partitions
      reach = scan % 5;
      for (int p = 0; p < 4; p++) begin
        order[p] = p;
      end
      for (int p = 3; p > 0; p--) begin
        other = rng.below(p + 1);
        swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        data[64*i +: 64] = rng.next64();
      end
      keep = '0;
      for (int i = 0; i < 4; i++) begin
        if (i < reach) begin
          bucket = buckets[3 * order[i] + rng.below(3)];
          data[64*i +: 64] = row_in(bucket, 23'(rng.below(6) * 7919));
          keep[i] = 1'b1;
        end else if (reach == 1 && i == 1 && scan % 2 == 1) begin
          // two rows of one partition in the last beat
          bucket = buckets[3 * order[0] + rng.below(3)];
          data[64*i +: 64] = row_in(bucket, 23'(rng.next32()));
          keep[i] = 1'b1;
        end
      end
      if (scan % 3 == 2 && keep == 4'b0011) begin
        keep = 4'b0101;
        data[191:128] = data[127:64];
      end
      add_beat(data, keep, 1'b1, scan % 4 == 3 ? 1 : 0);
    end
    drain("end marks", 40000);
    wait_idle("end marks pass 1");
    check_registers("end marks pass 1");
    check_descs(buckets);

    // pass 2: consecutive small buckets in partition 1, one ended by an empty last beat
    pass2_buckets.push_back(128 + 5);
    pass2_buckets.push_back(128 + 9);
    pass2_buckets.push_back(128 + 70);
    pass2_buckets.push_back(256 + 3);
    pass2_buckets.push_back(128 + 6);
    program_buckets(pass2_buckets, 5'd2, -1);
    start_pass2();
    start_measure();
    rows.delete();
    for (int i = 0; i < 9; i++) begin
      rows.push_back(row_in(pass2_buckets[0], 23'(rng.below(5))));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    rows.delete();
    for (int i = 0; i < 5; i++) begin
      rows.push_back(row_in(pass2_buckets[1], 23'(rng.next32())));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    rows.delete();
    for (int i = 0; i < 8; i++) begin
      rows.push_back(row_in(pass2_buckets[2], 23'(rng.next32())));
    end
    add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
    add_beat('0, 4'b0000, 1'b1, 0);

    // a last beat with no bucket open is ignored
    add_beat('0, 4'b0000, 1'b1, 2);
    rows.delete();
    for (int i = 0; i < 13; i++) begin
      rows.push_back(row_in(pass2_buckets[3], 23'(rng.below(9))));
    end
    add_rows(rows, 1'b1, PACK_RANDOM, GAP_NONE);

    // a one-row bucket right behind another in partition 1
    rows.delete();
    rows.push_back(row_in(pass2_buckets[4], 23'(rng.next32())));
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    drain("end marks pass 2", 30000);
    wait_idle("end marks pass 2");
    check_registers("end marks pass 2");
    check_descs(pass2_buckets);
  endtask

  // Pass-2 rows of another bucket are dropped and counted, wherever they stand.
  task automatic test_stray();
    int buckets [$];
    int targets [$];
    row_t rows [$];
    int home;
    int target;
    int position;
    int count;

    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) begin
        buckets.push_back(128 * p + 10 + 30 * round + rng.below(30));
      end
    end
    for (int p = 0; p < 4; p++) begin
      targets.push_back(128 * p + 120);
      targets.push_back(128 * p + 121);
    end
    program_buckets(buckets, 5'd2, -1);
    program_buckets(targets, 5'd3, -1);
    start_pass2();
    start_measure();

    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) begin
        home = buckets[4 * round + p];
        rows.delete();
        count = 20 + rng.below(30);
        for (int i = 0; i < count; i++) begin
          rows.push_back(row_in(home, 23'(rng.below(40))));
        end

        // a stray aimed at each other partition and one of the same partition
        for (int q = 0; q < 4; q++) begin
          target = (q == p) ? 128 * p + 121 : 128 * q + 120;
          if (round == 2 && q == p) begin
            target = 128 * p + 120;
          end
          position = 1 + rng.below(rows.size() - 1);
          rows.insert(position, row_in(target, 23'(rng.next32())));
        end

        // strays in the last beat, or a last beat of strays only
        if (round == 1) begin
          rows.push_back(row_in(128 * ((p + 1) % 4) + 120, 23'(rng.next32())));
        end
        if (round == 2) begin
          while (rows.size() % 4 != 0) begin
            rows.push_back(row_in(home, 23'(rng.below(40))));
          end
          for (int i = 0; i < 4; i++) begin
            rows.push_back(row_in(128 * ((p + i) % 4) + 120 + (i % 2), 23'(rng.next32())));
          end
        end
        add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
      end
    end
    drain("stray", 40000);
    $display("stray: %0d rows dropped as strays", pass2.strays);
    wait_idle("stray");
    check_registers("stray");
    check_descs(buckets);
    check_descs(targets);
  endtask

  // A pass-1 table of random rows over four buckets of each partition, queued
  // at the row port for the reset runs to cut into.
  task automatic start_reset_traffic(ref int buckets[$], input int count, input int percent);
    row_t rows [$];

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        buckets.push_back(128 * p + 30 * i + rng.below(30));
      end
    end
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();
    ready_percent = percent;
    for (int i = 0; i < count; i++) begin
      rows.push_back(random_row(rng, buckets, 0));
    end
    add_rows(rows, 1'b1, PACK_RANDOM, GAP_NONE);
  endtask

  // Core reset across AHB accesses, in mid-traffic, and with an access and a beat just after.
  task automatic test_core_reset();
    int offsets [9] = '{-4, -2, 0, 2, 4, 6, 9, 13, 18};
    int write_errors;
    int read_errors;
    real post_delay;
    real release_delay;
    int buckets [$];
    int write_id;
    int read_id;
    bit error;
    bit [31:0] data;
    bit [63:0] desc_old;
    bit [63:0] desc_new;
    bit [63:0] value;
    int desc_bucket;
    bit answered;
    row_t rows [$];
    int access_id;
    bit access_write;

    // A write then a read, with reset pulses of 1 to 6 cycles from a few cycles before
    // the write to the read. The staged LO is 0 in every descriptor value here, so that
    // an interrupted commit can only give the old or the new value.
    desc_bucket = 300;
    desc_old = {32'h1234_0000 | 32'(rng.below(65536)), 32'h0};
    desc_write(desc_bucket, desc_old);
    write_errors = 0;
    read_errors = 0;
    for (int width = 1; width <= 6; width++) begin
      for (int step = 0; step < 9; step++) begin
        @(negedge fab_clk);
        if (offsets[step] < 0) begin
          #(core_period * real'(rng.below(1000)) / 1000.0);
          assert_core_reset();
          post_delay = core_period * real'(-offsets[step]);
          release_delay = core_period * real'(width);
          if (post_delay < release_delay) begin
            #(post_delay);
          end else begin
            #(release_delay);
            core_rst_n = 1'b1;
            #(post_delay - release_delay);
          end
        end
        if (step == 5) begin
          desc_new = {rng.next32(), 32'h0};
          write_id = ahb.post(1'b1, desc_address(desc_bucket) + 16'd4, desc_new[63:32], 3'd2, 1'b1, 0, 1'b0);
        end else begin
          write_id = ahb.post(1'b1, REG_CTRL, 32'h2, 3'd2, 1'b1, 0, 1'b0);
        end
        read_id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0);
        if (offsets[step] < 0) begin
          if (post_delay < release_delay) begin
            #(release_delay - post_delay);
            core_rst_n = 1'b1;
          end
        end else begin
          #(core_period * (real'(offsets[step]) + real'(rng.below(1000)) / 1000.0));
          assert_core_reset();
          #(core_period * real'(width));
          core_rst_n = 1'b1;
        end
        ahb.wait_done(write_id);
        ahb.wait_done(read_id);
        write_errors += int'(!ahb.okay(write_id));
        read_errors += int'(!ahb.okay(read_id));
        if (ahb.okay(read_id) && ahb.rdata_of(read_id) != ID_VALUE) begin
          fail($sformatf("read of ID after a reset pulse of %0d cycles returned %h", width, ahb.rdata_of(read_id)));
        end

        // the core answers again
        answered = 1'b0;
        for (int retry = 0; retry < 100 && !answered; retry++) begin
          ahb_access(1'b0, REG_CTRL, 32'h0, 3'd2, error, data);
          answered = !error;
        end
        if (!answered) begin
          fail("the core never answered after a reset pulse");
        end
        if (step == 5) begin
          desc_read(desc_bucket, value);
          if (value != desc_old && value != desc_new) begin
            fail($sformatf("descriptor %0d reads %h after an interrupted write, neither %h nor %h",
                           desc_bucket, value, desc_old, desc_new));
          end
          desc_old = value;
          if (data != 32'h0) begin
            fail($sformatf("CTRL reads %h after a core reset", data));
          end
        end else begin
          if (!ahb.okay(write_id) && data != 32'h0) begin
            fail($sformatf("write of CTRL answered ERROR was carried out (width %0d, step %0d)", width, step));
          end
          if (data != 32'h0 && data != 32'h2) begin
            fail($sformatf("CTRL reads %h", data));
          end
        end
        reg_expect(REG_ID, ID_VALUE, "ID after a reset pulse");
        reg_read(REG_STATUS, data);
        write_ctrl(32'h0);
      end
    end
    $display("core_reset: of 54 writes %0d and of 54 reads %0d answered ERROR", write_errors, read_errors);

    // every access is refused while the core is held in reset
    assert_core_reset();
    wait_core(30);
    write_id = ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b1, 0, 1'b0);
    read_id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0);
    ahb.wait_done(read_id);
    if (ahb.okay(write_id) || ahb.okay(read_id)) begin
      fail("an access was answered OKAY while the core was in reset");
    end
    core_phase();
    core_rst_n = 1'b1;
    wait_core(20);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write refused in reset");

    // resets in mid-traffic, with a beat and an access in the first cycle after each
    start_reset_traffic(buckets, 6000, 80);
    for (int round = 0; round < 5; round++) begin
      wait_core(100 + rng.below(300));
      core_phase();
      assert_core_reset();
      #(core_period * real'(1 + rng.below(20)));
      #(core_period * real'(rng.below(1000)) / 1000.0);
      core_rst_n = 1'b1;

      access_write = round % 2 == 1;
      if (access_write) begin
        enable_possible = 1'b1;
        access_id = ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b1, 0, 1'b0);
      end else begin
        access_id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0);
      end
      ahb.wait_done(access_id);
      if (!access_write && ahb.okay(access_id) && ahb.rdata_of(access_id) != ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after a core reset returned %h", ahb.rdata_of(access_id)));
      end
      if (access_write && !ahb.okay(access_id)) begin
        enable_possible = 1'b0;
      end

      // wait for the core to answer, then the outcome of the first access
      answered = 1'b0;
      for (int retry = 0; retry < 100 && !answered; retry++) begin
        ahb_access(1'b0, REG_CTRL, 32'h0, 3'd2, error, data);
        answered = !error;
      end
      if (!answered) begin
        fail("the core never answered after a reset in traffic");
      end
      if (data != (access_write && ahb.okay(access_id) ? 32'h1 : 32'h0)) begin
        fail($sformatf("CTRL reads %h after the first access after reset (%s)", data,
                       ahb.okay(access_id) ? "OKAY" : "ERROR"));
      end
      if (access_write && ahb.okay(access_id)) begin
        ctrl_value = 2'b01;
      end

      // the held beat goes in once the unit is set up again
      write_ctrl(32'h0);
      program_buckets(buckets, 5'd1, -1);
      write_ctrl(32'h1);
    end
    drain("core reset traffic", 60000);
    wait_idle("core reset traffic");
    check_registers("core reset traffic");
    check_descs(buckets);

    // A core reset clears every bucket's open flag and slot count. Each bucket
    // holds an open row and one evicted row when the reset comes, and after it
    // one row a bucket and the end mark must give lines of that row alone.
    all_buckets(buckets);
    program_buckets(buckets, 5'd2, -1);
    start_pass1();
    start_measure();
    rows.delete();
    for (int round = 0; round < 2; round++) begin
      foreach (buckets[i]) begin
        rows.push_back(row_in(buckets[i], 23'(round)));
      end
    end
    add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
    drain("bucket state before a core reset", 20000);
    wait_idle("bucket state before a core reset");
    core_phase();
    assert_core_reset();
    wait_core(3);
    core_rst_n = 1'b1;
    wait_answer();
    program_buckets(buckets, 5'd3, -1);
    start_pass1();
    start_measure();
    rows.delete();
    foreach (buckets[i]) begin
      rows.push_back(row_in(buckets[i], 23'(2)));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    drain("bucket state after a core reset", 20000);
    if (lines_counted != 512) begin
      fail($sformatf("%0d lines after a core reset, one for each of the 512 buckets expected", lines_counted));
    end
    wait_idle("bucket state after a core reset");
    check_registers("bucket state after a core reset");

    check_reset_recovery();
  endtask

  // Recovery from a core reset. After a long reset the core side lowers its
  // reset indication at the fifth core_clk edge after core_rst_n rises: two edges
  // of the reset synchronizer, two of the acknowledge's synchronizer and one of
  // the indication's register. The fabric side sees it fall at the second fab_clk
  // edge after that, which ends the handshake. A transfer whose address phase
  // comes before that edge must get ERROR, and one from that edge on must get
  // OKAY. After a pulse of any length, one between two core_clk edges included, a
  // transfer sampled 12 or more fab_clk cycles after the release must get OKAY,
  // and the pulse must have cleared CTRL.
  task automatic check_reset_recovery();
    real release_ns;
    real indication_ns;
    real seen_ns;
    real edge_ns;
    bit clear;
    int id;
    int judged;
    int refused;

    judged = 0;
    refused = 0;
    for (int trial = 0; trial < 32; trial++) begin
      @(negedge fab_clk);
      assert_core_reset();
      wait_core(40);
      fab_phase();
      release_ns = $realtime;
      core_rst_n = 1'b1;

      // Edges closer than 20 ps are not judged, since their order is not defined.
      clear = release_ns - core_edge_ns > 0.02 && core_edge_ns + core_period - release_ns > 0.02;
      indication_ns = core_edge_ns + 5.0 * core_period;
      edge_ns = fab_edge_ns + fab_period;
      while (edge_ns < indication_ns) begin
        edge_ns += fab_period;
      end
      clear = clear && edge_ns - indication_ns > 0.02 && indication_ns - (edge_ns - fab_period) > 0.02;
      seen_ns = edge_ns + fab_period;

      repeat (1 + trial % 4) @(posedge fab_clk);
      #0.1;
      id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0);
      ahb.wait_done(id);
      if (clear) begin
        judged++;
        if (address_ns < seen_ns - 0.01) begin
          refused++;
          if (ahb.okay(id)) begin
            fail($sformatf("a read sampled %0.3f ns after core_rst_n rose was answered OKAY, %s %0.3f ns",
                           address_ns - release_ns, "before the reset indication could be seen low at",
                           seen_ns - release_ns));
          end
        end else if (!ahb.okay(id)) begin
          fail($sformatf("a read sampled %0.3f ns after core_rst_n rose was answered ERROR, %s %0.3f ns",
                         address_ns - release_ns, "after the reset indication was seen low at",
                         seen_ns - release_ns));
        end
      end
      wait_answer();
    end
    $display("core_reset: %0d transfers judged against the recovery edge, %0d of them before it",
             judged, refused);
    if (refused < 8 || judged - refused < 8) begin
      fail($sformatf("bench: only %0d transfers before the recovery edge and %0d after it",
                     refused, judged - refused));
    end

    // pulses of any length, sub-cycle ones included
    for (int trial = 0; trial < 12; trial++) begin
      write_ctrl(32'h2);
      @(posedge core_clk);
      #(0.05 + 0.2 * real'(rng.below(1000)) / 1000.0);
      assert_core_reset();
      if (trial % 3 == 0) begin
        #(0.1 + 0.3 * real'(rng.below(1000)) / 1000.0);
      end else begin
        #(core_period * (1.0 + real'(rng.below(6000)) / 1000.0));
      end
      release_ns = $realtime;
      core_rst_n = 1'b1;
      repeat (11) @(posedge fab_clk);
      #0.1;
      id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0);
      ahb.wait_done(id);
      if (address_ns - release_ns < 12.0 * fab_period) begin
        fail($sformatf("bench: the read came %0.3f ns after the release", address_ns - release_ns));
      end
      if (!ahb.okay(id) || ahb.rdata_of(id) != ID_VALUE) begin
        fail($sformatf("a read %0.3f ns after a core reset pulse of trial %0d was answered %s with %h",
                       address_ns - release_ns, trial, ahb.okay(id) ? "OKAY" : "ERROR", ahb.rdata_of(id)));
      end
      reg_expect(REG_CTRL, 32'h0, "CTRL after a short core reset pulse");
    end
  endtask

  // Short core reset pulses while beats and lines move. A pulse of any length
  // resets the core domain, so neither port may transfer at the first edge after
  // core_rst_n falls, row_ready must then stay low until CTRL.ENABLE is set again,
  // and no line from before the pulse may be sent. The pulses fall and rise
  // between two core_clk edges, span one edge, or last one to four cycles, each
  // at a random phase.
  task automatic test_reset_pulse();
    int buckets [$];
    real width;

    start_reset_traffic(buckets, 16000, 90);

    for (int round = 0; round < 24; round++) begin
      wait_core(150 + rng.below(150));
      @(posedge core_clk);
      case (round % 4)
        0: begin
          #(0.05 + 0.2 * real'(rng.below(1000)) / 1000.0);
          width = 0.1 + 0.4 * real'(rng.below(1000)) / 1000.0;
        end
        1: begin
          width = core_period * (0.5 + 0.4 * real'(rng.below(1000)) / 1000.0);
          #(width);
          width = core_period - width + core_period * (0.05 + 0.8 * real'(rng.below(1000)) / 1000.0);
        end
        2: begin
          #(core_period * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0));
          width = core_period * (1.0 + real'(rng.below(1000)) / 1000.0);
        end
        default: begin
          #(core_period * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0));
          width = core_period * (2.0 + 2.0 * real'(rng.below(1000)) / 1000.0);
        end
      endcase
      assert_core_reset();
      lines_quiet = 1'b1;
      #(width);
      core_rst_n = 1'b1;

      // the beats wait at the port while software sets the unit up again
      wait_answer();
      reg_expect(REG_CTRL, 32'h0, "CTRL after a short core reset pulse");
      program_buckets(buckets, 5'd1, -1);
      start_pass1();
    end
    drain("reset pulses", 60000);
    wait_idle("reset pulses");
    check_registers("reset pulses");
    check_descs(buckets);
  endtask

  // Fabric resets with transfers in the first cycles after, and while an access is pending.
  task automatic test_fab_reset();
    int far_bucket;
    int probe_bucket;
    bit [63:0] far_value;
    bit [63:0] probe_value;
    bit [63:0] new_value;
    bit [63:0] value;
    int write_id;
    int read_id;
    int first_id;
    int second_id;
    int delay;
    bit do_write;

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        traffic_buckets.push_back(128 * p + 20 * i + rng.below(20));
      end
    end
    program_buckets(traffic_buckets, 5'd1, -1);
    far_bucket = 511;
    probe_bucket = 510;
    far_value = rng.next64();
    probe_value = rng.next64();
    desc_write(far_bucket, far_value);
    desc_write(probe_bucket, probe_value);
    start_pass1();
    start_measure();
    ready_percent = 90;
    traffic_on = 1'b1;
    wait_core(200);

    // a write then a read in each of the first three fabric cycles
    for (int offset = 0; offset < 3; offset++) begin
      new_value = rng.next64();
      reg_write(desc_address(far_bucket), new_value[31:0]);
      fab_phase();
      assert_fab_reset();
      wait_fab(3);
      @(negedge fab_clk);
      master_rst_n = 1'b1;
      if (offset == 0) begin
        write_id = ahb.post(1'b1, desc_address(far_bucket) + 16'd4, new_value[63:32], 3'd2, 1'b1, 0, 1'b0);
        read_id = ahb.post(1'b0, desc_address(far_bucket), 32'h0, 3'd2, 1'b1, 0, 1'b0);
      end
      fab_release = 1'b1;
      @(posedge fab_clk);
      for (int i = 0; i < offset; i++) begin
        @(negedge fab_clk);
      end
      if (offset != 0) begin
        write_id = ahb.post(1'b1, desc_address(far_bucket) + 16'd4, new_value[63:32], 3'd2, 1'b1, 0, 1'b0);
        read_id = ahb.post(1'b0, desc_address(far_bucket), 32'h0, 3'd2, 1'b1, 0, 1'b0);
      end
      ahb.wait_done(read_id);
      if (!ahb.okay(write_id) || !ahb.okay(read_id)) begin
        fail($sformatf("transfer in fabric cycle %0d after reset answered ERROR", offset));
      end else if (ahb.rdata_of(read_id) != new_value[31:0]) begin
        fail($sformatf("write and read in fabric cycle %0d after reset: read %h, expected %h",
                       offset, ahb.rdata_of(read_id), new_value[31:0]));
      end
      reg_expect(desc_address(far_bucket) + 16'd4, new_value[63:32], "descriptor HI after a fabric reset");
      far_value = new_value;
    end

    // a short fabric reset while a descriptor access waits in the core domain; every
    // third pulse rises before the next fabric edge
    for (int round = 0; round < 18; round++) begin
      delay = 1 + round % 6;
      do_write = round >= 9;
      new_value = rng.next64();
      if (do_write) begin
        reg_write(desc_address(far_bucket), new_value[31:0]);
      end
      @(negedge fab_clk);
      if (do_write) begin
        first_id = ahb.post(1'b1, desc_address(far_bucket) + 16'd4, new_value[63:32], 3'd2, 1'b1, 0, 1'b0);
      end else begin
        first_id = ahb.post(1'b0, desc_address(far_bucket), 32'h0, 3'd2, 1'b1, 0, 1'b0);
      end
      wait_fab(delay);
      if (round % 3 == 2) begin
        #(fab_period * (0.05 + 0.3 * real'(rng.below(1000)) / 1000.0));
        assert_fab_reset();
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        master_rst_n = 1'b1;
        read_id = ahb.post(1'b0, desc_address(probe_bucket), 32'h0, 3'd2, 1'b1, 0, 1'b0);
        second_id = ahb.post(1'b0, desc_address(probe_bucket) + 16'd4, 32'h0, 3'd2, 1'b1, 0, 1'b0);
      end else begin
        #(fab_period * real'(rng.below(900)) / 1000.0);
        assert_fab_reset();
        wait_fab(1 + round % 3);
        @(negedge fab_clk);
        master_rst_n = 1'b1;
        read_id = ahb.post(1'b0, desc_address(probe_bucket), 32'h0, 3'd2, 1'b1, 0, 1'b0);
        second_id = ahb.post(1'b0, desc_address(probe_bucket) + 16'd4, 32'h0, 3'd2, 1'b1, 0, 1'b0);
        fab_release = 1'b1;
        @(posedge fab_clk);
      end
      ahb.wait_done(second_id);
      if (!ahb.okay(read_id) || !ahb.okay(second_id)) begin
        fail("read after a short fabric reset answered ERROR");
      end else if ({ahb.rdata_of(second_id), ahb.rdata_of(read_id)} != probe_value) begin
        fail($sformatf("read after a short fabric reset returned %h, expected %h",
                       {ahb.rdata_of(second_id), ahb.rdata_of(read_id)}, probe_value));
      end
      desc_read(far_bucket, value);
      if (value != far_value && !(do_write && value == new_value)) begin
        fail($sformatf("descriptor %0d reads %h after a fabric reset, expected %h%s", far_bucket, value,
                       far_value, do_write ? " or the new value" : ""));
      end
      far_value = value;
      reg_expect(REG_CTRL, 32'h1, "CTRL after a fabric reset");
    end

    // transfers while the slave alone is in reset are not taken and do not stall the bus
    for (int round = 0; round < 3; round++) begin
      new_value = rng.next64();
      fab_phase();
      fab_rst_n = 1'b0;
      write_id = ahb.post(1'b1, desc_address(far_bucket), new_value[31:0], 3'd2, 1'b1, 0, 1'b0);
      first_id = ahb.post(1'b1, desc_address(far_bucket) + 16'd4, new_value[63:32], 3'd2, 1'b1, 0, 1'b0);
      read_id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0);
      wait_fab(8 + round);
      if (!ahb.finished(read_id)) begin
        fail("the slave held the bus while fab_rst_n was low");
      end
      @(negedge fab_clk);
      fab_release = 1'b1;
      @(posedge fab_clk);
      ahb.wait_done(read_id);
      desc_read(far_bucket, value);
      if (value != far_value) begin
        fail($sformatf("descriptor %0d reads %h after writes during fabric reset, expected %h",
                       far_bucket, value, far_value));
      end
    end

    traffic_on = 1'b0;
    wait_core(2);
    add_beat('0, 4'b0000, 1'b1, 0);
    drain("fabric reset traffic", 40000);
    wait_idle("fabric reset traffic");
    check_registers("fabric reset traffic");
    check_descs(traffic_buckets);
  endtask

  // The merge grants the partitions round robin in the order 0, 2, 1, 3. With
  // line_ready low, a first table fills the merge with lines of partition 0 alone,
  // and then every partition gets the same rows in buckets of its own, so that
  // each has lines waiting. line_ready then takes one line in eight cycles, so a
  // partition's skid refills long before its next turn. After the lines that
  // partition 0 had alone, the lines must leave in the rotation, starting with
  // partition 2, until partitions 1 to 3 run out.
  task automatic check_merge_order();
    int rotation [4] = '{0, 2, 1, 3};
    int next_of [4];
    int buckets [$];
    row_t rows [$];
    int base;
    int first;
    bit [255:0] data;
    bit [22:0] low;

    base = rng.below(120);
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) begin
        buckets.push_back(128 * p + base + j);
      end
    end
    buckets.push_back(base + 5);
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();
    set_ready_plan(1'b0, 900);
    for (int i = 0; i < 70; i++) begin
      set_ready_plan(1'b1, 1);
      set_ready_plan(1'b0, 7);
    end
    line_partitions.delete();
    order_watch = 1'b1;

    // sixteen lines of partition 0 alone
    for (int i = 0; i < 129; i++) begin
      rows.push_back(row_in(base + 5, 23'(i)));
    end
    add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
    pause(300);

    // two full lines a bucket and a partial one at the end mark, in every partition
    for (int k = 0; k < 17; k++) begin
      for (int j = 0; j < 4; j++) begin
        low = 23'(rng.next32());
        for (int p = 0; p < 4; p++) begin
          data[64*p +: 64] = make_row(128 * p + base + j, low, rng.next32());
        end
        add_beat(data, 4'b1111, k == 16 && j == 3, 0);
      end
    end
    drain("merge order", 20000);
    order_watch = 1'b0;

    for (int i = 0; i < 4; i++) begin
      next_of[rotation[i]] = rotation[(i + 1) % 4];
    end
    first = 0;
    while (first < line_partitions.size() && line_partitions[first] == 0) begin
      first++;
    end
    if (line_partitions.size() != 65 || first == 0 || first > 16) begin
      fail($sformatf("merge order: %0d lines, %0d of partition 0 first", line_partitions.size(), first));
    end else if (line_partitions[first] != 2) begin
      fail($sformatf("merge order: partition %0d came first after partition 0", line_partitions[first]));
    end else begin
      for (int i = first + 1; i < first + 48; i++) begin
        if (line_partitions[i] != next_of[line_partitions[i - 1]]) begin
          fail($sformatf("merge order: line %0d came from partition %0d after partition %0d", i,
                         line_partitions[i], line_partitions[i - 1]));
          break;
        end
      end
    end
    wait_idle("merge order");
    check_registers("merge order");
    check_descs(buckets);
  endtask

  // A long stall fills the path from one partition to the line port, with the
  // merge, the partition's skid and its output queue full and the tail pipeline
  // waiting behind them. The top raises out_ready as soon as the skid has room
  // for every line that can still arrive, and the interface bounds from that
  // rule how soon the lines held on the path leave once line_ready rises.
  localparam int STALL_LINES = 11;
  localparam int STALL_RECOVERY_CYCLES = 16;

  task automatic check_stall_recovery();
    int buckets [$];
    row_t rows [$];
    longint span;

    for (int p = 0; p < 4; p++) begin
      buckets.push_back(128 * p + rng.below(128));
    end
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();
    ready_percent = 100;
    foreach (buckets[p]) begin
      rows.delete();
      for (int i = 0; i < 8 * 20; i++) begin
        rows.push_back(row_in(buckets[p], 23'(i)));
      end
      add_rows(rows, 1'b0, PACK_DENSE, GAP_NONE);
      set_ready_plan(1'b0, 600);
      line_cycles.delete();
      order_watch = 1'b1;
      while (line_cycles.size() < STALL_LINES) begin
        @(posedge core_clk);
      end
      order_watch = 1'b0;
      span = line_cycles[STALL_LINES - 1] - line_cycles[0];
      $display("backpressure: partition %0d sent %0d lines in %0d cycles after a long stall", p,
               STALL_LINES, span);
      if (span > STALL_RECOVERY_CYCLES) begin
        fail($sformatf("partition %0d took %0d cycles for its first %0d lines after a long stall, limit %0d",
                       p, span, STALL_LINES, STALL_RECOVERY_CYCLES));
      end
      drain("stall recovery", 20000);
    end
    add_beat('0, 4'b0000, 1'b1, 0);
    drain("stall recovery flush", 20000);
    wait_idle("stall recovery");
    check_registers("stall recovery");
    check_descs(buckets);
  endtask

  // line_ready low for 1, 2 and 500 cycles with rows of two buckets of one tail bank.
  task automatic test_backpressure();
    int buckets [$];
    int mates [$];
    int others [$];
    row_t rows [$];
    int bucket;

    check_merge_order();
    check_stall_recovery();

    for (int p = 0; p < 4; p++) begin
      bucket = 128 * p + 2 * rng.below(60);
      buckets.push_back(bucket);
      mates.push_back(bucket + 2);
      others.push_back(bucket + 1);
    end
    buckets = {buckets, mates, others};
    program_buckets(buckets, 5'd1, -1);

    // a third bucket runs out of lines, so that dropped lines queue beside sent ones
    program_buckets(others, 5'd1, 3);
    start_pass1();
    start_measure();

    // rows alternate between two buckets of one bank, one of them with merging keys
    for (int i = 0; i < 3200; i++) begin
      case (i % 4)
        0, 2:    rows.push_back(row_in(buckets[(i / 4) % 4], 23'(rng.below(3))));
        1:       rows.push_back(row_in(mates[(i / 4) % 4], 23'(rng.next32())));
        default: begin
          bucket = rng.chance(50) ? mates[(i / 4) % 4] : others[(i / 4) % 4];
          rows.push_back(row_in(bucket, 23'(rng.below(4))));
        end
      endcase
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);

    set_ready_plan(1'b1, 60);
    set_ready_plan(1'b0, 500);
    for (int i = 0; i < 40; i++) begin
      set_ready_plan(1'b1, 1);
      set_ready_plan(1'b0, 1 + i % 2);
    end
    for (int i = 0; i < 30; i++) begin
      set_ready_plan(1'b1, 1 + rng.below(2));
      set_ready_plan(1'b0, 2);
    end
    set_ready_plan(1'b0, 500);
    for (int i = 0; i < 60; i++) begin
      set_ready_plan(1'b1, 2);
      set_ready_plan(1'b0, 1);
    end
    ready_percent = 50;
    drain("backpressure pass 1", 60000);
    wait_idle("backpressure pass 1");
    check_registers("backpressure pass 1");
    check_descs(buckets);

    // pass 2 with the engines stalled at write-out
    buckets.delete();
    for (int p = 0; p < 4; p++) begin
      buckets.push_back(128 * p + 64 + rng.below(60));
    end
    program_buckets(buckets, 5'd2, -1);
    start_pass2();
    start_measure();
    foreach (buckets[i]) begin
      rows.delete();
      for (int j = 0; j < 100 + 30 * i; j++) begin
        rows.push_back(row_in(buckets[i], 23'(rng.below(120))));
      end
      add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    end
    ready_percent = 30;
    set_ready_plan(1'b1, 900);
    set_ready_plan(1'b0, 500);
    for (int i = 0; i < 40; i++) begin
      set_ready_plan(1'b1, 1);
      set_ready_plan(1'b0, 1 + i % 2);
    end
    drain("backpressure pass 2", 40000);
    ready_percent = 100;
    wait_idle("backpressure pass 2");
    check_registers("backpressure pass 2");
    check_descs(buckets);
  endtask

  // Sustained pass 2 on buckets sized from their ROWS fields, in both orders, and overflow.
  task automatic test_pass2();
    int buckets [$];
    int order [$];
    row_t rows [$];
    bit [63:0] value;
    bit [15:0] rows_before [512];
    bit [31:0] status;
    int size;
    int base;
    longint span;

    // pass 1 makes the buckets
    base = rng.below(100);
    for (int i = 0; i < 12; i++) begin
      per_partition(base + i, buckets);
    end
    program_buckets(buckets, 5'd1, -1);
    foreach (buckets[i]) begin
      rows_before[buckets[i]] = scoreboard.desc_rows[buckets[i]];
      scoreboard.collected[buckets[i]].delete();
    end
    start_pass1();
    start_measure();
    scoreboard.collect = 1'b1;
    // buckets take turns, and a key is often repeated within its bucket
    for (int j = 0; j < 250; j++) begin
      foreach (buckets[i]) begin
        if (j > 0 && rng.chance(8)) begin
          rows.push_back(row_in(buckets[i], rows[rows.size() - buckets.size()][54:32]));
        end else begin
          rows.push_back(row_in(buckets[i], 23'(rng.next32())));
        end
      end
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    drain("pass 2 source", 30000);
    scoreboard.collect = 1'b0;
    wait_idle("pass 2 source");
    check_registers("pass 2 source");

    // the ROWS field sizes each bucket, as the DMA does
    start_pass2();
    foreach (buckets[i]) begin
      desc_read(buckets[i], value);
      if (value != scoreboard.desc_value(buckets[i])) begin
        fail($sformatf("descriptor %0d reads %h, expected %h", buckets[i], value, scoreboard.desc_value(buckets[i])));
      end
      size = int'(value[63:48] - rows_before[buckets[i]]);
      if (size != scoreboard.collected[buckets[i]].size()) begin
        fail($sformatf("bucket %0d: ROWS counts %0d rows, the lines held %0d", buckets[i], size,
                       scoreboard.collected[buckets[i]].size()));
      end
    end
    program_buckets(buckets, 5'd2, -1);

    // interleaved: b, b+128, b+256, b+384, b+1, ...
    start_measure();
    foreach (buckets[i]) begin
      rows = scoreboard.collected[buckets[i]];
      add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    end
    drain("pass 2 interleaved", 40000);
    span = last_line_cycle - first_beat_cycle + 1;
    $display("FIGURE pass2_interleaved_rows_per_cycle %0.3f", real'(rows_counted) / real'(span));

    // address order: six buckets of partition 0, then six of partition 1
    order.delete();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 6; i++) begin
        order.push_back(buckets[4 * i + p]);
      end
    end
    wait_idle("pass 2 interleaved");
    check_registers("pass 2 interleaved");
    start_measure();
    foreach (order[i]) begin
      rows = scoreboard.collected[order[i]];
      add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    end
    drain("pass 2 address order", 60000);
    span = last_line_cycle - first_beat_cycle + 1;
    $display("FIGURE pass2_address_order_rows_per_cycle %0.3f", real'(rows_counted) / real'(span));
    wait_idle("pass 2 address order");
    check_registers("pass 2 address order");
    check_descs(buckets);

    // Over 256 rows, the first 256 are kept. Each partition's overflow is checked on its
    // own, then a bucket of exactly 256 rows sets no flag.
    order.delete();
    for (int p = 0; p < 4; p++) begin
      order.push_back(128 * p + 127);
    end
    order.push_back(126);
    program_buckets(order, 5'd3, -1);
    foreach (order[i]) begin
      start_measure();
      rows.delete();
      size = (i == 4) ? 256 : (i == 1) ? 257 : 258 + 21 * i;
      for (int j = 0; j < size; j++) begin
        rows.push_back(row_in(order[i], 23'(rng.below(1 << 20))));
      end
      add_rows(rows, 1'b1, i == 4 ? PACK_RANDOM : PACK_DENSE, GAP_NONE);

      // only the partition that sorts is busy
      while (beats.size() != 0 || head_shown) begin
        @(posedge core_clk);
      end
      wait_core(20);
      reg_read(REG_STATUS, status);
      if (status[5:0] != {2'b10, 4'(1 << (order[i] / 128))}) begin
        fail($sformatf("STATUS %h while bucket %0d sorts", status, order[i]));
      end
      drain("pass 2 overflow", 30000);
      $display("pass2: bucket %0d of %0d rows, %0d dropped above 256", order[i], size, pass2.overflows);
      wait_idle("pass 2 overflow");
      check_registers("pass 2 overflow");
    end
    check_descs(order);

    // One bucket of 256 rows for each engine of a partition, back to back, and a
    // bucket of 128 rows for another partition behind them. The buckets load into
    // the idle engines at one row a cycle, so the partition has taken its 768 rows
    // after 768 cycles and the top path of about 15 more. The other bucket then
    // goes at a beat a cycle, and its last beat must be taken 32 cycles later at
    // most. Each bucket of the engines spreads its rows over every digit value.
    order.delete();
    base = 128 * rng.below(4) + rng.below(100);
    for (int i = 0; i < ENGINES; i++) begin
      order.push_back(base + 9 * i);
    end
    order.push_back(128 * ((base / 128 + 1) % 4) + rng.below(100));
    program_buckets(order, 5'd4, -1);
    start_measure();
    for (int i = 0; i < ENGINES; i++) begin
      spread_rows(order[i], i, rows);
      add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    end
    rows.delete();
    for (int j = 0; j < 128; j++) begin
      rows.push_back(row_in(order[ENGINES], 23'(rng.next32())));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    drain("pass 2 engines", 30000);
    span = last_beat_cycle - first_beat_cycle + 1;
    $display("pass2: %0d buckets of 256 rows for one partition and 128 rows for another taken in %0d cycles",
             ENGINES, span);
    if (span > 256 * ENGINES + 15 + 32) begin
      fail($sformatf("the row port took %0d cycles for %0d buckets of 256 rows loading into idle engines",
                     span, ENGINES));
    end
    wait_idle("pass 2 engines");
    check_registers("pass 2 engines");
    check_descs(order);

    check_overlapping_buckets();
  endtask

  // Eight rounds of three buckets of 256 rows for every partition. The three
  // buckets of a partition go back to back and fill its engines from engine 0
  // up, so each engine of each partition sees every start offset pattern of
  // offset_rows on every digit.
  task automatic test_offsets();
    int buckets [$];
    int base;
    int bucket;
    row_t rows [$];

    base = rng.below(128 - 8 * ENGINES);
    for (int round = 0; round < 8; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        per_partition(base + ENGINES * round + e, buckets);
      end
    end
    program_buckets(buckets, 5'd6, -1);
    start_pass2();
    start_measure();

    // interleaved as the DMA sends them, then idle before the next round
    for (int round = 0; round < 8; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int p = 0; p < 4; p++) begin
          bucket = 128 * p + base + ENGINES * round + e;
          offset_rows(bucket, round + e, rows);
          add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
        end
      end
      drain($sformatf("offsets round %0d", round), 20000);
      wait_idle($sformatf("offsets round %0d", round));
    end
    if (scoreboard.value_sum != input_value_sum) begin
      fail("offsets: value sum not conserved");
    end
    check_registers("offsets");
    check_descs(buckets);
  endtask

  // Buckets of one partition sorted while another is written out. In each
  // partition two buckets of 256 rows load into two engines, and once the line
  // port shows the second of them, two small buckets go to the idle engines and
  // are sorted before it ends. The interface leaves the order of their lines
  // free, so only each bucket's own lines are judged.
  task automatic check_overlapping_buckets();
    int long_bucket [2][4];
    int short_bucket [2][4];
    int buckets [$];
    int base;
    bit sent [4];
    int sent_count;
    row_t rows [$];

    base = rng.below(30);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 2; i++) begin
        long_bucket[i][p] = 128 * p + base + 4 * i;
        short_bucket[i][p] = 128 * p + base + 4 * i + 2;
        buckets.push_back(long_bucket[i][p]);
        buckets.push_back(short_bucket[i][p]);
      end
    end
    program_buckets(buckets, 5'd5, -1);
    start_measure();
    line_buckets.delete();
    order_watch = 1'b1;
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 4; p++) begin
        rows.delete();
        for (int j = 0; j < 256; j++) begin
          rows.push_back(row_in(long_bucket[i][p], 23'(rng.next32())));
        end
        add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
      end
    end

    // the small buckets of a partition once its second long bucket shows
    sent_count = 0;
    while (sent_count < 4) begin
      @(posedge core_clk);
      foreach (line_buckets[k]) begin
        for (int p = 0; p < 4; p++) begin
          if (!sent[p] && line_buckets[k] == long_bucket[1][p]) begin
            sent[p] = 1'b1;
            sent_count++;
            for (int i = 0; i < 2; i++) begin
              rows.delete();
              for (int j = 0; j < 8; j++) begin
                rows.push_back(row_in(short_bucket[i][p], 23'(j * 1021 + 5)));
              end
              add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
            end
          end
        end
      end
    end
    drain("overlapping buckets", 20000);
    order_watch = 1'b0;
    wait_idle("overlapping buckets");
    check_registers("overlapping buckets");
    check_descs(buckets);
  endtask

  // 256 rows of one bucket whose 7-bit digits take every value. Each digit has
  // two rows of every value but a few more of value 0, so that the start offset
  // of value v is 2v plus 1, 2 or 4, a different one for each digit, and the low
  // bits of the offsets take both values over the three digits. The rows are
  // shuffled digit by digit, and the 2-bit digit is drawn freely.
  task automatic spread_rows(int bucket, int turn, ref row_t rows[$]);
    int extra [3] = '{1, 2, 4};
    bit [6:0] digits [3][$];
    bit [22:0] low;
    int other;
    bit [6:0] swap;

    for (int d = 0; d < 3; d++) begin
      digits[d].delete();
      for (int i = 0; i < 2 + extra[(d + turn) % 3]; i++) begin
        digits[d].push_back(7'd0);
      end
      for (int v = 1; v < 128 && digits[d].size() < 256; v++) begin
        digits[d].push_back(7'(v));
        if (digits[d].size() < 256) begin
          digits[d].push_back(7'(v));
        end
      end
      for (int i = digits[d].size() - 1; i > 0; i--) begin
        other = rng.below(i + 1);
        swap = digits[d][i];
        digits[d][i] = digits[d][other];
        digits[d][other] = swap;
      end
    end
    rows.delete();
    for (int i = 0; i < 256; i++) begin
      low = {2'(rng.next32()), digits[2][i], digits[1][i], digits[0][i]};
      rows.push_back(row_in(bucket, low));
    end
  endtask

  // Prefix sums of offset pattern k: each has bit k set. Pattern 3 stays below
  // 16, pattern 4 has bit 3 clear and pattern 6 has bits 2 to 0 clear, so every
  // bit is also clear in some pattern. Patterns k and 7 - k fit in 256 rows together.
  function automatic bit offset_sum(int pattern, int value);
    case (pattern)
      4:       return value >= 16 && value < 24;
      5:       return value >= 32 && value < 64;
      6:       return value >= 64 && value <= 120 && value % 8 == 0;
      7:       return value >= 143 && value <= 239 && value % 16 == 15;
      default: return value < 16 && value[pattern];
    endcase
  endfunction

  // 256 rows of one bucket whose start offsets set and clear each bit of the
  // local prefix sums in bins 0 to 15. Digit d takes pattern (turn + d) mod 8 in
  // group 0 and its partner in group 1. The sums at positions 1 to 7 of a group
  // are distinct draws of the pattern in ascending order, and position 7 gets a
  // row of its own, so every bin of the two groups holds rows and every offset is
  // used. The other rows go to random bins above 15. The 2-bit digit has the one
  // group of bins 0 to 3, and its other rows go to bin 3.
  task automatic offset_rows(int bucket, int turn, ref row_t rows[$]);
    bit [6:0] digits [4][$];
    int sums [$];
    int pattern;
    int groups;
    int positions;
    int previous;
    int other;
    bit [6:0] swap;
    bit [22:0] low;

    for (int d = 0; d < 4; d++) begin
      groups = (d == 3) ? 1 : 2;
      positions = (d == 3) ? 3 : 7;
      digits[d].delete();
      for (int g = 0; g < groups; g++) begin
        pattern = (g == 0) ? (turn + d) % 8 : 7 - (turn + d) % 8;
        sums.delete();
        for (int value = 1; value < 256; value++) begin
          if (offset_sum(pattern, value)) begin
            sums.push_back(value);
          end
        end
        while (sums.size() > positions) begin
          sums.delete(rng.below(sums.size()));
        end

        // bin counts from the differences
        previous = 0;
        foreach (sums[j]) begin
          repeat (sums[j] - previous) begin
            digits[d].push_back(7'(8 * g + j));
          end
          previous = sums[j];
        end
        if (d != 3) begin
          digits[d].push_back(7'(8 * g + 7));
        end
      end
      while (digits[d].size() < 256) begin
        if (d == 3) begin
          digits[d].push_back(7'd3);
        end else begin
          digits[d].push_back(7'(16 + rng.below(112)));
        end
      end
      for (int i = digits[d].size() - 1; i > 0; i--) begin
        other = rng.below(i + 1);
        swap = digits[d][i];
        digits[d][i] = digits[d][other];
        digits[d][other] = swap;
      end
    end
    rows.delete();
    for (int i = 0; i < 256; i++) begin
      low = {digits[3][i][1:0], digits[2][i], digits[1][i], digits[0][i]};
      rows.push_back(row_in(bucket, low));
    end
  endtask

  // Descriptor limits, ROWS counting, and descriptors rewritten and read during a pass.
  task automatic test_desc();
    int buckets [$];
    int limited [$];
    int lefts [$];
    int live [$];
    row_t rows [$];
    bit [63:0] value;
    bit [63:0] new_value;
    int bucket;
    int reads_bucket [$];
    bit [63:0] reads_value [$];
    int reads_first [$];

    // LEFT runs out: 2 of 5 lines, none of 2, exactly 5 of 5, and ROWS saturating
    limited.push_back(17);
    limited.push_back(128 + 40);
    limited.push_back(256 + 77);
    limited.push_back(384 + 101);
    limited.push_back(384 + 3);
    lefts.push_back(2);
    lefts.push_back(0);
    lefts.push_back(5);
    lefts.push_back(100);
    lefts.push_back(100);
    foreach (limited[i]) begin
      value = fresh_desc(limited[i], 5'd1, lefts[i]);
      if (i == 3) begin
        value[63:48] = 16'hFFF0;
      end
      scoreboard.set_desc(limited[i], value);
      desc_write(limited[i], value);
    end
    start_pass1();
    start_measure();
    foreach (limited[i]) begin
      for (int j = 0; j < ((i == 1) ? 10 : (i == 4) ? 13 : (i == 3) ? 24 : 40); j++) begin
        rows.push_back(row_in(limited[i], 23'(rng.next32())));
      end
    end
    shuffle_rows(rows);
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    ready_percent = 40;
    drain("descriptor limits", 20000);
    ready_percent = 100;
    $display("desc: %0d lines dropped at LEFT 0", scoreboard.lines_dropped);
    if (scoreboard.lines_dropped != 5) begin
      fail($sformatf("%0d lines dropped, expected 5", scoreboard.lines_dropped));
    end
    wait_idle("descriptor limits");
    check_descs(limited);
    check_registers("descriptor limits");

    // descriptors committed while their lines flow, and read while they change
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) begin
        buckets.push_back(128 * p + 40 * i + rng.below(40));
      end
    end
    program_buckets(buckets, 5'd1, -1);
    start_measure();
    rows.delete();
    for (int i = 0; i < 8000; i++) begin
      rows.push_back(random_row(rng, buckets, 0));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    ready_percent = 95;
    for (int round = 0; round < 6; round++) begin
      wait_core(60 + rng.below(120));
      bucket = buckets[rng.below(buckets.size())];
      new_value = fresh_desc(bucket, 5'(8 + round), -1);

      // the staged LO alone changes nothing
      reg_write(desc_address(bucket), new_value[31:0]);
      wait_core(rng.below(60));
      scoreboard.rewrite(bucket, new_value);
      reg_write(desc_address(bucket) + 16'd4, new_value[63:32]);
      wait_core(40);
      scoreboard.rewrite_done(bucket);

      // a live read gives one state of the chain
      bucket = buckets[rng.below(buckets.size())];
      reads_bucket.push_back(bucket);
      reads_first.push_back(scoreboard.history[bucket].size() - 1);
      desc_read(bucket, value);
      reads_value.push_back(value);
    end
    drain("descriptor rewrite", 40000);
    $display("desc: %0d of 6 commits were followed by a line of their bucket in the same pass", scoreboard.chain_switches);
    foreach (reads_bucket[i]) begin
      if (!scoreboard.in_history(reads_bucket[i], reads_value[i], reads_first[i])) begin
        fail($sformatf("live read of descriptor %0d gave %h, no state of its chain", reads_bucket[i], reads_value[i]));
      end
    end
    wait_idle("descriptor rewrite");
    check_registers("descriptor rewrite");
    check_descs(buckets);

    // ROWS in pass 2
    live.push_back(buckets[0]);
    live.push_back(buckets[5]);
    program_buckets(live, 5'd2, -1);
    start_pass2();
    start_measure();
    foreach (live[i]) begin
      rows.delete();
      for (int j = 0; j < 37 + 50 * i; j++) begin
        rows.push_back(row_in(live[i], 23'(rng.below(30))));
      end
      add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    end
    drain("descriptor pass 2", 20000);
    wait_idle("descriptor pass 2");
    check_registers("descriptor pass 2");
    check_descs(live);
  endtask

  // Every register, its reset value, W1C, word-size only, unmapped addresses, read-hold.
  task automatic test_ahb();
    bit error;
    bit [31:0] data;
    bit [63:0] value_a;
    bit [63:0] value_b;
    bit [63:0] value;
    int ids [$];
    int id;
    int bucket_a;
    int bucket_b;
    int buckets [$];
    row_t rows [$];
    bit [15:0] unmapped [10] = '{16'h001C, 16'h0020, 16'h0100, 16'h0800, 16'h0FFC, 16'h2000, 16'h8004, 16'hFFFC,
                                 16'h0006, 16'h1002};

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL at reset");
    reg_expect(REG_STATUS, 32'h10, "STATUS at reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR at reset");
    reg_expect(REG_STRAY_COUNT, 32'h0, "STRAY_COUNT at reset");
    reg_expect(REG_ROW_COUNT, 32'h0, "ROW_COUNT at reset");
    reg_expect(REG_LINE_COUNT, 32'h0, "LINE_COUNT at reset");

    // CTRL and STATUS
    write_ctrl(32'h2);
    reg_expect(REG_CTRL, 32'h2, "CTRL");
    reg_expect(REG_STATUS, 32'h30, "STATUS in pass 2");
    write_ctrl(32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h10, "STATUS after a write");

    // byte and halfword transfers are refused and change nothing
    for (int size = 0; size < 2; size++) begin
      ahb_access(1'b0, REG_ID, 32'h0, 3'(size), error, data);
      if (!error) begin
        fail($sformatf("read of ID with hsize %0d answered OKAY", size));
      end
      ahb_access(1'b1, REG_CTRL, 32'h2, 3'(size), error, data);
      if (!error) begin
        fail($sformatf("write of CTRL with hsize %0d answered OKAY", size));
      end
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL after refused writes");

    // unmapped and unaligned addresses, read and write, back to back
    foreach (unmapped[i]) begin
      ids.push_back(ahb.post(1'b0, unmapped[i], 32'h0, 3'd2, 1'b1, 0, 1'b0));
      ids.push_back(ahb.post(1'b1, unmapped[i], 32'h3, 3'd2, 1'b1, 0, 1'b0));
    end
    foreach (ids[i]) begin
      ahb.wait_done(ids[i]);
      if (ahb.okay(ids[i])) begin
        fail($sformatf("access to %h answered OKAY", unmapped[i / 2]));
      end
    end
    ids.delete();
    reg_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    // descriptors: staging, commit, read-hold
    bucket_a = 12;
    bucket_b = 400;
    value_a = rng.next64();
    value_b = rng.next64();
    desc_write(bucket_a, value_a);
    desc_write(bucket_b, value_b);
    desc_read(bucket_a, value);
    if (value != value_a) begin
      fail($sformatf("descriptor %0d reads %h, expected %h", bucket_a, value, value_a));
    end
    reg_expect(desc_address(bucket_a), value_a[31:0], "descriptor LO");
    reg_expect(desc_address(bucket_b) + 16'd4, value_a[63:32], "descriptor HI holds the last LO read");
    reg_expect(desc_address(bucket_b), value_b[31:0], "descriptor LO");
    reg_expect(desc_address(bucket_b) + 16'd4, value_b[63:32], "descriptor HI");
    reg_write(desc_address(bucket_a), 32'h5555_AAAA);
    reg_expect(desc_address(bucket_a), value_a[31:0], "descriptor LO before its HI is written");
    reg_expect(desc_address(bucket_a) + 16'd4, value_a[63:32], "descriptor HI before commit");
    ahb_access(1'b1, desc_address(bucket_b), 32'h0BAD_0BAD, 3'd1, error, data);
    if (!error) begin
      fail("halfword descriptor write answered OKAY");
    end
    reg_write(desc_address(bucket_b) + 16'd4, 32'hC0DE_0001);
    desc_read(bucket_b, value);
    if (value != {32'hC0DE_0001, 32'h5555_AAAA}) begin
      fail($sformatf("descriptor %0d reads %h after HI commit, expected the staged LO", bucket_b, value));
    end
    reg_expect(desc_address(bucket_a), value_a[31:0], "descriptor LO after another one's commit");

    // writes leave the read-hold register, and the staged LO serves a second commit
    value_b = rng.next64();
    desc_write(bucket_b, value_b);
    reg_expect(desc_address(bucket_b) + 16'd4, value_a[63:32], "descriptor HI read-hold after writes");
    reg_write(desc_address(bucket_a) + 16'd4, 32'h600D_0002);
    desc_read(bucket_a, value);
    if (value != {32'h600D_0002, value_b[31:0]}) begin
      fail($sformatf("descriptor %0d reads %h after a second commit of the staged LO", bucket_a, value));
    end

    // another slave's transfer with wait states between our own
    write_ctrl(32'h0);
    ids.push_back(ahb.post(1'b1, REG_CTRL, 32'h2, 3'd2, 1'b1, 0, 1'b0));
    ids.push_back(ahb.post(1'b1, REG_CTRL, 32'h0, 3'd2, 1'b0, 2, 1'b0));
    ids.push_back(ahb.post(1'b0, REG_CTRL, 32'h0, 3'd2, 1'b1, 0, 1'b0));
    ids.push_back(ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b1));
    ids.push_back(ahb.post(1'b1, REG_CTRL, 32'h0, 3'd2, 1'b0, 3, 1'b0));
    ids.push_back(ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b0));
    foreach (ids[i]) begin
      ahb.wait_done(ids[i]);
    end
    if (!ahb.okay(ids[0]) || !ahb.okay(ids[2]) || ahb.rdata_of(ids[2]) != 32'h2) begin
      fail($sformatf("CTRL read around another slave's transfer returned %h", ahb.rdata_of(ids[2])));
    end
    if (!ahb.okay(ids[5]) || ahb.rdata_of(ids[5]) != ID_VALUE) begin
      fail("ID read after an IDLE transfer failed");
    end
    ids.delete();
    ctrl_value = 2'b10;
    reg_expect(REG_CTRL, 32'h2, "CTRL after another slave's writes");
    write_ctrl(32'h0);

    // a line held at the port keeps STATUS.IDLE low
    buckets.push_back(90);
    program_buckets(buckets, 5'd1, -1);
    start_pass1();
    start_measure();
    set_ready_plan(1'b0, 400);
    for (int i = 0; i < 9; i++) begin
      rows.push_back(row_in(90, 23'(i)));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    wait_core(150);
    reg_read(REG_STATUS, data);
    if (data[4]) begin
      fail($sformatf("STATUS %h shows IDLE with lines waiting at the port", data));
    end
    drain("ahb held line", 2000);
    wait_idle("ahb held line");
    check_registers("ahb held line");
    write_ctrl(32'h0);
    buckets.delete();
    rows.delete();

    // row_ready stays low while ENABLE is 0
    buckets.push_back(100);
    buckets.push_back(128 + 100);
    program_buckets(buckets, 5'd1, 0);
    pass2_mode = 1'b0;
    start_measure();
    for (int i = 0; i < 8; i++) begin
      rows.push_back(make_row(100, 23'(i), 32'(i)));
    end
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);
    wait_core(60);
    if (beats_accepted != 0) begin
      fail("a beat was taken with CTRL.ENABLE 0");
    end

    // the error flags: LIMIT in pass 1, STRAY and OVERFLOW in pass 2
    write_ctrl(32'h1);
    drain("ahb limit", 5000);
    wait_idle("ahb limit");
    start_pass2();
    rows.delete();
    for (int i = 0; i < 258; i++) begin
      rows.push_back(row_in(128 + 100, 23'(rng.next32())));
    end
    rows.insert(100, make_row(256 + 1, 23'h0, 32'h1));
    program_buckets(buckets, 5'd2, -1);
    add_rows(rows, 1'b1, PACK_DENSE, GAP_NONE);

    // PART_BUSY while the engine sorts
    while (beats.size() != 0 || head_shown) begin
      @(posedge core_clk);
    end
    reg_read(REG_STATUS, data);
    if (data[5:0] != 6'b100010) begin
      fail($sformatf("STATUS %h while partition 1 sorts", data));
    end
    drain("ahb pass 2", 10000);
    wait_idle("ahb pass 2");
    reg_expect(REG_ERROR, 32'h7, "ERROR with all flags");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h7, "ERROR after writing zeros");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h5, "ERROR after clearing OVERFLOW");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h4, "ERROR after clearing STRAY");
    reg_write(REG_ERROR, 32'hFFFF_FFFC);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing LIMIT");
    reg_expect(REG_STRAY_COUNT, 32'h1, "STRAY_COUNT");
    reg_expect(REG_ROW_COUNT, 32'(rows_counted), "ROW_COUNT");
    reg_expect(REG_LINE_COUNT, 32'(lines_counted), "LINE_COUNT");
    reg_write(REG_STRAY_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_STRAY_COUNT, 32'h0, "STRAY_COUNT after a write");
    reg_expect(REG_ROW_COUNT, 32'(rows_counted), "ROW_COUNT beside a STRAY_COUNT clear");
    reg_write(REG_ROW_COUNT, 32'h1234);
    reg_expect(REG_ROW_COUNT, 32'h0, "ROW_COUNT after a write");
    reg_expect(REG_LINE_COUNT, 32'(lines_counted), "LINE_COUNT beside a ROW_COUNT clear");
    reg_write(REG_LINE_COUNT, 32'h1);
    reg_expect(REG_LINE_COUNT, 32'h0, "LINE_COUNT after a write");
    clear_accounting();
    check_descs(buckets);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string text;

    errors = 0;
    cycle = 0;
    judge_ports = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    row_keep = '0;
    row_last = 1'b0;
    line_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    head_shown = 1'b0;
    gap_loaded = 1'b0;
    gap_left = 0;
    pass2_mode = 1'b0;
    enable_possible = 1'b0;
    ctrl_value = 2'b00;
    traffic_on = 1'b0;
    fab_release = 1'b0;
    line_held = 1'b0;
    order_watch = 1'b0;
    lines_quiet = 1'b0;
    ready_percent = 100;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    last_line_cycle = -1;
    input_value_sum = '0;
    rows_counted = 0;
    lines_counted = 0;
    beats_accepted = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%s", text)) begin
      seed = text.atoi();
    end
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    ready_rng = new(64'(seed) * 64'd7919 + 64'd5);
    traffic_rng = new(64'(seed) * 64'd104729 + 64'd3);
    pass1 = new();
    pass2 = new();
    scoreboard = new();
    cycle_limit = 400000;
    $display("gbs_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "merge":        test_merge();
      "buckets":      test_buckets();
      "endmark":      test_endmark();
      "stray":        test_stray();
      "core_reset":   test_core_reset();
      "fab_reset":    test_fab_reset();
      "backpressure": test_backpressure();
      // The offset patterns ride in the pass2 run because sign-off takes twelve runs at most.
      "pass2": begin
        test_pass2();
        test_offsets();
      end
      "offsets":      test_offsets();
      "desc":         test_desc();
      "ahb":          test_ahb();
      "reset_pulse":  test_reset_pulse();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

  task automatic finish_bench();
    wait_core(20);
    errors += scoreboard.errors + ahb.protocol_errors;
    if (scoreboard.outstanding() != 0) begin
      fail($sformatf("%0d expected lines never came", scoreboard.outstanding()));
    end
    $display("gbs_tb: %s done at core cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %s", test_name);
      $error("gbs_tb: test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d core cycles", cycle_limit));
      errors += scoreboard.errors + ahb.protocol_errors;
      $display("BENCH FAIL %s", test_name);
      $error("gbs_tb: watchdog");
      $finish;
    end
  end

endmodule
