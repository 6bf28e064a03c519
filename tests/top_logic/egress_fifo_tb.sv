module egress_fifo_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF   = 370;
  localparam int EGRESS_HALF = 625;
  localparam int WATCHDOG_PS = 200_000_000;
  localparam int RESETS      = 60;

  logic core_clk     = 1'b0;
  logic egress_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic egress_rst_n = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #EGRESS_HALF egress_clk = ~egress_clk;

  // DUT

  logic         core_reset_n;
  logic         egress_reset_n;
  logic         core_reset_egress_n;
  logic         core_settled;
  logic         core_fifo_ready;
  logic         core_fifo_clear;
  logic         egress_fifo_ready;
  logic         egress_rst_pin_n;
  logic         write;
  logic [130:0] write_data;
  logic [4:0]   used;
  logic         read;
  logic         available;
  logic [130:0] read_data;
  logic [127:0] eg_tdata;
  logic         eg_tvalid;
  logic         eg_tlast;
  logic [1:0]   eg_tuser;
  logic         eg_tready;
  logic [5:0]   completed_gray;

  top_reset_ctrl u_reset (
    .core_clk            (core_clk),
    .egress_clk          (egress_clk),
    .core_rst_n          (core_rst_n),
    .egress_rst_n        (egress_rst_n),
    .scan_en             (1'b0),
    .core_reset_n        (core_reset_n),
    .egress_reset_n      (egress_reset_n),
    .core_reset_egress_n (core_reset_egress_n),
    .egress_rst_pin_n    (egress_rst_pin_n),
    .core_settled        (core_settled),
    .core_fifo_ready     (core_fifo_ready),
    .core_fifo_clear     (core_fifo_clear),
    .egress_fifo_ready   (egress_fifo_ready)
  );

  top_egress_fifo u_fifo (
    .core_clk          (core_clk),
    .core_fifo_ready   (core_fifo_ready),
    .core_fifo_clear   (core_fifo_clear),
    .scan_en           (1'b0),
    .write             (write),
    .write_data        (write_data),
    .used              (used),
    .egress_clk        (egress_clk),
    .egress_fifo_ready (egress_fifo_ready),
    .read              (read),
    .available         (available),
    .read_data         (read_data)
  );

  top_egress_out u_out (
    .clk                 (egress_clk),
    .scan_en             (1'b0),
    .egress_reset_n      (egress_reset_n),
    .egress_rst_pin_n    (egress_rst_pin_n),
    .core_reset_egress_n (core_reset_egress_n),
    .fifo_available      (available),
    .fifo_data           (read_data),
    .fifo_read           (read),
    .eg_tdata            (eg_tdata),
    .eg_tvalid           (eg_tvalid),
    .eg_tlast            (eg_tlast),
    .eg_tuser            (eg_tuser),
    .eg_tready           (eg_tready),
    .completed_gray      (completed_gray)
  );

  int   misses;
  int   ready_percent;

  task automatic miss(input string text);
    misses++;
    $display("MISS %0t: %s", $time, text);
  endtask

  // WRITER
  // Every reset that closes the FIFO starts a new run, numbered from 0.
  // A beat carries its run and number, and every third beat ends a packet.

  int   write_run;
  int   write_number;
  logic was_ready;

  always @(posedge core_clk) begin
    if (!core_fifo_ready) begin
      if (was_ready) begin
        write_run++;
        write_number = 0;
      end
      write <= 1'b0;
    end else if (used <= 5'd13 && $urandom_range(0, 99) < 80) begin
      write      <= 1'b1;
      write_data <= {2'd0, 1'(write_number % 3 == 2), 64'd0, 32'(write_run), 32'(write_number)};
      write_number++;
    end else
      write <= 1'b0;
    was_ready = core_fifo_ready;
  end

  // READER

  int   read_run;
  int   read_number;
  logic open_packet;
  logic core_cut;
  int   beats;
  int   aborts;
  logic offered;
  logic [130:0] offered_beat;

  always @(posedge egress_clk)
    eg_tready <= ($urandom_range(0, 99) < ready_percent);

  // A pulse can fall between two clock edges, so the reader follows the reset pins
  logic egress_pulse;
  int   cut_run;

  always @(negedge core_rst_n) begin
    core_cut = 1'b1;
    cut_run  = write_run;
  end

  always @(negedge egress_rst_n)
    egress_pulse = 1'b1;

  always @(posedge egress_clk) begin
    if (!egress_rst_n || egress_pulse) begin
      open_packet  = 1'b0;
      offered     <= 1'b0;
      egress_pulse = 1'b0;
    end else begin
      if ($isunknown(eg_tvalid) || (eg_tvalid && $isunknown({eg_tuser, eg_tlast, eg_tdata})))
        miss("unknown value on eg_*");
      if (offered && !(eg_tvalid === 1'b1 && {eg_tuser, eg_tlast, eg_tdata} === offered_beat))
        miss("beat withdrawn or changed before it was accepted");
      if (eg_tvalid && eg_tready) begin
        if (eg_tuser == 2'd3) begin
          if (!core_cut || !open_packet)
            miss("abort beat without a packet cut by a core reset");
          if (!eg_tlast || eg_tdata != '0)
            miss("malformed abort beat");
          aborts++;
          core_cut = 1'b0;
          open_packet = 1'b0;
        end else begin
          int run;
          int number;
          run    = int'(eg_tdata[63:32]);
          number = int'(eg_tdata[31:0]);
          if (run < read_run)
            miss($sformatf("beat of run %0d after run %0d", run, read_run));
          else if (run > read_run && number != 0)
            miss($sformatf("run %0d starts at beat %0d", run, number));
          else if (run == read_run && number != read_number)
            miss($sformatf("run %0d beat %0d, expected %0d", run, number, read_number));
          if (eg_tlast != (number % 3 == 2))
            miss("tlast moved");
          if (core_cut && open_packet && run > cut_run)
            miss("new run inside a packet cut by a core reset");
          if (run > cut_run)
            core_cut = 1'b0;
          read_run    = run;
          read_number = number + 1;
          open_packet = !eg_tlast;
          beats++;
        end
      end
      offered      <= eg_tvalid && !eg_tready;
      offered_beat <= {eg_tuser, eg_tlast, eg_tdata};
    end
  end

  // RESETS

  task automatic pulse(input bit core, input bit egress, input int width_ps);
    if (core)
      core_rst_n = 1'b0;
    if (egress)
      egress_rst_n = 1'b0;
    #(width_ps);
    core_rst_n   = 1'b1;
    egress_rst_n = 1'b1;
  endtask

  initial begin
    int kind;
    int beats_before;
    misses        = 0;
    write_run     = 0;
    write_number  = 0;
    was_ready     = 1'b0;
    read_run      = 0;
    read_number   = 0;
    open_packet   = 1'b0;
    core_cut      = 1'b0;
    egress_pulse  = 1'b0;
    cut_run       = 0;
    beats         = 0;
    aborts        = 0;
    offered       = 1'b0;
    ready_percent = 70;
    write         = 1'b0;
    write_data    = '0;
    eg_tready     = 1'b0;
    #20000;
    core_rst_n   = 1'b1;
    egress_rst_n = 1'b1;

    // Resets of either side, both, and overlapping, at any phase of either clock
    for (int i = 0; i < RESETS; i++) begin
      #($urandom_range(5000, 60000));
      kind = $urandom_range(0, 3);
      ready_percent = ($urandom_range(0, 3) == 0) ? 0 : 70;
      case (kind)
        0: pulse(1'b1, 1'b0, $urandom_range(100, 20000));
        1: pulse(1'b0, 1'b1, $urandom_range(100, 20000));
        2: pulse(1'b1, 1'b1, $urandom_range(100, 20000));
        default: begin
          egress_rst_n = 1'b0;
          #($urandom_range(100, 5000));
          core_rst_n = 1'b0;
          #($urandom_range(100, 5000));
          egress_rst_n = 1'b1;
          #($urandom_range(100, 5000));
          core_rst_n = 1'b1;
        end
      endcase
      #($urandom_range(0, 20000));
      ready_percent = 70;
    end

    // Nothing written after the last reset may be lost
    #100000;
    beats_before = beats;
    ready_percent = 100;
    #50000;
    if (beats == beats_before)
      miss("the FIFO stopped after the last reset");
    if (read_run != write_run)
      miss($sformatf("last run read %0d, written %0d", read_run, write_run));

    $display("EVENTS %0d beats, %0d abort beats, %0d runs", beats, aborts, write_run);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses", misses);
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
