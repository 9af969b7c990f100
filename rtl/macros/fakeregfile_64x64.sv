// Simulation model of the 64 x 64 two-port register-file macro, with the pins of its abstract.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // WRITE PORT
  // An unknown enable or address spoils the whole array, and an unknown
  // mask bit spoils its own bit.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        memory[waddr_in][bit_index] <= wmask_in[bit_index] ? wdata_in[bit_index] : memory[waddr_in][bit_index];
      end
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // READ PORT
  // Both ports sit on one clock, so the write inputs seen at the read edge
  // are the ones that the write port takes. A read of the word being written
  // returns X on the written bits, because the macro does not define them.
  logic [63:0] collision;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      collision[bit_index] = wen_in && (waddr_in == raddr_in) && wmask_in[bit_index];
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        rdata_out[bit_index] <= collision[bit_index] ? 1'bx : memory[raddr_in][bit_index];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
