// Bank words of the two points of one radix-2 butterfly.
module fft_addr (
  input  logic [9:0] index,      // butterfly within the stage
  input  logic [3:0] pair_bit,   // bit in which the two points differ, 0 to 10
  output logic [9:0] word_even,  // word of the point in bank 0
  output logic [9:0] word_odd    // word of the point in bank 1
);

  logic [10:0] below;            // point bits under the pair bit
  logic [9:0]  lower_word;
  logic [9:0]  upper_word;
  logic        lower_odd;

  // POINT PAIR
  assign below = (11'd1 << pair_bit) - 11'd1;
  assign lower_word = (index & ~below[9:0]) | ((index >> 1) & below[10:1]);
  assign upper_word = lower_word | (below[9:0] & ~below[10:1]);

  // BANK ORDER
  assign lower_odd = ^index;
  assign word_even = lower_odd ? upper_word : lower_word;
  assign word_odd = lower_odd ? lower_word : upper_word;

endmodule
