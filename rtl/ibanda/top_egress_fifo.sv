// Asynchronous egress FIFO: storage written on core_clk, read on egress_clk.
module top_egress_fifo (
  input  logic         core_clk,
  input  logic         core_fifo_ready,
  input  logic         core_fifo_clear,
  input  logic         scan_en,
  input  logic         write,
  input  logic [130:0] write_data,
  output logic [4:0]   used,

  input  logic         egress_clk,
  input  logic         egress_fifo_ready,
  input  logic         read,
  output logic         available,
  output logic [130:0] read_data
);

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    for (int i = 0; i < 5; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // WRITE SIDE
  // Both pointers go to zero and stay there until their own side and the other
  // side are out of reset and the synchronizers have settled.

  logic [130:0] storage [16];
  logic [4:0]   write_ptr;
  logic [4:0]   write_gray;
  logic [4:0]   read_gray_core;
  logic [4:0]   read_ptr;
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_egress;
  logic         read_clk;

  // After a core reset the pointer keeps its value until core_fifo_clear, so
  // that the read side, which may still be loading words, sees no pointer move
  // before the core reset has stopped it.
  always_ff @(posedge core_clk) begin
    if (!core_fifo_ready) begin
      if (core_fifo_clear) begin
        write_ptr  <= '0;
        write_gray <= '0;
      end
      used       <= '0;
    end else begin
      if (write) begin
        write_ptr  <= write_ptr + 5'd1;
        write_gray <= binary_to_gray(write_ptr + 5'd1);
      end
      used <= write_ptr - gray_to_binary(read_gray_core);
    end
  end

  // The words carry no reset. A core reset must not change a word that the read
  // side may still be loading, and the pointers alone say which words hold beats.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic         entry_clk;
    logic [130:0] word;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write && (write_ptr[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= write_data;

    assign storage[i] = word;
  end

  bit_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (core_clk),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  // READ SIDE

  bit_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (egress_clk),
    .data_in  (write_gray),
    .data_out (write_gray_egress)
  );

  // The gate also opens while the pointer is held at zero, so that it clears.
  clock_gate u_read_gate (
    .clk         (egress_clk),
    .enable      (read || !egress_fifo_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!egress_fifo_ready) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else begin
      read_ptr  <= read_ptr + 5'd1;
      read_gray <= binary_to_gray(read_ptr + 5'd1);
    end
  end

  assign available = egress_fifo_ready && (read_gray != write_gray_egress);
  assign read_data = storage[read_ptr[3:0]];

  // CHECKS

  fifo_overflow: assert property (@(posedge core_clk) disable iff (!core_fifo_ready || scan_en)
    write |-> 5'(write_ptr - gray_to_binary(read_gray_core)) < 5'd16);

  fifo_underflow: assert property (@(posedge egress_clk) disable iff (!egress_fifo_ready || scan_en)
    read |-> available);

endmodule
