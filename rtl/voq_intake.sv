// West intake: queue-manager streams, credit events and the reset sequences, merged onto the event lane.
module voq_intake
  import voq_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                reset_n_pin,        // pin level, read by the checks only

  // QUEUE MANAGER
  input  logic                qm_notify_valid,
  output logic                qm_notify_ready,
  input  logic [31:0]         qm_notify_data,
  input  logic                qm_head_valid,
  output logic                qm_head_ready,
  input  logic [31:0]         qm_head_data,

  // CREDIT FIFO
  input  logic                credit_valid,
  output logic                credit_ready,
  input  logic [VOQ_BITS-1:0] credit_voq,
  input  logic                credit_granted,
  input  logic                fabric_reset_seen,

  // EVENT LANE
  output logic                ev_valid,
  input  logic                ev_ready,
  output voq_event_t          ev,

  // HEAD-RETURN LANE
  output logic                hr_valid,
  input  logic                hr_ready,
  output head_return_t        hr,

  output logic                sweep_busy
);

  // RESET SWEEP
  logic       sweep_active;
  logic [5:0] sweep_word;
  logic       sweep_request;
  logic       sweep_accept;
  logic       intake_open;   // sweep done, QM streams may open

  assign sweep_request = sweep_active && !core_reset;
  assign sweep_accept = sweep_request && ev_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
      intake_open <= 1'b0;
    end else if (sweep_accept) begin
      sweep_word <= sweep_word + 6'd1;
      if (sweep_word == 6'(BANK_WORDS - 1)) begin
        sweep_active <= 1'b0;
        intake_open <= 1'b1;
      end
    end
  end

  assign sweep_busy = core_reset || sweep_active;

  // CREDIT CLEAR
  // Each core cycle of fabric_reset_seen owes all 32 leaf words a clear, so
  // the clears run round the words while the fabric reset is seen and for
  // one full turn after it. Commands for the fabric's lost credits then stop
  // however long the reset is held, and the FIFO stays closed for 32 clears
  // after the handshake. The word pointer never starts again, so a train of
  // short resets still reaches every word. A core reset restarts the owed
  // clears after its sweep, because it may have cut one off in the lane.
  logic [5:0] clears_owed;
  logic       clear_pending;
  logic [4:0] clear_word;
  logic       clear_request;
  logic       clear_accept;

  always_ff @(posedge clk) begin
    if (fabric_reset_seen || (core_reset && clear_pending)) begin
      clears_owed <= 6'(LEAF_WORDS);
    end else if (clear_accept) begin
      clears_owed <= clears_owed - 6'd1;
    end
  end

  assign clear_pending = clears_owed != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_word <= '0;
    end else if (clear_accept) begin
      clear_word <= clear_word + 5'd1;
    end
  end

  assign clear_request = clear_pending && !sweep_busy;

  // NOTIFICATION STREAM
  // The stream stays closed until the last credit clear has passed the lane.
  // At power-up the credited half of the eligibility macro is unknown until
  // then, and a leaf fetch for a notification would land those bits.
  logic        notify_open;
  logic        notify_in_ready;
  logic        notify_valid;
  logic        notify_ready;
  logic [31:0] notify_data;

  voq_skid_buffer #(
    .WIDTH (32)
  ) notify_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (qm_notify_valid && notify_open),
    .in_ready  (notify_in_ready),
    .in_data   (qm_notify_data),
    .out_valid (notify_valid),
    .out_ready (notify_ready),
    .out_data  (notify_data)
  );

  assign notify_open = intake_open && !fabric_reset_seen && !clear_pending;
  assign qm_notify_ready = notify_in_ready && notify_open && !core_reset;

  // HEAD-RETURN STREAM
  localparam int HEAD_BITS = 25;

  logic                 head_in_ready;
  logic                 head_valid;
  logic [HEAD_BITS-1:0] head_data;

  voq_skid_buffer #(
    .WIDTH (HEAD_BITS)
  ) head_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (qm_head_valid && intake_open),
    .in_ready  (head_in_ready),
    .in_data   (qm_head_data[HEAD_BITS-1:0]),
    .out_valid (head_valid),
    .out_ready (hr_ready),
    .out_data  (head_data)
  );

  assign qm_head_ready = head_in_ready && intake_open && !core_reset;
  assign hr_valid = head_valid && !core_reset;

  always_comb begin
    hr.voq = head_data[9:0];
    hr.length = head_data[23:10];
    hr.empty = head_data[24];
  end

  logic [31:HEAD_BITS] unused_head_bits;
  assign unused_head_bits = qm_head_data[31:HEAD_BITS];

  // PACKET DECODE
  // Every field is taken from its packet position whatever the kind, so a
  // field that the kind does not use carries packet bits.
  voq_event_t notify_event;

  always_comb begin
    case (notify_data[31:30])
      PKT_NOTIFY:    notify_event.kind = EV_NOTIFY;
      PKT_CFG_WRITE: notify_event.kind = EV_CFG_WRITE;
      PKT_CFG_READ:  notify_event.kind = EV_CFG_READ;
      PKT_RESERVED:  notify_event.kind = EV_CFG_READ;
    endcase
    notify_event.voq = notify_data[9:0];
    notify_event.length = notify_data[23:10];
    notify_event.credited = 1'b0;
    notify_event.tag = notify_data[29:26];
    notify_event.table_sel = notify_data[25:24];
    notify_event.index = notify_data[23:14];
    notify_event.data = notify_data[11:0];
    notify_event.error = notify_data[31:30] == PKT_RESERVED;
  end

  // CREDIT SIDE
  // Credits wait behind the sweep and the credit clear, so a grant that
  // follows a fabric reset is never cleared by it.
  logic       credit_side_valid;
  logic       fifo_request;
  voq_event_t credit_event;

  assign fifo_request = credit_valid && !clear_pending && !sweep_busy;
  assign credit_side_valid = clear_request || fifo_request;

  always_comb begin
    credit_event = '0;
    if (clear_request) begin
      credit_event.kind = EV_CREDIT_CLEAR;
      credit_event.voq = VOQ_BITS'(clear_word);
    end else begin
      credit_event.kind = EV_CREDIT;
      credit_event.voq = credit_voq;
      credit_event.credited = credit_granted;
    end
  end

  // EVENT ARBITER
  // Round robin between the notification stream and the credit side. The
  // sweep owns the lane, because both are closed while it runs.
  logic       favour_credit;
  logic       grant_notify;
  logic       grant_credit;
  voq_event_t sweep_event;

  assign grant_notify = notify_valid && !(credit_side_valid && favour_credit);
  assign grant_credit = credit_side_valid && !(notify_valid && !favour_credit);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      favour_credit <= 1'b0;
    end else if (ev_valid && ev_ready) begin
      favour_credit <= grant_notify;
    end
  end

  always_comb begin
    sweep_event = '0;
    sweep_event.kind = EV_SWEEP;
    sweep_event.voq = VOQ_BITS'(sweep_word);
  end

  // The grants are exclusive, so the lane is an AND-OR of its sources and
  // reads zero while idle.
  always_comb begin
    ev = '0;
    if (sweep_request) begin
      ev = ev | sweep_event;
    end
    if (grant_notify) begin
      ev = ev | notify_event;
    end
    if (grant_credit) begin
      ev = ev | credit_event;
    end
  end

  assign ev_valid = !core_reset && (sweep_active || notify_valid || credit_side_valid);
  assign notify_ready = ev_ready && grant_notify;
  assign credit_ready = ev_ready && grant_credit && !clear_request;
  assign clear_accept = ev_ready && grant_credit && clear_request;

  // CHECKS
  // Held off while the pin or the synchronized reset is asserted. The
  // synchronized reset is unknown for its first two edges, and the pin
  // covers them.
  always_ff @(posedge clk) begin
    if (reset_n_pin && !core_reset) begin
      if (grant_credit) begin
        assert (!grant_notify && !sweep_request);
      end
      if (sweep_request) begin
        assert (!grant_notify);
      end
      if (sweep_busy) begin
        assert (!qm_notify_ready && !qm_head_ready);
      end
      if (clear_pending) begin
        assert (!qm_notify_ready);
      end
      if (credit_ready) begin
        assert (!clear_pending && !sweep_busy);
      end
    end
  end

endmodule
