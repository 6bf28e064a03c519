// The top's own logic: chain receivers, dispatch, reorder buffers and the egress.
module top_logic (
  input  logic         core_clk,
  input  logic         egress_clk,
  input  logic         core_rst_n,
  input  logic         egress_rst_n,
  input  logic         scan_en,

  input  logic         cw_valid,
  input  logic [2:0]   cw_type,
  input  logic [2:0]   cw_dest,
  input  logic [8:0]   cw_addr,
  input  logic [44:0]  cw_data,
  input  logic         hd_valid,
  input  logic [2:0]   hd_type,
  input  logic [1:0]   hd_src,
  input  logic [127:0] hd_data,

  output logic         core_reset_n,
  output logic         grant_valid,
  output logic [1:0]   grant_slot,
  output logic [1:0]   grant_dec,
  output logic [7:0]   grant_seq,
  output logic         credit_return,

  output logic [127:0] eg_tdata,
  output logic         eg_tvalid,
  output logic         eg_tlast,
  output logic [1:0]   eg_tuser,
  input  logic         eg_tready
);

  // RESETS

  logic egress_reset_n;
  logic egress_rst_pin_n;
  logic core_reset_egress_n;
  logic core_settled;
  logic core_fifo_ready;
  logic core_fifo_clear;
  logic egress_fifo_ready;

  top_reset_ctrl u_reset (
    .core_clk            (core_clk),
    .egress_clk          (egress_clk),
    .core_rst_n          (core_rst_n),
    .egress_rst_n        (egress_rst_n),
    .scan_en             (scan_en),
    .core_reset_n        (core_reset_n),
    .egress_reset_n      (egress_reset_n),
    .core_reset_egress_n (core_reset_egress_n),
    .egress_rst_pin_n    (egress_rst_pin_n),
    .core_settled        (core_settled),
    .core_fifo_ready     (core_fifo_ready),
    .core_fifo_clear     (core_fifo_clear),
    .egress_fifo_ready   (egress_fifo_ready)
  );

  // CHAIN RECEIVERS

  logic         config_write;
  logic         config_read;
  logic         cond_response;
  logic         slot_ready;
  logic [8:0]   rx_addr;
  logic [44:0]  rx_cw_data;
  logic         result_data;
  logic         result_status;
  logic         dec_response;
  logic [1:0]   rx_src;
  logic [127:0] rx_hd_data;

  top_chain_rx u_chain_rx (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .cw_valid_in   (cw_valid),
    .cw_type_in    (cw_type),
    .cw_dest_in    (cw_dest),
    .cw_addr_in    (cw_addr),
    .cw_data_in    (cw_data),
    .hd_valid_in   (hd_valid),
    .hd_type_in    (hd_type),
    .hd_src_in     (hd_src),
    .hd_data_in    (hd_data),
    .config_write  (config_write),
    .config_read   (config_read),
    .cond_response (cond_response),
    .slot_ready    (slot_ready),
    .cw_addr       (rx_addr),
    .cw_data       (rx_cw_data),
    .result_data   (result_data),
    .result_status (result_status),
    .dec_response  (dec_response),
    .hd_src        (rx_src),
    .hd_data       (rx_hd_data)
  );

  logic [3:0] status_seen;
  logic [3:0] data_seen;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      status_seen[d] = result_status && (rx_src == 2'(d));
      data_seen[d]   = result_data && (rx_src == 2'(d));
    end
  end

  // DISPATCH

  logic [1:0]      grant_code;
  logic [3:0]      busy;
  logic [3:0][2:0] room;
  logic [3:0]      holding;

  top_dispatch u_dispatch (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .slot_ready      (slot_ready),
    .slot_in         (rx_cw_data[1:0]),
    .code_in         (rx_cw_data[3:2]),
    .status_seen     (status_seen),
    .room            (room),
    .grant_code      (grant_code),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .grant_dec       (grant_dec),
    .grant_seq       (grant_seq),
    .busy            (busy)
  );

  // SEQUENCE TABLE

  logic [6:0] send_index;
  logic [6:0] head_index;
  logic       head_done;
  logic [1:0] head_dec;
  logic [8:0] head_fields;
  logic       table_release;
  logic [6:0] table_release_index;

  top_seq_table u_seq_table (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .assign_valid    (grant_valid),
    .assign_index    (grant_seq[6:0]),
    .assign_dec      (grant_dec),
    .complete_valid  (result_status),
    .complete_index  (rx_hd_data[6:0]),
    .complete_fields (rx_hd_data[16:8]),
    .release_valid   (table_release),
    .release_index   (table_release_index),
    .read_index      (send_index),
    .head_index      (head_index),
    .head_done       (head_done),
    .head_dec        (head_dec),
    .head_fields     (head_fields)
  );

  // REORDER BUFFERS

  logic [6:0]        grant_need;
  logic [3:0]        read_request;
  logic              read_last;
  logic [3:0]        read_accept;
  logic [3:0][127:0] read_data;
  logic [3:0]        release_valid;
  logic [6:0]        release_need;
  logic              rewind;

  always_comb begin
    case (grant_code)
      2'd2:    grant_need = 7'd115;
      2'd1:    grant_need = 7'd42;
      default: grant_need = 7'd9;
    endcase
  end

  for (genvar d = 0; d < 4; d++) begin : g_reorder
    top_reorder u_reorder (
      .clk           (core_clk),
      .reset_n       (core_reset_n),
      .scan_en       (scan_en),
      .grant         (grant_valid && (grant_dec == 2'(d))),
      .grant_need    (grant_need),
      .write_valid   (data_seen[d]),
      .write_data    (rx_hd_data),
      .status_valid  (status_seen[d]),
      .read_request  (read_request[d]),
      .read_last     (read_last),
      .read_accept   (read_accept[d]),
      .read_data     (read_data[d]),
      .release_valid (release_valid[d]),
      .release_need  (release_need),
      .rewind        (rewind),
      .room          (room[d]),
      .holding       (holding[d])
    );
  end

  // RESPONSES AND REGISTERS

  logic        register_response;
  logic [44:0] register_response_data;
  logic        result_sent;
  logic        response_available;
  logic [44:0] response_head;
  logic        response_send;
  logic        response_release;

  top_registers u_registers (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .config_write   (config_write),
    .config_read    (config_read),
    .offset         (rx_addr),
    .write_data     (rx_cw_data[31:0]),
    .tag            (rx_cw_data[7:0]),
    .busy           (busy),
    .holding        (holding),
    .result_sent    (result_sent),
    .response_valid (register_response),
    .response_data  (register_response_data)
  );

  top_response_queue u_response_queue (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .push_a        (cond_response || register_response),
    .data_a        (cond_response ? rx_cw_data : register_response_data),
    .push_b        (dec_response),
    .data_b        (rx_hd_data[44:0]),
    .available     (response_available),
    .head_data     (response_head),
    .send          (response_send),
    .release_entry (response_release),
    .rewind        (rewind)
  );

  // PACKETIZER

  logic [4:0]   fifo_used;
  logic         fifo_write;
  logic [130:0] fifo_write_data;
  logic [5:0]   completed_gray;

  top_packetizer u_packetizer (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .settled             (core_settled),
    .fifo_ready          (core_fifo_ready),
    .fifo_used           (fifo_used),
    .fifo_write          (fifo_write),
    .fifo_data           (fifo_write_data),
    .send_index          (send_index),
    .head_index          (head_index),
    .head_done           (head_done),
    .head_dec            (head_dec),
    .head_fields         (head_fields),
    .table_release       (table_release),
    .table_release_index (table_release_index),
    .read_request        (read_request),
    .read_last           (read_last),
    .read_accept         (read_accept),
    .read_data           (read_data),
    .release_valid       (release_valid),
    .release_need        (release_need),
    .rewind              (rewind),
    .response_available  (response_available),
    .response_head       (response_head),
    .response_send       (response_send),
    .response_release    (response_release),
    .completed_gray      (completed_gray),
    .credit_return       (credit_return),
    .result_sent         (result_sent)
  );

  // EGRESS FIFO AND OUTPUT

  logic         fifo_available;
  logic         fifo_read;
  logic [130:0] fifo_read_data;

  top_egress_fifo u_egress_fifo (
    .core_clk          (core_clk),
    .core_fifo_ready   (core_fifo_ready),
    .core_fifo_clear   (core_fifo_clear),
    .scan_en           (scan_en),
    .write             (fifo_write),
    .write_data        (fifo_write_data),
    .used              (fifo_used),
    .egress_clk        (egress_clk),
    .egress_fifo_ready (egress_fifo_ready),
    .read              (fifo_read),
    .available         (fifo_available),
    .read_data         (fifo_read_data)
  );

  top_egress_out u_egress_out (
    .clk                 (egress_clk),
    .scan_en             (scan_en),
    .egress_reset_n      (egress_reset_n),
    .egress_rst_pin_n    (egress_rst_pin_n),
    .core_reset_egress_n (core_reset_egress_n),
    .fifo_available      (fifo_available),
    .fifo_data           (fifo_read_data),
    .fifo_read           (fifo_read),
    .eg_tdata            (eg_tdata),
    .eg_tvalid           (eg_tvalid),
    .eg_tlast            (eg_tlast),
    .eg_tuser            (eg_tuser),
    .eg_tready           (eg_tready),
    .completed_gray      (completed_gray)
  );

endmodule
