// Line merge. A round robin over the partitions in the order 0, 2, 1, 3 grants
// one skid head a cycle, moves its line into a three-entry line queue and reads
// the descriptor of its bucket. The descriptor is registered, advanced and
// written back two cycles after the grant, and the line's address joins the
// line in the queue. The oldest line then goes to the line register, or is
// dropped when its descriptor has no lines left.
module gbs_line_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n_pin,
  input  logic                scan_en,

  // skid heads
  input  logic [3:0]          head_valid,
  input  logic [3:0][511:0]   head_line,
  input  logic [3:0][7:0]     head_keep,
  input  logic [3:0][6:0]     head_bucket,
  output logic [3:0]          head_pop,

  // descriptor table
  output logic                table_read,
  output logic                table_read_macro,
  output logic [7:0]          table_read_addr,
  input  logic [63:0]         table_read_data,
  output logic                table_write,
  output logic                table_write_macro,
  output logic [7:0]          table_write_addr,
  output logic [63:0]         table_write_data,
  output logic [1:0]          table_stage1,
  output logic [1:0]          table_stage2,
  input  logic [1:0]          table_block,

  // line port
  output logic                line_valid,
  input  logic                line_ready,
  output logic [511:0]        line_data,
  output logic [7:0]          line_keep,
  output logic [39:0]         line_addr,

  // status
  output logic                limit_event,
  output logic                line_sent,
  output logic                busy
);

  import gbs_pkg::*;

  localparam int QUEUE_DEPTH = 3;

  // grant order: position k serves partition ORDER[k]
  localparam logic [3:0][1:0] ORDER = {2'd3, 2'd1, 2'd2, 2'd0};

  // arbiter
  logic [1:0]              last_position;
  logic [1:0]              macro_busy;
  logic                    queue_free;
  logic [3:0]              eligible;
  logic                    grant;
  logic [1:0]              grant_position;
  logic [1:0]              grant_part;
  logic [3:0]              grant_onehot;
  logic [511:0]            grant_line;
  logic [7:0]              grant_keep;
  logic [6:0]              grant_bucket;
  logic [3:0]              grant_rows;
  logic [3:0][3:0]         head_rows;

  // descriptor pipeline
  logic                    s1_valid;
  logic [1:0]              s1_part;
  logic [6:0]              s1_bucket;
  logic [3:0]              s1_rows;
  logic [1:0]              s1_slot;
  logic                    s2_valid;
  logic [1:0]              s2_part;
  logic [6:0]              s2_bucket;
  logic [3:0]              s2_rows;
  logic [1:0]              s2_slot;
  logic                    forward;
  logic [63:0]             desc_q;
  logic [DESC_ADDR_W-1:0]  current_addr;
  logic [DESC_LEFT_W-1:0]  current_left;
  logic [DESC_ROWS_W-1:0]  current_rows;
  logic [DESC_ROWS_W:0]    rows_sum;
  logic                    drop;
  logic [63:0]             next_desc;

  // line queue
  logic [QUEUE_DEPTH-1:0][511:0]            queue_line;
  logic [QUEUE_DEPTH-1:0][7:0]              queue_keep;
  logic [QUEUE_DEPTH-1:0][DESC_ADDR_W-1:0]  queue_addr;
  logic [QUEUE_DEPTH-1:0]                   queue_drop;
  logic [QUEUE_DEPTH-1:0]                   queue_resolved;
  logic [1:0]              queue_wr;
  logic [1:0]              queue_rd;
  logic [1:0]              queue_count;
  logic                    oldest_resolved;
  logic                    oldest_drop_stored;
  logic [DESC_ADDR_W-1:0]  oldest_addr_stored;
  logic [511:0]            oldest_line;
  logic [7:0]              oldest_keep;
  logic                    oldest_ready;
  logic                    oldest_bypass;
  logic                    oldest_drop;
  logic [DESC_ADDR_W-1:0]  oldest_addr;
  logic                    queue_pop;

  // line register
  logic                    line_valid_q;
  logic                    port_rst_n;
  logic [DESC_ADDR_W-1:0]  line_addr_q;
  logic                    line_taken;
  logic                    line_load;
  logic                    line_clk;

  function automatic logic [1:0] queue_next(input logic [1:0] pointer);
    return (pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Round robin. A macro that takes a write-back at the next edge, or that
  // a register access holds, serves no read.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_busy[m] = table_block[m] | (s2_valid & (s2_part[1] == 1'(m)));
    end
  end

  assign queue_free = queue_count != 2'(QUEUE_DEPTH);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = head_valid[ORDER[k]] & !macro_busy[ORDER[k][1]] & queue_free;
    end
  end

  always_comb begin
    grant = 1'b0;
    grant_position = last_position;
    for (int n = 1; n <= 4; n++) begin
      logic [1:0] k;
      k = last_position + 2'(n);
      if (!grant && eligible[k]) begin
        grant = 1'b1;
        grant_position = k;
      end
    end
  end

  assign grant_part = ORDER[grant_position];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_onehot[p] = grant & (grant_part == 2'(p));
    end
  end

  assign head_pop = grant_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_position <= 2'd3;
    end else if (grant) begin
      last_position <= grant_position;
    end
  end

  // granted line
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_rows[p] = 4'd0;
      for (int j = 0; j < 8; j++) begin
        head_rows[p] = head_rows[p] + 4'(head_keep[p][j]);
      end
    end
  end

  always_comb begin
    grant_line = '0;
    grant_keep = '0;
    grant_bucket = '0;
    grant_rows = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant_onehot[p]) begin
        grant_line = grant_line | head_line[p];
        grant_keep = grant_keep | head_keep[p];
        grant_bucket = grant_bucket | head_bucket[p];
        grant_rows = grant_rows | head_rows[p];
      end
    end
  end

  // descriptor read at the grant
  assign table_read = grant;
  assign table_read_macro = grant_part[1];
  assign table_read_addr = {grant_part[0], grant_bucket};

  // stage 1: read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grant;
    end
  end

  // Stage registers beside a valid bit take their input in every cycle.
  always_ff @(posedge clk) begin
    s1_part <= grant_part;
    s1_bucket <= grant_bucket;
    s1_rows <= grant_rows;
    s1_slot <= queue_wr;
  end

  // stage 2: registered descriptor, advanced and written back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_part <= s1_part;
    s2_bucket <= s1_bucket;
    s2_rows <= s1_rows;
    s2_slot <= s1_slot;
  end

  // The line in stage 1 was read before the write-back of the line in stage
  // 2. If both are of one bucket and that write-back happens, the new
  // descriptor is registered in place of the read data. The read data is
  // taken in the cycle after every read, so the macro output is never needed
  // later.
  assign forward = s1_valid & s2_valid & !drop & (s1_part == s2_part) & (s1_bucket == s2_bucket);

  always_ff @(posedge clk) begin
    desc_q <= forward ? next_desc : table_read_data;
  end

  assign current_addr = desc_q[DESC_ADDR_LSB +: DESC_ADDR_W];
  assign current_left = desc_q[DESC_LEFT_LSB +: DESC_LEFT_W];
  assign current_rows = desc_q[DESC_ROWS_LSB +: DESC_ROWS_W];

  assign drop = current_left == '0;
  assign rows_sum = {1'b0, current_rows} + (DESC_ROWS_W+1)'(s2_rows);

  always_comb begin
    next_desc[DESC_ADDR_LSB +: DESC_ADDR_W] = current_addr + 1'b1;
    next_desc[DESC_LEFT_LSB +: DESC_LEFT_W] = current_left - 1'b1;
    next_desc[DESC_ROWS_LSB +: DESC_ROWS_W] = rows_sum[DESC_ROWS_W] ? '1 : rows_sum[DESC_ROWS_W-1:0];
  end

  assign table_write = s2_valid & !drop;
  assign table_write_macro = s2_part[1];
  assign table_write_addr = {s2_part[0], s2_bucket};
  assign table_write_data = next_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_event <= 1'b0;
    end else begin
      limit_event <= s2_valid & drop;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      table_stage1[m] = s1_valid & (s1_part[1] == 1'(m));
      table_stage2[m] = s2_valid & (s2_part[1] == 1'(m));
    end
  end

  // line queue
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic         entry_clk;
    logic [511:0] line_q;
    logic [7:0]   keep_q;

    gbs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (grant & (queue_wr == 2'(k))),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= grant_line;
      keep_q <= grant_keep;
    end

    assign queue_line[k] = line_q;
    assign queue_keep[k] = keep_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (s2_valid && s2_slot == 2'(k)) begin
        queue_addr[k] <= current_addr;
        queue_drop[k] <= drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_resolved <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (grant && queue_wr == 2'(k)) begin
          queue_resolved[k] <= 1'b0;
        end else if (s2_valid && s2_slot == 2'(k)) begin
          queue_resolved[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (grant) begin
        queue_wr <= queue_next(queue_wr);
      end
      if (queue_pop) begin
        queue_rd <= queue_next(queue_rd);
      end
      queue_count <= queue_count + 2'(grant) - 2'(queue_pop);
    end
  end

  // Oldest line. Lines resolve in grant order, so an unresolved head is the
  // line in stage 2, whose address and drop are taken as they are computed.
  always_comb begin
    oldest_resolved = queue_resolved[0];
    oldest_drop_stored = queue_drop[0];
    oldest_addr_stored = queue_addr[0];
    oldest_line = queue_line[0];
    oldest_keep = queue_keep[0];
    for (int k = 1; k < QUEUE_DEPTH; k++) begin
      if (queue_rd == 2'(k)) begin
        oldest_resolved = queue_resolved[k];
        oldest_drop_stored = queue_drop[k];
        oldest_addr_stored = queue_addr[k];
        oldest_line = queue_line[k];
        oldest_keep = queue_keep[k];
      end
    end
  end

  assign oldest_bypass = !oldest_resolved;
  assign oldest_ready = (queue_count != 2'd0) & (oldest_resolved | (s2_valid & (s2_slot == queue_rd)));
  assign oldest_drop = oldest_bypass ? drop : oldest_drop_stored;
  assign oldest_addr = oldest_bypass ? current_addr : oldest_addr_stored;

  // line register
  // The raw reset pin gates the line so that no line leaves at the first edge
  // after core_rst_n falls. A pulse that falls and rises between two edges is
  // gone by the next edge, so the port also has a reset synchronizer of its
  // own: it is cleared with the pin and released at the second edge after it,
  // by when the synchronous reset has cleared the line register.
  gbs_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n_pin  (core_rst_n_pin),
    .rst_n_sync (port_rst_n)
  );

  assign line_valid = line_valid_q & port_rst_n & core_rst_n_pin;
  assign line_taken = line_valid & line_ready;
  assign queue_pop = oldest_ready & (oldest_drop | !line_valid_q | line_taken);
  assign line_load = queue_pop & !oldest_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      line_keep <= 8'd0;
      line_addr_q <= '0;
    end else begin
      line_valid_q <= line_load | (line_valid_q & !line_taken);
      if (line_load) begin
        line_keep <= oldest_keep;
        line_addr_q <= oldest_addr;
      end
    end
  end

  gbs_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_load),
    .test_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= oldest_line;
  end

  assign line_addr = {line_addr_q, 6'd0};

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent <= 1'b0;
    end else begin
      line_sent <= line_taken;
    end
  end

  assign busy = s1_valid | s2_valid | (queue_count != 2'd0) | line_valid_q;

endmodule
