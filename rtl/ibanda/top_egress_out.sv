// Egress output register, abort beat after a core reset, and the count of completed packets.
module top_egress_out (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         egress_reset_n,
  input  logic         egress_rst_pin_n,    // egress_rst_n at the pin, two edges late
  input  logic         core_reset_egress_n,

  input  logic         fifo_available,
  input  logic [130:0] fifo_data,          // user, last, data
  output logic         fifo_read,

  output logic [127:0] eg_tdata,
  output logic         eg_tvalid,
  output logic         eg_tlast,
  output logic [1:0]   eg_tuser,
  input  logic         eg_tready,

  output logic [5:0]   completed_gray
);

  localparam logic [1:0] USER_ABORT = 2'd3;

  logic       offered;
  logic       egress_rst_pin_last_n;
  logic       stopped;
  logic       egress_stop;
  logic       accept;
  logic       free;
  logic       open_after;
  logic       abort_next;
  logic       open_packet;
  logic       cut;
  logic       send_abort;
  logic       current;
  logic       data_clk;
  logic       completed_clk;
  logic [5:0] completed;
  logic       last_accepted;
  logic       count_last;

  // EGRESS RESET AT THE PIN
  // The receiver takes no beat at an edge at which egress_rst_n is 0 at the
  // pin. The egress side sees that level two edges later, in egress_rst_pin_n,
  // and the synchronized egress reset comes a reset tree after the pin. From the
  // edge after egress_rst_pin_n falls, the port offers nothing: eg_tvalid is 0
  // while egress_rst_pin_n is 0. From the edge at which it shows the fall, the
  // egress side stops as in reset: it takes no beat as accepted, loads nothing
  // and holds the register clear. It stays stopped until egress_reset_n has
  // asserted, so that nothing is offered between the rise at the pin and a late
  // assertion of the synchronizer. The beats loaded at the first two edges at
  // which the pin is 0 are offered only at those edges and are not taken, since
  // the interface's minimum reset holds the pin at 0 at both.
  always_ff @(posedge clk)
    egress_rst_pin_last_n <= egress_rst_pin_n;

  always_ff @(posedge clk) begin
    if (!egress_reset_n)
      stopped <= 1'b0;
    else if (egress_rst_pin_last_n && !egress_rst_pin_n)
      stopped <= 1'b1;
  end

  assign egress_stop = !egress_reset_n || !egress_rst_pin_n || stopped;
  assign eg_tvalid   = offered && egress_rst_pin_n;

  // HANDSHAKE

  // Whenever the register is free, an offered beat is being accepted, so the
  // packet state after this edge does not depend on eg_tready. The data select
  // uses that form to keep eg_tready off the 128 data inputs.
  assign accept     = offered && eg_tready && !egress_stop;
  assign free       = !offered || accept;
  assign open_after = offered ? !eg_tlast : open_packet;
  assign abort_next = open_after && (cut || !core_reset_egress_n);
  assign send_abort = free && abort_next;

  // The egress stop takes the read port off at once, since it clears this
  // register in any case. The core reset arrives here synchronous to clk.
  assign fifo_read  = free && !send_abort && fifo_available && core_reset_egress_n && !egress_stop;

  // OUTPUT REGISTER
  // Cleared by the egress stop alone. A core reset leaves an offered beat in
  // place until it is accepted.

  always_ff @(posedge clk) begin
    if (egress_stop) begin
      offered     <= 1'b0;
      eg_tlast    <= 1'b0;
      eg_tuser    <= '0;
      open_packet <= 1'b0;
    end else begin
      if (accept)
        open_packet <= !eg_tlast;
      if (send_abort) begin
        offered  <= 1'b1;
        eg_tlast <= 1'b1;
        eg_tuser <= USER_ABORT;
      end else if (fifo_read) begin
        offered  <= 1'b1;
        eg_tlast <= fifo_data[128];
        eg_tuser <= fifo_data[130:129];
      end else if (free)
        offered <= 1'b0;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send_abort || fifo_read || egress_stop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (egress_stop || abort_next)
      eg_tdata <= '0;
    else
      eg_tdata <= fifo_data[127:0];
  end

  // CUT PACKET

  always_ff @(posedge clk) begin
    if (egress_stop)
      cut <= 1'b0;
    else if (!core_reset_egress_n)
      cut <= 1'b1;
    else if (free && !open_after)
      cut <= 1'b0;
  end

  // COMPLETED PACKETS
  // Counted only for beats of the core side's current run, and kept through an
  // egress reset, so that the core side can tell which packets it must send again.

  always_ff @(posedge clk) begin
    if (egress_stop || !core_reset_egress_n)
      current <= 1'b0;
    else if (send_abort)
      current <= 1'b0;
    else if (fifo_read)
      current <= 1'b1;
  end

  // A last beat on offer with eg_tready high at an edge counts only if
  // egress_rst_n was 1 at the pin at that edge, as egress_rst_pin_n shows it two
  // edges later, when count_last holds the beat. The egress stop takes no part,
  // since it follows the pin two edges late. Neither flop is cleared by the
  // egress reset, because a packet whose last beat was taken must count.
  always_ff @(posedge clk) begin
    if (!core_reset_egress_n) begin
      last_accepted <= 1'b0;
      count_last    <= 1'b0;
    end else begin
      last_accepted <= eg_tvalid && eg_tready && eg_tlast && current;
      count_last    <= last_accepted;
    end
  end

  clock_gate u_completed_gate (
    .clk         (clk),
    .enable      ((count_last && egress_rst_pin_n) || !core_reset_egress_n),
    .test_enable (scan_en),
    .gated_clk   (completed_clk)
  );

  always_ff @(posedge completed_clk) begin
    if (!core_reset_egress_n) begin
      completed      <= '0;
      completed_gray <= '0;
    end else begin
      completed      <= completed + 6'd1;
      completed_gray <= (completed + 6'd1) ^ ((completed + 6'd1) >> 1);
    end
  end

  // CHECKS

  valid_held: assert property (@(posedge clk) disable iff (egress_stop || scan_en)
    eg_tvalid && !eg_tready |=> eg_tvalid);

  beat_stable: assert property (@(posedge clk) disable iff (egress_stop || scan_en)
    eg_tvalid && !eg_tready |=> $stable(eg_tdata) && $stable(eg_tlast) && $stable(eg_tuser));

endmodule
