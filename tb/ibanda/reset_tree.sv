module reset_tree (
  input logic core_clk,
  input logic egress_clk,
  input logic core_rst_n,
  input logic egress_rst_n
);

  timeunit 1ps;
  timeprecision 1ps;

  import ibanda_scoreboard_pkg::*;

  // DELAYED RESETS
  logic egress_tree_n = 1'b1;
  logic core_tree_n = 1'b1;

  always @(egress_rst_n)
    egress_tree_n <= #(egress_tree_ps) egress_rst_n;

  always @(core_rst_n)
    core_tree_n <= #(core_skew_ps) core_rst_n;

  // SYNCHRONIZERS ON THE DELAYED RESETS
  // Copies of reset_sync, whose flops are forced onto the design's own. The simulator merges a port with
  // the net that it connects to, so forcing rst_n_async would also delay egress_rst_n where the design
  // samples it at the pin (u_egress_reset_sample).
  logic [1:0] egress_stages;
  logic [1:0] egress_core_stages;
  logic [1:0] core_egress_stages;

  always_ff @(posedge egress_clk or negedge egress_tree_n)
    if (!egress_tree_n)
      egress_stages <= 2'b00;
    else
      egress_stages <= {egress_stages[0], 1'b1};

  always_ff @(posedge core_clk or negedge egress_tree_n)
    if (!egress_tree_n)
      egress_core_stages <= 2'b00;
    else
      egress_core_stages <= {egress_core_stages[0], 1'b1};

  always_ff @(posedge egress_clk or negedge core_tree_n)
    if (!core_tree_n)
      core_egress_stages <= 2'b00;
    else
      core_egress_stages <= {core_egress_stages[0], 1'b1};

  // FORCES
  // Taken on only once a run sets a delay, with no reset under way, when the copies hold what the design's
  // flops hold
  initial begin
    reset_tree_bound = 1;
    fork
      begin
        wait (egress_tree_ps > 0);
        force u_egress_reset.stage1 = egress_stages[0];
        force u_egress_reset.stage2 = egress_stages[1];
        force u_egress_reset_core.stage1 = egress_core_stages[0];
        force u_egress_reset_core.stage2 = egress_core_stages[1];
      end
      begin
        wait (core_skew_ps > 0);
        force u_core_reset_egress.stage1 = core_egress_stages[0];
        force u_core_reset_egress.stage2 = core_egress_stages[1];
      end
    join_none
  end

endmodule

// Only the simulator's file list of the bench holds this file, because the sign-off copy of the bench may not
// reach inside the design
bind top_reset_ctrl reset_tree u_reset_tree (
  .core_clk     (core_clk),
  .egress_clk   (egress_clk),
  .core_rst_n   (core_rst_n),
  .egress_rst_n (egress_rst_n)
);
