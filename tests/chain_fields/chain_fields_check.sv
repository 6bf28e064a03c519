// Checks that cw_out_last marks LLR sub-blocks only, as the interface note defines it.
module chain_fields_check (
  input logic       clk,
  input logic       valid,
  input logic [2:0] beat_type,
  input logic       last
);

  int beats = 0;
  int other_beats = 0;
  int faults = 0;

  always @(posedge clk) begin
    if (valid === 1'b1) begin
      beats++;
      if (beat_type !== 3'd0) begin
        other_beats++;
        if (last !== 1'b0) begin
          faults++;
          $error("cw_out_last is %b on a beat of type %0d", last, beat_type);
        end
      end
    end
  end

  final begin
    $display("chain fields check: %0d beats, %0d of them not sub-blocks, %0d faults", beats, other_beats,
             faults);
    if (faults == 0 && other_beats > 0) begin
      $display("CHAIN FIELDS CHECK PASS");
    end else begin
      $error("CHAIN FIELDS CHECK FAIL");
    end
  end

endmodule

bind llr_cond chain_fields_check u_chain_fields_check (
  .clk       (core_clk),
  .valid     (cw_out_valid),
  .beat_type (cw_out_type),
  .last      (cw_out_last)
);
