// The credit synchronizer of the RTL against its mutated copy, from one power-up, under the
// interface's resets. Both copies see the same pops, as they do in the block while their intakes
// agree. The credit's data is compared where the intake can take it: while the FIFO reads as not
// empty and the core has been out of reset for RUN_EDGES core edges. The intake reads the data
// nowhere else, which tests/cases/intake_credit_data_miter.sv proves with the same count.
module credit_sync_miter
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
  input logic        credit_ready
);

  // BOTH COPIES
  logic                fab_credit_ready [2];
  logic                credit_valid [2];
  logic [VOQ_BITS-1:0] credit_voq [2];
  logic                credit_granted [2];
  logic                fabric_reset_seen [2];

  credit_sync_proof golden (
    .fabric_clk, .fabric_reset, .fabric_rst_n, .fab_credit_valid, .fab_credit_data,
    .core_clk, .core_reset, .core_rst_n, .credit_ready,
    .fab_credit_ready  (fab_credit_ready[0]),
    .credit_valid      (credit_valid[0]),
    .credit_voq        (credit_voq[0]),
    .credit_granted    (credit_granted[0]),
    .fabric_reset_seen (fabric_reset_seen[0])
  );

  mutant_credit_sync_proof mutant (
    .fabric_clk, .fabric_reset, .fabric_rst_n, .fab_credit_valid, .fab_credit_data,
    .core_clk, .core_reset, .core_rst_n, .credit_ready,
    .fab_credit_ready  (fab_credit_ready[1]),
    .credit_valid      (credit_valid[1]),
    .credit_voq        (credit_voq[1]),
    .credit_granted    (credit_granted[1]),
    .fabric_reset_seen (fabric_reset_seen[1])
  );

  // CLOCKS AND RESETS
`ifndef FREE_RESETS
  reset_environment environment (.core_clk, .fabric_clk, .core_reset, .fabric_reset);
`endif

  // POWER-UP
  // No register of the synchronizer has a reset of its own at power-up, so all power up alike.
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
    end
  end

  // CORE EDGES OUT OF RESET
  localparam int RUN_EDGES = 8;
  logic [3:0] core_run = 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_run <= 4'd0;
    end else if (core_run != 4'(RUN_EDGES)) begin
      core_run <= core_run + 4'd1;
    end
  end

  // ENTRY 7 OF THE RTL'S COPY
  // Written since the last flush. tests/cases/credit_fifo_entry_check.sv proves that the RTL's
  // synchronizer hands a core that can take a credit entry 7, the one that the mutation leaves
  // uncleared, only once it has been written since the last flush, under the same rule on clocks and
  // resets and for any pops. Here that result is assumed.
  logic entry_written = 1'b0;

  always_ff @(posedge fabric_clk) begin
    if (golden.credit_sync.flush) begin
      entry_written <= 1'b0;
    end else if (golden.credit_sync.push && golden.credit_sync.write_binary[2:0] == 3'd7) begin
      entry_written <= 1'b1;
    end
  end

  always_comb begin
    if (core_started && credit_valid[0] && !core_reset && core_run == 4'(RUN_EDGES)
        && golden.credit_sync.read_binary[2:0] == 3'd7) begin
      assume (entry_written);
    end
  end

  // LEMMAS
  // The mutation touches only the flush of entry 7, so every other register agrees between the
  // copies, and entry 7 differs only while it has not been written since a flush. Proved with the
  // outputs, these make the proof inductive.
  always_comb begin
    assert (`ALIKE(input_register.out_valid) && `ALIKE(input_register.skid_valid));
    assert (`ALIKE(input_register.out_data) && `ALIKE(input_register.skid_data));
    assert (`ALIKE(reset_request) && `ALIKE(answer_sync.first_stage) && `ALIKE(answer_sync.second_stage));
    assert (`ALIKE(write_binary) && `ALIKE(write_gray));
    assert (`ALIKE(read_pointer_sync.first_stage) && `ALIKE(read_pointer_sync.second_stage));
    for (int index = 0; index < 7; index++) begin
      assert (`ALIKE(storage[index]));
    end
    assert (`ALIKE(request_sync.first_stage) && `ALIKE(request_sync.second_stage));
    assert (`ALIKE(write_pointer_sync.first_stage) && `ALIKE(write_pointer_sync.second_stage));
    assert (`ALIKE(fabric_reset_seen) && `ALIKE(read_binary) && `ALIKE(read_gray) && `ALIKE(empty));
    if (!`ALIKE(storage[7])) begin
      assert (!entry_written);
    end
  end

  // OUTPUTS
  always_comb begin
    if (core_started) begin
      assert (fab_credit_ready[0] == fab_credit_ready[1]);
      assert (credit_valid[0] == credit_valid[1]);
      assert (fabric_reset_seen[0] == fabric_reset_seen[1]);
      if (credit_valid[0] && !core_reset && core_run == 4'(RUN_EDGES)) begin
        assert (credit_voq[0] == credit_voq[1]);
        assert (credit_granted[0] == credit_granted[1]);
      end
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
