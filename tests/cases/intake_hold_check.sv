// The intake pops the credit FIFO only once the core has been clear of a fabric reset for 32
// core edges: the pending credit clear that each core cycle of fabric_reset_seen sets holds
// the FIFO until all 32 clear events have passed the event lane. The core reset is asserted at the
// first core edge and otherwise free, as are the fabric reset seen and every stream. Under HOLD_33
// the check asks for 33 edges and must fail, which shows that 32 is the bound.
module intake_hold_check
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
  input logic [VOQ_BITS-1:0] credit_voq,
  input logic                credit_granted,
  input logic                fabric_reset_seen,
  input logic                ev_ready,
  input logic                hr_ready
);

  logic         qm_notify_ready;
  logic         qm_head_ready;
  logic         credit_ready;
  logic         ev_valid;
  voq_event_t   ev;
  logic         hr_valid;
  head_return_t hr;
  logic         sweep_busy;

  intake_proof golden (
    .clk, .core_reset, .core_rst_n, .qm_notify_valid, .qm_notify_data, .qm_head_valid, .qm_head_data,
    .credit_valid, .credit_voq, .credit_granted, .fabric_reset_seen, .ev_ready, .hr_ready,
    .qm_notify_ready, .qm_head_ready, .credit_ready, .ev_valid, .ev, .hr_valid, .hr, .sweep_busy
  );

  // POWER-UP
  logic core_started = 1'b0;

  always_ff @(posedge clk) core_started <= 1'b1;

  always_comb begin
    if (!core_started) assume (core_reset);
  end

  // CORE EDGES SINCE THE FABRIC RESET WAS LAST SEEN
  // Counted from power-up as if it had just been seen.
  logic [5:0] since_seen = 6'd0;

  always_ff @(posedge clk) begin
    if (fabric_reset_seen) begin
      since_seen <= 6'd0;
    end else if (since_seen != 6'd40) begin
      since_seen <= since_seen + 6'd1;
    end
  end

  // PROPERTY
  always_comb begin
    if (core_started && credit_ready) begin
`ifdef HOLD_33
      assert (since_seen >= 6'd33);
`else
      assert (since_seen >= 6'd32);
`endif
    end
  end

endmodule
