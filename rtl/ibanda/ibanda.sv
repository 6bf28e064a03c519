// Ibanda-LDPC block: conditioner, four decoders and the top's own logic.
module ibanda (
  input  logic         core_clk,
  input  logic         egress_clk,
  input  logic         core_rst_n,
  input  logic         egress_rst_n,

  input  logic [95:0]  in0_tdata,
  input  logic         in0_tvalid,
  input  logic         in0_tlast,
  input  logic         in0_tuser,
  output logic         in0_tready,
  input  logic [95:0]  in1_tdata,
  input  logic         in1_tvalid,
  input  logic         in1_tlast,
  output logic         in1_tready,

  output logic [127:0] eg_tdata,
  output logic         eg_tvalid,
  output logic         eg_tlast,
  output logic [1:0]   eg_tuser,
  input  logic         eg_tready,

  input  logic         scan_en,
  input  logic [62:0]  scan_in,
  output logic [62:0]  scan_out
);

  localparam int LANES = 60;
  localparam int CW_BITS = LANES * 8;

  // CODEWORD CHAIN

  logic               cw_valid [5];
  logic [2:0]         cw_type  [5];
  logic [2:0]         cw_dest  [5];
  logic [8:0]         cw_addr  [5];
  logic               cw_last  [5];
  logic [CW_BITS-1:0] cw_data  [5];

  // DECISION CHAIN

  logic         hd_valid [5];
  logic [2:0]   hd_type  [5];
  logic [1:0]   hd_src   [5];
  logic         hd_last  [5];
  logic [127:0] hd_data  [5];

  assign hd_valid[0] = 1'b0;
  assign hd_type[0]  = '0;
  assign hd_src[0]   = '0;
  assign hd_last[0]  = 1'b0;
  assign hd_data[0]  = '0;

  // GRANT AND CREDIT WIRES
  // Index 0 leaves the top logic at the east end, index 4 reaches the conditioner.

  logic       grant_valid   [5];
  logic [1:0] grant_slot    [5];
  logic [1:0] grant_dec     [5];
  logic [7:0] grant_seq     [5];
  logic       credit_return [5];
  logic       core_reset_n;

  // CONDITIONER
  // The conditioner's ready registers reset synchronously, so at the first core_clk edge after core_rst_n
  // falls they still read 1. The raw reset takes both ready pins low at once, so that no beat transfers
  // after the fall. What the conditioner's edge registers take before its own synchronizer asserts is
  // cleared by that reset.
  logic cond_in0_ready;
  logic cond_in1_ready;

  assign in0_tready = cond_in0_ready & core_rst_n;
  assign in1_tready = cond_in1_ready & core_rst_n;

  llr_cond u_cond (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:0]),
    .scan_out      (scan_out[9:0]),
    .in0_tdata     (in0_tdata),
    .in0_tvalid    (in0_tvalid),
    .in0_tlast     (in0_tlast),
    .in0_tuser     (in0_tuser),
    .in0_tready    (cond_in0_ready),
    .in1_tdata     (in1_tdata),
    .in1_tvalid    (in1_tvalid),
    .in1_tlast     (in1_tlast),
    .in1_tready    (cond_in1_ready),
    .cw_out_valid  (cw_valid[0]),
    .cw_out_type   (cw_type[0]),
    .cw_out_dest   (cw_dest[0]),
    .cw_out_addr   (cw_addr[0]),
    .cw_out_last   (cw_last[0]),
    .cw_out_data   (cw_data[0]),
    .grant_valid   (grant_valid[4]),
    .grant_slot    (grant_slot[4]),
    .grant_dec     (grant_dec[4]),
    .grant_seq     (grant_seq[4]),
    .credit_return (credit_return[4])
  );

  // DECODERS

  ldpc_dec u_dec0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[21:10]),
    .scan_out     (scan_out[21:10]),
    .dec_id       (2'd0),
    .cw_in_valid  (cw_valid[0]),
    .cw_in_type   (cw_type[0]),
    .cw_in_dest   (cw_dest[0]),
    .cw_in_addr   (cw_addr[0]),
    .cw_in_last   (cw_last[0]),
    .cw_in_data   (cw_data[0]),
    .cw_out_valid (cw_valid[1]),
    .cw_out_type  (cw_type[1]),
    .cw_out_dest  (cw_dest[1]),
    .cw_out_addr  (cw_addr[1]),
    .cw_out_last  (cw_last[1]),
    .cw_out_data  (cw_data[1]),
    .hd_in_valid  (hd_valid[0]),
    .hd_in_type   (hd_type[0]),
    .hd_in_src    (hd_src[0]),
    .hd_in_last   (hd_last[0]),
    .hd_in_data   (hd_data[0]),
    .hd_out_valid (hd_valid[1]),
    .hd_out_type  (hd_type[1]),
    .hd_out_src   (hd_src[1]),
    .hd_out_last  (hd_last[1]),
    .hd_out_data  (hd_data[1])
  );

  ldpc_dec u_dec1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[33:22]),
    .scan_out     (scan_out[33:22]),
    .dec_id       (2'd1),
    .cw_in_valid  (cw_valid[1]),
    .cw_in_type   (cw_type[1]),
    .cw_in_dest   (cw_dest[1]),
    .cw_in_addr   (cw_addr[1]),
    .cw_in_last   (cw_last[1]),
    .cw_in_data   (cw_data[1]),
    .cw_out_valid (cw_valid[2]),
    .cw_out_type  (cw_type[2]),
    .cw_out_dest  (cw_dest[2]),
    .cw_out_addr  (cw_addr[2]),
    .cw_out_last  (cw_last[2]),
    .cw_out_data  (cw_data[2]),
    .hd_in_valid  (hd_valid[1]),
    .hd_in_type   (hd_type[1]),
    .hd_in_src    (hd_src[1]),
    .hd_in_last   (hd_last[1]),
    .hd_in_data   (hd_data[1]),
    .hd_out_valid (hd_valid[2]),
    .hd_out_type  (hd_type[2]),
    .hd_out_src   (hd_src[2]),
    .hd_out_last  (hd_last[2]),
    .hd_out_data  (hd_data[2])
  );

  ldpc_dec u_dec2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[45:34]),
    .scan_out     (scan_out[45:34]),
    .dec_id       (2'd2),
    .cw_in_valid  (cw_valid[2]),
    .cw_in_type   (cw_type[2]),
    .cw_in_dest   (cw_dest[2]),
    .cw_in_addr   (cw_addr[2]),
    .cw_in_last   (cw_last[2]),
    .cw_in_data   (cw_data[2]),
    .cw_out_valid (cw_valid[3]),
    .cw_out_type  (cw_type[3]),
    .cw_out_dest  (cw_dest[3]),
    .cw_out_addr  (cw_addr[3]),
    .cw_out_last  (cw_last[3]),
    .cw_out_data  (cw_data[3]),
    .hd_in_valid  (hd_valid[2]),
    .hd_in_type   (hd_type[2]),
    .hd_in_src    (hd_src[2]),
    .hd_in_last   (hd_last[2]),
    .hd_in_data   (hd_data[2]),
    .hd_out_valid (hd_valid[3]),
    .hd_out_type  (hd_type[3]),
    .hd_out_src   (hd_src[3]),
    .hd_out_last  (hd_last[3]),
    .hd_out_data  (hd_data[3])
  );

  ldpc_dec u_dec3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[57:46]),
    .scan_out     (scan_out[57:46]),
    .dec_id       (2'd3),
    .cw_in_valid  (cw_valid[3]),
    .cw_in_type   (cw_type[3]),
    .cw_in_dest   (cw_dest[3]),
    .cw_in_addr   (cw_addr[3]),
    .cw_in_last   (cw_last[3]),
    .cw_in_data   (cw_data[3]),
    .cw_out_valid (cw_valid[4]),
    .cw_out_type  (cw_type[4]),
    .cw_out_dest  (cw_dest[4]),
    .cw_out_addr  (cw_addr[4]),
    .cw_out_last  (cw_last[4]),
    .cw_out_data  (cw_data[4]),
    .hd_in_valid  (hd_valid[3]),
    .hd_in_type   (hd_type[3]),
    .hd_in_src    (hd_src[3]),
    .hd_in_last   (hd_last[3]),
    .hd_in_data   (hd_data[3]),
    .hd_out_valid (hd_valid[4]),
    .hd_out_type  (hd_type[4]),
    .hd_out_src   (hd_src[4]),
    .hd_out_last  (hd_last[4]),
    .hd_out_data  (hd_data[4])
  );

  // TOP LOGIC

  top_logic u_logic (
    .core_clk      (core_clk),
    .egress_clk    (egress_clk),
    .core_rst_n    (core_rst_n),
    .egress_rst_n  (egress_rst_n),
    .scan_en       (scan_en),
    .cw_valid      (cw_valid[4]),
    .cw_type       (cw_type[4]),
    .cw_dest       (cw_dest[4]),
    .cw_addr       (cw_addr[4]),
    .cw_data       (cw_data[4][44:0]),
    .hd_valid      (hd_valid[4]),
    .hd_type       (hd_type[4]),
    .hd_src        (hd_src[4]),
    .hd_data       (hd_data[4]),
    .core_reset_n  (core_reset_n),
    .grant_valid   (grant_valid[0]),
    .grant_slot    (grant_slot[0]),
    .grant_dec     (grant_dec[0]),
    .grant_seq     (grant_seq[0]),
    .credit_return (credit_return[0]),
    .eg_tdata      (eg_tdata),
    .eg_tvalid     (eg_tvalid),
    .eg_tlast      (eg_tlast),
    .eg_tuser      (eg_tuser),
    .eg_tready     (eg_tready)
  );

  // CHANNEL PIPELINE
  // About 800 um from the east end to the conditioner, one stage every 250 um or so.

  logic [4:0] channel_reset_n;

  assign channel_reset_n[0] = core_reset_n;

  for (genvar i = 0; i < 4; i++) begin : g_channel
    channel_stage u_stage (
      .clk               (core_clk),
      .reset_n_in        (channel_reset_n[i]),
      .reset_n_out       (channel_reset_n[i+1]),
      .grant_valid_in    (grant_valid[i]),
      .grant_slot_in     (grant_slot[i]),
      .grant_dec_in      (grant_dec[i]),
      .grant_seq_in      (grant_seq[i]),
      .credit_return_in  (credit_return[i]),
      .grant_valid_out   (grant_valid[i+1]),
      .grant_slot_out    (grant_slot[i+1]),
      .grant_dec_out     (grant_dec[i+1]),
      .grant_seq_out     (grant_seq[i+1]),
      .credit_return_out (credit_return[i+1])
    );
  end

  // SCAN
  // The top's own chains are stitched after placement.

  assign scan_out[62:58] = '0;

endmodule
