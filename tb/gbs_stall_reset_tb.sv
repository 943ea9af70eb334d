// Resets of gbs_partition during an output stall
//
// The partition's core_rst_n is low for at least two core_clk cycles
// (interface.rst). Each round stalls the partition in pass 1 with out_ready
// low until its output queue is full and the tail pipeline holds rows, then
// pulls core_rst_n low at exactly two edges. The design's assertions stay
// enabled throughout, so the simulator fails the run if one of them fires at
// the reset or after it. After each reset the round sends a table with
// out_ready high and compares every line with the pass-1 model.
`timescale 1ns/1ps

module gbs_stall_reset_tb;

  import gbs_model_pkg::*;

  localparam real PERIOD = 1.0;

  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_row;
  logic         in_last;
  logic         in_empty;
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_line;
  logic [7:0]   out_keep;
  logic [6:0]   out_bucket;
  logic         cfg_pass2;
  logic         status_busy;
  logic         status_overflow;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  gbs_partition dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_row          (in_row),
    .in_last         (in_last),
    .in_empty        (in_empty),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_line        (out_line),
    .out_keep        (out_keep),
    .out_bucket      (out_bucket),
    .cfg_pass2       (cfg_pass2),
    .status_busy     (status_busy),
    .status_overflow (status_overflow),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0) core_clk = ~core_clk;
    end
  end

  int             errors;
  gbs_random      rng;
  gbs_pass1_model model;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endfunction

  // ------------------------------------------------------------------
  // Entry driver: one entry a cycle while in_ready is high. The partition
  // takes late entries after in_ready falls, so deciding in_valid from the
  // in_ready of the same cycle stays inside its room.
  // ------------------------------------------------------------------

  typedef struct {
    row_t row;
    bit   last;
    bit   empty;
  } entry_t;

  entry_t pending[$];
  int     idle_cycles;
  int     spacing;

  // With spacing above 1 the driver leaves spacing - 1 idle cycles after each
  // entry, so that entries reach the tail pipeline straight from the port.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && in_ready === 1'b1 && pending.size() > 0 && idle_cycles >= spacing - 1) begin
      entry_t entry;
      entry = pending.pop_front();
      in_valid <= 1'b1;
      in_row   <= entry.row;
      in_last  <= entry.last;
      in_empty <= entry.empty;
      idle_cycles <= 0;
    end else begin
      in_valid <= 1'b0;
      in_row   <= 'x;
      in_last  <= 1'b0;
      in_empty <= 1'b0;
      idle_cycles <= idle_cycles + 1;
    end
  end

  // ------------------------------------------------------------------
  // Line collector: every line that comes with out_valid is taken.
  // ------------------------------------------------------------------

  line_t got[$];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && out_valid === 1'b1) begin
      line_t line;
      line.bucket = 9'(out_bucket);
      line.keep = out_keep;
      line.data = out_line;
      got.push_back(line);
    end
  end

  // ------------------------------------------------------------------
  // Rounds
  // ------------------------------------------------------------------

  // Rows with distinct keys in buckets 0 and 1, so that every row but the
  // first of each bucket evicts and a line drains every eight evictions.
  task automatic fill_stall(int round);
    for (int i = 0; i < 400; i++) begin
      entry_t entry;
      entry.row = {2'b00, 7'(i % 2), 23'(round * 1000 + i), rng.next32()};
      entry.last = 1'b0;
      entry.empty = 1'b0;
      pending.push_back(entry);
    end
  endtask

  // Wait until no entry has been taken for 40 cycles, and report whether the
  // tail pipeline holds valid rows in a stall: the state of interest.
  task automatic wait_stalled(string what);
    do begin
      @(posedge core_clk);
    end while (idle_cycles < 40);
    if (dut.u_tail.advance !== 1'b0 || dut.u_tail.stage1_valid !== 1'b1 || dut.u_tail.stage2_valid !== 1'b1
        || dut.u_tail.stage3_valid !== 1'b1) begin
      fail($sformatf("%s: the tail pipeline is not held full (advance %b, stage valid %b%b%b)", what,
                     dut.u_tail.advance, dut.u_tail.stage1_valid, dut.u_tail.stage2_valid,
                     dut.u_tail.stage3_valid));
    end
  endtask

  // Wait until a row reaches stage 3 of the tail pipeline in free traffic
  task automatic wait_stage3(string what);
    int cycles;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("%s: no row reached stage 3 in %0d cycles", what, cycles));
        return;
      end
    end while (dut.u_tail.stage3_valid !== 1'b1);
  endtask

  // core_rst_n low at exactly two rising edges
  task automatic two_cycle_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b1;
  endtask

  // A table with repeated keys in eight buckets, then an end mark
  task automatic send_table(int round, int rows);
    bit [31:0] last_key [8];
    for (int b = 0; b < 8; b++) begin
      last_key[b] = {2'b00, 7'(b), 23'(round)};
    end
    for (int i = 0; i < rows; i++) begin
      entry_t entry;
      int b;
      b = rng.below(8);
      if (!rng.chance(40)) begin
        last_key[b] = {2'b00, 7'(b), 23'(rng.next32())};
      end
      entry.row = {last_key[b], rng.next32()};
      entry.last = 1'b0;
      entry.empty = 1'b0;
      pending.push_back(entry);
      model.push(entry.row);
    end
    begin
      entry_t mark;
      mark.row = '0;
      mark.last = 1'b1;
      mark.empty = 1'b1;
      pending.push_back(mark);
      model.end_mark();
    end
  endtask

  task automatic wait_idle(string what);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      cycles++;
      quiet = (pending.size() == 0 && status_busy === 1'b0 && out_valid !== 1'b1) ? quiet + 1 : 0;
      if (cycles > 20000) begin
        fail($sformatf("%s: not idle after %0d cycles", what, cycles));
        return;
      end
    end
  endtask

  // Lines of one bucket keep their order; buckets may interleave.
  task automatic compare_lines(string what);
    line_t want[$];
    line_t have[$];
    for (int b = 0; b < 128; b++) begin
      want = model.lines.find with (item.bucket == 9'(b));
      have = got.find with (item.bucket == 9'(b));
      if (want.size() != have.size()) begin
        fail($sformatf("%s: bucket %0d sent %0d lines, expected %0d", what, b, have.size(), want.size()));
        continue;
      end
      foreach (want[i]) begin
        if (have[i].keep !== want[i].keep || have[i].data !== want[i].data) begin
          fail($sformatf("%s: bucket %0d line %0d differs (keep %h, expected %h)", what, b, i, have[i].keep,
                         want[i].keep));
        end
      end
    end
    if (got.size() != model.lines.size()) begin
      fail($sformatf("%s: %0d lines, expected %0d", what, got.size(), model.lines.size()));
    end
  endtask

  // Rounds 0 to 5 reset a stalled partition at several distances from the
  // start of the stall; rounds 6 to 9 reset it in free traffic, out_ready high,
  // a few cycles after the rows start.
  localparam int STALLED_ROUNDS = 6;
  localparam int FREE_ROUNDS = 4;
  localparam int STALL_WAIT [STALLED_ROUNDS] = '{0, 1, 2, 3, 7, 30};
  localparam int FREE_WAIT [FREE_ROUNDS] = '{3, 4, 5, 6};

  initial begin
    errors = 0;
    rng = new(64'h5EED_0025);
    model = new();
    core_rst_n = 1'b0;
    out_ready = 1'b0;
    cfg_pass2 = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_row = 'x;
    in_last = 1'b0;
    in_empty = 1'b0;
    idle_cycles = 0;
    spacing = 1;

    repeat (8) @(posedge core_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    for (int round = 0; round < STALLED_ROUNDS + FREE_ROUNDS; round++) begin
      string what;
      bit    stalled;
      int    wait_cycles;
      stalled = round < STALLED_ROUNDS;
      wait_cycles = stalled ? STALL_WAIT[round] : FREE_WAIT[round - STALLED_ROUNDS];
      what = $sformatf("round %0d", round);

      @(negedge core_clk);
      if (stalled) begin
        // the output queue full and the tail pipeline held
        out_ready = 1'b0;
        fill_stall(round);
        wait_stalled(what);
      end else begin
        // rows flowing through the tail pipeline, one every third cycle
        out_ready = 1'b1;
        spacing = 3;
        fill_stall(round);
        wait_stage3(what);
      end
      repeat (wait_cycles) @(posedge core_clk);

      // reset, entries not yet sent are dropped
      pending.delete();
      spacing = 1;
      two_cycle_reset();
      $display("%s: two-cycle reset %s, %0d cycles on", what, stalled ? "in a stall" : "in free traffic",
               wait_cycles);
      got.delete();
      model.reset();

      // a table after the reset, every line checked
      @(negedge core_clk);
      out_ready = 1'b1;
      send_table(round, 300);
      wait_idle(what);
      compare_lines(what);
      $display("%s: %0d lines after the reset, as the model", what, got.size());
      got.delete();
      model.reset();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
