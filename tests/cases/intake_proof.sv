// The intake alone, the second scope of the proof of mutant 16 in two parts.
module intake_proof
  import voq_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                core_rst_n,
  input  logic                qm_notify_valid,
  output logic                qm_notify_ready,
  input  logic [31:0]         qm_notify_data,
  input  logic                qm_head_valid,
  output logic                qm_head_ready,
  input  logic [31:0]         qm_head_data,
  input  logic                credit_valid,
  output logic                credit_ready,
  input  logic [VOQ_BITS-1:0] credit_voq,
  input  logic                credit_granted,
  input  logic                fabric_reset_seen,
  output logic                ev_valid,
  input  logic                ev_ready,
  output voq_event_t          ev,
  output logic                hr_valid,
  input  logic                hr_ready,
  output head_return_t        hr,
  output logic                sweep_busy
);

  voq_intake intake (
    .clk, .core_reset, .reset_n_pin (core_rst_n), .qm_notify_valid, .qm_notify_ready, .qm_notify_data,
    .qm_head_valid, .qm_head_ready, .qm_head_data, .credit_valid, .credit_ready, .credit_voq,
    .credit_granted, .fabric_reset_seen, .ev_valid, .ev_ready, .ev, .hr_valid, .hr_ready, .hr,
    .sweep_busy
  );

endmodule
