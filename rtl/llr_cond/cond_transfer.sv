// Transfer engine: gathers each block column of a slot, folds it and sends its sub-blocks.
module cond_transfer
  import ldpc_code_pkg::*;
#(
  parameter int LANES = 60
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               grant_valid,
  input  logic [1:0]         grant_slot,
  input  logic [1:0]         grant_dec,
  input  logic [7:0]         grant_seq,

  output logic [1:0]         info_slot,
  input  logic [1:0]         info_code,
  input  logic               info_stream,
  input  logic               info_padded,
  input  logic [9:0]         info_words,

  output logic               read_valid,
  output logic [1:0]         read_slot,
  output logic [7:0]         read_addr,
  input  logic [511:0]       read_data,

  output logic               release_valid,
  output logic [1:0]         release_slot,

  output logic               beat_valid,
  output logic [2:0]         beat_type,
  output logic [2:0]         beat_dest,
  output logic [8:0]         beat_addr,
  output logic               beat_last,
  output logic [LANES*8-1:0] beat_data,
  input  logic               beat_accept
);

  // FOLD OF EACH CODE

  function automatic int fold_of(input int code);
    for (int f = 1; f <= CODE_Z[code]; f++) begin
      if (CODE_Z[code] % f == 0 && CODE_Z[code] / f <= LANES) begin
        return f;
      end
    end
    return CODE_Z[code];
  endfunction

  localparam int FOLD [NUM_CODES] = '{fold_of(0), fold_of(1), fold_of(2)};
  localparam int ACTIVE [NUM_CODES] = '{CODE_Z[0] / FOLD[0], CODE_Z[1] / FOLD[1], CODE_Z[2] / FOLD[2]};

  // GRANT QUEUE

  logic [11:0] grant_queue [4];
  logic [1:0]  grant_write;
  logic [1:0]  grant_read;
  logic [2:0]  grant_count;
  logic        grant_pop;
  logic [1:0]  head_slot;
  logic [1:0]  head_dec;
  logic [7:0]  head_seq;

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      grant_queue[grant_write] <= {grant_slot, grant_dec, grant_seq};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write <= '0;
      grant_read <= '0;
      grant_count <= '0;
    end else begin
      grant_write <= grant_write + {1'b0, grant_valid};
      grant_read <= grant_read + {1'b0, grant_pop};
      grant_count <= grant_count + {2'b0, grant_valid} - {2'b0, grant_pop};
    end
  end

  assign {head_slot, head_dec, head_seq} = grant_queue[grant_read];
  assign info_slot = head_slot;

  // SEQUENCE

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    GATHER,
    SEND
  } state_t;

  state_t      state;
  logic [1:0]  slot;
  logic [1:0]  dec;
  logic [7:0]  seq;
  logic [1:0]  code;
  logic        stream;
  logic        padded;
  logic [9:0]  words;
  logic [5:0]  column;
  logic [13:0] start;                         // first codeword bit of the column
  logic [13:2] start_group;
  logic [7:0]  row;
  logic [7:0]  first_row;
  logic [7:0]  last_row;
  logic [4:0]  sub;
  logic [8:0]  beat_count;
  logic        stage1;
  logic        stage2;
  logic        stage3;

  logic [8:0]  code_z;
  logic [5:0]  code_cols;
  logic [4:0]  code_fold;
  logic        column_end;
  logic        codeword_end;
  logic        gather_done;
  logic        next_column;
  logic [13:0] next_start;
  logic [13:0] next_end;

  always_comb begin
    case (code)
      2'd1: begin
        code_z = 9'(CODE_Z[1]);
        code_cols = 6'(CODE_COLS[1]);
        code_fold = 5'(FOLD[1]);
      end
      2'd2: begin
        code_z = 9'(CODE_Z[2]);
        code_cols = 6'(CODE_COLS[2]);
        code_fold = 5'(FOLD[2]);
      end
      default: begin
        code_z = 9'(CODE_Z[0]);
        code_cols = 6'(CODE_COLS[0]);
        code_fold = 5'(FOLD[0]);
      end
    endcase
  end

  // Every code's Z is a multiple of four, so a column starts on a group of four LLRs and the rotator
  // moves whole groups
  for (genvar c = 0; c < NUM_CODES; c++) begin : g_group_check
    if (CODE_Z[c] % 4 != 0) begin : g_fail
      $error("code %0d: Z = %0d is not a multiple of four", c, CODE_Z[c]);
    end
  end

  assign start = {start_group, 2'b00};
  assign grant_pop = (state == IDLE) & (grant_count != 3'd0);
  assign column_end = (sub == code_fold - 5'd1);
  assign codeword_end = column_end & (column == code_cols - 6'd1);
  assign gather_done = (row > last_row) & !stage1 & !stage2 & !stage3;
  assign next_column = (state == HEADER) & beat_accept | (state == SEND) & beat_accept & column_end & !codeword_end;
  assign next_start = (state == HEADER) ? 14'd0 : start + {5'b0, code_z};
  assign next_end = next_start + {5'b0, code_z} - 14'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= grant_pop ? HEADER : IDLE;
        HEADER:  state <= beat_accept ? GATHER : HEADER;
        GATHER:  state <= gather_done ? SEND : GATHER;
        default: state <= (beat_accept & codeword_end) ? IDLE : (beat_accept & column_end) ? GATHER : SEND;
      endcase
    end
  end

  // Codeword, column and row counters
  always_ff @(posedge clk) begin
    if (grant_pop) begin
      slot <= head_slot;
      dec <= head_dec;
      seq <= head_seq;
      code <= info_code;
      stream <= info_stream;
      padded <= info_padded;
      words <= info_words;
      beat_count <= '0;
    end

    if (next_column) begin
      column <= (state == HEADER) ? 6'd0 : column + 6'd1;
      start_group <= next_start[13:2];
      row <= next_start[13:6];
      first_row <= next_start[13:6];
      last_row <= next_end[13:6];
    end else if (state == GATHER && row <= last_row) begin
      row <= row + 8'd1;
    end

    if (next_column) begin
      sub <= '0;
    end else if (state == SEND && beat_accept) begin
      sub <= sub + 5'd1;
    end

    if (state == SEND && beat_accept) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= (state == SEND) & beat_accept & codeword_end;
    end
  end

  assign release_slot = slot;

  // COLUMN GATHER

  logic [3:0]   read_mask;
  logic [2:0]   read_rank;
  logic [2:0]   data_rank;
  logic [2:0]   write_rank;
  logic [511:0] row_data;
  logic [511:0] rotated;
  logic [7:0]   column_llr [MAX_Z];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      read_valid <= (state == GATHER) & (row <= last_row);
      stage2 <= read_valid;
      stage3 <= stage2;
    end
  end

  assign stage1 = read_valid;

  always_ff @(posedge clk) begin
    read_slot <= slot;
    read_addr <= row;
    read_rank <= 3'(row - first_row);
    for (int m = 0; m < 4; m++) begin
      read_mask[m] <= ({row, 2'(m)} < words);
    end
    data_rank <= read_rank;
    write_rank <= data_rank;
  end

  // Words past a padded codeword's end were never written and read as zero
  logic [3:0] data_mask;

  always_ff @(posedge clk) begin
    data_mask <= read_mask;
    for (int m = 0; m < 4; m++) begin
      row_data[128*m +: 128] <= data_mask[m] ? read_data[128*m +: 128] : 128'd0;
    end
  end

  assign rotated = 512'({row_data, row_data} >> (8 * start[5:0]));

  // Buffer writes from one or the next row
  genvar e;
  generate
    for (e = 0; e < MAX_Z; e++) begin : g_column
      localparam int CHUNK = e / 64;
      localparam int PLACE = e % 64;

      always_ff @(posedge clk) begin
        if (stage3 && (32'(write_rank) == CHUNK && PLACE + 32'(start[5:0]) < 64
                       || 32'(write_rank) == CHUNK + 1 && PLACE + 32'(start[5:0]) >= 64)) begin
          column_llr[e] <= rotated[8*PLACE +: 8];
        end
      end
    end
  endgenerate

  // BEATS

  logic [LANES*8-1:0] lanes;

  // Lane multiplexers
  always_comb begin
    lanes = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int c = 0; c < NUM_CODES; c++) begin
        if (code == 2'(c) && j < ACTIVE[c]) begin
          for (int f = 0; f < FOLD[c]; f++) begin
            if (sub == 5'(f)) begin
              lanes[8*j +: 8] = column_llr[FOLD[c]*j + f];
            end
          end
        end
      end
    end
  end

  // Beat fields
  assign beat_valid = (state == HEADER) | (state == SEND);
  assign beat_type = (state == HEADER) ? 3'd1 : 3'd0;
  assign beat_dest = {1'b0, dec};
  assign beat_addr = (state == HEADER) ? 9'd0 : beat_count;
  assign beat_last = (state == SEND) & codeword_end;
  assign beat_data = (state == HEADER) ? (LANES*8)'({seq, 4'b0, padded, stream, code}) : lanes;

endmodule
