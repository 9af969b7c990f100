// The intake against a copy of itself whose credit data differs wherever the credit synchronizer's
// part of the proof leaves it open: while the FIFO reads as empty, while the core is in reset, and
// for the first RUN_EDGES core edges after it. Every output must agree, so the intake reads the
// credit's data nowhere else. The core reset is asserted at the first core edge and otherwise free.
// Under DATA_UNTIED the two data inputs are never tied, and the miter must find a difference.
module intake_credit_data_miter
  import voq_pkg::*;
(
  input logic                clk,
  input logic                core_reset,
  input logic                core_rst_n,
  input logic                qm_notify_valid,
  input logic [31:0]         qm_notify_data,
  input logic                qm_head_valid,
  input logic [31:0]         qm_head_data,
  input logic                credit_valid,
  input logic [VOQ_BITS-1:0] credit_voq [2],
  input logic                credit_granted [2],
  input logic                fabric_reset_seen,
  input logic                ev_ready,
  input logic                hr_ready
);

  // BOTH COPIES
  logic         qm_notify_ready [2];
  logic         qm_head_ready [2];
  logic         credit_ready [2];
  logic         ev_valid [2];
  voq_event_t   ev [2];
  logic         hr_valid [2];
  head_return_t hr [2];
  logic         sweep_busy [2];

  intake_proof golden (
    .clk, .core_reset, .core_rst_n, .qm_notify_valid, .qm_notify_data, .qm_head_valid, .qm_head_data,
    .credit_valid, .fabric_reset_seen, .ev_ready, .hr_ready,
    .credit_voq      (credit_voq[0]),
    .credit_granted  (credit_granted[0]),
    .qm_notify_ready (qm_notify_ready[0]),
    .qm_head_ready   (qm_head_ready[0]),
    .credit_ready    (credit_ready[0]),
    .ev_valid        (ev_valid[0]),
    .ev              (ev[0]),
    .hr_valid        (hr_valid[0]),
    .hr              (hr[0]),
    .sweep_busy      (sweep_busy[0])
  );

  intake_proof copy (
    .clk, .core_reset, .core_rst_n, .qm_notify_valid, .qm_notify_data, .qm_head_valid, .qm_head_data,
    .credit_valid, .fabric_reset_seen, .ev_ready, .hr_ready,
    .credit_voq      (credit_voq[1]),
    .credit_granted  (credit_granted[1]),
    .qm_notify_ready (qm_notify_ready[1]),
    .qm_head_ready   (qm_head_ready[1]),
    .credit_ready    (credit_ready[1]),
    .ev_valid        (ev_valid[1]),
    .ev              (ev[1]),
    .hr_valid        (hr_valid[1]),
    .hr              (hr[1]),
    .sweep_busy      (sweep_busy[1])
  );

  // POWER-UP
  // The core reset sets every register of the intake at the first edge but the count of owed credit
  // clears, which powers up alike in both copies.
  logic core_started = 1'b0;

  always_ff @(posedge clk) core_started <= 1'b1;

  always_comb begin
    if (!core_started) begin
      assume (core_reset);
      assume (golden.intake.clears_owed == copy.intake.clears_owed);
    end
  end

  // CORE EDGES OUT OF RESET
  // Counted as in tests/cases/credit_sync_miter.sv.
  localparam int RUN_EDGES = 8;
  logic [3:0] core_run = 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_run <= 4'd0;
    end else if (core_run != 4'(RUN_EDGES)) begin
      core_run <= core_run + 4'd1;
    end
  end

`ifndef DATA_UNTIED
  always_comb begin
    if (credit_valid && !core_reset && core_run == 4'(RUN_EDGES)) begin
      assume (credit_voq[0] == credit_voq[1]);
      assume (credit_granted[0] == credit_granted[1]);
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    if (core_started) begin
      assert (qm_notify_ready[0] == qm_notify_ready[1]);
      assert (qm_head_ready[0] == qm_head_ready[1]);
      assert (credit_ready[0] == credit_ready[1]);
      assert (ev_valid[0] == ev_valid[1]);
      assert (ev[0] == ev[1]);
      assert (hr_valid[0] == hr_valid[1]);
      assert (hr[0] == hr[1]);
      assert (sweep_busy[0] == sweep_busy[1]);
    end
  end

endmodule
