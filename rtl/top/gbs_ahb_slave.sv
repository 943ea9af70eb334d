// AHB-Lite slave on fab_clk. Each word transfer to a mapped address is held
// in wait states while it travels to the core domain as a four-phase request,
// and completes with OKAY when the acknowledge returns. Other transfers get the
// two-cycle ERROR response at once, and a pending transfer gets it when the core
// domain signals that it is in reset. After a fabric reset no request is raised
// until the core domain has returned the fabric reset indication. The pin
// itself clears the response state at once.
module gbs_ahb_slave
  import gbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // request to the core domain
  output logic        req,
  output logic [10:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,

  // reset indications
  output logic        fab_reset_ind,
  input  logic        fab_reset_ack,
  input  logic        core_reset_ind,
  output logic        core_reset_ack
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  logic        ack_sync;
  logic        fab_reset_ack_sync;
  logic        core_down;
  logic        address_phase;
  logic        word_access;
  logic        register_hit;
  logic        descriptor_hit;
  logic        decode_ok;
  logic        waiting;
  logic        fab_reset_due;
  logic [1:0]  return_settled;
  logic [10:0] phase_addr;
  logic        phase_write;
  logic        link_ready;
  logic        complete_ok;
  logic        complete_err;
  logic        launch;
  logic        request_clk;
  logic        read_done;
  logic        read_clk;

  // synchronizers from the core domain
  gbs_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Not reset, so that the return is seen in order across a fabric reset.
  // return_settled masks it for two edges after the reset, as a reset
  // synchronizer would be masked, so the indication falls no earlier.
  gbs_sync2 u_fab_reset_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fab_reset_ack),
    .q     (fab_reset_ack_sync)
  );

  gbs_sync2 u_core_reset_ind_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_ind),
    .q     (core_down)
  );

  // address phase decode
  assign address_phase  = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ) && hreadyout;
  assign word_access    = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign register_hit   = haddr <= REG_LINE_COUNT;
  assign descriptor_hit = haddr[15:12] == DESC_BASE[15:12];
  assign decode_ok      = word_access && (register_hit || descriptor_hit);

  // Response state, held in the output flops: IDLE 10, WAIT 00, first ERROR
  // cycle 01, second ERROR cycle 11. The pin sets IDLE asynchronously, so that
  // a fall at any time, even between two edges, drops the transfer at once
  // without a setup check on the pin. Only its release is timed against clk.
  // The flops leave reset at the first edge after the pin rises, while the
  // synchronized reset stays low for two more edges, so a transfer in those
  // cycles is taken and held with wait states.
  assign waiting = !hreadyout && !hresp;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (hreadyout) begin
      if (address_phase) begin
        hreadyout <= 1'b0;
        hresp     <= !decode_ok;
      end else begin
        hresp <= 1'b0;
      end
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (complete_ok) begin
      hreadyout <= 1'b1;
    end else if (complete_err) begin
      hresp <= 1'b1;
    end
  end

  // address phase capture
  always_ff @(posedge clk) begin
    if (address_phase) begin
      phase_addr  <= haddr[12:2];
      phase_write <= hwrite;
    end
  end

  // Fabric reset indication, four-phase. A reset raises it only once the
  // return of the previous handshake is seen low, so the core side sees every
  // fall of the indication, and a return seen high after the rise answers
  // this rise. The indication has no reset of its own, because a reset must
  // not cut a fall that the core side has not yet seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_reset_due  <= 1'b1;
      return_settled <= 2'b00;
    end else begin
      fab_reset_due  <= fab_reset_due && !fab_reset_ind;
      return_settled <= {return_settled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if ((!rst_n || fab_reset_due) && !fab_reset_ack_sync) begin
      fab_reset_ind <= 1'b1;
    end else if (rst_n && return_settled[1] && fab_reset_ack_sync) begin
      fab_reset_ind <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= link_ready || (!fab_reset_due && !fab_reset_ind && !fab_reset_ack_sync);
    end
  end

  // core reset acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_down;
    end
  end

  // request handshake
  assign complete_ok  = req && ack_sync;
  assign complete_err = waiting && core_down && !complete_ok;
  assign launch       = waiting && !req && link_ready && !core_down && !ack_sync;

  // The pin clears the request asynchronously too. A fall just before the edge
  // that launches a request would otherwise leave the request flop and the
  // field gate to settle apart, and the core could take half-loaded fields.
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      req <= 1'b0;
    end else if (!rst_n || complete_ok || core_down) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end
  end

  // Request fields stay unchanged from launch to the next launch, which comes
  // only after the core domain has dropped its acknowledge, so the core side
  // can take them on its synchronized request.
  gbs_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (launch),
    .test_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr  <= phase_addr;
    req_write <= phase_write;
    req_wdata <= hwdata;
  end

  // read data, held by the core side while ack is high
  assign read_done = complete_ok && !req_write;

  gbs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= ack_rdata;
  end

endmodule
