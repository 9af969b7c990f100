// Credit synchronizer and intake wired as in the block, the scope of the proof of mutant 16.
module credit_path_proof
  import voq_pkg::*;
(
  // FABRIC SIDE
  input  logic         fabric_clk,
  input  logic         fabric_reset,
  input  logic         fabric_rst_n,
  input  logic         fab_credit_valid,
  output logic         fab_credit_ready,
  input  logic [15:0]  fab_credit_data,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_rst_n,
  input  logic         qm_notify_valid,
  output logic         qm_notify_ready,
  input  logic [31:0]  qm_notify_data,
  input  logic         qm_head_valid,
  output logic         qm_head_ready,
  input  logic [31:0]  qm_head_data,
  output logic         ev_valid,
  input  logic         ev_ready,
  output voq_event_t   ev,
  output logic         hr_valid,
  input  logic         hr_ready,
  output head_return_t hr,
  output logic         sweep_busy
);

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

endmodule
