// Checks that the conditioner's chain outputs read 0 from the first edge of every reset.
module cond_reset_check #(
  parameter int WIDTH = 497
) (
  input logic             clk,
  input logic             rst_n,
  input logic             busy,
  input logic [WIDTH-1:0] outputs
);

  logic was_reset = 1'b0;
  int   reset_cycles = 0;
  int   busy_resets = 0;
  int   faults = 0;

  // The registers take the reset at the edge where rst_n is 0, so the outputs must read 0 from the
  // next edge on. A reset whose first edge finds a beat in either register counts as a busy reset.
  always @(posedge clk) begin
    if (was_reset) begin
      reset_cycles++;
      if (outputs !== '0) begin
        faults++;
        $error("cw_out_* reads %h in a cycle of reset", outputs);
      end
    end
    if (rst_n === 1'b0 && !was_reset && busy === 1'b1) begin
      busy_resets++;
    end
    was_reset <= (rst_n === 1'b0);
  end

  final begin
    $display("reset check: %0d cycles of reset, %0d resets with a beat on the chain, %0d faults",
             reset_cycles, busy_resets, faults);
    if (faults == 0 && busy_resets > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL");
    end
  end

endmodule

bind llr_cond cond_reset_check #(
  .WIDTH (497)
) u_reset_check (
  .clk     (core_clk),
  .rst_n   (rst_n),
  .busy    (chain_valid || cw_out_valid),
  .outputs ({cw_out_valid, cw_out_type, cw_out_dest, cw_out_addr, cw_out_last, cw_out_data})
);
