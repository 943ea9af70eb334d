// Bucket buffer: eight slot banks split by location bit 0, drained as one line
//
// Slot k of every bucket lives in bank k, in the half given by bucket bit 0
// at address bucket[6:1], so 16 macros hold eight rows for each of the 128
// buckets. A drain request reads all eight banks of one half at one address
// in the next cycle, and the cycle after that gathers the 512-bit line into
// the output queue. Room for the line is reserved before the request is
// made, so a drain never waits.
module gbs_bucket_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // slot write
  input  logic         write,
  input  logic [2:0]   write_slot,
  input  logic [6:0]   write_location,
  input  logic [63:0]  write_row,

  // drain request
  input  logic         drain,
  input  logic [6:0]   drain_location,
  input  logic [7:0]   drain_keep,
  input  logic [6:0]   drain_bucket,
  output logic         read_active,

  // gathered line
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [7:0]   line_keep,
  output logic [6:0]   line_bucket,

  output logic         busy
);

  logic       read_valid;
  logic [6:0] read_location;
  logic [7:0] read_keep;
  logic [6:0] read_bucket;

  logic [1:0] gather_take [8];

  logic [63:0] bank_data [8][2];
  logic        bank_read [8][2];
  logic        bank_write [8][2];

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      read_location <= drain_location;
      read_keep <= drain_keep;
      read_bucket <= drain_bucket;
    end
  end

  assign read_active = read_valid;

  // gather stage; only the kept slots are read, the others give zero rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        gather_take[slot] <= 2'b00;
      end
    end else begin
      line_valid <= read_valid;
      for (int slot = 0; slot < 8; slot++) begin
        gather_take[slot][0] <= read_valid && read_keep[slot] && !read_location[0];
        gather_take[slot][1] <= read_valid && read_keep[slot] && read_location[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      line_keep <= read_keep;
      line_bucket <= read_bucket;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_gather
    assign line_data[64*slot +: 64] = ({64{gather_take[slot][0]}} & bank_data[slot][0])
                                    | ({64{gather_take[slot][1]}} & bank_data[slot][1]);
  end

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // slot banks
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign bank_read[slot][half] = read_valid && read_keep[slot] && (read_location[0] == 1'(half));
      assign bank_write[slot][half] = write && (write_slot == 3'(slot)) && (write_location[0] == 1'(half));

      gbs_rf64x64 u_bank (
        .clk     (clk),
        .test_en (scan_en),
        .rd_en   (bank_read[slot][half]),
        .rd_addr (read_location[6:1]),
        .rd_data (bank_data[slot][half]),
        .wr_en   (bank_write[slot][half]),
        .wr_addr (write_location[6:1]),
        .wr_data (write_row)
      );

      // The gather takes a bank's data only in the cycle after its read. The
      // disable condition reads rst_n as it is after the edge, so the check
      // also requires rst_n sampled high at the edge before, where the read
      // was issued.
      a_gather_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        $past(rst_n) === 1'b1 && gather_take[slot][half] |-> $past(bank_read[slot][half]));

      // A write and a read of one word in one cycle give unknown read data.
      a_no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        !(bank_read[slot][half] && bank_write[slot][half]
          && (read_location[6:1] == write_location[6:1])));
    end
  end

  assign busy = read_valid || line_valid;

endmodule
