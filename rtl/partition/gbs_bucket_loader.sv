// Pass-2 loader: streams each bucket into an idle sort engine
//
// The first row of a bucket picks the lowest idle engine, and every row up to
// the end mark follows it at one row a cycle. Between buckets, while no engine
// is idle, in_ready is held low and the first row waits at the head. An end
// mark without a row outside a bucket is an empty bucket and is dropped.
module gbs_bucket_loader #(
  parameter int ENGINES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass2,

  // input head
  input  logic               head_valid,
  input  logic [63:0]        head_row,
  input  logic               head_last,
  input  logic               head_empty,
  output logic               head_take,
  output logic               waiting,

  // engine load ports
  input  logic [ENGINES-1:0] engine_idle,
  output logic [ENGINES-1:0] load_valid,
  output logic [63:0]        load_row,
  output logic               load_last,
  output logic               load_empty,

  output logic               busy
);

  logic               loading;
  logic [ENGINES-1:0] target;
  logic [ENGINES-1:0] recent;
  logic [ENGINES-1:0] free;
  logic [ENGINES-1:0] pick;
  logic               start;
  logic               drop;
  logic               follow;

  // An engine loaded in the last two cycles may not show busy yet.
  assign free = engine_idle & ~load_valid & ~recent;
  assign pick = free & (~free + 1'b1);

  assign start = pass2 && !loading && head_valid && !head_empty && (free != '0);
  assign drop = pass2 && !loading && head_valid && head_empty;
  assign follow = pass2 && loading && head_valid;
  assign head_take = start || drop || follow;
  assign waiting = pass2 && !loading && (free == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      target <= '0;
      load_valid <= '0;
      recent <= '0;
    end else begin
      recent <= load_valid;
      if (start) begin
        load_valid <= pick;
        target <= pick;
        loading <= !head_last;
      end else if (follow) begin
        load_valid <= target;
        loading <= !head_last;
      end else begin
        load_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      load_row <= head_row;
      load_last <= head_last;
      load_empty <= head_empty;
    end
  end

  assign busy = loading || (load_valid != '0);

  // assertion enable
  bit checks_on;

  gbs_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  a_one_engine_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (load_valid & (load_valid - 1'b1)) == '0);

endmodule
