// Reports a mixed egress beat where a load control of the output register changes inside its setup window.
module egress_window_check (
  input logic         clk,
  input logic         egress_reset_n,
  input logic         core_reset_egress_n,
  input logic         fifo_read,
  input logic         send_abort,
  input logic         abort_next,
  input logic [130:0] fifo_data
);

  timeunit 1ps;
  timeprecision 1ps;

  import ibanda_scoreboard_pkg::*;

  localparam int EGRESS_RESET = 135;
  localparam int CORE_RESET = 134;
  localparam int ABORT_NEXT = 133;
  localparam int SEND_ABORT = 132;
  localparam int FIFO_READ = 131;

  // SETTLED VALUES
  // One entry for each time step in which a watched signal moved, holding its values at the end of that
  // step, so that zero-delay glitches within a step do not count as changes.
  longint       step_time [$];
  logic [135:0] step_value [$];
  bit           clear_due;
  longint       clear_edge;

  initial begin
    clear_due = 0;
    clear_edge = 0;
  end

  always @(egress_reset_n, core_reset_egress_n, abort_next, send_abort, fifo_read, fifo_data) begin
    if (step_time.size() > 0 && step_time[step_time.size() - 1] == $time) begin
      step_value[step_value.size() - 1] = {egress_reset_n, core_reset_egress_n, abort_next, send_abort, fifo_read,
                                           fifo_data};
    end else begin
      step_time.push_back($time);
      step_value.push_back({egress_reset_n, core_reset_egress_n, abort_next, send_abort, fifo_read, fifo_data});
    end
  end

  function automatic string changed_names(logic [135:0] previous, logic [135:0] current);
    string names;
    names = "";
    if (previous[CORE_RESET] !== current[CORE_RESET])
      names = {names, " core_reset_egress_n"};
    if (previous[ABORT_NEXT] !== current[ABORT_NEXT])
      names = {names, " abort_next"};
    if (previous[SEND_ABORT] !== current[SEND_ABORT])
      names = {names, " send_abort"};
    if (previous[FIFO_READ] !== current[FIFO_READ])
      names = {names, " fifo_read"};
    if (previous[130:0] !== current[130:0])
      names = {names, " fifo_data"};
    return names;
  endfunction

  // EDGE CHECK
  // Changes in the time step of an edge follow it, since egress flops launch them. A change counts when it
  // comes less than LOAD_WINDOW_PS ahead of the edge.
  always @(posedge clk) begin
    longint       edge_time;
    int           last;
    int           first;
    logic [135:0] previous;
    logic [135:0] current;
    string        names;
    longint       lead;
    bit           loading;
    bit           reading;
    bit           in_reset;
    bit           falling;
    bit           controls_moved;
    bit           data_moved;

    edge_time = $time;
    window_edges++;

    // The beat that an egress reset left undefined must be cleared at this edge. Nothing is a beat while
    // shifting.
    if (clear_due && !shifting) begin
      clear_due = 0;
      last = step_time.size() - 1;
      while (last >= 0 && step_time[last] >= edge_time)
        last--;
      if (last >= 0 && step_value[last][EGRESS_RESET] !== 1'b0)
        miss($sformatf("mixed beat: loaded as the egress reset fell at the egress_clk edge at %0d ps, not cleared at %0d ps",
                       clear_edge, edge_time));
    end

    last = step_time.size() - 1;
    while (last >= 0 && step_time[last] >= edge_time)
      last--;
    first = last;
    while (first > 0 && step_time[first] > edge_time - longint'(LOAD_WINDOW_PS))
      first--;

    if (last > first && !shifting) begin
      previous = step_value[first];
      falling = previous[EGRESS_RESET] === 1'b1;
      loading = previous[FIFO_READ] === 1'b1 || previous[SEND_ABORT] === 1'b1;
      reading = previous[FIFO_READ] === 1'b1;
      in_reset = previous[EGRESS_RESET] !== 1'b1;
      controls_moved = 0;
      data_moved = 0;
      lead = 0;
      for (int i = first + 1; i <= last; i++) begin
        current = step_value[i];
        if (current[CORE_RESET:FIFO_READ] !== previous[CORE_RESET:FIFO_READ]) begin
          controls_moved = 1;
          lead = edge_time - step_time[i];
        end
        if (current[130:0] !== previous[130:0]) begin
          data_moved = 1;
          lead = edge_time - step_time[i];
        end
        loading |= current[FIFO_READ] === 1'b1 || current[SEND_ABORT] === 1'b1;
        reading |= current[FIFO_READ] === 1'b1;
        in_reset |= current[EGRESS_RESET] !== 1'b1;
        previous = current;
      end
      names = changed_names(step_value[first], step_value[last]);

      // An egress reset that falls inside the window leaves the beat undefined, but clears it at the next
      // edge, before it can be taken. One that was already asserted clears the register at this edge.
      if (in_reset && (controls_moved || data_moved)) begin
        window_resets++;
        if (falling) begin
          clear_due = 1;
          clear_edge = edge_time;
        end
      end else if (controls_moved || data_moved) begin
        window_controls += int'(controls_moved);
        window_data += int'(data_moved);
        if ((controls_moved && loading) || (data_moved && reading)) begin
          window_loads++;
          window_fault = $sformatf("%s changed %0d ps before the egress_clk edge at %0d ps, at which the output register loads",
                                   names == "" ? " a load control" : names, lead, edge_time);
          miss({"mixed beat:", window_fault});
        end
      end
    end

    // Entries older than the one in force at the window start are no longer needed
    for (int i = 0; i < first; i++)
      void'(step_time.pop_front());
    for (int i = 0; i < first; i++)
      void'(step_value.pop_front());
  end

endmodule

// Only the simulator's file list of the bench holds this file, because the sign-off copy of the bench may not
// reach inside the design
bind top_egress_out egress_window_check u_window_check (
  .clk                 (clk),
  .egress_reset_n      (egress_reset_n),
  .core_reset_egress_n (core_reset_egress_n),
  .fifo_read           (fifo_read),
  .send_abort          (send_abort),
  .abort_next          (abort_next),
  .fifo_data           (fifo_data)
);
