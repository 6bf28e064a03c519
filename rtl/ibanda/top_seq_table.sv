// Sequence table: decoder and status of every result between grant and release.
module top_seq_table (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       assign_valid,
  input  logic [6:0] assign_index,
  input  logic [1:0] assign_dec,
  input  logic       complete_valid,
  input  logic [6:0] complete_index,
  input  logic [8:0] complete_fields,   // result header bits 16 to 8
  input  logic       release_valid,
  input  logic [6:0] release_index,

  input  logic [6:0] read_index,
  output logic [6:0] head_index,
  output logic       head_done,
  output logic [1:0] head_dec,
  output logic [8:0] head_fields
);

  // Indexed by the low seven bits of the sequence number. Dispatch reservations
  // allow at most 112 results in the reorder buffers plus 4 waiting slots.

  logic       done   [128];
  logic [1:0] dec    [128];
  logic [8:0] fields [128];
  logic       state_clk;

  // The gate also opens in reset, so that every entry still clears.
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (assign_valid || complete_valid || release_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 128; i++) begin
        done[i] <= 1'b0;
        dec[i]  <= '0;
      end
    end else begin
      if (assign_valid)
        dec[assign_index] <= assign_dec;
      if (complete_valid)
        done[complete_index] <= 1'b1;
      if (release_valid)
        done[release_index] <= 1'b0;
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_fields
    logic       fields_clk;
    logic [8:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((complete_valid && (complete_index == 7'(i))) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      if (!reset_n)
        word <= '0;
      else
        word <= complete_fields;
    end

    assign fields[i] = word;
  end

  // HEAD READ

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_index  <= '0;
      head_done   <= 1'b0;
      head_dec    <= '0;
      head_fields <= '0;
    end else begin
      head_index  <= read_index;
      head_done   <= done[read_index];
      head_dec    <= dec[read_index];
      head_fields <= fields[read_index];
    end
  end

  // CHECKS

  release_before_complete: assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    complete_valid |-> !done[complete_index]);

endmodule
