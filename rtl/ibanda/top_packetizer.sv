// Egress packetizer: results in sequence order and responses into the egress FIFO.
module top_packetizer (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 settled,
  input  logic                 fifo_ready,

  input  logic [4:0]           fifo_used,
  output logic                 fifo_write,
  output logic [130:0]         fifo_data,          // user, last, data

  output logic [6:0]           send_index,
  input  logic [6:0]           head_index,
  input  logic                 head_done,
  input  logic [1:0]           head_dec,
  input  logic [8:0]           head_fields,
  output logic                 table_release,
  output logic [6:0]           table_release_index,

  output logic [3:0]           read_request,
  output logic                 read_last,
  input  logic [3:0]           read_accept,
  input  logic [3:0][127:0]    read_data,
  output logic [3:0]           release_valid,
  output logic [6:0]           release_need,
  output logic                 rewind,

  input  logic                 response_available,
  input  logic [44:0]          response_head,
  output logic                 response_send,
  output logic                 response_release,

  input  logic [5:0]           completed_gray,     // egress_clk
  output logic                 credit_return,
  output logic                 result_sent
);

  function automatic logic [6:0] result_words(input logic [1:0] code);
    case (code)
      2'd2:    return 7'd113;
      2'd1:    return 7'd40;
      default: return 7'd7;
    endcase
  endfunction

  // Information bits in the last word: 72 of short, 48 of medium, 64 of long
  function automatic logic [127:0] last_word_mask(input logic [1:0] code);
    case (code)
      2'd2:    return {64'd0, {64{1'b1}}};
      2'd1:    return {80'd0, {48{1'b1}}};
      default: return {56'd0, {72{1'b1}}};
    endcase
  endfunction

  logic       sending;
  logic [1:0] current_dec;
  logic [1:0] current_code;
  logic [6:0] words_left;
  logic [7:0] send_seq;
  logic [7:0] release_seq;
  logic       rewind_pending;
  logic       room_ok;
  logic       start_ok;
  logic       header_ready;
  logic       issue_response;
  logic       issue_header;
  logic       data_request;
  logic       data_accept;
  logic [1:0] header_code;

  // COMPLETED PACKETS

  logic [5:0] completed_sync;
  logic [5:0] completed;
  logic [5:0] confirmed;
  logic       confirm;

  bit_sync #(
    .WIDTH (6)
  ) u_completed_sync (
    .clk      (clk),
    .data_in  (completed_gray),
    .data_out (completed_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      completed <= '0;
    else begin
      for (int i = 0; i < 6; i++)
        completed[i] <= ^(completed_sync >> i);
    end
  end

  assign confirm = settled && (completed != confirmed);

  // PACKET LOG
  // One entry per packet written into the FIFO and not yet accepted on the egress.

  logic       log_response [32];
  logic [1:0] log_dec      [32];
  logic [1:0] log_code     [32];
  logic [5:0] log_write_ptr;
  logic [5:0] log_read_ptr;
  logic       log_full;
  logic       oldest_response;
  logic [1:0] oldest_dec;
  logic [1:0] oldest_code;
  logic       log_clk;
  logic       log_pointer_clk;

  assign log_full        = (6'(log_write_ptr - log_read_ptr) == 6'd32);
  assign oldest_response = log_response[log_read_ptr[4:0]];
  assign oldest_dec      = log_dec[log_read_ptr[4:0]];
  assign oldest_code     = log_code[log_read_ptr[4:0]];

  // Every gate of the packetizer also opens in reset, so that the registers
  // behind it still clear.
  clock_gate u_log_gate (
    .clk         (clk),
    .enable      (issue_response || issue_header || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 32; i++) begin
        log_response[i] <= 1'b0;
        log_dec[i]      <= '0;
        log_code[i]     <= '0;
      end
    end else begin
      log_response[log_write_ptr[4:0]] <= issue_response;
      log_dec[log_write_ptr[4:0]]      <= head_dec;
      log_code[log_write_ptr[4:0]]     <= header_code;
    end
  end

  clock_gate u_log_pointer_gate (
    .clk         (clk),
    .enable      (rewind || issue_response || issue_header || confirm || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (log_pointer_clk)
  );

  always_ff @(posedge log_pointer_clk) begin
    if (!reset_n) begin
      log_write_ptr <= '0;
      log_read_ptr  <= '0;
      confirmed     <= '0;
    end else begin
      if (rewind)
        log_write_ptr <= log_read_ptr;
      else if (issue_response || issue_header)
        log_write_ptr <= log_write_ptr + 6'd1;
      if (confirm) begin
        log_read_ptr <= log_read_ptr + 6'd1;
        confirmed    <= confirmed + 6'd1;
      end
    end
  end

  // RELEASE
  // Registered once after the log read, so a rewind also waits for this stage to empty.

  logic release_clk;

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      ((confirm && !oldest_response) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (!reset_n)
      release_seq <= '0;
    else
      release_seq <= release_seq + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid       <= '0;
      release_need        <= '0;
      response_release    <= 1'b0;
      table_release       <= 1'b0;
      table_release_index <= '0;
    end else begin
      for (int d = 0; d < 4; d++)
        release_valid[d] <= confirm && !oldest_response && (oldest_dec == 2'(d));
      release_need        <= result_words(oldest_code) + 7'd2;
      response_release    <= confirm && oldest_response;
      table_release       <= confirm && !oldest_response;
      table_release_index <= release_seq[6:0];
    end
  end

  assign credit_return = response_release;
  assign result_sent   = table_release;

  // ISSUE
  // A beat is issued only while the FIFO has room for it and for the three
  // beats that the used count may not yet show.

  assign room_ok      = (fifo_used <= 5'd12);
  assign start_ok     = fifo_ready && !rewind_pending && room_ok && !log_full && !sending;
  assign header_ready = head_done && (head_index == send_seq[6:0]);
  assign header_code  = (head_fields[1:0] == 2'd3) ? 2'd0 : head_fields[1:0];

  assign issue_response = start_ok && response_available;
  assign issue_header   = start_ok && !response_available && header_ready;
  assign response_send  = issue_response;
  assign send_index     = send_seq[6:0];

  assign data_request = fifo_ready && !rewind_pending && room_ok && sending;
  assign data_accept  = data_request && read_accept[current_dec];
  assign read_last    = (words_left == 7'd1);

  always_comb begin
    for (int d = 0; d < 4; d++)
      read_request[d] = data_request && (current_dec == 2'(d));
  end

  // A reset on either side leaves the rewind pending. It is taken once the
  // FIFO is usable again and every accepted packet has been released.
  assign rewind = fifo_ready && rewind_pending && (completed == confirmed)
                && !table_release && !response_release;

  logic send_clk;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (!fifo_ready || rewind || issue_header || data_accept || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!reset_n) begin
      rewind_pending <= 1'b1;
      sending        <= 1'b0;
      current_dec    <= '0;
      current_code   <= '0;
      words_left     <= '0;
      send_seq       <= '0;
    end else if (!fifo_ready) begin
      rewind_pending <= 1'b1;
      sending        <= 1'b0;
    end else if (rewind) begin
      rewind_pending <= 1'b0;
      send_seq       <= release_seq;
    end else if (issue_header) begin
      sending      <= 1'b1;
      current_dec  <= head_dec;
      current_code <= header_code;
      words_left   <= result_words(header_code);
      send_seq     <= send_seq + 8'd1;
    end else if (data_accept) begin
      words_left <= words_left - 7'd1;
      if (read_last)
        sending <= 1'b0;
    end
  end

  // BEAT PIPELINE
  // Stage 1 waits for the SRAM read, stage 2 is the FIFO write register.

  logic         stage1_valid;
  logic         stage1_from_buffer;
  logic         stage1_last;
  logic [1:0]   stage1_user;
  logic [1:0]   stage1_dec;
  logic [1:0]   stage1_code;
  logic [44:0]  stage1_payload;
  logic         stage1_clk;
  logic         stage2_valid;
  logic [130:0] stage2_beat;
  logic [127:0] buffer_word;
  logic         stage2_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid       <= 1'b0;
      stage1_from_buffer <= 1'b0;
      stage1_last        <= 1'b0;
      stage1_user        <= '0;
      stage1_dec         <= '0;
      stage1_code        <= '0;
    end else begin
      stage1_valid       <= fifo_ready && (issue_response || issue_header || data_accept);
      stage1_from_buffer <= data_accept;
      stage1_last        <= issue_response || (data_accept && read_last);
      stage1_user        <= issue_response ? 2'd1 : 2'd0;
      stage1_dec         <= current_dec;
      stage1_code        <= current_code;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_response || issue_header || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (!reset_n)
      stage1_payload <= '0;
    else if (issue_response)
      stage1_payload <= response_head;
    else
      stage1_payload <= {26'd0, head_dec, head_fields, send_seq};
  end

  assign buffer_word = read_data[stage1_dec]
                     & (stage1_last ? last_word_mask(stage1_code) : {128{1'b1}});

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid && fifo_ready;
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (!reset_n)
      stage2_beat <= '0;
    else if (stage1_from_buffer)
      stage2_beat <= {stage1_user, stage1_last, buffer_word};
    else
      stage2_beat <= {stage1_user, stage1_last, 83'd0, stage1_payload};
  end

  assign fifo_write = stage2_valid && fifo_ready;
  assign fifo_data  = stage2_beat;

  // CHECKS

  confirm_without_packet: assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    confirm |-> log_read_ptr != log_write_ptr);

endmodule
