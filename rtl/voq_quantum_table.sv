// Quantum of every destination in clock-gated flop rows.
module voq_quantum_table
  import voq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic [6:0]              write_destination,
  input  logic [QUANTUM_BITS-1:0] write_quantum,

  input  logic [6:0]              visit_destination,
  output logic [QUANTUM_BITS-1:0] visit_quantum,
  input  logic [6:0]              config_destination,
  output logic [QUANTUM_BITS-1:0] config_quantum
);

  logic [QUANTUM_BITS-1:0] quantum [DESTINATIONS];

  // ROWS
  // The gate opens during reset too, because every row resets synchronously.
  for (genvar row = 0; row < DESTINATIONS; row++) begin : g_row
    logic                    row_clk;
    logic [QUANTUM_BITS-1:0] value;

    voq_clock_gate gate (
      .clk       (clk),
      .enable    (reset || (write_valid && write_destination == 7'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        value <= QUANTUM_RESET;
      end else begin
        value <= write_quantum;
      end
    end

    assign quantum[row] = value;
  end

  // READ PORTS
  assign visit_quantum = quantum[visit_destination];
  assign config_quantum = quantum[config_destination];

endmodule
