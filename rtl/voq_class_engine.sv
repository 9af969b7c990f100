// Class engine: cached leaf words, round-robin visit choice and lookahead entries of one class.
module voq_class_engine
  import voq_pkg::*;
#(
  parameter int CLASS = 0,
  parameter int LOOKAHEAD_ENTRIES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_n_pin,      // pin level, read by the checks only

  // VOQ MAPS OF THIS CLASS
  input  logic [127:0]           outstanding,
  input  logic [127:0]           empty_pending,

  // ELIGIBILITY WRITE
  input  logic                   write_valid,
  input  logic [4:0]             write_word,
  input  logic [63:0]            write_mask,
  input  logic [63:0]            write_data,

  // HEAD RETURN
  input  logic                   empty_return_valid,
  input  logic [VOQ_BITS-1:0]    empty_return_voq,

  // LEAF FETCH
  input  logic [3:0]             summary,
  input  logic [3:0]             hot,              // words changed since their last fetch
  output logic                   fetch_request,
  output logic [1:0]             fetch_word,
  input  logic                   fetch_granted,
  input  logic                   fetch_in_flight,
  output logic                   idle,
  output logic                   retire_valid,     // slot 0's word holds nothing eligible
  output logic [1:0]             retire_word,
  input  logic                   land_valid,
  input  logic [1:0]             land_word,
  input  logic [31:0]            land_backlogged,
  input  logic [31:0]            land_credited,

  // VISIT
  input  logic                   pop,
  output logic                   visit_request,
  output logic [1:0]             visit_word,
  output logic [4:0]             visit_bit,
  output logic [31:0]            visit_one_hot,
  output logic                   visit_first,      // not yet charged for its turn
  output logic                   visit_alone,      // no other VOQ of the class backlogged and credited
  output logic                   visit_parity,
  output logic                   visit_early,      // a turn of the next round
  input  logic                   visit_won,

  // TURN OUTCOME, V2
  input  logic                   outcome_valid,
  input  logic [VOQ_BITS-1:0]    outcome_voq,
  input  logic                   outcome_parity,
  input  logic                   outcome_early,
  input  logic                   outcome_finished,

  // LOOKAHEAD ENTRIES
  input  logic                   push_valid,
  input  logic [6:0]             push_destination,
  input  logic [LENGTH_BITS-1:0] push_length,
  output logic                   head_valid,
  output logic [6:0]             head_destination,
  output logic [LENGTH_BITS-1:0] head_length,

  // WITHDRAWAL
  input  logic                   withdraw_valid,
  input  logic                   withdraw_word,    // the whole leaf word of withdraw_voq
  input  logic [VOQ_BITS-1:0]    withdraw_voq,
  output logic                   drop_valid,
  output logic [1:0]             drop_word,
  output logic [31:0]            drop_mask
);

  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);   // slot count
  localparam int INDEX_BITS = $clog2(SLOTS);      // slot number
  localparam int ENTRY_BITS = 7 + LENGTH_BITS;
  localparam int COUNT_BITS = $clog2(LOOKAHEAD_ENTRIES + 2);
  localparam logic [2:0] CLASS_ID = 3'(CLASS);

  // WORD SLOTS
  // Slot 0 is the oldest word and the later slots are prefetched words in
  // fetch order. Valid slots are always packed from slot 0.
  logic [SLOTS-1:0] slot_valid;
  logic [1:0]       slot_word [SLOTS];
  logic [31:0]      slot_backlogged [SLOTS];
  logic [31:0]      slot_credited [SLOTS];
  logic [31:0]      slot_served [SLOTS];
  logic [31:0]      slot_charged [SLOTS];
  logic [31:0]      slot_next_served [SLOTS];
  logic [SLOTS-1:0] slot_parity;
  logic [31:0]      served [SLOTS];      // turn of this round over
  logic [31:0]      charged [SLOTS];     // quantum taken for the open turn
  logic [31:0]      next_served [SLOTS]; // turn of the next round over too
  logic [SLOTS-1:0] parity;              // toggles at each new round
  logic [4:0]       pointer;             // round-robin start in slot 0
  logic [1:0]       last_word;           // last word fetched on the engine's own request
  logic             visit_pending;       // a visit of this engine is in V1

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_served[slot] = served[slot];
      slot_charged[slot] = charged[slot];
      slot_next_served[slot] = next_served[slot];
      slot_parity[slot] = parity[slot];
    end
  end

  // CANDIDATES
  // The outstanding and empty-pending bits come straight from the maps, so
  // every copy of a word sees them in the cycle after they change. A VOQ
  // whose turn of this round is over may take its turn of the next round,
  // but only when no slot has a turn of this round to visit. A VOQ that has
  // finished both turns is visited only when every ready VOQ has, and its
  // visit begins a new round. Each slot picks its own set, and the slot
  // choice below keeps the order between them.
  logic [31:0]      eligible [SLOTS];    // backlogged, credited, not empty pending
  logic [31:0]      current [SLOTS];     // ready, turn of this round open
  logic [31:0]      finished [SLOTS];    // ready, turn of this round over
  logic [31:0]      early [SLOTS];       // ready, turn of the next round open
  logic [31:0]      candidates [SLOTS];
  logic [SLOTS-1:0] has_current;
  logic [SLOTS-1:0] has_finished;
  logic [SLOTS-1:0] has_early;
  logic [SLOTS-1:0] has_candidate;
  logic [SLOTS-1:0] has_unfinished;      // a turn of this round still open
  logic             take_current;
  logic             take_early;
  logic             forced;              // the visit begins a new round

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [31:0] pending_bits;
      logic [31:0] ready;
      pending_bits = empty_pending[32*slot_word[slot] +: 32];
      eligible[slot] = slot_valid[slot] ? slot_backlogged[slot] & slot_credited[slot] & ~pending_bits : '0;
      ready = eligible[slot] & ~outstanding[32*slot_word[slot] +: 32];
      current[slot] = ready & ~slot_served[slot];
      finished[slot] = ready & slot_served[slot];
      early[slot] = finished[slot] & ~slot_next_served[slot];
      has_current[slot] = |current[slot];
      has_early[slot] = |early[slot];
      has_unfinished[slot] = |(eligible[slot] & ~slot_served[slot]);
      has_finished[slot] = |finished[slot];
    end
  end

  assign take_current = |has_current;
  assign take_early = !take_current && |has_early;
  assign forced = !take_current && !(|has_early) && |has_finished;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (has_current[slot]) begin
        candidates[slot] = current[slot];
      end else if (has_early[slot]) begin
        candidates[slot] = early[slot];
      end else begin
        candidates[slot] = finished[slot];
      end
      if (take_current) begin
        has_candidate[slot] = has_current[slot];
      end else if (take_early) begin
        has_candidate[slot] = has_early[slot];
      end else begin
        has_candidate[slot] = has_finished[slot];
      end
    end
  end

  // FIND NEXT SET
  logic [4:0]       index [SLOTS];
  logic [31:0]      one_hot [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_find
    voq_find_next find (
      .bits    (candidates[slot]),
      .pointer (slot == 0 ? pointer : 5'd0),
      .found   (),
      .index   (index[slot]),
      .one_hot (one_hot[slot])
    );
  end

  // HELD WORDS
  // The word in flight is the landing word, which also covers a fetch that a
  // notification made for the idle engine.
  logic [3:0]           in_flight;
  logic [3:0]           held;
  logic [3:0]           unheld;
  logic [SLOT_BITS-1:0] slot_count;

  always_comb begin
    in_flight = fetch_in_flight ? 4'b0001 << land_word : 4'b0000;
    held = in_flight;
    slot_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        held[slot_word[slot]] = 1'b1;
      end
      slot_count = slot_count + SLOT_BITS'(slot_valid[slot]);
    end
  end

  assign unheld = summary & ~held;

  // RETIREMENT
  // Slot 0 is retired only when no VOQ of its word is backlogged, credited
  // and not empty pending. A refetch starts the word's turns again, so a word
  // that still has such a VOQ is held, whatever its turns and head returns.
  // A class has no more words than the engine has slots.
  logic                  retire;
  logic [INDEX_BITS-1:0] visit_slot;

  assign retire = slot_valid[0] && !(|eligible[0]);
  assign retire_valid = retire;
  assign retire_word = slot_word[0];

  // NEXT ROUND
  // The round ends when every eligible VOQ has finished its turn and one of
  // them can go on, and the turns of the next round then count as this
  // round's. It also ends when nothing is left to visit but VOQs that have
  // finished both turns, so that at most one cycle is lost to a VOQ that
  // still waits on its head return in its turn. That VOQ takes the new
  // round's quantum at its next visit.
  logic advance;

  assign advance = (|has_early && !(|has_unfinished)) || forced;

  // SLOT ORDER
  // The visit goes to the first slot with a candidate, counting from the slot
  // after the last one visited, so that a VOQ whose turn has not started is
  // not held back by long turns in other words. The turn outcome of a visit
  // follows its word down when slot 0 retires.
  logic [INDEX_BITS-1:0] first_slot;
  logic [INDEX_BITS-1:0] next_first;

  always_comb begin
    visit_slot = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      logic [INDEX_BITS-1:0] slot;
      slot = first_slot + INDEX_BITS'(step);
      if (has_candidate[slot]) begin
        visit_slot = slot;
      end
    end
  end

  assign next_first = visit_won ? visit_slot + INDEX_BITS'(1) : first_slot;

  assign visit_word = slot_word[visit_slot];
  assign visit_bit = index[visit_slot];
  assign visit_one_hot = one_hot[visit_slot];

  // Each slot's charged bit is read before the slot choice, which arrives
  // late. A visit that begins a new round belongs to the round after it.
  logic [SLOTS-1:0] candidate_charged;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      candidate_charged[slot] = |(slot_charged[slot] & one_hot[slot]);
    end
  end

  assign visit_first = forced || !candidate_charged[visit_slot];
  assign visit_parity = slot_parity[visit_slot] ^ forced;
  assign visit_early = !take_current;

  // OTHER VOQS OF THE CLASS
  // The visited VOQ is eligible itself, so it is alone when the slots hold
  // exactly one eligible VOQ. That needs no look at the chosen candidate,
  // which arrives late. A word that no slot holds counts by its summary bit,
  // which may still be set for a word that has drained, so the answer errs
  // towards keeping a debt.
  logic [3:0]       slot_words;
  logic [SLOTS-1:0] has_eligible;
  logic [SLOTS-1:0] several_eligible;    // two eligible VOQs or more in the slot
  logic             one_eligible;

  always_comb begin
    slot_words = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [31:0] any;
      logic [31:0] two;
      if (slot_valid[slot]) begin
        slot_words[slot_word[slot]] = 1'b1;
      end
      any = eligible[slot];
      two = '0;
      for (int width = 1; width < 32; width = 2 * width) begin
        for (int bit_index = 0; bit_index + width < 32; bit_index += 2 * width) begin
          two[bit_index] = two[bit_index] || two[bit_index + width] || (any[bit_index] && any[bit_index + width]);
          any[bit_index] = any[bit_index] || any[bit_index + width];
        end
      end
      has_eligible[slot] = any[0];
      several_eligible[slot] = two[0];
    end
  end

  assign one_eligible = |has_eligible && (has_eligible & (has_eligible - SLOTS'(1))) == '0 && !(|several_eligible);
  assign visit_alone = one_eligible && !(|(summary & ~slot_words));

  // FREE PLACES
  // Entries and the visit in V1 both hold a place. The pop arrives late, so
  // both outcomes are ready before it.
  logic [LOOKAHEAD_ENTRIES-1:0] entry_valid;
  logic [ENTRY_BITS-1:0]        entry [LOOKAHEAD_ENTRIES];
  logic [COUNT_BITS-1:0]        entry_count;
  logic [COUNT_BITS-1:0]        places_used;
  logic                         room_after_pop;
  logic                         room_without_pop;

  always_comb begin
    entry_count = '0;
    for (int position = 0; position < LOOKAHEAD_ENTRIES; position++) begin
      entry_count = entry_count + COUNT_BITS'(entry_valid[position]);
    end
  end

  assign places_used = entry_count + COUNT_BITS'(visit_pending);
  assign room_without_pop = places_used < COUNT_BITS'(LOOKAHEAD_ENTRIES);
  assign room_after_pop = places_used <= COUNT_BITS'(LOOKAHEAD_ENTRIES);
  assign visit_request = (take_current || |has_finished) && (pop ? room_after_pop : room_without_pop);

  // LEAF FETCH REQUEST
  // Only words that no slot holds are fetched, the changed ones first, each
  // group from the word after the last one fetched. The word that slot 0
  // retires still counts as held, because its summary bit clears at the same
  // edge and a fetch of it would find nothing.
  logic [SLOT_BITS-1:0] kept_count;
  logic [SLOT_BITS:0]   committed;

  assign kept_count = slot_count - SLOT_BITS'(retire);
  assign committed = (SLOT_BITS+1)'(kept_count) + (SLOT_BITS+1)'(fetch_in_flight);
  assign idle = committed == '0;

  function automatic logic [1:0] pick_word(logic [3:0] free, logic [3:0] changed, logic [1:0] last);
    logic [1:0] word;
    pick_word = last;
    for (int step = 4; step >= 1; step--) begin
      word = last + 2'(step);
      if (free[word]) begin
        pick_word = word;
      end
    end
    for (int step = 4; step >= 1; step--) begin
      word = last + 2'(step);
      if (free[word] && changed[word]) begin
        pick_word = word;
      end
    end
  endfunction

  assign fetch_word = pick_word(unheld, hot, last_word);
  assign fetch_request = |unheld;

  // SLOT UPDATE
  // Order of work: eligibility write, turn outcome, new round, retirement of
  // slot 0, then the landing fetch into the first free slot. An outcome is
  // two cycles old, so a new round may have begun since its visit. A turn of
  // the next round has then become a turn of this round, and an outcome of
  // this round's turn is dropped, so that VOQ starts its turn afresh.
  logic [SLOTS-1:0] snooped_valid;
  logic [1:0]       snooped_word [SLOTS];
  logic [31:0]      snooped_backlogged [SLOTS];
  logic [31:0]      snooped_credited [SLOTS];
  logic [31:0]      snooped_served [SLOTS];
  logic [31:0]      snooped_charged [SLOTS];
  logic [31:0]      snooped_next_served [SLOTS];
  logic [SLOTS-1:0] snooped_parity;
  logic [31:0]      outcome_bit;
  logic [31:0]      emptied_bit;

  assign outcome_bit = 32'd1 << outcome_voq[4:0];
  assign emptied_bit = 32'd1 << empty_return_voq[4:0];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic hit;
      logic outcome_word;
      logic this_round;
      logic next_round;
      logic emptied;
      hit = write_valid && write_word == {CLASS_ID, slot_word[slot]};
      outcome_word = outcome_valid && slot_valid[slot] && outcome_voq[9:5] == {CLASS_ID, slot_word[slot]};
      this_round = outcome_word && (outcome_parity == slot_parity[slot] ? !outcome_early : outcome_early);
      next_round = outcome_word && outcome_parity == slot_parity[slot] && outcome_early;
      emptied = empty_return_valid && slot_valid[slot] && empty_return_voq[9:5] == {CLASS_ID, slot_word[slot]};
      snooped_valid[slot] = slot_valid[slot];
      snooped_word[slot] = slot_word[slot];
      snooped_backlogged[slot] = slot_backlogged[slot];
      snooped_credited[slot] = slot_credited[slot];
      snooped_served[slot] = slot_served[slot];
      snooped_charged[slot] = slot_charged[slot];
      snooped_next_served[slot] = slot_next_served[slot];
      if (hit) begin
        snooped_backlogged[slot] = (slot_backlogged[slot] & ~write_mask[31:0]) | (write_data[31:0] & write_mask[31:0]);
        snooped_credited[slot] = (slot_credited[slot] & ~write_mask[63:32]) | (write_data[63:32] & write_mask[63:32]);
      end
      if (this_round) begin
        snooped_charged[slot] = slot_charged[slot] | outcome_bit;
        if (outcome_finished) begin
          snooped_served[slot] = slot_served[slot] | outcome_bit;
          snooped_charged[slot] = slot_charged[slot] & ~outcome_bit;
        end
      end
      if (next_round) begin
        snooped_charged[slot] = slot_charged[slot] | outcome_bit;
        if (outcome_finished) begin
          snooped_next_served[slot] = slot_next_served[slot] | outcome_bit;
        end
      end

      // An empty head return ends a turn that has had its quantum, also when
      // a notification has refilled the VOQ, so that a VOQ refilled before
      // each empty return cannot keep one turn open for ever.
      if (emptied && |(snooped_charged[slot] & emptied_bit)) begin
        if (|(snooped_served[slot] & emptied_bit)) begin
          snooped_next_served[slot] = snooped_next_served[slot] | emptied_bit;
        end else begin
          snooped_served[slot] = snooped_served[slot] | emptied_bit;
        end
        snooped_charged[slot] = snooped_charged[slot] & ~emptied_bit;
      end

      // A VOQ whose turn of this round is still open when the round ends
      // early takes the new quantum at its next visit.
      if (advance) begin
        snooped_charged[slot] = snooped_served[slot] & snooped_charged[slot] & ~snooped_next_served[slot];
        snooped_served[slot] = snooped_served[slot] & snooped_next_served[slot];
        snooped_next_served[slot] = '0;
      end
      snooped_parity[slot] = slot_parity[slot] ^ advance;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_word[slot] <= '0;
        slot_backlogged[slot] <= '0;
        slot_credited[slot] <= '0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        served[slot] <= '0;
        charged[slot] <= '0;
        next_served[slot] <= '0;
      end
      pointer <= '0;
      parity <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        slot_valid[slot] <= retire ? snooped_valid[slot + 1] : snooped_valid[slot];
        slot_word[slot] <= retire ? snooped_word[slot + 1] : snooped_word[slot];
        slot_backlogged[slot] <= retire ? snooped_backlogged[slot + 1] : snooped_backlogged[slot];
        slot_credited[slot] <= retire ? snooped_credited[slot + 1] : snooped_credited[slot];
        served[slot] <= retire ? snooped_served[slot + 1] : snooped_served[slot];
        charged[slot] <= retire ? snooped_charged[slot + 1] : snooped_charged[slot];
        next_served[slot] <= retire ? snooped_next_served[slot + 1] : snooped_next_served[slot];
        parity[slot] <= retire ? snooped_parity[slot + 1] : snooped_parity[slot];
      end
      slot_valid[SLOTS - 1] <= retire ? 1'b0 : snooped_valid[SLOTS - 1];
      slot_word[SLOTS - 1] <= snooped_word[SLOTS - 1];
      slot_backlogged[SLOTS - 1] <= snooped_backlogged[SLOTS - 1];
      slot_credited[SLOTS - 1] <= snooped_credited[SLOTS - 1];
      served[SLOTS - 1] <= snooped_served[SLOTS - 1];
      charged[SLOTS - 1] <= snooped_charged[SLOTS - 1];
      next_served[SLOTS - 1] <= snooped_next_served[SLOTS - 1];
      parity[SLOTS - 1] <= snooped_parity[SLOTS - 1];

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (land_valid && slot == int'(kept_count)) begin
          slot_valid[slot] <= 1'b1;
          slot_word[slot] <= land_word;
          slot_backlogged[slot] <= land_backlogged;
          slot_credited[slot] <= land_credited;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (land_valid && slot == int'(kept_count)) begin
          served[slot] <= '0;
          charged[slot] <= '0;
          next_served[slot] <= '0;
          parity[slot] <= 1'b0;
        end
      end

      if (retire) begin
        pointer <= (visit_won && visit_slot == INDEX_BITS'(1)) ? index[1] + 5'd1 : 5'd0;
      end else if (visit_won && visit_slot == '0) begin
        pointer <= index[0] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_word <= '0;
      visit_pending <= 1'b0;
      first_slot <= '0;
    end else begin
      if (fetch_granted) begin
        last_word <= fetch_word;
      end
      visit_pending <= visit_won;
      first_slot <= next_first - INDEX_BITS'(retire && next_first != '0);
    end
  end

  // WITHDRAWAL MATCH
  logic [LOOKAHEAD_ENTRIES-1:0] entry_drop;
  logic [LOOKAHEAD_ENTRIES-1:0] entry_lost;

  always_comb begin
    drop_mask = '0;
    for (int position = 0; position < LOOKAHEAD_ENTRIES; position++) begin
      logic [6:0] destination;
      destination = entry[position][ENTRY_BITS-1 -: 7];
      entry_drop[position] = entry_valid[position] && withdraw_valid
                          && withdraw_voq[9:7] == CLASS_ID
                          && withdraw_voq[6:5] == destination[6:5]
                          && (withdraw_word || withdraw_voq[4:0] == destination[4:0]);
      // An entry popped in the withdrawal's own cycle has left as a command,
      // so its outstanding bit must stay until the head return.
      entry_lost[position] = entry_drop[position] && !(position == 0 && pop);
      if (entry_lost[position]) begin
        drop_mask[destination[4:0]] = 1'b1;
      end
    end
  end

  assign drop_valid = |entry_lost;
  assign drop_word = withdraw_voq[6:5];

  // ENTRY QUEUE
  // Dropped entries are squeezed out in the same cycle. Both pop outcomes
  // are packed ahead of the pop, and the push lands behind the survivors.
  logic [LOOKAHEAD_ENTRIES-1:0] keep_without_pop;
  logic [LOOKAHEAD_ENTRIES-1:0] keep_after_pop;
  logic [ENTRY_BITS-1:0]        packed_without_pop [LOOKAHEAD_ENTRIES];
  logic [ENTRY_BITS-1:0]        packed_after_pop [LOOKAHEAD_ENTRIES];
  logic [COUNT_BITS-1:0]        count_without_pop;
  logic [COUNT_BITS-1:0]        count_after_pop;

  always_comb begin
    keep_without_pop = entry_valid & ~entry_drop;
    keep_after_pop = keep_without_pop;
    keep_after_pop[0] = 1'b0;
  end

  always_comb begin
    logic [COUNT_BITS-1:0] rank_without_pop;
    logic [COUNT_BITS-1:0] rank_after_pop;
    rank_without_pop = '0;
    rank_after_pop = '0;
    for (int position = 0; position < LOOKAHEAD_ENTRIES; position++) begin
      packed_without_pop[position] = '0;
      packed_after_pop[position] = '0;
    end
    for (int source = 0; source < LOOKAHEAD_ENTRIES; source++) begin
      for (int position = 0; position < LOOKAHEAD_ENTRIES; position++) begin
        if (keep_without_pop[source] && rank_without_pop == COUNT_BITS'(position)) begin
          packed_without_pop[position] = packed_without_pop[position] | entry[source];
        end
        if (keep_after_pop[source] && rank_after_pop == COUNT_BITS'(position)) begin
          packed_after_pop[position] = packed_after_pop[position] | entry[source];
        end
      end
      rank_without_pop = rank_without_pop + COUNT_BITS'(keep_without_pop[source]);
      rank_after_pop = rank_after_pop + COUNT_BITS'(keep_after_pop[source]);
    end
    count_without_pop = rank_without_pop;
    count_after_pop = rank_after_pop;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      for (int position = 0; position < LOOKAHEAD_ENTRIES; position++) begin
        entry[position] <= '0;
      end
    end else begin
      for (int position = 0; position < LOOKAHEAD_ENTRIES; position++) begin
        logic [COUNT_BITS-1:0] survivors;
        survivors = pop ? count_after_pop : count_without_pop;
        if (COUNT_BITS'(position) < survivors) begin
          entry_valid[position] <= 1'b1;
          entry[position] <= pop ? packed_after_pop[position] : packed_without_pop[position];
        end else if (push_valid && COUNT_BITS'(position) == survivors) begin
          entry_valid[position] <= 1'b1;
          entry[position] <= {push_destination, push_length};
        end else begin
          entry_valid[position] <= 1'b0;
        end
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_destination = entry[0][ENTRY_BITS-1 -: 7];
  assign head_length = entry[0][LENGTH_BITS-1:0];

  // CHECKS
  logic word_twice;

  always_comb begin
    word_twice = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && in_flight[slot_word[slot]]) begin
        word_twice = 1'b1;
      end
      for (int other = slot + 1; other < SLOTS; other++) begin
        if (slot_valid[slot] && slot_valid[other] && slot_word[slot] == slot_word[other]) begin
          word_twice = 1'b1;
        end
      end
    end
  end

  // Held off while the pin or the synchronized reset is asserted. The
  // synchronized reset is unknown for its first two edges, and the pin
  // covers them.
  no_entry_overflow : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !push_valid || (pop ? count_after_pop : count_without_pop) < COUNT_BITS'(LOOKAHEAD_ENTRIES));

  no_slot_overflow : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !land_valid || kept_count < SLOT_BITS'(SLOTS));

  no_word_twice : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !word_twice);

  visit_has_candidate : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !visit_won || has_candidate[visit_slot]);

  pop_needs_head : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !pop || head_valid);

endmodule
