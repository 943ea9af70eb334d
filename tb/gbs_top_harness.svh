// Ports of gbs_top, the unit itself as dut and the AHB-Lite master on its bus,
// shared by the benches of gbs_top. The including bench declares core_clk,
// core_rst_n, fab_clk, fab_rst_n and master_rst_n first, each with the start
// value that it needs.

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
  logic         judge_ports;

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

  gbs_ahb_master ahb (
    .hclk         (fab_clk),
    .master_rst_n (master_rst_n),
    .judge        (judge_ports),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );
