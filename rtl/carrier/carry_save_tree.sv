// Reduction of several rows to one sum and carry pair with 3:2 compressors.
module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of compressor levels. Rows that do not fill a group of three pass to the end of
  // the next level, so the last input rows enter the tree latest.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  wire [ROWS-1:0][WIDTH-1:0] partial [LEVELS+1];

  assign partial[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      wire [WIDTH-1:0] a = partial[level][3*group];
      wire [WIDTH-1:0] b = partial[level][3*group+1];
      wire [WIDTH-1:0] c = partial[level][3*group+2];
      wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

      assign partial[level+1][2*group] = a ^ b ^ c;
      assign partial[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign partial[level+1][row-GROUPS] = partial[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign partial[level+1][row] = '0;
    end
  end

  assign sum = partial[LEVELS][0];
  assign carry = partial[LEVELS][1];

endmodule
