// Response queue: configuration responses held until their packet is accepted.
module top_response_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        push_a,
  input  logic [44:0] data_a,
  input  logic        push_b,
  input  logic [44:0] data_b,

  output logic        available,
  output logic [44:0] head_data,
  input  logic        send,
  input  logic        release_entry,
  input  logic        rewind
);

  logic [44:0] entry [8];
  logic [3:0]  write_ptr;
  logic [3:0]  send_ptr;
  logic [3:0]  release_ptr;
  logic [2:0]  second_ptr;
  logic        pointer_clk;

  // POINTERS
  // Two pushes in one cycle take consecutive entries, port a first.

  assign second_ptr = push_a ? write_ptr[2:0] + 3'd1 : write_ptr[2:0];

  // The gate also opens in reset, so that the pointers still clear.
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push_a || push_b || release_entry || rewind || send || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!reset_n) begin
      write_ptr   <= '0;
      send_ptr    <= '0;
      release_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 4'(push_a) + 4'(push_b);
      if (release_entry)
        release_ptr <= release_ptr + 4'd1;
      if (rewind)
        send_ptr <= release_ptr;
      else if (send)
        send_ptr <= send_ptr + 4'd1;
    end
  end

  // ENTRIES

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        take_a;
    logic        take_b;
    logic        entry_clk;
    logic [44:0] word;

    assign take_a = push_a && (write_ptr[2:0] == 3'(i));
    assign take_b = push_b && (second_ptr == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_a || take_b || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n)
        word <= '0;
      else
        word <= take_a ? data_a : data_b;
    end

    assign entry[i] = word;
  end

  assign available = (send_ptr != write_ptr);
  assign head_data = entry[send_ptr[2:0]];

  // CHECKS

  queue_overflow: assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    4'(write_ptr - release_ptr) + 4'(push_a) + 4'(push_b) <= 4'd8);

endmodule
