// Line skid of one partition. The partition's output port is written straight
// into the entry at the write pointer, so the entries are the receiving
// registers, and out_ready is granted only while every line that may still
// arrive has a free entry.
module gbs_line_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // partition output port
  input  logic         out_valid,
  input  logic [511:0] out_line,
  input  logic [7:0]   out_keep,
  input  logic [6:0]   out_bucket,
  output logic         out_ready,

  // oldest line, to the merge
  output logic         head_valid,
  output logic [511:0] head_line,
  output logic [7:0]   head_keep,
  output logic [6:0]   head_bucket,
  input  logic         pop,

  // status
  output logic         busy
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][511:0] entry_line;
  logic [DEPTH-1:0][7:0]   entry_keep;
  logic [DEPTH-1:0][6:0]   entry_bucket;
  logic [1:0]              wr_ptr;
  logic [1:0]              rd_ptr;
  logic [2:0]              count;
  logic                    full;
  logic [2:0]              ready_hist;
  logic [3:0]              arrivals;
  logic [3:0]              worst;

  assign full = count == 3'(DEPTH);

  // entries, each clocked only when a line arrives for it
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic [511:0] line_q;
    logic [7:0]   keep_q;
    logic [6:0]   bucket_q;

    gbs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (out_valid & (wr_ptr == 2'(k))),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= out_line;
      keep_q <= out_keep;
      bucket_q <= out_bucket;
    end

    assign entry_line[k] = line_q;
    assign entry_keep[k] = keep_q;
    assign entry_bucket[k] = bucket_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      wr_ptr <= wr_ptr + 2'(out_valid);
      rd_ptr <= rd_ptr + 2'(pop);
      count <= count + 3'(out_valid) - 3'(pop);
    end
  end

  // head
  assign head_valid = count != 3'd0;
  assign head_line = entry_line[rd_ptr];
  assign head_keep = entry_keep[rd_ptr];
  assign head_bucket = entry_bucket[rd_ptr];

  // A line reaches the skid three or four edges after an edge at which
  // out_ready was high. Besides the line at the port now, lines can arrive at
  // the next four edges, two of them through the out_ready levels of the last
  // three edges and two through the new level.
  assign arrivals = 4'(out_valid) + 4'(ready_hist[2] | ready_hist[1]) +
                    4'(ready_hist[1] | ready_hist[0]) + 4'd2;
  assign worst = 4'(count) - 4'(pop) + arrivals;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_hist <= 3'b000;
    end else begin
      ready_hist <= {ready_hist[1:0], worst <= 4'(DEPTH)};
    end
  end

  assign out_ready = ready_hist[0];

  assign busy = (count != 3'd0) | out_valid;

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // lines arrive only into free entries
  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(full && out_valid);
  endproperty
  assert property (no_overflow);

endmodule
