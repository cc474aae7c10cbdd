// Linear interpolation unit

module lerp (
  input  logic        first_clk,
  input  logic        second_clk,
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic [7:0]  weight,
  output logic [15:0] result
);

  logic [15:0]        low_q;
  logic signed [16:0] difference_q;
  logic [7:0]         weight_q;
  logic signed [23:0] product;
  logic [23:0]        total;

  // Subtract
  // The multiply goes to the second cycle, where one carry-save tree takes the product rows, the
  // low value and the rounding constant ahead of a single carry-propagate adder.
  always_ff @(posedge first_clk) begin
    low_q <= low;
    difference_q <= $signed({1'b0, high}) - $signed({1'b0, low});
  end

  // Keep a weight register in each unit
  // Synthesis merges equal weight registers across units, and one flop then drives four multipliers.
  (* keep *) always_ff @(posedge first_clk) begin
    weight_q <= weight;
  end

  // Multiply, round, shift and add
  // Adding low at bit 8 before the shift equals adding it after, and 24 bits hold the exact sum,
  // because the result always lies between low and high.
  assign product = 24'(difference_q) * $signed({16'd0, weight_q});
  assign total = {low_q, 8'd128} + product;

  always_ff @(posedge second_clk) begin
    result <= 16'(total >> 8);
  end

endmodule
