// Resets the conditioner while the transfer engine has beats on the chain.
module cond_reset_tb;

  localparam int LANES = 60;
  localparam int RESETS = 12;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               cw_out_valid;
  logic [2:0]         cw_out_type;
  logic [2:0]         cw_out_dest;
  logic [8:0]         cw_out_addr;
  logic               cw_out_last;
  logic [LANES*8-1:0] cw_out_data;
  logic               in0_tready;
  logic               in1_tready;
  logic [9:0]         scan_out;
  logic               grant_valid = 1'b0;
  logic [1:0]         grant_slot = '0;
  int                 beats = 0;

  always #370 core_clk = !core_clk;

  llr_cond #(
    .LANES (LANES)
  ) u_cond (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .in0_tdata     ('0),
    .in0_tvalid    (1'b0),
    .in0_tlast     (1'b0),
    .in0_tuser     (1'b0),
    .in0_tready    (in0_tready),
    .in1_tdata     ('0),
    .in1_tvalid    (1'b0),
    .in1_tlast     (1'b0),
    .in1_tready    (in1_tready),
    .cw_out_valid  (cw_out_valid),
    .cw_out_type   (cw_out_type),
    .cw_out_dest   (cw_out_dest),
    .cw_out_addr   (cw_out_addr),
    .cw_out_last   (cw_out_last),
    .cw_out_data   (cw_out_data),
    .grant_valid   (grant_valid),
    .grant_slot    (grant_slot),
    .grant_dec     (2'd1),
    .grant_seq     (8'd7),
    .credit_return (1'b0)
  );

  always @(posedge core_clk) begin
    beats <= beats + int'(cw_out_valid === 1'b1);
  end

  // STIMULUS
  // A grant of an idle slot makes the engine send the header and sub-blocks of an empty short
  // codeword, which keeps the chain busy without any stream traffic. The reset falls a cycle later in
  // each run after the header leaves, so that its synchronized edge meets the header, a sub-block or
  // an idle cycle between them.
  initial begin
    repeat (8) @(posedge core_clk);
    for (int run = 0; run < RESETS; run++) begin
      core_rst_n <= 1'b1;
      repeat (300) @(posedge core_clk);
      grant_valid <= 1'b1;
      grant_slot <= 2'(run);
      @(posedge core_clk);
      grant_valid <= 1'b0;
      do @(posedge core_clk); while (cw_out_valid !== 1'b1);
      repeat (run) @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (1 + run % 3) @(posedge core_clk);
    end
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    $display("cond_reset_tb: %0d resets, %0d chain beats seen", RESETS, beats);
    $finish;
  end

endmodule
