// First set bit of a 32-bit word at or after a pointer, wrapping to bit 0.
module voq_find_next (
  input  logic [31:0] bits,
  input  logic [4:0]  pointer,
  output logic        found,
  output logic [4:0]  index,
  output logic [31:0] one_hot
);

  // LOWEST SET BIT
  // A prefix OR in five steps keeps the depth logarithmic.
  function automatic logic [31:0] lowest_one_hot(input logic [31:0] value);
    logic [31:0] below;
    below = {value[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] value);
    logic [4:0] result;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      logic any;
      any = 1'b0;
      for (int position = 0; position < 32; position++) begin
        if (((position >> bit_index) & 1) == 1) begin
          any = any | value[position];
        end
      end
      result[bit_index] = any;
    end
    return result;
  endfunction

  // SPLIT AT THE POINTER
  logic [31:0] at_or_above;
  logic [31:0] upper;
  logic [31:0] upper_one_hot;
  logic [31:0] any_one_hot;

  assign at_or_above = 32'hffff_ffff << pointer;
  assign upper = bits & at_or_above;
  assign upper_one_hot = lowest_one_hot(upper);
  assign any_one_hot = lowest_one_hot(bits);

  // The top index bit feeds the bank read address, so it is taken from the
  // lower halves directly rather than through the one-hot word.
  logic [4:0] encoded;

  assign found = |bits;
  assign one_hot = (|upper) ? upper_one_hot : any_one_hot;
  assign encoded = encode(one_hot);
  assign index = {(|upper) ? !(|upper[15:0]) : !(|bits[15:0]), encoded[3:0]};

endmodule
