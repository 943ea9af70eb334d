// AHB-Lite slave, fabric to core crossing and configuration registers
module gbs_ahb_block (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // control and status, core clock
  output logic        ctrl_enable,
  output logic        ctrl_pass2,
  input  logic [3:0]  part_busy,
  input  logic        top_busy,
  input  logic [2:0]  stray_rows,
  input  logic [3:0]  overflow_event,
  input  logic        limit_event,
  input  logic [2:0]  row_accept_count,
  input  logic        line_sent,

  // descriptor table, core clock
  output logic        desc_req,
  output logic        desc_write,
  output logic [8:0]  desc_index,
  output logic [63:0] desc_wdata,
  input  logic        desc_ack,
  input  logic [63:0] desc_rdata
);

  logic        fab_rst_n_sync;
  logic        req;
  logic [10:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        fab_reset_ind;
  logic        fab_reset_ack;
  logic        core_reset_ind;
  logic        core_reset_ack;
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] read_data;
  logic        unused_inputs;

  // Bursts are taken as single transfers and protection is not checked. The
  // core domain works from the synchronized core reset alone.
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, core_rst_n};

  // fabric reset
  gbs_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n_pin  (fab_rst_n),
    .rst_n_sync (fab_rst_n_sync)
  );

  gbs_ahb_slave u_slave (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n_sync),
    .rst_n_pin      (fab_rst_n),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (read_data),
    .fab_reset_ind  (fab_reset_ind),
    .fab_reset_ack  (fab_reset_ack),
    .core_reset_ind (core_reset_ind),
    .core_reset_ack (core_reset_ack)
  );

  gbs_ahb_bridge u_bridge (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .core_reset_ind (core_reset_ind),
    .core_reset_ack (core_reset_ack),
    .fab_reset_ind  (fab_reset_ind),
    .fab_reset_ack  (fab_reset_ack),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done)
  );

  gbs_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .read_data        (read_data),
    .ctrl_enable      (ctrl_enable),
    .ctrl_pass2       (ctrl_pass2),
    .part_busy        (part_busy),
    .top_busy         (top_busy),
    .stray_rows       (stray_rows),
    .overflow_event   (overflow_event),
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
