// Outstanding, fresh, empty-pending and prepaid bits of every VOQ.
module voq_state_maps
  import voq_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // OUTSTANDING
  input  logic [7:0]          visit_set,           // V0 winner, one engine
  input  logic [1:0]          visit_word [8],
  input  logic [31:0]         visit_one_hot [8],
  input  logic                return_clear,        // head return
  input  logic [VOQ_BITS-1:0] return_voq,
  input  logic                result_clear,        // visit that sent nothing
  input  logic [VOQ_BITS-1:0] result_voq,
  input  logic [7:0]          drop_valid,          // lookahead entries dropped
  input  logic [1:0]          drop_word [8],
  input  logic [31:0]         drop_mask [8],

  // FRESH
  input  logic                notify_valid,        // also cancels empty pending
  input  logic [VOQ_BITS-1:0] notify_voq,
  input  logic                visit_clear,
  input  logic [VOQ_BITS-1:0] visit_voq,

  // EMPTY PENDING
  input  logic                empty_set,
  input  logic [VOQ_BITS-1:0] empty_voq,
  input  logic                deferred_clear,
  input  logic [4:0]          deferred_word,
  input  logic [31:0]         deferred_mask,

  // PREPAID
  input  logic                prepaid_clear,       // prepaid visit that sent
  input  logic [VOQ_BITS-1:0] prepaid_voq,

  output logic [VOQS-1:0]     outstanding,
  output logic [VOQS-1:0]     fresh,
  output logic [VOQS-1:0]     empty_pending,
  output logic [VOQS-1:0]     prepaid
);

  function automatic logic [31:0] bit_select(input logic valid, input logic [VOQ_BITS-1:0] voq, input logic [4:0] word);
    return (valid && voq[9:5] == word) ? 32'd1 << voq[4:0] : 32'd0;
  endfunction

  // OUTSTANDING
  // A visit sets its bit in V0, so that no copy of the word offers the VOQ
  // again. The set never meets a clear of the same VOQ.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      for (int word = 0; word < LEAF_WORDS; word++) begin
        logic [31:0] set_bits;
        logic [31:0] clear_bits;
        set_bits = visit_set[word / 4] && visit_word[word / 4] == 2'(word % 4) ? visit_one_hot[word / 4] : '0;
        clear_bits = bit_select(return_clear, return_voq, 5'(word))
                   | bit_select(result_clear, result_voq, 5'(word));
        if (drop_valid[word / 4] && drop_word[word / 4] == 2'(word % 4)) begin
          clear_bits = clear_bits | drop_mask[word / 4];
        end
        outstanding[LEAF_BITS*word +: LEAF_BITS] <= (outstanding[LEAF_BITS*word +: LEAF_BITS] & ~clear_bits) | set_bits;
      end
    end
  end

  // FRESH
  // A notification in the cycle of the visit's clear wins, because it
  // follows the deficit that the visit read.
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '0;
    end else begin
      for (int word = 0; word < LEAF_WORDS; word++) begin
        logic [31:0] set_bits;
        logic [31:0] clear_bits;
        set_bits = bit_select(notify_valid, notify_voq, 5'(word));
        clear_bits = bit_select(visit_clear, visit_voq, 5'(word));
        fresh[LEAF_BITS*word +: LEAF_BITS] <= (fresh[LEAF_BITS*word +: LEAF_BITS] & ~clear_bits) | set_bits;
      end
    end
  end

  // EMPTY PENDING
  always_ff @(posedge clk) begin
    if (reset) begin
      empty_pending <= '0;
    end else begin
      for (int word = 0; word < LEAF_WORDS; word++) begin
        logic [31:0] set_bits;
        logic [31:0] clear_bits;
        set_bits = bit_select(empty_set, empty_voq, 5'(word));
        clear_bits = bit_select(notify_valid, notify_voq, 5'(word));
        if (deferred_clear && deferred_word == 5'(word)) begin
          clear_bits = clear_bits | deferred_mask;
        end
        empty_pending[LEAF_BITS*word +: LEAF_BITS] <= (empty_pending[LEAF_BITS*word +: LEAF_BITS] & ~clear_bits) | set_bits;
      end
    end
  end

  // PREPAID
  // A dropped entry had already stored its charge, so its VOQ's next send is
  // not charged again. The set never meets a clear of the same VOQ, because a
  // VOQ with an entry is outstanding and cannot be in V1.
  always_ff @(posedge clk) begin
    if (reset) begin
      prepaid <= '0;
    end else begin
      for (int word = 0; word < LEAF_WORDS; word++) begin
        logic [31:0] set_bits;
        logic [31:0] clear_bits;
        set_bits = '0;
        if (drop_valid[word / 4] && drop_word[word / 4] == 2'(word % 4)) begin
          set_bits = drop_mask[word / 4];
        end
        clear_bits = bit_select(prepaid_clear, prepaid_voq, 5'(word));
        prepaid[LEAF_BITS*word +: LEAF_BITS] <= (prepaid[LEAF_BITS*word +: LEAF_BITS] & ~clear_bits) | set_bits;
      end
    end
  end

endmodule
