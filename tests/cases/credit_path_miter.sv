// The credit path of the RTL against its mutated copy, from one power-up, under the interface's resets.
module credit_path_miter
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

  // BOTH COPIES
  logic         fab_credit_ready [2];
  logic         qm_notify_ready [2];
  logic         qm_head_ready [2];
  logic         ev_valid [2];
  voq_event_t   ev [2];
  logic         hr_valid [2];
  head_return_t hr [2];
  logic         sweep_busy [2];

  credit_path_proof golden (
    .fabric_clk, .fabric_reset, .fabric_rst_n, .fab_credit_valid, .fab_credit_data,
    .core_clk, .core_reset, .core_rst_n, .qm_notify_valid, .qm_notify_data, .qm_head_valid, .qm_head_data,
    .ev_ready, .hr_ready,
    .fab_credit_ready (fab_credit_ready[0]),
    .qm_notify_ready  (qm_notify_ready[0]),
    .qm_head_ready    (qm_head_ready[0]),
    .ev_valid         (ev_valid[0]),
    .ev               (ev[0]),
    .hr_valid         (hr_valid[0]),
    .hr               (hr[0]),
    .sweep_busy       (sweep_busy[0])
  );

  mutant_credit_path_proof mutant (
    .fabric_clk, .fabric_reset, .fabric_rst_n, .fab_credit_valid, .fab_credit_data,
    .core_clk, .core_reset, .core_rst_n, .qm_notify_valid, .qm_notify_data, .qm_head_valid, .qm_head_data,
    .ev_ready, .hr_ready,
    .fab_credit_ready (fab_credit_ready[1]),
    .qm_notify_ready  (qm_notify_ready[1]),
    .qm_head_ready    (qm_head_ready[1]),
    .ev_valid         (ev_valid[1]),
    .ev               (ev[1]),
    .hr_valid         (hr_valid[1]),
    .hr               (hr[1]),
    .sweep_busy       (sweep_busy[1])
  );

  // CLOCKS AND RESETS
  // FREE_RESETS drops the interface's rule on clocks and resets and asks only for both resets at the
  // first edge of their clocks.
`ifndef FREE_RESETS
  reset_environment environment (.core_clk, .fabric_clk, .core_reset, .fabric_reset);
`endif

  // POWER-UP
  // Registers that no reset sets power up alike in both copies: those of the synchronizer and the
  // intake's count of owed credit clears. The first core edge sees the core reset, which sets the others.
  logic core_started = 1'b0;
  logic fabric_started = 1'b0;

  always_ff @(posedge core_clk) core_started <= 1'b1;
  always_ff @(posedge fabric_clk) fabric_started <= 1'b1;

  `define ALIKE(name) (golden.credit_sync.name == mutant.credit_sync.name)

`ifdef FREE_RESETS
  always_comb begin
    if (!core_started) assume (core_reset);
    if (!fabric_started) assume (fabric_reset);
  end
`endif

  always_comb begin
    if (!core_started && !fabric_started) begin
      assume (`ALIKE(input_register.out_valid) && `ALIKE(input_register.skid_valid));
      assume (`ALIKE(input_register.out_data) && `ALIKE(input_register.skid_data));
      assume (`ALIKE(reset_request) && `ALIKE(answer_sync.first_stage) && `ALIKE(answer_sync.second_stage));
      assume (`ALIKE(write_binary) && `ALIKE(write_gray));
      assume (`ALIKE(read_pointer_sync.first_stage) && `ALIKE(read_pointer_sync.second_stage));
      for (int index = 0; index < 8; index++) begin
        assume (`ALIKE(storage[index]));
      end
      assume (`ALIKE(request_sync.first_stage) && `ALIKE(request_sync.second_stage));
      assume (`ALIKE(write_pointer_sync.first_stage) && `ALIKE(write_pointer_sync.second_stage));
      assume (`ALIKE(fabric_reset_seen) && `ALIKE(read_binary) && `ALIKE(read_gray) && `ALIKE(empty));
      assume (golden.intake.clears_owed == mutant.intake.clears_owed);
    end
  end

  // OUTPUTS
  always_comb begin
    if (core_started) begin
      assert (fab_credit_ready[0] == fab_credit_ready[1]);
      assert (qm_notify_ready[0] == qm_notify_ready[1]);
      assert (qm_head_ready[0] == qm_head_ready[1]);
      assert (ev_valid[0] == ev_valid[1]);
      assert (ev[0] == ev[1]);
      assert (hr_valid[0] == hr_valid[1]);
      assert (hr[0] == hr[1]);
      assert (sweep_busy[0] == sweep_busy[1]);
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
