// Grant stage: strict priority over configuration responses and the class heads.
module voq_grant_stage
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   response_valid,
  input  logic [31:0]            response_data,

  input  logic [7:0]             head_valid,
  input  logic [6:0]             head_destination [8],
  input  logic [LENGTH_BITS-1:0] head_length [8],
  output logic [7:0]             pop,

  output logic                   cmd_valid,
  output logic [31:0]            cmd_data
);

  // CLASS PICK
  logic [2:0] winner;
  logic       any_head;

  always_comb begin
    winner = '0;
    any_head = 1'b0;
    for (int engine = 0; engine < CLASSES; engine++) begin
      if (head_valid[engine]) begin
        winner = 3'(engine);
        any_head = 1'b1;
      end
    end
  end

  // A configuration response takes the slot, and the head waits a cycle.
  always_comb begin
    pop = '0;
    pop[winner] = any_head && !response_valid;
  end

  // COMMAND REGISTER
  logic [31:0] dequeue_command;

  assign dequeue_command = {1'b0, winner, 4'd0, head_length[winner], winner, head_destination[winner]};

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end else begin
      cmd_valid <= response_valid || any_head;
      if (response_valid) begin
        cmd_data <= response_data;
      end else if (any_head) begin
        cmd_data <= dequeue_command;
      end
    end
  end

endmodule
