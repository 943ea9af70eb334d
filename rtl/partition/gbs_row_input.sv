// Partition row input: port registers, skid buffer and registered ready
module gbs_row_input (
  input  logic        clk,
  input  logic        rst_n,

  // partition pins
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_row,
  input  logic        in_last,
  input  logic        in_empty,

  // oldest entry, to the tail pipeline or the bucket loader
  output logic        head_valid,
  output logic [63:0] head_row,
  output logic        head_last,
  output logic        head_empty,
  output logic        head_from_port,
  input  logic        head_take,

  // consumer cannot take new work (flush, or no idle engine)
  input  logic        hold,

  output logic        busy
);

  // Entries can reach the pin until three cycles after the cycle in which
  // in_ready falls. With the entry already on the pin when a ready value is
  // chosen, six entries can follow a ready that is raised for one cycle, so
  // ready is only raised while six entries of room remain.
  localparam int DEPTH = 8;
  localparam int ROOM_FOR_READY = 6;

  logic        port_valid;
  logic [63:0] port_row;
  logic        port_last;
  logic        port_empty;

  logic [63:0] skid_row [DEPTH];
  logic        skid_last [DEPTH];
  logic        skid_empty [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        skid_clear;
  logic        store;
  logic        pop;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_row <= in_row;
    port_last <= in_last;
    port_empty <= in_empty;
  end

  // head: the port entry goes straight through while the skid buffer is empty
  assign skid_clear = (count == 4'd0);
  assign head_from_port = skid_clear;
  assign head_valid = skid_clear ? port_valid : 1'b1;
  assign head_row = skid_clear ? port_row : skid_row[read_pointer];
  assign head_last = skid_clear ? port_last : skid_last[read_pointer];
  assign head_empty = skid_clear ? port_empty : skid_empty[read_pointer];

  // Every port entry is accepted: one that does not pass straight through is stored.
  assign store = port_valid && !(skid_clear && head_take);
  assign pop = head_take && !skid_clear;
  assign count_next = count + {3'd0, store} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (store) begin
      skid_row[write_pointer] <= port_row;
      skid_last[write_pointer] <= port_last;
      skid_empty[write_pointer] <= port_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  // registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold && (count_next <= 4'(DEPTH - ROOM_FOR_READY));
    end
  end

  assign busy = port_valid || !skid_clear;

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  a_skid_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    store && !pop |-> count < 4'(DEPTH));

  a_head_taken_when_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    head_take |-> head_valid);

endmodule
