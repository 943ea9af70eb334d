// Two-port 64x64 register file, one read and one write a cycle
module gbs_rf64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock pin draws its power on every edge, used or not, so
  // each port is clocked only in the cycles that access it.
  gbs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  gbs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // A port sees a clock edge only in a cycle that accesses it or in scan.
  a_read_gate: assert property (@(posedge read_clk) !(test_en === 1'b0 && rd_en === 1'b0));
  a_write_gate: assert property (@(posedge write_clk) !(test_en === 1'b0 && wr_en === 1'b0));

endmodule
