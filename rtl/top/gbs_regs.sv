// Configuration and status registers and the descriptor window, in the core
// domain. An access to a register completes in one cycle. A descriptor LO read
// or HI write goes to the descriptor table and completes on its acknowledge.
module gbs_regs
  import gbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [10:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] read_data,

  // control
  output logic        ctrl_enable,
  output logic        ctrl_pass2,

  // status and events
  input  logic [3:0]  part_busy,
  input  logic        top_busy,
  input  logic [2:0]  stray_rows,
  input  logic [3:0]  overflow_event,
  input  logic        limit_event,
  input  logic [2:0]  row_accept_count,
  input  logic        line_sent,

  // descriptor table
  output logic        desc_req,
  output logic        desc_write,
  output logic [8:0]  desc_index,
  output logic [63:0] desc_wdata,
  input  logic        desc_ack,
  input  logic [63:0] desc_rdata
);

  logic [3:0]  busy_q;
  logic        top_busy_q;
  logic [2:0]  strays_q;
  logic        overflow_q;
  logic        limit_q;
  logic [2:0]  rows_q;
  logic        line_q;
  logic [15:0] byte_addr;
  logic        descriptor;
  logic        descriptor_high;
  logic        register_write;
  logic        table_access;
  logic        table_busy;
  logic        table_done;
  logic        stage_write;
  logic        stage_clk;
  logic [31:0] stage_low;
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] hold_high;
  logic        read_load;
  logic        read_clk;
  logic [31:0] register_value;
  logic [2:0]  error_flags;
  logic [2:0]  error_events;
  logic [2:0]  error_clear;
  logic [31:0] stray_count;
  logic [32:0] stray_sum;
  logic [31:0] row_count;
  logic [31:0] line_count;
  logic        clear_stray;
  logic        clear_rows;
  logic        clear_lines;

  // Status and events are registered on arrival, because they come from the
  // far ends of the top. Counts and flags therefore lag the ports by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= '0;
      top_busy_q <= 1'b0;
      strays_q   <= '0;
      overflow_q <= 1'b0;
      limit_q    <= 1'b0;
      rows_q     <= '0;
      line_q     <= 1'b0;
    end else begin
      busy_q     <= part_busy;
      top_busy_q <= top_busy;
      strays_q   <= stray_rows;
      overflow_q <= |overflow_event;
      limit_q    <= limit_event;
      rows_q     <= row_accept_count;
      line_q     <= line_sent;
    end
  end

  // decode
  assign byte_addr       = {3'b000, access_addr, 2'b00};
  assign descriptor      = access_addr[10];
  assign descriptor_high = access_addr[0];
  assign register_write  = access_valid && access_write && !descriptor;
  assign table_access    = access_valid && descriptor && (access_write == descriptor_high);

  // control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_pass2  <= 1'b0;
    end else if (register_write && byte_addr == REG_CTRL) begin
      ctrl_enable <= access_wdata[CTRL_ENABLE];
      ctrl_pass2  <= access_wdata[CTRL_PASS2];
    end
  end

  // Error flags. An event in the cycle of a clearing write keeps its flag set.
  assign error_events[ERROR_STRAY]    = strays_q != 3'd0;
  assign error_events[ERROR_OVERFLOW] = overflow_q;
  assign error_events[ERROR_LIMIT]    = limit_q;
  assign error_clear = (register_write && byte_addr == REG_ERROR) ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 3'b000;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  // Counters. A clearing write restarts the count from the events of its own
  // cycle, so no event is lost.
  assign clear_stray = register_write && byte_addr == REG_STRAY_COUNT;
  assign clear_rows  = register_write && byte_addr == REG_ROW_COUNT;
  assign clear_lines = register_write && byte_addr == REG_LINE_COUNT;

  // The stray count saturates, since a long run of strays could wrap it.
  assign stray_sum = {1'b0, stray_count} + {30'd0, strays_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_count <= '0;
    end else if (clear_stray) begin
      stray_count <= {29'd0, strays_q};
    end else if (stray_sum[32]) begin
      stray_count <= '1;
    end else begin
      stray_count <= stray_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (clear_rows) begin
      row_count <= {29'd0, rows_q};
    end else begin
      row_count <= row_count + {29'd0, rows_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (clear_lines) begin
      line_count <= {31'd0, line_q};
    end else begin
      line_count <= line_count + {31'd0, line_q};
    end
  end

  // register read
  always_comb begin
    case (byte_addr)
      REG_ID:          register_value = ID_VALUE;
      REG_CTRL:        register_value = {30'd0, ctrl_pass2, ctrl_enable};
      REG_STATUS:      register_value = {26'd0, ctrl_pass2, !(|busy_q) && !top_busy_q, busy_q};
      REG_ERROR:       register_value = {29'd0, error_flags};
      REG_STRAY_COUNT: register_value = stray_count;
      REG_ROW_COUNT:   register_value = row_count;
      REG_LINE_COUNT:  register_value = line_count;
      default:         register_value = 32'd0;
    endcase
  end

  // descriptor LO staging, committed by the HI write
  assign stage_write = access_valid && access_write && descriptor && !descriptor_high;

  gbs_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_write),
    .test_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low <= access_wdata;
  end

  // descriptor table request
  assign table_done = table_busy && desc_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_req   <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      desc_req <= table_access;
      if (table_access) begin
        table_busy <= 1'b1;
      end else if (desc_ack) begin
        table_busy <= 1'b0;
      end
    end
  end

  // The bridge holds the access fields until the next request, so they drive
  // the table directly.
  assign desc_write = access_write;
  assign desc_index = access_addr[9:1];
  assign desc_wdata = {access_wdata, stage_low};

  // HI half of a LO read, returned by the next HI read
  assign hold_load = table_done && !access_write;

  gbs_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .test_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_high <= desc_rdata[63:32];
  end

  // Read data, held for the fabric side until the next access. A HI read
  // returns the hold register without a table access.
  assign read_load = (access_valid && !access_write && !table_access) || hold_load;

  gbs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .test_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (table_busy) begin
      read_data <= desc_rdata[31:0];
    end else if (descriptor) begin
      read_data <= hold_high;
    end else begin
      read_data <= register_value;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !table_access) || table_done;
    end
  end

endmodule
