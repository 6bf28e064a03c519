// Reset synchronizers of both clock domains and the pointer settle windows.
module top_reset_ctrl (
  input  logic core_clk,
  input  logic egress_clk,
  input  logic core_rst_n,
  input  logic egress_rst_n,
  input  logic scan_en,
  output logic core_reset_n,          // core_rst_n on core_clk
  output logic egress_reset_n,        // egress_rst_n on egress_clk
  output logic core_reset_egress_n,   // core_rst_n on egress_clk, both edges synchronous
  output logic egress_rst_pin_n,      // egress_rst_n as the pin had it two egress_clk edges before
  output logic core_settled,
  output logic core_fifo_ready,
  output logic core_fifo_clear,
  output logic egress_fifo_ready
);

  logic egress_reset_core_n;          // egress_rst_n on core_clk
  logic core_reset_egress_async_n;    // asserts asynchronously
  logic core_reset_egress_sync;

  // SYNCHRONIZERS

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (core_reset_n)
  );

  reset_sync u_egress_reset (
    .clk         (egress_clk),
    .rst_n_async (egress_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (egress_reset_n)
  );

  reset_sync u_core_reset_egress (
    .clk         (egress_clk),
    .rst_n_async (core_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (core_reset_egress_async_n)
  );

  // The egress side never clears its output register on a core reset, but the
  // reset decides what that register loads. Its assertion is therefore taken
  // through two more flops, so that it reaches those loads at an egress_clk edge.
  bit_sync u_core_reset_egress_hold (
    .clk      (egress_clk),
    .data_in  (core_reset_egress_async_n),
    .data_out (core_reset_egress_sync)
  );

  assign core_reset_egress_n = core_reset_egress_sync | scan_en;

  // The egress side decides whether a last beat was accepted from egress_rst_n
  // as the pin shows it at that edge, as a receiver at the pins judges it, and
  // not from the synchronizer above, whose assertion comes a reset tree later.
  // The path from the pin to the first stage is timed as an egress input.
  bit_sync u_egress_reset_sample (
    .clk      (egress_clk),
    .data_in  (egress_rst_n),
    .data_out (egress_rst_pin_n)
  );

  reset_sync u_egress_reset_core (
    .clk         (core_clk),
    .rst_n_async (egress_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (egress_reset_core_n)
  );

  // SETTLE WINDOWS
  // A reset moves a Gray pointer or count by more than one step. The side that
  // reads it waits until the synchronizers hold the new value before using it.

  logic [3:0] core_settle_count;
  logic [3:0] core_fifo_count;
  logic [2:0] egress_fifo_count;
  logic       core_settle_clk;
  logic       core_fifo_clk;

  // Each core count stops its clock once it has run out. The gate opens again
  // with the reset that reloads the count.

  clock_gate u_core_settle_gate (
    .clk         (core_clk),
    .enable      (core_settle_count != 4'd0 || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (core_settle_clk)
  );

  always_ff @(posedge core_settle_clk) begin
    if (!core_reset_n)
      core_settle_count <= 4'd15;
    else
      core_settle_count <= core_settle_count - 4'd1;
  end

  clock_gate u_core_fifo_gate (
    .clk         (core_clk),
    .enable      (core_fifo_count != 4'd0 || !core_reset_n || !egress_reset_core_n),
    .test_enable (scan_en),
    .gated_clk   (core_fifo_clk)
  );

  always_ff @(posedge core_fifo_clk) begin
    if (!core_reset_n || !egress_reset_core_n)
      core_fifo_count <= 4'd15;
    else
      core_fifo_count <= core_fifo_count - 4'd1;
  end

  always_ff @(posedge egress_clk) begin
    if (!egress_reset_n || !core_reset_egress_n)
      egress_fifo_count <= 3'd7;
    else if (egress_fifo_count != 3'd0)
      egress_fifo_count <= egress_fifo_count - 3'd1;
  end

  assign core_settled      = (core_settle_count == 4'd0);
  assign core_fifo_ready   = (core_fifo_count == 4'd0);
  assign egress_fifo_ready = (egress_fifo_count == 3'd0);

  // After a core reset the FIFO's write pointer moves to zero at the fourth edge
  // after u_core_reset releases, at least 13 core periods after the fall, by
  // which the egress side has stopped its reads at any skew between the raw
  // reset's arrivals at the two synchronizers that the constraints allow
  // (constraints/ibanda.sdc, section RESETS). After an egress reset alone it
  // moves at once.
  assign core_fifo_clear   = (core_settle_count < 4'd13);

endmodule
