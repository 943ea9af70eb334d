// Partition output queue and line port
//
// A short shifting queue whose head entry drives the line pins, so every
// output comes from a register. A line is sent while the registered out_ready
// was high in the cycle before, and each cycle with out_valid is one
// transfer. The queue also tells the tail pipeline and the line packer
// whether it has room for every line that can still reach it.
module gbs_line_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass2,

  // gathered line from the bucket buffer
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [7:0]   line_keep,
  input  logic [6:0]   line_bucket,

  // lines on their way
  input  logic         read_active,
  input  logic         drain_pending,
  output logic         room_ok,

  // partition pins
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_line,
  output logic [7:0]   out_keep,
  output logic [6:0]   out_bucket,

  output logic         busy
);

  localparam int DEPTH = 4;

  logic         out_ready_port;
  logic         head_leaving;
  logic [511:0] entry_line [DEPTH];
  logic [7:0]   entry_keep [DEPTH];
  logic [6:0]   entry_bucket [DEPTH];
  logic [2:0]   count;
  logic [2:0]   count_kept;
  logic [2:0]   count_next;
  logic [2:0]   room_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready_port <= 1'b0;
    end else begin
      out_ready_port <= out_ready;
    end
  end

  // The head leaves while out_valid is high; a new line goes behind the rest.
  assign count_kept = count - {2'd0, head_leaving};
  assign count_next = count_kept + {2'd0, line_valid};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [511:0] behind_line;
    logic [7:0]   behind_keep;
    logic [6:0]   behind_bucket;

    // the last entry is empty after a shift
    if (index == DEPTH - 1) begin : g_last
      assign behind_line = entry_line[index];
      assign behind_keep = entry_keep[index];
      assign behind_bucket = entry_bucket[index];
    end else begin : g_inner
      assign behind_line = entry_line[index + 1];
      assign behind_keep = entry_keep[index + 1];
      assign behind_bucket = entry_bucket[index + 1];
    end

    always_ff @(posedge clk) begin
      if (line_valid && (count_kept == 3'(index))) begin
        entry_line[index] <= line_data;
        entry_keep[index] <= line_keep;
        entry_bucket[index] <= line_bucket;
      end else if (head_leaving) begin
        entry_line[index] <= behind_line;
        entry_keep[index] <= behind_keep;
        entry_bucket[index] <= behind_bucket;
      end
    end
  end

  // The pin register drives the pin alone; a copy of it drives the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      out_valid <= 1'b0;
      head_leaving <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= out_ready_port && (count_next != 3'd0);
      head_leaving <= out_ready_port && (count_next != 3'd0);
    end
  end

  assign out_line = entry_line[0];
  assign out_keep = entry_keep[0];
  assign out_bucket = entry_bucket[0];

  // Room is checked a cycle ahead: for the line now in the read stage, the
  // request now waiting in stage 3 or in the packer, and one more that the
  // next advance can commit. A pass-2 row taken in the next cycle commits its
  // line without a further check, hence one more in pass 2.
  assign room_needed = {2'd0, read_active} + {2'd0, drain_pending} + (pass2 ? 3'd2 : 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_ok <= 1'b0;
    end else begin
      room_ok <= (3'(DEPTH) - count_next) >= room_needed;
    end
  end

  assign busy = (count != 3'd0) || head_leaving;

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  a_queue_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    line_valid |-> count_kept < 3'(DEPTH));

  a_send_only_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    out_valid |-> count != 3'd0);

  a_pin_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    out_valid == head_leaving);

endmodule
