// Carries credit grants from the fabric clock into the core clock through an asynchronous FIFO.
module voq_credit_sync
  import voq_pkg::*;
(
  // FABRIC SIDE
  input  logic                fabric_clk,
  input  logic                fabric_reset,
  input  logic                fabric_reset_n_pin,  // pin level, read by the checks only
  input  logic                fab_credit_valid,
  output logic                fab_credit_ready,
  input  logic [15:0]         fab_credit_data,

  // CORE SIDE
  input  logic                core_clk,
  input  logic                core_reset,          // read by the checks only
  input  logic                core_reset_n_pin,    // pin level, read by the checks only
  output logic                credit_valid,
  input  logic                credit_ready,
  output logic [VOQ_BITS-1:0] credit_voq,
  output logic                credit_granted,
  output logic                fabric_reset_seen    // from a fabric reset until the read side is released
);

  localparam int ENTRY_BITS = VOQ_BITS + 1;
  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // FABRIC SIDE: INPUT REGISTER
  logic                  handshake_busy;
  logic                  input_ready;
  logic                  entry_valid;
  logic                  entry_ready;
  logic [ENTRY_BITS-1:0] entry;

  voq_skid_buffer #(
    .WIDTH (ENTRY_BITS)
  ) input_register (
    .clk       (fabric_clk),
    .reset     (fabric_reset),
    .in_valid  (fab_credit_valid && !handshake_busy),
    .in_ready  (input_ready),
    .in_data   (fab_credit_data[ENTRY_BITS-1:0]),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry)
  );

  assign fab_credit_ready = input_ready && !handshake_busy;

  logic [15:ENTRY_BITS] unused_data;
  assign unused_data = fab_credit_data[15:ENTRY_BITS];

  // FABRIC SIDE: RESET HANDSHAKE
  // The request stays high from the fabric reset until the core side
  // answers, and the input stays closed until that answer is withdrawn.
  logic reset_request;
  logic reset_answer;
  logic flush;

  voq_sync answer_sync (
    .clk      (fabric_clk),
    .reset    (1'b0),
    .data_in  (fabric_reset_seen),
    .data_out (reset_answer)
  );

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      reset_request <= 1'b1;
    end else if (reset_answer) begin
      reset_request <= 1'b0;
    end
  end

  // The write pointer is cleared only while the core side holds its read
  // pointer at zero. Clearing it at the reset itself would let the core see
  // the jump as new entries before it learns of the reset.
  assign flush = reset_request && reset_answer;
  assign handshake_busy = fabric_reset || reset_request || reset_answer;

  // FABRIC SIDE: WRITE POINTER
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_fabric;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic                    full;
  logic                    push;

  voq_sync #(
    .WIDTH (POINTER_BITS)
  ) read_pointer_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .data_in  (read_gray),
    .data_out (read_gray_fabric)
  );

  assign full = write_gray == {~read_gray_fabric[POINTER_BITS-1:POINTER_BITS-2], read_gray_fabric[POINTER_BITS-3:0]};
  assign entry_ready = !full;
  assign push = entry_valid && !full;
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge fabric_clk) begin
    if (flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  // Written on the fabric clock and read on the core clock. An entry is read
  // only after its write pointer has passed the synchronizer, so it is stable.
  // The entries are cleared with the pointers, because the core side may
  // still drain them until it has seen the fabric reset.
  logic [ENTRY_BITS-1:0] storage [DEPTH];

  always_ff @(posedge fabric_clk) begin
    if (flush) begin
      for (int index = 0; index < DEPTH; index++) begin
        storage[index] <= '0;
      end
    end else if (push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= entry;
    end
  end

  // CORE SIDE: RESET HANDSHAKE
  // Neither flop here sees the core reset, so a core reset alone keeps the
  // entries and a fabric reset is still seen while the core is in reset.
  logic                    request_core;
  logic [POINTER_BITS-1:0] write_gray_core;

  voq_sync request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (reset_request),
    .data_out (request_core)
  );

  voq_sync #(
    .WIDTH (POINTER_BITS)
  ) write_pointer_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // Released only once the cleared write pointer has arrived, which rules out
  // a race between the two synchronizers.
  always_ff @(posedge core_clk) begin
    if (request_core) begin
      fabric_reset_seen <= 1'b1;
    end else if (write_gray_core == '0) begin
      fabric_reset_seen <= 1'b0;
    end
  end

  // CORE SIDE: READ POINTER
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic                    empty;
  logic                    pop;

  assign pop = credit_ready && !empty;
  assign read_binary_next = read_binary + POINTER_BITS'(pop);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge core_clk) begin
    if (request_core || fabric_reset_seen) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= read_gray_next == write_gray_core;
    end
  end

  assign credit_valid = !empty;
  assign {credit_granted, credit_voq} = storage[read_binary[ADDRESS_BITS-1:0]];

  // CHECKS
  // Each side's checks are held off while its pin or synchronized reset is
  // asserted. The synchronized reset is unknown for its first two edges,
  // and the pin covers them.
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset_n_pin && !fabric_reset) begin
      if (fab_credit_ready) begin
        assert (!handshake_busy);
      end
      if (flush) begin
        assert (!push);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n_pin && !core_reset) begin
      if (pop) begin
        assert (read_gray != write_gray_core);
      end
      if (fabric_reset_seen) begin
        assert (!credit_valid);
      end
    end
  end

endmodule
