`timescale 1ns/1ps

module voq_update_pipe_tb;
  import voq_pkg::*;

  localparam int WATCHDOG_CYCLES = 1000;

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic                    reset = 1'b1;
  logic                    reset_n_pin = 1'b0;
  logic                    ev_valid = 1'b0;
  event_kind_t             ev_kind = EV_NOTIFY;
  logic [VOQ_BITS-1:0]     ev_voq = '0;
  logic [LENGTH_BITS-1:0]  ev_length = '0;
  logic                    hr_valid = 1'b0;
  head_return_t            hr = '0;
  logic [VOQS-1:0]         fresh = '0;
  logic [VOQS-1:0]         empty_pending = '0;
  logic                    read_valid = 1'b0;
  logic [VOQ_BITS-1:0]     read_voq = '0;
  logic                    ev_ready;
  logic                    hr_ready;
  logic                    return_clear;
  logic [VOQ_BITS-1:0]     return_voq;
  logic                    empty_set;
  logic                    read_head_valid;
  logic [LENGTH_BITS-1:0]  read_head_length;

  voq_update_pipe dut (
    .clk               (clk),
    .reset             (reset),
    .reset_n_pin       (reset_n_pin),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_kind           (ev_kind),
    .ev_voq            (ev_voq),
    .ev_length         (ev_length),
    .ev_credited       (1'b0),
    .event_accept      (),
    .hr_valid          (hr_valid),
    .hr_ready          (hr_ready),
    .hr                (hr),
    .fresh             (fresh),
    .empty_pending     (empty_pending),
    .notify_valid      (),
    .notify_voq        (),
    .return_clear      (return_clear),
    .return_voq        (return_voq),
    .empty_set         (empty_set),
    .deferred_clear    (),
    .deferred_word     (),
    .deferred_mask     (),
    .eligibility_write (),
    .eligibility_word  (),
    .eligibility_mask  (),
    .eligibility_data  (),
    .summary_set_valid (),
    .summary_set_word  (),
    .withdraw_valid    (),
    .withdraw_word     (),
    .withdraw_voq      (),
    .read_valid        (read_valid),
    .read_voq          (read_voq),
    .read_deficit      (),
    .read_head_valid   (read_head_valid),
    .read_head_length  (read_head_length),
    .writeback_valid   (1'b0),
    .writeback_voq     ('0),
    .writeback_deficit ('0)
  );

  // RECORDS
  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  int return_clears [VOQS];
  int empty_sets [VOQS];

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // RETURN OUTPUTS
  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if ($isunknown({hr_ready, ev_ready})) begin
        fail($sformatf("ready unknown (hr_ready %b, ev_ready %b)", hr_ready, ev_ready));
      end
      if (return_clear !== (hr_valid && hr_ready)) begin
        fail($sformatf("return_clear %b with head return valid %b, ready %b", return_clear, hr_valid, hr_ready));
      end
      if (return_clear === 1'b1) begin
        if (return_voq !== hr.voq) fail($sformatf("return_voq %03h for a head return of VOQ %03h", return_voq, hr.voq));
        return_clears[hr.voq]++;
      end
      if (empty_set === 1'b1 && return_clear === 1'b1) begin
        empty_sets[hr.voq]++;
      end else if (empty_set !== 1'b0) begin
        fail($sformatf("empty_set %b without a head return", empty_set));
      end
    end
    cycle++;
  end

  // RESET
  // The maps are reset with the unit, so the fresh bits the bench drives are cleared here too.
  task automatic apply_reset();
    reset = 1'b1;
    reset_n_pin = 1'b0;
    fresh = '0;
    repeat (4) @(negedge clk);
    reset_n_pin = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
  endtask

  // LANE DRIVERS
  // Each starts just after a falling edge, holds valid until the transfer and returns at the falling
  // edge after it. Ready depends on the other lane's valid, so it is read once both have settled.
  task automatic offer_notify(input logic [VOQ_BITS-1:0] voq, input logic [LENGTH_BITS-1:0] length,
                              output longint taken);
    ev_valid = 1'b1;
    ev_kind = EV_NOTIFY;
    ev_voq = voq;
    ev_length = length;
    #1;
    while (ev_ready !== 1'b1) begin
      @(negedge clk);
      #1;
    end
    taken = cycle;
    @(negedge clk);
    ev_valid = 1'b0;
    fresh[voq] = 1'b1;  // set by the fresh map at the transfer edge
  endtask

  task automatic offer_return(input logic [VOQ_BITS-1:0] voq, input logic [LENGTH_BITS-1:0] length,
                              input logic empty, output longint taken);
    hr_valid = 1'b1;
    hr = {voq, length, empty};
    #1;
    while (hr_ready !== 1'b1) begin
      @(negedge clk);
      #1;
    end
    taken = cycle;
    @(negedge clk);
    hr_valid = 1'b0;
  endtask

  // HEAD READ-BACK
  // The bank read port gives the field the cycle after the address.
  task automatic expect_head(input logic [VOQ_BITS-1:0] voq, input logic valid,
                             input logic [LENGTH_BITS-1:0] length, input string name);
    read_valid = 1'b1;
    read_voq = voq;
    @(negedge clk);
    read_valid = 1'b0;
    if (read_head_valid !== valid || (valid && read_head_length !== length)) begin
      fail($sformatf("%s: VOQ %03h head reads {valid %b, length %0d}, expected {valid %b, length %0d}",
                     name, voq, read_head_valid, read_head_length, valid, length));
    end
  endtask

  task automatic expect_returns(input logic [VOQ_BITS-1:0] voq, input int clears, input int sets,
                                input string name);
    if (return_clears[voq] != clears) begin
      fail($sformatf("%s: VOQ %03h got %0d return_clear pulses, expected %0d", name, voq, return_clears[voq], clears));
    end
    if (empty_sets[voq] != sets) begin
      fail($sformatf("%s: VOQ %03h got %0d empty_set pulses, expected %0d", name, voq, empty_sets[voq], sets));
    end
  endtask

  // SEQUENTIAL CASES
  // A notification, then the head return of the same VOQ on its own. Every case uses its own VOQ.
  task automatic return_after_notify(input string name, input logic [VOQ_BITS-1:0] voq,
                                     input logic [LENGTH_BITS-1:0] notified, input logic [LENGTH_BITS-1:0] returned,
                                     input logic empty, input logic fresh_bit);
    longint taken;

    $display("CASE %s, VOQ %03h", name, voq);
    offer_notify(voq, notified, taken);
    fresh[voq] = fresh_bit;
    offer_return(voq, returned, empty, taken);
    repeat (2) @(negedge clk);

    if (!empty) expect_head(voq, 1'b1, returned, name);
    else if (fresh_bit) expect_head(voq, 1'b1, notified, name);
    else expect_head(voq, 1'b0, '0, name);
    expect_returns(voq, 1, (empty && !fresh_bit) ? 1 : 0, name);
  endtask

  // CLASH CASES
  // A head return and a notification offered in one cycle on one head bank. The lane that the
  // turn names must go first and the other one cycle later, and both writes must land.
  task automatic clash(input string name, input bit return_first,
                       input logic [VOQ_BITS-1:0] returned_voq, input logic [LENGTH_BITS-1:0] returned,
                       input logic empty, input logic [VOQ_BITS-1:0] notified_voq,
                       input logic [LENGTH_BITS-1:0] notified);
    longint return_taken;
    longint notify_taken;

    $display("CASE %s, head return VOQ %03h, notification VOQ %03h", name, returned_voq, notified_voq);
    fork
      offer_return(returned_voq, returned, empty, return_taken);
      offer_notify(notified_voq, notified, notify_taken);
    join
    if (return_first && notify_taken != return_taken + 1) begin
      fail($sformatf("%s: head return taken at %0d and notification at %0d, expected the head return first and the notification one cycle later",
                     name, return_taken, notify_taken));
    end
    if (!return_first && return_taken != notify_taken + 1) begin
      fail($sformatf("%s: notification taken at %0d and head return at %0d, expected the notification first and the head return one cycle later",
                     name, notify_taken, return_taken));
    end
    repeat (2) @(negedge clk);
  endtask

  // MAIN
  longint taken;

  initial begin
    apply_reset();
    @(negedge clk);

    return_after_notify("full return, fresh VOQ", 10'h005, 14'd100, 14'd200, 1'b0, 1'b1);
    return_after_notify("full return, VOQ not fresh", 10'h00a, 14'd300, 14'd350, 1'b0, 1'b0);
    return_after_notify("empty return, fresh VOQ", 10'h013, 14'd400, 14'd0, 1'b1, 1'b1);
    return_after_notify("empty return, VOQ not fresh", 10'h024, 14'd500, 14'd0, 1'b1, 1'b0);

    // A new reset, so that the turn order below starts from the head return.
    apply_reset();
    @(negedge clk);

    // Earlier notifications of the returning VOQs, whose visits have since cleared the fresh bit
    offer_notify(10'h045, 14'd600, taken);
    offer_notify(10'h0c6, 14'd900, taken);
    offer_notify(10'h14f, 14'd1100, taken);
    offer_notify(10'h190, 14'd1300, taken);
    fresh[10'h045] = 1'b0;
    fresh[10'h0c6] = 1'b0;
    fresh[10'h14f] = 1'b0;
    fresh[10'h190] = 1'b0;
    repeat (2) @(negedge clk);

    // Two VOQs on bank 1, then two on bank 2
    clash("first clash after reset, two VOQs", 1'b1, 10'h045, 14'd700, 1'b0, 10'h089, 14'd800);
    expect_head(10'h045, 1'b1, 14'd700, "first clash after reset, two VOQs");
    expect_head(10'h089, 1'b1, 14'd800, "first clash after reset, two VOQs");
    expect_returns(10'h045, 1, 0, "first clash after reset, two VOQs");

    clash("second clash, two VOQs", 1'b0, 10'h0c6, 14'd950, 1'b0, 10'h10a, 14'd1000);
    expect_head(10'h0c6, 1'b1, 14'd950, "second clash, two VOQs");
    expect_head(10'h10a, 1'b1, 14'd1000, "second clash, two VOQs");
    expect_returns(10'h0c6, 1, 0, "second clash, two VOQs");

    // One VOQ emptied and refilled, in both orders, on banks 3 and 0. Either way the VOQ must be left
    // with the notified length.
    clash("third clash, empty return and notification of one VOQ", 1'b1, 10'h14f, 14'd0, 1'b1, 10'h14f, 14'd1200);
    expect_head(10'h14f, 1'b1, 14'd1200, "third clash, empty return and notification of one VOQ");
    expect_returns(10'h14f, 1, 1, "third clash, empty return and notification of one VOQ");

    clash("fourth clash, notification and empty return of one VOQ", 1'b0, 10'h190, 14'd0, 1'b1, 10'h190, 14'd1400);
    expect_head(10'h190, 1'b1, 14'd1400, "fourth clash, notification and empty return of one VOQ");
    expect_returns(10'h190, 1, 0, "fourth clash, notification and empty return of one VOQ");

    $display("cycles %0d, head returns %0d", cycle, return_clears.sum());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, first: %s)", errors, first_error);
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR cycle %0d: watchdog", cycle);
    $display("BENCH FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
