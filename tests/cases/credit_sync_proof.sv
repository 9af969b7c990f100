// The credit synchronizer alone, the first scope of the proof of mutant 16 in two parts.
module credit_sync_proof
  import voq_pkg::*;
(
  input  logic                fabric_clk,
  input  logic                fabric_reset,
  input  logic                fabric_rst_n,
  input  logic                fab_credit_valid,
  output logic                fab_credit_ready,
  input  logic [15:0]         fab_credit_data,
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                core_rst_n,
  output logic                credit_valid,
  input  logic                credit_ready,
  output logic [VOQ_BITS-1:0] credit_voq,
  output logic                credit_granted,
  output logic                fabric_reset_seen
);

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

endmodule
