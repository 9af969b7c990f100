// Visit lane: V0 arbiter, V1 deficit round-robin and V2 write-back.
module voq_visit_lane
  import voq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // V0 REQUESTS
  input  logic [7:0]              visit_request,
  input  logic [1:0]              visit_word [8],
  input  logic [4:0]              visit_bit [8],
  input  logic [7:0]              visit_first,
  input  logic [7:0]              visit_alone,
  input  logic [7:0]              visit_parity,
  input  logic [7:0]              visit_early,
  output logic [7:0]              visit_won,
  input  logic                    config_visit,
  input  logic [VOQ_BITS-1:0]     config_voq,

  // BANK READ
  output logic                    read_valid,
  output logic [VOQ_BITS-1:0]     read_voq,
  input  logic [DEFICIT_BITS-1:0] read_deficit,
  input  logic                    read_head_valid,
  input  logic [LENGTH_BITS-1:0]  read_head_length,

  // V1 LOOKUPS
  input  logic [VOQS-1:0]         fresh,
  input  logic [VOQS-1:0]         prepaid,
  output logic [6:0]              quantum_destination,
  input  logic [QUANTUM_BITS-1:0] quantum,
  output logic                    visit_clear,
  output logic [VOQ_BITS-1:0]     visit_voq,
  output logic                    prepaid_clear,

  // WITHDRAWAL
  input  logic                    withdraw_valid,
  input  logic                    withdraw_word,
  input  logic [VOQ_BITS-1:0]     withdraw_voq,

  // LOOKAHEAD PUSH
  output logic [7:0]              push_valid,
  output logic [6:0]              push_destination,
  output logic [LENGTH_BITS-1:0]  push_length,

  // V2
  output logic                    writeback_valid,
  output logic [VOQ_BITS-1:0]     writeback_voq,
  output logic [DEFICIT_BITS-1:0] writeback_deficit,
  output logic                    result_clear,
  output logic [VOQ_BITS-1:0]     result_voq,
  output logic                    outcome_valid,
  output logic                    outcome_parity,
  output logic                    outcome_early,
  output logic                    outcome_finished
);

  // V0 ARBITER
  // A configuration read takes the lane first, then the classes by priority.
  logic [2:0] winner;
  logic       any_request;

  always_comb begin
    winner = '0;
    any_request = 1'b0;
    for (int engine = 0; engine < 8; engine++) begin
      if (visit_request[engine]) begin
        winner = 3'(engine);
        any_request = 1'b1;
      end
    end
  end

  always_comb begin
    visit_won = '0;
    visit_won[winner] = any_request && !config_visit;
  end

  assign read_valid = config_visit || any_request;
  assign read_voq = config_visit ? config_voq : {winner, visit_word[winner], visit_bit[winner]};

  // V1 REGISTER
  logic                v1_valid;
  logic                v1_config;
  logic [VOQ_BITS-1:0] v1_voq;
  logic                v1_first;
  logic                v1_alone;
  logic                v1_parity;
  logic                v1_early;
  logic                withdraw_last_valid;
  logic                withdraw_last_word;
  logic [VOQ_BITS-1:0] withdraw_last_voq;

  always_ff @(posedge clk) begin
    if (reset) begin
      v1_valid <= 1'b0;
      v1_config <= 1'b0;
      v1_voq <= '0;
      v1_first <= 1'b0;
      v1_alone <= 1'b0;
      v1_parity <= 1'b0;
      v1_early <= 1'b0;
      withdraw_last_valid <= 1'b0;
      withdraw_last_word <= 1'b0;
      withdraw_last_voq <= '0;
    end else begin
      v1_valid <= read_valid;
      v1_config <= config_visit;
      v1_voq <= read_voq;
      v1_first <= visit_first[winner];
      v1_alone <= visit_alone[winner];
      v1_parity <= visit_parity[winner];
      v1_early <= visit_early[winner];
      withdraw_last_valid <= withdraw_valid;
      withdraw_last_word <= withdraw_word;
      withdraw_last_voq <= withdraw_voq;
    end
  end

  // V1 WITHDRAWAL
  // The engine drops its own entries, and the visit lane drops the visits
  // that the engine chose before the withdrawal reached its slot.
  logic visit;
  logic dropped;
  logic match_now;
  logic match_last;

  assign visit = v1_valid && !v1_config;
  assign match_now = withdraw_valid && v1_voq[9:5] == withdraw_voq[9:5]
                  && (withdraw_word || v1_voq[4:0] == withdraw_voq[4:0]);
  assign match_last = withdraw_last_valid && v1_voq[9:5] == withdraw_last_voq[9:5]
                   && (withdraw_last_word || v1_voq[4:0] == withdraw_last_voq[4:0]);
  assign dropped = match_now || match_last;

  // V1 DEFICIT ROUND-ROBIN
  // Both sums are formed from the read deficit at once, so the send decision
  // and the subtraction do not follow each other. The quantum is added at
  // the start of a turn only. The fresh and prepaid bits are looked up by
  // VOQ number here, beside the bank read, which takes longer.
  localparam logic signed [17:0] DEFICIT_MAX = 18'sd32767;
  localparam logic signed [17:0] DEFICIT_MIN = -18'sd32768;

  logic                    visit_fresh_now;
  logic                    v1_prepaid;
  logic signed [17:0]      stored;
  logic signed [17:0]      base;
  logic [17:0]             addend;
  logic signed [17:0]      sum;
  logic signed [17:0]      sum_after_send;
  logic [DEFICIT_BITS-1:0] ceiling_after_send;
  logic                    over;
  logic                    positive;
  logic                    send;
  logic [DEFICIT_BITS-1:0] sum_limited;
  logic [DEFICIT_BITS-1:0] after_send;
  logic [DEFICIT_BITS-1:0] new_deficit;

  assign quantum_destination = v1_voq[6:0];
  assign visit_fresh_now = fresh[v1_voq];
  assign v1_prepaid = prepaid[v1_voq];
  assign stored = 18'(signed'(read_deficit));

  // A fresh visit drops a positive deficit and keeps a debt, unless its
  // class has nothing else to serve.
  always_comb begin
    if (!visit_fresh_now) begin
      base = stored;
    end else if (v1_alone || !read_deficit[DEFICIT_BITS-1]) begin
      base = 18'sd0;
    end else begin
      base = stored;
    end
  end

  assign addend = (visit_fresh_now || v1_first) ? 18'(quantum) << QUANTUM_SHIFT : 18'd0;
  assign sum = base + signed'(addend);
  assign sum_after_send = base + signed'(addend) - 18'(read_head_length);
  assign ceiling_after_send = 16'h7fff - 16'(read_head_length);

  assign over = sum > DEFICIT_MAX;
  assign positive = sum > 18'sd0;
  assign send = visit && !dropped && read_head_valid && (positive || v1_prepaid);
  assign sum_limited = over ? DEFICIT_MAX[15:0] : sum[15:0];

  // A zero-length packet takes the rest of the deficit, so that its send
  // ends the turn like any other.
  always_comb begin
    if (read_head_length == '0) begin
      after_send = '0;
    end else if (over) begin
      after_send = ceiling_after_send;
    end else if (sum_after_send < DEFICIT_MIN) begin
      after_send = DEFICIT_MIN[15:0];
    end else begin
      after_send = sum_after_send[15:0];
    end
  end

  // A prepaid packet was charged by the entry that a withdrawal removed.
  assign new_deficit = (send && !v1_prepaid) ? after_send : sum_limited;

  assign visit_clear = visit && !dropped;
  assign visit_voq = v1_voq;
  assign prepaid_clear = send && v1_prepaid;

  always_comb begin
    push_valid = '0;
    push_valid[v1_voq[9:7]] = send;
  end

  assign push_destination = v1_voq[6:0];
  assign push_length = read_head_length;

  // V2 REGISTER
  logic v2_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
      result_clear <= 1'b0;
      writeback_voq <= '0;
      writeback_deficit <= '0;
      v2_sent <= 1'b0;
      outcome_parity <= 1'b0;
      outcome_early <= 1'b0;
    end else begin
      writeback_valid <= visit && !dropped;
      result_clear <= visit && !send;
      writeback_voq <= v1_voq;
      writeback_deficit <= new_deficit;
      v2_sent <= send;
      outcome_parity <= v1_parity;
      outcome_early <= v1_early;
    end
  end

  assign result_voq = writeback_voq;

  // TURN OUTCOME
  // A send that leaves a positive deficit keeps the turn going.
  assign outcome_valid = writeback_valid;
  assign outcome_finished = !v2_sent || writeback_deficit[DEFICIT_BITS-1] || writeback_deficit == '0;

endmodule
