module voq_visit_checks
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_n_pin,

  // V0
  input  logic [7:0]             visit_won,
  input  logic [VOQ_BITS-1:0]    read_voq,

  // V1
  input  logic                   visit,
  input  logic                   dropped,
  input  logic                   send,
  input  logic [VOQ_BITS-1:0]    visit_voq,
  input  logic                   read_head_valid,
  input  logic [LENGTH_BITS-1:0] read_head_length,

  // VOQ MAPS
  input  logic [VOQS-1:0]        outstanding,
  input  logic [VOQS-1:0]        empty_pending,
  input  logic [VOQS-1:0]        fresh,

  // LANES
  input  logic                   event_accept,
  input  event_kind_t            event_kind,
  input  logic [VOQ_BITS-1:0]    event_voq,
  input  logic [LENGTH_BITS-1:0] event_length,
  input  logic                   return_accept,
  input  head_return_t           head_return,

  // ELIGIBILITY MACRO
  input  logic [63:0]            eligibility_memory [BANK_WORDS],
  input  logic                   eligibility_write,
  input  logic [4:0]             eligibility_word,
  input  logic [63:0]            eligibility_mask,
  input  logic [63:0]            eligibility_data,

  // LOOKAHEAD ENTRIES
  input  logic [7:0]             push_valid,
  input  logic [6:0]             push_destination,
  input  logic [7:0]             drop_valid,
  input  logic [1:0]             drop_word [8],
  input  logic [31:0]            drop_mask [8]
);

  logic active;

  assign active = reset_n_pin === 1'b1 && reset === 1'b0;

  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // COMMANDS OWED
  // Set by a send, kept through the lookahead entry and the command, and
  // cleared by the head return or by a withdrawal that drops the entry.
  logic [VOQS-1:0] owed;

  always_ff @(posedge clk) begin
    if (!active) begin
      owed <= '0;
    end else begin
      logic [VOQS-1:0] next;
      next = owed;
      for (int engine = 0; engine < CLASSES; engine++) begin
        if (drop_valid[engine]) begin
          next[128*engine + 32*drop_word[engine] +: 32] &= ~drop_mask[engine];
        end
      end
      if (return_accept) begin
        next[head_return.voq] = 1'b0;
      end
      for (int engine = 0; engine < CLASSES; engine++) begin
        if (push_valid[engine]) begin
          next[{3'(engine), push_destination}] = 1'b1;
        end
      end
      owed <= next;
    end
  end

  // HEAD FIELD MODEL
  // The last notified or returned head of every VOQ. An empty return for a
  // fresh VOQ leaves the notified head, and every other return writes it.
  // The banks are not reset, so a head counts as known only once written.
  logic [14:0]     head_model [VOQS];
  logic [VOQS-1:0] head_known = '0;

  always_ff @(posedge clk) begin
    if (active) begin
      if (return_accept) begin
        if (!head_return.empty) begin
          head_model[head_return.voq] <= {1'b1, head_return.length};
          head_known[head_return.voq] <= 1'b1;
        end else if (!fresh[head_return.voq]) begin
          head_model[head_return.voq] <= '0;
          head_known[head_return.voq] <= 1'b1;
        end
      end
      if (event_accept && event_kind == EV_NOTIFY) begin
        head_model[event_voq] <= {1'b1, event_length};
        head_known[event_voq] <= 1'b1;
      end
      if (event_accept && event_kind == EV_SWEEP) begin
        for (int field = 0; field < 16; field++) begin
          head_model[{event_voq[5:0], 4'(field)}] <= '0;
          head_known[{event_voq[5:0], 4'(field)}] <= 1'b1;
        end
      end
    end
  end

  // V0 RECORD
  logic                v1_taken;
  logic [VOQ_BITS-1:0] v1_voq;
  logic                v1_outstanding;
  logic                v1_owed;
  logic                v1_pending;
  logic                v1_backlogged;

  always_ff @(posedge clk) begin
    v1_taken <= active && |visit_won;
    v1_voq <= read_voq;
    v1_outstanding <= outstanding[read_voq];
    v1_owed <= owed[read_voq];
    v1_pending <= empty_pending[read_voq];
    v1_backlogged <= eligibility_memory[read_voq[9:5]][read_voq[4:0]];
  end

  // V1 CHECKS
  int visits = 0;
  int drops = 0;
  int sends = 0;
  int checks = 0;
  int failures = 0;

  function automatic string name(input logic [VOQ_BITS-1:0] voq);
    return $sformatf("voq %0d (class %0d, destination %0d)", voq, voq[9:7], voq[6:0]);
  endfunction

  task automatic check(input logic holds, input string what);
    checks++;
    if (holds !== 1'b1) begin
      failures++;
      $error("VISIT CHECK FAIL cycle %0d, %s: %s", cycle, name(visit_voq), what);
    end
  endtask

  logic [4:0]  word;
  logic [4:0]  bit_index;
  logic        backlogged;
  logic        credited;
  logic        backlogged_after;
  logic [63:0] written;

  assign word = visit_voq[9:5];
  assign bit_index = visit_voq[4:0];
  assign backlogged = eligibility_memory[word][bit_index];
  assign credited = eligibility_memory[word][32 + bit_index];
  assign written = (eligibility_memory[word] & ~eligibility_mask) | (eligibility_data & eligibility_mask);
  assign backlogged_after = (eligibility_write && eligibility_word == word) ? written[bit_index] : backlogged;

  always @(posedge clk) begin
    if (active) begin
      if (v1_taken) begin
        check(visit === 1'b1 && visit_voq === v1_voq, "V1 does not hold the visit that V0 chose");
      end

      if (visit) begin
        visits++;
        drops += int'(dropped);
        sends += int'(send);
        check(!send || read_head_valid, "sends on a head that is not valid");
      end

      if (visit && !dropped) begin
        check(!v1_outstanding, "outstanding in V0");
        check(!v1_owed, "a command or lookahead entry awaited its head return in V0");
        check(!v1_pending, "empty pending in V0");
        check(v1_backlogged, "not backlogged in the eligibility macro in V0");
        check(!owed[visit_voq], "a command or lookahead entry awaits its head return in V1");
        check(!empty_pending[visit_voq], "empty pending in V1");
        check(backlogged, "not backlogged in the eligibility macro in V1");
        check(backlogged_after, "backlogged bit cleared by the eligibility write in V1");
        check(credited, "not credited in the eligibility macro in V1, yet not dropped");
        check(head_known[visit_voq], "head field never written since power-up");
        check(read_head_valid, "head read in V1 is not valid");
        check({read_head_valid, read_head_length} == head_model[visit_voq],
              $sformatf("head read in V1 is %0d/%0d, last notified or returned %0d/%0d",
                        read_head_valid, read_head_length, head_model[visit_voq][14], head_model[visit_voq][13:0]));
      end
    end
  end

  final begin
    $display("VISIT CHECKS visits %0d dropped %0d sends %0d checks %0d failures %0d",
             visits, drops, sends, checks, failures);
  end

endmodule

bind voq_scheduler voq_visit_checks visit_checks (
  .clk                (core_clk),
  .reset              (core_reset),
  .reset_n_pin        (core_rst_n),
  .visit_won          (visit_won),
  .read_voq           (read_voq),
  .visit              (visit_lane.visit),
  .dropped            (visit_lane.dropped),
  .send               (visit_lane.send),
  .visit_voq          (visit_voq),
  .read_head_valid    (read_head_valid),
  .read_head_length   (read_head_length),
  .outstanding        (outstanding),
  .empty_pending      (empty_pending),
  .fresh              (fresh),
  .event_accept       (event_accept),
  .event_kind         (ev.kind),
  .event_voq          (ev.voq),
  .event_length       (ev.length),
  .return_accept      (hr_valid && hr_ready),
  .head_return        (hr),
  .eligibility_memory (bitmap.eligibility.macro.memory),
  .eligibility_write  (eligibility_write),
  .eligibility_word   (eligibility_word),
  .eligibility_mask   (eligibility_mask),
  .eligibility_data   (eligibility_data),
  .push_valid         (push_valid),
  .push_destination   (push_destination),
  .drop_valid         (drop_valid),
  .drop_word          (drop_word),
  .drop_mask          (drop_mask)
);
