// Radix-4 Booth digits of the group size, each as one, two and negative
module ecmp_booth_recode (
  input  logic [12:0] size,
  output logic [6:0]  digit_one,
  output logic [6:0]  digit_two,
  output logic [6:0]  digit_negative
);

  logic [15:0] padded;

  // A zero below bit 0 and above bit 12, so the seven digits add up to the unsigned size
  assign padded = {2'b00, size, 1'b0};

  for (genvar digit = 0; digit < 7; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2 * digit + 2];
    assign middle = padded[2 * digit + 1];
    assign low = padded[2 * digit];
    assign digit_one[digit] = middle ^ low;
    assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative[digit] = high & ~(middle & low);
  end

endmodule
