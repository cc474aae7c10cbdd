// Volume texture sampler

module vts #(
  parameter int CONTEXT_COUNT = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [143:0] ray_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [135:0] fill_data,
  output logic         sample_valid,
  input  logic         sample_ready,
  output logic [93:0]  sample_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the flow and scan_in has no reader in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic            core_reset_n;
  logic            axi_reset_n;

  logic [1:0][3:0] fill_accepted;
  logic [1:0][3:0] fill_written;
  logic            fill_head_buffer;
  logic [3:0]      fill_head_sequence;
  logic            fill_hold;
  logic            credit_available;
  logic            sample_issue;
  logic [1:0]      buffer_referenced;

  logic            request_valid;
  logic            request_coarse;
  logic            request_buffer;
  logic [59:0]     request_position;
  logic [7:0]      request_lod;
  logic [11:0]     request_tag;
  logic [7:0]      request_index;
  logic            request_last;

  logic [3:0]      slot_committed;
  logic [11:0]     committed_face;
  logic [11:0]     active_face;
  logic [3:0]      slot_activate;
  logic [143:0]    slot_origin;
  logic [143:0]    slot_size;

  logic            write_valid;
  logic [7:0]      write_address;
  logic [127:0]    write_data;

  logic            result_valid;
  logic [93:0]     result_data;

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

  // Resets
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Registers
  register_file #(
    .CONTEXT_COUNT (CONTEXT_COUNT)
  ) u_register_file (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .axi_clk           (axi_clk),
    .axi_reset_n       (axi_reset_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .slot_activate     (slot_activate),
    .buffer_referenced (buffer_referenced),
    .slot_committed    (slot_committed),
    .committed_face    (committed_face),
    .active_face       (active_face),
    .slot_origin       (slot_origin),
    .slot_size         (slot_size)
  );

  // Ray contexts
  ray_context_table #(
    .CONTEXT_COUNT (CONTEXT_COUNT)
  ) u_ray_context_table (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ray_valid          (ray_valid),
    .ray_ready          (ray_ready),
    .ray_data           (ray_data),
    .fill_accepted      (fill_accepted),
    .fill_written       (fill_written),
    .fill_head_buffer   (fill_head_buffer),
    .fill_head_sequence (fill_head_sequence),
    .fill_hold          (fill_hold),
    .credit_available   (credit_available),
    .sample_issue       (sample_issue),
    .request_valid      (request_valid),
    .request_coarse     (request_coarse),
    .request_buffer     (request_buffer),
    .request_position   (request_position),
    .request_lod        (request_lod),
    .request_tag        (request_tag),
    .request_index      (request_index),
    .request_last       (request_last),
    .buffer_referenced  (buffer_referenced)
  );

  // Fills
  fill_path u_fill_path (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_accepted  (fill_accepted),
    .fill_written   (fill_written),
    .head_buffer    (fill_head_buffer),
    .head_sequence  (fill_head_sequence),
    .fill_hold      (fill_hold),
    .slot_committed (slot_committed),
    .committed_face (committed_face),
    .active_face    (active_face),
    .slot_activate  (slot_activate),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // Sampling
  sample_pipeline u_sample_pipeline (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_coarse   (request_coarse),
    .request_buffer   (request_buffer),
    .request_position (request_position),
    .request_lod      (request_lod),
    .request_tag      (request_tag),
    .request_index    (request_index),
    .request_last     (request_last),
    .slot_origin      (slot_origin),
    .slot_size        (slot_size),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

  // Output queue
  sample_output u_sample_output (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .sample_issue     (sample_issue),
    .credit_available (credit_available),
    .sample_valid     (sample_valid),
    .sample_ready     (sample_ready),
    .sample_data      (sample_data)
  );

endmodule
