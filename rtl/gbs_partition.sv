// A partition takes one entry a cycle from its input port. In pass 1 rows go
// down the tail pipeline, which sums runs of one key per bucket and evicts
// open rows into the bucket buffer, and full buckets drain as lines; an end
// mark flushes every bucket. In pass 2 each bucket loads into an idle sort
// engine, and the sorted rows are packed into lines through the same buffer.
module gbs_partition #(
  parameter int ENGINES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // rows in
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_row,
  input  logic         in_last,
  input  logic         in_empty,

  // lines out
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_line,
  output logic [7:0]   out_keep,
  output logic [6:0]   out_bucket,

  // control and status
  input  logic         cfg_pass2,
  output logic         status_busy,
  output logic         status_overflow,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_n;
  logic         pass2;

  logic         head_valid;
  logic [63:0]  head_row;
  logic         head_last;
  logic         head_empty;
  logic         head_from_port;
  logic         tail_take;
  logic         loader_take;
  logic         flushing;
  logic         loader_waiting;

  logic         room_ok;

  logic         evict_write;
  logic [2:0]   evict_slot;
  logic [6:0]   evict_bucket;
  logic [63:0]  evict_row;
  logic         drain_request;
  logic [6:0]   drain_bucket;
  logic [7:0]   drain_keep;
  logic         drain_pending;

  logic         pack_write;
  logic [2:0]   pack_slot;
  logic [6:0]   pack_location;
  logic [63:0]  pack_row;
  logic         pack_commit;
  logic [6:0]   commit_location;
  logic [7:0]   commit_keep;
  logic [6:0]   commit_bucket;

  logic         read_active;
  logic         line_valid;
  logic [511:0] line_data;
  logic [7:0]   line_keep;
  logic [6:0]   line_bucket;

  logic [ENGINES-1:0]       engine_idle;
  logic [ENGINES-1:0]       engine_overflow;
  logic [ENGINES-1:0]       load_valid;
  logic [63:0]              load_row;
  logic                     load_last;
  logic                     load_empty;
  logic [ENGINES-1:0]       res_valid;
  logic [ENGINES-1:0][63:0] res_row;
  logic [ENGINES-1:0]       res_last;
  logic [ENGINES-1:0]       res_empty;
  logic [ENGINES-1:0]       res_ready;

  logic         input_busy;
  logic         tail_busy;
  logic         buffer_busy;
  logic         queue_busy;
  logic         loader_busy;
  logic         packer_busy;

  // internal synchronous reset and control inputs
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass2 <= 1'b0;
    end else begin
      pass2 <= cfg_pass2;
    end
  end

  // row input
  gbs_row_input u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_row         (in_row),
    .in_last        (in_last),
    .in_empty       (in_empty),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_last      (head_last),
    .head_empty     (head_empty),
    .head_from_port (head_from_port),
    .head_take      (tail_take || loader_take),
    .hold           (flushing || loader_waiting),
    .busy           (input_busy)
  );

  // pass 1
  gbs_tail_pipeline u_tail (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass2          (pass2),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_last      (head_last),
    .head_empty     (head_empty),
    .head_from_port (head_from_port),
    .head_take      (tail_take),
    .flushing       (flushing),
    .room_ok        (room_ok),
    .evict_write    (evict_write),
    .evict_slot     (evict_slot),
    .evict_bucket   (evict_bucket),
    .evict_row      (evict_row),
    .drain_request  (drain_request),
    .drain_bucket   (drain_bucket),
    .drain_keep     (drain_keep),
    .drain_pending  (drain_pending),
    .busy           (tail_busy)
  );

  // Pass 1 evicts and drains by bucket, pass 2 packs through two fixed
  // locations; the two never overlap because the pass changes only when idle.
  gbs_bucket_buffer u_buffer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (evict_write || pack_write),
    .write_slot     (pack_write ? pack_slot : evict_slot),
    .write_location (pack_write ? pack_location : evict_bucket),
    .write_row      (pack_write ? pack_row : evict_row),
    .drain          (drain_request || pack_commit),
    .drain_location (pack_commit ? commit_location : drain_bucket),
    .drain_keep     (pack_commit ? commit_keep : drain_keep),
    .drain_bucket   (pack_commit ? commit_bucket : drain_bucket),
    .read_active    (read_active),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_keep      (line_keep),
    .line_bucket    (line_bucket),
    .busy           (buffer_busy)
  );

  gbs_line_queue u_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pass2          (pass2),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_keep      (line_keep),
    .line_bucket    (line_bucket),
    .read_active    (read_active),
    .drain_pending  (drain_pending || pack_commit),
    .room_ok        (room_ok),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_line       (out_line),
    .out_keep       (out_keep),
    .out_bucket     (out_bucket),
    .busy           (queue_busy)
  );

  // pass 2
  gbs_bucket_loader #(
    .ENGINES (ENGINES)
  ) u_loader (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pass2       (pass2),
    .head_valid  (head_valid),
    .head_row    (head_row),
    .head_last   (head_last),
    .head_empty  (head_empty),
    .head_take   (loader_take),
    .waiting     (loader_waiting),
    .engine_idle (engine_idle),
    .load_valid  (load_valid),
    .load_row    (load_row),
    .load_last   (load_last),
    .load_empty  (load_empty),
    .busy        (loader_busy)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    gbs_sort_engine u_engine (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load_valid (load_valid[engine]),
      .load_row   (load_row),
      .load_last  (load_last),
      .load_empty (load_empty),
      .idle       (engine_idle[engine]),
      .overflow   (engine_overflow[engine]),
      .res_valid  (res_valid[engine]),
      .res_row    (res_row[engine]),
      .res_last   (res_last[engine]),
      .res_ready  (res_ready[engine]),
      .res_empty  (res_empty[engine])
    );
  end

  gbs_line_packer #(
    .ENGINES (ENGINES)
  ) u_packer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .res_valid       (res_valid),
    .res_row         (res_row),
    .res_last        (res_last),
    .res_empty       (res_empty),
    .res_ready       (res_ready),
    .room_ok         (room_ok),
    .write           (pack_write),
    .write_slot      (pack_slot),
    .write_location  (pack_location),
    .write_row       (pack_row),
    .commit          (pack_commit),
    .commit_location (commit_location),
    .commit_keep     (commit_keep),
    .commit_bucket   (commit_bucket),
    .busy            (packer_busy)
  );

  // status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      status_busy <= input_busy || tail_busy || buffer_busy || queue_busy
                  || loader_busy || packer_busy || (res_valid != '0)
                  || (engine_idle != {ENGINES{1'b1}});
      status_overflow <= (engine_overflow != '0);
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

endmodule
