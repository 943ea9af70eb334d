// Row port register and row_ready
module gbs_row_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n_pin,
  input  logic         scan_en,

  // row port
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,
  input  logic [3:0]   row_keep,
  input  logic         row_last,

  // control
  input  logic         enable,
  input  logic [3:0]   fifo_room,

  // beat register
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_keep,
  output logic         beat_last,
  output logic         ready_q,

  // status
  output logic [2:0]   accept_count
);

  logic accept;
  logic beat_clk;
  logic port_rst_n;

  // The raw reset pin gates the registered ready so that no beat is taken at
  // the first edge after core_rst_n falls, before the synchronous reset acts.
  // A pulse that falls and rises between two edges is gone by the next edge,
  // so the port also has a reset synchronizer of its own: it is cleared with
  // the pin and released at the second edge after it, by when the synchronous
  // reset has cleared the registered ready.
  gbs_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n_pin  (core_rst_n_pin),
    .rst_n_sync (port_rst_n)
  );

  assign row_ready = ready_q & port_rst_n & core_rst_n_pin;
  assign accept = row_valid & row_ready;

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & (&fifo_room);
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  gbs_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= row_data;
    beat_keep <= row_keep;
    beat_last <= row_last;
  end

  // rows accepted, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_count <= 3'd0;
    end else if (accept) begin
      accept_count <= 3'(row_keep[0]) + 3'(row_keep[1]) + 3'(row_keep[2]) + 3'(row_keep[3]);
    end else begin
      accept_count <= 3'd0;
    end
  end

endmodule
