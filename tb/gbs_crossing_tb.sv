// Reset pulse pairs at the AHB-Lite crossing of gbs_top, and the timing of the event counters
module gbs_crossing_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import gbs_pkg::*;
  import gbs_model_pkg::*;

  `include "gbs_top_clocks.svh"

  // outcomes of a transfer that the slave took
  localparam int OPEN = 0;
  localparam int ANSWERED_OKAY = 1;
  localparam int ANSWERED_ERROR = 2;
  localparam int CUT = 3;

  // A transfer cut by fab_rst_n may still be carried out while its request
  // leaves the synchronizer. The slave clears the request by the first edge
  // after the fall, the core can still take it at its next three edges, and
  // access_valid shows it one edge later.
  localparam longint CUT_ALLOWANCE = FAB_PERIOD + 5 * CORE_PERIOD;

  // no transfer waits longer than this, in fab_clk cycles
  localparam int TRANSFER_LIMIT = 400;

  // bus stream
  localparam int STREAM_BUCKET = 77;
  localparam int WRITE_BUCKET = 301;
  localparam bit [31:0] STREAM_LOW = 32'h2345_6789;
  localparam bit [31:0] STATUS_IDLE = 32'h0000_0010;
  // Each sort engine clears its histograms for eight cycles after a core
  // reset and shows busy meanwhile, so a STATUS read that ends this soon
  // after the release may read IDLE 0 with PART_BUSY set.
  localparam longint STATUS_BUSY_WINDOW = 30 * FAB_PERIOD;
  localparam int READ_STREAM = 0;
  localparam int WRITE_STREAM = 1;

  // counter timing
  localparam int EVENT_ROWS = 0;
  localparam int EVENT_STRAYS = 1;
  localparam int EVENT_FLAG = 2;
  localparam int EVENT_LINES = 3;
  localparam int LATENCY_TRIALS = 9;
  localparam int LATENCY_RULE = 4;

  // ports of the unit
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         master_rst_n = 1'b1;

  `include "gbs_top_harness.svh"
  // run settings
  string      test_name;
  longint     seed;
  int         bound;
  longint     cycle;
  longint     fab_cycle;
  int         errors;
  gbs_random  rng;

  always @(posedge fab_clk) begin
    fab_cycle++;
  end

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s at %0d ps (core cycle %0d): %s", test_name, $time, cycle, text);
    end
  endfunction

  // A hang leaves nothing more to check.
  task automatic stop_run(string text);
    fail(text);
    $display("%s: stopped at core cycle %0d with %0d errors", test_name, cycle, errors);
    $display("BENCH FAIL %s", test_name);
    $error("%s: %s", test_name, text);
    $finish;
  endtask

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

  function automatic longint fab_edge_from(longint t);
    return fab_edge_after(t - 1);
  endfunction

  // A pin change exactly at an edge would leave the order to the simulator.
  function automatic longint off_core_edge(longint t);
    if (phase_of(CORE_FIRST, CORE_PERIOD, t) == 0) begin
      return t + 1;
    end
    return t;
  endfunction

  task automatic wait_until(longint t);
    if (t > $time) begin
      #(t - $time);
    end
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  function automatic string cycles_text(longint ps);
    return $sformatf("%0.2f", real'(ps) / real'(FAB_PERIOD));
  endfunction

  // ------------------------------------------------------------------
  // Row source
  // ------------------------------------------------------------------

  // A beat with a planned edge is offered so that it is taken at that edge.
  typedef struct {
    bit [255:0] data;
    bit [3:0]   keep;
    bit         last;
    longint     at_ps;
  } beat_t;

  beat_t  beats [$];
  longint last_beat_ps;

  function automatic bit [63:0] make_row(int bucket, bit [22:0] low, bit [31:0] value);
    return {9'(bucket), low, value};
  endfunction

  // A row of the bucket with random low key bits and value. Each draw stands
  // in a statement of its own, so that every simulator draws the same stimulus.
  function automatic bit [63:0] random_row(int bucket);
    bit [22:0] low;
    bit [31:0] value;
    low = 23'(rng.next32());
    value = rng.next32();
    return make_row(bucket, low, value);
  endfunction

  function automatic void add_beat(bit [255:0] data, bit [3:0] keep, bit last, longint at_ps);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.at_ps = at_ps;
    beats.push_back(beat);
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    if (row_valid === 1'b1 && row_ready === 1'b1) begin
      if (beats.size() == 0) begin
        fail("bench: a beat was taken that the source never offered");
      end else begin
        if (beats[0].at_ps != 0 && beats[0].at_ps != $time) begin
          fail($sformatf("bench: a beat planned for %0d ps was taken at %0d ps", beats[0].at_ps, $time));
        end
        last_beat_ps = $time;
        void'(beats.pop_front());
      end
    end

    if (beats.size() != 0 && (beats[0].at_ps == 0 || $time + CORE_PERIOD >= beats[0].at_ps)) begin
      row_valid <= 1'b1;
      row_data <= beats[0].data;
      row_keep <= beats[0].keep;
      row_last <= beats[0].last;
    end else begin
      row_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Line sink
  // ------------------------------------------------------------------

  // Lines are taken at once, or held and taken at one planned edge.
  bit         lines_held;
  longint     line_take_ps;
  int         lines_taken;
  longint     last_line_ps;
  bit [511:0] last_line_data;
  bit [7:0]   last_line_keep;
  bit [39:0]  last_line_addr;

  always @(posedge core_clk) begin
    if (line_valid === 1'b1 && line_ready === 1'b1) begin
      lines_taken++;
      last_line_ps = $time;
      last_line_data = line_data;
      last_line_keep = line_keep;
      last_line_addr = line_addr;
    end
    line_ready <= !lines_held || $time + CORE_PERIOD == line_take_ps;
  end

  // ------------------------------------------------------------------
  // Slave monitor and the ledger of transfers
  // ------------------------------------------------------------------

  // Every mapped word transfer that the slave takes gets an entry. It ends
  // with the slave's response, or is cut when fab_rst_n falls during its
  // data phase. Each access that the core side carries out
  // (u_ahb.access_valid) is matched in order to an entry that may still be
  // carried out: one waiting for its response, or one cut by fab_rst_n so
  // recently that its request can still be on its way.

  typedef struct {
    bit [10:0] addr;
    bit        write;
    bit [31:0] wdata;
    longint    addr_ps;
    int        outcome;
    longint    end_ps;
    bit        executed;
    longint    executed_ps;
  } entry_t;

  entry_t ledger [$];
  int     ledger_match;
  int     current;
  bit     data_active;
  bit     wdata_due;
  int     wdata_entry;
  bit     fab_low_before;
  longint last_address_ps;
  longint last_access_ps;

  // core reset history
  longint core_fall_ps;
  longint core_rise_ps;

  // core reset pairs: recovery after the second release
  bit     pair_open;
  longint pair_rise_ps;
  longint pair_last_error;
  longint pair_first_okay;
  longint pair_first_okay_end;
  longint worst_error;
  longint worst_okay;
  string  worst_error_pair;
  string  worst_okay_pair;
  string  pair_text;

  // models of the registers that the write stream changes, from the accesses carried out
  bit [31:0] staging_model;
  bit [63:0] write_desc_model;
  bit        write_desc_known;

  function automatic bit mapped(bit [15:0] addr, bit [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && (addr <= REG_LINE_COUNT || addr[15:12] == DESC_BASE[15:12]);
  endfunction

  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string entry_text(int index);
    return $sformatf("%s of %h sampled at %0d ps", access_name(ledger[index].write),
                     {3'b000, ledger[index].addr, 2'b00}, ledger[index].addr_ps);
  endfunction

  function automatic void answer(int index, bit error);
    longint after;
    ledger[index].end_ps = $time;
    if (!error) begin
      ledger[index].outcome = ANSWERED_OKAY;
      if (!ledger[index].executed) begin
        fail($sformatf("%s answered OKAY but never carried out", entry_text(index)));
      end
    end else begin
      ledger[index].outcome = ANSWERED_ERROR;
      if (ledger[index].executed && ledger[index].executed_ps > core_fall_ps) begin
        fail($sformatf("%s answered ERROR after the core carried it out at %0d ps, with no core reset since",
                       entry_text(index), ledger[index].executed_ps));
      end
    end

    // recovery after the second release of a core reset pair
    if (pair_open && core_rise_ps > core_fall_ps && ledger[index].addr_ps >= pair_rise_ps) begin
      after = ledger[index].addr_ps - pair_rise_ps;
      if (error) begin
        if (after > pair_last_error) begin
          pair_last_error = after;
        end
        if (after >= longint'(bound) * FAB_PERIOD) begin
          fail($sformatf("recovery bound: %s, %s fab_clk cycles after the second release, answered ERROR, bound %0d (%s)",
                         entry_text(index), cycles_text(after), bound, pair_text));
        end
      end else if (pair_first_okay < 0) begin
        pair_first_okay = after;
        pair_first_okay_end = $time - pair_rise_ps;
      end
    end
  endfunction

  // the transfer waiting at the slave ends without a response
  function automatic void cut_current();
    if (data_active && current >= 0 && ledger[current].outcome == OPEN) begin
      ledger[current].outcome = CUT;
      ledger[current].end_ps = $time;
    end
    data_active = 1'b0;
    current = -1;
  endfunction

  always @(negedge fab_rst_n) begin
    cut_current();
  end

  always @(negedge fab_clk) begin
    if (wdata_due) begin
      ledger[wdata_entry].wdata = ahb_hwdata;
      wdata_due = 1'b0;
    end
    if (judge_ports && fab_rst_n === 1'b1 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end
  end

  always @(posedge fab_clk) begin
    bit pin_low;
    pin_low = fab_rst_n === 1'b0;

    // high and OKAY from the first edge with the pin low
    if (judge_ports && fab_low_before && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("ahb_hreadyout low or ahb_hresp ERROR at an edge after an edge with fab_rst_n low");
    end

    // end of the data phase
    if (pin_low) begin
      cut_current();
    end else if (data_active && ahb_hready === 1'b1) begin
      if (current >= 0) begin
        answer(current, ahb_hresp === 1'b1);
      end
      data_active = 1'b0;
      current = -1;
    end

    // address phase
    if (!pin_low && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      data_active = 1'b1;
      current = -1;
      last_address_ps = $time;
      if (mapped(ahb_haddr, ahb_hsize)) begin
        ledger.push_back('{addr: ahb_haddr[12:2], write: ahb_hwrite, wdata: 32'h0, addr_ps: $time,
                           outcome: OPEN, end_ps: 0, executed: 1'b0, executed_ps: 0});
        current = ledger.size() - 1;
        wdata_entry = current;
        wdata_due = ahb_hwrite;
      end
    end
    fab_low_before = pin_low;
  end

  // accesses carried out in the core domain
  always @(posedge core_clk) begin
    int found;
    int index;
    bit [10:0] addr;
    if (dut.u_ahb.access_valid === 1'b1) begin
      addr = dut.u_ahb.access_addr;
      last_access_ps = $time;
      found = -1;
      for (int i = ledger_match; i < ledger.size() && found < 0; i++) begin
        if ((ledger[i].outcome == OPEN || (ledger[i].outcome == CUT && $time <= ledger[i].end_ps + CUT_ALLOWANCE))
            && !ledger[i].executed && ledger[i].addr == addr && ledger[i].write == dut.u_ahb.access_write
            && (!ledger[i].write || ledger[i].wdata == dut.u_ahb.access_wdata)) begin
          found = i;
        end
      end
      if (found < 0) begin
        // name the transfer that it belongs to, if any
        index = -1;
        for (int i = ledger.size() - 1; i >= 0 && index < 0; i--) begin
          if (ledger[i].addr == addr && ledger[i].write == dut.u_ahb.access_write
              && (!ledger[i].write || ledger[i].wdata == dut.u_ahb.access_wdata)) begin
            index = i;
          end
        end
        if (index < 0) begin
          fail($sformatf("the core carried out a %s of %h that the slave never took", access_name(dut.u_ahb.access_write),
                         {3'b000, addr, 2'b00}));
        end else if (ledger[index].executed) begin
          fail($sformatf("the core carried out the %s a second time", entry_text(index)));
        end else if (ledger[index].outcome == ANSWERED_ERROR) begin
          fail($sformatf("the core carried out the %s at %0d ps, after it was answered ERROR at %0d ps",
                         entry_text(index), $time - CORE_PERIOD, ledger[index].end_ps));
        end else if (ledger[index].outcome == CUT) begin
          fail($sformatf("the core carried out the %s at %0d ps, %s fab_clk cycles after fab_rst_n cut it at %0d ps",
                         entry_text(index), $time - CORE_PERIOD, cycles_text($time - CORE_PERIOD - ledger[index].end_ps),
                         ledger[index].end_ps));
        end else if (ledger[index].outcome == ANSWERED_OKAY) begin
          fail($sformatf("the core carried out the %s at %0d ps, after it was answered OKAY at %0d ps",
                         entry_text(index), $time - CORE_PERIOD, ledger[index].end_ps));
        end else begin
          fail($sformatf("the core carried out the %s out of order", entry_text(index)));
        end
        if (index >= 0) begin
          ledger[index].executed = 1'b1;
          ledger[index].executed_ps = $time - CORE_PERIOD;
        end
      end else begin
        for (int i = ledger_match; i < found; i++) begin
          if (ledger[i].outcome == ANSWERED_OKAY) begin
            fail($sformatf("the %s answered OKAY was passed over", entry_text(i)));
          end
        end
        // The bridge took the access at the edge before access_valid shows it.
        ledger[found].executed = 1'b1;
        ledger[found].executed_ps = $time - CORE_PERIOD;
        ledger_match = found + 1;
      end

      // descriptor staging and commit
      if (dut.u_ahb.access_write === 1'b1 && addr[10]) begin
        if (!addr[0]) begin
          staging_model = dut.u_ahb.access_wdata;
        end else if (addr[9:1] == 9'(WRITE_BUCKET)) begin
          write_desc_model = {dut.u_ahb.access_wdata, staging_model};
          write_desc_known = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  function automatic bit [15:0] desc_address(int bucket);
    return DESC_BASE + 16'(8 * bucket);
  endfunction

  function automatic int post(bit write, bit [15:0] addr, bit [31:0] wdata);
    return ahb.post(write, addr, wdata, 3'd2, 1'b1, 0, 1'b0);
  endfunction

  task automatic wait_done(int id, string what);
    int edges;
    edges = 0;
    while (!ahb.finished(id)) begin
      @(posedge fab_clk);
      edges++;
      if (edges > TRANSFER_LIMIT) begin
        stop_run($sformatf("%s: no response after %0d fab_clk cycles, the bus hangs", what, TRANSFER_LIMIT));
      end
    end
  endtask

  task automatic access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit okay, output bit [31:0] rdata);
    int id;
    id = post(write, addr, wdata);
    wait_done(id, $sformatf("%s of %h", access_name(write), addr));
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

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit okay;
    access(1'b0, addr, 32'h0, okay, data);
    if (!okay) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic desc_write(int bucket, bit [63:0] value);
    reg_write(desc_address(bucket), value[31:0]);
    reg_write(desc_address(bucket) + 16'd4, value[63:32]);
  endtask

  task automatic desc_read(int bucket, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(desc_address(bucket), low);
    reg_read(desc_address(bucket) + 16'd4, high);
    value = {high, low};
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
    fail("the registers never answered after a reset");
  endtask

  // fab_rst_n rises by a fabric clock edge, as the system must release it.
  bit fab_release;

  always @(posedge fab_clk) begin
    if (fab_release) begin
      fab_rst_n <= 1'b1;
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
  // Bus stream
  // ------------------------------------------------------------------

  // Transfers queued back to back: reads of DESC[STREAM_BUCKET].LO, ID and
  // STATUS in turn, or writes of DESC[WRITE_BUCKET].LO and HI in turn. Three
  // are kept in the master, so that an address phase waits behind every data
  // phase. Posting at the falling edge keeps clear of the master's own edge.
  // An IDLE transfer now and then shifts the stream by one cycle against the
  // reset handshakes, which otherwise keep the same step.
  bit        stream_on;
  int        stream_kind;
  int        stream_step;
  int        stream_ids [$];
  bit [31:0] stream_expect [$];
  bit        stream_read [$];
  bit        stream_idle [$];
  int        stream_idle_percent;
  gbs_random stream_rng;
  longint    stream_posted [$];
  int        stream_okay;
  int        stream_error;
  int        stream_aborted;
  int        stream_wrong;
  int        status_busy_reads;
  longint    status_busy_latest;

  always @(negedge fab_clk) begin
    bit [15:0] addr;
    bit [31:0] expect_value;
    bit write;
    bit [31:0] wdata;
    int id;

    // results, in order
    while (stream_ids.size() != 0 && ahb.finished(stream_ids[0])) begin
      id = stream_ids[0];
      if (stream_idle[0]) begin
        if (!ahb.okay(id) && !ahb.aborted(id)) begin
          fail("an IDLE transfer was answered ERROR");
        end
      end else if (ahb.okay(id)) begin
        stream_okay++;
        if (stream_read[0] && stream_expect[0] == STATUS_IDLE && ahb.rdata_of(id) != STATUS_IDLE
            && ahb.rdata_of(id)[31:4] == '0 && $time - core_rise_ps < STATUS_BUSY_WINDOW) begin
          // the engines clear themselves after a core reset
          status_busy_reads++;
          if ($time - core_rise_ps > status_busy_latest) begin
            status_busy_latest = $time - core_rise_ps;
          end
        end else if (stream_read[0] && ahb.rdata_of(id) != stream_expect[0]) begin
          stream_wrong++;
          fail($sformatf("a read answered OKAY returned %h, expected %h (master transfer %0d)",
                         ahb.rdata_of(id), stream_expect[0], id));
        end
      end else if (ahb.aborted(id)) begin
        stream_aborted++;
      end else begin
        stream_error++;
      end
      void'(stream_ids.pop_front());
      void'(stream_expect.pop_front());
      void'(stream_read.pop_front());
      void'(stream_idle.pop_front());
      void'(stream_posted.pop_front());
    end
    if (stream_ids.size() != 0 && fab_cycle - stream_posted[0] > TRANSFER_LIMIT) begin
      stop_run($sformatf("a transfer of the stream got no response in %0d fab_clk cycles, the bus hangs", TRANSFER_LIMIT));
    end

    if (stream_on && ahb.in_flight < 3 && stream_rng.chance(stream_idle_percent)) begin
      id = ahb.post(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 0, 1'b1);
      stream_ids.push_back(id);
      stream_expect.push_back(32'h0);
      stream_read.push_back(1'b0);
      stream_idle.push_back(1'b1);
      stream_posted.push_back(fab_cycle);
    end else if (stream_on && ahb.in_flight < 3) begin
      write = stream_kind == WRITE_STREAM;
      wdata = 32'h0;
      case (stream_step % (write ? 2 : 3))
        0: begin
          addr = desc_address(write ? WRITE_BUCKET : STREAM_BUCKET);
          expect_value = STREAM_LOW;
        end
        1: begin
          addr = write ? desc_address(WRITE_BUCKET) + 16'd4 : REG_ID;
          expect_value = ID_VALUE;
        end
        default: begin
          addr = REG_STATUS;
          expect_value = STATUS_IDLE;
        end
      endcase
      if (write) begin
        wdata = stream_rng.next32();
      end
      stream_step++;
      id = post(write, addr, wdata);
      stream_ids.push_back(id);
      stream_expect.push_back(expect_value);
      stream_read.push_back(!write);
      stream_idle.push_back(1'b0);
      stream_posted.push_back(fab_cycle);
    end
  end

  task automatic stream_stop();
    stream_on = 1'b0;
    while (stream_ids.size() != 0) begin
      @(posedge fab_clk);
    end
    wait_fab(2);
  endtask

  // ------------------------------------------------------------------
  // core_reset_pair
  // ------------------------------------------------------------------

  // a stream read still without OKAY this long after the second release means a stuck handshake
  localparam int LIVENESS_LIMIT = 200;

  // recovery scan: pair settings, each repeated with a probe at edges 1 to SCAN_PROBES
  localparam int SCAN_SETTINGS = 48;
  localparam int SCAN_PROBES = 18;

  int     pairs;
  int     pairs_failed;
  longint worst_okay_end;
  string  worst_okay_end_pair;

  // Two core_rst_n pulses, the second falling at fall2.
  task automatic core_pair(longint fall1, longint width1, longint fall2, longint width2, string text);
    pair_text = text;
    wait_until(off_core_edge(fall1));
    core_rst_n = 1'b0;
    core_fall_ps = $time;
    pair_open = 1'b1;
    pair_rise_ps = off_core_edge(fall2 + width2);
    pair_last_error = -1;
    pair_first_okay = -1;
    pair_first_okay_end = -1;
    wait_until(off_core_edge(fall1 + width1));
    core_rst_n = 1'b1;
    core_rise_ps = $time;
    wait_until(off_core_edge(fall2));
    core_rst_n = 1'b0;
    core_fall_ps = $time;
    wait_until(pair_rise_ps);
    core_rst_n = 1'b1;
    core_rise_ps = $time;
    pairs++;
  endtask

  // One pair in the stream of reads, which runs on until a read is answered
  // OKAY and well past the recovery bound.
  task automatic stream_pair(longint fall1, longint width1, longint fall2, longint width2, string text);
    int errors_before;
    errors_before = errors;
    core_pair(fall1, width1, fall2, width2, text);
    wait_until(pair_rise_ps + longint'(bound + 12) * FAB_PERIOD);
    while (pair_first_okay_end < 0 && $time < pair_rise_ps + longint'(LIVENESS_LIMIT) * FAB_PERIOD) begin
      @(posedge fab_clk);
    end
    if (pair_first_okay_end < 0) begin
      fail($sformatf("no read was answered OKAY in the %0d fab_clk cycles after the second release (%s)",
                     LIVENESS_LIMIT, text));
    end else begin
      if (pair_first_okay > worst_okay) begin
        worst_okay = pair_first_okay;
        worst_okay_pair = text;
      end
      if (pair_first_okay_end > worst_okay_end) begin
        worst_okay_end = pair_first_okay_end;
        worst_okay_end_pair = text;
      end
    end
    if (pair_last_error > worst_error) begin
      worst_error = pair_last_error;
      worst_error_pair = text;
    end
    pair_open = 1'b0;
    if (errors != errors_before) begin
      pairs_failed++;
    end
  endtask

  // first time after earliest at the given offset after a fab_clk edge
  function automatic longint fab_phase_time(longint earliest, longint offset);
    return fab_edge_after(earliest) + offset;
  endfunction

  // Recovery of one pair setting. The pair is repeated at the interval of the
  // clock pattern, so every repeat meets the same phases. Each repeat starts
  // the same stream of reads from an idle bus, stops it at the second
  // release, and samples a read of ID at edge k after that release. The
  // recovery is the edge from which every probe is answered OKAY.
  task automatic scan_setting(longint base, longint width1, longint spacing, longint width2, int setting,
                              string text, output int recovery);
    longint fall1;
    longint edge_one;
    longint probe_edge;
    int probe_id;
    int sampled_edge;
    int last_error_edge;
    int errors_before;

    errors_before = errors;
    last_error_edge = 0;
    fall1 = base;
    for (int k = 1; k <= SCAN_PROBES; k++) begin
      while (fall1 - 16 * FAB_PERIOD < $time) begin
        fall1 += CLOCK_PATTERN;
      end
      wait_until(fall1 - 12 * FAB_PERIOD - FAB_HIGH);
      stream_rng = new(64'(seed) * 64'd7919 + 64'(setting));
      stream_step = 0;
      stream_on = 1'b1;
      core_pair(fall1, width1, fall1 + spacing, width2, text);
      stream_on = 1'b0;
      edge_one = fab_edge_after(pair_rise_ps);
      probe_edge = edge_one + longint'(k - 1) * FAB_PERIOD;
      if (probe_edge - FAB_PERIOD - 300 > $time) begin
        wait_until(probe_edge - FAB_PERIOD - 300);
      end
      probe_id = post(1'b0, REG_ID, 32'h0);
      wait_done(probe_id, "recovery probe");

      // A probe held up behind a stream read is sampled at a later edge.
      sampled_edge = int'((last_address_ps - edge_one) / FAB_PERIOD) + 1;
      if (!ahb.okay(probe_id)) begin
        if (sampled_edge > last_error_edge) begin
          last_error_edge = sampled_edge;
        end
      end else if (ahb.rdata_of(probe_id) != ID_VALUE) begin
        fail($sformatf("the probe read of ID returned %h (%s)", ahb.rdata_of(probe_id), text));
      end
      while (stream_ids.size() != 0) begin
        @(posedge fab_clk);
      end
      pair_open = 1'b0;
    end
    recovery = last_error_edge + 1;
    if (errors != errors_before) begin
      pairs_failed++;
    end
  endtask

  task automatic recovery_scan(output int worst, output string worst_text);
    longint base;
    longint width1;
    longint width2;
    longint spacing;
    int recovery;
    string text;

    worst = 0;
    worst_text = "";
    for (int setting = 0; setting < SCAN_SETTINGS; setting++) begin
      // second pulse 1 to 6.3 fab_clk cycles after the first, short or a few core cycles long
      spacing = longint'(1000 + 112 * setting) * FAB_PERIOD / 1000;
      width1 = (setting % 4 == 3) ? longint'(1 + setting % 3) * CORE_PERIOD + rng.below(int'(CORE_PERIOD)) : 60 + rng.below(760);
      width2 = (setting % 8 == 5) ? longint'(1 + setting % 3) * CORE_PERIOD + rng.below(int'(CORE_PERIOD)) : 60 + rng.below(760);
      if (spacing <= width1 + 60) begin
        spacing = width1 + 60 + rng.below(400);
      end
      base = fab_phase_time($time + 20 * FAB_PERIOD, rng.below(int'(FAB_PERIOD)));
      text = $sformatf("pulses of %0d and %0d ps, %s fab_clk cycles apart", width1, width2, cycles_text(spacing));
      scan_setting(base, width1, spacing, width2, setting, text, recovery);
      if (recovery > worst) begin
        worst = recovery;
        worst_text = text;
      end
    end
  endtask

  task automatic test_core_reset_pair();
    longint fall1;
    longint fall2;
    longint width1;
    longint width2;
    longint spacing;
    longint offset;
    bit [63:0] value;
    int recovery;
    string recovery_text;

    value = {rng.next32(), STREAM_LOW};
    desc_write(STREAM_BUCKET, value);
    reg_expect(desc_address(STREAM_BUCKET), STREAM_LOW, "stream descriptor");
    reg_expect(REG_STATUS, STATUS_IDLE, "STATUS before the pulses");

    worst_error = -1;
    worst_okay = -1;
    worst_okay_end = -1;
    stream_kind = READ_STREAM;
    stream_idle_percent = 25;
    stream_on = 1'b1;
    wait_fab(20);

    // Short pairs whose second pulse comes while the first handshake ends:
    // 3.4 to 5.2 fab_clk cycles apart in steps of 1/40 cycle, at 16 phases of
    // fab_clk. The phase against core_clk moves on by 464 ps a fab_clk cycle.
    for (int step = 0; step <= 72; step++) begin
      spacing = (longint'(3400 + 25 * step) * FAB_PERIOD) / 1000;
      for (int phase = 0; phase < 16; phase++) begin
        offset = longint'(2 * phase + 1) * FAB_PERIOD / 32;
        width1 = 60 + rng.below(760);
        width2 = 60 + rng.below(760);
        fall1 = fab_phase_time($time + 2 * FAB_PERIOD + rng.below(int'(CORE_PERIOD)), offset);
        fall2 = fall1 + spacing;
        stream_pair(fall1, width1, fall2, width2,
                    $sformatf("pulses of %0d and %0d ps, %s fab_clk cycles apart", width1, width2, cycles_text(spacing)));
      end
    end

    // Second pulse before the fabric side can have seen the indication fall.
    for (int step = 0; step < 24; step++) begin
      spacing = (longint'(1000 + 100 * step) * FAB_PERIOD) / 1000;
      for (int phase = 0; phase < 4; phase++) begin
        offset = longint'(2 * phase + 1) * FAB_PERIOD / 8;
        width1 = 60 + rng.below(760);
        width2 = 60 + rng.below(760);
        if (spacing <= width1 + 60) begin
          width1 = spacing / 2;
        end
        fall1 = fab_phase_time($time + 2 * FAB_PERIOD + rng.below(int'(CORE_PERIOD)), offset);
        fall2 = fall1 + spacing;
        stream_pair(fall1, width1, fall2, width2,
                    $sformatf("early pulses of %0d and %0d ps, %s fab_clk cycles apart", width1, width2, cycles_text(spacing)));
      end
    end

    // Longer pulses, the second falling 0.5 to 6 fab_clk cycles after the first release.
    for (int length = 1; length <= 4; length++) begin
      for (int step = 1; step <= 12; step++) begin
        width1 = longint'(length) * CORE_PERIOD + rng.below(int'(CORE_PERIOD));
        width2 = (step % 2 == 0) ? longint'(length) * CORE_PERIOD + rng.below(int'(CORE_PERIOD)) : 60 + rng.below(760);
        spacing = width1 + longint'(step) * FAB_PERIOD / 2;
        offset = rng.below(int'(FAB_PERIOD));
        fall1 = fab_phase_time($time + 2 * FAB_PERIOD + rng.below(int'(CORE_PERIOD)), offset);
        fall2 = fall1 + spacing;
        stream_pair(fall1, width1, fall2, width2,
                    $sformatf("long pulses of %0d and %0d ps, the second %s fab_clk cycles after the first release",
                              width1, width2, cycles_text(spacing - width1)));
      end
    end

    stream_stop();
    $display("core_reset_pair: %0d pairs in the stream, %0d with a fault; %0d reads answered OKAY, %0d with an error response, %0d with wrong data",
             pairs, pairs_failed, stream_okay, stream_error, stream_wrong);
    $display("core_reset_pair: %0d STATUS reads showed the engines busy, the last ending %s fab_clk cycles after a release",
             status_busy_reads, cycles_text(status_busy_latest));

    // recovery, one pair setting at a time
    pairs_failed = 0;
    recovery_scan(recovery, recovery_text);
    $display("core_reset_pair: recovery scan of %0d pair settings with probes at edges 1 to %0d, %0d settings with a fault",
             SCAN_SETTINGS, SCAN_PROBES, pairs_failed);

    // the unit still works
    reg_expect(REG_ID, ID_VALUE, "ID after the pulses");
    reg_expect(REG_STATUS, STATUS_IDLE, "STATUS after the pulses");
    reg_expect(REG_CTRL, 32'h0, "CTRL after the pulses");
    reg_expect(desc_address(STREAM_BUCKET), STREAM_LOW, "stream descriptor after the pulses");

    if (recovery > SCAN_PROBES) begin
      recovery_text = {"even the last probe scanned had an error response, ", recovery_text};
    end
    $display("FIGURE core reset pairs: every probe answered OKAY from edge %0d after the second release at worst (%s)",
             recovery, recovery_text);
    $display("FIGURE core reset pairs in the stream: the latest read with an error response was sampled %s fab_clk cycles after the second release (%s)",
             cycles_text(worst_error), worst_error_pair);
    $display("FIGURE core reset pairs in the stream: the first read answered OKAY was sampled at most %s fab_clk cycles after the second release (%s)",
             cycles_text(worst_okay), worst_okay_pair);
    $display("FIGURE core reset pairs in the stream: the first OKAY ended at most %s fab_clk cycles after the second release (%s)",
             cycles_text(worst_okay_end), worst_okay_end_pair);
  endtask

  // ------------------------------------------------------------------
  // fab_reset_pair
  // ------------------------------------------------------------------

  // trial kinds
  localparam int SHORT_AT_END = 0;
  localparam int SHORT_ANY = 1;
  localparam int SHORT_TWO_AT_END = 2;
  localparam int LONG_SHORT = 3;
  localparam int LONG_SHORT_TWO = 4;
  localparam int SHORT_ONE_AT_END = 5;
  localparam int SHORT_SPACED = 6;
  localparam int LONG_SPACED = 7;
  localparam int KINDS = 8;

  // master reset, one interval at a time
  longint master_low_until;

  always @(posedge fab_clk) begin
    if (master_low_until != 0 && $time >= master_low_until) begin
      master_rst_n <= 1'b1;
      master_low_until = 0;
    end
  end

  // The bus master is reset with the slave: it drops its transfers at the
  // first fab_clk edge after each fall.
  task automatic short_pulse(longint edge_ps);
    longint fall;
    longint rise;
    fall = edge_ps + 1 + rng.below(300);
    rise = edge_ps + 320 + rng.below(321);
    wait_until(fall);
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
    master_low_until = edge_ps + FAB_PERIOD;
    wait_until(rise);
    fab_rst_n = 1'b1;
  endtask

  // A pulse held over several edges and released by the edge at release_ps.
  // The master leaves its reset a cycle ahead, so that it drives the first
  // cycle after the release.
  task automatic long_pulse(longint release_ps, int length);
    wait_until(release_ps - longint'(length) * FAB_PERIOD + 100 + rng.below(900));
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
    master_low_until = 0;
    wait_until(release_ps - FAB_PERIOD + FAB_HIGH + 100);
    master_rst_n = 1'b1;
    fab_release = 1'b1;
    wait_until(release_ps + 1);
  endtask

  // a fab_clk edge after which the slave's response ends the transfer at the next edge
  task automatic wait_response_end();
    forever begin
      @(posedge fab_clk);
      #1;
      if (data_active && ahb_hreadyout === 1'b1) begin
        return;
      end
    end
  endtask

  int fab_trials [KINDS];
  int fab_failed [KINDS];

  function automatic string kind_name(int kind);
    case (kind)
      SHORT_AT_END: return "two short pulses one cycle apart, a response ending at the first";
      SHORT_ANY: return "two short pulses one cycle apart, at any point of the stream";
      SHORT_TWO_AT_END: return "two short pulses two cycles apart, a response ending at the first";
      LONG_SHORT: return "a long pulse, then a short one a cycle after the release";
      LONG_SHORT_TWO: return "a long pulse, then a short one two cycles after the release";
      SHORT_ONE_AT_END: return "one short pulse, a response ending at it";
      SHORT_SPACED: return "two short pulses 3 to 14 cycles apart";
      default: return "a long pulse, then a short one 3 to 14 cycles after the release";
    endcase
  endfunction

  // One trial. The spaced kinds put the second pulse spacing cycles after
  // the first, so that it meets the fabric reset handshake at each step.
  task automatic fab_trial(int kind, int spacing);
    longint edge_ps;
    int length;
    int errors_before;

    errors_before = errors;
    wait_fab(3 + rng.below(7));
    case (kind)
      SHORT_AT_END, SHORT_TWO_AT_END, SHORT_ONE_AT_END, SHORT_SPACED: begin
        wait_response_end();
        edge_ps = $time - 1;
        short_pulse(edge_ps);
        if (kind == SHORT_AT_END) begin
          short_pulse(edge_ps + FAB_PERIOD);
        end else if (kind == SHORT_TWO_AT_END) begin
          short_pulse(edge_ps + 2 * FAB_PERIOD);
        end else if (kind == SHORT_SPACED) begin
          short_pulse(edge_ps + longint'(spacing) * FAB_PERIOD);
        end
      end
      SHORT_ANY: begin
        edge_ps = fab_edge_after($time);
        short_pulse(edge_ps);
        short_pulse(edge_ps + FAB_PERIOD);
      end
      default: begin
        length = 2 + rng.below(3);
        edge_ps = fab_edge_after($time + longint'(length + 1) * FAB_PERIOD);
        long_pulse(edge_ps, length);
        if (kind == LONG_SHORT) begin
          short_pulse(edge_ps + FAB_PERIOD);
        end else if (kind == LONG_SHORT_TWO) begin
          short_pulse(edge_ps + 2 * FAB_PERIOD);
        end else begin
          short_pulse(edge_ps + longint'(spacing) * FAB_PERIOD);
        end
      end
    endcase
    fab_trials[kind]++;

    // the fabric reset handshake and the transfers after it
    wait_fab(40);
    if (errors != errors_before) begin
      fab_failed[kind]++;
    end
  endtask

  task automatic check_write_bucket(string what);
    bit [63:0] value;
    desc_read(WRITE_BUCKET, value);
    if (!write_desc_known) begin
      fail($sformatf("%s: no commit of descriptor %0d was carried out", what, WRITE_BUCKET));
    end else if (value != write_desc_model) begin
      fail($sformatf("%s: descriptor %0d reads %h, but the writes carried out leave %h", what, WRITE_BUCKET, value,
                     write_desc_model));
    end
  endtask

  task automatic test_fab_reset_pair();
    bit [63:0] value;
    int ok_before;
    int ok_after;

    value = {rng.next32(), STREAM_LOW};
    desc_write(STREAM_BUCKET, value);
    desc_write(WRITE_BUCKET, rng.next64());
    check_write_bucket("before the pulses");

    // reads
    stream_kind = READ_STREAM;
    stream_idle_percent = 15;
    stream_on = 1'b1;
    wait_fab(20);
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        fab_trial(kind, 3 + repeat_index);
      end
    end
    stream_stop();
    $display("fab_reset_pair: reads: %0d answered OKAY, %0d with an error response, %0d dropped by the master, %0d with wrong data",
             stream_okay, stream_error, stream_aborted, stream_wrong);
    ok_before = stream_okay;

    // writes, each trial followed by a check of the values left
    stream_kind = WRITE_STREAM;
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        stream_on = 1'b1;
        wait_fab(12);
        fab_trial(kind, 3 + 2 * repeat_index);
        stream_stop();
        check_write_bucket($sformatf("after %s", kind_name(kind)));
      end
    end
    ok_after = stream_okay;
    $display("fab_reset_pair: writes: %0d answered OKAY", ok_after - ok_before);

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("fab_reset_pair: %s: %0d of %0d trials failed", kind_name(kind), fab_failed[kind], fab_trials[kind]);
      if (fab_trials[kind] == 0) begin
        fail($sformatf("bench: no trial of kind %0d", kind));
      end
    end
    reg_expect(REG_ID, ID_VALUE, "ID after the pulses");
    reg_expect(desc_address(STREAM_BUCKET), STREAM_LOW, "stream descriptor after the pulses");
  endtask

  // ------------------------------------------------------------------
  // stray_clear
  // ------------------------------------------------------------------

  localparam int STRAY_HOME = 165;
  localparam int LATENCY_HOME = 200;
  localparam int LINE_HOME = 20;

  function automatic int other_bucket(int home);
    int bucket;
    bucket = rng.below(512);
    if (bucket == home) begin
      bucket = (bucket + 1 + rng.below(510)) % 512;
    end
    return bucket;
  endfunction

  function automatic bit [255:0] stray_beat(int home);
    bit [255:0] data;
    int bucket;
    for (int i = 0; i < 4; i++) begin
      bucket = other_bucket(home);
      data[64*i +: 64] = random_row(bucket);
    end
    return data;
  endfunction

  // returns just after the edge that takes the last beat
  task automatic wait_beats(string what);
    for (int i = 0; i < 20000 && beats.size() != 0; i++) begin
      @(posedge core_clk);
      #1;
    end
    if (beats.size() != 0) begin
      stop_run($sformatf("%s: %0d beats never taken", what, beats.size()));
    end
  endtask

  task automatic wait_line(int count, string what);
    for (int i = 0; i < 20000 && lines_taken < count; i++) begin
      @(posedge core_clk);
    end
    if (lines_taken < count) begin
      stop_run($sformatf("%s: the line never came", what));
    end
  endtask

  // A write that the slave samples at fab_clk edge F acts at core_clk edge
  // F + calibration_delay. With the crossing idle the delay depends only on
  // the phase of F against core_clk, which recurs every CLOCK_PATTERN.
  longint calibration_edge;
  longint calibration_delay;

  task automatic calibrate();
    int id;
    calibration_edge = fab_edge_after($time + 4 * FAB_PERIOD);
    wait_until(calibration_edge - FAB_PERIOD - 300);
    id = post(1'b1, REG_ID, 32'h0);
    wait_done(id, "calibration write");
    if (last_address_ps != calibration_edge) begin
      fail($sformatf("bench: the calibration write was sampled at %0d ps, planned at %0d ps", last_address_ps, calibration_edge));
    end
    calibration_delay = last_access_ps - calibration_edge;
    $display("stray_clear: a register write sampled by the slave shows at the core side %0d ps later (%0d ps after a core_clk edge)",
             calibration_delay, phase_of(CORE_FIRST, CORE_PERIOD, calibration_edge));
  endtask

  // A clearing write that acts at core edge W, against an event k edges before it.
  task automatic timed_clear(int event_kind, int k, output bit [31:0] value);
    longint edge_ps;
    longint act_ps;
    longint event_ps;
    bit [15:0] addr;
    bit [31:0] wdata;
    int id;

    edge_ps = calibration_edge;
    while (edge_ps - 6 * FAB_PERIOD < $time) begin
      edge_ps += CLOCK_PATTERN;
    end
    act_ps = edge_ps + calibration_delay;
    event_ps = act_ps - longint'(k) * CORE_PERIOD;
    case (event_kind)
      EVENT_ROWS: addr = REG_ROW_COUNT;
      EVENT_STRAYS: addr = REG_STRAY_COUNT;
      EVENT_FLAG: addr = REG_ERROR;
      default: addr = REG_LINE_COUNT;
    endcase
    wdata = (event_kind == EVENT_FLAG) ? 32'h1 : rng.next32();

    if (event_kind == EVENT_LINES) begin
      line_take_ps = event_ps;
    end else begin
      add_beat(stray_beat(LATENCY_HOME), 4'b1111, 1'b0, event_ps);
    end
    wait_until(edge_ps - FAB_PERIOD - 300);
    id = post(1'b1, addr, wdata);
    wait_done(id, "clearing write");
    if (!ahb.okay(id)) begin
      fail($sformatf("clearing write to %h answered ERROR", addr));
    end
    if (last_address_ps != edge_ps || last_access_ps != act_ps) begin
      fail($sformatf("bench: the clearing write was sampled at %0d ps and acted at %0d ps, planned %0d and %0d ps",
                     last_address_ps, last_access_ps, edge_ps, act_ps));
    end
    wait_core(40);
    if (event_kind == EVENT_LINES) begin
      if (last_line_ps != event_ps) begin
        fail($sformatf("bench: the line planned for %0d ps was taken at %0d ps", event_ps, last_line_ps));
      end
    end else if (last_beat_ps != event_ps) begin
      fail($sformatf("bench: the beat planned for %0d ps was taken at %0d ps", event_ps, last_beat_ps));
    end
    reg_read(addr, value);
  endtask

  int latency_value [4][LATENCY_TRIALS];

  function automatic string event_name(int event_kind);
    case (event_kind)
      EVENT_ROWS: return "ROW_COUNT";
      EVENT_STRAYS: return "STRAY_COUNT";
      EVENT_FLAG: return "the STRAY flag";
      default: return "LINE_COUNT";
    endcase
  endfunction

  // An event counted at edge L after it was taken survives a clear at edge
  // k for every k up to L, so the last k that leaves it counted is L. A beat
  // of four strays may be counted over several edges, first to last.
  task automatic report_latency(int event_kind, int full);
    int first;
    int last;
    string what;
    first = -1;
    last = -1;
    what = "beat";
    if (event_kind == EVENT_LINES) begin
      what = "line";
    end
    if (latency_value[event_kind][0] != full) begin
      fail($sformatf("%s counts %0d for an event of %0d, even with the clear at the edge that took it",
                     event_name(event_kind), latency_value[event_kind][0], full));
    end
    for (int k = 0; k < LATENCY_TRIALS; k++) begin
      if (latency_value[event_kind][k] >= full) begin
        first = k;
      end
      if (latency_value[event_kind][k] != 0) begin
        last = k;
      end
    end
    for (int k = 1; k < LATENCY_TRIALS; k++) begin
      if (latency_value[event_kind][k] > latency_value[event_kind][k-1]) begin
        fail($sformatf("%s counts more after a later clear: %0d at edge %0d, %0d at edge %0d", event_name(event_kind),
                       latency_value[event_kind][k-1], k - 1, latency_value[event_kind][k], k));
      end
    end
    if (last < 0) begin
      fail($sformatf("%s: the event was lost even with the clear at the edge that took it", event_name(event_kind)));
    end else if (last >= LATENCY_TRIALS - 1) begin
      fail($sformatf("%s: the event is counted %0d or more core_clk edges after it was taken, rule %0d",
                     event_name(event_kind), last, LATENCY_RULE));
    end else if (last > LATENCY_RULE) begin
      fail($sformatf("%s: the event is counted %0d core_clk edges after it was taken, rule %0d",
                     event_name(event_kind), last, LATENCY_RULE));
    end
    if (first == last) begin
      $display("FIGURE %s: counted at core_clk edge %0d after the %s is taken at its port", event_name(event_kind), last,
               what);
    end else begin
      $display("FIGURE %s: counted from core_clk edge %0d to %0d after the %s is taken at its port", event_name(event_kind),
               first, last, what);
    end
  endtask

  task automatic test_stray_clear();
    longint last_ps;
    longint count_edge;
    longint flag_edge;
    int count_id;
    int flag_id;
    bit [63:0] home_desc;
    bit [63:0] home_row;
    bit [255:0] data;
    bit [31:0] value;
    bit [63:0] desc_value;

    // descriptors of the buckets that make lines
    home_desc = desc_pack({5'd3, 9'(STRAY_HOME), 20'(rng.below(1 << 19))}, 14'd1000, 16'd0);
    desc_write(STRAY_HOME, home_desc);
    desc_write(LATENCY_HOME, desc_pack({5'd3, 9'(LATENCY_HOME), 20'(rng.below(1 << 19))}, 14'd1000, 16'd0));
    for (int k = 0; k < LATENCY_TRIALS; k++) begin
      desc_write(LINE_HOME + k, desc_pack({5'd3, 9'(LINE_HOME + k), 20'(rng.below(1 << 19))}, 14'd1000, 16'd0));
    end

    // pass 2
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'h3);
    lines_held = 1'b0;

    // One row of the bucket, then 399 strays, four a beat.
    home_row = random_row(STRAY_HOME);
    data = stray_beat(STRAY_HOME);
    data[63:0] = home_row;
    add_beat(data, 4'b1111, 1'b0, 0);
    for (int i = 1; i < 100; i++) begin
      add_beat(stray_beat(STRAY_HOME), 4'b1111, i == 99, 0);
    end
    wait_beats("stray rows");
    last_ps = last_beat_ps;

    // clearing writes sampled 2 and 17 core_clk cycles after the last beat
    count_edge = fab_edge_from(last_ps + 2 * CORE_PERIOD);
    flag_edge = fab_edge_from(last_ps + 17 * CORE_PERIOD);
    wait_until(count_edge - FAB_PERIOD - 300);
    count_id = post(1'b1, REG_STRAY_COUNT, 32'h0);
    wait_done(count_id, "STRAY_COUNT write");
    $display("stray_clear: the STRAY_COUNT write was sampled %s core_clk cycles after the last beat was taken, and acted at core_clk edge %0d after it",
             $sformatf("%0.2f", real'(last_address_ps - last_ps) / real'(CORE_PERIOD)), (last_access_ps - last_ps) / CORE_PERIOD);
    if (flag_edge - FAB_PERIOD - 300 > $time) begin
      wait_until(flag_edge - FAB_PERIOD - 300);
    end
    flag_id = post(1'b1, REG_ERROR, 32'h1);
    wait_done(flag_id, "ERROR write");
    $display("stray_clear: the write of 1 to 0x000C was sampled %s core_clk cycles after the last beat was taken, and acted at core_clk edge %0d after it",
             $sformatf("%0.2f", real'(last_address_ps - last_ps) / real'(CORE_PERIOD)), (last_access_ps - last_ps) / CORE_PERIOD);
    if (!ahb.okay(count_id) || !ahb.okay(flag_id)) begin
      fail("a clearing write was answered ERROR");
    end

    // the bus idle while the unit finishes
    wait_core(1500);
    reg_expect(REG_STRAY_COUNT, 32'h0, "STRAY_COUNT cleared after every stray was dropped");
    reg_expect(REG_ERROR, 32'h0, "ERROR cleared after every stray was dropped");
    reg_expect(REG_ROW_COUNT, 32'd400, "ROW_COUNT");
    reg_expect(REG_STATUS, 32'h30, "STATUS after the bucket");
    if (lines_taken != 1) begin
      fail($sformatf("%0d lines for one bucket of one row", lines_taken));
    end else if (last_line_keep != 8'h01 || last_line_data[63:0] != home_row
                 || last_line_addr != {home_desc[33:0], 6'd0}) begin
      fail($sformatf("the line of bucket %0d at %h with keep %h holds %h", STRAY_HOME, last_line_addr, last_line_keep,
                     last_line_data[63:0]));
    end
    reg_expect(REG_LINE_COUNT, 32'd1, "LINE_COUNT");
    desc_read(STRAY_HOME, desc_value);
    if (desc_value != {16'd1, 14'd999, home_desc[33:0] + 34'd1}) begin
      fail($sformatf("descriptor %0d reads %h after one line", STRAY_HOME, desc_value));
    end

    // Counter timing: a clearing write acts at a known core_clk edge k
    // edges after a beat or a line is taken, and the count left after it
    // shows whether the event was counted at that edge or later.
    calibrate();
    add_beat({192'd0, random_row(LATENCY_HOME)}, 4'b0001, 1'b0, 0);
    wait_beats("latency bucket");
    for (int k = 0; k < LATENCY_TRIALS; k++) begin
      timed_clear(EVENT_ROWS, k, value);
      latency_value[EVENT_ROWS][k] = int'(value);
    end
    for (int k = 0; k < LATENCY_TRIALS; k++) begin
      timed_clear(EVENT_STRAYS, k, value);
      latency_value[EVENT_STRAYS][k] = int'(value);
    end
    for (int k = 0; k < LATENCY_TRIALS; k++) begin
      reg_write(REG_ERROR, 32'h7);
      timed_clear(EVENT_FLAG, k, value);
      latency_value[EVENT_FLAG][k] = int'(value[ERROR_STRAY]);
    end

    // close the bucket and let its line go
    add_beat('0, 4'b0000, 1'b1, 0);
    wait_beats("end of the latency bucket");
    wait_line(lines_taken + 1, "line of the latency bucket");

    // each line held at the port until its planned edge
    lines_held = 1'b1;
    line_take_ps = 0;
    for (int k = 0; k < LATENCY_TRIALS; k++) begin
      add_beat({192'd0, random_row(LINE_HOME + k)}, 4'b0001, 1'b1, 0);
      wait_beats("line bucket");
      for (int i = 0; i < 20000 && line_valid !== 1'b1; i++) begin
        @(posedge core_clk);
      end
      if (line_valid !== 1'b1) begin
        stop_run("the line of a one-row bucket never came");
      end
      timed_clear(EVENT_LINES, k, value);
      latency_value[EVENT_LINES][k] = int'(value);
    end
    lines_held = 1'b0;

    for (int event_kind = 0; event_kind < 4; event_kind++) begin
      $display("stray_clear: %s after a clear k core_clk edges after the event, k = 0 to %0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               event_name(event_kind), LATENCY_TRIALS - 1, latency_value[event_kind][0], latency_value[event_kind][1],
               latency_value[event_kind][2], latency_value[event_kind][3], latency_value[event_kind][4],
               latency_value[event_kind][5], latency_value[event_kind][6], latency_value[event_kind][7],
               latency_value[event_kind][8]);
    end
    report_latency(EVENT_ROWS, 4);
    report_latency(EVENT_STRAYS, 4);
    report_latency(EVENT_FLAG, 1);
    report_latency(EVENT_LINES, 1);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string text;

    errors = 0;
    cycle = 0;
    fab_cycle = 0;
    judge_ports = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    row_keep = '0;
    row_last = 1'b0;
    line_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    last_beat_ps = 0;
    lines_held = 1'b0;
    line_take_ps = 0;
    lines_taken = 0;
    last_line_ps = 0;
    ledger_match = 0;
    current = -1;
    data_active = 1'b0;
    wdata_due = 1'b0;
    fab_low_before = 1'b0;
    last_address_ps = 0;
    last_access_ps = 0;
    core_fall_ps = 0;
    core_rise_ps = 0;
    pair_open = 1'b0;
    write_desc_known = 1'b0;
    staging_model = '0;
    fab_release = 1'b0;
    stream_on = 1'b0;
    stream_kind = READ_STREAM;
    stream_step = 0;
    stream_okay = 0;
    stream_error = 0;
    stream_aborted = 0;
    stream_wrong = 0;
    stream_idle_percent = 0;
    status_busy_reads = 0;
    status_busy_latest = 0;
    master_low_until = 0;
    pairs = 0;
    pairs_failed = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      fab_trials[kind] = 0;
      fab_failed[kind] = 0;
    end

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    seed = 1;
    if ($value$plusargs("seed=%s", text)) begin
      seed = text.atoi();
    end
    bound = 12;
    if ($value$plusargs("bound=%s", text)) begin
      bound = text.atoi();
    end
    rng = new(64'(seed) * 64'd1000003 + 64'd41);
    stream_rng = new(64'(seed) * 64'd7919 + 64'd1000);
    $display("%s: seed %0d", test_name, seed);

    power_on_reset();
    case (test_name)
      "core_reset_pair": test_core_reset_pair();
      "fab_reset_pair": test_fab_reset_pair();
      "stray_clear": test_stray_clear();
      default: fail($sformatf("no test named '%s': core_reset_pair, fab_reset_pair or stray_clear", test_name));
    endcase

    wait_core(20);
    errors += ahb.protocol_errors;
    $display("%s: done at core cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %s", test_name);
      $error("%s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle == 4000000) begin
      stop_run("watchdog: no end after 4,000,000 core cycles");
    end
  end

endmodule
