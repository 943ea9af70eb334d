// Netlist checks of gbs_top with its partitions: scan shift through every chain, and known outputs after reset
`timescale 1ns/1ps

module gbs_top_netlist_tb;

  localparam int CHAINS = 40;
  localparam int PATTERN_BITS = 256;
  localparam logic [31:0] ID_VALUE = 32'h4742_5301;

  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         master_rst_n;

  `include "gbs_top_harness.svh"

  string check_name;
  bit    shift_mode;
  int    errors;

  // Both clocks shift at 100 MHz in one phase, since no chain changes clock.
  // Functionally they run at their own rates with a free phase.
  initial begin
    void'($value$plusargs("check=%s", check_name));
    shift_mode = check_name == "scan";
    core_clk = 1'b0;
    forever begin
      #(shift_mode ? 5.0 : 0.4345) core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.0;
    if (shift_mode) begin
      forever begin
        #5.0 fab_clk = ~fab_clk;
      end
    end else begin
      #0.211;
      forever begin
        #0.666 fab_clk = 1'b1;
        #0.667 fab_clk = 1'b0;
      end
    end
  end

  `include "gbs_scan_shift.svh"

  // ------------------------------------------------------------------
  // Reset from an unknown state
  // ------------------------------------------------------------------

  bit  core_watch;
  bit  fab_watch;
  int  unknown_reports;

  function automatic void report_unknown(string text);
    unknown_reports++;
    if (unknown_reports <= 5) begin
      fail(text);
    end else begin
      errors++;
    end
  endfunction

  // row_ready and line_valid are gated by the reset pin, so they are low in
  // reset from the start, and low after it while CTRL.ENABLE is 0 and no row
  // has come in.
  always @(negedge core_clk) begin
    if (core_watch) begin
      if ($isunknown({row_ready, line_valid})) begin
        report_unknown($sformatf("row_ready %b, line_valid %b", row_ready, line_valid));
      end else if (row_ready || line_valid) begin
        fail($sformatf("row_ready %b, line_valid %b with CTRL.ENABLE 0 and no rows", row_ready, line_valid));
      end
    end
  end

  // The response flops are cleared at the first fab_clk edge with the pin low.
  always @(negedge fab_clk) begin
    if (fab_watch) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        report_unknown($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end else if (!fab_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b in fabric reset, expected OKAY", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  task automatic reset_states();
    int id;
    bit answered;

    core_watch = 1'b1;
    @(posedge fab_clk);
    fab_watch = 1'b1;
    repeat (16) @(posedge core_clk);

    // core first, then the fabric at a fabric edge
    #0.3 core_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    #0.1 fab_rst_n = 1'b1;
    master_rst_n = 1'b1;
    judge_ports = 1'b1;
    repeat (300) @(posedge core_clk);

    // the registers answer once the core reset handshake is over
    answered = 1'b0;
    for (int retry = 0; retry < 20 && !answered; retry++) begin
      id = ahb.post(1'b0, 16'h0000, 32'h0, 3'd2, 1'b1, 0, 1'b0);
      ahb.wait_done(id);
      answered = ahb.okay(id);
    end
    if (!answered) begin
      fail("the registers never answered after reset");
    end else if (ahb.rdata_of(id) !== ID_VALUE) begin
      fail($sformatf("ID reads %h", ahb.rdata_of(id)));
    end
    repeat (20) @(posedge core_clk);
    if (unknown_reports == 0) begin
      $display("reset: control outputs known through reset and 300 core cycles after it, ID read %s",
               answered ? "OKAY" : "never answered");
    end else begin
      $display("reset: control outputs unknown at %0d clock edges", unknown_reports);
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // watchdog, in simulated time: ten thousand shift cycles, or 20 us of functional clocks
  initial begin
    #0.0;
    #(check_name == "scan" ? 100000.0 : 20000.0);
    fail("watchdog: the check did not end");
    $display("BENCH FAIL %s with %0d errors", check_name, errors);
    $error("gbs_top_netlist_tb: watchdog");
    $finish;
  end

  initial begin
    errors = 0;
    unknown_reports = 0;
    core_watch = 1'b0;
    fab_watch = 1'b0;
    judge_ports = 1'b0;
    master_rst_n = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    row_keep = '0;
    row_last = 1'b0;
    line_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    #0.0;
    $display("gbs_top_netlist_tb: check %s", check_name);

    case (check_name)
      "scan": begin
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        scan_en = 1'b1;
        scan_shift();
      end
      "reset": reset_states();
      default: fail($sformatf("no check named '%s'", check_name));
    endcase

    errors += ahb.protocol_errors;
    if (errors != 0) begin
      $display("BENCH FAIL %s with %0d errors", check_name, errors);
      $error("gbs_top_netlist_tb: %s failed", check_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
