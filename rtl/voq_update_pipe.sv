// Event lane, head-return lane, deficit and head banks with their forwarding.
module voq_update_pipe
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_n_pin,      // pin level, read by the checks only

  // EVENT LANE
  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  event_kind_t            ev_kind,
  input  logic [VOQ_BITS-1:0]    ev_voq,
  input  logic [LENGTH_BITS-1:0] ev_length,
  input  logic                   ev_credited,
  output logic                   event_accept,

  // HEAD-RETURN LANE
  input  logic                   hr_valid,
  output logic                   hr_ready,
  input  head_return_t           hr,

  // VOQ MAPS
  input  logic [VOQS-1:0]        fresh,
  input  logic [VOQS-1:0]        empty_pending,
  output logic                   notify_valid,
  output logic [VOQ_BITS-1:0]    notify_voq,
  output logic                   return_clear,
  output logic [VOQ_BITS-1:0]    return_voq,
  output logic                   empty_set,
  output logic                   return_empty,
  output logic                   deferred_clear,
  output logic [4:0]             deferred_word,
  output logic [31:0]            deferred_mask,

  // ELIGIBILITY WRITE AND SUMMARY
  output logic                   eligibility_write,
  output logic [4:0]             eligibility_word,
  output logic [63:0]            eligibility_mask,
  output logic [63:0]            eligibility_data,
  output logic                   summary_set_valid,
  output logic [4:0]             summary_set_word,

  // WITHDRAWAL
  output logic                   withdraw_valid,
  output logic                   withdraw_word,
  output logic [VOQ_BITS-1:0]    withdraw_voq,

  // BANK READ, V0 AND V1
  input  logic                   read_valid,
  input  logic [VOQ_BITS-1:0]    read_voq,
  output logic [DEFICIT_BITS-1:0] read_deficit,
  output logic                   read_head_valid,
  output logic [LENGTH_BITS-1:0] read_head_length,

  // DEFICIT WRITE-BACK, V2
  input  logic                   writeback_valid,
  input  logic [VOQ_BITS-1:0]    writeback_voq,
  input  logic [DEFICIT_BITS-1:0] writeback_deficit
);

  // EVENT DECODE
  logic is_notify;
  logic is_credit;
  logic is_clear;
  logic is_sweep;

  assign event_accept = ev_valid && ev_ready;
  assign is_notify = event_accept && ev_kind == EV_NOTIFY;
  assign is_credit = event_accept && ev_kind == EV_CREDIT;
  assign is_clear = event_accept && ev_kind == EV_CREDIT_CLEAR;
  assign is_sweep = event_accept && ev_kind == EV_SWEEP;

  // HEAD BANK CLASH
  // A head return and a notification that need one head bank take turns.
  logic event_needs_head;
  logic clash;
  logic event_first;   // the event lane wins the next clash

  assign event_needs_head = ev_kind == EV_NOTIFY || ev_kind == EV_SWEEP;
  assign clash = ev_valid && hr_valid && event_needs_head
              && (ev_kind == EV_SWEEP || ev_voq[1:0] == hr.voq[1:0]);
  assign ev_ready = !(clash && !event_first);
  assign hr_ready = !(clash && event_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_first <= 1'b0;
    end else if (clash) begin
      event_first <= !event_first;
    end
  end

  // HEAD-RETURN LANE
  // An empty return for a fresh VOQ has been overtaken by a notification,
  // so the head field and the backlogged state are left as notified.
  logic hr_accept;
  logic hr_fresh;
  logic hr_writes;

  assign hr_accept = hr_valid && hr_ready;
  assign hr_fresh = fresh[hr.voq];
  assign hr_writes = hr_accept && !(hr.empty && hr_fresh);

  assign return_clear = hr_accept;
  assign return_voq = hr.voq;
  assign empty_set = hr_accept && hr.empty && !hr_fresh;
  assign return_empty = hr_accept && hr.empty;

  // NOTIFICATION
  assign notify_valid = is_notify;
  assign notify_voq = ev_voq;

  // DEFERRED BACKLOGGED CLEARS
  // The word is chosen a cycle ahead from the registered map and its mask is
  // read in the cycle of the write, so bits cancelled meanwhile are left out.
  logic [4:0]  deferred_choice;
  logic        deferred_ready;    // the chosen word had pending bits
  logic [31:0] word_pending;

  always_comb begin
    for (int word = 0; word < LEAF_WORDS; word++) begin
      word_pending[word] = |empty_pending[LEAF_BITS*word +: LEAF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_choice <= '0;
      deferred_ready <= 1'b0;
    end else begin
      deferred_ready <= |word_pending;
      for (int word = LEAF_WORDS - 1; word >= 0; word--) begin
        if (word_pending[word]) begin
          deferred_choice <= 5'(word);
        end
      end
    end
  end

  // ELIGIBILITY WRITE
  // A notification writes its backlogged bit even when it only cancels an
  // empty-pending bit, because the macro still holds a one there.
  logic        event_write;
  logic [4:0]  event_word;
  logic [63:0] event_mask;
  logic [63:0] event_data;
  logic [31:0] voq_bit;

  assign voq_bit = 32'd1 << ev_voq[4:0];

  always_comb begin
    event_write = 1'b0;
    event_word = ev_voq[9:5];
    event_mask = '0;
    event_data = '0;
    if (is_notify) begin
      event_write = 1'b1;
      event_mask = {32'd0, voq_bit};
      event_data = '1;
    end
    if (is_credit) begin
      event_write = 1'b1;
      event_mask = {voq_bit, 32'd0};
      event_data = ev_credited ? '1 : '0;
    end
    if (is_clear) begin
      event_write = 1'b1;
      event_word = ev_voq[4:0];
      event_mask = {32'hffff_ffff, 32'd0};
    end
    if (is_sweep) begin
      event_write = !ev_voq[5];
      event_word = ev_voq[4:0];
      event_mask = {32'd0, 32'hffff_ffff};
    end
  end

  assign deferred_word = deferred_choice;
  assign deferred_mask = empty_pending[32*deferred_choice +: 32];
  // Bits cancelled since the choice are out of the mask, and an empty mask
  // writes nothing, so the write needs no test of the mask itself.
  assign deferred_clear = !event_write && deferred_ready;

  always_comb begin
    eligibility_write = event_write || deferred_clear;
    eligibility_word = event_word;
    eligibility_mask = event_mask;
    eligibility_data = event_data;
    if (deferred_clear) begin
      eligibility_word = deferred_choice;
      eligibility_mask = {32'd0, deferred_mask};
      eligibility_data = '0;
    end
  end

  assign summary_set_valid = is_notify || (is_credit && ev_credited);
  assign summary_set_word = ev_voq[9:5];

  // WITHDRAWAL
  assign withdraw_valid = (is_credit && !ev_credited) || is_clear;
  assign withdraw_word = is_clear;
  assign withdraw_voq = is_clear ? {ev_voq[4:0], 5'd0} : ev_voq;

  // HEAD WRITES
  logic [14:0] notify_field;   // valid and length, above the spare bit
  logic [14:0] return_field;
  logic [3:0]  head_write;
  logic [5:0]  head_address [4];
  logic [63:0] head_data [4];
  logic [63:0] head_mask [4];

  assign notify_field = {1'b1, ev_length};
  assign return_field = hr.empty ? 15'd0 : {1'b1, hr.length};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_write[bank] = 1'b0;
      head_address[bank] = '0;
      head_data[bank] = '0;
      head_mask[bank] = '0;
      if (hr_writes && hr.voq[1:0] == 2'(bank)) begin
        head_write[bank] = 1'b1;
        head_address[bank] = {hr.voq[9:7], hr.voq[6:4]};
        head_data[bank] = {4{return_field, 1'b0}};
        head_mask[bank] = 64'hffff << (16 * hr.voq[3:2]);
      end
      if (is_notify && ev_voq[1:0] == 2'(bank)) begin
        head_write[bank] = 1'b1;
        head_address[bank] = {ev_voq[9:7], ev_voq[6:4]};
        head_data[bank] = {4{notify_field, 1'b0}};
        head_mask[bank] = 64'hffff << (16 * ev_voq[3:2]);
      end
      if (is_sweep) begin
        head_write[bank] = 1'b1;
        head_address[bank] = ev_voq[5:0];
        head_data[bank] = '0;
        head_mask[bank] = '1;
      end
    end
  end

  // DEFICIT WRITES
  logic [3:0]  deficit_write;
  logic [5:0]  deficit_address [4];
  logic [63:0] deficit_data [4];
  logic [63:0] deficit_mask [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      deficit_write[bank] = 1'b0;
      deficit_address[bank] = {writeback_voq[9:7], writeback_voq[6:4]};
      deficit_data[bank] = {4{writeback_deficit}};
      deficit_mask[bank] = 64'hffff << (16 * writeback_voq[3:2]);
      if (writeback_valid && writeback_voq[1:0] == 2'(bank)) begin
        deficit_write[bank] = 1'b1;
      end
      if (is_sweep) begin
        deficit_write[bank] = 1'b1;
        deficit_address[bank] = ev_voq[5:0];
        deficit_data[bank] = '0;
        deficit_mask[bank] = '1;
      end
    end
  end

  // BANKS
  // Bank is destination[1:0], word {class, destination[6:4]}, field destination[3:2].
  logic [5:0]  read_address;
  logic [63:0] deficit_read [4];
  logic [63:0] head_read [4];

  assign read_address = {read_voq[9:7], read_voq[6:4]};

  // Every bank reads on a visit, and V1 picks the visited bank. A read
  // enable per bank would wait for the destination's low bits, which
  // find-next-set gives last.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    voq_ram deficit_bank (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_address),
      .read_data     (deficit_read[bank]),
      .write_enable  (deficit_write[bank]),
      .write_address (deficit_address[bank]),
      .write_data    (deficit_data[bank]),
      .write_mask    (deficit_mask[bank])
    );

    voq_ram head_bank (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_address),
      .read_data     (head_read[bank]),
      .write_enable  (head_write[bank]),
      .write_address (head_address[bank]),
      .write_data    (head_data[bank]),
      .write_mask    (head_mask[bank])
    );
  end

  // FORWARDING RECORDS
  // V3 holds the write-back that landed at the read edge, and the head
  // records hold both head writes that landed there. The macro returns X on
  // those bits, and V2 has not been written yet.
  logic [VOQ_BITS-1:0]     stage_voq;
  logic                    v3_valid;
  logic [VOQ_BITS-1:0]     v3_voq;
  logic [DEFICIT_BITS-1:0] v3_deficit;
  logic                    return_record_valid;
  logic [VOQ_BITS-1:0]     return_record_voq;
  logic [14:0]             return_record_field;
  logic                    notify_record_valid;
  logic [VOQ_BITS-1:0]     notify_record_voq;
  logic [14:0]             notify_record_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      v3_valid <= 1'b0;
      return_record_valid <= 1'b0;
      notify_record_valid <= 1'b0;
      stage_voq <= '0;
      v3_voq <= '0;
      v3_deficit <= '0;
      return_record_voq <= '0;
      return_record_field <= '0;
      notify_record_voq <= '0;
      notify_record_field <= '0;
    end else begin
      stage_voq <= read_voq;
      v3_valid <= writeback_valid;
      v3_voq <= writeback_voq;
      v3_deficit <= writeback_deficit;
      return_record_valid <= hr_writes;
      return_record_voq <= hr.voq;
      return_record_field <= return_field;
      notify_record_valid <= is_notify;
      notify_record_voq <= ev_voq;
      notify_record_field <= notify_field;
    end
  end

  // V1 BANK MUX AND FORWARDING
  logic [63:0] deficit_word;
  logic [63:0] head_word;
  logic [15:0] deficit_field;
  logic [14:0] head_field;
  logic [14:0] head_forwarded;

  assign deficit_word = deficit_read[stage_voq[1:0]];
  assign head_word = head_read[stage_voq[1:0]];
  assign deficit_field = deficit_word[16*stage_voq[3:2] +: 16];
  assign head_field = head_word[16*stage_voq[3:2] + 1 +: 15];

  always_comb begin
    if (writeback_valid && writeback_voq == stage_voq) begin
      read_deficit = writeback_deficit;
    end else if (v3_valid && v3_voq == stage_voq) begin
      read_deficit = v3_deficit;
    end else begin
      read_deficit = deficit_field;
    end

    if (return_record_valid && return_record_voq == stage_voq) begin
      head_forwarded = return_record_field;
    end else if (notify_record_valid && notify_record_voq == stage_voq) begin
      head_forwarded = notify_record_field;
    end else begin
      head_forwarded = head_field;
    end
  end

  assign read_head_valid = head_forwarded[14];
  assign read_head_length = head_forwarded[13:0];

  // CHECKS
  // Held off while the pin or the synchronized reset is asserted. The
  // synchronized reset is unknown for its first two edges, and the pin
  // covers them.
  one_head_writer : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !(hr_writes && is_notify && hr.voq[1:0] == ev_voq[1:0]));

  sweep_alone : assert property (@(posedge clk) disable iff (reset_n_pin !== 1'b1 || reset !== 1'b0)
    !(is_sweep && (hr_accept || writeback_valid)));

endmodule
