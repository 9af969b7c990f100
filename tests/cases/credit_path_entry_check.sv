// The credit path of the RTL (synchronizer and intake) takes only entries written since the last
// flush: whenever the intake pops the credit FIFO, the entry at the read pointer has been written since
// the last flush. The queue-manager streams and the event lane's ready are free. Run r21 ran it with
// scripts/mutant_miter.sh --patch none --name credit_path_entry (harness credit_path_proof.sv, the
// synchronizer's and the intake's RTL, reset_environment.v) and stopped it without an answer after
// about 60 minutes, so it is in no make target and proves nothing.
module credit_path_entry_check
  import voq_pkg::*;
(
  input logic        fabric_clk,
  input logic        fabric_reset,
  input logic        fabric_rst_n,
  input logic        fab_credit_valid,
  input logic [15:0] fab_credit_data,
  input logic        core_clk,
  input logic        core_reset,
  input logic        core_rst_n,
  input logic        qm_notify_valid,
  input logic [31:0] qm_notify_data,
  input logic        qm_head_valid,
  input logic [31:0] qm_head_data,
  input logic        ev_ready,
  input logic        hr_ready
);

  logic         fab_credit_ready;
  logic         qm_notify_ready;
  logic         qm_head_ready;
  logic         ev_valid;
  voq_event_t   ev;
  logic         hr_valid;
  head_return_t hr;
  logic         sweep_busy;

  credit_path_proof golden (
    .fabric_clk, .fabric_reset, .fabric_rst_n, .fab_credit_valid, .fab_credit_data,
    .core_clk, .core_reset, .core_rst_n, .qm_notify_valid, .qm_notify_data, .qm_head_valid, .qm_head_data,
    .ev_ready, .hr_ready, .fab_credit_ready, .qm_notify_ready, .qm_head_ready, .ev_valid, .ev, .hr_valid,
    .hr, .sweep_busy
  );

  // CLOCKS AND RESETS
  logic core_started = 1'b0;

  always_ff @(posedge core_clk) core_started <= 1'b1;

  reset_environment environment (.core_clk, .fabric_clk, .core_reset, .fabric_reset);

  // ENTRIES WRITTEN SINCE THE LAST FLUSH
  logic [7:0] written = 8'd0;

  always_ff @(posedge fabric_clk) begin
    if (golden.credit_sync.flush) begin
      written <= 8'd0;
    end else if (golden.credit_sync.push) begin
      written[golden.credit_sync.write_binary[2:0]] <= 1'b1;
    end
  end

  // PROPERTY
  always_comb begin
    if (core_started && golden.credit_sync.pop) begin
      assert (written[golden.credit_sync.read_binary[2:0]]);
    end
  end

endmodule

// Defined in plain Verilog, which has the global clock that the assumptions need.
(* blackbox *)
module reset_environment (
  input logic core_clk,
  input logic fabric_clk,
  input logic core_reset,
  input logic fabric_reset
);
endmodule
