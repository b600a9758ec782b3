// Radix-4 Booth recoding of a 10-bit filter coefficient into five {neg, one, two} digits.
module booth_recoder (
  input  logic [9:0]  coefficient,
  output logic [14:0] digits
);

  logic [10:0] extended;

  assign extended = {coefficient, 1'b0};

  for (genvar i = 0; i < 5; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2 * i + 2];
    assign middle = extended[2 * i + 1];
    assign low = extended[2 * i];

    assign digits[3 * i + 2] = high & ~(middle & low);
    assign digits[3 * i + 1] = middle ^ low;
    assign digits[3 * i] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
