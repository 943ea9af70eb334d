// Transfer types at the AHB-Lite slave of gbs_top: SEQ and BUSY beats in bursts, IDLE and other slaves' phases
module gbs_ahb_transfer_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import gbs_pkg::*;
  import gbs_model_pkg::*;

  `include "gbs_top_clocks.svh"

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [2:0] BURST_SINGLE = 3'b000;
  localparam logic [2:0] BURST_INCR = 3'b001;
  localparam logic [2:0] BURST_INCR4 = 3'b011;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int CTRL_PASS2_BIT = 1;

  // what the slave must do with a phase
  localparam int FOREIGN = 0;
  localparam int ZERO_WAIT = 1;
  localparam int REFUSED = 2;
  localparam int ACCESS = 3;

  // a data phase may wait this many fab_clk cycles at most
  localparam int TRANSFER_LIMIT = 400;

  localparam string TEST_NAME = "ahb_transfer";

  // ports of the unit
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         row_valid;
  logic         row_ready;
  logic [255:0] row_data;
  logic [3:0]   row_keep;
  logic         row_last;
  logic         line_valid;
  logic         line_ready;
  logic [511:0] line_data;
  logic [7:0]   line_keep;
  logic [39:0]  line_addr;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  gbs_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .row_keep      (row_keep),
    .row_last      (row_last),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_keep     (line_keep),
    .line_addr     (line_addr),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  longint    seed;
  longint    cycle;
  longint    fab_cycle;
  int        errors;
  bit        judging;
  gbs_random rng;

  always @(posedge core_clk) begin
    cycle++;
  end

  always @(posedge fab_clk) begin
    fab_cycle++;
  end

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s at %0d ps (fab cycle %0d): %s", TEST_NAME, $time, fab_cycle, text);
    end
  endfunction

  // A hang leaves nothing more to check.
  task automatic stop_run(string text);
    fail(text);
    $display("%s: stopped at fab cycle %0d with %0d errors", TEST_NAME, fab_cycle, errors);
    $display("BENCH FAIL %s", TEST_NAME);
    $error("%s: %s", TEST_NAME, text);
    $finish;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Bus master
  // ------------------------------------------------------------------

  // One bus phase as driven, and the data phase that followed it. Every
  // data-phase cycle adds one entry to the records, first to last.
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
    int          foreign_waits;
    int          list;
    int          first_record;
    int          records;
    logic        resp;
    logic [31:0] rdata;
    bit          done;
  } phase_t;

  phase_t phases [$];
  phase_t pending [$];
  logic   record_ready [$];
  logic   record_resp [$];
  string  list_names [$];
  int     list_first [$];
  int     next_phase;
  int     address_index;
  int     data_index;
  int     stalled;

  // The data phase of a phase with hsel low belongs to another slave, which
  // answers OKAY after the phase's own number of wait states.
  logic data_selected;
  int   foreign_left;

  assign ahb_hready = data_selected ? ahb_hreadyout : (foreign_left == 0);

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
      data_selected <= 1'b0;
      foreign_left <= 0;
      address_index = -1;
      data_index = -1;
      stalled = 0;
    end else begin

      // response cycle of the data phase
      if (data_index >= 0) begin
        if (phases[data_index].records == 0) begin
          phases[data_index].first_record = record_ready.size();
        end
        record_ready.push_back(ahb_hreadyout);
        record_resp.push_back(ahb_hresp);
        phases[data_index].records++;
      end

      if (ahb_hready === 1'b1) begin
        stalled = 0;
        if (data_index >= 0) begin
          phases[data_index].resp = ahb_hresp;
          phases[data_index].rdata = ahb_hrdata;
          phases[data_index].done = 1'b1;
        end

        // address phase moves to the data phase
        data_index = address_index;
        address_index = -1;
        if (data_index >= 0) begin
          ahb_hwdata <= phases[data_index].wdata;
          data_selected <= phases[data_index].select;
          foreign_left <= phases[data_index].select ? 0 : phases[data_index].foreign_waits;
        end else begin
          data_selected <= 1'b0;
          foreign_left <= 0;
        end

        // next address phase
        if (next_phase < phases.size()) begin
          address_index = next_phase;
          next_phase++;
          ahb_hsel <= phases[address_index].select;
          ahb_htrans <= phases[address_index].trans;
          ahb_haddr <= phases[address_index].addr;
          ahb_hwrite <= phases[address_index].write;
          ahb_hsize <= phases[address_index].size;
          ahb_hburst <= phases[address_index].burst;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= TRANS_IDLE;
          ahb_haddr <= '0;
          ahb_hwrite <= 1'b0;
          ahb_hsize <= SIZE_WORD;
          ahb_hburst <= BURST_SINGLE;
        end
      end else begin
        if (!data_selected) begin
          foreign_left <= foreign_left - 1;
        end
        stalled++;
        if (stalled > TRANSFER_LIMIT) begin
          stop_run($sformatf("%s: no response after %0d fab_clk cycles, the bus hangs", phase_text(data_index),
                             TRANSFER_LIMIT));
        end
      end
    end
  end

  // response signals known from the reset on
  always @(fab_clk) begin
    if (judging && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
    end
  end

  function automatic string trans_name(logic [1:0] trans);
    case (trans)
      TRANS_IDLE: return "IDLE";
      TRANS_BUSY: return "BUSY";
      TRANS_NONSEQ: return "NONSEQ";
      TRANS_SEQ: return "SEQ";
      default: return "unknown";
    endcase
  endfunction

  function automatic string phase_text(int index);
    string select_text;
    string write_text;
    select_text = "";
    if (!phases[index].select) begin
      select_text = "hsel low ";
    end
    write_text = "read";
    if (phases[index].write) begin
      write_text = "write";
    end
    return $sformatf("%s phase %0d (list %0d, global %0d): %s%s %s 0x%h size %0d", list_names[phases[index].list],
                     index - list_first[phases[index].list], phases[index].list, index, select_text,
                     trans_name(phases[index].trans), write_text, phases[index].addr, phases[index].size);
  endfunction

  function automatic string cycles_text(int index);
    string text;
    text = $sformatf("%0d wait states, hreadyout,hresp by cycle:", phases[index].records - 1);
    for (int i = 0; i < phases[index].records; i++) begin
      text = {text, $sformatf(" %b%b", record_ready[phases[index].first_record + i],
                              record_resp[phases[index].first_record + i])};
    end
    return text;
  endfunction

  function automatic void add_phase(bit select, logic [1:0] trans, bit [15:0] addr, bit write, bit [2:0] size,
                                    bit [2:0] burst, bit [31:0] wdata);
    phase_t phase;
    phase.select = select;
    phase.trans = trans;
    phase.addr = addr;
    phase.write = write;
    phase.size = size;
    phase.burst = burst;
    phase.wdata = wdata;
    phase.foreign_waits = 0;
    phase.list = 0;
    phase.first_record = 0;
    phase.records = 0;
    phase.resp = 1'bx;
    phase.rdata = 'x;
    phase.done = 1'b0;
    pending.push_back(phase);
  endfunction

  // wait states of the other slave in the data phase of the last phase added
  function automatic void set_foreign_waits(int waits);
    pending[pending.size() - 1].foreign_waits = waits;
  endfunction

  function automatic void add_single(bit write, bit [15:0] addr, bit [31:0] wdata);
    add_phase(1'b1, TRANS_NONSEQ, addr, write, SIZE_WORD, BURST_SINGLE, wdata);
  endfunction

  // A burst from a pattern of beats, N for NONSEQ, S for SEQ and B for BUSY.
  // A BUSY carries the address of the beat after it. Its write data is the
  // complement of that beat's, so that a BUSY taken as a write leaves a mark.
  function automatic void add_burst(bit select, bit [2:0] burst, bit write, bit [2:0] size, bit [15:0] start,
                                    string pattern, bit [31:0] data [$]);
    bit [15:0] addr;
    int beat;
    bit [31:0] wdata;
    addr = start;
    beat = 0;
    for (int i = 0; i < pattern.len(); i++) begin
      wdata = 32'h0;
      if (pattern[i] == "B") begin
        if (write && beat < data.size()) begin
          wdata = ~data[beat];
        end
        add_phase(select, TRANS_BUSY, addr, write, size, burst, wdata);
      end else begin
        if (write && beat < data.size()) begin
          wdata = data[beat];
        end
        add_phase(select, pattern[i] == "N" ? TRANS_NONSEQ : TRANS_SEQ, addr, write, size, burst, wdata);
        addr += 16'(1 << size);
        beat++;
      end
    end
  endfunction

  // Plays the phases added so far, back to back, and waits for the last data phase.
  task automatic play(string name, output int first, output int last);
    int edges;
    @(negedge fab_clk);
    list_names.push_back(name);
    list_first.push_back(phases.size());
    first = phases.size();
    foreach (pending[i]) begin
      phase_t phase;
      phase = pending[i];
      phase.list = list_names.size() - 1;
      phases.push_back(phase);
    end
    pending.delete();
    last = phases.size() - 1;
    edges = 0;
    while (!phases[last].done) begin
      @(posedge fab_clk);
      edges++;
      if (edges > TRANSFER_LIMIT * (last - first + 2)) begin
        stop_run($sformatf("%s: the list never finished", name));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Register and descriptor model
  // ------------------------------------------------------------------

  bit [31:0] ctrl_model;
  bit [63:0] desc_model [512];
  bit        desc_known [512];
  bit [31:0] staging_model;
  bit        staging_known;
  bit [31:0] hold_model;
  bit        hold_known;

  function automatic bit [15:0] desc_address(int bucket);
    return DESC_BASE + 16'(8 * bucket);
  endfunction

  function automatic bit mapped(bit [15:0] addr);
    return addr <= REG_LINE_COUNT || addr[15:12] == DESC_BASE[15:12];
  endfunction

  function automatic int expected_kind(int index);
    if (!phases[index].select) begin
      return FOREIGN;
    end
    if (phases[index].trans == TRANS_IDLE || phases[index].trans == TRANS_BUSY) begin
      return ZERO_WAIT;
    end
    if (phases[index].size != SIZE_WORD || phases[index].addr[1:0] != 2'b00 || !mapped(phases[index].addr)) begin
      return REFUSED;
    end
    return ACCESS;
  endfunction

  // The value a read must return, and its effect on the read-hold register.
  // Only reads of descriptors that the bench wrote are played.
  function automatic bit [31:0] model_read(int index);
    bit [15:0] addr;
    int bucket;
    addr = phases[index].addr;
    if (addr[15:12] == DESC_BASE[15:12]) begin
      bucket = int'(addr[11:3]);
      if (!addr[2]) begin
        if (!desc_known[bucket]) begin
          fail($sformatf("bench: %s reads descriptor %0d before any write", phase_text(index), bucket));
        end
        hold_model = desc_model[bucket][63:32];
        hold_known = desc_known[bucket];
        return desc_model[bucket][31:0];
      end
      if (!hold_known) begin
        fail($sformatf("bench: %s reads DESC.HI before any LO read", phase_text(index)));
      end
      return hold_model;
    end
    case (addr)
      REG_ID: return ID_VALUE;
      REG_CTRL: return ctrl_model;
      REG_STATUS: return 32'h0000_0010;
      default: return 32'h0;
    endcase
  endfunction

  // ID and STATUS ignore writes, ERROR has no flag to clear and a counter
  // write clears a count that is 0 already.
  function automatic void model_write(int index);
    bit [15:0] addr;
    bit [31:0] data;
    int bucket;
    addr = phases[index].addr;
    data = phases[index].wdata;
    if (addr[15:12] == DESC_BASE[15:12]) begin
      bucket = int'(addr[11:3]);
      if (!addr[2]) begin
        staging_model = data;
        staging_known = 1'b1;
      end else if (staging_known) begin
        desc_model[bucket] = {data, staging_model};
        desc_known[bucket] = 1'b1;
      end
    end else if (addr == REG_CTRL) begin
      if (data[CTRL_PASS2_BIT] != 1'b0) begin
        fail($sformatf("bench: %s would set PASS2", phase_text(index)));
      end
      ctrl_model = data & 32'h3;
    end
  endfunction

  function automatic bit cycle_is(int index, int k, logic ready, logic resp);
    return record_ready[phases[index].first_record + k] === ready && record_resp[phases[index].first_record + k] === resp;
  endfunction

  // phases judged, by expected outcome and transfer type
  int judged [4][4];
  int fewest_waits;
  int most_waits;

  // Every phase of the list against the model, in bus order.
  function automatic void judge(int first, int last);
    bit good;
    int count;
    bit [31:0] value;
    for (int index = first; index <= last; index++) begin
      count = phases[index].records;
      judged[expected_kind(index)][phases[index].trans]++;
      case (expected_kind(index))
        FOREIGN: begin
          good = 1'b1;
          for (int k = 0; k < count; k++) begin
            good &= record_ready[phases[index].first_record + k] === 1'b1;
          end
          if (!good) begin
            fail($sformatf("%s: hreadyout not high in the data phase of another slave, %s", phase_text(index),
                           cycles_text(index)));
          end
        end
        ZERO_WAIT: begin
          if (count != 1 || !cycle_is(index, 0, 1'b1, 1'b0)) begin
            fail($sformatf("%s: expected OKAY without wait states, %s", phase_text(index), cycles_text(index)));
          end
        end
        REFUSED: begin
          if (count != 2 || !cycle_is(index, 0, 1'b0, 1'b1) || !cycle_is(index, 1, 1'b1, 1'b1)) begin
            fail($sformatf("%s: expected the two-cycle ERROR at once, %s", phase_text(index), cycles_text(index)));
          end
        end
        default: begin
          good = count >= 2 && cycle_is(index, count - 1, 1'b1, 1'b0);
          for (int k = 0; k < count - 1; k++) begin
            good &= cycle_is(index, k, 1'b0, 1'b0);
          end
          if (!good) begin
            fail($sformatf("%s: expected OKAY after at least one wait state, %s", phase_text(index),
                           cycles_text(index)));
          end
          if (count - 1 < fewest_waits) begin
            fewest_waits = count - 1;
          end
          if (count - 1 > most_waits) begin
            most_waits = count - 1;
          end

          // The expected effect goes into the model whatever the response,
          // so that a transfer that was dropped shows in later reads too.
          if (phases[index].write) begin
            model_write(index);
          end else begin
            value = model_read(index);
            if (good && phases[index].rdata !== value) begin
              fail($sformatf("%s: read %h, expected %h", phase_text(index), phases[index].rdata, value));
            end
          end
        end
      endcase
    end
  endfunction

  task automatic play_and_judge(string name);
    int first;
    int last;
    play(name, first, last);
    judge(first, last);
  endtask

  function automatic bit [31:0] random_word();
    return rng.next32();
  endfunction

  // Single reads of every register, judged against the model.
  function automatic void add_register_reads();
    add_single(1'b0, REG_ID, 32'h0);
    add_single(1'b0, REG_CTRL, 32'h0);
    add_single(1'b0, REG_STATUS, 32'h0);
    add_single(1'b0, REG_ERROR, 32'h0);
    add_single(1'b0, REG_STRAY_COUNT, 32'h0);
    add_single(1'b0, REG_ROW_COUNT, 32'h0);
    add_single(1'b0, REG_LINE_COUNT, 32'h0);
  endfunction

  function automatic void add_desc_reads(int bucket, int count);
    for (int b = bucket; b < bucket + count; b++) begin
      add_single(1'b0, desc_address(b), 32'h0);
      add_single(1'b0, desc_address(b) + 16'd4, 32'h0);
    end
  endfunction

  function automatic void add_desc_write(int bucket, bit [63:0] value);
    add_single(1'b1, desc_address(bucket), value[31:0]);
    add_single(1'b1, desc_address(bucket) + 16'd4, value[63:32]);
  endfunction

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  // Reads of ID until one is answered OKAY.
  task automatic wait_answer();
    int first;
    int last;
    for (int retry = 0; retry < 100; retry++) begin
      add_single(1'b0, REG_ID, 32'h0);
      play("reset", first, last);
      if (phases[last].resp === 1'b0) begin
        if (phases[last].rdata !== ID_VALUE) begin
          fail($sformatf("ID reads %h", phases[last].rdata));
        end
        return;
      end
    end
    stop_run("the registers never answered after the reset");
  endtask

  // fab_rst_n rises by a fabric clock edge, as the system must release it.
  bit fab_release;

  always @(posedge fab_clk) begin
    if (fab_release) begin
      fab_rst_n <= 1'b1;
      fab_release = 1'b0;
    end
  end

  // Both pins low together for eight fab_clk cycles with both clocks running.
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_release = 1'b1;
    wait_core(8);
    judging = 1'b1;
    wait_answer();
  endtask

  // ------------------------------------------------------------------
  // Lists
  // ------------------------------------------------------------------

  localparam int WRITE_BUCKET = 40;
  localparam int FOUR_BUCKET = 60;
  localparam int HALF_BUCKET = 70;
  localparam int TAIL_BUCKET = 80;
  localparam int WAIT_BUCKET = 90;
  localparam int RANDOM_BUCKET = 100;
  localparam int RANDOM_BUCKETS = 16;

  function automatic void random_words(int count, output bit [31:0] data [$]);
    data.delete();
    for (int i = 0; i < count; i++) begin
      data.push_back(random_word());
    end
  endfunction

  // CTRL data that would clear or set ENABLE against the model, with PASS2 left at 0
  function automatic bit [31:0] ctrl_poison(bit [2:0] size);
    if (ctrl_model[0]) begin
      return 32'h0;
    end
    return size == SIZE_BYTE ? 32'h0101_0101 : 32'h0001_0001;
  endfunction

  task automatic test_fixed();
    bit [31:0] data [$];
    bit [31:0] poison [$];

    // registers after the reset, then ENABLE
    add_register_reads();
    play_and_judge("reset values");
    add_single(1'b1, REG_CTRL, 32'h1);
    add_single(1'b0, REG_CTRL, 32'h0);
    add_single(1'b1, REG_CTRL, 32'h0);
    add_single(1'b0, REG_CTRL, 32'h0);
    add_single(1'b1, REG_CTRL, 32'h1);
    add_single(1'b0, REG_CTRL, 32'h0);
    play_and_judge("ENABLE");

    // Four descriptors in one INCR burst, with single and double BUSY beats.
    // Each BUSY after a SEQ holds its address phase through that beat's wait states.
    random_words(8, data);
    add_burst(1'b1, BURST_INCR, 1'b1, SIZE_WORD, desc_address(WRITE_BUCKET), "NSBSBBSSBSSS", data);
    play_and_judge("INCR descriptor write burst");
    add_burst(1'b1, BURST_INCR, 1'b0, SIZE_WORD, desc_address(WRITE_BUCKET), "NBSSBBSSSBSS", data);
    play_and_judge("INCR descriptor read burst");

    // INCR4 with a BUSY before its last beat, and one after its first
    random_words(4, data);
    add_burst(1'b1, BURST_INCR4, 1'b1, SIZE_WORD, desc_address(FOUR_BUCKET), "NSSBS", data);
    play_and_judge("INCR4 descriptor write burst");
    add_burst(1'b1, BURST_INCR4, 1'b0, SIZE_WORD, desc_address(FOUR_BUCKET), "NBSSS", data);
    play_and_judge("INCR4 descriptor read burst");

    // Halfword and byte bursts are refused beat by beat. The staging register
    // holds a known low word throughout, and the HI write afterwards commits
    // it, so a halfword write that got through would show in the descriptor.
    add_desc_write(HALF_BUCKET, {random_word(), random_word()});
    add_single(1'b1, desc_address(HALF_BUCKET), random_word());
    play_and_judge("staging before the narrow bursts");
    random_words(4, data);
    add_burst(1'b1, BURST_INCR, 1'b1, SIZE_HALF, desc_address(HALF_BUCKET), "NSBSS", data);
    play_and_judge("INCR halfword write burst");
    poison.delete();
    for (int i = 0; i < 4; i++) begin
      poison.push_back(ctrl_poison(SIZE_BYTE));
    end
    add_burst(1'b1, BURST_INCR, 1'b1, SIZE_BYTE, REG_CTRL, "NSSS", poison);
    add_burst(1'b1, BURST_INCR4, 1'b0, SIZE_HALF, REG_ID, "NSBSS", poison);
    add_burst(1'b1, BURST_INCR, 1'b0, SIZE_BYTE, desc_address(WRITE_BUCKET), "NBSS", poison);
    play_and_judge("byte and halfword bursts");
    add_single(1'b1, desc_address(HALF_BUCKET) + 16'd4, random_word());
    add_desc_reads(HALF_BUCKET, 1);
    add_single(1'b0, REG_CTRL, 32'h0);
    play_and_judge("reads after the narrow bursts");

    // From the counters into unmapped space, with a BUSY on the first
    // unmapped word before its SEQ
    add_burst(1'b1, BURST_INCR, 1'b0, SIZE_WORD, REG_STRAY_COUNT, "NSSBSS", data);
    play_and_judge("INCR read burst into unmapped space");
    random_words(6, data);
    data[1] = 32'h0000_0007;
    add_burst(1'b1, BURST_INCR, 1'b1, SIZE_WORD, REG_STATUS, "NSSSSBS", data);
    add_register_reads();
    play_and_judge("INCR write burst into unmapped space");

    // Another slave's burst over two written descriptors, between waited
    // transfers of this slave on either side
    random_words(4, data);
    add_single(1'b0, REG_ID, 32'h0);
    add_burst(1'b0, BURST_INCR, 1'b1, SIZE_WORD, desc_address(WRITE_BUCKET), "NSBSBS", data);
    add_desc_reads(WRITE_BUCKET, 2);
    add_burst(1'b0, BURST_INCR4, 1'b1, SIZE_WORD, desc_address(WRITE_BUCKET + 2), "NSSS", data);
    add_burst(1'b0, BURST_INCR, 1'b0, SIZE_WORD, 16'h4000, "NBSS", data);
    add_desc_reads(WRITE_BUCKET + 2, 2);
    play_and_judge("bursts with hsel low");

    // Transfers of this slave whose address phase waits behind another
    // slave's wait states, longer than a crossing takes
    add_phase(1'b0, TRANS_NONSEQ, 16'h4000, 1'b0, SIZE_WORD, BURST_SINGLE, 32'h0);
    set_foreign_waits(15);
    add_single(1'b1, desc_address(WAIT_BUCKET), random_word());
    add_phase(1'b0, TRANS_NONSEQ, 16'h4000, 1'b1, SIZE_WORD, BURST_SINGLE, random_word());
    set_foreign_waits(15);
    add_single(1'b1, desc_address(WAIT_BUCKET) + 16'd4, random_word());
    add_phase(1'b0, TRANS_NONSEQ, desc_address(WAIT_BUCKET), 1'b1, SIZE_WORD, BURST_INCR, random_word());
    set_foreign_waits(3);
    add_phase(1'b0, TRANS_SEQ, desc_address(WAIT_BUCKET) + 16'd4, 1'b1, SIZE_WORD, BURST_INCR, random_word());
    set_foreign_waits(15);
    add_desc_reads(WAIT_BUCKET, 1);
    play_and_judge("transfers behind another slave's wait states");

    // Selected IDLE transfers that would write, if they were taken
    add_phase(1'b1, TRANS_IDLE, REG_CTRL, 1'b1, SIZE_WORD, BURST_SINGLE, ctrl_poison(SIZE_WORD));
    add_phase(1'b1, TRANS_IDLE, desc_address(WRITE_BUCKET), 1'b1, SIZE_WORD, BURST_SINGLE, random_word());
    add_phase(1'b1, TRANS_IDLE, desc_address(WRITE_BUCKET) + 16'd4, 1'b1, SIZE_WORD, BURST_SINGLE, random_word());
    add_phase(1'b1, TRANS_IDLE, 16'h4000, 1'b1, SIZE_WORD, BURST_SINGLE, random_word());
    add_phase(1'b1, TRANS_IDLE, REG_ID, 1'b0, SIZE_WORD, BURST_SINGLE, 32'h0);
    add_single(1'b0, REG_CTRL, 32'h0);
    add_desc_reads(WRITE_BUCKET, 1);
    play_and_judge("selected IDLE transfers");

    // INCR bursts that end with a BUSY and an IDLE. The BUSY on DESC.HI would
    // commit its complement, and the one on CTRL would flip ENABLE.
    add_desc_write(TAIL_BUCKET + 1, {random_word(), random_word()});
    play_and_judge("descriptor before the BUSY tails");
    random_words(3, data);
    add_burst(1'b1, BURST_INCR, 1'b1, SIZE_WORD, desc_address(TAIL_BUCKET), "NSS", data);
    add_phase(1'b1, TRANS_BUSY, desc_address(TAIL_BUCKET + 1) + 16'd4, 1'b1, SIZE_WORD, BURST_INCR, ~data[2]);
    add_phase(1'b1, TRANS_IDLE, desc_address(TAIL_BUCKET + 1) + 16'd4, 1'b0, SIZE_WORD, BURST_SINGLE, 32'h0);
    add_phase(1'b1, TRANS_NONSEQ, REG_ID, 1'b1, SIZE_WORD, BURST_INCR, random_word());
    add_phase(1'b1, TRANS_BUSY, REG_CTRL, 1'b1, SIZE_WORD, BURST_INCR, ctrl_poison(SIZE_WORD));
    add_phase(1'b1, TRANS_IDLE, REG_CTRL, 1'b0, SIZE_WORD, BURST_SINGLE, 32'h0);
    add_desc_reads(TAIL_BUCKET, 2);
    add_single(1'b0, REG_CTRL, 32'h0);
    play_and_judge("INCR bursts ending with BUSY");
  endtask

  // Random bursts over a block of descriptors: selected or not, reads and
  // writes from a LO word, one to three BUSY beats anywhere after the first
  // beat, now and then a BUSY and IDLE at the end.
  task automatic test_random(int bursts);
    bit [31:0] data [$];
    string pattern;
    int bucket;
    int pairs;
    bit select;
    bit write;
    bit [2:0] burst;
    bit [15:0] tail_addr;

    random_words(2 * RANDOM_BUCKETS, data);
    add_burst(1'b1, BURST_INCR, 1'b1, SIZE_WORD, desc_address(RANDOM_BUCKET), "NSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSS", data);
    play_and_judge("random descriptors");

    for (int n = 0; n < bursts; n++) begin
      pairs = 1 + rng.below(3);
      bucket = RANDOM_BUCKET + rng.below(RANDOM_BUCKETS - pairs + 1);
      select = rng.chance(75);
      write = rng.chance(50);
      burst = BURST_INCR;
      if (pairs == 2 && rng.chance(50)) begin
        burst = BURST_INCR4;
      end
      pattern = "N";
      for (int beat = 1; beat < 2 * pairs; beat++) begin
        while (rng.chance(30)) begin
          pattern = {pattern, "B"};
        end
        pattern = {pattern, "S"};
      end
      random_words(2 * pairs, data);
      add_burst(select, burst, write, SIZE_WORD, desc_address(bucket), pattern, data);
      if (burst == BURST_INCR && rng.chance(30)) begin
        tail_addr = desc_address(bucket + pairs);
        add_phase(select, TRANS_BUSY, tail_addr, write, SIZE_WORD, burst, random_word());
        add_phase(select, TRANS_IDLE, tail_addr, 1'b0, SIZE_WORD, BURST_SINGLE, 32'h0);
      end
      if (rng.chance(50)) begin
        add_desc_reads(bucket, pairs);
      end
      play_and_judge($sformatf("random burst %0d", n));
    end
    add_desc_reads(RANDOM_BUCKET, RANDOM_BUCKETS);
    play_and_judge("random descriptors at the end");
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string text;

    errors = 0;
    cycle = 0;
    fab_cycle = 0;
    judging = 1'b0;
    fab_release = 1'b0;
    next_phase = 0;
    address_index = -1;
    data_index = -1;
    stalled = 0;
    data_selected = 1'b0;
    foreign_left = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hburst = BURST_SINGLE;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    row_valid = 1'b0;
    row_data = '0;
    row_keep = '0;
    row_last = 1'b0;
    line_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    ctrl_model = '0;
    fewest_waits = TRANSFER_LIMIT;
    most_waits = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int trans = 0; trans < 4; trans++) begin
        judged[kind][trans] = 0;
      end
    end
    staging_model = '0;
    staging_known = 1'b0;
    hold_model = '0;
    hold_known = 1'b0;
    for (int b = 0; b < 512; b++) begin
      desc_known[b] = 1'b0;
      desc_model[b] = '0;
    end

    seed = 1;
    if ($value$plusargs("seed=%s", text)) begin
      seed = text.atoi();
    end
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    $display("%s: seed %0d", TEST_NAME, seed);

    power_on_reset();
    test_fixed();
    test_random(24);

    wait_core(20);
    $display("%s: carried out %0d NONSEQ and %0d SEQ with %0d to %0d wait states, refused %0d NONSEQ and %0d SEQ",
             TEST_NAME, judged[ACCESS][TRANS_NONSEQ], judged[ACCESS][TRANS_SEQ], fewest_waits, most_waits,
             judged[REFUSED][TRANS_NONSEQ], judged[REFUSED][TRANS_SEQ]);
    $display("%s: zero-wait %0d IDLE and %0d BUSY, hsel low %0d NONSEQ, %0d SEQ, %0d BUSY and %0d IDLE", TEST_NAME,
             judged[ZERO_WAIT][TRANS_IDLE], judged[ZERO_WAIT][TRANS_BUSY], judged[FOREIGN][TRANS_NONSEQ],
             judged[FOREIGN][TRANS_SEQ], judged[FOREIGN][TRANS_BUSY], judged[FOREIGN][TRANS_IDLE]);
    $display("%s: %0d bus phases, done at fab cycle %0d with %0d errors", TEST_NAME, phases.size(), fab_cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %s", TEST_NAME);
      $error("%s failed", TEST_NAME);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  always @(posedge fab_clk) begin
    if (fab_cycle == 100000) begin
      stop_run("watchdog: no end after 100,000 fab_clk cycles");
    end
  end

endmodule
