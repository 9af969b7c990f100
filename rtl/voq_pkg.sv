// Shared widths, event kinds and lane records of the VOQ scheduler.
package voq_pkg;

  // SIZES
  localparam int VOQ_BITS = 10;
  localparam int CLASSES = 8;
  localparam int DESTINATIONS = 128;
  localparam int VOQS = 1024;
  localparam int LENGTH_BITS = 14;
  localparam int DEFICIT_BITS = 16;
  localparam int QUANTUM_BITS = 12;
  localparam int QUANTUM_SHIFT = 3;       // quantum unit of 8 bytes
  localparam int LEAF_WORDS = 32;
  localparam int LEAF_BITS = 32;
  localparam int BANK_WORDS = 64;
  localparam logic [QUANTUM_BITS-1:0] QUANTUM_RESET = 12'd2048;

  // PACKET KINDS
  localparam logic [1:0] PKT_NOTIFY = 2'b00;
  localparam logic [1:0] PKT_CFG_WRITE = 2'b01;
  localparam logic [1:0] PKT_CFG_READ = 2'b10;
  localparam logic [1:0] PKT_RESERVED = 2'b11;

  // CONFIGURATION TABLES
  localparam logic [1:0] TABLE_QUANTUM = 2'd0;
  localparam logic [1:0] TABLE_DEFICIT = 2'd1;
  localparam logic [1:0] TABLE_HEAD = 2'd2;
  localparam logic [1:0] TABLE_ELIGIBILITY = 2'd3;

  // EVENT KINDS
  typedef enum logic [2:0] {
    EV_NOTIFY = 3'd0,
    EV_CREDIT = 3'd1,
    EV_CFG_WRITE = 3'd2,
    EV_CFG_READ = 3'd3,
    EV_CREDIT_CLEAR = 3'd4,  // fabric reset, one leaf word in voq[4:0]
    EV_SWEEP = 3'd5          // core reset, one bank word in voq[5:0]
  } event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    logic [VOQ_BITS-1:0] voq;
    logic [LENGTH_BITS-1:0] length;
    logic credited;
    logic [3:0] tag;
    logic [1:0] table_sel;
    logic [9:0] index;
    logic [QUANTUM_BITS-1:0] data;
    logic error;  // reserved packet kind
  } voq_event_t;

  typedef struct packed {
    logic [VOQ_BITS-1:0] voq;
    logic [LENGTH_BITS-1:0] length;
    logic empty;
  } head_return_t;

  // RESETS
  // Every reset inside the block is active high and synchronous to its own
  // clock (core_reset on core_clk, fabric_reset on fabric_clk).

endpackage
