// Two-entry skid buffer with a registered ready on its input side.
module voq_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // READY
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_ready) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (out_valid && !out_ready) begin
      skid_valid <= in_valid;
    end else begin
      out_valid <= in_valid;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
      skid_data <= '0;
    end else if (skid_valid) begin
      if (out_ready) begin
        out_data <= skid_data;
      end
    end else if (out_valid && !out_ready) begin
      if (in_valid) begin
        skid_data <= in_data;
      end
    end else if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
