// Turns an active-low reset pin into an active-high synchronous reset of one clock domain.
module voq_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,  // asynchronous at the pin
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The pin is taken as data, because the scan flops have no reset pin.
  // An unknown pin level selects the else branch in simulation, so an
  // undriven reset reads as asserted instead of spreading X.
  always_ff @(posedge clk) begin
    if (reset_n_pin) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
