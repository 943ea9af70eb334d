// Pass-1 tail pipeline: open row per bucket, merge or evict, flush sweep
//
// Each row reads its bucket's open row from the tail memory in stage 1 and
// decides in stage 2 whether it is summed into that row or evicts it into the
// bucket buffer; stage 3 writes the tail memory, the eviction and the bucket
// state. Stage 2 takes the open row, open flag and slot count from the two
// youngest updates (stages 3 and 4) when they hit its bucket, so rows of one
// bucket can follow each other every cycle. An end mark starts a sweep of one
// flush entry per bucket through the same stages, which evicts every open row
// and drains every bucket that holds rows.
module gbs_tail_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass2,

  // input head
  input  logic        head_valid,
  input  logic [63:0] head_row,
  input  logic        head_last,
  input  logic        head_empty,
  input  logic        head_from_port,
  output logic        head_take,
  output logic        flushing,

  // output queue has room for every line in flight
  input  logic        room_ok,

  // eviction into the bucket buffer
  output logic        evict_write,
  output logic [2:0]  evict_slot,
  output logic [6:0]  evict_bucket,
  output logic [63:0] evict_row,

  // drain request to the bucket buffer
  output logic        drain_request,
  output logic [6:0]  drain_bucket,
  output logic [7:0]  drain_keep,
  output logic        drain_pending,

  output logic        busy
);

  localparam logic [6:0] LAST_BUCKET = 7'd127;

  logic        advance;
  logic        collide;

  logic        flush_active;
  logic [6:0]  flush_bucket;
  logic        take_row;

  logic        stage1_valid;
  logic        stage1_flush;
  logic [63:0] stage1_row;
  logic [6:0]  stage1_bucket;
  logic        stage1_state_open;
  logic [2:0]  stage1_state_count;
  logic        stage1_same_as_stage2;
  logic        stage1_same_as_stage3;

  logic        stage2_valid;
  logic        stage2_flush;
  logic [63:0] stage2_row;
  logic [6:0]  stage2_bucket;
  logic        stage2_state_open;
  logic [2:0]  stage2_state_count;
  logic        stage2_take_stage3;
  logic        stage2_take_stage4;
  logic        stage2_take_bank0;
  logic        stage2_take_bank1;
  logic        stage2_take_hold;
  logic [63:0] stage2_hold_row;

  logic [63:0] tail_row;
  logic        tail_open;
  logic [2:0]  tail_count;
  logic        key_match;
  logic [31:0] value_sum;
  logic        merge;
  logic        evict;
  logic        drain;
  logic [7:0]  keep;
  logic [31:0] value_next;
  logic        open_next;
  logic [2:0]  count_next;

  logic        stage3_valid;
  logic        stage3_flush;
  logic [6:0]  stage3_bucket;
  logic [31:0] stage3_key;
  logic [31:0] stage3_value;
  logic        stage3_open;
  logic [2:0]  stage3_count;
  logic        stage3_evict;
  logic [2:0]  stage3_slot;
  logic [63:0] stage3_evict_row;
  logic        stage3_drain;
  logic [7:0]  stage3_keep;

  logic [31:0] stage4_key;
  logic [31:0] stage4_value;
  logic        stage4_open;
  logic [2:0]  stage4_count;

  logic [127:0] state_open;
  logic [2:0]   state_count [128];

  logic [1:0]  tail_read;
  logic [1:0]  tail_write;
  logic [63:0] tail_data [2];

  // The whole pipeline, bypass registers included, moves in lockstep. A stall
  // comes from the output queue or from the drain collision hold.
  assign advance = room_ok && !collide;

  // input take and flush sweep
  assign head_take = advance && !pass2 && !flush_active && head_valid;
  assign take_row = head_take && !head_empty;
  assign flushing = flush_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_bucket <= 7'd0;
    end else if (advance) begin
      if (flush_active) begin
        flush_bucket <= flush_bucket + 7'd1;
        if (flush_bucket == LAST_BUCKET) begin
          flush_active <= 1'b0;
        end
      end else if (head_take && head_last) begin
        flush_active <= 1'b1;
      end
    end
  end

  // stage 1: bucket decode, tail read, state read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_flush <= 1'b0;
    end else if (advance) begin
      stage1_valid <= flush_active || take_row;
      stage1_flush <= flush_active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_row <= head_row;
      stage1_bucket <= flush_active ? flush_bucket : head_row[61:55];
    end
  end

  assign tail_read[0] = advance && stage1_valid && !stage1_bucket[0];
  assign tail_read[1] = advance && stage1_valid && stage1_bucket[0];

  assign stage1_state_open = state_open[stage1_bucket];
  assign stage1_state_count = state_count[stage1_bucket];
  assign stage1_same_as_stage2 = stage1_valid && stage2_valid && (stage1_bucket == stage2_bucket);
  assign stage1_same_as_stage3 = stage1_valid && stage3_valid && (stage1_bucket == stage3_bucket);

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_flush <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
      stage2_flush <= stage1_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_row <= stage1_row;
      stage2_bucket <= stage1_bucket;
      stage2_state_open <= stage1_state_open;
      stage2_state_count <= stage1_state_count;
    end
  end

  // Source selects of the stage-2 open row. The macro output is unknown once
  // it is no longer read, so the first stall cycle moves the read data into
  // the hold register and the select over to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_take_stage3 <= 1'b0;
      stage2_take_stage4 <= 1'b0;
      stage2_take_bank0 <= 1'b0;
      stage2_take_bank1 <= 1'b0;
      stage2_take_hold <= 1'b0;
    end else if (advance) begin
      stage2_take_stage3 <= stage1_same_as_stage2;
      stage2_take_stage4 <= !stage1_same_as_stage2 && stage1_same_as_stage3;
      stage2_take_bank0 <= stage1_valid && !stage1_same_as_stage2 && !stage1_same_as_stage3 && !stage1_bucket[0];
      stage2_take_bank1 <= stage1_valid && !stage1_same_as_stage2 && !stage1_same_as_stage3 && stage1_bucket[0];
      stage2_take_hold <= 1'b0;
    end else if (stage2_take_bank0 || stage2_take_bank1) begin
      stage2_take_bank0 <= 1'b0;
      stage2_take_bank1 <= 1'b0;
      stage2_take_hold <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && (stage2_take_bank0 || stage2_take_bank1)) begin
      stage2_hold_row <= ({64{stage2_take_bank0}} & tail_data[0])
                       | ({64{stage2_take_bank1}} & tail_data[1]);
    end
  end

  // stage 2: bypass, then key compare beside the add
  assign tail_row = ({64{stage2_take_stage3}} & {stage3_key, stage3_value})
                  | ({64{stage2_take_stage4}} & {stage4_key, stage4_value})
                  | ({64{stage2_take_hold}} & stage2_hold_row)
                  | ({64{stage2_take_bank0}} & tail_data[0])
                  | ({64{stage2_take_bank1}} & tail_data[1]);

  always_comb begin
    if (stage2_take_stage3) begin
      tail_open = stage3_open;
      tail_count = stage3_count;
    end else if (stage2_take_stage4) begin
      tail_open = stage4_open;
      tail_count = stage4_count;
    end else begin
      tail_open = stage2_state_open;
      tail_count = stage2_state_count;
    end
  end

  assign key_match = (tail_row[63:32] == stage2_row[63:32]);
  assign value_sum = tail_row[31:0] + stage2_row[31:0];

  // merge or evict; a flush entry evicts its open row and empties the bucket
  assign merge = tail_open && key_match && !stage2_flush;
  assign evict = tail_open && (stage2_flush || !key_match);
  assign value_next = merge ? value_sum : stage2_row[31:0];
  assign open_next = !stage2_flush;

  always_comb begin
    if (stage2_flush) begin
      count_next = 3'd0;
    end else if (evict) begin
      count_next = tail_count + 3'd1;
    end else begin
      count_next = tail_count;
    end
  end

  // A row drains a full line when it fills slot 7. A flush entry drains
  // the rows held plus the open row it evicts, as a keep prefix.
  always_comb begin
    if (stage2_flush) begin
      drain = tail_open || (tail_count != 3'd0);
      for (int slot = 0; slot < 8; slot++) begin
        keep[slot] = (tail_count > 3'(slot)) || (tail_open && (tail_count == 3'(slot)));
      end
    end else begin
      drain = evict && (tail_count == 3'd7);
      keep = 8'hFF;
    end
  end

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_flush <= 1'b0;
      stage3_evict <= 1'b0;
      stage3_drain <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
      stage3_flush <= stage2_flush;
      stage3_evict <= stage2_valid && evict;
      stage3_drain <= stage2_valid && drain;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_bucket <= stage2_bucket;
      stage3_key <= stage2_row[63:32];
      stage3_value <= value_next;
      stage3_open <= open_next;
      stage3_count <= count_next;
      stage3_slot <= tail_count;
      stage3_evict_row <= tail_row;
      stage3_keep <= keep;
    end
  end

  // stage 3: tail write, eviction, drain request, bucket state
  assign tail_write[0] = advance && stage3_valid && !stage3_flush && !stage3_bucket[0];
  assign tail_write[1] = advance && stage3_valid && !stage3_flush && stage3_bucket[0];

  assign evict_write = advance && stage3_evict;
  assign evict_slot = stage3_slot;
  assign evict_bucket = stage3_bucket;
  assign evict_row = stage3_evict_row;

  assign drain_request = advance && stage3_drain;
  assign drain_bucket = stage3_bucket;
  assign drain_keep = stage3_keep;
  assign drain_pending = stage3_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_open <= '0;
    end else if (advance && stage3_valid) begin
      state_open[stage3_bucket] <= stage3_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bucket = 0; bucket < 128; bucket++) begin
        state_count[bucket] <= 3'd0;
      end
    end else if (advance && stage3_valid) begin
      state_count[stage3_bucket] <= stage3_count;
    end
  end

  // stage 4: the update written last cycle, for the bypass
  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_key <= stage3_key;
      stage4_value <= stage3_value;
      stage4_open <= stage3_open;
      stage4_count <= stage3_count;
    end
  end

  // Drain collision hold. The drain of the bucket in stage 3 reads all eight
  // slot banks at the bucket's address next cycle; an eviction of the same
  // bucket arriving in stage 3 then would write slot 0 at that address, so
  // the pipeline holds for that one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collide <= 1'b0;
    end else begin
      collide <= advance && stage3_drain && stage2_take_stage3 && evict;
    end
  end

  // tail memory, two banks split by bucket bit 0
  for (genvar bank = 0; bank < 2; bank++) begin : g_tail
    gbs_rf64x64 u_tail_bank (
      .clk     (clk),
      .test_en (scan_en),
      .rd_en   (tail_read[bank]),
      .rd_addr (stage1_bucket[6:1]),
      .rd_data (tail_data[bank]),
      .wr_en   (tail_write[bank]),
      .wr_addr (stage3_bucket[6:1]),
      .wr_data ({stage3_key, stage3_value})
    );
  end

  assign busy = flush_active || stage1_valid || stage2_valid || stage3_valid;

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  //
  // The disable condition reads rst_n as it is after each edge, and the
  // properties read the values sampled before it. A check that compares values
  // sampled at several edges therefore also requires rst_n sampled high at
  // each edge between them, so that every register it compares took a
  // functional update there and none took its reset.

  // Without a hold, a row reaches its tail write three cycles after the
  // partition input register, inside the limit of five. A hold delays every
  // stage alike, as the next check shows.
  a_tail_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $past(rst_n, 3) === 1'b1 && $past(rst_n, 2) === 1'b1 && $past(rst_n, 1) === 1'b1
    && $past(take_row && head_from_port, 3) && $past(advance, 2) && $past(advance, 1) && advance
    |-> (|tail_write) && (stage3_key == $past(head_row[63:32], 3)));

  // Bank data is taken only in the cycle after its read, because a bank
  // that is not read keeps its clock off and holds its last word.
  a_bank0_data_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $past(rst_n) === 1'b1 && stage2_take_bank0 |-> $past(tail_read[0]));
  a_bank1_data_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $past(rst_n) === 1'b1 && stage2_take_bank1 |-> $past(tail_read[1]));

  // A stall holds every stage and the bypass registers, and issues no access.
  a_stall_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $past(rst_n) === 1'b1 && $past(!advance) |-> ({stage1_valid, stage1_flush, stage1_row, stage1_bucket,
                   stage2_valid, stage2_flush, stage2_row, stage2_bucket,
                   stage2_state_open, stage2_state_count,
                   stage3_valid, stage3_flush, stage3_bucket, stage3_key, stage3_value,
                   stage3_open, stage3_count, stage3_evict, stage3_slot,
                   stage3_evict_row, stage3_drain, stage3_keep,
                   stage4_key, stage4_value, stage4_open, stage4_count,
                   flush_active, flush_bucket, state_open}
                  === $past({stage1_valid, stage1_flush, stage1_row, stage1_bucket,
                   stage2_valid, stage2_flush, stage2_row, stage2_bucket,
                   stage2_state_open, stage2_state_count,
                   stage3_valid, stage3_flush, stage3_bucket, stage3_key, stage3_value,
                   stage3_open, stage3_count, stage3_evict, stage3_slot,
                   stage3_evict_row, stage3_drain, stage3_keep,
                   stage4_key, stage4_value, stage4_open, stage4_count,
                   flush_active, flush_bucket, state_open})));

  a_stall_no_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !advance |-> !(|tail_read) && !(|tail_write) && !evict_write && !drain_request && !head_take);

  // The open row seen by a held stage-2 row does not change during the stall.
  a_stall_keeps_tail_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $past(rst_n) === 1'b1 && $past(stage2_valid && !advance) |-> (tail_row === $past(tail_row)));

endmodule
