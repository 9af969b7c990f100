// The credit synchronizer of the RTL hands the core entry 7 only once it has been written since the
// last flush: in every cycle in which the core can take a credit (the FIFO reads as not empty and the
// core has been out of reset for RUN_EDGES core edges) at read address 7, entry 7 has been written
// since the last flush. Pops are free. This is the part of the proof of mutant 16 that holds for the
// RTL alone; tests/cases/credit_sync_miter.sv assumes it.
//
// Two variants are expected to fail. Under FREE_RESETS the interface's rule on clocks and resets is
// dropped and only both resets at the first edge of their clocks are asked for. Under EVERY_ENTRY the
// property is asked of every entry: it fails after a power-up whose reset handshake opens the input
// for a cycle, when a second fabric reset follows within two fabric edges of the first handshake's
// end. Both are listed in the specification, section Known weaknesses.
//
// Under OFFER_WINDOW the property of every entry is asked only from 16 core edges after the core last
// saw a fabric reset. Run r21 stopped that run without an answer after about 45 minutes, so it is in no
// make target and proves nothing.
module credit_fifo_entry_check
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

  logic                fab_credit_ready;
  logic                credit_valid;
  logic [VOQ_BITS-1:0] credit_voq;
  logic                credit_granted;
  logic                fabric_reset_seen;

  credit_sync_proof golden (
    .fabric_clk, .fabric_reset, .fabric_rst_n, .fab_credit_valid, .fab_credit_data,
    .core_clk, .core_reset, .core_rst_n, .credit_ready,
    .fab_credit_ready, .credit_valid, .credit_voq, .credit_granted, .fabric_reset_seen
  );

  // CLOCKS AND RESETS
  logic core_started = 1'b0;
  logic fabric_started = 1'b0;

  always_ff @(posedge core_clk) core_started <= 1'b1;
  always_ff @(posedge fabric_clk) fabric_started <= 1'b1;

`ifdef FREE_RESETS
  always_comb begin
    if (!core_started) assume (core_reset);
    if (!fabric_started) assume (fabric_reset);
  end
`else
  reset_environment environment (.core_clk, .fabric_clk, .core_reset, .fabric_reset);
`endif

  // ENTRIES WRITTEN SINCE THE LAST FLUSH
  logic [7:0] written = 8'd0;

  always_ff @(posedge fabric_clk) begin
    if (golden.credit_sync.flush) begin
      written <= 8'd0;
    end else if (golden.credit_sync.push) begin
      written[golden.credit_sync.write_binary[2:0]] <= 1'b1;
    end
  end

  // CORE EDGES OUT OF RESET
  // Counted as in tests/cases/credit_sync_miter.sv.
  localparam int RUN_EDGES = 8;
  logic [3:0] core_run = 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_run <= 4'd0;
    end else if (core_run != 4'(RUN_EDGES)) begin
      core_run <= core_run + 4'd1;
    end
  end

  // CORE EDGES SINCE THE FABRIC RESET WAS LAST SEEN
  logic [5:0] since_seen = 6'd0;

  always_ff @(posedge core_clk) begin
    if (fabric_reset_seen) begin
      since_seen <= 6'd0;
    end else if (since_seen != 6'd40) begin
      since_seen <= since_seen + 6'd1;
    end
  end

  // PROPERTY
  logic [2:0] read_address;

  assign read_address = golden.credit_sync.read_binary[2:0];

  always_comb begin
    if (core_started && credit_valid && !core_reset && core_run == 4'(RUN_EDGES)) begin
`ifdef EVERY_ENTRY
      assert (written[read_address]);
`elsif OFFER_WINDOW
      assert (written[read_address] || since_seen < 6'd16);
`else
      if (read_address == 3'd7) begin
        assert (written[7]);
      end
`endif
    end
  end

  // REACH
  // Under COVER_TAKE a cover run shows that a core can take entry 7 after the reset rule's power-up,
  // so that the property is not met by its condition never arising.
`ifdef COVER_TAKE
  always_comb begin
    cover (core_started && credit_valid && !core_reset && core_run == 4'(RUN_EDGES) && read_address == 3'd7
           && credit_ready);
  end
`endif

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
