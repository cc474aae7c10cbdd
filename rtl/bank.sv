// Voxel memory bank

module bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        capture_enable,
  output logic [15:0] read_data
);

  logic        write_load;
  logic        write_register_clk;
  logic        write_enable;
  logic [7:0]  write_address_q;
  logic [15:0] write_data_q;
  logic        write_clk;
  logic        read_clk;
  logic [15:0] memory_data;
  logic        capture_clk;

  // Fill-write register
  // The register loads once more after a write so that its enable clears under the gate.
  assign write_load = write_valid | write_enable;

  clock_gate u_write_register_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_register_clk)
  );

  always_ff @(posedge write_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_valid;
    end
  end

  always_ff @(posedge write_register_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Port clocks
  clock_gate u_write_port_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_port_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Memory
  sram_2p_256x16 u_memory (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (memory_data)
  );

  // Read capture register
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_data;
  end

endmodule
