// Reset-pulse sweep of gbs_top, one clock domain at a time
module gbs_reset_sweep_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import gbs_pkg::*;
  import gbs_model_pkg::*;

  // Nominal clocks in picoseconds. The periods are coprime, so the phase
  // pattern of the two clocks repeats exactly every CLOCK_PATTERN.
  localparam longint CORE_PERIOD = 869;
  localparam longint CORE_HIGH = 434;
  localparam longint CORE_FIRST = 435;
  localparam longint FAB_PERIOD = 1333;
  localparam longint FAB_HIGH = 666;
  localparam longint FAB_FIRST = 877;
  localparam longint CLOCK_PATTERN = CORE_PERIOD * FAB_PERIOD;

  // sweep size
  localparam int LENGTHS = 8;
  localparam int PHASES = 8;
  localparam int PROBES = 14;
  localparam int FAB_OFFSETS = 3;

  // trial kinds
  localparam int BUS_IDLE = 0;
  localparam int PENDING_READ = 1;
  localparam int PENDING_WRITE = 2;
  localparam int DECODE_ERROR = 3;

  // descriptors outside the traffic
  localparam int SPARE_PROBE = 500;
  localparam int SPARE_WRITE = 501;
  localparam int SPARE_GUARD = 502;
  localparam bit [15:0] UNMAPPED = 16'h0800;

  // ports of the unit
  logic         core_clk;
  logic         core_rst_n = 1'b1;
  logic         fab_clk;
  logic         fab_rst_n = 1'b1;
  logic         master_rst_n = 1'b1;

  `include "gbs_top_harness.svh"

  // run settings
  longint         seed;
  int             bound;
  longint         cycle;
  int             errors;

  gbs_random      rng;
  gbs_random      traffic_rng;
  gbs_random      ready_rng;
  gbs_pass1_model pass1;
  gbs_scoreboard  scoreboard;

  initial begin
    core_clk = 1'b0;
    #(CORE_FIRST);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_FIRST);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HIGH);
      fab_clk = 1'b0;
      #(FAB_PERIOD - FAB_HIGH);
    end
  end

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR reset_sweep at %0d ps (core cycle %0d): %s", $time, cycle, text);
    end
  endfunction

  // ------------------------------------------------------------------
  // Clock arithmetic
  // ------------------------------------------------------------------

  function automatic longint phase_of(longint first, longint period, longint t);
    longint offset;
    offset = (t - first) % period;
    if (offset < 0) begin
      offset += period;
    end
    return offset;
  endfunction

  // first rising edge strictly after t
  function automatic longint edge_after(longint first, longint period, longint t);
    if (t < first) begin
      return first;
    end
    return first + ((t - first) / period + 1) * period;
  endfunction

  function automatic longint fab_edge_after(longint t);
    return edge_after(FAB_FIRST, FAB_PERIOD, t);
  endfunction

  function automatic longint fab_edge_before(longint t);
    return fab_edge_after(t) - FAB_PERIOD;
  endfunction

  task automatic wait_until(longint t);
    if (t > $time) begin
      #(t - $time);
    end
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic string cycles_text(longint ps);
    return $sformatf("%0.2f", real'(ps) / real'(FAB_PERIOD));
  endfunction

  // ------------------------------------------------------------------
  // Row source
  // ------------------------------------------------------------------

  typedef struct packed {
    bit [255:0] data;
    bit [3:0]   keep;
    bit         last;
  } beat_t;

  beat_t  beats [$];
  bit     traffic_on;
  int     traffic_buckets [$];
  bit     enable_possible;
  bit     ready_seen;
  bit     lines_quiet;
  int     rows_counted;
  int     lines_counted;
  int     rows_total;
  int     lines_total;
  longint last_beat_cycle;
  longint last_line_cycle;
  int     beats_in_fab_reset [LENGTHS+1];
  int     lines_in_fab_reset [LENGTHS+1];
  int     fab_pulse_length;

  function automatic beat_t random_beat();
    beat_t beat;
    int bucket;
    beat.data = '0;
    for (int i = 0; i < 4; i++) begin
      bucket = traffic_buckets[traffic_rng.below(traffic_buckets.size())];
      beat.data[64*i+32 +: 32] = {9'(bucket), 23'(traffic_rng.below(8))};
      beat.data[64*i +: 32] = traffic_rng.next32();
    end
    beat.keep = 4'(traffic_rng.next32());
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic void take_beat(beat_t beat);
    if (!enable_possible) begin
      fail("a beat was taken after a core reset before CTRL.ENABLE was written");
    end
    for (int i = 0; i < 4; i++) begin
      if (beat.keep[i]) begin
        pass1.push(beat.data[64*i +: 64]);
        rows_counted++;
        rows_total++;
      end
    end
    if (beat.last) begin
      pass1.end_mark();
    end
    while (pass1.lines.size() != 0) begin
      scoreboard.expect_line(pass1.lines.pop_front());
    end
    lines_quiet = 1'b0;
    last_beat_cycle = cycle;
    if (fab_rst_n === 1'b0) begin
      beats_in_fab_reset[fab_pulse_length]++;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    if (row_valid === 1'b1 && row_ready === 1'b1) begin
      take_beat(beats.pop_front());
    end
    if (traffic_on && beats.size() < 4) begin
      beats.push_back(random_beat());
    end

    // the beat stays offered, unchanged, until it is taken
    row_valid <= beats.size() != 0;
    if (beats.size() != 0) begin
      row_data <= beats[0].data;
      row_keep <= beats[0].keep;
      row_last <= beats[0].last;
    end
  end

  // ------------------------------------------------------------------
  // Line sink
  // ------------------------------------------------------------------

  bit         line_held;
  bit [511:0] held_data;
  bit [7:0]   held_keep;
  bit [39:0]  held_addr;

  always @(posedge core_clk) begin
    if (line_held) begin
      if (line_valid !== 1'b1 || line_keep !== held_keep || line_addr !== held_addr) begin
        fail($sformatf("the line at %h was withdrawn or changed before it was taken", held_addr));
      end
      for (int i = 0; i < 8; i++) begin
        if (held_keep[i] && line_data[64*i +: 64] !== held_data[64*i +: 64]) begin
          fail($sformatf("row %0d of the line at %h changed before it was taken", i, held_addr));
        end
      end
    end
    line_held = judge_ports && line_valid === 1'b1 && line_ready !== 1'b1;
    held_data = line_data;
    held_keep = line_keep;
    held_addr = line_addr;

    if (line_valid === 1'b1 && line_ready === 1'b1) begin
      if (lines_quiet) begin
        fail($sformatf("a line at %h was sent after a core reset before any row was taken", line_addr));
      end
      scoreboard.receive(line_addr, line_data, line_keep, cycle);
      lines_counted++;
      lines_total++;
      last_line_cycle = cycle;
      if (fab_rst_n === 1'b0) begin
        lines_in_fab_reset[fab_pulse_length]++;
      end
    end

    line_ready <= ready_rng.below(100) < 75;
  end

  // ------------------------------------------------------------------
  // Core ports and partition ports
  // ------------------------------------------------------------------

  bit [1:0] partition_reset_seen [4];

  always @(posedge core_clk) begin
    if (judge_ports) begin
      if (core_rst_n === 1'b0 && (row_ready !== 1'b0 || line_valid !== 1'b0)) begin
        fail("row_ready or line_valid high at an edge while core_rst_n is low");
      end
      if (row_ready === 1'b1 && !enable_possible) begin
        fail("row_ready high after a core reset before CTRL.ENABLE was written");
      end

      // The partition registers its reset pin once more, so its port registers
      // are cleared at the second edge that samples the pin low.
      for (int p = 0; p < 4; p++) begin
        if (partition_reset_seen[p][0] && dut.in_valid[p] !== 1'b0) begin
          fail($sformatf("an entry was sent to partition %0d while its reset was asserted", p));
        end
        if (partition_reset_seen[p] == 2'b11 && (dut.in_ready[p] !== 1'b0 || dut.out_valid[p] !== 1'b0)) begin
          fail($sformatf("in_ready or out_valid of partition %0d high while its reset was asserted", p));
        end
        partition_reset_seen[p] = {partition_reset_seen[p][0], dut.part_rst_n[p] === 1'b0};
      end
    end
    if (row_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (judge_ports && ($isunknown(row_ready) || $isunknown(line_valid))) begin
      fail("row_ready or line_valid unknown");
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite monitor and the ledger of accesses
  // ------------------------------------------------------------------

  // Every mapped word transfer that the slave takes gets an entry. The core
  // side's accesses are matched in order to entries not answered ERROR, so an
  // access carried out twice, after its ERROR, or never taken by the slave has
  // no entry left to match.

  localparam int OPEN = 0;
  localparam int ANSWERED_OKAY = 1;
  localparam int ANSWERED_ERROR = 2;
  localparam int DROPPED = 3;

  typedef struct {
    bit [10:0] addr;
    bit        write;
    bit [31:0] wdata;
    longint    addr_ps;
    bit        in_core_reset;
    int        outcome;
    bit        executed;
    longint    executed_ps;
  } entry_t;

  entry_t ledger [int];
  int     ledger_size;
  int     ledger_match;

  longint core_fall_ps;
  longint core_rise_ps;
  longint fab_rise_ps;
  longint address_ps [256];
  longint end_ps [256];
  int     driven_slot;
  bit     data_active;
  int     data_slot;
  int     data_entry;
  bit     data_read;
  bit     wdata_due;
  bit     fab_low_before;
  logic [31:0] hrdata_before;

  function automatic bit mapped(bit [15:0] addr, bit [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && (addr <= REG_LINE_COUNT || addr[15:12] == DESC_BASE[15:12]);
  endfunction

  function automatic void answer(int index, bit error);
    if (!error) begin
      ledger[index].outcome = ANSWERED_OKAY;
      if (!ledger[index].executed) begin
        fail($sformatf("access to %h answered OKAY but never carried out", {ledger[index].addr, 2'b00}));
      end
      if (ledger[index].in_core_reset) begin
        fail($sformatf("access to %h sampled while core_rst_n was low answered OKAY", {ledger[index].addr, 2'b00}));
      end
      return;
    end
    ledger[index].outcome = ANSWERED_ERROR;
    if (ledger[index].executed && ledger[index].executed_ps > core_fall_ps) begin
      fail($sformatf("access to %h answered ERROR after the core carried it out, with no core reset between",
                     {ledger[index].addr, 2'b00}));
    end
    if (core_rise_ps > core_fall_ps && fab_rise_ps < core_fall_ps
        && ledger[index].addr_ps >= core_rise_ps + longint'(bound) * FAB_PERIOD) begin
      fail($sformatf("recovery bound: a transfer sampled %s fab_clk cycles after core_rst_n rose was answered ERROR, bound %0d",
                     cycles_text(ledger[index].addr_ps - core_rise_ps), bound));
    end
  endfunction

  always @(negedge fab_clk) begin
    driven_slot = ahb.address_id;
    if (wdata_due) begin
      ledger[data_entry].wdata = ahb_hwdata;
      wdata_due = 1'b0;
    end
    if (judge_ports && fab_rst_n === 1'b1 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end
  end

  always @(posedge fab_clk) begin
    bit pin_low;
    pin_low = fab_rst_n === 1'b0;

    // idle and OKAY from the first edge with the pin low
    if (judge_ports && fab_low_before && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("ahb_hreadyout low or ahb_hresp ERROR after an edge with fab_rst_n low");
    end

    // read data changes only for a read that ends with OKAY
    if (judge_ports && ahb_hrdata !== hrdata_before
        && !(data_active && data_read && ahb_hready === 1'b1 && ahb_hresp === 1'b0)) begin
      fail($sformatf("ahb_hrdata changed from %h to %h outside a read's OKAY", hrdata_before, ahb_hrdata));
    end
    hrdata_before = ahb_hrdata;

    // end of the data phase
    if (data_active && pin_low) begin
      if (data_entry >= 0 && ledger[data_entry].outcome == OPEN) begin
        ledger[data_entry].outcome = DROPPED;
      end
      data_active = 1'b0;
    end else if (data_active && ahb_hready === 1'b1) begin
      if (data_slot >= 0) begin
        end_ps[data_slot] = $time;
      end
      if (data_entry >= 0) begin
        answer(data_entry, ahb_hresp === 1'b1);
      end
      data_active = 1'b0;
    end

    // address phase
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      data_active = 1'b1;
      data_slot = driven_slot;
      data_read = !ahb_hwrite;
      data_entry = -1;
      if (driven_slot >= 0) begin
        address_ps[driven_slot] = $time;
      end
      if (!pin_low && mapped(ahb_haddr, ahb_hsize)) begin
        data_entry = ledger_size;
        ledger[data_entry] = '{addr: ahb_haddr[12:2], write: ahb_hwrite, wdata: 32'h0, addr_ps: $time,
                               in_core_reset: core_rst_n === 1'b0, outcome: OPEN, executed: 1'b0,
                               executed_ps: 0};
        ledger_size++;
        wdata_due = ahb_hwrite;
      end
    end
    fab_low_before = pin_low;
  end

  // accesses carried out in the core domain
  always @(posedge core_clk) begin
    int found;
    if (dut.u_ahb.access_valid === 1'b1) begin
      found = -1;
      for (int i = ledger_match; i < ledger_size && found < 0; i++) begin
        if (ledger[i].outcome != ANSWERED_ERROR && ledger[i].addr == dut.u_ahb.access_addr
            && ledger[i].write == dut.u_ahb.access_write
            && (!ledger[i].write || ledger[i].wdata == dut.u_ahb.access_wdata)) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("the core carried out an access to %h that the slave never took or already carried out",
                       {dut.u_ahb.access_addr, 2'b00}));
      end else begin
        for (int i = ledger_match; i < found; i++) begin
          if (ledger[i].outcome == ANSWERED_OKAY) begin
            fail($sformatf("access to %h answered OKAY was passed over", {ledger[i].addr, 2'b00}));
          end
        end
        // The bridge took the access at the edge before access_valid shows it.
        ledger[found].executed = 1'b1;
        ledger[found].executed_ps = $time - CORE_PERIOD;
        ledger_match = found + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  bit [31:0] staged;
  bit [63:0] spare_write_value;
  bit [63:0] guard_value;
  bit        fab_release;

  function automatic int post(bit write, bit [15:0] addr, bit [31:0] wdata);
    int id;
    id = ahb.post(write, addr, wdata, 3'd2, 1'b1, 0, 1'b0);
    address_ps[id % 256] = -1;
    end_ps[id % 256] = -1;
    return id;
  endfunction

  function automatic longint address_of(int id);
    return address_ps[id % 256];
  endfunction

  function automatic longint end_of(int id);
    return end_ps[id % 256];
  endfunction

  function automatic bit [15:0] desc_address(int bucket);
    return DESC_BASE + 16'(8 * bucket);
  endfunction

  task automatic access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit okay, output bit [31:0] rdata);
    int id;
    id = post(write, addr, wdata);
    ahb.wait_done(id);
    okay = ahb.okay(id);
    rdata = ahb.rdata_of(id);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit okay;
    bit [31:0] rdata;
    access(1'b1, addr, data, okay, rdata);
    if (!okay) begin
      fail($sformatf("write of %h to %h answered ERROR", data, addr));
    end
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
    bit okay;
    bit [31:0] data;
    access(1'b0, addr, 32'h0, okay, data);
    if (!okay) begin
      fail($sformatf("%s: read of %h answered ERROR", what, addr));
    end else if (data != value) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic desc_read(int bucket, output bit [63:0] value);
    int low;
    int high;
    low = post(1'b0, desc_address(bucket), 32'h0);
    high = post(1'b0, desc_address(bucket) + 16'd4, 32'h0);
    ahb.wait_done(high);
    if (!ahb.okay(low) || !ahb.okay(high)) begin
      fail($sformatf("descriptor read of bucket %0d answered ERROR", bucket));
    end
    value = {ahb.rdata_of(high), ahb.rdata_of(low)};
  endtask

  task automatic desc_write(int bucket, bit [63:0] value);
    reg_write(desc_address(bucket), value[31:0]);
    reg_write(desc_address(bucket) + 16'd4, value[63:32]);
    staged = value[31:0];
  endtask

  // Descriptors in each bucket's own address region, ADDR = {tag, bucket, offset}.
  task automatic program_buckets(bit [4:0] tag);
    bit [63:0] value;
    foreach (traffic_buckets[i]) begin
      value = desc_pack({tag, 9'(traffic_buckets[i]), 20'(rng.below(1 << 19))}, 14'd16000, 16'(rng.below(40000)));
      desc_write(traffic_buckets[i], value);
      scoreboard.set_desc(traffic_buckets[i], value);
    end
  endtask

  task automatic write_ctrl(bit [31:0] value);
    bit okay;
    bit [31:0] rdata;
    if (value[CTRL_ENABLE]) begin
      enable_possible = 1'b1;
    end
    access(1'b1, REG_CTRL, value, okay, rdata);
    if (!okay) begin
      fail("CTRL write answered ERROR");
      if (ready_seen) begin
        fail("row_ready rose for a CTRL write answered ERROR");
      end
      enable_possible = 1'b0;
    end
    if (!value[CTRL_ENABLE]) begin
      enable_possible = 1'b0;
    end
  endtask

  // Reads of ID until one is answered OKAY.
  task automatic wait_answer();
    bit okay;
    bit [31:0] data;
    for (int retry = 0; retry < 100; retry++) begin
      access(1'b0, REG_ID, 32'h0, okay, data);
      if (okay) begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
    end
    fail("the registers never answered after a core reset");
  endtask

  task automatic wait_idle(string what);
    bit okay;
    bit [31:0] status;
    for (int i = 0; i < 200; i++) begin
      access(1'b0, REG_STATUS, 32'h0, okay, status);
      if (okay && status[4]) begin
        return;
      end
      wait_core(8);
    end
    fail($sformatf("%s: STATUS.IDLE never rose", what));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  int falls;
  int falls_in_traffic;

  // The pin falls asynchronously, and both core ports must close at once.
  task automatic assert_core_reset();
    falls++;
    if (cycle - last_beat_cycle <= 8 && cycle - last_line_cycle <= 100) begin
      falls_in_traffic++;
    end
    core_rst_n = 1'b0;
    core_fall_ps = $time;
    line_held = 1'b0;
    enable_possible = 1'b0;
    ready_seen = 1'b0;
    lines_quiet = 1'b1;
    pass1.reset();
    scoreboard.discard();
    rows_counted = 0;
    lines_counted = 0;
    #2;
    if (row_ready !== 1'b0 || line_valid !== 1'b0) begin
      fail("row_ready or line_valid still high just after core_rst_n fell");
    end
  endtask

  // fab_rst_n rises by a fabric clock edge, as the system must release it.
  always @(posedge fab_clk) begin
    if (fab_release) begin
      fab_rst_n <= 1'b1;
      fab_rise_ps = $time;
      fab_release = 1'b0;
    end
  end

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
    core_fall_ps = $time;
    repeat (8) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_ps = $time;
    @(negedge fab_clk);
    master_rst_n = 1'b1;
    fab_release = 1'b1;
    wait_core(8);
    judge_ports = 1'b1;
    wait_answer();
  endtask

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------

  task automatic start_traffic(bit [4:0] tag);
    program_buckets(tag);
    write_ctrl(32'h1);
    traffic_on = 1'b1;
  endtask

  // Rows stop, an end mark flushes the open rows, and every line, count and
  // descriptor must then agree with the model.
  task automatic finish_traffic(string what);
    bit [63:0] value;
    traffic_on = 1'b0;
    beats.push_back('{data: '0, keep: 4'b0000, last: 1'b1});
    for (int i = 0; i < 100000 && (beats.size() != 0 || scoreboard.outstanding() != 0); i++) begin
      @(posedge core_clk);
    end
    if (beats.size() != 0 || scoreboard.outstanding() != 0) begin
      fail($sformatf("%s: %0d beats and %0d lines still outstanding", what, beats.size(), scoreboard.outstanding()));
      scoreboard.discard();
    end
    wait_idle(what);
    reg_expect(REG_ERROR, 32'h0, what);
    reg_expect(REG_ROW_COUNT, 32'(rows_counted), what);
    reg_expect(REG_LINE_COUNT, 32'(lines_counted), what);
    foreach (traffic_buckets[i]) begin
      desc_read(traffic_buckets[i], value);
      if (value != scoreboard.desc_value(traffic_buckets[i])) begin
        fail($sformatf("%s: descriptor %0d reads %h, expected %h", what, traffic_buckets[i], value,
                       scoreboard.desc_value(traffic_buckets[i])));
      end
    end
    $display("sweep: %s: counters and descriptors agree with the model, %0d rows and %0d lines since the last clear",
             what, rows_counted, lines_counted);
  endtask

  // ------------------------------------------------------------------
  // Core reset sweep
  // ------------------------------------------------------------------

  // First release time after earliest at the given offsets after a fabric
  // edge and after a core edge.
  function automatic longint core_release_time(longint earliest, longint fab_offset, longint core_offset);
    longint t;
    t = fab_edge_after(earliest) + fab_offset;
    while (phase_of(CORE_FIRST, CORE_PERIOD, t) != core_offset) begin
      t += FAB_PERIOD;
    end
    return t;
  endfunction

  // One core pulse. With the bus idle, a write of the staging register is
  // sampled at fabric edge k after the release. With an access pending at
  // the fall, an IDLE transfer, a read and the same write follow it on the
  // bus as soon as they can.
  task automatic core_trial(int length, int kind, int k, longint rise, output bit okay, output longint sampled);
    longint fall;
    longint probe_edge;
    longint pending_edge;
    int probe_id;
    int pending_id;
    int read_id;
    bit [31:0] probe_value;
    bit [31:0] pending_high;
    bit [31:0] staged_before;
    bit [63:0] value;

    fall = rise - longint'(length) * CORE_PERIOD;
    probe_edge = fab_edge_after(rise) + longint'(k - 1) * FAB_PERIOD;
    pending_edge = fab_edge_before(fall) - longint'(rng.below(6)) * FAB_PERIOD;
    probe_value = rng.next32();
    pending_high = rng.next32();
    staged_before = staged;
    probe_id = -1;
    pending_id = -1;
    read_id = -1;

    fork
      begin
        if (kind != BUS_IDLE) begin
          wait_until(pending_edge - FAB_PERIOD - 400);
          if (kind == PENDING_READ) begin
            pending_id = post(1'b0, REG_ID, 32'h0);
          end else begin
            pending_id = post(1'b1, desc_address(SPARE_WRITE) + 16'd4, pending_high);
          end
        end
      end
      begin
        wait_until(fall);
        assert_core_reset();
        if (kind != BUS_IDLE) begin
          if (length >= 4) begin
            void'(ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b1));
            read_id = post(1'b0, REG_ID, 32'h0);
          end
          probe_id = post(1'b1, desc_address(SPARE_PROBE), probe_value);
        end
        wait_until(rise);
        core_rst_n = 1'b1;
        core_rise_ps = $time;
      end
      begin
        if (kind == BUS_IDLE) begin
          wait_until(probe_edge - FAB_PERIOD - 400);
          probe_id = post(1'b1, desc_address(SPARE_PROBE), probe_value);
        end
      end
    join

    ahb.wait_done(probe_id);
    okay = ahb.okay(probe_id);
    sampled = address_of(probe_id) - rise;
    if (kind == BUS_IDLE && address_of(probe_id) != probe_edge) begin
      fail($sformatf("bench: the probe was sampled at %0d ps, planned at %0d ps", address_of(probe_id), probe_edge));
    end
    if (okay) begin
      staged = probe_value;
    end
    if (pending_id >= 0 && kind == PENDING_READ && ahb.okay(pending_id) && ahb.rdata_of(pending_id) != ID_VALUE) begin
      fail($sformatf("a read of ID pending at a core reset was answered OKAY with %h", ahb.rdata_of(pending_id)));
    end
    if (read_id >= 0 && ahb.okay(read_id) && ahb.rdata_of(read_id) != ID_VALUE) begin
      fail($sformatf("a read of ID after a core reset was answered OKAY with %h", ahb.rdata_of(read_id)));
    end

    // the staging register shows whether the probe was carried out
    wait_answer();
    reg_write(desc_address(SPARE_PROBE) + 16'd4, rng.next32());
    reg_expect(desc_address(SPARE_PROBE), staged, $sformatf("staging after a probe answered %s",
                                                            okay ? "OKAY" : "ERROR"));

    // A descriptor commit cut by the reset may have been written.
    if (kind == PENDING_WRITE) begin
      desc_read(SPARE_WRITE, value);
      if (value != {pending_high, staged_before} && (ahb.okay(pending_id) || value != spare_write_value)) begin
        fail($sformatf("descriptor %0d reads %h after a commit %s at a core reset", SPARE_WRITE, value,
                       ahb.okay(pending_id) ? "answered OKAY" : "answered ERROR"));
      end
      spare_write_value = value;
    end

    // the core domain starts empty and cleared
    reg_expect(REG_CTRL, 32'h0, "after a core reset");
    reg_expect(REG_STATUS, 32'h10, "after a core reset");
    reg_expect(REG_ERROR, 32'h0, "after a core reset");
    reg_expect(REG_ROW_COUNT, 32'h0, "after a core reset");
    reg_expect(REG_LINE_COUNT, 32'h0, "after a core reset");

    program_buckets(5'd2);
    write_ctrl(32'h1);
  endtask

  int core_worst_edge [LENGTHS+1];
  longint core_worst_ps [LENGTHS+1];
  int core_best_edge [LENGTHS+1];

  task automatic core_sweep();
    longint rise;
    longint lead;
    longint sampled [PROBES+1];
    bit okay [PROBES+1];
    int first_okay;
    longint core_offset;
    longint fab_offset;
    bit pending_okay;
    longint pending_sampled;

    for (int length = 1; length <= LENGTHS; length++) begin
      core_worst_edge[length] = 0;
      core_best_edge[length] = PROBES + 1;
      for (int phase = 0; phase < PHASES; phase++) begin
        fab_offset = longint'(2 * phase + 1) * FAB_PERIOD / (2 * PHASES);
        core_offset = 60 + rng.below(750);
        lead = longint'(length) * CORE_PERIOD + 150 * CORE_PERIOD + 10 * FAB_PERIOD;
        rise = core_release_time($time + lead, fab_offset, core_offset);

        // The same phases recur every pattern, so each probe edge meets the
        // same recovery.
        for (int k = 1; k <= PROBES; k++) begin
          while (rise - lead < $time) begin
            rise += CLOCK_PATTERN;
          end
          core_trial(length, BUS_IDLE, k, rise, okay[k], sampled[k]);
        end
        for (int kind = PENDING_READ; kind <= PENDING_WRITE; kind++) begin
          while (rise - lead < $time) begin
            rise += CLOCK_PATTERN;
          end
          core_trial(length, kind, 0, rise, pending_okay, pending_sampled);
        end

        first_okay = PROBES + 1;
        for (int k = PROBES; k >= 1 && okay[k]; k--) begin
          first_okay = k;
        end
        for (int k = 1; k < first_okay; k++) begin
          if (okay[k]) begin
            fail($sformatf("core pulse of %0d cycles, phase %0d: OKAY at fabric edge %0d but ERROR at a later one",
                           length, phase, k));
          end
        end
        if (first_okay > PROBES) begin
          fail($sformatf("core pulse of %0d cycles, phase %0d: no probe was answered OKAY", length, phase));
        end else begin
          $display("sweep: core pulse %0d cycles, release %0d ps after fab_clk and %0d ps after core_clk: OKAY from edge %0d, %s cycles",
                   length, fab_offset, core_offset, first_okay, cycles_text(sampled[first_okay]));
          if (first_okay > core_worst_edge[length]) begin
            core_worst_edge[length] = first_okay;
            core_worst_ps[length] = sampled[first_okay];
          end
          if (first_okay < core_best_edge[length]) begin
            core_best_edge[length] = first_okay;
          end
        end
        if (okay[1]) begin
          fail($sformatf("core pulse of %0d cycles, phase %0d: a transfer in the first cycle after the release was answered OKAY",
                         length, phase));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Fabric reset sweep
  // ------------------------------------------------------------------

  // first fabric edge after earliest whose offset after a core edge lies in the phase bin
  function automatic longint fab_release_time(longint earliest, int phase);
    longint t;
    longint offset;
    t = fab_edge_after(earliest);
    forever begin
      offset = phase_of(CORE_FIRST, CORE_PERIOD, t);
      if (offset >= longint'(phase) * CORE_PERIOD / PHASES + 20 && offset <= longint'(phase + 1) * CORE_PERIOD / PHASES - 20) begin
        return t;
      end
      t += FAB_PERIOD;
    end
  endfunction

  // One fabric pulse, released at a fabric edge. The bus master is reset with
  // the slave when a transfer is pending, and leaves reset early enough to
  // drive the transfer sampled at edge k after the release. From 5 cycles on,
  // three transfers are sampled while the pin is low and must not be taken.
  task automatic fab_trial(int length, int phase, int k, int kind, output longint done);
    longint rise;
    longint fall;
    longint first_low;
    longint pending_edge;
    longint probe_edge;
    int offset;
    bit pending;
    bit guards;
    int pending_id;
    int error_id;
    int probe_id;
    int guard_id;
    bit [31:0] probe_value;
    bit [31:0] pending_high;
    bit [31:0] staged_before;
    bit [63:0] guard_new;
    bit [63:0] value;

    rise = fab_release_time($time + longint'(length + 12) * FAB_PERIOD, phase);
    fall = rise - longint'(length) * FAB_PERIOD + 100 + rng.below(1134);
    first_low = fab_edge_after(fall);
    pending = kind == PENDING_READ || kind == PENDING_WRITE;
    guards = length >= 5;
    // A one-cycle pulse gives the master no edge to drop its pending transfer
    // and still drive the first cycle, so its first transfer comes one later.
    offset = pending && length == 1 ? (k > 2 ? k : 2) : k;
    probe_edge = rise + longint'(offset) * FAB_PERIOD;
    pending_edge = fab_edge_before(fall) - longint'(rng.below(6)) * FAB_PERIOD;
    probe_value = rng.next32();
    pending_high = rng.next32();
    guard_new = rng.next64();
    staged_before = staged;
    pending_id = -1;
    error_id = -1;
    probe_id = -1;
    guard_id = -1;

    fork
      begin
        if (pending) begin
          wait_until(pending_edge - FAB_PERIOD - 400);
          if (kind == PENDING_READ) begin
            pending_id = post(1'b0, desc_address(SPARE_WRITE), 32'h0);
          end else begin
            pending_id = post(1'b1, desc_address(SPARE_WRITE) + 16'd4, pending_high);
          end
        end
      end
      begin
        wait_until(fall);
        fab_pulse_length = length;
        fab_rst_n = 1'b0;
        if (pending) begin
          master_rst_n = 1'b0;
          wait_until(first_low + FAB_HIGH + 100);
          master_rst_n = 1'b1;
        end
        if (guards) begin
          wait_until(first_low + FAB_HIGH + 150);
          void'(post(1'b1, desc_address(SPARE_GUARD), guard_new[31:0]));
          void'(post(1'b1, desc_address(SPARE_GUARD) + 16'd4, guard_new[63:32]));
          guard_id = post(1'b0, REG_ID, 32'h0);
        end
      end
      begin
        wait_until(rise);
        fab_rst_n <= 1'b1;
        fab_rise_ps = $time;
      end
      begin
        wait_until(probe_edge - FAB_PERIOD - 400);
        if (kind == DECODE_ERROR) begin
          error_id = post(1'b0, UNMAPPED, 32'h0);
        end
        probe_id = post(1'b1, desc_address(SPARE_PROBE), probe_value);
      end
    join

    ahb.wait_done(probe_id);
    if (pending_id >= 0 && !ahb.aborted(pending_id)) begin
      fail("bench: the transfer pending at the fabric reset was not cut off");
    end
    if (guard_id >= 0 && (!ahb.okay(guard_id) || ahb.waited(guard_id))) begin
      fail("a transfer during a fabric reset was not answered OKAY without wait states");
    end

    // the first transfer after the release
    if (kind == DECODE_ERROR) begin
      if (address_of(error_id) != probe_edge) begin
        fail($sformatf("bench: the transfer was sampled at %0d ps, planned at %0d ps", address_of(error_id), probe_edge));
      end
      if (ahb.okay(error_id) || end_of(error_id) != address_of(error_id) + 2 * FAB_PERIOD) begin
        fail("an unmapped read right after a fabric reset did not get the ERROR response at once");
      end
    end else if (address_of(probe_id) != probe_edge) begin
      fail($sformatf("bench: the probe was sampled at %0d ps, planned at %0d ps", address_of(probe_id), probe_edge));
    end
    if (!ahb.okay(probe_id)) begin
      fail($sformatf("a write %0d cycles after a fabric reset of %0d cycles was answered ERROR", offset, length));
    end else if (!ahb.waited(probe_id)) begin
      fail("a write right after a fabric reset was not held with wait states");
    end
    done = end_of(probe_id) - rise;
    staged = probe_value;

    reg_write(desc_address(SPARE_PROBE) + 16'd4, rng.next32());
    reg_expect(desc_address(SPARE_PROBE), staged, "staging after a write right after a fabric reset");
    if (guards) begin
      desc_read(SPARE_GUARD, value);
      if (value != guard_value) begin
        fail($sformatf("descriptor %0d reads %h after writes during a fabric reset, expected %h",
                       SPARE_GUARD, value, guard_value));
      end
    end
    if (kind == PENDING_WRITE) begin
      desc_read(SPARE_WRITE, value);
      if (value != spare_write_value && value != {pending_high, staged_before}) begin
        fail($sformatf("descriptor %0d reads %h after a commit cut by a fabric reset", SPARE_WRITE, value));
      end
      spare_write_value = value;
    end
    reg_expect(REG_CTRL, 32'h1, "after a fabric reset");
    if (cycle - last_beat_cycle > 8 || cycle - last_line_cycle > 100) begin
      fail("bench: rows or lines stopped during the fabric reset sweep");
    end
  endtask

  longint fab_worst [LENGTHS+1];
  longint fab_worst_idle [LENGTHS+1];

  task automatic fab_sweep();
    longint done;
    for (int length = 1; length <= LENGTHS; length++) begin
      fab_worst[length] = 0;
      fab_worst_idle[length] = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int k = 1; k <= FAB_OFFSETS; k++) begin
          for (int kind = BUS_IDLE; kind <= DECODE_ERROR; kind++) begin
            fab_trial(length, phase, k, kind, done);
            if (done > fab_worst[length]) begin
              fab_worst[length] = done;
            end
            if (kind == BUS_IDLE && k == 1 && done > fab_worst_idle[length]) begin
              fab_worst_idle[length] = done;
            end
          end
        end
      end
      if (beats_in_fab_reset[length] == 0) begin
        fail($sformatf("no beat was taken during any fabric reset of %0d cycles", length));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string text;
    int id;

    errors = 0;
    cycle = 0;
    judge_ports = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    row_keep = '0;
    row_last = 1'b0;
    line_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    traffic_on = 1'b0;
    enable_possible = 1'b0;
    ready_seen = 1'b0;
    lines_quiet = 1'b0;
    line_held = 1'b0;
    fab_release = 1'b0;
    fab_low_before = 1'b0;
    data_active = 1'b0;
    wdata_due = 1'b0;
    driven_slot = -1;
    ledger_size = 0;
    ledger_match = 0;
    core_fall_ps = 0;
    core_rise_ps = 0;
    fab_rise_ps = 0;
    rows_counted = 0;
    lines_counted = 0;
    rows_total = 0;
    lines_total = 0;
    last_beat_cycle = 0;
    last_line_cycle = 0;
    fab_pulse_length = 0;
    falls = 0;
    falls_in_traffic = 0;
    for (int p = 0; p < 4; p++) begin
      partition_reset_seen[p] = 2'b00;
    end
    for (int length = 0; length <= LENGTHS; length++) begin
      beats_in_fab_reset[length] = 0;
      lines_in_fab_reset[length] = 0;
    end

    seed = 1;
    if ($value$plusargs("seed=%s", text)) begin
      seed = text.atoi();
    end
    bound = 12;
    if ($value$plusargs("bound=%s", text)) begin
      bound = text.atoi();
    end
    rng = new(64'(seed) * 64'd1000003 + 64'd29);
    traffic_rng = new(64'(seed) * 64'd104729 + 64'd7);
    ready_rng = new(64'(seed) * 64'd7919 + 64'd11);
    pass1 = new();
    scoreboard = new();
    $display("reset_sweep: seed %0d, recovery bound %0d fab_clk cycles", seed, bound);

    power_on_reset();

    // two traffic buckets in each partition and three spare descriptors
    for (int p = 0; p < 4; p++) begin
      traffic_buckets.push_back(128 * p + rng.below(50));
      traffic_buckets.push_back(128 * p + 50 + rng.below(50));
    end
    spare_write_value = rng.next64();
    desc_write(SPARE_WRITE, spare_write_value);
    guard_value = rng.next64();
    desc_write(SPARE_GUARD, guard_value);
    desc_write(SPARE_PROBE, rng.next64());

    // an access without a reset, for comparison
    id = post(1'b1, desc_address(SPARE_PROBE), 32'h1234_5678);
    ahb.wait_done(id);
    staged = 32'h1234_5678;
    $display("FIGURE access without a reset: %0d fab_clk cycles from address to end",
             (end_of(id) - address_of(id)) / FAB_PERIOD);

    start_traffic(5'd1);
    wait_core(300);
    fab_sweep();
    finish_traffic("fabric reset sweep");

    traffic_on = 1'b1;
    wait_core(300);
    core_sweep();
    finish_traffic("core reset sweep");

    if (falls_in_traffic != falls) begin
      fail($sformatf("bench: only %0d of %0d core resets came in mid-traffic", falls_in_traffic, falls));
    end
    $display("sweep: %0d core resets, each with rows streaming and lines draining", falls);
    $display("sweep: %0d rows and %0d lines in all, each line checked against the model", rows_total, lines_total);
    for (int length = 1; length <= LENGTHS; length++) begin
      $display("sweep: fabric pulse %0d cycles: %0d beats and %0d lines passed while fab_rst_n was low",
               length, beats_in_fab_reset[length], lines_in_fab_reset[length]);
    end
    for (int length = 1; length <= LENGTHS; length++) begin
      $display("FIGURE core pulse %0d cycles: OKAY from fabric edge %0d at worst (%s cycles), %0d at best",
               length, core_worst_edge[length], cycles_text(core_worst_ps[length]), core_best_edge[length]);
    end
    for (int length = 1; length <= LENGTHS; length++) begin
      $display("FIGURE fabric pulse %0d cycles: first access done %0d cycles after the release at worst, %0d from the first cycle with the bus idle",
               length, fab_worst[length] / FAB_PERIOD, fab_worst_idle[length] / FAB_PERIOD);
    end

    wait_core(20);
    errors += scoreboard.errors + ahb.protocol_errors;
    $display("reset_sweep: done at core cycle %0d with %0d errors", cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL reset_sweep");
      $error("reset_sweep failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle == 3000000) begin
      fail("watchdog: no end after 3,000,000 core cycles");
      $display("BENCH FAIL reset_sweep");
      $error("reset_sweep: watchdog");
      $finish;
    end
  end

endmodule
