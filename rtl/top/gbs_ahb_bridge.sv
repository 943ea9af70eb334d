// Core side of the AHB-Lite crossing. It takes a synchronized request, hands
// the access to the registers and raises the acknowledge until the request
// falls. After its own reset it raises the core reset indication once the
// acknowledge of the previous handshake is low, and holds it until the fabric
// side has acknowledged it with the request low. It returns the fabric reset
// indication only while idle with the acknowledge low.
module gbs_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the fabric domain
  input  logic        req,
  input  logic [10:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,

  // reset indications
  output logic        core_reset_ind,
  input  logic        core_reset_ack,
  input  logic        fab_reset_ind,
  output logic        fab_reset_ack,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [10:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done
);

  logic req_sync;
  logic core_reset_ack_sync;
  logic fab_reset_seen;
  logic core_reset_due;
  logic [1:0] ack_settled;
  logic busy;
  logic idle;
  logic accept;
  logic access_clk;

  // synchronizers from the fabric domain
  // The request's synchronizer is not reset either, so that the request and
  // the acknowledge are seen at the same samples when the indication drops.
  gbs_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // Not reset, so that the acknowledge is seen in order across a core reset.
  // ack_settled masks it for two edges after the reset, as a reset
  // synchronizer would be masked, so the indication falls no earlier.
  gbs_sync2 u_core_reset_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_ack),
    .q     (core_reset_ack_sync)
  );

  gbs_sync2 u_fab_reset_ind_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_reset_ind),
    .q     (fab_reset_seen)
  );

  assign idle   = !core_reset_due && !core_reset_ind && !fab_reset_ack && !busy && !ack;
  assign accept = idle && req_sync && !fab_reset_seen;

  // Core reset indication. A reset raises it only once the acknowledge of the
  // previous handshake is seen low, so the fabric side sees every fall of the
  // indication, and an acknowledge seen high after the rise answers this
  // rise. The indication has no reset of its own, because a reset must not
  // cut a fall that the fabric side has not yet seen. It drops once the
  // acknowledge is seen with the request low, because the fabric side lowers
  // its request no later than it raises the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_due <= 1'b1;
      ack_settled    <= 2'b00;
    end else begin
      core_reset_due <= core_reset_due && !core_reset_ind;
      ack_settled    <= {ack_settled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if ((!rst_n || core_reset_due) && !core_reset_ack_sync) begin
      core_reset_ind <= 1'b1;
    end else if (rst_n && ack_settled[1] && core_reset_ack_sync && !req_sync) begin
      core_reset_ind <= 1'b0;
    end
  end

  // fabric reset indication returned while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_reset_ack <= 1'b0;
    end else if (idle && fab_reset_seen) begin
      fab_reset_ack <= 1'b1;
    end else if (!fab_reset_seen) begin
      fab_reset_ack <= 1'b0;
    end
  end

  // access and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      ack          <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The request fields are steady while the synchronized request is high, so
  // they are taken once on accept.
  gbs_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
    end else if (accept) begin
      access_write <= req_write;
    end
  end

endmodule
