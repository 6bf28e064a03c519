// Reorder buffer of one decoder: a ring of result reservations in one SRAM.
module top_reorder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         grant,
  input  logic [6:0]   grant_need,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         status_valid,

  input  logic         read_request,
  input  logic         read_last,
  output logic         read_accept,
  output logic [127:0] read_data,
  input  logic         release_valid,
  input  logic [6:0]   release_need,
  input  logic         rewind,

  output logic [2:0]   room,              // long, medium, short
  output logic         holding
);

  // RING POINTERS

  logic [8:0] alloc_ptr;     // end of the reservations
  logic [8:0] done_ptr;      // end of the results whose status arrived
  logic [8:0] send_ptr;      // next word for the packetizer
  logic [8:0] release_ptr;   // start of the oldest unreleased result
  logic [7:0] write_ptr;     // next word from the decision chain
  logic [8:0] used;
  logic       alloc_clk;
  logic       done_clk;
  logic       release_clk;
  logic       write_clk;
  logic       send_clk;

  // Each pointer has its own gate, which also opens in reset so that the
  // pointer still clears.

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (grant || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (!reset_n)
      alloc_ptr <= '0;
    else
      alloc_ptr <= alloc_ptr + 9'(grant_need);
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (grant || write_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n)
      write_ptr <= '0;
    else if (grant)
      write_ptr <= alloc_ptr[7:0];
    else
      write_ptr <= write_ptr + 8'd1;
  end

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (status_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!reset_n)
      done_ptr <= '0;
    else
      done_ptr <= alloc_ptr;
  end

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (!reset_n)
      release_ptr <= '0;
    else
      release_ptr <= release_ptr + 9'(release_need);
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (rewind || read_accept || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  // The last word of a result also skips the two statistics words
  always_ff @(posedge send_clk) begin
    if (!reset_n)
      send_ptr <= '0;
    else if (rewind)
      send_ptr <= release_ptr;
    else
      send_ptr <= send_ptr + (read_last ? 9'd3 : 9'd1);
  end

  // ROOM

  assign used = alloc_ptr - release_ptr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room    <= 3'b111;
      holding <= 1'b0;
    end else begin
      room[2] <= (used <= 9'd141);
      room[1] <= (used <= 9'd214);
      room[0] <= (used <= 9'd247);
      holding <= (done_ptr != release_ptr);
    end
  end

  // SRAM
  // The decision chain cannot wait, so its write takes the port and the read
  // is offered again in the next cycle.

  assign read_accept = read_request && !write_valid;

  sram_256x128 u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_valid || read_accept),
    .we      (write_valid),
    .addr    (write_valid ? write_ptr : send_ptr[7:0]),
    .wdata   (write_data),
    .rdata   (read_data)
  );

  // CHECKS

  ring_overflow: assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    used <= 9'd256);

  write_outside_reservation: assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    write_valid |-> {1'b0, 8'(write_ptr - release_ptr[7:0])} < used);

endmodule
