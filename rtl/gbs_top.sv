// Top level. Rows pass the ingress, the distributor and a skid FIFO for each
// partition. Lines come back through a skid for each partition into the merge,
// which gives them their addresses from the descriptor table. Every partition
// port is driven and received by a register here.
module gbs_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // rows in
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,
  input  logic [3:0]   row_keep,
  input  logic         row_last,

  // lines out
  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [7:0]   line_keep,
  output logic [39:0]  line_addr,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int PARTS = 4;

  // core reset
  logic core_rst_n_sync;
  logic rst_n_ingress;
  logic rst_n_distributor;
  logic rst_n_merge;
  logic rst_n_table;
  logic rst_n_status;
  logic [PARTS-1:0] rst_n_lane;
  logic [PARTS-1:0] part_rst_n;

  // control and status
  logic ctrl_enable;
  logic ctrl_pass2;
  logic enable_q;
  logic pass2_q;
  logic [PARTS-1:0] cfg_pass2_q;
  logic [PARTS-1:0] part_busy_q;
  logic [PARTS-1:0] overflow_q;
  logic [3:0] busy_hist;
  logic busy_now;
  logic top_busy;
  logic [2:0] row_accept_count;
  logic [2:0] stray_rows;
  logic limit_event;
  logic line_sent;

  // rows
  logic ready_q;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [3:0] beat_keep;
  logic beat_last;
  logic [255:0] fifo_rows;
  logic [PARTS-1:0][3:0] fifo_mask;
  logic [PARTS-1:0] fifo_last;
  logic [PARTS-1:0] fifo_empty;
  logic [PARTS-1:0][2:0] fifo_count;
  logic [PARTS-1:0] fifo_room;
  logic [PARTS-1:0] fifo_busy;
  logic distributor_busy;

  // partition ports
  logic [PARTS-1:0] in_valid;
  logic [PARTS-1:0] in_ready;
  logic [PARTS-1:0][63:0] in_row;
  logic [PARTS-1:0] in_last;
  logic [PARTS-1:0] in_empty;
  logic [PARTS-1:0] out_valid;
  logic [PARTS-1:0] out_ready;
  logic [PARTS-1:0][511:0] out_line;
  logic [PARTS-1:0][7:0] out_keep;
  logic [PARTS-1:0][6:0] out_bucket;
  logic [PARTS-1:0] status_busy;
  logic [PARTS-1:0] status_overflow;

  // lines
  logic [PARTS-1:0] head_valid;
  logic [PARTS-1:0][511:0] head_line;
  logic [PARTS-1:0][7:0] head_keep;
  logic [PARTS-1:0][6:0] head_bucket;
  logic [PARTS-1:0] head_pop;
  logic [PARTS-1:0] skid_busy;
  logic merge_busy;

  // descriptor table
  logic table_read;
  logic table_read_macro;
  logic [7:0] table_read_addr;
  logic [63:0] table_read_data;
  logic table_write;
  logic table_write_macro;
  logic [7:0] table_write_addr;
  logic [63:0] table_write_data;
  logic [1:0] table_stage1;
  logic [1:0] table_stage2;
  logic [1:0] table_block;
  logic desc_req;
  logic desc_write;
  logic [8:0] desc_index;
  logic [63:0] desc_wdata;
  logic desc_ack;
  logic [63:0] desc_rdata;
  logic unused_scan_in;

  // Core reset, released through the synchronizer and registered once more
  // for each unit and partition, so that each reset tree starts at a flop.
  gbs_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    rst_n_ingress <= core_rst_n_sync;
    rst_n_distributor <= core_rst_n_sync;
    rst_n_merge <= core_rst_n_sync;
    rst_n_table <= core_rst_n_sync;
    rst_n_status <= core_rst_n_sync;
    rst_n_lane <= {PARTS{core_rst_n_sync}};
    part_rst_n <= {PARTS{core_rst_n_sync}};
  end

  // control registers
  always_ff @(posedge core_clk) begin
    if (!rst_n_status) begin
      enable_q <= 1'b0;
      pass2_q <= 1'b0;
      cfg_pass2_q <= '0;
    end else begin
      enable_q <= ctrl_enable;
      pass2_q <= ctrl_pass2;
      cfg_pass2_q <= {PARTS{ctrl_pass2}};
    end
  end

  // row ingress
  gbs_row_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n_ingress),
    .core_rst_n_pin (core_rst_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .row_keep       (row_keep),
    .row_last       (row_last),
    .enable         (enable_q),
    .fifo_room      (fifo_room),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .ready_q        (ready_q),
    .accept_count   (row_accept_count)
  );

  // distributor
  gbs_distributor u_distributor (
    .clk         (core_clk),
    .rst_n       (rst_n_distributor),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_last   (beat_last),
    .pass2       (pass2_q),
    .enable      (enable_q),
    .ready_q     (ready_q),
    .fifo_rows   (fifo_rows),
    .fifo_mask   (fifo_mask),
    .fifo_last   (fifo_last),
    .fifo_empty  (fifo_empty),
    .fifo_count  (fifo_count),
    .stray_rows  (stray_rows),
    .busy        (distributor_busy)
  );

  // row FIFO and line skid of each partition
  for (genvar p = 0; p < PARTS; p++) begin : g_lane
    gbs_row_fifo #(
      .PARTITION (p)
    ) u_row_fifo (
      .clk           (core_clk),
      .rst_n         (rst_n_lane[p]),
      .scan_en       (scan_en),
      .wr_rows       (fifo_rows),
      .wr_mask       (fifo_mask[p]),
      .wr_last       (fifo_last[p]),
      .wr_empty      (fifo_empty[p]),
      .wr_count      (fifo_count[p]),
      .room          (fifo_room[p]),
      .part_in_ready (in_ready[p]),
      .in_valid      (in_valid[p]),
      .in_row        (in_row[p]),
      .in_last       (in_last[p]),
      .in_empty      (in_empty[p]),
      .busy          (fifo_busy[p])
    );

    gbs_line_skid u_line_skid (
      .clk         (core_clk),
      .rst_n       (rst_n_lane[p]),
      .scan_en     (scan_en),
      .out_valid   (out_valid[p]),
      .out_line    (out_line[p]),
      .out_keep    (out_keep[p]),
      .out_bucket  (out_bucket[p]),
      .out_ready   (out_ready[p]),
      .head_valid  (head_valid[p]),
      .head_line   (head_line[p]),
      .head_keep   (head_keep[p]),
      .head_bucket (head_bucket[p]),
      .pop         (head_pop[p]),
      .busy        (skid_busy[p])
    );
  end

  // partitions
  gbs_partition u_partition_0 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[0]),
    .in_valid        (in_valid[0]),
    .in_ready        (in_ready[0]),
    .in_row          (in_row[0]),
    .in_last         (in_last[0]),
    .in_empty        (in_empty[0]),
    .out_valid       (out_valid[0]),
    .out_ready       (out_ready[0]),
    .out_line        (out_line[0]),
    .out_keep        (out_keep[0]),
    .out_bucket      (out_bucket[0]),
    .cfg_pass2       (cfg_pass2_q[0]),
    .status_busy     (status_busy[0]),
    .status_overflow (status_overflow[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  gbs_partition u_partition_1 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[1]),
    .in_valid        (in_valid[1]),
    .in_ready        (in_ready[1]),
    .in_row          (in_row[1]),
    .in_last         (in_last[1]),
    .in_empty        (in_empty[1]),
    .out_valid       (out_valid[1]),
    .out_ready       (out_ready[1]),
    .out_line        (out_line[1]),
    .out_keep        (out_keep[1]),
    .out_bucket      (out_bucket[1]),
    .cfg_pass2       (cfg_pass2_q[1]),
    .status_busy     (status_busy[1]),
    .status_overflow (status_overflow[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  gbs_partition u_partition_2 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[2]),
    .in_valid        (in_valid[2]),
    .in_ready        (in_ready[2]),
    .in_row          (in_row[2]),
    .in_last         (in_last[2]),
    .in_empty        (in_empty[2]),
    .out_valid       (out_valid[2]),
    .out_ready       (out_ready[2]),
    .out_line        (out_line[2]),
    .out_keep        (out_keep[2]),
    .out_bucket      (out_bucket[2]),
    .cfg_pass2       (cfg_pass2_q[2]),
    .status_busy     (status_busy[2]),
    .status_overflow (status_overflow[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  gbs_partition u_partition_3 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[3]),
    .in_valid        (in_valid[3]),
    .in_ready        (in_ready[3]),
    .in_row          (in_row[3]),
    .in_last         (in_last[3]),
    .in_empty        (in_empty[3]),
    .out_valid       (out_valid[3]),
    .out_ready       (out_ready[3]),
    .out_line        (out_line[3]),
    .out_keep        (out_keep[3]),
    .out_bucket      (out_bucket[3]),
    .cfg_pass2       (cfg_pass2_q[3]),
    .status_busy     (status_busy[3]),
    .status_overflow (status_overflow[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[39:32] = 8'd0;
  assign unused_scan_in = &scan_in[39:32];

  // line merge
  gbs_line_merge u_merge (
    .clk               (core_clk),
    .rst_n             (rst_n_merge),
    .core_rst_n_pin    (core_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_keep         (head_keep),
    .head_bucket       (head_bucket),
    .head_pop          (head_pop),
    .table_read        (table_read),
    .table_read_macro  (table_read_macro),
    .table_read_addr   (table_read_addr),
    .table_read_data   (table_read_data),
    .table_write       (table_write),
    .table_write_macro (table_write_macro),
    .table_write_addr  (table_write_addr),
    .table_write_data  (table_write_data),
    .table_stage1      (table_stage1),
    .table_stage2      (table_stage2),
    .table_block       (table_block),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_data         (line_data),
    .line_keep         (line_keep),
    .line_addr         (line_addr),
    .limit_event       (limit_event),
    .line_sent         (line_sent),
    .busy              (merge_busy)
  );

  // descriptor table
  gbs_desc_table u_desc_table (
    .clk               (core_clk),
    .rst_n             (rst_n_table),
    .scan_en           (scan_en),
    .merge_read        (table_read),
    .merge_read_macro  (table_read_macro),
    .merge_read_addr   (table_read_addr),
    .merge_read_data   (table_read_data),
    .merge_write       (table_write),
    .merge_write_macro (table_write_macro),
    .merge_write_addr  (table_write_addr),
    .merge_write_data  (table_write_data),
    .merge_stage1      (table_stage1),
    .merge_stage2      (table_stage2),
    .merge_block       (table_block),
    .desc_req          (desc_req),
    .desc_write        (desc_write),
    .desc_index        (desc_index),
    .desc_wdata        (desc_wdata),
    .desc_ack          (desc_ack),
    .desc_rdata        (desc_rdata)
  );

  // Partition status, registered at the boundary. The top's busy is held
  // for four cycles so that an entry or line passing between the top and a
  // partition is always covered by one of the two.
  always_ff @(posedge core_clk) begin
    if (!rst_n_status) begin
      part_busy_q <= '0;
      overflow_q <= '0;
      busy_hist <= '0;
    end else begin
      part_busy_q <= status_busy;
      overflow_q <= status_overflow;
      busy_hist <= {busy_hist[2:0], busy_now};
    end
  end

  assign busy_now = beat_valid | distributor_busy | (|fifo_busy) | (|skid_busy) | merge_busy;
  assign top_busy = |busy_hist;

  // AHB-Lite slave, crossing and registers
  gbs_ahb_block u_ahb (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_n_sync  (core_rst_n_sync),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ctrl_enable      (ctrl_enable),
    .ctrl_pass2       (ctrl_pass2),
    .part_busy        (part_busy_q),
    .top_busy         (top_busy),
    .stray_rows       (stray_rows),
    .overflow_event   (overflow_q),
    .limit_event      (limit_event),
    .row_accept_count (row_accept_count),
    .line_sent        (line_sent),
    .desc_req         (desc_req),
    .desc_write       (desc_write),
    .desc_index       (desc_index),
    .desc_wdata       (desc_wdata),
    .desc_ack         (desc_ack),
    .desc_rdata       (desc_rdata)
  );

endmodule
