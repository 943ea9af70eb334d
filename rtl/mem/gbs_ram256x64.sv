// Single-port 256x64 memory
module gbs_ram256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic memory_clk;

  // The clock pin draws its power on every edge, so the memory is clocked
  // only in the cycles that access it.
  gbs_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (en),
    .test_en   (test_en),
    .gated_clk (memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (memory_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The memory sees a clock edge only in a cycle that accesses it or in scan.
  a_access_gate: assert property (@(posedge memory_clk) !(test_en === 1'b0 && en === 1'b0));

endmodule
