// Tap crossbar

module tap_crossbar (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         return_load,
  input  logic         tap_load,
  input  logic [127:0] read_data,
  input  logic [2:0]   parity,
  input  logic [2:0]   replace,
  output logic [127:0] tap
);

  logic [7:0]   return_clk;
  logic [7:0][15:0] bank_data;
  logic [7:0][2:0]  return_parity;
  logic [7:0][2:0]  return_replace;
  logic [15:0]  bank_tap [8];
  logic [15:0]  x_tap [8];
  logic [15:0]  y_tap [8];
  logic [15:0]  z_tap [8];
  logic         tap_clk;

  // Read return register
  // Each bank's slice has its own gate and its own copy of the parity and replace selects. Tap t
  // reads only copy t, so no select register drives the whole crossbar, and separate gated clocks
  // keep synthesis from merging the copies.
  for (genvar b = 0; b < 8; b++) begin : g_return
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_load),
      .test_enable (scan_en),
      .gated_clk   (return_clk[b])
    );

    always_ff @(posedge return_clk[b]) begin
      bank_data[b] <= read_data[16*b +: 16];
      return_parity[b] <= parity;
      return_replace[b] <= replace;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_tap
    localparam logic [2:0] Tap = 3'(t);

    // Unscramble the banks
    assign bank_tap[t] = bank_data[Tap ^ return_parity[t]];

    // Replace upper voxels beyond the volume
    assign x_tap[t] = (Tap[0] & return_replace[t][0]) ? bank_tap[t & 6] : bank_tap[t];
    assign y_tap[t] = (Tap[1] & return_replace[t][1]) ? x_tap[t & 5] : x_tap[t];
    assign z_tap[t] = (Tap[2] & return_replace[t][2]) ? y_tap[t & 3] : y_tap[t];
  end

  // Tap register
  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < 8; t++) begin
      tap[16*t +: 16] <= z_tap[t];
    end
  end

endmodule
