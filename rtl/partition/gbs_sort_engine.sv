// Pass-2 sort engine. A bucket of up to 256 rows loads into the ping buffer while digit 0 is counted, then
// four stable LSD passes move it between ping and pong at offsets scanned from the histograms, counting the
// next digit on the way, and the write-out sums adjacent rows of equal key. An end mark without a row while
// idle is taken and ignored, so an empty bucket gives no result and res_empty is never asserted.
module gbs_sort_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // load
  input  logic        load_valid,
  input  logic [63:0] load_row,
  input  logic        load_last,
  input  logic        load_empty,
  output logic        idle,
  output logic        overflow,

  // results
  output logic        res_valid,
  output logic [63:0] res_row,
  output logic        res_last,
  input  logic        res_ready,
  output logic        res_empty
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SORT,
    WRITE
  } state_t;

  state_t           state;
  logic [1:0]       pass;
  logic [3:0]       step;
  logic [3:0]       clear_count;
  logic [8:0]       row_count;
  logic [8:0]       read_pointer;

  logic             gated_clk;
  logic             clock_enable;

  logic             load_open;
  logic             load_take;
  logic             load_drop;

  logic             drained;
  logic             go;
  logic             scan_shift;
  logic             scan_short;
  logic             reads_done;
  logic             read_issue;
  logic             read_ping;
  logic             pass_end;
  logic             advance;
  logic             final_sent;

  logic             read_pending;
  logic             read_from_ping;
  logic             read_last;
  logic             hold_valid;
  logic             hold_last;
  logic [63:0]      hold_row;
  logic [63:0]      source_row;
  logic             source_valid;
  logic             source_last;

  logic             fetched_valid;
  logic             fetched_last;
  logic             fetched_same_key;
  logic [63:0]      fetched_row;

  logic             count_in_valid;
  logic [6:0]       count_in_bin;
  logic             offset_in_valid;
  logic [6:0]       offset_in_bin;
  logic             count_write_valid;
  logic             offset_write_valid;
  logic [7:0]       write_offset;
  logic             count_shift;
  logic [15:0][8:0] count_bottom;
  logic [15:0][8:0] scan_offsets;
  logic [8:0]       scan_low_total;
  logic [8:0]       scan_high_total;
  logic [6:0]       source_digit [4];
  logic [7:0]       unused_count_offset;
  logic [15:0][8:0] unused_offset_bottom;

  logic [8:0]       low_total;
  logic [8:0]       high_total;
  logic [8:0]       running_base;
  logic [8:0]       low_base;
  logic [8:0]       next_base;
  logic [7:0]       group_base [1:13];
  logic [7:0]       read_base;
  logic [7:0]       write_base;

  logic             write_valid;
  logic             write_load;
  logic [7:0]       write_load_address;
  logic [63:0]      write_row;
  logic             write_to_ping;
  logic [7:0]       write_address;

  logic             ping_en;
  logic             ping_we;
  logic [7:0]       ping_address;
  logic [63:0]      ping_rdata;
  logic             pong_en;
  logic             pong_we;
  logic [7:0]       pong_address;
  logic [63:0]      pong_rdata;

  logic             acc_valid;
  logic             acc_final;
  logic [63:0]      acc_row;

  // clock gate, open for reset, for work and for the first row while idle
  assign idle = state == IDLE && clear_count == 4'd0;
  assign clock_enable = !idle || load_valid || !rst_n;

  gbs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // load
  assign load_open = idle || state == LOAD;
  assign load_take = load_valid && load_open && !load_empty && !row_count[8];
  assign load_drop = load_valid && load_open && !load_empty && row_count[8];

  // pass sequencing
  assign drained = !read_pending && !fetched_valid && !count_in_valid && !offset_in_valid && !count_write_valid
                   && !offset_write_valid && !write_valid;
  assign go = step != 4'd0 || drained;
  assign scan_shift = state == SORT && go && pass != 2'd3 && !step[3];
  assign scan_short = state == SORT && go && pass == 2'd3 && step == 4'd0;
  assign reads_done = read_pointer == row_count;
  assign read_ping = state == WRITE || !pass[0];
  assign pass_end = state == SORT && reads_done && step == 4'd8 && !read_pending && !fetched_valid
                    && !count_in_valid && !offset_in_valid;
  assign final_sent = state == WRITE && acc_final && res_ready;

  // Reads of a pass start two cycles before the scan ends, so the first row reaches the offsets just after
  // the last chunk is written.
  always_comb begin
    read_issue = 1'b0;
    if (state == SORT) begin
      read_issue = go && !reads_done && (pass == 2'd3 || step >= 4'd6);
    end else if (state == WRITE) begin
      read_issue = (read_pointer != 9'd0 || drained) && !reads_done && advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 2'd0;
      step <= 4'd0;
      clear_count <= 4'd8;
      row_count <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      if (clear_count != 4'd0) begin
        clear_count <= clear_count - 4'd1;
      end

      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end

      case (state)
        IDLE: begin
          if (load_take) begin
            row_count <= 9'd1;
            pass <= 2'd0;
            step <= 4'd0;
            read_pointer <= 9'd0;
            if (load_last) begin
              state <= SORT;
            end else begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          if (load_take) begin
            row_count <= row_count + 9'd1;
          end
          if (load_valid && load_last) begin
            state <= SORT;
          end
        end

        SORT: begin
          if (go && step != 4'd8) begin
            if (pass == 2'd3) begin
              step <= 4'd8;
            end else begin
              step <= step + 4'd1;
            end
          end
          if (pass_end) begin
            step <= 4'd0;
            read_pointer <= 9'd0;
            if (pass == 2'd3) begin
              state <= WRITE;
              clear_count <= 4'd8;
            end else begin
              pass <= pass + 2'd1;
            end
          end
        end

        WRITE: begin
          if (final_sent) begin
            state <= IDLE;
            row_count <= 9'd0;
          end
        end

      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= load_drop;
    end
  end

  // Histograms. The scan reads the counts from the bottom of one histogram while shifting zeros into its top,
  // and shifts the offsets into the other, so the counts are clear for the next digit when the offsets are
  // in place. The short scan of the 2-bit digit only sets offset bins 0 to 3, and one shift clears its counts.
  assign count_shift = scan_shift || scan_short || clear_count != 4'd0;

  gbs_sort_prefix u_prefix_low (
    .counts  (count_bottom[7:0]),
    .offsets (scan_offsets[7:0]),
    .total   (scan_low_total)
  );

  gbs_sort_prefix u_prefix_high (
    .counts  (count_bottom[15:8]),
    .offsets (scan_offsets[15:8]),
    .total   (scan_high_total)
  );

  gbs_sort_histogram u_count (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .increment_valid (count_in_valid),
    .increment_bin   (count_in_bin),
    .write_valid     (count_write_valid),
    .write_offset    (unused_count_offset),
    .shift           (count_shift),
    .shift_in        ('0),
    .bottom          (count_bottom),
    .low_load        (1'b0),
    .low_data        ('0)
  );

  gbs_sort_histogram u_offset (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .increment_valid (offset_in_valid),
    .increment_bin   (offset_in_bin),
    .write_valid     (offset_write_valid),
    .write_offset    (write_offset),
    .shift           (scan_shift),
    .shift_in        (scan_offsets),
    .bottom          (unused_offset_bottom),
    .low_load        (scan_short),
    .low_data        (scan_offsets[3:0])
  );

  // Group bases, one cycle behind the scan. Step k holds the totals of groups 2k-2 and 2k-1 and the sum of
  // the groups below them. The bases of groups 14 and 15 are formed from those registers after the scan,
  // because a row can look them up in the cycle after the last step.
  assign low_base = (step == 4'd1 ? 9'd0 : running_base) + low_total;
  assign next_base = low_base + high_total;

  always_ff @(posedge gated_clk) begin
    if (scan_shift) begin
      low_total <= scan_low_total;
      high_total <= scan_high_total;
    end
    if (scan_shift && step != 4'd0) begin
      running_base <= next_base;
    end
    for (int j = 1; j < 8; j++) begin
      if (scan_shift && step == 4'(j)) begin
        group_base[2 * j - 1] <= low_base[7:0];
      end
    end
    for (int j = 1; j < 7; j++) begin
      if (scan_shift && step == 4'(j)) begin
        group_base[2 * j] <= next_base[7:0];
      end
    end
  end

  // group base of a row, taken beside its offset
  always_comb begin
    read_base = 8'd0;
    for (int g = 1; g < 14; g++) begin
      if (offset_in_bin[6:3] == 4'(g)) begin
        read_base = group_base[g];
      end
    end
    if (offset_in_bin[6:3] == 4'd14) begin
      read_base = running_base[7:0];
    end
    if (offset_in_bin[6:3] == 4'd15) begin
      read_base = low_base[7:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    write_base <= read_base;
  end

  // digits into the histograms
  assign source_digit[0] = source_row[38:32];
  assign source_digit[1] = source_row[45:39];
  assign source_digit[2] = source_row[52:46];
  assign source_digit[3] = {5'd0, source_row[54:53]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count_in_valid <= 1'b0;
      offset_in_valid <= 1'b0;
    end else begin
      count_in_valid <= load_take || (state == SORT && pass != 2'd3 && read_pending);
      offset_in_valid <= state == SORT && read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_open) begin
      count_in_bin <= load_row[38:32];
    end else begin
      count_in_bin <= source_digit[pass + 2'd1];
    end
    offset_in_bin <= source_digit[pass];
  end

  // buffer write stage
  assign write_to_ping = write_load || pass[0];
  assign write_address = write_load ? write_load_address : write_base + write_offset;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_take || offset_in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_load <= load_open;
    write_load_address <= row_count[7:0];
    if (load_open) begin
      write_row <= load_row;
    end else begin
      write_row <= fetched_row;
    end
  end

  // ping and pong
  assign ping_we = write_valid && write_to_ping;
  assign ping_en = ping_we || (read_issue && read_ping);
  assign ping_address = ping_we ? write_address : read_pointer[7:0];
  assign pong_we = write_valid && !write_to_ping;
  assign pong_en = pong_we || (read_issue && !read_ping);
  assign pong_address = pong_we ? write_address : read_pointer[7:0];

  gbs_ram256x64 u_ping (
    .clk     (gated_clk),
    .test_en (scan_en),
    .en      (ping_en),
    .we      (ping_we),
    .addr    (ping_address),
    .wdata   (write_row),
    .rdata   (ping_rdata)
  );

  gbs_ram256x64 u_pong (
    .clk     (gated_clk),
    .test_en (scan_en),
    .en      (pong_en),
    .we      (pong_we),
    .addr    (pong_address),
    .wdata   (write_row),
    .rdata   (pong_rdata)
  );

  // read data, held from the first stall cycle because the buffer output is lost when not read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (advance) begin
        hold_valid <= 1'b0;
      end else if (read_pending) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_from_ping <= read_ping;
    read_last <= read_pointer + 9'd1 == row_count;
    if (read_pending && !advance) begin
      hold_row <= ping_rdata;
      hold_last <= read_last;
    end
  end

  assign source_valid = read_pending || hold_valid;
  assign source_last = hold_valid ? hold_last : read_last;

  always_comb begin
    if (hold_valid) begin
      source_row = hold_row;
    end else if (read_from_ping) begin
      source_row = ping_rdata;
    end else begin
      source_row = pong_rdata;
    end
  end

  // row register after the buffers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else if (advance) begin
      fetched_valid <= source_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      fetched_row <= source_row;
      fetched_last <= source_last;
      fetched_same_key <= source_row[63:32] == fetched_row[63:32];
    end
  end

  // write-out, summing runs of equal keys
  assign res_valid = acc_valid && (acc_final || (fetched_valid && !fetched_same_key));
  assign res_row = acc_row;
  assign res_last = acc_final;
  assign res_empty = 1'b0;
  assign advance = !res_valid || res_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_final <= 1'b0;
    end else if (advance) begin
      if (state == WRITE && fetched_valid) begin
        acc_valid <= 1'b1;
        acc_final <= fetched_last;
      end else if (acc_final) begin
        acc_valid <= 1'b0;
        acc_final <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && state == WRITE && fetched_valid) begin
      if (acc_valid && fetched_same_key) begin
        acc_row[31:0] <= acc_row[31:0] + fetched_row[31:0];
      end else begin
        acc_row <= fetched_row;
      end
    end
  end

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  load_into_busy_engine: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    load_valid |-> load_open);
  ping_read_and_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(ping_we && read_issue && read_ping));
  pong_read_and_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(pong_we && read_issue && !read_ping));

endmodule
