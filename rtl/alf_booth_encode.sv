module alf_booth_encode #(
  parameter int MULTIPLIER_WIDTH = 8,
  localparam int DIGITS = MULTIPLIER_WIDTH / 2
) (
  input  logic [MULTIPLIER_WIDTH-1:0] multiplier,
  output logic [DIGITS-1:0]           one,
  output logic [DIGITS-1:0]           two,
  output logic [DIGITS-1:0]           negative
);

  // radix-4 Booth digits of a signed multiplier, each one of 0, +-1 and +-2
  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*digit+1];
    assign middle = multiplier[2*digit];
    if (digit == 0) begin : first
      assign low = 1'b0;
    end else begin : later
      assign low = multiplier[2*digit-1];
    end

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
  end

endmodule
