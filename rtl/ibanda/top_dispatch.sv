// Dispatcher: queues ready slots in sequence order and grants them to idle decoders.
module top_dispatch (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             slot_ready,
  input  logic [1:0]       slot_in,
  input  logic [1:0]       code_in,
  input  logic [3:0]       status_seen,      // status beat from each decoder
  input  logic [3:0][2:0]  room,             // long, medium, short

  output logic [1:0]       grant_code,
  output logic             grant_valid,
  output logic [1:0]       grant_slot,
  output logic [1:0]       grant_dec,
  output logic [7:0]       grant_seq,
  output logic [3:0]       busy
);

  // PENDING SLOTS

  logic [1:0] pending_slot [4];
  logic [1:0] pending_code [4];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic       head_valid;
  logic [1:0] head_slot;
  logic [1:0] head_code;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++) begin
        pending_slot[i] <= '0;
        pending_code[i] <= '0;
      end
    end else if (slot_ready) begin
      pending_slot[write_ptr[1:0]] <= slot_in;
      pending_code[write_ptr[1:0]] <= (code_in == 2'd3) ? 2'd0 : code_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (slot_ready)
        write_ptr <= write_ptr + 3'd1;
      if (grant_fire)
        read_ptr <= read_ptr + 3'd1;
    end
  end

  assign head_valid = (write_ptr != read_ptr);
  assign head_slot  = pending_slot[read_ptr[1:0]];
  assign head_code  = pending_code[read_ptr[1:0]];

  // DECODER CHOICE

  logic [3:0] eligible;
  logic [7:0] next_seq;
  logic       grant_fire;
  logic [1:0] grant_fire_dec;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      case (head_code)
        2'd2:    eligible[d] = !busy[d] && room[d][2];
        2'd1:    eligible[d] = !busy[d] && room[d][1];
        default: eligible[d] = !busy[d] && room[d][0];
      endcase
    end
  end

  always_comb begin
    grant_fire_dec = 2'd0;
    for (int d = 3; d >= 0; d--) begin
      if (eligible[d])
        grant_fire_dec = 2'(d);
    end
  end

  assign grant_fire = head_valid && (eligible != 4'd0);

  // GRANT
  // The reorder buffer and the sequence table take the grant from this
  // register. Its decoder is busy from here on, so the one-cycle delay never
  // lets a second grant see stale room. Both gates also open in reset, so that
  // the registers behind them still clear.

  logic grant_clk;
  logic busy_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= grant_fire;
  end

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_fire || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!reset_n) begin
      next_seq   <= '0;
      grant_slot <= '0;
      grant_dec  <= '0;
      grant_seq  <= '0;
      grant_code <= '0;
    end else begin
      next_seq   <= next_seq + 8'd1;
      grant_slot <= head_slot;
      grant_dec  <= grant_fire_dec;
      grant_seq  <= next_seq;
      grant_code <= head_code;
    end
  end

  // DECODER BUSY

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (grant_fire || status_seen != 4'd0 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!reset_n)
      busy <= '0;
    else begin
      for (int d = 0; d < 4; d++) begin
        if (grant_fire && (grant_fire_dec == 2'(d)))
          busy[d] <= 1'b1;
        else if (status_seen[d])
          busy[d] <= 1'b0;
      end
    end
  end

  // CHECKS

  pending_overflow: assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    slot_ready |-> (write_ptr - read_ptr) != 3'd4 || grant_fire);

endmodule
