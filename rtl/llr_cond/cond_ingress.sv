// Ingress register and skid buffer of one demapper stream.
module cond_ingress #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             accepted,        // a beat taken at the port in the cycle before
  output logic [WIDTH-1:0] accepted_data
);

  localparam int DEPTH = 4;

  logic             edge_valid;
  logic             edge_ready;              // in_ready in the cycle of the transfer
  logic [WIDTH-1:0] edge_data;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic             push;
  logic             pop;
  logic [2:0]       count_next;

  // EDGE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_ready <= 1'b0;
    end else begin
      edge_valid <= in_valid;
      edge_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= in_data;
  end

  // SKID BUFFER

  assign push = edge_valid & edge_ready;
  assign accepted = push;
  assign accepted_data = edge_data;
  assign pop = head_pop & head_valid;
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= edge_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push};
      read_ptr <= read_ptr + {1'b0, pop};
      count <= count_next;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data = entry[read_ptr];

  // READY
  // A beat may already sit in the edge register and another be on the wires when in_ready falls, so
  // two entries are kept free while it is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & (count_next + {2'b0, in_ready} < 3'(DEPTH));
    end
  end

endmodule
