`timescale 1ns/1ps

module voq_scheduler_tb;

  // SIZES
  localparam int VOQS = 1024;
  localparam int DESTINATIONS = 128;
  localparam int QUANTUM_RESET = 2048;
  localparam int QUANTUM_UNIT = 8;         // bytes per quantum step
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // LIMITS AND WINDOWS, IN CORE EDGES UNLESS NAMED
  localparam int LATENCY_LIMIT = 8;
  localparam int READY_DROP_EDGES = 3;     // pin reset to ready low, own clock
  localparam int SWEEP_CYCLES = 64;
  localparam int CORE_READY_EDGES = 66;    // core release to QM readies high
  localparam int LOOP_CYCLES = 6;          // visit to next visit, less q
  localparam int REVISIT_CYCLES = 5;       // R of the throughput clause
  localparam int WITHDRAW_EDGES = 8;       // withdrawal to last command, idle lanes
  localparam int FABRIC_CLEAR_EDGES = 46;  // fabric reset to last command, Table 9 row G
  localparam int CLASS_COMMAND_EDGES = 10; // notification to a command of its class, Table 9 row J
  localparam int RESPONSE_LIMIT = 64;
  localparam int SETTLE_IDLE = 16;         // quiet lanes between steps
  localparam int READ_IDLE = 96;           // idle input streams before a read of settled state
  localparam int WAIVER_IDLE = 32;         // no other VOQ eligible this long before a waived notification
  localparam int OPTION_LIMIT = 16;        // deficit states kept per VOQ before it counts as unknown

  // Earliest edge, after its handshake at the pins, at which a notified VOQ, a
  // returned VOQ or a granted credit counts towards the throughput clause. They
  // follow the latency table, and the credit figure covers the crossing.
  localparam int NOTIFY_SETTLE = 3;
  localparam int RETURN_SETTLE = 3;
  localparam int CREDIT_SETTLE = 16;
  localparam int RATE_HOLD = 6;
  localparam int PRIORITY_LIMIT = CLASS_COMMAND_EDGES - NOTIFY_SETTLE;  // row J counted from the settled edge

  // CLOCKS AND RESETS
  real core_period_ns = 1.176;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #0.8 fabric_clk = ~fabric_clk;
  end

  // DUT
  logic qm_notify_valid = 1'b0;
  logic [31:0] qm_notify_data = '0;
  logic qm_head_valid = 1'b0;
  logic [31:0] qm_head_data = '0;
  logic fab_credit_valid = 1'b0;
  logic [15:0] fab_credit_data = '0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire qm_notify_ready;
  wire qm_head_ready;
  wire fab_credit_ready;
  wire cmd_valid;
  wire [31:0] cmd_data;
  wire [8:0] scan_out;

  voq_scheduler dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .qm_notify_valid(qm_notify_valid),
    .qm_notify_ready(qm_notify_ready),
    .qm_notify_data(qm_notify_data),
    .qm_head_valid(qm_head_valid),
    .qm_head_ready(qm_head_ready),
    .qm_head_data(qm_head_data),
    .fab_credit_valid(fab_credit_valid),
    .fab_credit_ready(fab_credit_ready),
    .fab_credit_data(fab_credit_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int lookahead_entries = 4;  // LOOKAHEAD_ENTRIES of the build, +lookahead=N
  int unsigned random_state = 32'h1234_5678;
  int turnaround_low = 2;
  int turnaround_high = 4;
  int notify_gap_pct = 0;
  int credit_gap_pct = 0;
  longint cycle_limit = 200000;
  bit trace = 1'b0;

  // RECORDS
  typedef struct packed {
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [OPTION_LIMIT-1:0][19:0] alternatives;  // read data [19:0], any one matches
    logic [4:0] alternative_count;
  } notify_item_t;

  typedef struct packed {
    logic [63:0] due;
    logic [31:0] data;
  } head_item_t;

  typedef struct packed {
    logic [63:0] due;
    logic [9:0] voq;
    logic [13:0] length;
  } arrival_t;

  typedef struct packed {
    logic [9:0] voq;
    logic credited;
  } credit_item_t;

  // Table 1 state that the ports allow: deficit, fresh and prepaid
  typedef struct packed {
    logic [15:0] value;
    logic fresh;
    logic prepaid;
  } option_t;

  typedef struct packed {
    logic [31:0] expected;
    logic [31:0] mask;
    logic [OPTION_LIMIT-1:0][19:0] alternatives;  // read data [19:0], any one matches
    logic [4:0] alternative_count;
    logic [63:0] accepted;
    logic [6:0] quantum_destination;
    logic quantum_write;
    logic late;
  } response_t;

  // QUEUE MANAGER
  int unsigned packets [VOQS][$];
  bit announced [VOQS];
  bit awaiting [VOQS];
  longint announced_at [VOQS];
  longint returned_at [VOQS];
  longint commanded_at [VOQS];
  int keep_depth [VOQS];
  int refill_left [VOQS];
  int respawn_left [VOQS];
  int respawn_offset [VOQS];
  int length_low [VOQS];
  int length_high [VOQS];
  int turnaround_fixed [VOQS];
  int chain_next [VOQS];          // notified with chain_depth packets by a command of this VOQ
  int chain_depth = 1;
  int chain_trigger = 0;          // packets left after that command
  bit bank_aside = 1'b0;          // no notification beside a head return of its head bank

  // SCHEDULER STATE AS SEEN AT THE PORTS
  longint credit_until [VOQS];
  longint credited_at [VOQS];
  bit credit_granted [VOQS];
  option_t options [VOQS][$];
  option_t folded [$];
  bit deficit_known [VOQS];
  bit fresh [VOQS];
  int withdraw_count [VOQS];      // withdrawals that may have removed a visit or entry since the last command
  bit port_backlogged [VOQS];     // notified and no empty head return since
  longint backlog_start [VOQS];
  longint backlog_end [VOQS];
  int longest_sent [VOQS];
  int quantum [DESTINATIONS];
  int quantum_pending [DESTINATIONS];
  longint quantum_written_at [DESTINATIONS];
  longint bytes_sent [VOQS];
  int commands_sent [VOQS];
  bit tracked [VOQS];
  int tracked_list [$];
  int class_members [8][$];

  // STREAMS
  notify_item_t notify_fifo [$];
  head_item_t head_list [$];
  arrival_t arrivals [$];
  credit_item_t credit_fifo [$];
  response_t responses [$];
  longint credit_accepts [$];
  int config_tag = 0;

  // COUNTERS
  longint cycle = 0;
  longint dequeue_count = 0;
  longint response_count = 0;
  logic [31:0] last_response = '0;
  longint last_activity = 0;
  int awaiting_count = 0;
  int errors = 0;
  int early_notifications = 0;
  bit running = 1'b0;
  event core_tick;

  // LATENCY WATCH
  int latency_voq = -1;
  longint latency_start = 0;
  int latency_worst = 0;
  int latency_measured = 0;
  int latency_exact = 0;      // idle latency that every measurement must equal, 0 for none
  int latency_last = 0;

  // RATE WATCH
  int condition_run = 0;
  int rate_misses = 0;

  // DRR SHARE WATCH
  int share_class = -1;
  int share_count = 0;
  int share_target = 0;
  longint bytes_snapshot [VOQS];

  // PRIORITY WATCH
  bit priority_watch = 1'b0;
  longint ready_since [VOQS];      // first edge of the current settled span, NEVER outside one
  longint slots_at_ready [VOQS];   // slots taken above the class of the VOQ by that edge
  longint class_commanded_at [8];
  longint class_commands [8];
  int priority_wait_worst = 0;

  // FABRIC CLEAR WATCH
  bit clear_watched [VOQS];
  int clear_last_edge = -1;        // last command on a credit ended by the fabric reset

  // LOOP WATCH
  int spacing_voq = -1;
  int spacing_least = 1000;

  // EXACT LATENCY AND ORDER WATCH
  int latency_due [int];        // notified VOQ to its exact latency
  longint command_due [int];    // VOQ to the edge of its command
  int order_class = -1;
  int order_expected [$];       // next commands of order_class
  int return_due [int];         // VOQ to its command delay after a head return
  int stall_voq = -1;           // its command starts a run of quantum reads
  int stall_reads = 0;
  longint command_deadline [int];  // VOQ to the last edge for its command
  longint command_since [int];     // VOQ to the edge its deadline counts from
  int deadline_request [int];      // VOQ to its command bound, armed by its next notification
  int deadline_worst = 0;
  int early_commands = 0;          // commands ahead of the head return of the last one
  longint condition_cycles = 0;    // edges at which the throughput clause was enforced

  // CASES FROM THE MODEL
  logic [79:0] voq_cases [64];
  logic [95:0] config_cases [64];
  int case_count;

  // RESET CONTROL
  bit core_assert_request = 1'b0;
  bit core_release_request = 1'b0;
  bit fabric_assert_request = 1'b0;
  bit fabric_release_request = 1'b0;
  bit core_offer = 1'b0;
  bit fabric_offer = 1'b0;
  notify_item_t core_offer_item;
  credit_item_t fabric_offer_item;
  int core_reset_edges = 0;
  longint core_release_cycle = -1000;
  bit core_ready_watch = 1'b0;
  int fabric_reset_edges = 0;
  int fabric_release_edges = 1000;
  bit fabric_ready_watch = 1'b0;
  bit fabric_low_seen = 1'b0;
  longint fabric_low_cycle = -1000;
  longint clear_end = 0;
  longint core_assert_cycle = -1000;
  bit x_checks = 1'b0;
  bit notify_taken = 1'b0;
  bit notify_force = 1'b0;
  bit head_taken = 1'b0;
  bit credit_taken = 1'b0;
  bit credit_force = 1'b0;

  // COMMON FUNCTIONS
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int saturate(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic void track(int voq);
    if (!tracked[voq]) begin
      tracked[voq] = 1'b1;
      tracked_list.push_back(voq);
      class_members[voq / DESTINATIONS].push_back(voq);
    end
  endfunction

  function automatic int voq_of(int class_index, int destination);
    return (class_index << 7) | destination;
  endfunction

  function automatic bit credited_now(int voq);
    return credit_until[voq] == NEVER;
  endfunction

  // ELIGIBILITY HISTORY
  // Backlogged and credited at some edge since the given one, as far as the
  // ports tell. A credit counts from its handshake to the end of its window.
  function automatic bit eligible_since(int voq, longint since);
    return (port_backlogged[voq] || backlog_end[voq] >= since) && credit_until[voq] >= since;
  endfunction

  // Backlogged and credited, settled inside the block, through every edge since the given one.
  function automatic bit eligible_through(int voq, longint since);
    return port_backlogged[voq] && backlog_start[voq] + NOTIFY_SETTLE <= since && credited_now(voq) &&
           credited_at[voq] + CREDIT_SETTLE <= since;
  endfunction

  function automatic bit other_eligible_since(int voq, longint since);
    foreach (tracked_list[i])
      if (tracked_list[i] != voq && eligible_since(tracked_list[i], since)) return 1'b1;
    return 1'b0;
  endfunction

  // Base of a fresh visit in debt: 0 waived, 1 kept, 2 either.
  function automatic int debt_rule(int voq);
    longint since;
    since = announced_at[voq] - WAIVER_IDLE;
    if (!other_eligible_since(voq, since)) return 0;
    for (int i = 0; i < class_members[voq / DESTINATIONS].size(); i++) begin
      int other;
      other = class_members[voq / DESTINATIONS][i];
      if (other != voq && eligible_through(other, since)) return 1;
    end
    return 2;
  endfunction

  // No other VOQ of the class backlogged or outstanding since the notification,
  // so no pass of the word can end while the turn goes on.
  function automatic bit alone_in_class(int voq);
    for (int i = 0; i < class_members[voq / DESTINATIONS].size(); i++) begin
      int other;
      other = class_members[voq / DESTINATIONS][i];
      if (other != voq && (port_backlogged[other] || backlog_end[other] >= announced_at[voq])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // DEFICIT STATES
  function automatic void set_deficit(int voq, int value, bit prepaid = 1'b0);
    option_t option;
    option.value = 16'(value);
    option.fresh = 1'b0;
    option.prepaid = prepaid;
    options[voq].delete();
    options[voq].push_back(option);
    deficit_known[voq] = 1'b1;
  endfunction

  function automatic void forget_deficit(int voq);
    options[voq].delete();
    deficit_known[voq] = 1'b0;
  endfunction

  // The deficit when the ports leave exactly one choice.
  function automatic bit known_deficit(int voq, output int value);
    value = 0;
    if (!deficit_known[voq] || options[voq].size() != 1) return 1'b0;
    value = int'(signed'(options[voq][0].value));
    return 1'b1;
  endfunction

  function automatic void add_folded(int value);
    option_t option;
    option.value = 16'(saturate(value));
    option.fresh = 1'b0;
    option.prepaid = 1'b0;
    foreach (folded[i]) if (folded[i] == option) return;
    folded.push_back(option);
  endfunction

  // At least one quantum, then as many as the sum needs to be positive.
  function automatic int add_quanta(int base, int quantum_bytes);
    int sum;
    sum = saturate(base + quantum_bytes);
    while (sum <= 0) sum = saturate(sum + quantum_bytes);
    return sum;
  endfunction

  // DRR FOLD OF A COMMAND
  // Each state the VOQ may be in gives the deficits that the interface allows
  // after the command. A removed entry had charged the packet already, and each
  // grant after a removal may add one more quantum before the packet leaves.
  // A zero-length send ends the turn and leaves a deficit of zero.
  function automatic void fold_command(int voq, int length);
    int quantum_bytes;
    int rule;
    bit alone;
    int first;
    int last;
    quantum_bytes = QUANTUM_UNIT * quantum[voq % DESTINATIONS];
    rule = debt_rule(voq);
    alone = alone_in_class(voq);
    folded.delete();
    if (!deficit_known[voq]) begin
      if (fresh[voq] && rule == 0 && withdraw_count[voq] == 0 &&
          announced_at[voq] > quantum_written_at[voq % DESTINATIONS])
        add_folded(length == 0 ? 0 : quantum_bytes - length);
    end else begin
      for (int i = 0; i < options[voq].size(); i++) begin
        int value;
        value = int'(signed'(options[voq][i].value));
        first = folded.size();
        if (options[voq][i].prepaid) begin
          if (value > 0) add_folded(value);
          add_folded(value + quantum_bytes);
        end else if (length == 0) begin
          add_folded(0);
        end else if (options[voq][i].fresh) begin
          if (value > 0 || rule != 1) add_folded(quantum_bytes - length);
          if (value <= 0 && rule != 0) add_folded(add_quanta(value, quantum_bytes) - length);
        end else if (value <= 0) begin
          add_folded(add_quanta(value, quantum_bytes) - length);
        end else begin
          add_folded(value - length);
          if (!alone) add_folded(saturate(value + quantum_bytes) - length);
        end
        last = folded.size();
        for (int k = first; k < last; k++) begin
          int charged;
          charged = int'(signed'(folded[k].value));
          for (int step = 0; step < withdraw_count[voq]; step++) begin
            charged = saturate(charged + quantum_bytes);
            add_folded(charged);
          end
        end
      end
    end
    options[voq] = folded;
    deficit_known[voq] = folded.size() != 0 && folded.size() <= OPTION_LIMIT;
    if (!deficit_known[voq]) options[voq].delete();
    withdraw_count[voq] = 0;
  endfunction

  // A command is a quantum's worth of bytes at most, sent or held.
  function automatic bit quantum_covers(int voq);
    int quantum_bytes;
    if (quantum_pending[voq % DESTINATIONS] != 0) return 1'b0;
    quantum_bytes = QUANTUM_UNIT * quantum[voq % DESTINATIONS];
    if (longest_sent[voq] > quantum_bytes) return 1'b0;
    for (int k = 0; k < packets[voq].size(); k++) if (int'(packets[voq][k]) > quantum_bytes) return 1'b0;
    return 1'b1;
  endfunction

  // QUEUE MANAGER ACTIONS
  function automatic void enqueue(int voq, int length);
    notify_item_t item;
    track(voq);
    if (packets[voq].size() == 0) begin
      item = '0;
      item.data = {2'b00, 6'd0, 14'(length), 10'(voq)};
      notify_fifo.push_back(item);
    end
    packets[voq].push_back(length);
  endfunction

  function automatic void grant(int voq);
    credit_item_t item;
    track(voq);
    item.voq = 10'(voq);
    item.credited = 1'b1;
    credit_fifo.push_back(item);
  endfunction

  function automatic void withdraw(int voq);
    credit_item_t item;
    track(voq);
    item.voq = 10'(voq);
    item.credited = 1'b0;
    credit_fifo.push_back(item);
  endfunction

  // CONFIGURATION PACKETS
  function automatic logic [31:0] config_packet(logic [1:0] kind, logic [1:0] table_select, int index, int data);
    config_tag = (config_tag + 1) % 16;
    return {kind, 4'(config_tag), table_select, 10'(index), 2'b00, 12'(data)};
  endfunction

  function automatic notify_item_t config_item(logic [31:0] packet, logic [31:0] expected, logic [31:0] mask);
    notify_item_t item;
    item = '0;
    item.data = packet;
    item.expected = expected;
    item.mask = mask;
    return item;
  endfunction

  function automatic void send_config(logic [31:0] packet, logic [31:0] expected, logic [31:0] mask);
    notify_fifo.push_back(config_item(packet, expected, mask));
  endfunction

  function automatic void config_write_quantum(int destination, int value);
    logic [31:0] packet;
    packet = config_packet(2'b01, 2'd0, destination, value);
    if (value == 0) send_config(packet, {2'b11, packet[29:24], 24'd0}, 32'hffff_ffff);
    else send_config(packet, {2'b10, packet[29:24], 12'd0, 12'(value)}, 32'hffff_ffff);
  endfunction

  // An empty mask marks a quantum read whose value is taken at its handshake.
  function automatic notify_item_t quantum_read_item(int destination);
    return config_item(config_packet(2'b10, 2'd0, destination, 0), '0, '0);
  endfunction

  // Only the header of a response whose data the bench cannot know.
  function automatic void send_config_header(logic [31:0] packet);
    if (packet[31:30] == 2'b11) send_config(packet, {2'b11, packet[29:24], 24'd0}, 32'hffff_ffff);
    else send_config(packet, {2'b10, packet[29:24], 24'd0}, 32'hff00_0000);
  endfunction

  function automatic void config_read_quantum(int destination);
    notify_fifo.push_back(quantum_read_item(destination));
  endfunction

  function automatic void config_read_deficit(int voq, int expected);
    config_read_deficit_word(voq, {8'd0, 16'(expected)});
  endfunction

  // Every bit of table 1, flags included.
  function automatic void config_read_deficit_word(int voq, logic [23:0] expected);
    logic [31:0] packet;
    packet = config_packet(2'b10, 2'd1, voq, 0);
    send_config(packet, {2'b10, packet[29:24], expected}, 32'hffff_ffff);
  endfunction

  function automatic bit word_holds_eligible(int voq);
    foreach (tracked_list[i]) begin
      int other;
      other = tracked_list[i];
      if (other / 32 == voq / 32 && announced[other] && packets[other].size() != 0 && credit_granted[other])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The summary bit is checked only where a VOQ of the word is eligible and
  // the word is at rest.
  function automatic notify_item_t eligibility_read_item(int voq, bit at_rest = 1'b1);
    logic [31:0] packet;
    bit summary;
    summary = at_rest && word_holds_eligible(voq);
    packet = config_packet(2'b10, 2'd3, voq, 0);
    return config_item(packet, {2'b10, packet[29:24], 21'd0, summary, credit_granted[voq], announced[voq]},
                       summary ? 32'hffff_ffff : 32'hffff_fffb);
  endfunction

  // Deficit, head and eligibility of a VOQ at rest. After a withdrawal the
  // deficit, fresh and prepaid bits are free until the next command.
  function automatic void config_read_state(int voq);
    logic [31:0] packet;
    notify_item_t item;
    packet = config_packet(2'b10, 2'd1, voq, 0);
    item = config_item(packet, {2'b10, packet[29:24], 7'd0, fresh[voq], 16'd0}, 32'hffff_0000);
    if (withdraw_count[voq] != 0) begin
      item.mask = 32'hfff6_0000;
    end else if (deficit_known[voq]) begin
      for (int i = 0; i < options[voq].size(); i++)
        item.alternatives[i] = {options[voq][i].prepaid, 2'b00, options[voq][i].fresh, options[voq][i].value};
      item.alternative_count = 5'(options[voq].size());
      item.mask = 32'hffff_ffff;
    end
    notify_fifo.push_back(item);
    packet = config_packet(2'b10, 2'd2, voq, 0);
    if (packets[voq].size() == 0)
      send_config(packet, {2'b10, packet[29:24], 9'd0, 1'b0, 14'd0}, 32'hffff_ffff);
    else
      send_config(packet, {2'b10, packet[29:24], 9'd0, 1'b1, 14'(packets[voq][0])}, 32'hffff_ffff);
    notify_fifo.push_back(eligibility_read_item(voq));
  endfunction

  // COMMAND STREAM
  task automatic check_dequeue(logic [31:0] word);
    int voq;
    int length;
    int turnaround;
    longint due;
    head_item_t item;
    arrival_t arrival;
    voq = int'(word[9:0]);
    length = int'(word[23:10]);
    track(voq);

    if (word[30:28] != 3'(voq >> 7)) fail($sformatf("command for VOQ %0d carries class %0d", voq, word[30:28]));
    if (word[27:24] != 4'd0) fail($sformatf("command for VOQ %0d has bits 27:24 set", voq));
    if (!announced[voq] || packets[voq].size() == 0) begin
      fail($sformatf("command for VOQ %0d, which is not backlogged", voq));
      return;
    end
    if (awaiting[voq]) begin
      early_commands++;
      fail($sformatf("command for VOQ %0d before the head return of its last command", voq));
    end
    if (command_due.exists(voq)) begin
      if (cycle != command_due[voq])
        fail($sformatf("command for VOQ %0d at edge %0d, expected at %0d", voq, cycle, command_due[voq]));
      command_due.delete(voq);
    end
    if (command_deadline.exists(voq)) begin
      if (int'(cycle - command_since[voq]) > deadline_worst) deadline_worst = int'(cycle - command_since[voq]);
      command_deadline.delete(voq);
    end
    if (order_class == voq / DESTINATIONS && order_expected.size() != 0) begin
      if (voq != order_expected[0])
        fail($sformatf("command for VOQ %0d where VOQ %0d is next in round-robin order", voq, order_expected[0]));
      void'(order_expected.pop_front());
    end
    if (voq == stall_voq) begin
      for (int i = 0; i < stall_reads; i++) notify_fifo.push_back(quantum_read_item(i));
      stall_voq = -1;
    end
    if (priority_watch) begin
      int waiting;
      int longest;
      longest = priority_wait(voq / DESTINATIONS, waiting);
      if (longest > priority_wait_worst) priority_wait_worst = longest;
      if (longest > PRIORITY_LIMIT)
        fail($sformatf("command for VOQ %0d of class %0d while class %0d has waited %0d cycles since VOQ %0d settled",
                       voq, voq / DESTINATIONS, waiting / DESTINATIONS, longest, waiting));
    end
    class_commanded_at[voq / DESTINATIONS] = cycle;
    class_commands[voq / DESTINATIONS]++;
    if (clear_watched[voq] && credit_until[voq] != NEVER && cycle >= fabric_low_cycle &&
        int'(cycle - fabric_low_cycle) > clear_last_edge)
      clear_last_edge = int'(cycle - fabric_low_cycle);
    if (cycle > credit_until[voq]) begin
      if (credit_until[voq] < 0) fail($sformatf("command for VOQ %0d, which was never credited", voq));
      else fail($sformatf("command for VOQ %0d, %0d edges after its credit ended", voq, cycle - credit_until[voq]));
    end
    if (length != int'(packets[voq][0]))
      fail($sformatf("command for VOQ %0d carries length %0d, head is %0d", voq, length, packets[voq][0]));

    // DRR fold, visits that send nothing included
    fold_command(voq, length);
    fresh[voq] = 1'b0;
    if (length > longest_sent[voq]) longest_sent[voq] = length;

    // queue manager
    void'(packets[voq].pop_front());
    bytes_sent[voq] += length;
    commands_sent[voq]++;
    if (voq == spacing_voq && cycle - commanded_at[voq] < spacing_least) spacing_least = int'(cycle - commanded_at[voq]);
    commanded_at[voq] = cycle;
    dequeue_count++;
    if (share_class == voq / DESTINATIONS) begin
      share_count++;
      if (share_count == share_target) bytes_snapshot = bytes_sent;
    end
    if (chain_next[voq] >= 0 && packets[voq].size() == chain_trigger)
      repeat (chain_depth)
        enqueue(chain_next[voq], random_range(length_low[chain_next[voq]], length_high[chain_next[voq]]));
    if (packets[voq].size() < keep_depth[voq] && refill_left[voq] > 0) begin
      packets[voq].push_back(random_range(length_low[voq], length_high[voq]));
      refill_left[voq]--;
    end
    awaiting[voq] = 1'b1;
    awaiting_count++;
    turnaround = turnaround_fixed[voq] > 0 ? turnaround_fixed[voq] : random_range(turnaround_low, turnaround_high);
    item.due = cycle + turnaround;
    if (packets[voq].size() == 0) begin
      announced[voq] = 1'b0;
      item.data = {7'd0, 1'b1, 14'd0, 10'(voq)};
      if (respawn_left[voq] > 0) begin
        respawn_left[voq]--;
        due = longint'(item.due) + longint'(respawn_offset[voq]) - 1;
        if (due <= cycle) due = cycle + 1;
        arrival.due = due;
        arrival.voq = 10'(voq);
        arrival.length = 14'(random_range(length_low[voq], length_high[voq]));
        arrivals.push_back(arrival);
      end
    end else begin
      item.data = {7'd0, 1'b0, 14'(packets[voq][0]), 10'(voq)};
    end
    head_list.push_back(item);

    if (latency_voq >= 0) begin
      if (latency_voq == voq) begin
        if (cycle - latency_start > LATENCY_LIMIT)
          fail($sformatf("idle latency %0d cycles for VOQ %0d", cycle - latency_start, voq));
        else if (latency_exact != 0 && cycle - latency_start != latency_exact)
          fail($sformatf("idle latency %0d cycles for VOQ %0d, expected %0d", cycle - latency_start, voq,
                         latency_exact));
        if (int'(cycle - latency_start) > latency_worst) latency_worst = int'(cycle - latency_start);
        latency_last = int'(cycle - latency_start);
        latency_measured++;
      end
      latency_voq = -1;
    end
  endtask

  task automatic check_response(logic [31:0] word);
    response_t expected;
    response_count++;
    last_response = word;
    if (responses.size() == 0) begin
      fail($sformatf("configuration response %h with no configuration packet open", word));
      return;
    end
    expected = responses.pop_front();
    if (expected.alternative_count != 0) begin
      bit matched;
      logic [31:0] choice;
      matched = 1'b0;
      for (int i = 0; i < int'(expected.alternative_count); i++) begin
        choice = {expected.expected[31:20], expected.alternatives[i]};
        if ((word & expected.mask) == (choice & expected.mask)) matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("configuration response %h, expected %h under mask %h or one of %0d other deficit states",
                       word, {expected.expected[31:20], expected.alternatives[0]}, expected.mask,
                       expected.alternative_count - 1));
    end else if ((word & expected.mask) != (expected.expected & expected.mask))
      fail($sformatf("configuration response %h, expected %h under mask %h", word, expected.expected, expected.mask));
    if (expected.quantum_write) quantum_pending[expected.quantum_destination]--;
  endtask

  // HANDSHAKES
  task automatic accept_notify(notify_item_t item);
    int voq;
    int destination;
    response_t response;
    logic [31:0] data;
    data = item.data;
    if (latency_voq >= 0) latency_voq = -1;
    if (data[31:30] == 2'b00) begin
      voq = int'(data[9:0]);
      if (awaiting[voq]) early_notifications++;
      announced[voq] = 1'b1;
      announced_at[voq] = cycle;
      if (!port_backlogged[voq]) begin
        port_backlogged[voq] = 1'b1;
        backlog_start[voq] = cycle;
      end
      fresh[voq] = 1'b1;
      for (int i = 0; i < options[voq].size(); i++) options[voq][i].fresh = 1'b1;
      if (credit_until[voq] != NEVER && credit_until[voq] >= cycle) withdraw_count[voq]++;
      if (latency_due.exists(voq)) begin
        command_due[voq] = cycle + latency_due[voq];
        latency_due.delete(voq);
      end
      if (deadline_request.exists(voq)) begin
        command_deadline[voq] = cycle + deadline_request[voq];
        command_since[voq] = cycle;
        deadline_request.delete(voq);
      end
      if (cycle - last_activity >= SETTLE_IDLE && awaiting_count == 0 && responses.size() == 0 &&
          credited_now(voq) && cycle - credited_at[voq] >= CREDIT_SETTLE && !other_eligible_since(voq, cycle) &&
          first_visit_sends(voq)) begin
        latency_voq = voq;
        latency_start = cycle;
      end
    end else begin
      response.expected = item.expected;
      response.mask = item.mask;
      response.alternatives = item.alternatives;
      response.alternative_count = item.alternative_count;
      if (item.mask == '0) begin
        response.expected = {2'b10, data[29:24], 12'd0, 12'(quantum[data[20:14]])};
        response.mask = 32'hffff_ffff;
      end
      response.accepted = cycle;
      response.late = 1'b0;
      response.quantum_write = 1'b0;
      response.quantum_destination = data[20:14];
      if (data[31:30] == 2'b01 && data[25:24] == 2'd0 && data[11:0] != 12'd0) begin
        destination = int'(data[20:14]);
        response.quantum_write = 1'b1;
        quantum[destination] = int'(data[11:0]);
        quantum_pending[destination]++;
        quantum_written_at[destination] = cycle;
        for (int class_index = 0; class_index < 8; class_index++) begin
          voq = voq_of(class_index, destination);
          if (packets[voq].size() != 0 || awaiting[voq]) forget_deficit(voq);
        end
      end
      responses.push_back(response);
    end
  endtask

  task automatic accept_head(logic [31:0] data);
    int voq;
    int index;
    voq = int'(data[9:0]);
    index = -1;
    foreach (head_list[i]) if (index < 0 && head_list[i].data[9:0] == data[9:0]) index = i;
    if (index < 0) begin
      fail("bench head stream out of step");
      return;
    end
    head_list.delete(index);
    awaiting[voq] = 1'b0;
    awaiting_count--;
    returned_at[voq] = cycle;
    if (data[24] && !announced[voq]) begin
      port_backlogged[voq] = 1'b0;
      backlog_end[voq] = cycle;
    end
    if (return_due.exists(voq) && !data[24]) begin
      command_due[voq] = cycle + return_due[voq];
      return_due.delete(voq);
    end
  endtask

  // The window grows by two edges for each credit that may still wait ahead
  // in the FIFO, and by one edge of arbitration.
  function automatic longint withdrawal_end();
    int ahead;
    longint start;
    while (credit_accepts.size() != 0 && cycle - credit_accepts[0] > 24) void'(credit_accepts.pop_front());
    ahead = credit_accepts.size() > 8 ? 8 : credit_accepts.size();
    start = cycle + 1;
    if (!core_rst_n) start = cycle + 1000;
    else if (core_release_cycle + 1 + CORE_READY_EDGES > start) start = core_release_cycle + 1 + CORE_READY_EDGES;
    return start + WITHDRAW_EDGES + 2 * ahead + 1;
  endfunction

  task automatic accept_credit(credit_item_t item);
    int voq;
    voq = int'(item.voq);
    credit_granted[voq] = item.credited;
    if (item.credited) begin
      if (credit_until[voq] != NEVER) credited_at[voq] = cycle > clear_end ? cycle : clear_end;
      credit_until[voq] = NEVER;
    end else if (credit_until[voq] == NEVER) begin
      credit_until[voq] = withdrawal_end();
      if (packets[voq].size() != 0 || awaiting[voq]) withdraw_count[voq]++;
    end
    credit_accepts.push_back(cycle);
  endtask

  // CONDITIONS
  // The first visit of a notified VOQ sends when its debt is surely waived or
  // when every state it may be in has a positive sum with one quantum.
  function automatic bit first_visit_sends(int voq);
    if (!other_eligible_since(voq, cycle - WAIVER_IDLE)) return 1'b1;
    if (!deficit_known[voq] || withdraw_count[voq] != 0) return 1'b0;
    for (int i = 0; i < options[voq].size(); i++)
      if (int'(signed'(options[voq][i].value)) + QUANTUM_UNIT * quantum[voq % DESTINATIONS] <= 0 ||
          options[voq][i].prepaid)
        return 1'b0;
    return 1'b1;
  endfunction

  // Throughput clause: the top backlogged class holds LOOKAHEAD_ENTRIES VOQs
  // that are backlogged, credited and not awaiting their head return, and
  // each of its quanta covers every length that its VOQs have sent or hold.
  function automatic bit rate_condition();
    int top;
    int count;
    top = -1;
    count = 0;
    foreach (tracked_list[i]) begin
      int voq;
      voq = tracked_list[i];
      if (announced[voq] && packets[voq].size() != 0 && credit_until[voq] >= cycle && voq / DESTINATIONS > top)
        top = voq / DESTINATIONS;
    end
    if (top < 0) return 1'b0;

    for (int i = 0; i < class_members[top].size(); i++) begin
      int voq;
      voq = class_members[top][i];
      if ((announced[voq] && packets[voq].size() != 0 || awaiting[voq]) && credit_until[voq] >= cycle &&
          !quantum_covers(voq))
        return 1'b0;
    end

    for (int i = 0; i < class_members[top].size(); i++)
      if (settled(class_members[top][i])) count++;
    return count >= lookahead_entries;
  endfunction

  // Backlogged, credited and not awaiting its head return, each for long
  // enough that the block has taken it in.
  function automatic bit settled(int voq);
    return announced[voq] && packets[voq].size() != 0 && !awaiting[voq] && credited_now(voq) &&
           cycle - credited_at[voq] >= CREDIT_SETTLE && cycle - announced_at[voq] >= NOTIFY_SETTLE &&
           cycle - returned_at[voq] >= RETURN_SETTLE;
  endfunction

  // Command slots taken by responses and by the classes above a class.
  function automatic longint slots_above(int class_index);
    longint count;
    count = response_count;
    for (int upper = class_index + 1; upper < 8; upper++) count += class_commands[upper];
    return count;
  endfunction

  // The longest wait of a class above for a command since a VOQ of it
  // settled, and that VOQ. Row J counts from the accepting edge and leaves
  // out the command slots of the classes above, and a command of the class
  // after the accepting edge meets it for that VOQ.
  function automatic int priority_wait(int class_index, output int waiting);
    int longest;
    longest = 0;
    waiting = -1;
    for (int upper = class_index + 1; upper < 8; upper++)
      for (int i = 0; i < class_members[upper].size(); i++) begin
        int voq;
        int waited;
        voq = class_members[upper][i];
        if (ready_since[voq] != NEVER && class_commanded_at[upper] <= ready_since[voq] - NOTIFY_SETTLE) begin
          waited = int'(cycle - ready_since[voq] - (slots_above(upper) - slots_at_ready[voq]));
          if (waited > longest) begin
            longest = waited;
            waiting = voq;
          end
        end
      end
    return longest;
  endfunction

  // Credit clears that meet a core reset or its sweep run again after the
  // sweep, and so do the credits that wait behind them.
  function automatic void extend_clear();
    longint ready_edge;
    if (!core_rst_n) ready_edge = cycle + 1000;
    else ready_edge = core_release_cycle + 1 + CORE_READY_EDGES;
    if (ready_edge + FABRIC_CLEAR_EDGES > clear_end) begin
      for (int voq = 0; voq < VOQS; voq++) begin
        if (credit_until[voq] != NEVER && credit_until[voq] >= cycle) credit_until[voq] = ready_edge + FABRIC_CLEAR_EDGES;
        if (credit_until[voq] == NEVER && credited_at[voq] < ready_edge + FABRIC_CLEAR_EDGES)
          credited_at[voq] = ready_edge + FABRIC_CLEAR_EDGES;
      end
      clear_end = ready_edge + FABRIC_CLEAR_EDGES;
    end
  endfunction

  // QUEUE MANAGER RESET
  function automatic void reset_queue_manager();
    foreach (tracked_list[i]) begin
      int voq;
      voq = tracked_list[i];
      packets[voq].delete();
      announced[voq] = 1'b0;
      awaiting[voq] = 1'b0;
      set_deficit(voq, 0);
      fresh[voq] = 1'b0;
      withdraw_count[voq] = 0;
      if (port_backlogged[voq]) backlog_end[voq] = cycle;
      port_backlogged[voq] = 1'b0;
      longest_sent[voq] = 0;
      chain_next[voq] = -1;
      keep_depth[voq] = 0;
      refill_left[voq] = 0;
      respawn_left[voq] = 0;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      quantum[d] = QUANTUM_RESET;
      quantum_pending[d] = 0;
    end
    notify_fifo.delete();
    head_list.delete();
    arrivals.delete();
    responses.delete();
    awaiting_count = 0;
    latency_voq = -1;
    condition_run = 0;
    command_deadline.delete();
  endfunction

  // CORE MONITOR
  always @(posedge core_clk) begin
    notify_item_t item;
    int late [$];
    cycle = cycle + 1;
    if (!core_rst_n) core_reset_edges++;
    else core_reset_edges = 0;

    // unknowns and reset behaviour
    if (x_checks) begin
      if ($isunknown(qm_notify_ready) || $isunknown(qm_head_ready) || $isunknown(cmd_valid))
        fail("unknown value on a core output");
      if ($isunknown(cmd_data)) fail("cmd_data unknown");
    end
    if (core_reset_edges > READY_DROP_EDGES || (core_rst_n && cycle - core_release_cycle <= SWEEP_CYCLES + 1)) begin
      if (qm_notify_ready !== 1'b0 || qm_head_ready !== 1'b0) fail("queue-manager ready high during core reset or sweep");
      if (cmd_valid !== 1'b0) fail("cmd_valid high during core reset or sweep");
    end
    if (core_ready_watch && qm_notify_ready === 1'b1 && qm_head_ready === 1'b1) begin
      $display("core readies high %0d edges after the core reset", cycle - core_release_cycle - 1);
      core_ready_watch = 1'b0;
    end

    // fabric reset window
    if (fabric_rst_n === 1'b0 && !fabric_low_seen) begin
      fabric_low_seen = 1'b1;
      fabric_low_cycle = cycle;
      if (cycle + FABRIC_CLEAR_EDGES > clear_end) clear_end = cycle + FABRIC_CLEAR_EDGES;
      if (!core_rst_n || cycle - core_release_cycle <= CORE_READY_EDGES) extend_clear();
      for (int voq = 0; voq < VOQS; voq++) begin
        if (credit_until[voq] >= cycle && (packets[voq].size() != 0 || awaiting[voq])) withdraw_count[voq]++;
        if (credit_until[voq] >= cycle) credit_until[voq] = clear_end;
      end
    end
    if (fabric_rst_n === 1'b1) fabric_low_seen = 1'b0;

    if (core_rst_n && running) begin
      // commands
      if (cmd_valid === 1'b1) begin
        if (trace) $display("T %0d C %h", cycle, cmd_data);
        last_activity = cycle;
        if (cmd_data[31]) check_response(cmd_data);
        else check_dequeue(cmd_data);
      end
      if (responses.size() != 0 && !responses[0].late && cycle - responses[0].accepted > RESPONSE_LIMIT) begin
        fail($sformatf("no configuration response %0d edges after its packet", RESPONSE_LIMIT));
        responses[0].late = 1'b1;
      end

      // one grant per cycle under the throughput clause
      if (condition_run >= RATE_HOLD) condition_cycles++;
      if (condition_run >= RATE_HOLD && cmd_valid !== 1'b1) begin
        rate_misses++;
        fail($sformatf("no command while the top class held %0d VOQs ready under the throughput clause",
                       lookahead_entries));
      end
      if (rate_condition()) condition_run++;
      else condition_run = 0;

      // settled spans for the priority watch
      if (priority_watch)
        foreach (tracked_list[i]) begin
          if (!settled(tracked_list[i])) ready_since[tracked_list[i]] = NEVER;
          else if (ready_since[tracked_list[i]] == NEVER) begin
            ready_since[tracked_list[i]] = cycle;
            slots_at_ready[tracked_list[i]] = slots_above(tracked_list[i] / DESTINATIONS);
          end
        end

      late.delete();
      foreach (command_due[voq]) if (cycle > command_due[voq]) late.push_back(voq);
      foreach (late[i]) begin
        fail($sformatf("no command for VOQ %0d by edge %0d", late[i], command_due[late[i]]));
        command_due.delete(late[i]);
      end
      late.delete();
      foreach (command_deadline[voq]) if (cycle > command_deadline[voq]) late.push_back(voq);
      foreach (late[i]) begin
        fail($sformatf("no command for VOQ %0d within %0d edges of its notification", late[i],
                       command_deadline[late[i]] - command_since[late[i]]));
        command_deadline.delete(late[i]);
      end

      // idle latency
      if (latency_voq >= 0 && cycle - latency_start > LATENCY_LIMIT) begin
        fail($sformatf("no command for idle VOQ %0d within %0d cycles", latency_voq, LATENCY_LIMIT));
        latency_voq = -1;
      end

      // notify stream
      if (qm_notify_valid && qm_notify_ready === 1'b1) begin
        notify_taken = 1'b1;
        if (trace) $display("T %0d N %h", cycle, qm_notify_data);
        if (notify_fifo.size() == 0) fail("bench notify stream out of step");
        else begin
          item = notify_fifo.pop_front();
          accept_notify(item);
        end
        last_activity = cycle;
      end

      // head stream
      if (qm_head_valid && qm_head_ready === 1'b1) begin
        head_taken = 1'b1;
        if (trace) $display("T %0d H %h", cycle, qm_head_data);
        if (latency_voq >= 0) latency_voq = -1;
        accept_head(qm_head_data);
        last_activity = cycle;
      end

      // arrivals
      for (int i = 0; i < arrivals.size(); i++) begin
        if (arrivals[i].due <= cycle) begin
          enqueue(int'(arrivals[i].voq), int'(arrivals[i].length));
          arrivals.delete(i);
          i--;
        end
      end
    end
    -> core_tick;
  end

  // CORE DRIVER
  always @(negedge core_clk) begin
    int pick;
    if (core_assert_request) begin
      if (trace) $display("T %0d R core", cycle);
      core_rst_n = 1'b0;
      core_assert_request = 1'b0;
      core_assert_cycle = cycle;
      reset_queue_manager();
    end
    if (core_release_request) begin
      core_rst_n = 1'b1;
      core_release_request = 1'b0;
      core_release_cycle = cycle;
      core_ready_watch = 1'b1;
      if (clear_end > core_assert_cycle || !fabric_rst_n) extend_clear();
      if (core_offer) begin
        notify_fifo.push_front(core_offer_item);
        notify_force = 1'b1;
        core_offer = 1'b0;
      end
    end

    if (!core_rst_n) begin
      qm_notify_valid = 1'b0;
      qm_head_valid = 1'b0;
    end else begin
      // any head return that is due, in command order
      if (qm_head_valid && !head_taken) begin
        // held until accepted
      end else begin
        pick = -1;
        foreach (head_list[i]) if (pick < 0 && head_list[i].due <= cycle + 1) pick = i;
        qm_head_valid = pick >= 0;
        if (pick >= 0) qm_head_data = head_list[pick].data;
      end

      if (qm_notify_valid && !notify_taken) begin
        // held until accepted
      end else if (notify_fifo.size() != 0 && (notify_force || random_range(1, 100) > notify_gap_pct) &&
                   !(bank_aside && notify_fifo[0].data[31:30] == 2'b00 && qm_head_valid &&
                     notify_fifo[0].data[1:0] == qm_head_data[1:0])) begin
        qm_notify_valid = 1'b1;
        qm_notify_data = notify_fifo[0].data;
      end else begin
        qm_notify_valid = 1'b0;
      end
    end
    notify_taken = 1'b0;
    notify_force = 1'b0;
    head_taken = 1'b0;
  end

  // FABRIC MONITOR
  always @(posedge fabric_clk) begin
    credit_item_t item;
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      fabric_release_edges = 0;
    end else begin
      fabric_reset_edges = 0;
      fabric_release_edges++;
    end

    if (x_checks && $isunknown(fab_credit_ready)) fail("unknown value on fab_credit_ready");
    if ((fabric_reset_edges > READY_DROP_EDGES || (fabric_rst_n && fabric_release_edges <= 2)) &&
        fab_credit_ready !== 1'b0)
      fail("fab_credit_ready high during fabric reset");
    if (fabric_ready_watch && fabric_rst_n && fab_credit_ready === 1'b1) begin
      $display("fab_credit_ready high %0d fabric edges after the fabric reset", fabric_release_edges - 1);
      fabric_ready_watch = 1'b0;
    end

    if (fabric_rst_n && fab_credit_valid && fab_credit_ready === 1'b1) begin
      credit_taken = 1'b1;
      if (trace) $display("T %0d F %h", cycle, fab_credit_data);
      item = credit_fifo.pop_front();
      last_activity = cycle;
      if (latency_voq >= 0) latency_voq = -1;
      accept_credit(item);
    end
  end

  // FABRIC DRIVER
  always @(negedge fabric_clk) begin
    if (fabric_assert_request) begin
      if (trace) $display("T %0d R fabric", cycle);
      fabric_rst_n = 1'b0;
      fabric_assert_request = 1'b0;
      credit_fifo.delete();
      foreach (credit_granted[voq]) credit_granted[voq] = 1'b0;
    end
    if (fabric_release_request) begin
      fabric_rst_n = 1'b1;
      fabric_release_request = 1'b0;
      fabric_ready_watch = 1'b1;
      if (fabric_offer) begin
        credit_fifo.push_front(fabric_offer_item);
        credit_force = 1'b1;
        fabric_offer = 1'b0;
      end
    end

    if (!fabric_rst_n) begin
      fab_credit_valid = 1'b0;
    end else if (fab_credit_valid && !credit_taken) begin
      // held until accepted
    end else if (credit_fifo.size() != 0 && (credit_force || random_range(1, 100) > credit_gap_pct)) begin
      fab_credit_valid = 1'b1;
      fab_credit_data = {5'd0, credit_fifo[0].credited, credit_fifo[0].voq};
    end else begin
      fab_credit_valid = 1'b0;
    end
    credit_taken = 1'b0;
    credit_force = 1'b0;
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_quiet(int count);
    longint start;
    start = cycle;
    while (cycle - last_activity < count || notify_fifo.size() != 0 || credit_fifo.size() != 0 ||
           head_list.size() != 0 || arrivals.size() != 0 || responses.size() != 0) begin
      @(core_tick);
      if (cycle - start > 50000) begin
        fail("bench never became quiet");
        return;
      end
    end
  endtask

  task automatic wait_credits();
    longint start;
    start = cycle;
    while (credit_fifo.size() != 0 || fab_credit_valid) begin
      @(core_tick);
      if (cycle - start > 20000) begin
        fail("credit stream stalled");
        return;
      end
    end
    wait_cycles(CREDIT_SETTLE);
  endtask

  task automatic wait_clear();
    while (cycle < clear_end) @(core_tick);
  endtask

  task automatic wait_until_served(int voq, longint since, int limit);
    longint start;
    start = cycle;
    while (commanded_at[voq] <= since) begin
      @(core_tick);
      if (cycle - start > limit) begin
        fail($sformatf("VOQ %0d got no command", voq));
        return;
      end
    end
  endtask

  task automatic wait_sent(int voq, int limit);
    longint start;
    start = cycle;
    while (packets[voq].size() != 0 || awaiting[voq]) begin
      @(core_tick);
      if (cycle - start > limit) begin
        fail($sformatf("VOQ %0d still holds %0d packets", voq, packets[voq].size()));
        return;
      end
    end
  endtask

  function automatic bit served_out();
    if (notify_fifo.size() != 0 || head_list.size() != 0 || arrivals.size() != 0 || credit_fifo.size() != 0 ||
        responses.size() != 0 || awaiting_count != 0)
      return 1'b0;
    foreach (tracked_list[i]) begin
      int voq;
      voq = tracked_list[i];
      if (packets[voq].size() != 0 && credit_until[voq] == NEVER) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (!served_out()) begin
      @(core_tick);
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        foreach (tracked_list[i]) begin
          int voq;
          voq = tracked_list[i];
          if (packets[voq].size() != 0 && credit_until[voq] == NEVER)
            $display("  VOQ %0d holds %0d packets, announced %0d, awaiting %0d", voq, packets[voq].size(),
                     announced[voq], awaiting[voq]);
        end
        $display("  open: notify %0d, head %0d, credit %0d, responses %0d, awaiting %0d, arrivals %0d",
                 notify_fifo.size(), head_list.size(), credit_fifo.size(), responses.size(), awaiting_count,
                 arrivals.size());
        return;
      end
    end
    wait_quiet(SETTLE_IDLE);
  endtask

  // A VOQ that was never notified has never been visited, so its deficit
  // word reads zero. Class 0 and the class that differs in bit 1 share the
  // leaf-word index of every tracked VOQ.
  task automatic check_untouched();
    bit asked [VOQS];
    int count;
    count = 0;
    foreach (tracked_list[i]) begin
      int mirror [2];
      mirror[0] = voq_of(0, tracked_list[i] % DESTINATIONS);
      mirror[1] = tracked_list[i] ^ 256;
      foreach (mirror[k]) begin
        if (!tracked[mirror[k]] && !asked[mirror[k]] && count < 256) begin
          asked[mirror[k]] = 1'b1;
          config_read_deficit(mirror[k], 0);
          count++;
        end
      end
    end
  endtask

  task automatic check_rest();
    wait_quiet(READ_IDLE);
    foreach (tracked_list[i]) config_read_state(tracked_list[i]);
    check_untouched();
    drain(20000);
  endtask

  // RESETS
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (qm_notify_ready !== 1'b1 || qm_head_ready !== 1'b1 || fab_credit_ready !== 1'b1) begin
      @(core_tick);
      if (cycle - start > CORE_READY_EDGES + 200) begin
        fail("ready outputs stay low after reset");
        return;
      end
    end
  endtask

  task automatic power_up();
    repeat (4) @(posedge core_clk);
    x_checks = 1'b1;
    repeat (16) @(posedge core_clk);
    fabric_release_request = 1'b1;
    core_release_request = 1'b1;
    @(posedge core_clk);
    running = 1'b1;
    wait_ready();
    wait_clear();
  endtask

  task automatic core_reset_assert();
    @(core_tick);
    core_assert_request = 1'b1;
    @(core_tick);
    running = 1'b0;
  endtask

  task automatic core_reset_release(bit offer, notify_item_t item);
    core_offer_item = item;
    core_offer = offer;
    core_release_request = 1'b1;
    @(core_tick);
    running = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    @(core_tick);
    fabric_assert_request = 1'b1;
    @(posedge fabric_clk);
    @(core_tick);
  endtask

  task automatic fabric_reset_release(int offer_voq);
    fabric_offer_item.voq = 10'(offer_voq);
    fabric_offer_item.credited = 1'b1;
    fabric_offer = offer_voq >= 0;
    fabric_release_request = 1'b1;
    @(posedge fabric_clk);
    @(core_tick);
  endtask

  // RATE WINDOW
  task automatic measure_rate(int length, string figure, output real rate);
    longint start_count;
    longint start_responses;
    start_count = dequeue_count;
    start_responses = response_count;
    wait_cycles(length);
    rate = 100.0 * real'(dequeue_count - start_count) / real'(length);
    if (response_count != start_responses) fail("configuration response inside a rate window");
    $display("FIGURE %s %0.1f", figure, rate);
  endtask

  // TRAFFIC SHAPES
  function automatic void deep_voq(int voq, int depth, int total, int low, int high);
    keep_depth[voq] = depth;
    refill_left[voq] = total - depth;
    length_low[voq] = low;
    length_high[voq] = high;
    for (int i = 0; i < depth; i++) enqueue(voq, random_range(low, high));
  endfunction

  function automatic void single_voq(int voq, int respawns, int offset, int low, int high);
    keep_depth[voq] = 0;
    refill_left[voq] = 0;
    respawn_left[voq] = respawns;
    respawn_offset[voq] = offset;
    length_low[voq] = low;
    length_high[voq] = high;
    enqueue(voq, random_range(low, high));
  endfunction

  function automatic void stop_refills();
    foreach (tracked_list[i]) begin
      refill_left[tracked_list[i]] = 0;
      respawn_left[tracked_list[i]] = 0;
    end
  endfunction

  // CASE FILES
  task automatic load_voq_cases(string file);
    foreach (voq_cases[i]) voq_cases[i] = '1;
    $readmemh(file, voq_cases);
    case_count = 0;
    while (case_count < 64 && voq_cases[case_count] !== '1) case_count++;
    if (case_count == 0) fail($sformatf("no cases read from %s", file));
  endtask

  function automatic int case_voq(int i);
    return int'(voq_cases[i][79:68]);
  endfunction

  function automatic int case_quantum(int i);
    return int'(voq_cases[i][67:56]);
  endfunction

  function automatic int case_length(int i);
    return int'(voq_cases[i][55:40]);
  endfunction

  function automatic int case_number(int i);
    return int'(voq_cases[i][39:24]);
  endfunction

  function automatic int case_value(int i);
    return int'(voq_cases[i][23:0]);
  endfunction

  function automatic int case_deficit(int i);
    return int'(signed'(voq_cases[i][15:0]));
  endfunction

  function automatic void expect_fold(int voq, int expected);
    int value;
    if (!known_deficit(voq, value))
      fail($sformatf("bench fold leaves the deficit of VOQ %0d open, model %0d", voq, expected));
    else if (value != expected)
      fail($sformatf("bench fold gives deficit %0d for VOQ %0d, model %0d", value, voq, expected));
  endfunction

  function automatic void set_quantum(int destination, int value);
    if (quantum[destination] != value) config_write_quantum(destination, value);
  endfunction

  // RUN: WORKLOAD
  // At one grant per cycle the head stream runs full, so a head return that
  // waits on a bank clash is never made up and adds to the QM turnaround. The
  // window therefore carries no notifications, and the top class has enough
  // deep VOQs to stay at the throughput clause's condition.
  task automatic run_workload();
    real rate;
    int top [$];
    int sparse [$];
    turnaround_low = 2;
    turnaround_high = 4;

    // four classes credited, the top one over all four leaf words
    for (int word = 0; word < 4; word++)
      for (int k = 0; k < 16; k++) top.push_back(voq_of(7, word * 32 + k * 2 + word % 2));
    foreach (top[i]) grant(top[i]);
    for (int k = 0; k < 16; k++) grant(voq_of(6, k * 8 + 1));
    for (int k = 0; k < 16; k++) grant(voq_of(3, k * 8 + 5));
    for (int k = 0; k < 8; k++) grant(voq_of(0, k * 16 + 7));
    wait_credits();

    // lower classes backlogged first, then the top class
    for (int k = 0; k < 16; k++) deep_voq(voq_of(6, k * 8 + 1), 4, 12, 64, 1500);
    for (int k = 0; k < 16; k++) deep_voq(voq_of(3, k * 8 + 5), 2, 4, 64, 512);
    for (int k = 0; k < 8; k++) deep_voq(voq_of(0, k * 16 + 7), 3, 6, 1000, 9000);
    wait_cycles(40);
    foreach (top[i]) deep_voq(top[i], 12, 70, 64, 1024);
    wait_cycles(200);

    // re-grants on the credit lane during the window
    fork
      for (int i = 0; i < 600; i++) begin
        grant(i % 2 == 0 ? top[(i / 2) % top.size()] : voq_of(6, (i % 16) * 8 + 1));
        wait_cycles(5);
      end
    join_none
    measure_rate(3000, "grant_rate_pct", rate);
    if (rate < 100.0) fail($sformatf("workload grant rate %0.1f%% below 100%%", rate));
    stop_refills();
    drain(40000);

    // every VOQ of the top class
    for (int d = 0; d < 128; d++) grant(voq_of(7, d));
    wait_credits();
    for (int d = 0; d < 128; d++) deep_voq(voq_of(7, d), 3, 12, 64, 1024);
    wait_cycles(160);
    measure_rate(800, "spread_dense_grant_rate_pct", rate);
    if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% with every VOQ eligible", rate));
    stop_refills();
    drain(20000);

    // a few VOQs in each leaf word
    sparse = '{0, 17, 31, 33, 40, 63, 70, 80, 95, 96, 112, 127};
    foreach (sparse[i]) deep_voq(voq_of(7, sparse[i]), 4, 100, 64, 1024);
    wait_cycles(60);
    measure_rate(800, "spread_sparse_grant_rate_pct", rate);
    if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% with sparse leaf words", rate));
    stop_refills();
    drain(20000);

    // each lower class on top in turn, with the class below it starved
    for (int class_index = 6; class_index >= 0; class_index--) begin
      int upper [$];
      int lower [$];
      for (int k = 0; k < 12; k++) upper.push_back(voq_of(class_index, (k % 4) * 32 + (k * 13 + class_index * 5) % 32));
      if (class_index > 0)
        for (int k = 0; k < 6; k++) lower.push_back(voq_of(class_index - 1, k * 21 + class_index));
      foreach (upper[i]) grant(upper[i]);
      foreach (lower[i]) grant(lower[i]);
      wait_credits();
      foreach (lower[i]) deep_voq(lower[i], 2, 4, 64, 1024);
      foreach (upper[i]) deep_voq(upper[i], 4, 60, 64, 1024);
      wait_cycles(60);
      measure_rate(300, $sformatf("class%0d_grant_rate_pct", class_index), rate);
      if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% with class %0d on top", rate, class_index));
      stop_refills();
      drain(20000);
    end
    for (int class_index = 7; class_index >= 0; class_index--) spread_refill(class_index);
    check_rest();
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int voq;
    latency_exact = 6;
    load_voq_cases("tests/cases/latency.hex");
    for (int i = 0; i < case_count; i++) set_quantum(case_voq(i) % DESTINATIONS, case_quantum(i));
    for (int i = 0; i < case_count; i++) if (!tracked[case_voq(i)]) grant(case_voq(i));
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    // one idle notification at a time, deficit read after each
    for (int i = 0; i < case_count; i++) begin
      voq = case_voq(i);
      enqueue(voq, case_length(i));
      wait_quiet(READ_IDLE);
      expect_fold(voq, case_deficit(i));
      config_read_deficit(voq, case_deficit(i));
      wait_quiet(WAIVER_IDLE);
    end
    $display("FIGURE idle_latency_cycles %0d", latency_worst);
    if (latency_measured != case_count)
      fail($sformatf("%0d of %0d idle notifications measured", latency_measured, case_count));

    // every class and leaf word, several bit positions
    for (int class_index = 0; class_index < 8; class_index++)
      for (int word = 0; word < 4; word++)
        for (int k = 0; k < 3; k++) grant(voq_of(class_index, word * 32 + (class_index * 11 + word * 7 + k * 13) % 32));
    wait_credits();
    wait_quiet(SETTLE_IDLE);
    latency_measured = 0;
    for (int k = 0; k < 3; k++)
      for (int class_index = 0; class_index < 8; class_index++)
        for (int word = 0; word < 4; word++) begin
          voq = voq_of(class_index, word * 32 + (class_index * 11 + word * 7 + k * 13) % 32);
          enqueue(voq, 64 + 97 * word + 13 * class_index);
          wait_quiet(WAIVER_IDLE);
        end
    if (latency_measured != 96) fail($sformatf("%0d of 96 idle notifications measured", latency_measured));
    latency_exact = 0;
    for (int class_index = 0; class_index < 8; class_index++) busy_latency(class_index);
    for (int class_index = 0; class_index < 8; class_index++) lookahead_order(class_index);
    for (int class_index = 0; class_index < 8; class_index++) begin
      for (int first_word = 0; first_word < 4; first_word++)
        for (int step = 2; step <= 4; step++) fetch_after_idle(class_index, first_word, step, first_word * 3 + step - 2);
    end
    for (int class_index = 0; class_index < 8; class_index++)
      for (int first_word = 0; first_word < 4; first_word++)
        for (int step = 1; step <= 3; step++) return_past_fetches(class_index, first_word, step, first_word * 3 + step - 1);
    for (int class_index = 0; class_index < 8; class_index++) begin
      return_in_held_word(class_index, 1'b0);
      return_in_held_word(class_index, 1'b1);
      return_after_empty_word(class_index);
    end
    check_rest();
  endtask

  // BUSY ENGINE LATENCY
  // A notification into a word that the engine neither holds nor fetches
  // takes the engine's own fetch, one cycle after the idle case.
  task automatic busy_latency(int class_index);
    int first;
    int second;
    int held;
    int other;
    int spare;
    int chosen [3];
    for (int word = 0; word < 4; word++) begin
      first = voq_of(class_index, word * 32 + (class_index * 5 + 3) % 32);
      other = (word + 1 + class_index % 3) % 4;
      spare = (word + 1) % 4 == other ? (word + 2) % 4 : (word + 1) % 4;
      second = voq_of(class_index, other * 32 + (class_index * 7 + word * 9 + 1) % 32);
      held = voq_of(class_index, spare * 32 + (class_index * 3 + word * 11 + 20) % 32);
      chosen = '{first, second, held};
      foreach (chosen[i]) begin
        grant(chosen[i]);
        set_quantum(chosen[i] % DESTINATIONS, QUANTUM_RESET);
      end
      wait_credits();
      wait_quiet(SETTLE_IDLE);

      // back to back, the first one wakes the engine
      latency_due[first] = 6;
      latency_due[second] = 7;
      enqueue(first, 64 + 40 * word);
      enqueue(second, 100 + 40 * word);
      wait_quiet(SETTLE_IDLE);

      // the engine holds a word whose VOQ awaits its head return
      turnaround_fixed[held] = 30;
      enqueue(held, 200);
      while (!awaiting[held]) wait_cycles(1);
      latency_due[second] = 7;
      enqueue(second, 300 + word);
      wait_quiet(SETTLE_IDLE);
      turnaround_fixed[held] = 0;
      if (latency_due.size() != 0 || command_due.size() != 0) fail("busy latency not measured");
    end
  endtask

  // LOOKAHEAD ORDER
  // Quantum reads hold the grant stage with their responses, so the engine
  // fills every lookahead place. voqs[3] returns after the other four have
  // taken the places and must follow them.
  task automatic lookahead_order(int class_index);
    int voqs [5];
    int base;
    base = voq_of(class_index, class_index % 4 * 32 + 1);
    voqs = '{base, base + 4, base + 8, base + 10, base + 12};
    foreach (voqs[i]) begin
      grant(voqs[i]);
      set_quantum(voqs[i] % DESTINATIONS, QUANTUM_RESET);
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    foreach (voqs[i]) begin
      turnaround_fixed[voqs[i]] = i == 3 ? 24 : 12;
      deep_voq(voqs[i], 3, 3, 64, 1024);
    end
    order_class = class_index;
    order_expected = '{voqs[0], voqs[1], voqs[2], voqs[3], voqs[4], voqs[0], voqs[1], voqs[2], voqs[4], voqs[3]};
    stall_voq = voqs[4];
    stall_reads = 40;
    drain(4000);
    if (order_expected.size() != 0) fail($sformatf("class %0d left %0d commands of its order", class_index,
                                                   order_expected.size()));
    order_class = -1;
    foreach (voqs[i]) turnaround_fixed[voqs[i]] = 0;
  endtask

  // SPREAD CLASS WITH REFILLING WORDS
  // Deep VOQs keep the class at the throughput condition in every leaf word,
  // while single-packet VOQs empty and refill their words. Eligibility reads
  // take the leaf read port at random, so several words can wait for a fetch.
  task automatic spread_refill(int class_index);
    int deep [$];
    int single [$];
    int voq;
    for (int word = 0; word < 4; word++) begin
      for (int k = 0; k < 2; k++)
        deep.push_back(voq_of(class_index, word * 32 + (class_index * 3 + word * 5 + k * 16) % 32));
      for (int k = 0; k < 3; k++)
        single.push_back(voq_of(class_index, word * 32 + (class_index * 3 + word * 5 + k * 5 + 3) % 32));
    end
    foreach (deep[i]) grant(deep[i]);
    foreach (single[i]) grant(single[i]);
    wait_credits();
    foreach (deep[i]) deep_voq(deep[i], 2, 40, 64, 1024);
    foreach (single[i]) single_voq(single[i], 12, random_range(-3, 3), 64, 1024);
    for (int step = 0; step < 120; step++) begin
      if (random_range(0, 1) == 0) voq = deep[random_range(0, deep.size() - 1)];
      else voq = single[random_range(0, single.size() - 1)];
      send_config_header(config_packet(2'b10, 2'd3, voq, 0));
      wait_cycles(random_range(0, 6));
    end
    stop_refills();
    drain(20000);
  endtask

  // OWN FETCH AFTER AN IDLE ONE
  // VOQ waiting wakes the idle engine, and its word stays in slot 0 until its
  // empty head return, so VOQ wanted takes the engine's own fetch, one cycle
  // behind the idle latency. In that cycle the blocker's notification makes
  // the fetch of its idle engine, which the arbiter serves first only when
  // the blocker's class is above, and wanted then follows a cycle later.
  task automatic fetch_after_idle(int class_index, int first_word, int step, int index);
    int warm;
    int waiting;
    int wanted;
    int filler;
    int blocker;
    warm = voq_of(class_index, first_word * 32 + (index * 7 + 2) % 32);
    waiting = voq_of(class_index, (first_word + 1) % 4 * 32 + (index * 5 + 9) % 32);
    wanted = voq_of(class_index, (first_word + step) % 4 * 32 + (index * 3 + 17) % 32);
    filler = voq_of((class_index + 1) % 8, 80 + index);
    blocker = voq_of((class_index + 2) % 8, 100 + index);
    grant(warm);
    grant(waiting);
    grant(wanted);
    set_quantum(waiting % DESTINATIONS, QUANTUM_RESET);
    set_quantum(wanted % DESTINATIONS, QUANTUM_RESET);
    withdraw(filler);
    withdraw(blocker);
    wait_credits();

    enqueue(warm, 128);
    wait_quiet(SETTLE_IDLE);

    turnaround_fixed[waiting] = 30;
    latency_due[wanted] = blocker / DESTINATIONS > class_index ? 8 : 7;
    enqueue(waiting, 200);
    enqueue(filler, 64);
    enqueue(wanted, 300);
    enqueue(blocker, 64);
    wait_quiet(SETTLE_IDLE);
    turnaround_fixed[waiting] = 0;
    if (latency_due.size() != 0 || command_due.size() != 0) fail("latency of the own fetch not measured");

    grant(filler);
    grant(blocker);
    wait_credits();
    wait_quiet(SETTLE_IDLE);
  endtask

  // HEAD RETURN PAST OTHER FETCHES
  // VOQ waiting holds two packets, so its word stays in its slot through the
  // head return while notifications for idle engines of other classes take
  // the leaf read port. Its second packet needs no fetch and follows the
  // head return by five cycles, as the loop allows.
  task automatic return_past_fetches(int class_index, int first_word, int step, int index);
    int warm;
    int waiting;
    int fillers [2];
    int blocker;
    warm = voq_of(class_index, first_word * 32 + (index * 7 + 2) % 32);
    waiting = voq_of(class_index, (first_word + step) % 4 * 32 + (index * 5 + 9) % 32);
    fillers = '{voq_of((class_index + 1) % 8, 40 + index), voq_of((class_index + 3) % 8, 40 + index)};
    blocker = voq_of((class_index + 2) % 8, 60 + index);
    grant(warm);
    grant(waiting);
    set_quantum(waiting % DESTINATIONS, QUANTUM_RESET);
    foreach (fillers[i]) withdraw(fillers[i]);
    withdraw(blocker);
    wait_credits();

    enqueue(warm, 128);
    wait_quiet(SETTLE_IDLE);

    turnaround_fixed[waiting] = 1;
    return_due[waiting] = 5;
    enqueue(waiting, 200);
    enqueue(waiting, 210);
    foreach (fillers[i]) enqueue(fillers[i], 64);
    enqueue(blocker, 64);
    wait_quiet(SETTLE_IDLE);
    turnaround_fixed[waiting] = 0;
    if (return_due.size() != 0 || command_due.size() != 0) fail("return latency not measured");

    foreach (fillers[i]) grant(fillers[i]);
    grant(blocker);
    wait_credits();
    wait_quiet(SETTLE_IDLE);
  endtask

  // UNUSED VOQ OF A WORD
  // Never notified or granted in this run, so its deficit is zero and its
  // credited bit clear.
  function automatic int unused_voq(int class_index, int word, int skip = 0);
    for (int k = 0; k < 32; k++) begin
      int voq;
      voq = voq_of(class_index, word * 32 + (k * 7 + class_index * 3) % 32);
      if (!tracked[voq]) begin
        if (skip == 0) return voq;
        skip--;
      end
    end
    fail($sformatf("no unused VOQ left in word %0d of class %0d", word, class_index));
    return voq_of(class_index, word * 32);
  endfunction

  // HEAD RETURN IN A HELD WORD
  // VOQ early wakes the idle engine in word 1 and VOQ late follows in word 0
  // on the engine's own request. Both send one packet per turn and hold a
  // second one, so both words stay in their slots while table 3 reads take
  // the leaf read port, and in the marked case an uncredited VOQ marks word 3
  // as well. Early needs no fetch after its head return, and with the turns
  // of both VOQs over, its visit starts the next round five cycles after the
  // return, as the loop allows.
  task automatic return_in_held_word(int class_index, bit marked);
    int early;
    int late;
    int marker;
    int reader;
    int length;
    length = 512;
    early = unused_voq(class_index, 1);
    late = unused_voq(class_index, 0);
    marker = unused_voq(class_index, 3);
    reader = voq_of((class_index + 4) % 8, 77);
    grant(early);
    grant(late);
    set_quantum(early % DESTINATIONS, length / QUANTUM_UNIT);
    set_quantum(late % DESTINATIONS, length / QUANTUM_UNIT);
    wait_credits();
    wait_quiet(WAIVER_IDLE);

    turnaround_fixed[early] = marked ? 1 : 2;
    turnaround_fixed[late] = 20;
    return_due[early] = 5;
    repeat (2) enqueue(early, length);
    repeat (2) enqueue(late, length);
    if (marked) begin
      wait_cycles(4);
      enqueue(marker, 64);
      notify_fifo.push_back(eligibility_read_item(reader, 1'b0));
    end else begin
      wait_cycles(5);
      repeat (2) notify_fifo.push_back(eligibility_read_item(reader, 1'b0));
    end
    wait_quiet(SETTLE_IDLE);
    if (return_due.size() != 0 || command_due.size() != 0)
      fail($sformatf("class %0d: head return in a held word not measured", class_index));

    if (marked) begin
      grant(marker);
      wait_credits();
    end
    drain(4000);
    turnaround_fixed[early] = 0;
    turnaround_fixed[late] = 0;
    set_quantum(early % DESTINATIONS, QUANTUM_RESET);
    set_quantum(late % DESTINATIONS, QUANTUM_RESET);
    wait_quiet(SETTLE_IDLE);
  endtask

  // HEAD RETURN AFTER AN EMPTY WORD
  // An uncredited VOQ wakes the idle engine in word 0, which lands empty and
  // retires, and VOQ single follows in word 2 on the engine's own request.
  // Single sends one packet per turn and holds a second one, so its word
  // stays in its slot while a table 3 read takes the leaf read port, and
  // single is commanded five cycles after its head return.
  task automatic return_after_empty_word(int class_index);
    int waker;
    int single;
    int reader;
    int length;
    length = 512;
    waker = unused_voq(class_index, 0);
    single = unused_voq(class_index, 2);
    reader = voq_of((class_index + 4) % 8, 77);
    grant(single);
    set_quantum(single % DESTINATIONS, length / QUANTUM_UNIT);
    wait_credits();
    wait_quiet(WAIVER_IDLE);

    turnaround_fixed[single] = 1;
    return_due[single] = 5;
    enqueue(waker, 64);
    repeat (2) enqueue(single, length);
    wait_cycles(8);
    notify_fifo.push_back(eligibility_read_item(reader, 1'b0));
    wait_quiet(SETTLE_IDLE);
    if (return_due.size() != 0 || command_due.size() != 0)
      fail($sformatf("class %0d: head return after an empty word not measured", class_index));

    grant(waker);
    wait_credits();
    drain(4000);
    turnaround_fixed[single] = 0;
    set_quantum(single % DESTINATIONS, QUANTUM_RESET);
    wait_quiet(SETTLE_IDLE);
  endtask

  // RUN: CORE RESET ALONE
  task automatic run_core_reset();
    int kept [$];
    int queued [$];
    notify_item_t offer;
    longint since;
    turnaround_low = 2;
    turnaround_high = 5;
    for (int d = 0; d < 8; d++) kept.push_back(voq_of(7, d * 13));
    for (int d = 0; d < 8; d++) kept.push_back(voq_of(2, d * 11 + 3));
    foreach (kept[i]) grant(kept[i]);
    config_write_quantum(9, 500);
    wait_credits();
    foreach (kept[i]) deep_voq(kept[i], 4, 400, 64, 1500);
    wait_cycles(300);

    // grants that wait in the FIFO through the reset
    for (int d = 0; d < 12; d++) queued.push_back(voq_of(5, d * 10 + 2));
    foreach (queued[i]) grant(queued[i]);
    core_reset_assert();
    wait_cycles(24);

    // first transfer: a read that sees the reset values
    core_reset_release(1'b1, eligibility_read_item(kept[0]));
    config_read_quantum(9);
    wait_ready();
    wait_credits();
    drain(4000);
    wait_quiet(READ_IDLE);
    foreach (tracked_list[i]) config_read_state(tracked_list[i]);
    drain(4000);

    // traffic on credits granted before the reset
    foreach (kept[i]) deep_voq(kept[i], 3, 40, 64, 1500);
    foreach (queued[i]) deep_voq(queued[i], 2, 10, 64, 1500);
    wait_cycles(200);

    // first transfer: a notification for a VOQ credited before the reset
    core_reset_assert();
    wait_cycles(12);
    offer.data = {2'b00, 6'd0, 14'd700, 10'(kept[1])};
    offer.expected = '0;
    offer.mask = '0;
    packets[kept[1]].push_back(700);
    since = commanded_at[kept[1]];
    core_reset_release(1'b1, offer);
    wait_until_served(kept[1], since, 400);
    if (commanded_at[kept[1]] - announced_at[kept[1]] > LATENCY_LIMIT)
      fail($sformatf("first notification after the core reset took %0d cycles",
                     commanded_at[kept[1]] - announced_at[kept[1]]));
    $display("first notification after the core reset: command after %0d cycles",
             commanded_at[kept[1]] - announced_at[kept[1]]);
    foreach (kept[i]) deep_voq(kept[i], 2, 6, 64, 1500);
    drain(20000);
    check_rest();
  endtask

  // RUN: FABRIC RESET ALONE
  task automatic run_fabric_reset();
    int voqs [$];
    int offer_voq;
    longint since;
    turnaround_low = 2;
    turnaround_high = 5;
    for (int d = 0; d < 6; d++) voqs.push_back(voq_of(7, d * 21));
    for (int d = 0; d < 6; d++) voqs.push_back(voq_of(4, d * 19 + 2));
    for (int d = 0; d < 6; d++) voqs.push_back(voq_of(1, d * 17 + 5));
    foreach (voqs[i]) grant(voqs[i]);
    wait_credits();
    foreach (voqs[i]) deep_voq(voqs[i], 4, 300, 64, 1500);
    wait_cycles(200);

    // reset while grants are still arriving, a grant in the first cycle after it
    for (int i = 0; i < 40; i++) grant(voqs[i % voqs.size()]);
    wait_cycles(6);
    offer_voq = voqs[7];
    since = cycle;
    fabric_reset_assert();
    enqueue(voq_of(6, 77), 300);
    repeat (12) @(posedge fabric_clk);
    fabric_reset_release(offer_voq);
    wait_until_served(offer_voq, since + FABRIC_CLEAR_EDGES, 2000);
    wait_clear();
    wait_cycles(100);

    // credited bits cleared, backlogged bits kept
    stop_refills();
    foreach (voqs[i]) if (voqs[i] != offer_voq) notify_fifo.push_back(eligibility_read_item(voqs[i], 1'b0));
    wait_cycles(100);
    foreach (voqs[i]) grant(voqs[i]);
    grant(voq_of(6, 77));
    drain(40000);

    // fabric reset inside a core reset and its sweep
    foreach (voqs[i]) deep_voq(voqs[i], 3, 30, 64, 1500);
    wait_cycles(100);
    core_reset_assert();
    wait_cycles(6);
    fabric_reset_assert();
    wait_cycles(10);
    core_reset_release(1'b0, offer_item_none());
    wait_cycles(20);
    fabric_reset_release(voqs[3]);
    wait_ready();
    wait_clear();
    wait_credits();
    wait_quiet(READ_IDLE);
    foreach (voqs[i]) notify_fifo.push_back(eligibility_read_item(voqs[i]));
    foreach (voqs[i]) enqueue(voqs[i], 200);
    since = cycle;
    wait_until_served(voqs[3], since, 400);
    wait_cycles(100);
    foreach (voqs[i]) grant(voqs[i]);
    drain(20000);
    check_rest();
  endtask

  function automatic notify_item_t offer_item_none();
    notify_item_t item;
    item = '0;
    return item;
  endfunction

  // RUN: R1, NOTIFICATION AGAINST THE EMPTY HEAD RETURN
  task automatic run_order();
    int voq;
    for (int d = 0; d < 16; d++) grant(voq_of(5, 40 + d));
    grant(voq_of(6, 3));
    wait_credits();

    // one VOQ at a time, notification from four cycles before to four after
    for (int offset = -4; offset <= 4; offset++) begin
      voq = voq_of(5, 40 + offset + 4);
      turnaround_fixed[voq] = 6;
      single_voq(voq, 3, offset, 64, 2000);
      drain(2000);
      wait_quiet(READ_IDLE);
      config_read_state(voq);
      drain(2000);
    end

    // all together, with other traffic on the streams
    for (int round = 0; round < 4; round++) begin
      for (int d = 0; d < 16; d++) begin
        voq = voq_of(5, 40 + d);
        turnaround_fixed[voq] = 3 + round;
        single_voq(voq, 4, d % 9 - 4, 64, 2000);
      end
      deep_voq(voq_of(6, 3), 2, 6, 64, 128);
      drain(8000);
    end
    check_rest();
  endtask

  // RUN: R2, DEFICITS AND DRR SHARES
  task automatic run_quantum();
    int voq;
    int tolerance;
    int commands;
    int difference;

    // deficits after long runs, with saturation and debt
    load_voq_cases("tests/cases/deficit.hex");
    for (int i = 0; i < case_count; i++) begin
      set_quantum(case_voq(i) % DESTINATIONS, case_quantum(i));
      grant(case_voq(i));
    end
    wait_credits();
    wait_quiet(4);
    for (int i = 0; i < case_count; i++)
      for (int k = 0; k < case_number(i); k++) enqueue(case_voq(i), case_length(i));
    drain(60000);
    wait_quiet(READ_IDLE);
    for (int i = 0; i < case_count; i++) begin
      voq = case_voq(i);
      expect_fold(voq, case_deficit(i));
      config_read_deficit(voq, case_deficit(i));
    end
    drain(2000);

    // byte shares of one class
    load_voq_cases("tests/cases/drr.hex");
    commands = case_number(0);
    tolerance = case_value(0);
    for (int i = 1; i < case_count; i++) begin
      set_quantum(case_voq(i) % DESTINATIONS, case_quantum(i));
      grant(case_voq(i));
    end
    wait_credits();
    wait_quiet(4);
    foreach (bytes_sent[v]) bytes_sent[v] = 0;
    share_class = case_voq(1) / DESTINATIONS;
    share_count = 0;
    share_target = commands;
    for (int i = 1; i < case_count; i++) deep_voq(case_voq(i), 6, commands, case_length(i), case_length(i));
    while (share_count < share_target) wait_cycles(1);
    for (int i = 1; i < case_count; i++) begin
      voq = case_voq(i);
      difference = int'(bytes_snapshot[voq]) - case_value(i);
      if (difference > tolerance || difference < -tolerance)
        fail($sformatf("VOQ %0d sent %0d bytes in %0d commands of its class, model %0d", voq, bytes_snapshot[voq],
                       commands, case_value(i)));
    end
    share_class = -1;
    stop_refills();
    drain(60000);
    pointer_across_slots(6);
    parity_across_words(4);
    for (int class_index = 1; class_index < 7; class_index += 2) overtaken_outcome(class_index + 1);
    for (int class_index = 1; class_index < 7; class_index += 2) first_slot_across_retire(class_index);
    check_rest();
  endtask

  // ROUND PARITY OF LATE OUTCOMES
  // VOQ 0 of the list sits in word 0 and has one packet a round, with a head
  // return that is later every round. The deep VOQs of words 1 to 3 have a
  // quantum equal to their length, so each turn is one packet, and they
  // finish both their turns while VOQ 0 waits. Rounds therefore end early,
  // and some outcomes arrive after the round parity has moved. The first
  // head return of VOQ 0 is applied in the cycle in which VOQ 3 is visited in
  // slot 3, so slot 0 retires before that visit's outcome, and word 3 must
  // carry its round parity down to slot 2. Every command of the case is held
  // to the order that the specification's rules give, which a parity that
  // goes stale on the way down changes from the 12th command on. VOQ 0 sits
  // in head bank 0, apart from the others, because the side that wins a bank
  // clash between its notification and their head returns depends on every
  // clash since the core reset.
  task automatic parity_across_words(int class_index);
    int voqs [$];
    int pattern [$];
    voqs = '{voq_of(class_index, 4), voq_of(class_index, 41), voq_of(class_index, 73), voq_of(class_index, 110)};
    foreach (voqs[i]) grant(voqs[i]);
    set_quantum(voqs[0] % DESTINATIONS, QUANTUM_RESET);
    for (int i = 1; i < 4; i++) set_quantum(voqs[i] % DESTINATIONS, 64);
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    turnaround_fixed[voqs[1]] = 6;
    turnaround_fixed[voqs[2]] = 3;
    turnaround_fixed[voqs[3]] = 3;
    pattern = '{0, 1, 2, 3, 2, 3, 1, 2, 3, 1, 0, 2, 3, 1, 2, 3, 2, 3, 1, 2, 0, 3, 1, 2,
                3, 1, 2, 3, 2, 3, 1, 0, 2, 3, 1, 2, 3, 1, 2, 3, 0, 2, 3, 1, 2, 3, 1, 2,
                3, 1, 2, 3, 0, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 2, 3, 1, 2, 3, 1};
    order_class = class_index;
    foreach (pattern[i]) order_expected.push_back(voqs[pattern[i]]);
    for (int round = 0; round < 6; round++) begin
      turnaround_fixed[voqs[0]] = 16 + round;
      enqueue(voqs[0], 100);
      if (round == 0) begin
        wait_cycles(1);
        for (int i = 1; i < 4; i++) deep_voq(voqs[i], 3, 60, 512, 512);
      end
      while (packets[voqs[0]].size() != 0 || awaiting[voqs[0]]) wait_cycles(1);
      wait_cycles(3);
    end
    stop_refills();
    drain(20000);
    if (order_expected.size() != 0)
      fail($sformatf("class %0d left %0d commands of its word order", class_index, order_expected.size()));
    order_class = -1;
    foreach (voqs[i]) begin
      set_quantum(voqs[i] % DESTINATIONS, QUANTUM_RESET);
      turnaround_fixed[voqs[i]] = 0;
    end
  endtask

  // ROUND-ROBIN POINTER ACROSS SLOTS
  // VOQ late waits on its head return while early is sent, and VOQ other in
  // the next word is sent while slot 0 has no candidate. Deep VOQs of the
  // class above then take every visit until both VOQs of slot 0 are back.
  // Slot 0 must go on from the bit after early, so late comes first.
  task automatic pointer_across_slots(int class_index);
    int early;
    int late;
    int other;
    int hogs [$];
    early = voq_of(class_index, 3);
    late = voq_of(class_index, 10);
    other = voq_of(class_index, 37);
    for (int k = 0; k < 16; k++) hogs.push_back(voq_of(class_index + 1, k * 7 % DESTINATIONS));
    foreach (hogs[i]) begin
      grant(hogs[i]);
      set_quantum(hogs[i] % DESTINATIONS, QUANTUM_RESET);
      turnaround_fixed[hogs[i]] = 2;
    end
    grant(early);
    grant(late);
    grant(other);
    set_quantum(early % DESTINATIONS, QUANTUM_RESET);
    set_quantum(late % DESTINATIONS, QUANTUM_RESET);
    set_quantum(other % DESTINATIONS, QUANTUM_RESET);
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    turnaround_fixed[late] = 60;
    turnaround_fixed[early] = 12;
    turnaround_fixed[other] = 3;
    order_class = class_index;
    order_expected = '{late, early, other, late};
    deep_voq(late, 3, 3, 64, 64);
    while (!awaiting[late]) wait_cycles(1);
    deep_voq(early, 3, 3, 64, 64);
    deep_voq(other, 3, 3, 64, 64);
    wait_cycles(2);
    foreach (hogs[i]) deep_voq(hogs[i], 4, 80, 64, 64);
    drain(20000);
    if (order_expected.size() != 0)
      fail($sformatf("class %0d left %0d commands of its slot order", class_index, order_expected.size()));
    order_class = -1;
    foreach (hogs[i]) turnaround_fixed[hogs[i]] = 0;
    turnaround_fixed[early] = 0;
    turnaround_fixed[late] = 0;
    turnaround_fixed[other] = 0;
  endtask

  // HOGS OF THE CLASS ABOVE
  // Deep VOQs at the throughput clause's condition take every visit from the
  // classes below until they drain.
  function automatic int hog(int class_index, int k);
    return voq_of(class_index, k * 7 % DESTINATIONS);
  endfunction

  function automatic void grant_hogs(int class_index);
    for (int k = 0; k < 16; k++) begin
      grant(hog(class_index, k));
      set_quantum(hog(class_index, k) % DESTINATIONS, QUANTUM_RESET);
    end
  endfunction

  function automatic void start_hogs(int class_index, int packets);
    for (int k = 0; k < 16; k++) begin
      turnaround_fixed[hog(class_index, k)] = 2;
      deep_voq(hog(class_index, k), 4, packets, 64, 64);
    end
  endfunction

  function automatic void stop_hogs(int class_index);
    for (int k = 0; k < 16; k++) turnaround_fixed[hog(class_index, k)] = 0;
  endfunction

  // OUTCOME OF A VISIT THAT A NEW ROUND OVERTAKES
  // VOQ holder keeps word 0 in slot 0 while it waits on its head return, and
  // words 1 and 2 follow in slots 1 and 2. VOQs done and late send one packet
  // per turn. Done is sent, and the class above takes every visit while late
  // is notified and done returns, held back by its served bit. When the class
  // above drains, late is the only candidate, so its visit starts the next
  // round and its outcome belongs to the round before. Late then starts its
  // turn in the new round and is commanded five cycles after its head return,
  // where a turn taken as over would wait for another round.
  task automatic overtaken_outcome(int class_index);
    int holder;
    int done;
    int late;
    int length;
    length = 512;
    holder = unused_voq(class_index, 0);
    done = unused_voq(class_index, 1);
    late = unused_voq(class_index, 2);
    grant(holder);
    grant(done);
    grant(late);
    grant_hogs(class_index + 1);
    set_quantum(holder % DESTINATIONS, QUANTUM_RESET);
    set_quantum(done % DESTINATIONS, length / QUANTUM_UNIT);
    set_quantum(late % DESTINATIONS, length / QUANTUM_UNIT);
    wait_credits();
    wait_quiet(WAIVER_IDLE);

    // words 0, 1 and 2 into slots 0, 1 and 2
    turnaround_fixed[holder] = 900;
    enqueue(holder, 64);
    wait_cycles(2);
    enqueue(done, length);
    wait_cycles(2);
    enqueue(late, length);
    wait_sent(done, 400);
    wait_sent(late, 400);
    wait_cycles(8);

    // done starts a round once it is held back by its served bit, and is sent
    turnaround_fixed[done] = 60;
    repeat (2) enqueue(done, length);
    while (!awaiting[done]) wait_cycles(1);
    turnaround_fixed[done] = 80;
    start_hogs(class_index + 1, 8);
    turnaround_fixed[late] = 30;
    return_due[late] = 5;
    repeat (2) enqueue(late, length);
    wait_sent(done, 2000);
    wait_sent(late, 2000);
    if (return_due.size() != 0 || command_due.size() != 0)
      fail($sformatf("class %0d: turn after an overtaken outcome not measured", class_index));

    drain(4000);
    stop_hogs(class_index + 1);
    turnaround_fixed[holder] = 0;
    turnaround_fixed[done] = 0;
    turnaround_fixed[late] = 0;
    set_quantum(done % DESTINATIONS, QUANTUM_RESET);
    set_quantum(late % DESTINATIONS, QUANTUM_RESET);
    wait_quiet(SETTLE_IDLE);
  endtask

  // FIRST SLOT ACROSS A RETIREMENT
  // Words 0 to 3 sit in slots 0 to 3. VOQ holder keeps word 0 in slot 0 and
  // VOQ keeper word 1 while they wait on their head returns, and only VOQ
  // turner sends one packet per turn, so each of its head returns but the
  // last starts a new round. The class above takes every visit while one
  // single-packet VOQ of word 1 and one of word 2 are notified, and the order
  // of their commands shows which of the two words the visit order starts
  // from. Holder then empties, word 0 retires and the other words move down a
  // slot. No new round has started, so the next such pair must leave in the
  // same word order. Four repetitions take one more new round each, which
  // moves the first slot through every slot.
  task automatic first_slot_across_retire(int class_index);
    int holder;
    int keeper;
    int filler;
    int turner;
    int pairs [2][2];
    bit word1_first [2];
    int length;
    length = 512;
    grant_hogs(class_index + 1);
    for (int rounds = 0; rounds < 4; rounds++) begin
      holder = unused_voq(class_index, 0);
      keeper = unused_voq(class_index, 1);
      filler = unused_voq(class_index, 2);
      turner = unused_voq(class_index, 3);
      for (int k = 0; k < 2; k++) begin
        pairs[k][0] = unused_voq(class_index, 1, k + 1);
        pairs[k][1] = unused_voq(class_index, 2, k + 1);
      end
      grant(holder);
      grant(keeper);
      grant(filler);
      grant(turner);
      foreach (pairs[k, i]) grant(pairs[k][i]);
      set_quantum(holder % DESTINATIONS, QUANTUM_RESET);
      set_quantum(keeper % DESTINATIONS, QUANTUM_RESET);
      set_quantum(turner % DESTINATIONS, length / QUANTUM_UNIT);
      foreach (pairs[k, i]) set_quantum(pairs[k][i] % DESTINATIONS, QUANTUM_RESET);
      wait_credits();
      wait_quiet(WAIVER_IDLE);

      // words into their slots, then the new rounds
      turnaround_fixed[holder] = 300;
      turnaround_fixed[keeper] = 700;
      turnaround_fixed[turner] = 3;
      enqueue(holder, 64);
      wait_cycles(2);
      enqueue(keeper, 64);
      wait_cycles(2);
      enqueue(filler, 64);
      wait_cycles(2);
      repeat (rounds + 1) enqueue(turner, length);
      wait_sent(turner, 400);
      wait_sent(filler, 400);
      wait_cycles(4);

      // one pair before word 0 retires and one after
      for (int k = 0; k < 2; k++) begin
        if (k == 1) begin
          wait_sent(holder, 1000);
          wait_cycles(4);
        end
        start_hogs(class_index + 1, 4);
        for (int i = 0; i < 2; i++) enqueue(pairs[k][i], 64);
        for (int i = 0; i < 2; i++) wait_sent(pairs[k][i], 1000);
        word1_first[k] = commanded_at[pairs[k][0]] < commanded_at[pairs[k][1]];
      end
      if (word1_first[0] != word1_first[1])
        fail($sformatf("class %0d: word %0d went first before word 0 retired and word %0d after it, in one round",
                       class_index, word1_first[0] ? 1 : 2, word1_first[1] ? 1 : 2));

      drain(4000);
      turnaround_fixed[holder] = 0;
      turnaround_fixed[keeper] = 0;
      turnaround_fixed[turner] = 0;
      set_quantum(turner % DESTINATIONS, QUANTUM_RESET);
      wait_quiet(WAIVER_IDLE);
    end
    stop_hogs(class_index + 1);
  endtask

  // RUN: R4, SINGLE-PACKET VOQS AND A CREDIT BURST
  task automatic run_rates();
    real rate;
    turnaround_low = 2;
    turnaround_high = 4;
    for (int d = 0; d < 48; d++) grant(voq_of(7, d * 2 + 8));
    for (int d = 0; d < 8; d++) grant(voq_of(2, d * 16));
    wait_credits();
    for (int d = 0; d < 8; d++) deep_voq(voq_of(2, d * 16), 3, 10, 64, 512);
    for (int d = 0; d < 48; d++) single_voq(voq_of(7, d * 2 + 8), 80, random_range(-3, 3), 64, 1024);
    wait_cycles(100);
    measure_rate(1500, "single_grant_rate_pct", rate);
    stop_refills();
    drain(20000);

    // deep VOQs with a credit on every fabric cycle
    for (int d = 0; d < 24; d++) deep_voq(voq_of(7, d * 5 + 1), 6, 90, 64, 1024);
    wait_cycles(80);
    credit_gap_pct = 0;
    for (int i = 0; i < 1200; i++) begin
      case (i % 4)
        0: grant(voq_of(7, (i / 4) % 24 * 5 + 1));
        1: grant(voq_of(1, i % 128));
        2: withdraw(voq_of(1, (i + 64) % 128));
        default: grant(voq_of(4, i % 128));
      endcase
    end
    measure_rate(1500, "burst_grant_rate_pct", rate);
    if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% under a credit burst", rate));
    stop_refills();
    drain(20000);
    check_rest();
  endtask

  // RUN: R5, EXACTLY LOOKAHEAD_ENTRIES DEEP VOQS
  // The rate is held to the loop that the RTL shows, which must be no longer
  // than LOOP_CYCLES plus q.
  task automatic run_loop();
    real rate;
    real predicted;
    int voqs [$];
    int loop;
    for (int d = 0; d < lookahead_entries; d++) voqs.push_back(voq_of(7, d * 37 % 128));
    foreach (voqs[i]) grant(voqs[i]);
    wait_credits();
    for (int turnaround = 1; turnaround <= 3; turnaround += 2) begin
      foreach (voqs[i]) begin
        turnaround_fixed[voqs[i]] = turnaround;
        deep_voq(voqs[i], 4, 200, 64, 1024);
      end
      wait_cycles(60);
      spacing_voq = voqs[0];
      spacing_least = 1000;
      measure_rate(700, turnaround == 1 ? "loop_grant_rate_pct" : "loop_slow_grant_rate_pct", rate);
      spacing_voq = -1;
      loop = spacing_least - turnaround;
      predicted = 100.0 * real'(lookahead_entries) / real'(loop + turnaround);
      if (predicted > 100.0) predicted = 100.0;
      $display("loop of %0d + %0d cycles predicts %0.1f%%", loop, turnaround, predicted);
      if (loop > LOOP_CYCLES) fail($sformatf("visit loop of %0d + q cycles, longer than %0d + q", loop, LOOP_CYCLES));
      if (rate < predicted - 1.5 || rate > predicted + 1.5)
        fail($sformatf("grant rate %0.1f%% against %0.1f%% from the loop", rate, predicted));
      stop_refills();
      drain(20000);
    end
    check_rest();
  endtask

  // RUN: R6 AND R9, WITHDRAWALS
  task automatic run_withdraw();
    int target;
    int voq;
    target = voq_of(3, 40);

    // withdrawal against the leaf word being fetched, at every phase
    for (int d = 0; d < 8; d++) grant(voq_of(3, d * 3));
    for (int d = 32; d < 48; d += 4) grant(voq_of(3, d));
    grant(target);
    wait_credits();
    for (int delay = 0; delay < 24; delay++) begin
      for (int d = 0; d < 8; d++) single_voq(voq_of(3, d * 3), 0, 0, 64, 256);
      for (int d = 32; d < 48; d += 4) single_voq(voq_of(3, d), 0, 0, 64, 256);
      single_voq(target, 0, 0, 64, 256);
      wait_cycles(delay);
      withdraw(target);
      wait_cycles(40);
      grant(target);
      drain(4000);
    end

    // withdrawals against lookahead entries of every class
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 4; d++) grant(voq_of(c, c * 9 + d * 31));
    wait_credits();
    for (int c = 0; c < 7; c++)
      for (int d = 0; d < 4; d++) deep_voq(voq_of(c, c * 9 + d * 31), 3, 8, 64, 1024);
    for (int d = 0; d < 4; d++) deep_voq(voq_of(7, 7 * 9 + d * 31), 6, 60, 64, 1024);
    wait_cycles(40);
    for (int c = 0; c < 8; c++) withdraw(voq_of(c, c * 9 + 31));
    wait_cycles(60);
    for (int c = 0; c < 8; c++) withdraw(voq_of(c, c * 9 + 62));
    stop_refills();
    drain(20000);
    wait_cycles(100);
    for (int c = 0; c < 8; c++) begin
      grant(voq_of(c, c * 9 + 31));
      grant(voq_of(c, c * 9 + 62));
    end
    drain(20000);

    // every class against a full credit pattern, class 0 last so that its
    // untouched VOQs can be read first
    for (int c = 7; c >= 1; c--) credit_pattern(c);
    wait_quiet(READ_IDLE);
    check_untouched();
    drain(4000);
    credit_pattern(0);
    for (int c = 0; c < 8; c++) withdraw_stress(c);

    // withdrawal and grant while a command waits for its head return
    voq = voq_of(7, 100);
    grant(voq);
    wait_credits();
    turnaround_fixed[voq] = 12;
    for (int round = 0; round < 6; round++) begin
      deep_voq(voq, 3, 3, 64, 512);
      while (!awaiting[voq]) wait_cycles(1);
      withdraw(voq);
      grant(voq);
      drain(4000);
    end
    mirror_writes(1);
    check_rest();
  endtask

  // WRITES OF THE MIRROR CLASS
  // Deep VOQs hold all four words of class 1, and class 3 has the same word
  // indices. Notifications and grants of class 3 at the destinations of idle
  // and of uncredited VOQs of class 1 must leave the slots of class 1 alone.
  task automatic mirror_writes(int class_index);
    int holders [4];
    int idle [4];
    int withheld [4];
    for (int word = 0; word < 4; word++) begin
      holders[word] = voq_of(class_index, word * 32 + 20);
      idle[word] = voq_of(class_index, word * 32 + 5 + word);
      withheld[word] = voq_of(class_index, word * 32 + 11 + word);
    end
    foreach (holders[i]) begin
      grant(holders[i]);
      set_quantum(holders[i] % DESTINATIONS, QUANTUM_RESET);
      grant(idle[i]);
      withdraw(withheld[i]);
      grant(idle[i] ^ 256);
      withdraw(withheld[i] ^ 256);
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    foreach (withheld[i]) enqueue(withheld[i], 100 + i);
    foreach (holders[i]) begin
      turnaround_fixed[holders[i]] = 40;
      deep_voq(holders[i], 2, 10, 64, 64);
    end
    wait_cycles(40);
    foreach (idle[i]) begin
      enqueue(idle[i] ^ 256, 80 + i);
      grant(withheld[i] ^ 256);
      wait_cycles(3);
    end
    wait_cycles(60);

    foreach (holders[i]) refill_left[holders[i]] = 0;
    foreach (withheld[i]) grant(withheld[i]);
    drain(20000);
    foreach (holders[i]) turnaround_fixed[holders[i]] = 0;
  endtask

  // CREDIT PATTERNS
  // Every VOQ of a class is backlogged while half of them hold credit, with
  // the pattern flipped from word to word. Grants to the same class and to the
  // class that differs in bit 1 write the words while the engine holds them.
  task automatic credit_pattern(int class_index);
    int credited [$];
    int waiting [$];
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      if (((destination ^ (destination >> 5) ^ class_index) & 1) == 0)
        credited.push_back(voq_of(class_index, destination));
      else
        waiting.push_back(voq_of(class_index, destination));
    end
    foreach (waiting[i]) withdraw(waiting[i]);
    foreach (credited[i]) grant(credited[i]);
    wait_credits();

    foreach (waiting[i]) enqueue(waiting[i], 64 + i);
    foreach (credited[i]) deep_voq(credited[i], 1, 3, 64, 600);
    for (int i = 0; i < waiting.size(); i++) begin
      grant(credited[(i * 7) % credited.size()]);
      grant(waiting[i] ^ 256);
      if (i % 4 == 0) uncredited_read(waiting[i]);
      wait_cycles(2);
    end
    drain(20000);

    // credit for the waiting half
    for (int i = 0; i < waiting.size(); i += 5) uncredited_read(waiting[i]);
    drain(4000);
    for (int i = waiting.size() - 1; i >= 0; i--) grant(waiting[i]);
    drain(20000);

    foreach (credited[i]) withdraw(credited[i]);
    foreach (waiting[i]) begin
      withdraw(waiting[i]);
      withdraw(waiting[i] ^ 256);
    end
    wait_credits();
    drain(4000);
    for (int i = 0; i < DESTINATIONS; i += 3) notify_fifo.push_back(eligibility_read_item(voq_of(class_index, i), 1'b0));
    drain(4000);
  endtask

  // Table 3 of a backlogged VOQ that holds no credit, summary bit not checked.
  function automatic void uncredited_read(int voq);
    logic [31:0] packet;
    packet = config_packet(2'b10, 2'd3, voq, 0);
    send_config(packet, {2'b10, packet[29:24], 21'd0, 3'b001}, 32'hffff_fffb);
  endfunction

  // WITHDRAWAL STRESS
  // Long head-return times keep commands open while their VOQs are withdrawn
  // and granted again, and reads hold the grant stage so the entries fill.
  task automatic withdraw_stress(int class_index);
    int voqs [$];
    int voq;
    for (int k = 0; k < 12; k++) voqs.push_back(voq_of(class_index, (class_index % 4) * 32 + (k * 11 + 16) % 32));
    foreach (voqs[i]) begin
      grant(voqs[i]);
      turnaround_fixed[voqs[i]] = 8 + (i * 5) % 20;
    end
    wait_credits();
    foreach (voqs[i]) deep_voq(voqs[i], 3, 30, 64, 1024);
    for (int round = 0; round < 40; round++) begin
      voq = voqs[random_range(0, voqs.size() - 1)];
      withdraw(voq);
      if (round % 3 == 0) repeat (4) config_read_quantum(random_range(0, DESTINATIONS - 1));
      wait_cycles(random_range(0, 6));
      grant(voq);
      wait_cycles(random_range(2, 10));
    end
    stop_refills();
    drain(20000);
    foreach (voqs[i]) turnaround_fixed[voqs[i]] = 0;
  endtask

  // RUN: R7, NOTIFICATION INTO A BANK UNDER VISITS
  // The deep VOQs stay backlogged through every round, so a fresh VOQ of the
  // class always keeps its debt.
  task automatic run_bank();
    int voq;
    int expected;
    int length;
    int last [2];
    for (int d = 0; d < 16; d++) set_quantum(d * 4, 2);
    set_quantum(64, 88);
    set_quantum(68, 1);
    for (int d = 0; d < 16; d++) grant(voq_of(6, d * 4));
    grant(voq_of(6, 64));
    grant(voq_of(6, 68));
    grant(voq_of(6, 13));
    wait_credits();
    wait_quiet(4);
    for (int d = 0; d < 16; d++) deep_voq(voq_of(6, d * 4), 3, 40, 1500, 1500);
    wait_cycles(30);

    // bank 0 is visited every cycle, while VOQs of the same bank are notified
    last = '{0, 0};
    for (int round = 0; round < 12; round++) begin
      voq = round % 2 == 0 ? voq_of(6, 64) : voq_of(6, 68);
      length = 500 + round * 300;
      enqueue(voq, length);
      while (packets[voq].size() != 0 || awaiting[voq]) wait_cycles(1);
      wait_cycles(SETTLE_IDLE);
      expected = add_quanta(last[round % 2] > 0 ? 0 : last[round % 2], QUANTUM_UNIT * quantum[voq % DESTINATIONS]) -
                 length;
      last[round % 2] = expected;
      expect_fold(voq, expected);
      config_read_deficit(voq, expected);
      enqueue(voq_of(6, 13), 100);
      wait_cycles(20);
    end
    stop_refills();
    drain(40000);
    check_rest();
  endtask

  // RUN: CONFIGURATION
  task automatic run_config();
    int voqs [$];

    // every table and kind against the model
    foreach (config_cases[i]) config_cases[i] = '1;
    $readmemh("tests/cases/config.hex", config_cases);
    case_count = 0;
    while (case_count < 64 && config_cases[case_count] !== '1) begin
      send_config(config_cases[case_count][95:64], config_cases[case_count][63:32], config_cases[case_count][31:0]);
      case_count++;
    end
    if (case_count == 0) fail("no configuration cases read");
    wait_quiet(SETTLE_IDLE);

    // responses against a saturated command slot
    for (int d = 0; d < 12; d++) voqs.push_back(voq_of(7, d * 10 + 1));
    foreach (voqs[i]) grant(voqs[i]);
    wait_credits();
    foreach (voqs[i]) deep_voq(voqs[i], 4, 60, 64, 1024);
    wait_cycles(40);
    for (int i = 0; i < 40; i++) begin
      config_read_quantum(i * 3);
      if (i % 5 == 0) send_config_header(config_packet(2'b10, 2'(1 + i % 3), voqs[i % 12], 0));
      if (i % 7 == 0) send_config_header(config_packet(2'b11, 2'(i % 4), i, i));
      wait_cycles(i % 4);
    end

    // quantum write to destinations in traffic
    config_write_quantum(11, 300);
    config_write_quantum(21, 4095);
    config_read_quantum(11);
    wait_cycles(50);
    config_write_quantum(11, 0);
    config_read_quantum(11);
    stop_refills();
    drain(20000);
    check_rest();
  endtask

  // RUN: RANDOM TRAFFIC
  task automatic run_random();
    int voqs [$];
    int voq;
    turnaround_low = 1;
    turnaround_high = 8;
    notify_gap_pct = 20;
    credit_gap_pct = 30;
    for (int i = 0; i < 48; i++) begin
      voq = random_range(0, VOQS - 1);
      if (!tracked[voq]) voqs.push_back(voq);
      track(voq);
    end
    foreach (voqs[i]) grant(voqs[i]);
    wait_credits();
    for (int step = 0; step < 400; step++) begin
      voq = voqs[random_range(0, voqs.size() - 1)];
      case (random_range(0, 9))
        0, 1, 2: if (packets[voq].size() == 0) single_voq(voq, random_range(0, 3), random_range(-3, 3), 1, 16383);
        3, 4: enqueue(voq, random_range(1, 2048));
        5: withdraw(voq);
        6, 7: grant(voq);
        8: config_read_quantum(random_range(0, 127));
        default: if (packets[voq].size() == 0 && !awaiting[voq])
          set_quantum(voq % DESTINATIONS, random_range(1, 4095));
      endcase
      wait_cycles(random_range(0, 12));
    end
    stop_refills();
    foreach (voqs[i]) grant(voqs[i]);
    drain(60000);
    check_rest();
  endtask

  // RUN: S1, NOTIFICATION THAT CANCELS EMPTY PENDING
  // VOQ lone is alone in its leaf word while deep VOQs of the three other
  // words keep the engine retiring and fetching words. Notifications of
  // uncredited VOQs and credit toggles hold the eligibility write port from
  // before the empty head return of lone, so its deferred clear waits and a
  // fetch of the word can find nothing and clear the summary bit. The next
  // notification of lone cancels empty pending, and no other write touches
  // the word, so that notification must set the bit again.
  int spare_voqs [$];           // uncredited, each notified once to write the eligibility macro
  int used_voqs [$];
  int toggle_voqs [$];          // never backlogged, granted and withdrawn in turn
  bit write_hold = 1'b0;

  task automatic hold_write_port();
    int toggle;
    toggle = 0;
    while (write_hold) begin
      if (notify_fifo.size() < 2 && spare_voqs.size() != 0) begin
        used_voqs.push_back(spare_voqs[0]);
        enqueue(spare_voqs.pop_front(), 64);
      end
      if (credit_fifo.size() < 2) begin
        if (toggle % 2 == 0) grant(toggle_voqs[toggle / 2 % toggle_voqs.size()]);
        else withdraw(toggle_voqs[toggle / 2 % toggle_voqs.size()]);
        toggle++;
      end
      wait_cycles(1);
    end
  endtask

  task automatic run_summary();
    int lone;
    int busy [$];
    longint returned;
    longint start;
    lone = voq_of(7, 5);
    busy = '{40, 45, 72, 77, 104, 109};
    foreach (busy[i]) busy[i] = voq_of(7, busy[i]);

    // spare VOQs sit in head banks 2 and 3, so their notifications never
    // wait on a head return of lone or of the busy VOQs in banks 0 and 1
    for (int class_index = 0; class_index < 7; class_index++)
      if (class_index != 2)
        for (int d = 2; d < DESTINATIONS; d += 4) begin
          spare_voqs.push_back(voq_of(class_index, d));
          spare_voqs.push_back(voq_of(class_index, d + 1));
        end
    for (int d = 100; d < 116; d++) toggle_voqs.push_back(voq_of(2, d));
    grant(lone);
    foreach (busy[i]) begin
      grant(busy[i]);
      set_quantum(busy[i] % DESTINATIONS, 64);
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    // one packet per turn, so the busy words finish their passes and the
    // slots turn over
    foreach (busy[i]) begin
      turnaround_fixed[busy[i]] = 4;
      deep_voq(busy[i], 2, 100000, 512, 512);
    end
    turnaround_fixed[lone] = 12;
    wait_cycles(40);

    for (int offset = -4; offset <= 12; offset++) begin
      enqueue(lone, 200);
      while (!awaiting[lone]) wait_cycles(1);
      returned = cycle + 12;
      while (cycle < returned - 6) wait_cycles(1);

      // writes elsewhere on every cycle until lone is notified again
      write_hold = 1'b1;
      fork
        hold_write_port();
      join_none
      while (cycle < returned + offset) wait_cycles(1);
      deadline_request[lone] = 20;
      enqueue(lone, 300);
      while (deadline_request.exists(lone)) wait_cycles(1);
      wait_cycles(4);
      write_hold = 1'b0;

      start = cycle;
      while ((packets[lone].size() != 0 || awaiting[lone]) && cycle - start < 400) wait_cycles(1);
      if (packets[lone].size() != 0) begin
        fail($sformatf("VOQ %0d starved after its notification %0d edges from its empty head return", lone, offset));
        break;
      end
      wait_cycles(2);
    end
    $display("FIGURE summary_worst_command_cycles %0d", deadline_worst);

    stop_refills();
    foreach (used_voqs[i]) grant(used_voqs[i]);
    drain(40000);
    check_rest();
  endtask

  // EMPTY PENDING OF ANOTHER VOQ
  // Deep VOQs hold all four words of the class while VOQ emptied of each word
  // waits on its deferred backlogged clear, which writes elsewhere keep back.
  // VOQ neighbour, four bits below in the same word, is notified meanwhile
  // and must not wait for that clear.
  task automatic pending_neighbour(int class_index);
    int holders [4];
    int emptied [4];
    int neighbour [4];
    int bound;
    longint start;
    bound = 24;
    for (int word = 0; word < 4; word++) begin
      holders[word] = voq_of(class_index, word * 32 + 20);
      emptied[word] = voq_of(class_index, word * 32 + 13);
      neighbour[word] = voq_of(class_index, word * 32 + 9);
    end

    // spare VOQs in head banks 2 and 3 again, and credit toggles outside the class
    spare_voqs.delete();
    used_voqs.delete();
    toggle_voqs.delete();
    for (int other = 0; other < 8; other++)
      if (other != class_index)
        for (int d = 2; d < DESTINATIONS; d += 4) begin
          if (!tracked[voq_of(other, d)]) spare_voqs.push_back(voq_of(other, d));
          if (!tracked[voq_of(other, d + 1)]) spare_voqs.push_back(voq_of(other, d + 1));
        end
    for (int d = 0; d < 16; d++) toggle_voqs.push_back(voq_of((class_index + 4) % 8, 64 + 4 * d));

    foreach (holders[i]) begin
      grant(holders[i]);
      grant(emptied[i]);
      grant(neighbour[i]);
      set_quantum(holders[i] % DESTINATIONS, QUANTUM_RESET);
      set_quantum(emptied[i] % DESTINATIONS, QUANTUM_RESET);
      set_quantum(neighbour[i] % DESTINATIONS, QUANTUM_RESET);
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    foreach (holders[i]) begin
      turnaround_fixed[holders[i]] = 40;
      deep_voq(holders[i], 2, 10, 64, 64);
    end
    wait_cycles(30);
    foreach (emptied[i]) begin
      turnaround_fixed[emptied[i]] = 12;
      enqueue(emptied[i], 200);
    end
    while (!awaiting[emptied[0]] && packets[emptied[0]].size() != 0) wait_cycles(1);

    // writes elsewhere on every cycle from before the empty head returns
    write_hold = 1'b1;
    fork
      hold_write_port();
    join_none
    foreach (emptied[i]) while (awaiting[emptied[i]]) wait_cycles(1);
    wait_cycles(2);
    foreach (neighbour[i]) begin
      deadline_request[neighbour[i]] = bound;
      enqueue(neighbour[i], 300);
    end
    start = cycle;
    while (deadline_request.size() != 0 && cycle - start < 200) wait_cycles(1);
    wait_cycles(bound + 8);
    write_hold = 1'b0;

    foreach (holders[i]) refill_left[holders[i]] = 0;
    foreach (used_voqs[i]) grant(used_voqs[i]);
    drain(40000);
    foreach (holders[i]) begin
      turnaround_fixed[holders[i]] = 0;
      turnaround_fixed[emptied[i]] = 0;
    end
  endtask

  // RUN: S2, OUTSTANDING THROUGH A WITHDRAWAL OR A FABRIC RESET
  // The head return of the first command is far off while the credit is
  // withdrawn and granted again, so only an outstanding bit that survives the
  // withdrawal keeps a second command, with the stale length, from leaving.
  task automatic run_outstanding();
    int voq;
    voq = voq_of(6, 10);
    grant(voq);
    wait_credits();
    turnaround_fixed[voq] = 30;

    // after the first command, two packets or one
    for (int delay = 0; delay < 8; delay++)
      for (int depth = 2; depth >= 1; depth--) begin
        enqueue(voq, 64);
        if (depth == 2) enqueue(voq, 1500);
        while (!awaiting[voq]) wait_cycles(1);
        wait_cycles(delay);
        withdraw(voq);
        wait_cycles(8);
        grant(voq);
        drain(2000);
      end

    // at every phase around the first command
    for (int delay = 0; delay < 8; delay++) begin
      enqueue(voq, 64);
      enqueue(voq, 1500);
      wait_cycles(delay);
      withdraw(voq);
      wait_cycles(8);
      grant(voq);
      drain(2000);
    end

    // fabric reset in place of the withdrawal, grant in its first cycle
    turnaround_fixed[voq] = 150;
    for (int depth = 2; depth >= 1; depth--) begin
      enqueue(voq, 64);
      if (depth == 2) enqueue(voq, 1500);
      while (!awaiting[voq]) wait_cycles(1);
      fabric_reset_assert();
      repeat (8) @(posedge fabric_clk);
      fabric_reset_release(voq);
      wait_clear();
      drain(4000);
    end
    turnaround_fixed[voq] = 0;
    $display("FIGURE outstanding_early_commands %0d", early_commands);
    check_rest();
  endtask

  // RUN: S3, DRR WEIGHTS
  // Even destinations have twice the quantum of odd ones and both cover the
  // packet, so the clause holds and heavy VOQs send two packets per turn.
  task automatic run_weights();
    int window;
    int length;
    real expected;
    real tolerance;
    real rate;
    real ratio;
    longint start_bytes [2];
    longint bytes [2];
    load_voq_cases("tests/cases/weights.hex");
    window = case_number(0);
    expected = real'(case_value(0) >> 12) / 1000.0;
    tolerance = real'(case_value(0) & 12'hfff) / 1000.0;
    length = case_length(1);
    for (int d = 0; d < DESTINATIONS; d++) begin
      set_quantum(d, d % 2 == 0 ? case_quantum(1) : case_quantum(2));
      grant(voq_of(7, d));
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);
    for (int d = 0; d < DESTINATIONS; d++) deep_voq(voq_of(7, d), 3, 1000, length, length);
    wait_cycles(400);

    start_bytes = '{0, 0};
    for (int d = 0; d < DESTINATIONS; d++) start_bytes[d % 2] += bytes_sent[voq_of(7, d)];
    measure_rate(window, "weights_grant_rate_pct", rate);
    bytes = '{0, 0};
    for (int d = 0; d < DESTINATIONS; d++) bytes[d % 2] += bytes_sent[voq_of(7, d)];
    ratio = real'(bytes[0] - start_bytes[0]) / real'(bytes[1] - start_bytes[1]);
    $display("FIGURE weights_byte_ratio %0.3f", ratio);
    if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% with quanta that cover the packets", rate));
    if (ratio < expected - tolerance || ratio > expected + tolerance)
      fail($sformatf("heavy to light byte ratio %0.3f, model %0.3f within %0.3f", ratio, expected, tolerance));
    stop_refills();
    drain(40000);

    // reset quantum, 1,500-byte packets
    for (int d = 0; d < DESTINATIONS; d++) set_quantum(d, QUANTUM_RESET);
    wait_quiet(SETTLE_IDLE);
    for (int d = 0; d < DESTINATIONS; d++) deep_voq(voq_of(7, d), 3, 40, 1500, 1500);
    wait_cycles(200);
    measure_rate(2000, "weights_reset_grant_rate_pct", rate);
    if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% at the reset quantum", rate));
    stop_refills();
    drain(40000);
    check_rest();
  endtask

  // RUN: S4, FOUR VOQS IN FOUR LEAF WORDS
  // Each word holds two chains of two-packet VOQs, on its even and its odd
  // destinations, and the first command of a VOQ notifies the next VOQ of
  // its chain. A chain comes back to a VOQ once a round, and while the last
  // turns of a round end, the VOQs that have had theirs can only take turns
  // of the next round, so a single chain per word left two or three settled
  // VOQs in the class at each new round.
  //
  // The queue manager holds a notification back for a cycle where it would
  // meet a head return of the same head bank. At one grant per cycle a head
  // return that loses the clash is never made up, and the turnaround then
  // grows until the chains run dry.
  task automatic run_words();
    real rate;
    longint held;
    chain_depth = 2;
    chain_trigger = 1;
    for (int d = 0; d < DESTINATIONS; d++) begin
      grant(voq_of(7, d));
      chain_next[voq_of(7, d)] = voq_of(7, d / 32 * 32 + (d + 2) % 32);
      length_low[voq_of(7, d)] = 64;
      length_high[voq_of(7, d)] = 1500;
    end
    wait_credits();
    bank_aside = 1'b1;
    for (int word = 0; word < 4; word++)
      for (int chain = 0; chain < 2; chain++)
        repeat (chain_depth) enqueue(voq_of(7, word * 32 + chain), random_range(64, 1500));
    wait_cycles(100);

    held = condition_cycles;
    measure_rate(3000, "words_grant_rate_pct", rate);
    $display("FIGURE words_clause_held_pct %0.1f", 100.0 * real'(condition_cycles - held) / 3000.0);
    if (rate < 100.0) fail($sformatf("grant rate %0.1f%% below 100%% with a ready VOQ in each leaf word", rate));
    if (condition_cycles - held < 2900)
      fail($sformatf("throughput clause held on %0d edges of the window only", condition_cycles - held));
    for (int d = 0; d < DESTINATIONS; d++) chain_next[voq_of(7, d)] = -1;
    bank_aside = 1'b0;
    drain(20000);
    check_rest();
  endtask

  // RUN: S5, DEBT OF A VOQ THAT EMPTIES AFTER EVERY PACKET
  // A is notified again right after each empty head return, so each of its
  // visits is fresh. Its debt must be kept while B and the others stay
  // backlogged, which gives A and B equal bytes. Then A, deep in debt at a
  // small quantum, is notified into an idle block and the debt is waived.
  task automatic run_debt();
    int window;
    int tolerance;
    int first;
    int second;
    int warm;
    int measured;
    int last;
    longint start_bytes [2];
    longint bytes [2];
    load_voq_cases("tests/cases/debt.hex");
    window = case_number(0);
    tolerance = case_value(0);
    first = case_voq(1);
    second = case_voq(2);
    last = case_count - 1;
    for (int i = 1; i < last; i++) begin
      set_quantum(case_voq(i) % DESTINATIONS, case_quantum(i));
      grant(case_voq(i));
      turnaround_fixed[case_voq(i)] = 3;
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    for (int i = 2; i < last; i++) deep_voq(case_voq(i), 2, 60, case_length(i), case_length(i));
    single_voq(first, 1000, 2, case_length(1), case_length(1));
    share_class = first / DESTINATIONS;
    share_count = 0;
    share_target = -1;
    warm = 2 * (last - 1);
    while (share_count < warm) wait_cycles(1);
    start_bytes = '{bytes_sent[first], bytes_sent[second]};
    while (share_count < warm + window) wait_cycles(1);
    bytes = '{bytes_sent[first] - start_bytes[0], bytes_sent[second] - start_bytes[1]};
    share_class = -1;
    $display("FIGURE debt_bytes_a %0d", bytes[0]);
    $display("FIGURE debt_bytes_b %0d", bytes[1]);
    if (bytes[0] - bytes[1] > tolerance || bytes[1] - bytes[0] > tolerance)
      fail($sformatf("VOQ %0d sent %0d bytes and VOQ %0d %0d bytes in %0d commands, tolerance %0d", first, bytes[0],
                     second, bytes[1], window, tolerance));
    stop_refills();
    drain(60000);
    for (int i = 1; i < last; i++) expect_fold(case_voq(i), case_deficit(i));

    // waiver in an idle block
    set_quantum(first % DESTINATIONS, case_quantum(last));
    wait_quiet(WAIVER_IDLE);
    measured = latency_measured;
    enqueue(first, case_length(last));
    wait_quiet(READ_IDLE);
    if (latency_measured != measured + 1) fail($sformatf("notification of VOQ %0d not taken as idle", first));
    else $display("FIGURE debt_waiver_latency_cycles %0d", latency_last);
    expect_fold(first, case_deficit(last));
    config_read_deficit(first, case_deficit(last));
    wait_quiet(SETTLE_IDLE);
    check_rest();
  endtask

  // RUN: S6, PREPAID ENTRY REMOVED BY A WITHDRAWAL
  // Class 7 keeps one grant per cycle, so the entry of the class 3 VOQ waits
  // until it is withdrawn. Quantum reads hold the grant stage, which fills the
  // places of class 7 and lets class 3 win a visit. Table 1 is read after each
  // visit and each withdrawal, and the model gives every word.
  task automatic run_prepaid();
    int voq;
    int top [$];
    int withdrawals;
    load_voq_cases("tests/cases/prepaid.hex");
    voq = case_voq(0);
    withdrawals = (case_count - 1) / 2;
    for (int k = 0; k < 16; k++) top.push_back(voq_of(7, k * 8 + 3));
    foreach (top[i]) grant(top[i]);
    set_quantum(voq % DESTINATIONS, case_quantum(0));
    grant(voq);
    wait_credits();
    wait_quiet(SETTLE_IDLE);
    foreach (top[i]) deep_voq(top[i], 4, 1000, 64, 1024);
    wait_cycles(60);

    for (int k = 0; k < withdrawals; k++) begin
      if (k == 0) begin
        enqueue(voq, case_length(0));
      end else begin
        grant(voq);
        wait_credits();
      end
      repeat (8) config_read_quantum(k);
      wait_cycles(30);
      config_read_deficit_word(voq, 24'(case_value(2 * k)));
      wait_cycles(10);
      withdraw(voq);
      wait_credits();
      config_read_deficit_word(voq, 24'(case_value(2 * k + 1)));
      wait_cycles(10);
      if (commands_sent[voq] != 0) begin
        fail($sformatf("VOQ %0d sent while class 7 should hold its entry back", voq));
        break;
      end

      // the read above has shown the state
      set_deficit(voq, case_deficit(2 * k + 1), 1'b1);
      fresh[voq] = 1'b0;
      withdraw_count[voq] = 0;
    end

    grant(voq);
    wait_credits();
    stop_refills();
    drain(20000);
    wait_quiet(READ_IDLE);
    expect_fold(voq, case_deficit(case_count - 1));
    config_read_deficit_word(voq, 24'(case_value(case_count - 1)));
    wait_quiet(SETTLE_IDLE);
    $display("FIGURE prepaid_deficit %0d", int'(signed'(last_response[15:0])));
    check_rest();
  endtask

  // RUN: FABRIC RESET HELD LONG
  // The queue manager keeps the VOQs deep through the reset, so only the
  // credit clears stop their commands. The reset is held for 200 fabric
  // cycles and then for the least hold of 4. One VOQ is granted again in the
  // first cycle after the reset and the others once the readies are back.
  task automatic run_fabric_reset_long();
    int voqs [$];
    int holds [2];
    string names [2];
    longint start;
    turnaround_low = 1;
    turnaround_high = 4;
    for (int k = 0; k < 12; k++) voqs.push_back(voq_of(5, 3 * k));
    foreach (voqs[i]) begin
      grant(voqs[i]);
      clear_watched[voqs[i]] = 1'b1;
    end
    wait_credits();
    foreach (voqs[i]) deep_voq(voqs[i], 4, 100000, 64, 64);

    holds = '{200, 4};
    names = '{"long", "short"};
    foreach (holds[r]) begin
      wait_cycles(200);
      clear_last_edge = -1;
      fabric_reset_assert();
      repeat (holds[r] - 1) @(posedge fabric_clk);
      fabric_reset_release(voqs[0]);

      // the grant offered at the release
      start = cycle;
      while (credit_until[voqs[0]] != NEVER && cycle - start < 100) wait_cycles(1);
      if (credit_until[voqs[0]] != NEVER) fail("grant offered at the fabric release not accepted");
      wait_until_served(voqs[0], cycle, FABRIC_CLEAR_EDGES);

      // the other VOQs
      wait_ready();
      start = cycle;
      for (int i = 1; i < voqs.size(); i++) grant(voqs[i]);
      for (int i = 1; i < voqs.size(); i++) wait_until_served(voqs[i], start, 400);

      $display("FIGURE fabric_clear_last_edge_%s %0d", names[r], clear_last_edge);
      if (clear_last_edge > FABRIC_CLEAR_EDGES)
        fail($sformatf("last command on a credit from before the %s fabric reset at edge %0d, limit %0d", names[r],
                       clear_last_edge, FABRIC_CLEAR_EDGES));
    end
    stop_refills();
    drain(20000);
    check_rest();
    fabric_reset_train();
  endtask

  // TRAIN OF SHORT FABRIC RESETS
  // Deep VOQs of class 7 sit in the last leaf word and deep VOQs of class 0
  // in the first. Eight resets of 4 fabric cycles follow each other, each
  // about 25 core edges after the last release, so every full pass of clears
  // after a release is cut off by the next reset. The clear pointer goes on
  // round the words, so both words are still cleared after the first reset.
  // Each reset of the train moves the bench's own credit window out, so the
  // case holds the commands to 46 edges from the first reset by itself. No
  // grant is sent until the train is over.
  task automatic fabric_reset_train();
    int voqs [$];
    int limit;
    int latest;
    int edge_count;
    longint first_low;
    longint start;
    limit = 46;
    turnaround_low = 1;
    turnaround_high = 4;
    for (int k = 0; k < 7; k++) begin
      voqs.push_back(voq_of(7, 96 + 5 * k));
      voqs.push_back(voq_of(0, 5 * k));
    end
    foreach (voqs[i]) grant(voqs[i]);
    wait_credits();
    foreach (voqs[i]) deep_voq(voqs[i], 4, 100000, 64, 64);
    wait_cycles(200);
    foreach (voqs[i])
      if (commands_sent[voqs[i]] == 0) fail($sformatf("VOQ %0d got no command before the reset train", voqs[i]));

    // Eight resets. Each hold is counted from the falling edge that asserts
    // the reset, because a request made at a core edge can meet either
    // fabric edge first.
    first_low = 0;
    for (int r = 0; r < 8; r++) begin
      if (r != 0) wait_cycles(22);
      @(core_tick);
      fabric_assert_request = 1'b1;
      @(negedge fabric_clk);
      repeat (4) @(posedge fabric_clk);
      fabric_reset_release(-1);
      if (r == 0) first_low = fabric_low_cycle;
    end
    wait_ready();

    // last command on the credits lost in the first reset
    latest = -1;
    foreach (voqs[i]) begin
      edge_count = int'(commanded_at[voqs[i]] - first_low);
      if (edge_count > latest) latest = edge_count;
      if (edge_count > limit)
        fail($sformatf("command for VOQ %0d at edge %0d after the first reset of the train, limit %0d", voqs[i],
                       edge_count, limit));
    end
    $display("FIGURE fabric_train_last_edge %0d", latest);

    // served again once granted
    start = cycle;
    foreach (voqs[i]) grant(voqs[i]);
    foreach (voqs[i]) wait_until_served(voqs[i], start, 2000);
    stop_refills();
    drain(20000);
    check_rest();
  endtask

  // RUN: STRICT PRIORITY WHILE WORDS ARE FETCHED
  // No lower class may take the command slot while a higher class has held a
  // settled VOQ for more than PRIORITY_LIMIT cycles. First every VOQ is
  // notified once, in random order, so a notification is taken nearly every
  // cycle. Then one word of class 1 refills at random under notifications of
  // the other classes, while the other VOQs of the word are granted and
  // withdrawn on every fabric cycle.
  task automatic run_fetch_priority();
    int order [$];
    int word [$];
    int toggles [$];
    int others [$];
    int classes [7];
    int pick;
    int swap;
    turnaround_low = 1;
    turnaround_high = 4;
    priority_watch = 1'b1;

    // every VOQ, two packets each
    for (int voq = 0; voq < VOQS; voq++) begin
      grant(voq);
      order.push_back(voq);
    end
    wait_credits();
    for (int i = VOQS - 1; i > 0; i--) begin
      pick = random_range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i]) repeat (2) enqueue(order[i], random_range(0, 16383));
    drain(40000);

    // one word of class 1 under the other classes
    classes = '{0, 2, 3, 4, 5, 6, 7};
    for (int k = 0; k < 32; k++) begin
      if (k % 2 == 0) word.push_back(voq_of(1, 64 + k));
      else toggles.push_back(voq_of(1, 64 + k));
    end
    for (int k = 0; k < 96; k++) others.push_back(voq_of(classes[k % 7], (k * 41 + 9) % DESTINATIONS));
    spare_voqs.delete();
    toggle_voqs = toggles;
    write_hold = 1'b1;
    fork
      hold_write_port();
    join_none
    foreach (word[i]) single_voq(word[i], 1000, random_range(-3, 12), 0, 16383);
    foreach (others[i]) single_voq(others[i], 1000, random_range(-3, 3), 0, 16383);
    wait_cycles(4000);
    write_hold = 1'b0;
    stop_refills();
    foreach (toggles[i]) grant(toggles[i]);
    drain(20000);

    priority_watch = 1'b0;
    $display("FIGURE priority_wait_worst %0d", priority_wait_worst);
    check_rest();
  endtask

  // RUN: ROUND RATE
  // Four deep VOQs alone in class 2 with q = 1 take N / (R + q) of the cycles
  // at every length. Above 8,192 bytes every turn is two packets, so a new
  // round starts every few visits. Then 10 to 30 VOQs of one class carry
  // random traffic under the throughput-clause monitor.
  task automatic run_round_rate();
    int voqs [$];
    int lengths [5];
    int turnaround;
    int settle;
    int window;
    real rate;
    real expected;
    real margin;
    longint held;
    int missed;
    voqs = '{voq_of(2, 5), voq_of(2, 18), voq_of(2, 31), voq_of(2, 44)};
    lengths = '{100, 4000, 8200, 12000, 16383};
    turnaround = 1;
    settle = 100;
    window = 2900;
    foreach (voqs[i]) begin
      grant(voqs[i]);
      turnaround_fixed[voqs[i]] = turnaround;
    end
    wait_credits();

    // one window per length, off by at most one grant per VOQ at its ends
    expected = real'(voqs.size()) / real'(REVISIT_CYCLES + turnaround);
    margin = real'(voqs.size()) / real'(window);
    foreach (lengths[i]) begin
      foreach (voqs[k]) deep_voq(voqs[k], 4, 100000, lengths[i], lengths[i]);
      wait_cycles(settle);
      measure_rate(window, $sformatf("round_%0d_grant_rate_pct", lengths[i]), rate);
      if (rate / 100.0 < expected - margin || rate / 100.0 > expected + margin)
        fail($sformatf("%0d deep VOQs took %0.3f of the cycles at %0d bytes, expected %0.3f", voqs.size(),
                       rate / 100.0, lengths[i], expected));
      stop_refills();
      drain(4000);
    end
    foreach (voqs[i]) turnaround_fixed[voqs[i]] = 0;

    // random traffic in one class
    turnaround_low = 1;
    turnaround_high = 4;
    held = condition_cycles;
    missed = rate_misses;
    for (int round = 0; round < 4; round++) begin
      int class_index;
      int count;
      int chosen [$];
      bit used [DESTINATIONS];
      int destination;
      class_index = random_range(0, 7);
      count = random_range(10, 30);
      used = '{default: 1'b0};
      chosen.delete();
      while (chosen.size() < count) begin
        destination = random_range(0, DESTINATIONS - 1);
        if (!used[destination]) begin
          used[destination] = 1'b1;
          chosen.push_back(voq_of(class_index, destination));
        end
      end
      foreach (chosen[i]) grant(chosen[i]);
      wait_credits();
      foreach (chosen[i]) begin
        if (random_range(0, 2) == 0) single_voq(chosen[i], 1000, random_range(-3, 3), 1, 16383);
        else deep_voq(chosen[i], random_range(1, 4), 100000, 1, 16383);
      end
      wait_cycles(1500);
      stop_refills();
      drain(20000);
    end
    $display("FIGURE round_clause_edges %0d", condition_cycles - held);
    $display("FIGURE round_clause_misses %0d", rate_misses - missed);
    if (condition_cycles == held) fail("throughput clause never held under random traffic");
    check_rest();
  endtask

  // RUN: TOP-CLASS HAND-OVER
  // Every class above a lower class holds one single-packet VOQ per leaf
  // word, so their engines retire a word from slot 0 in nearly every cycle
  // while they drain. The lower class's VOQs settle meanwhile, and its words
  // must be fetched by the time the last empty head return above leaves it
  // the top backlogged class. The first case is a fixed notification order
  // after a core reset, and the others are random.
  task automatic handover_gap(int upper [$], int lower [$], output int gap, output int clause_run);
    longint start;
    longint last;
    bit busy;
    bit commanded;
    bit left;
    gap = -1;
    clause_run = 0;
    start = cycle;

    // last empty head return above
    do begin
      @(core_tick);
      if (condition_run > clause_run) clause_run = condition_run;
      busy = notify_fifo.size() != 0 || arrivals.size() != 0;
      foreach (upper[i]) if (packets[upper[i]].size() != 0 || awaiting[upper[i]]) busy = 1'b1;
      if (cycle - start > 2000) begin
        fail("classes above the hand-over did not drain");
        return;
      end
    end while (busy);
    last = 0;
    foreach (upper[i]) if (returned_at[upper[i]] > last) last = returned_at[upper[i]];

    // next command of the lower class
    forever begin
      if (condition_run > clause_run) clause_run = condition_run;
      commanded = 1'b0;
      left = 1'b0;
      foreach (lower[i]) begin
        if (commanded_at[lower[i]] > last) commanded = 1'b1;
        if (packets[lower[i]].size() != 0) left = 1'b1;
      end
      if (commanded) begin
        gap = int'(cycle - last);
        return;
      end
      // A lower class served in full before the last return above lost no cycle
      if (!left) begin
        gap = 0;
        return;
      end
      if (cycle - last > 200) begin
        fail("no command of the lower class within 200 cycles of the hand-over");
        return;
      end
      @(core_tick);
    end
  endtask

  task automatic run_handover();
    int first [32];
    int offset [32];
    int delay [32];
    int upper [$];
    int lower [$];
    int order [$];
    arrival_t arrival;
    int missed;
    int gap;
    int first_gap;
    int longest;
    int clause_run;
    int clause_longest;
    first = '{587, 779, 700, 832, 866, 130, 820, 295, 417, 384, 15, 229, 53, 186, 572, 272,
              200, 97, 491, 645, 83, 939, 614, 752, 920, 372, 539, 472, 1000, 706, 335, 961};
    offset = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 15, 17,
               18, 19, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34};
    delay = '{1, 2, 1, 3, 4, 4, 3, 1, 4, 3, 3, 4, 4, 4, 4, 1,
              4, 4, 1, 3, 3, 1, 2, 3, 1, 1, 4, 2, 3, 2, 3, 1};
    missed = rate_misses;

    // credits ahead of a core reset
    foreach (first[i]) begin
      grant(first[i]);
      if (first[i] / DESTINATIONS == 0) lower.push_back(first[i]);
      else upper.push_back(first[i]);
    end
    wait_credits();
    core_reset_assert();
    wait_cycles(24);
    core_reset_release(1'b0, offer_item_none());
    wait_ready();

    // one packet a VOQ, class 0 settled before classes 1 to 7 drain
    // Each VOQ keeps its own turnaround of 1 to 4 cycles. This set places the
    // last retirements above in the cycles where class 0 still needs its
    // four words fetched.
    foreach (first[i]) begin
      turnaround_fixed[first[i]] = delay[i];
      arrival.due = cycle + offset[i];
      arrival.voq = 10'(first[i]);
      arrival.length = 14'(random_range(0, 3000));
      arrivals.push_back(arrival);
    end
    handover_gap(upper, lower, first_gap, clause_longest);
    longest = first_gap;
    drain(4000);
    foreach (first[i]) turnaround_fixed[first[i]] = 0;

    // random lower class
    turnaround_low = 1;
    turnaround_high = 3;
    for (int round = 0; round < 40; round++) begin
      int lower_class;
      int place;
      int pick;
      int swap;
      lower_class = random_range(0, 2);
      upper.delete();
      lower.delete();
      for (int word = 0; word < 4; word++) begin
        int low_bit;
        low_bit = random_range(0, 30);
        lower.push_back(voq_of(lower_class, word * 32 + low_bit));
        lower.push_back(voq_of(lower_class, word * 32 + random_range(low_bit + 1, 31)));
        for (int class_index = lower_class + 1; class_index < 8; class_index++)
          upper.push_back(voq_of(class_index, word * 32 + random_range(0, 31)));
      end
      foreach (upper[i]) begin
        grant(upper[i]);
        turnaround_fixed[upper[i]] = 0;
      end
      foreach (lower[i]) begin
        grant(lower[i]);
        turnaround_fixed[lower[i]] = 0;
      end
      wait_credits();

      order = upper;
      for (int i = order.size() - 1; i > 0; i--) begin
        pick = random_range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      place = random_range(0, order.size());
      foreach (lower[i]) order.insert(place + i, lower[i]);
      foreach (order[i]) begin
        if (order[i] / DESTINATIONS == lower_class) repeat (12) enqueue(order[i], random_range(0, 3000));
        else enqueue(order[i], random_range(0, 3000));
      end
      handover_gap(upper, lower, gap, clause_run);
      if (gap > longest) longest = gap;
      if (clause_run > clause_longest) clause_longest = clause_run;
      drain(4000);
    end

    // A block whose fetches keep up serves the lower class within six edges
    // of it taking the top, so the clause is enforced only on a slow
    // hand-over. The run therefore asks only that the condition was reached.
    $display("FIGURE handover_first_gap %0d", first_gap);
    $display("FIGURE handover_longest_gap %0d", longest);
    $display("FIGURE handover_clause_longest_run %0d", clause_longest);
    $display("FIGURE handover_clause_misses %0d", rate_misses - missed);
    if (clause_longest == 0) fail("throughput clause never held across the hand-overs");
    check_rest();
  endtask

  // RUN: TURN SHARES
  // Every quantum is 1,536 bytes. The even VOQs of a case send 1,536-byte
  // packets and end each turn with one, the odd ones send 512-byte packets
  // and need three visits, each after a head return. Each turn is one
  // quantum, so the bytes must match.
  task automatic share_case(int class_index, int destinations [$], int window, string figure);
    int voqs [$];
    longint start [$];
    longint sent [$];
    longint heavy;
    longint light;
    longint mean;
    int turn_quantum;
    real ratio;
    turnaround_low = 2;
    turnaround_high = 4;
    turn_quantum = 192;
    foreach (destinations[k]) begin
      voqs.push_back(voq_of(class_index, destinations[k]));
      set_quantum(destinations[k], turn_quantum);
      grant(voqs[k]);
    end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    foreach (voqs[k]) begin
      if (k % 2 == 0) deep_voq(voqs[k], 4, 100000, QUANTUM_UNIT * turn_quantum, QUANTUM_UNIT * turn_quantum);
      else deep_voq(voqs[k], 4, 100000, 512, 512);
    end
    wait_cycles(500);
    foreach (voqs[k]) start.push_back(bytes_sent[voqs[k]]);
    wait_cycles(window);

    heavy = 0;
    light = 0;
    foreach (voqs[k]) begin
      sent.push_back(bytes_sent[voqs[k]] - start[k]);
      if (k % 2 == 0) heavy += sent[k];
      else light += sent[k];
    end
    ratio = heavy == 0 ? 0.0 : real'(light) / real'(heavy);
    $display("FIGURE %s %0.3f", figure, ratio);
    mean = (heavy + light) / voqs.size();
    foreach (voqs[k])
      if (20 * sent[k] > 21 * mean || 20 * sent[k] < 19 * mean)
        fail($sformatf("VOQ %0d sent %0d bytes against a mean of %0d in %s", voqs[k], sent[k], mean, figure));
    stop_refills();
    drain(20000);
    check_rest();
  endtask

  task automatic run_turn_shares();
    int destinations [$];

    // even bits of one word
    for (int k = 0; k < 16; k++) destinations.push_back(32 + 2 * k);
    share_case(4, destinations, 28500, "turn_share_ratio");

    // odd bits of one word
    // The list starts at bit 3, so that bit 21 sends 512-byte packets and
    // keeps its turn open while other VOQs of the word end theirs.
    destinations.delete();
    for (int k = 0; k < 16; k++) destinations.push_back(64 + (3 + 2 * k) % 32);
    share_case(5, destinations, 12000, "turn_share_odd_ratio");

    word_share_case(5, '{5, 13, 21, 29}, 8000, "turn_share_words_ratio");
  endtask

  // TURN SHARES OVER FOUR WORDS
  // The same bits of all four leaf words of a class send 512-byte packets
  // against a quantum of 1,536 bytes, so every turn takes three visits. The
  // VOQ at bit 21 of each word keeps its turn open while lower bits of its
  // word end theirs, in whichever slot the word is held. Alike quanta and
  // lengths must give alike bytes. The case keeps to one length, because
  // mixed lengths over several words do not hold their shares on the present
  // RTL (VOQ scheduler, section Known weaknesses).
  task automatic word_share_case(int class_index, int bits [$], int window, string figure);
    int voqs [$];
    longint start [$];
    longint sent [$];
    longint total;
    longint fewest;
    longint most;
    longint mean;
    int turn_quantum;
    real ratio;
    turnaround_low = 2;
    turnaround_high = 4;
    turn_quantum = 192;
    for (int word = 0; word < 4; word++)
      foreach (bits[k]) begin
        voqs.push_back(voq_of(class_index, 32 * word + bits[k]));
        set_quantum(32 * word + bits[k], turn_quantum);
        grant(voqs[voqs.size() - 1]);
      end
    wait_credits();
    wait_quiet(SETTLE_IDLE);

    foreach (voqs[k]) deep_voq(voqs[k], 4, 100000, 512, 512);
    wait_cycles(500);
    foreach (voqs[k]) start.push_back(bytes_sent[voqs[k]]);
    wait_cycles(window);

    total = 0;
    foreach (voqs[k]) begin
      sent.push_back(bytes_sent[voqs[k]] - start[k]);
      total += sent[k];
    end
    fewest = sent[0];
    most = sent[0];
    foreach (sent[k]) begin
      if (sent[k] < fewest) fewest = sent[k];
      if (sent[k] > most) most = sent[k];
    end
    ratio = most == 0 ? 0.0 : real'(fewest) / real'(most);
    $display("FIGURE %s %0.3f", figure, ratio);
    mean = total / voqs.size();
    foreach (voqs[k])
      if (20 * sent[k] > 21 * mean || 20 * sent[k] < 19 * mean)
        fail($sformatf("VOQ %0d sent %0d bytes against a mean of %0d in %s", voqs[k], sent[k], mean, figure));
    stop_refills();
    drain(20000);
    check_rest();
  endtask

  // RUN: ZERO-LENGTH PACKETS
  // Six deep VOQs send only zero-length packets, whose sends end their turns,
  // and three send 100-byte packets. Every VOQ must have its turn in every
  // round, so each gets a command in every window of 2,000 cycles.
  task automatic run_zero_length();
    int voqs [$];
    int lengths [$];
    int counted [$];
    int fewest;
    int window;
    voqs = '{5, 18, 31, 44, 57, 70, 83, 96, 109};
    lengths = '{0, 0, 0, 0, 0, 0, 100, 100, 100};
    window = 2000;
    foreach (voqs[i]) begin
      voqs[i] = voq_of(6, voqs[i]);
      grant(voqs[i]);
      turnaround_fixed[voqs[i]] = 1;
    end
    wait_credits();

    foreach (voqs[i]) deep_voq(voqs[i], 4, 100000, lengths[i], lengths[i]);
    fewest = window;
    for (int w = 0; w < 10; w++) begin
      counted.delete();
      foreach (voqs[i]) counted.push_back(commands_sent[voqs[i]]);
      wait_cycles(window);
      foreach (voqs[i]) begin
        if (commands_sent[voqs[i]] - counted[i] < fewest) fewest = commands_sent[voqs[i]] - counted[i];
        if (commands_sent[voqs[i]] == counted[i])
          fail($sformatf("VOQ %0d of %0d-byte packets got no command in cycles %0d to %0d of the traffic", voqs[i],
                         lengths[i], w * window, (w + 1) * window));
      end
    end
    $display("FIGURE zero_length_fewest_commands %0d", fewest);
    stop_refills();
    drain(20000);
    foreach (voqs[i]) turnaround_fixed[voqs[i]] = 0;
    check_rest();
    refill_before_empty_return();
  endtask

  // VOQS REFILLED AHEAD OF THEIR EMPTY HEAD RETURNS
  // Each VOQ of the list holds one packet at a time. After each command the
  // queue manager notifies it again, and holds back that command's head
  // return, which is then empty, until the notification has been taken.
  int refilled_voqs [$];
  bit refill_ahead_on = 1'b0;

  task automatic refill_ahead();
    bit held [$];
    bit waiting;
    int voq;
    foreach (refilled_voqs[i]) held.push_back(1'b0);
    waiting = 1'b0;
    while (refill_ahead_on || waiting) begin
      waiting = 1'b0;
      foreach (refilled_voqs[i]) begin
        voq = refilled_voqs[i];
        if (refill_ahead_on && commanded_at[voq] == cycle) begin
          enqueue(voq, 1000);
          foreach (head_list[k]) if (head_list[k].data[9:0] == 10'(voq)) head_list[k].due = NEVER;
          held[i] = 1'b1;
        end else if (held[i] && announced[voq]) begin
          foreach (head_list[k]) if (head_list[k].data[9:0] == 10'(voq)) head_list[k].due = cycle + 1;
          held[i] = 1'b0;
        end
        waiting |= held[i];
      end
      wait_cycles(1);
    end
  endtask

  // TURNS ENDED BY A REFILLED EMPTY HEAD RETURN
  // Six VOQs of class 3 are refilled ahead of each empty head return and a
  // seventh is deep, all with 1,000-byte packets and the reset quantum of
  // 16,384 bytes. A refilled VOQ sends one packet per turn, because its
  // visit is fresh and the empty head return then ends the turn. The deep
  // VOQ would send 16 or 17 packets per turn, but the refilled VOQs finish
  // their turns of this round and the next while it waits on its head
  // returns. The round then ends early and the deep VOQ takes a new quantum
  // in the middle of its turn, so the DRR rule leaves the byte shares to the
  // loop timing. Only the starvation of the deep VOQ is checked. Note that
  // the early end also serves the deep VOQ in every visit that the refilled
  // VOQs leave free, and their head-return loops always leave some, so a
  // lost turn end at the empty head return starves it only when the early
  // end is lost too.
  task automatic refill_before_empty_return();
    int deep;
    int window;
    int fewest;
    int counted;
    longint start_bytes [$];
    longint deep_start;
    longint refilled_total;
    refilled_voqs = '{voq_of(3, 2), voq_of(3, 21), voq_of(3, 40), voq_of(3, 59), voq_of(3, 78), voq_of(3, 97)};
    deep = voq_of(3, 116);
    window = 400;
    foreach (refilled_voqs[i]) begin
      grant(refilled_voqs[i]);
      turnaround_fixed[refilled_voqs[i]] = 1;
    end
    grant(deep);
    turnaround_fixed[deep] = 1;
    wait_credits();

    refill_ahead_on = 1'b1;
    fork
      refill_ahead();
    join_none
    foreach (refilled_voqs[i]) enqueue(refilled_voqs[i], 1000);
    deep_voq(deep, 4, 100000, 1000, 1000);
    wait_cycles(200);

    // the deep VOQ in every window
    foreach (refilled_voqs[i]) start_bytes.push_back(bytes_sent[refilled_voqs[i]]);
    deep_start = bytes_sent[deep];
    fewest = window;
    for (int w = 0; w < 15; w++) begin
      counted = commands_sent[deep];
      wait_cycles(window);
      if (commands_sent[deep] - counted < fewest) fewest = commands_sent[deep] - counted;
      if (commands_sent[deep] == counted)
        fail($sformatf("deep VOQ %0d got no command in cycles %0d to %0d beside VOQs refilled ahead of their returns",
                       deep, w * window, (w + 1) * window));
    end
    refilled_total = 0;
    foreach (refilled_voqs[i]) refilled_total += bytes_sent[refilled_voqs[i]] - start_bytes[i];
    $display("FIGURE refilled_deep_fewest_commands %0d", fewest);
    $display("FIGURE refilled_deep_bytes %0d", bytes_sent[deep] - deep_start);
    $display("FIGURE refilled_mean_bytes %0d", refilled_total / refilled_voqs.size());

    refill_ahead_on = 1'b0;
    stop_refills();
    drain(20000);
    foreach (refilled_voqs[i]) turnaround_fixed[refilled_voqs[i]] = 0;
    turnaround_fixed[deep] = 0;
    check_rest();
  endtask

  // MAIN
  initial begin
    int seed;
    for (int voq = 0; voq < VOQS; voq++) begin
      packets[voq].delete();
      announced[voq] = 1'b0;
      awaiting[voq] = 1'b0;
      announced_at[voq] = -1000;
      returned_at[voq] = -1000;
      commanded_at[voq] = -1000;
      keep_depth[voq] = 0;
      refill_left[voq] = 0;
      respawn_left[voq] = 0;
      respawn_offset[voq] = 0;
      length_low[voq] = 64;
      length_high[voq] = 64;
      turnaround_fixed[voq] = 0;
      credit_until[voq] = -1;
      credited_at[voq] = 0;
      credit_granted[voq] = 1'b0;
      set_deficit(voq, 0);
      fresh[voq] = 1'b0;
      withdraw_count[voq] = 0;
      port_backlogged[voq] = 1'b0;
      backlog_start[voq] = -1000;
      backlog_end[voq] = -1000;
      longest_sent[voq] = 0;
      chain_next[voq] = -1;
      bytes_sent[voq] = 0;
      bytes_snapshot[voq] = 0;
      commands_sent[voq] = 0;
      tracked[voq] = 1'b0;
      ready_since[voq] = NEVER;
      slots_at_ready[voq] = 0;
      clear_watched[voq] = 1'b0;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      quantum[d] = QUANTUM_RESET;
      quantum_pending[d] = 0;
      quantum_written_at[d] = -1000;
    end
    foreach (class_commanded_at[k]) class_commanded_at[k] = -1000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lookahead=%d", lookahead_entries));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    trace = $test$plusargs("trace");

    power_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "fabric_reset": begin
        run_fabric_reset();
        run_fabric_reset_long();
      end
      "r1_s1_order": begin
        run_order();
        run_summary();
        pending_neighbour(2);
      end
      "r2_s3_quantum": begin
        run_quantum();
        run_weights();
        run_turn_shares();
      end
      "r4_rates": run_rates();
      "r5_s4_loop": begin
        run_words();
        run_loop();
        run_round_rate();
        run_handover();
      end
      "r6_r9_s2_s6_withdraw": begin
        run_prepaid();
        run_outstanding();
        run_withdraw();
      end
      "r7_s5_deficit": begin
        run_bank();
        run_debt();
        run_zero_length();
      end
      "config": run_config();
      "random": begin
        run_random();
        run_fetch_priority();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("commands %0d, responses %0d, cycles %0d, notifications ahead of their head return %0d",
             dequeue_count, response_count, cycle, early_notifications);
    $display("throughput clause enforced on %0d edges", condition_cycles);
    if (rate_misses != 0) $display("missed %0d required grants", rate_misses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("cycles=%d", cycle_limit));
    wait (cycle >= cycle_limit);
    $display("ERROR cycle %0d: watchdog", cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
