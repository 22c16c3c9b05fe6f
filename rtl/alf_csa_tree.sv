module alf_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  input  logic [ROWS-OUT_ROWS-1:0]       carry_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] sums
);

  // Every 3:2 step removes one row and leaves bit 0 of its carry row free, so the tree takes
  // ROWS - OUT_ROWS extra bits of weight one there. The sum is exact modulo 2^WIDTH.

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count / 3 < count - OUT_ROWS) begin
        count = count - count / 3;
      end else begin
        count = OUT_ROWS;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] partial;

    if (level == 0) begin : inputs
      assign partial = rows;
    end else begin : reduce
      localparam int BEFORE = rows_after(level - 1);
      localparam int STEPS = BEFORE - COUNT;
      localparam int FIRST_SLOT = ROWS - BEFORE;

      for (genvar step = 0; step < STEPS; step++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = stage[level-1].partial[3*step];
        assign b = stage[level-1].partial[3*step+1];
        assign c = stage[level-1].partial[3*step+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                        | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign partial[2*step] = a ^ b ^ c;
        assign partial[2*step+1] = {majority, carry_in[FIRST_SLOT+step]};
      end

      for (genvar row = 3 * STEPS; row < BEFORE; row++) begin : pass
        assign partial[row-STEPS] = stage[level-1].partial[row];
      end
    end
  end

  assign sums = stage[LEVELS].partial;

endmodule
