// Skid FIFO of one partition. Entries rotate over four 64x64 banks, so up to
// four rows of one beat are written in one cycle, and one entry a cycle is read
// into the partition's input registers while the registered in_ready is high.
// Key bits 31:30 are equal to the partition index for every entry here, so the
// banks store the end flag and the no-row flag in them and the output restores
// the index.
module gbs_row_fifo #(
  parameter int PARTITION = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // writes from the distributor
  input  logic [255:0] wr_rows,
  input  logic [3:0]   wr_mask,
  input  logic         wr_last,
  input  logic         wr_empty,
  input  logic [2:0]   wr_count,
  output logic         room,

  // partition input port
  input  logic         part_in_ready,
  output logic         in_valid,
  output logic [63:0]  in_row,
  output logic         in_last,
  output logic         in_empty,

  // status
  output logic         busy
);

  localparam int DEPTH = 256;
  localparam int BANKS = 4;

  // Four beats can be past the ready decision and not yet written, each with
  // up to four entries. They are the beats in the distributor register and in
  // the ingress, the one taken at this edge and the one that the new ready
  // admits.
  localparam int RESERVE = 16;

  // word layout in the banks
  localparam int LAST_BIT = 63;
  localparam int EMPTY_BIT = 62;

  logic [7:0]              wr_ptr;
  logic [7:0]              rd_ptr;
  logic [8:0]              used;
  logic [3:0][1:0]         rank;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][5:0]   bank_wr_addr;
  logic [BANKS-1:0][63:0]  bank_word;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0][63:0]  bank_rd_data;
  logic                    in_ready_q;
  logic                    read;
  logic                    read_q;
  logic [1:0]              read_bank_q;
  logic [63:0]             read_word;
  logic                    row_clk;

  assign room = used <= 9'(DEPTH - RESERVE);

  // place the rows of the beat in order
  assign rank[0] = 2'd0;
  assign rank[1] = 2'(wr_mask[0]);
  assign rank[2] = 2'(wr_mask[0]) + 2'(wr_mask[1]);
  assign rank[3] = 2'(wr_mask[0]) + 2'(wr_mask[1]) + 2'(wr_mask[2]);

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      logic [1:0]  offset;
      logic [63:0] data;

      offset = 2'(j) - wr_ptr[1:0];
      data = 64'd0;
      for (int i = 0; i < 4; i++) begin
        if (wr_mask[i] && rank[i] == offset) begin
          data = data | wr_rows[64*i +: 64];
        end
      end

      bank_write[j] = 3'(offset) < wr_count;
      bank_wr_addr[j] = wr_ptr[7:2] + 6'(2'(j) < wr_ptr[1:0]);
      bank_word[j] = data;
      bank_word[j][LAST_BIT] = wr_last & (3'(offset) == wr_count - 3'd1);
      bank_word[j][EMPTY_BIT] = wr_empty;
    end
  end

  // The fill level is kept in its own register, away from the wide fan-out
  // of the write pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      used <= 9'd0;
    end else begin
      wr_ptr <= wr_ptr + 8'(wr_count);
      used <= used + 9'(wr_count) - 9'(read);
    end
  end

  // banks
  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    gbs_rf64x64 u_bank (
      .clk     (clk),
      .test_en (scan_en),
      .rd_en   (bank_read[j]),
      .rd_addr (rd_ptr[7:2]),
      .rd_data (bank_rd_data[j]),
      .wr_en   (bank_write[j]),
      .wr_addr (bank_wr_addr[j]),
      .wr_data (bank_word[j])
    );
  end

  // read one entry a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= part_in_ready;
    end
  end

  assign read = in_ready_q & (used != 9'd0);

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      bank_read[j] = read & (rd_ptr[1:0] == 2'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= 8'd0;
      read_q <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr + 8'(read);
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= rd_ptr[1:0];
  end

  // Bank data is valid only in the cycle after a read, and the input
  // registers take it in that cycle alone.
  assign read_word = bank_rd_data[read_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_empty <= 1'b0;
    end else begin
      in_valid <= read_q;
      in_last <= read_q & read_word[LAST_BIT];
      in_empty <= read_q & read_word[EMPTY_BIT];
    end
  end

  gbs_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_q),
    .test_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    in_row[61:0] <= read_word[61:0];
  end

  assign in_row[63:62] = 2'(PARTITION);

  assign busy = (used != 9'd0) | read_q | in_valid;

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // the ready reservation keeps every write inside the FIFO
  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (10'(used) + 10'(wr_count)) <= 10'(DEPTH);
  endproperty
  assert property (no_overflow);

endmodule
