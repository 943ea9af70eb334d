// Descriptor table. Two single-port macros hold the 512 descriptors, buckets
// 0-255 in macro 0 and 256-511 in macro 1, each at bucket mod 256. The merge
// reads a descriptor when it grants a line and writes it back two cycles later.
// A register access holds off new merge reads of its macro at once and takes
// the macro when no merge update of it is in flight, so it never falls between
// a merge read and its write-back.
module gbs_desc_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // merge port
  input  logic        merge_read,
  input  logic        merge_read_macro,
  input  logic [7:0]  merge_read_addr,
  output logic [63:0] merge_read_data,
  input  logic        merge_write,
  input  logic        merge_write_macro,
  input  logic [7:0]  merge_write_addr,
  input  logic [63:0] merge_write_data,
  input  logic [1:0]  merge_stage1,
  input  logic [1:0]  merge_stage2,
  output logic [1:0]  merge_block,

  // register access port
  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [8:0]  desc_index,
  input  logic [63:0] desc_wdata,
  output logic        desc_ack,
  output logic [63:0] desc_rdata
);

  logic              access_clk;
  logic              rdata_clk;
  logic              access_pending;
  logic              access_write;
  logic [8:0]        access_index;
  logic [63:0]       access_wdata;
  logic              access_macro;
  logic              access_armed;
  logic              access_done;
  logic              read_done;
  logic              done_macro;
  logic              read_macro_q;
  logic [1:0]        macro_en;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][63:0]  macro_wdata;
  logic [1:0][63:0]  macro_rdata;
  logic [1:0]        ahb_here;
  logic [1:0]        read_here;
  logic [1:0]        write_here;

  // register access request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (desc_req) begin
      access_pending <= 1'b1;
    end else if (access_armed) begin
      access_pending <= 1'b0;
    end
  end

  gbs_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (desc_req),
    .test_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= desc_write;
    access_index <= desc_index;
    access_wdata <= desc_wdata;
  end

  assign access_macro = access_index[8];

  // The access is armed in a cycle after which neither merge stage holds a
  // line of its macro, because stage 1 is empty of it now and new reads of the
  // macro are already held off. It then takes the macro at the end of the
  // armed cycle, driven from registers alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_armed <= 1'b0;
    end else begin
      access_armed <= access_pending & !access_armed & !merge_stage1[access_macro];
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      merge_block[m] = access_pending & (access_macro == 1'(m));
    end
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ahb_here[m] = access_armed & (access_macro == 1'(m));
      read_here[m] = merge_read & (merge_read_macro == 1'(m));
      write_here[m] = merge_write & (merge_write_macro == 1'(m));

      macro_en[m] = ahb_here[m] | read_here[m] | write_here[m];
      macro_we[m] = write_here[m] | (ahb_here[m] & access_write);

      if (ahb_here[m]) begin
        macro_addr[m] = access_index[7:0];
      end else if (merge_stage2[m]) begin
        macro_addr[m] = merge_write_addr;
      end else begin
        macro_addr[m] = merge_read_addr;
      end

      macro_wdata[m] = ahb_here[m] ? access_wdata : merge_write_data;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    gbs_ram256x64 u_table (
      .clk     (clk),
      .test_en (scan_en),
      .en      (macro_en[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );
  end

  // merge read data, valid in the cycle after the read
  always_ff @(posedge clk) begin
    read_macro_q <= merge_read_macro;
  end

  assign merge_read_data = macro_rdata[read_macro_q];

  // register access result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      read_done <= 1'b0;
      desc_ack <= 1'b0;
    end else begin
      access_done <= access_armed;
      read_done <= access_armed & !access_write;
      desc_ack <= access_done;
    end
  end

  always_ff @(posedge clk) begin
    done_macro <= access_macro;
  end

  gbs_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    desc_rdata <= macro_rdata[done_macro];
  end

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // one access a cycle on each macro, and the write address selected
  for (genvar m = 0; m < 2; m++) begin : g_check
    property one_access;
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        32'(ahb_here[m]) + 32'(read_here[m]) + 32'(merge_stage2[m]) <= 1;
    endproperty
    assert property (one_access);
  end

  property no_request_while_pending;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(desc_req && access_pending);
  endproperty
  assert property (no_request_while_pending);

endmodule
