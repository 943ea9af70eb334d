// Row distributor. In pass 1 each valid row of a beat goes to the FIFO of its
// key bits 31:30, and a row_last beat leaves an end mark in all four FIFOs. In
// pass 2 a bucket runs from its first valid row to its row_last beat and goes
// whole to the partition of that first row. A later row whose key bits 31:23
// differ from the first row's is dropped as a stray. The result is registered
// as a row mask and end flags for each FIFO beside one copy of the beat.
module gbs_distributor (
  input  logic             clk,
  input  logic             rst_n,

  // beat register
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  input  logic [3:0]       beat_keep,
  input  logic             beat_last,

  // control
  input  logic             pass2,
  input  logic             enable,
  input  logic             ready_q,

  // FIFO writes, registered
  output logic [255:0]     fifo_rows,
  output logic [3:0][3:0]  fifo_mask,
  output logic [3:0]       fifo_last,
  output logic [3:0]       fifo_empty,
  output logic [3:0][2:0]  fifo_count,

  // status
  output logic [2:0]       stray_rows,
  output logic             busy
);

  localparam int HEAD_W = 9;

  logic [3:0][HEAD_W-1:0] head;
  logic [HEAD_W-1:0]      first_head;
  logic                   any_keep;
  logic                   bucket_open;
  logic [HEAD_W-1:0]      bucket_head;
  logic                   bucket_active;
  logic [HEAD_W-1:0]      reference;
  logic [1:0]             bucket_part;
  logic [3:0]             match;
  logic [3:0]             stray;
  logic                   bucket_clear;
  logic [3:0][3:0]        mask_next;
  logic [3:0]             last_next;
  logic [3:0]             empty_next;
  logic [3:0][2:0]        count_next;

  // key bits 31:23 of each row
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head[i] = beat_data[64*i+63 -: HEAD_W];
    end
  end

  // first valid row of the beat
  assign any_keep = |beat_keep;

  always_comb begin
    first_head = head[3];
    for (int i = 2; i >= 0; i--) begin
      if (beat_keep[i]) begin
        first_head = head[i];
      end
    end
  end

  // pass 2 bucket match
  assign bucket_active = bucket_open | any_keep;
  assign reference = bucket_open ? bucket_head : first_head;
  assign bucket_part = reference[HEAD_W-1 -: 2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = beat_keep[i] & (head[i] == reference);
      stray[i] = beat_keep[i] & (head[i] != reference);
    end
  end

  // strays of the beat, counted by the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_rows <= 3'd0;
    end else if (pass2 && beat_valid) begin
      stray_rows <= 3'(stray[0]) + 3'(stray[1]) + 3'(stray[2]) + 3'(stray[3]);
    end else begin
      stray_rows <= 3'd0;
    end
  end

  // per-FIFO masks and end flags
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!beat_valid) begin
        mask_next[p] = 4'b0000;
        last_next[p] = 1'b0;
        empty_next[p] = 1'b0;
      end else if (!pass2) begin
        for (int i = 0; i < 4; i++) begin
          mask_next[p][i] = beat_keep[i] & (head[i][HEAD_W-1 -: 2] == 2'(p));
        end
        last_next[p] = beat_last;
        empty_next[p] = beat_last & ~(|mask_next[p]);
      end else if (bucket_active && bucket_part == 2'(p)) begin
        mask_next[p] = match;
        last_next[p] = beat_last;
        empty_next[p] = beat_last & ~(|match);
      end else begin
        mask_next[p] = 4'b0000;
        last_next[p] = 1'b0;
        empty_next[p] = 1'b0;
      end
    end
  end

  // FIFO write register
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_next[p] = 3'(mask_next[p][0]) + 3'(mask_next[p][1]) + 3'(mask_next[p][2]) +
                      3'(mask_next[p][3]) + 3'(empty_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_mask <= '0;
      fifo_last <= '0;
      fifo_empty <= '0;
      fifo_count <= '0;
    end else begin
      fifo_mask <= mask_next;
      fifo_last <= last_next;
      fifo_empty <= empty_next;
      fifo_count <= count_next;
    end
  end

  // The beat register changes only when a beat is taken, so the copy
  // follows it without an enable.
  always_ff @(posedge clk) begin
    fifo_rows <= beat_data;
  end

  // Bucket state. It is cleared in pass 1, and while ENABLE is low with no
  // beat accepted or in the ingress, so that a bucket starts afresh after ENABLE.
  assign bucket_clear = !pass2 | (!enable & !ready_q & !beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_open <= 1'b0;
    end else if (bucket_clear) begin
      bucket_open <= 1'b0;
    end else if (beat_valid && bucket_active) begin
      bucket_open <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && pass2 && !bucket_open && any_keep) begin
      bucket_head <= first_head;
    end
  end

  // status
  always_comb begin
    busy = stray_rows != 3'd0;
    for (int p = 0; p < 4; p++) begin
      busy = busy | (|fifo_mask[p]) | fifo_empty[p];
    end
  end

endmodule
