// Credited-VOQ fabric transmit scheduler with deficit round-robin inside each class.
module voq_scheduler
  import voq_pkg::*;
#(
  parameter int LOOKAHEAD_ENTRIES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // QUEUE MANAGER
  input  logic        qm_notify_valid,
  output logic        qm_notify_ready,
  input  logic [31:0] qm_notify_data,
  input  logic        qm_head_valid,
  output logic        qm_head_ready,
  input  logic [31:0] qm_head_data,

  // FABRIC CREDITS
  input  logic        fab_credit_valid,
  output logic        fab_credit_ready,
  input  logic [15:0] fab_credit_data,

  // COMMANDS
  output logic        cmd_valid,
  output logic [31:0] cmd_data,

  // SCAN
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic fabric_reset;

  voq_reset_sync core_reset_sync (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .reset       (core_reset)
  );

  voq_reset_sync fabric_reset_sync (
    .clk         (fabric_clk),
    .reset_n_pin (fabric_rst_n),
    .reset       (fabric_reset)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  logic [8:0] unused_scan_in;
  assign unused_scan_in = scan_in;

  // CREDIT SYNCHRONIZER
  logic                credit_valid;
  logic                credit_ready;
  logic [VOQ_BITS-1:0] credit_voq;
  logic                credit_granted;
  logic                fabric_reset_seen;

  voq_credit_sync credit_sync (
    .fabric_clk         (fabric_clk),
    .fabric_reset       (fabric_reset),
    .fabric_reset_n_pin (fabric_rst_n),
    .fab_credit_valid   (fab_credit_valid),
    .fab_credit_ready   (fab_credit_ready),
    .fab_credit_data    (fab_credit_data),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_reset_n_pin   (core_rst_n),
    .credit_valid       (credit_valid),
    .credit_ready       (credit_ready),
    .credit_voq         (credit_voq),
    .credit_granted     (credit_granted),
    .fabric_reset_seen  (fabric_reset_seen)
  );

  // INTAKE
  logic         ev_valid;
  logic         ev_ready;
  voq_event_t   ev;
  logic         hr_valid;
  logic         hr_ready;
  head_return_t hr;
  logic         sweep_busy;

  voq_intake intake (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .reset_n_pin       (core_rst_n),
    .qm_notify_valid   (qm_notify_valid),
    .qm_notify_ready   (qm_notify_ready),
    .qm_notify_data    (qm_notify_data),
    .qm_head_valid     (qm_head_valid),
    .qm_head_ready     (qm_head_ready),
    .qm_head_data      (qm_head_data),
    .credit_valid      (credit_valid),
    .credit_ready      (credit_ready),
    .credit_voq        (credit_voq),
    .credit_granted    (credit_granted),
    .fabric_reset_seen (fabric_reset_seen),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev                (ev),
    .hr_valid          (hr_valid),
    .hr_ready          (hr_ready),
    .hr                (hr),
    .sweep_busy        (sweep_busy)
  );

  logic unused_sweep_busy;
  assign unused_sweep_busy = sweep_busy;

  // VOQ MAPS
  logic [VOQS-1:0]     outstanding;
  logic [VOQS-1:0]     fresh;
  logic [VOQS-1:0]     empty_pending;
  logic [VOQS-1:0]     prepaid;
  logic [7:0]          visit_won;
  logic [1:0]          visit_word [8];
  logic [4:0]          visit_bit [8];
  logic [31:0]         visit_one_hot [8];
  logic [7:0]          visit_first;
  logic [7:0]          visit_alone;
  logic [7:0]          visit_parity;
  logic [7:0]          visit_early;
  logic                prepaid_clear;
  logic                outcome_valid;
  logic                outcome_parity;
  logic                outcome_early;
  logic                outcome_finished;
  logic                return_clear;
  logic [VOQ_BITS-1:0] return_voq;
  logic                result_clear;
  logic [VOQ_BITS-1:0] result_voq;
  logic [7:0]          drop_valid;
  logic [1:0]          drop_word [8];
  logic [31:0]         drop_mask [8];
  logic                notify_valid;
  logic [VOQ_BITS-1:0] notify_voq;
  logic                visit_clear;
  logic [VOQ_BITS-1:0] visit_voq;
  logic                empty_set;
  logic                return_empty;
  logic                deferred_clear;
  logic [4:0]          deferred_word;
  logic [31:0]         deferred_mask;

  voq_state_maps maps (
    .clk            (core_clk),
    .reset          (core_reset),
    .visit_set      (visit_won),
    .visit_word     (visit_word),
    .visit_one_hot  (visit_one_hot),
    .return_clear   (return_clear),
    .return_voq     (return_voq),
    .result_clear   (result_clear),
    .result_voq     (result_voq),
    .drop_valid     (drop_valid),
    .drop_word      (drop_word),
    .drop_mask      (drop_mask),
    .notify_valid   (notify_valid),
    .notify_voq     (notify_voq),
    .visit_clear    (visit_clear),
    .visit_voq      (visit_voq),
    .empty_set      (empty_set),
    .empty_voq      (return_voq),
    .deferred_clear (deferred_clear),
    .deferred_word  (deferred_word),
    .deferred_mask  (deferred_mask),
    .prepaid_clear  (prepaid_clear),
    .prepaid_voq    (visit_voq),
    .outstanding    (outstanding),
    .fresh          (fresh),
    .empty_pending  (empty_pending),
    .prepaid        (prepaid)
  );

  // UPDATE PIPELINE
  logic                    event_accept;
  logic                    eligibility_write;
  logic [4:0]              eligibility_word;
  logic [63:0]             eligibility_mask;
  logic [63:0]             eligibility_data;
  logic                    summary_set_valid;
  logic [4:0]              summary_set_word;
  logic                    withdraw_valid;
  logic                    withdraw_word;
  logic [VOQ_BITS-1:0]     withdraw_voq;
  logic                    read_valid;
  logic [VOQ_BITS-1:0]     read_voq;
  logic [DEFICIT_BITS-1:0] read_deficit;
  logic                    read_head_valid;
  logic [LENGTH_BITS-1:0]  read_head_length;
  logic                    writeback_valid;
  logic [VOQ_BITS-1:0]     writeback_voq;
  logic [DEFICIT_BITS-1:0] writeback_deficit;

  voq_update_pipe update (
    .clk               (core_clk),
    .reset             (core_reset),
    .reset_n_pin       (core_rst_n),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_kind           (ev.kind),
    .ev_voq            (ev.voq),
    .ev_length         (ev.length),
    .ev_credited       (ev.credited),
    .event_accept      (event_accept),
    .hr_valid          (hr_valid),
    .hr_ready          (hr_ready),
    .hr                (hr),
    .fresh             (fresh),
    .empty_pending     (empty_pending),
    .notify_valid      (notify_valid),
    .notify_voq        (notify_voq),
    .return_clear      (return_clear),
    .return_voq        (return_voq),
    .empty_set         (empty_set),
    .return_empty      (return_empty),
    .deferred_clear    (deferred_clear),
    .deferred_word     (deferred_word),
    .deferred_mask     (deferred_mask),
    .eligibility_write (eligibility_write),
    .eligibility_word  (eligibility_word),
    .eligibility_mask  (eligibility_mask),
    .eligibility_data  (eligibility_data),
    .summary_set_valid (summary_set_valid),
    .summary_set_word  (summary_set_word),
    .withdraw_valid    (withdraw_valid),
    .withdraw_word     (withdraw_word),
    .withdraw_voq      (withdraw_voq),
    .read_valid        (read_valid),
    .read_voq          (read_voq),
    .read_deficit      (read_deficit),
    .read_head_valid   (read_head_valid),
    .read_head_length  (read_head_length),
    .writeback_valid   (writeback_valid),
    .writeback_voq     (writeback_voq),
    .writeback_deficit (writeback_deficit)
  );

  // BITMAP
  logic [31:0] summary;
  logic [31:0] hot;
  logic [7:0]  fetch_request;
  logic [1:0]  fetch_word [8];
  logic [7:0]  engine_idle;
  logic [7:0]  retire_valid;
  logic [1:0]  retire_word [8];
  logic [7:0]  fetch_granted;
  logic [7:0]  fetch_in_flight;
  logic        eligibility_read;
  logic        read_backlogged;
  logic        read_credited;
  logic        read_summary;
  logic [7:0]  land_valid;
  logic [1:0]  land_word;
  logic [31:0] land_backlogged;
  logic [31:0] land_credited;
  logic        config_visit;
  logic [VOQ_BITS-1:0] config_voq;

  voq_bitmap bitmap (
    .clk               (core_clk),
    .reset             (core_reset),
    .write_valid       (eligibility_write),
    .write_word        (eligibility_word),
    .write_mask        (eligibility_mask),
    .write_data        (eligibility_data),
    .summary_set_valid (summary_set_valid),
    .summary_set_word  (summary_set_word),
    .summary           (summary),
    .return_valid      (return_clear),
    .return_word       (return_voq[9:5]),
    .hot               (hot),
    .empty_pending     (empty_pending),
    .fetch_request     (fetch_request),
    .fetch_word        (fetch_word),
    .engine_idle       (engine_idle),
    .retire_valid      (retire_valid),
    .retire_word       (retire_word),
    .fetch_granted     (fetch_granted),
    .fetch_in_flight   (fetch_in_flight),
    .notify_valid      (notify_valid),
    .notify_word       (notify_voq[9:5]),
    .config_read_valid (eligibility_read),
    .config_read_voq   (config_voq),
    .config_backlogged (read_backlogged),
    .config_credited   (read_credited),
    .config_summary    (read_summary),
    .land_valid        (land_valid),
    .land_word         (land_word),
    .land_backlogged   (land_backlogged),
    .land_credited     (land_credited)
  );

  // CLASS ENGINES
  logic [7:0]             pop;
  logic [7:0]             visit_request;
  logic [7:0]             push_valid;
  logic [6:0]             push_destination;
  logic [LENGTH_BITS-1:0] push_length;
  logic [7:0]             head_valid;
  logic [6:0]             head_destination [8];
  logic [LENGTH_BITS-1:0] head_length [8];

  for (genvar engine = 0; engine < CLASSES; engine++) begin : g_engine
    voq_class_engine #(
      .CLASS             (engine),
      .LOOKAHEAD_ENTRIES (LOOKAHEAD_ENTRIES)
    ) class_engine (
      .clk              (core_clk),
      .reset            (core_reset),
      .reset_n_pin      (core_rst_n),
      .outstanding      (outstanding[128*engine +: 128]),
      .empty_pending    (empty_pending[128*engine +: 128]),
      .write_valid      (eligibility_write),
      .write_word       (eligibility_word),
      .write_mask       (eligibility_mask),
      .write_data       (eligibility_data),
      .summary          (summary[4*engine +: 4]),
      .hot              (hot[4*engine +: 4]),
      .fetch_request    (fetch_request[engine]),
      .fetch_word       (fetch_word[engine]),
      .fetch_granted    (fetch_granted[engine]),
      .fetch_in_flight  (fetch_in_flight[engine]),
      .idle             (engine_idle[engine]),
      .retire_valid     (retire_valid[engine]),
      .retire_word      (retire_word[engine]),
      .empty_return_valid (return_empty),
      .empty_return_voq (return_voq),
      .land_valid       (land_valid[engine]),
      .land_word        (land_word),
      .land_backlogged  (land_backlogged),
      .land_credited    (land_credited),
      .pop              (pop[engine]),
      .visit_request    (visit_request[engine]),
      .visit_word       (visit_word[engine]),
      .visit_bit        (visit_bit[engine]),
      .visit_one_hot    (visit_one_hot[engine]),
      .visit_first      (visit_first[engine]),
      .visit_alone      (visit_alone[engine]),
      .visit_parity     (visit_parity[engine]),
      .visit_early      (visit_early[engine]),
      .visit_won        (visit_won[engine]),
      .outcome_valid    (outcome_valid),
      .outcome_voq      (result_voq),
      .outcome_parity   (outcome_parity),
      .outcome_early    (outcome_early),
      .outcome_finished (outcome_finished),
      .push_valid       (push_valid[engine]),
      .push_destination (push_destination),
      .push_length      (push_length),
      .head_valid       (head_valid[engine]),
      .head_destination (head_destination[engine]),
      .head_length      (head_length[engine]),
      .withdraw_valid   (withdraw_valid),
      .withdraw_word    (withdraw_word),
      .withdraw_voq     (withdraw_voq),
      .drop_valid       (drop_valid[engine]),
      .drop_word        (drop_word[engine]),
      .drop_mask        (drop_mask[engine])
    );
  end

  // VISIT LANE
  logic [6:0]              quantum_destination;
  logic [QUANTUM_BITS-1:0] visit_quantum;

  voq_visit_lane visit_lane (
    .clk                 (core_clk),
    .reset               (core_reset),
    .visit_request       (visit_request),
    .visit_word          (visit_word),
    .visit_bit           (visit_bit),
    .fresh               (fresh),
    .prepaid             (prepaid),
    .visit_first         (visit_first),
    .visit_alone         (visit_alone),
    .visit_parity        (visit_parity),
    .visit_early         (visit_early),
    .visit_won           (visit_won),
    .config_visit        (config_visit),
    .config_voq          (config_voq),
    .read_valid          (read_valid),
    .read_voq            (read_voq),
    .read_deficit        (read_deficit),
    .read_head_valid     (read_head_valid),
    .read_head_length    (read_head_length),
    .quantum_destination (quantum_destination),
    .quantum             (visit_quantum),
    .visit_clear         (visit_clear),
    .visit_voq           (visit_voq),
    .prepaid_clear       (prepaid_clear),
    .withdraw_valid      (withdraw_valid),
    .withdraw_word       (withdraw_word),
    .withdraw_voq        (withdraw_voq),
    .push_valid          (push_valid),
    .push_destination    (push_destination),
    .push_length         (push_length),
    .writeback_valid     (writeback_valid),
    .writeback_voq       (writeback_voq),
    .writeback_deficit   (writeback_deficit),
    .result_clear        (result_clear),
    .result_voq          (result_voq),
    .outcome_valid       (outcome_valid),
    .outcome_parity      (outcome_parity),
    .outcome_early       (outcome_early),
    .outcome_finished    (outcome_finished)
  );

  // QUANTUM TABLE AND CONFIGURATION
  logic                    quantum_write;
  logic [6:0]              quantum_write_destination;
  logic [QUANTUM_BITS-1:0] quantum_value;
  logic [6:0]              quantum_read_destination;
  logic [QUANTUM_BITS-1:0] config_quantum;

  voq_quantum_table quantum_table (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .write_valid        (quantum_write),
    .write_destination  (quantum_write_destination),
    .write_quantum      (quantum_value),
    .visit_destination  (quantum_destination),
    .visit_quantum      (visit_quantum),
    .config_destination (quantum_read_destination),
    .config_quantum     (config_quantum)
  );

  logic        response_valid;
  logic [31:0] response_data;

  voq_config_resp config_unit (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .event_accept             (event_accept),
    .ev_kind                  (ev.kind),
    .ev_tag                   (ev.tag),
    .ev_table                 (ev.table_sel),
    .ev_index                 (ev.index),
    .ev_data                  (ev.data),
    .ev_error                 (ev.error),
    .quantum_write            (quantum_write),
    .quantum_destination      (quantum_write_destination),
    .quantum_value            (quantum_value),
    .quantum_read_destination (quantum_read_destination),
    .quantum_read             (config_quantum),
    .config_visit             (config_visit),
    .config_voq               (config_voq),
    .read_deficit             (read_deficit),
    .read_head_valid          (read_head_valid),
    .read_head_length         (read_head_length),
    .fresh                    (fresh),
    .outstanding              (outstanding),
    .empty_pending            (empty_pending),
    .prepaid                  (prepaid),
    .result_clear             (result_clear),
    .result_voq               (result_voq),
    .eligibility_read         (eligibility_read),
    .read_backlogged          (read_backlogged),
    .read_credited            (read_credited),
    .read_summary             (read_summary),
    .response_valid           (response_valid),
    .response_data            (response_data)
  );

  // GRANT STAGE
  voq_grant_stage grant (
    .clk              (core_clk),
    .reset            (core_reset),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .head_valid       (head_valid),
    .head_destination (head_destination),
    .head_length      (head_length),
    .pop              (pop),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data)
  );

endmodule
