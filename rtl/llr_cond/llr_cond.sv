// Conditioner partition: two demapper streams into codeword slots and onto the codeword chain.
module llr_cond #(
  parameter int LANES = 60
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic [9:0]         scan_in,
  output logic [9:0]         scan_out,
  input  logic [95:0]        in0_tdata,
  input  logic               in0_tvalid,
  input  logic               in0_tlast,
  input  logic               in0_tuser,
  output logic               in0_tready,
  input  logic [95:0]        in1_tdata,
  input  logic               in1_tvalid,
  input  logic               in1_tlast,
  output logic               in1_tready,
  output logic               cw_out_valid,
  output logic [2:0]         cw_out_type,
  output logic [2:0]         cw_out_dest,
  output logic [8:0]         cw_out_addr,
  output logic               cw_out_last,
  output logic [LANES*8-1:0] cw_out_data,
  input  logic               grant_valid,
  input  logic [1:0]         grant_slot,
  input  logic [1:0]         grant_dec,
  input  logic [7:0]         grant_seq,
  input  logic               credit_return
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESET AND SWEEP

  logic       rst_n;
  logic [8:0] sweep_count;
  logic       sweep_active;
  logic       sweep_clk;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (rst_n)
  );

  // Pilot history and map come up with any content, so both are cleared before the streams open. The
  // sweep's gate also opens in reset, so that the count still clears.
  clock_gate u_sweep_gate (
    .clk         (core_clk),
    .enable      (sweep_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweep_active = !sweep_count[8];

  // INGRESS

  logic        credit_wait;
  logic        head0_valid;
  logic [65:0] head0_data;
  logic        head0_pop;
  logic        head1_valid;
  logic [60:0] head1_data;
  logic        head1_pop;
  logic        accepted0;
  logic [65:0] accepted0_data;
  logic        accepted1;
  logic [60:0] accepted1_data;
  logic        port_admit;
  logic        credit_held;

  cond_ingress #(
    .WIDTH (66)
  ) u_ingress0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable        (!sweep_active & !credit_wait & port_admit),
    .in_valid      (in0_tvalid),
    .in_data       ({in0_tuser, in0_tlast, in0_tdata[63:0]}),
    .in_ready      (in0_tready),
    .head_valid    (head0_valid),
    .head_data     (head0_data),
    .head_pop      (head0_pop),
    .accepted      (accepted0),
    .accepted_data (accepted0_data)
  );

  cond_ingress #(
    .WIDTH (61)
  ) u_ingress1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (!sweep_active),
    .in_valid   (in1_tvalid),
    .in_data    ({in1_tlast, in1_tdata[59:0]}),
    .in_ready      (in1_tready),
    .head_valid    (head1_valid),
    .head_data     (head1_data),
    .head_pop      (head1_pop),
    .accepted      (accepted1),
    .accepted_data (accepted1_data)
  );

  // READ ADMISSION
  // Reads are counted where the port accepts them, so that at most 8 are taken before a credit returns.
  // A beat accepted in this cycle is seen only in the next, so ready falls while it could take the last
  // credit.
  logic [3:0] port_credits;
  logic [3:0] port_credits_next;
  logic       port_read;

  assign port_read = accepted0 & accepted0_data[65] & accepted0_data[48];
  assign port_credits_next = port_credits - {3'b0, port_read} + {3'b0, credit_held};
  assign port_admit = (port_credits_next > {3'b0, in0_tready});

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_credits <= 4'd8;
    end else begin
      port_credits <= port_credits_next;
    end
  end

  // STREAMS

  logic        config_valid;
  logic        config_ready;
  logic        config_busy;
  logic        table0_req;
  logic        table1_req;
  logic        table_map;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table0_grant;
  logic        table1_grant;
  logic [31:0] profile0_rdata;
  logic [31:0] map0_rdata;
  logic [31:0] profile1_rdata;
  logic [31:0] map1_rdata;
  logic [4:0]  ref_exp0;
  logic [4:0]  ref_exp1;

  logic        item0_valid;
  logic [31:0] item0_llr;
  logic [2:0]  item0_count;
  logic [1:0]  item0_code;
  logic        item0_last;
  logic        item0_pop;
  logic        item1_valid;
  logic [31:0] item1_llr;
  logic [2:0]  item1_count;
  logic [1:0]  item1_code;
  logic        item1_last;
  logic        item1_pop;

  cond_stream #(
    .CONFIG_BEATS (1'b1)
  ) u_stream0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_count[7:0]),
    .ref_exp       (ref_exp0),
    .head_valid    (head0_valid),
    .head_data     (head0_data),
    .head_pop      (head0_pop),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .config_busy   (config_busy),
    .table_req     (table0_req),
    .table_map     (table_map),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_grant   (table0_grant),
    .profile_rdata (profile0_rdata),
    .map_rdata     (map0_rdata),
    .item_valid    (item0_valid),
    .item_llr      (item0_llr),
    .item_count    (item0_count),
    .item_code     (item0_code),
    .item_last     (item0_last),
    .item_pop      (item0_pop)
  );

  logic unused_config_valid;

  cond_stream #(
    .CONFIG_BEATS (1'b0)
  ) u_stream1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_count[7:0]),
    .ref_exp       (ref_exp1),
    .head_valid    (head1_valid),
    .head_data     ({1'b0, head1_data[60], 4'b0, head1_data[59:0]}),
    .head_pop      (head1_pop),
    .config_valid  (unused_config_valid),
    .config_ready  (1'b0),
    .config_busy   (1'b0),
    .table_req     (table1_req),
    .table_map     (table_map),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_grant   (table1_grant),
    .profile_rdata (profile1_rdata),
    .map_rdata     (map1_rdata),
    .item_valid    (item1_valid),
    .item_llr      (item1_llr),
    .item_count    (item1_count),
    .item_code     (item1_code),
    .item_last     (item1_last),
    .item_pop      (item1_pop)
  );

  // PACKERS

  logic         want0;
  logic         ok0;
  logic [1:0]   alloc0;
  logic         write0_valid;
  logic [1:0]   write0_slot;
  logic [1:0]   write0_macro;
  logic [7:0]   write0_addr;
  logic [127:0] write0_data;
  logic         done0_valid;
  logic [1:0]   done0_slot;
  logic [1:0]   done0_code;
  logic         done0_padded;
  logic [9:0]   done0_words;

  logic         want1;
  logic         ok1;
  logic [1:0]   alloc1;
  logic         write1_valid;
  logic [1:0]   write1_slot;
  logic [1:0]   write1_macro;
  logic [7:0]   write1_addr;
  logic [127:0] write1_data;
  logic         done1_valid;
  logic [1:0]   done1_slot;
  logic [1:0]   done1_code;
  logic         done1_padded;
  logic [9:0]   done1_words;

  cond_packer u_packer0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .item_valid  (item0_valid),
    .item_llr    (item0_llr),
    .item_count  (item0_count),
    .item_code   (item0_code),
    .item_last   (item0_last),
    .item_pop    (item0_pop),
    .alloc_want  (want0),
    .alloc_ok    (ok0),
    .alloc_slot  (alloc0),
    .write_valid (write0_valid),
    .write_slot  (write0_slot),
    .write_macro (write0_macro),
    .write_addr  (write0_addr),
    .write_data  (write0_data),
    .done_valid  (done0_valid),
    .done_slot   (done0_slot),
    .done_code   (done0_code),
    .done_padded (done0_padded),
    .done_words  (done0_words)
  );

  cond_packer u_packer1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .item_valid  (item1_valid),
    .item_llr    (item1_llr),
    .item_count  (item1_count),
    .item_code   (item1_code),
    .item_last   (item1_last),
    .item_pop    (item1_pop),
    .alloc_want  (want1),
    .alloc_ok    (ok1),
    .alloc_slot  (alloc1),
    .write_valid (write1_valid),
    .write_slot  (write1_slot),
    .write_macro (write1_macro),
    .write_addr  (write1_addr),
    .write_data  (write1_data),
    .done_valid  (done1_valid),
    .done_slot   (done1_slot),
    .done_code   (done1_code),
    .done_padded (done1_padded),
    .done_words  (done1_words)
  );

  // SLOTS

  logic         notice_valid;
  logic [5:0]   notice_data;
  logic         notice_pop;
  logic [1:0]   info_slot;
  logic [1:0]   info_code;
  logic         info_stream;
  logic         info_padded;
  logic [9:0]   info_words;
  logic         read_valid;
  logic [1:0]   read_slot;
  logic [7:0]   read_addr;
  logic [511:0] read_data;
  logic         release_valid;
  logic [1:0]   release_slot;

  cond_slots u_slots (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .want0         (want0),
    .want1         (want1),
    .ok0           (ok0),
    .ok1           (ok1),
    .slot0         (alloc0),
    .slot1         (alloc1),
    .write0_valid  (write0_valid),
    .write0_slot   (write0_slot),
    .write0_macro  (write0_macro),
    .write0_addr   (write0_addr),
    .write0_data   (write0_data),
    .write1_valid  (write1_valid),
    .write1_slot   (write1_slot),
    .write1_macro  (write1_macro),
    .write1_addr   (write1_addr),
    .write1_data   (write1_data),
    .done0_valid   (done0_valid),
    .done0_slot    (done0_slot),
    .done0_code    (done0_code),
    .done0_padded  (done0_padded),
    .done0_words   (done0_words),
    .done1_valid   (done1_valid),
    .done1_slot    (done1_slot),
    .done1_code    (done1_code),
    .done1_padded  (done1_padded),
    .done1_words   (done1_words),
    .notice_valid  (notice_valid),
    .notice_data   (notice_data),
    .notice_pop    (notice_pop),
    .info_slot     (info_slot),
    .info_code     (info_code),
    .info_stream   (info_stream),
    .info_padded   (info_padded),
    .info_words    (info_words),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // TRANSFER

  logic               grant_held;
  logic [1:0]         grant_slot_held;
  logic [1:0]         grant_dec_held;
  logic [7:0]         grant_seq_held;
  logic               transfer_valid;
  logic [2:0]         transfer_type;
  logic [2:0]         transfer_dest;
  logic [8:0]         transfer_addr;
  logic               transfer_last;
  logic [LANES*8-1:0] transfer_data;
  logic               transfer_accept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
      credit_held <= 1'b0;
    end else begin
      grant_held <= grant_valid;
      credit_held <= credit_return;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_slot_held <= grant_slot;
    grant_dec_held <= grant_dec;
    grant_seq_held <= grant_seq;
  end

  cond_transfer #(
    .LANES (LANES)
  ) u_transfer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .grant_valid   (grant_held),
    .grant_slot    (grant_slot_held),
    .grant_dec     (grant_dec_held),
    .grant_seq     (grant_seq_held),
    .info_slot     (info_slot),
    .info_code     (info_code),
    .info_stream   (info_stream),
    .info_padded   (info_padded),
    .info_words    (info_words),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .beat_valid    (transfer_valid),
    .beat_type     (transfer_type),
    .beat_dest     (transfer_dest),
    .beat_addr     (transfer_addr),
    .beat_last     (transfer_last),
    .beat_data     (transfer_data),
    .beat_accept   (transfer_accept)
  );

  // CONFIGURATION

  logic        forward_valid;
  logic        forward_read;
  logic [2:0]  forward_dest;
  logic [8:0]  forward_addr;
  logic [31:0] forward_data;
  logic        forward_accept;
  logic        response_valid;
  logic [44:0] response_data;
  logic        response_accept;

  cond_config u_config (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (config_valid),
    .beat_data       (head0_data[63:0]),
    .ready           (config_ready),
    .busy            (config_busy),
    .credit_wait     (credit_wait),
    .table0_req      (table0_req),
    .table1_req      (table1_req),
    .table_map       (table_map),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table0_grant    (table0_grant),
    .table1_grant    (table1_grant),
    .profile0_rdata  (profile0_rdata),
    .map0_rdata      (map0_rdata),
    .profile1_rdata  (profile1_rdata),
    .map1_rdata      (map1_rdata),
    .ref_exp0        (ref_exp0),
    .ref_exp1        (ref_exp1),
    .done0           (done0_valid),
    .done1           (done1_valid),
    .credit_return   (credit_held),
    .forward_valid   (forward_valid),
    .forward_read    (forward_read),
    .forward_dest    (forward_dest),
    .forward_addr    (forward_addr),
    .forward_data    (forward_data),
    .forward_accept  (forward_accept),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_accept (response_accept)
  );

  // CHAIN OUTPUT
  // Fixed priority: slot-ready notices, responses, forwarded configuration, then the transfer engine,
  // which alone can wait without holding up a stream for long.

  logic               chain_valid;
  logic [2:0]         chain_type;
  logic [2:0]         chain_dest;
  logic [8:0]         chain_addr;
  logic               chain_last;
  logic [LANES*8-1:0] chain_data;

  assign notice_pop = notice_valid;
  assign response_accept = response_valid & !notice_valid;
  assign forward_accept = forward_valid & !notice_valid & !response_valid;
  assign transfer_accept = transfer_valid & !notice_valid & !response_valid & !forward_valid;

  // The chain register has no reset of its own. The synchronized reset is low for at least two edges,
  // every source is idle from the first of them, so this register holds an idle cycle from the second,
  // and the output register, which does reset, covers the first.
  always_ff @(posedge core_clk) begin
    if (notice_valid) begin
      chain_valid <= 1'b1;
      chain_type <= 3'd5;
      chain_dest <= 3'd4;
      chain_addr <= '0;
      chain_last <= 1'b0;
      chain_data <= (LANES*8)'(notice_data);
    end else if (response_valid) begin
      chain_valid <= 1'b1;
      chain_type <= 3'd4;
      chain_dest <= 3'd4;
      chain_addr <= '0;
      chain_last <= 1'b0;
      chain_data <= (LANES*8)'(response_data);
    end else if (forward_valid) begin
      chain_valid <= 1'b1;
      chain_type <= {2'b01, forward_read};
      chain_dest <= forward_dest;
      chain_addr <= forward_addr;
      chain_last <= 1'b0;
      chain_data <= (LANES*8)'(forward_data);
    end else begin
      chain_valid <= transfer_valid;
      chain_type <= transfer_valid ? transfer_type : 3'd0;
      chain_dest <= transfer_valid ? transfer_dest : 3'd0;
      chain_addr <= transfer_valid ? transfer_addr : 9'd0;
      chain_last <= transfer_last;
      chain_data <= transfer_valid ? transfer_data : '0;
    end
  end

  // OUTPUT REGISTER
  // A copy of the chain register that the layout keeps beside the cw_out_* pins, so that the wire from
  // the transfer engine gets a whole cycle. Its clock stops while both registers hold an idle cycle,
  // whose fields are all 0, and opens in reset.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (chain_valid || cw_out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cw_out_valid <= 1'b0;
      cw_out_type <= '0;
      cw_out_dest <= '0;
      cw_out_addr <= '0;
      cw_out_last <= 1'b0;
      cw_out_data <= '0;
    end else begin
      cw_out_valid <= chain_valid;
      cw_out_type <= chain_type;
      cw_out_dest <= chain_dest;
      cw_out_addr <= chain_addr;
      cw_out_last <= chain_last;
      cw_out_data <= chain_data;
    end
  end

endmodule
