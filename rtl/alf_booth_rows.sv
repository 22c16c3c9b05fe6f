module alf_booth_rows #(
  parameter int DIGITS = 4,
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int WIDTH = 24
) (
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             negative,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic                          negate,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows,
  output logic                          top_increment
);

  // Partial product rows of radix-4 Booth digits (alf_booth_encode) times a signed multiplicand,
  // or of the negated product when negate is set. Each row has its top bit inverted, and the
  // increment of each negative digit sits in the free low bits of the next row. The rows plus
  // top_increment << (2 * DIGITS - 2) equal the product plus the sum of
  // 1 << (MULTIPLICAND_WIDTH + 2 * digit) over the digits, modulo 2^WIDTH. The user adds the
  // increment and removes that offset.

  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + 1;

  logic [PRODUCT_WIDTH-1:0] single;
  logic [PRODUCT_WIDTH-1:0] double;
  logic [DIGITS-1:0]        invert;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign invert = negative ^ {DIGITS{negate}};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : partial
    logic [PRODUCT_WIDTH-1:0] magnitude;
    logic [PRODUCT_WIDTH-1:0] term;
    logic [WIDTH-1:0]         increment;

    if (digit == 0) begin : first
      assign increment = '0;
    end else begin : later
      assign increment = WIDTH'(invert[digit-1]) << (2 * digit - 2);
    end

    assign magnitude = ({PRODUCT_WIDTH{one[digit]}} & single) | ({PRODUCT_WIDTH{two[digit]}} & double);
    assign term = magnitude ^ {PRODUCT_WIDTH{invert[digit]}};
    assign rows[digit] = (WIDTH'({~term[PRODUCT_WIDTH-1], term[PRODUCT_WIDTH-2:0]}) << (2 * digit)) | increment;
  end

  assign top_increment = invert[DIGITS-1];

endmodule
