// Configuration register file

module register_file #(
  parameter int CONTEXT_COUNT = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_reset_n,
  input  logic         scan_en,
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
  input  logic [3:0]   slot_activate,
  input  logic [1:0]   buffer_referenced,
  output logic [3:0]   slot_committed,
  output logic [11:0]  committed_face,
  output logic [11:0]  active_face,
  output logic [143:0] slot_origin,
  output logic [143:0] slot_size
);

  // Slot configuration, coordinates as {z, y, x}
  typedef struct packed {
    logic [2:0]  face;
    logic [35:0] size;
    logic [35:0] origin;
  } slot_configuration_t;

  logic                hold_write;
  logic [5:0]          hold_word;
  // Bits 15:12 and 31:28 are reserved in every register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         hold_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]          hold_strobe;
  logic                request;
  logic                low_acknowledge;
  logic                request_sync;
  logic                low_acknowledge_sync;
  logic                ready;
  logic                served;
  logic                acknowledge;
  logic                unacknowledged;
  logic [31:0]         read_data;

  logic                access;
  logic                write_access;
  logic                read_access;
  logic [31:0]         read_word;
  logic                commit;
  logic [1:0]          commit_slot;
  logic                read_data_clk;

  logic [11:0]         size_x;
  logic [11:0]         size_y;
  logic [11:0]         size_z;
  logic [11:0]         origin_x;
  logic [11:0]         origin_y;
  logic [11:0]         origin_z;
  logic [2:0]          face;
  logic [3:0]          staging_load;
  logic [3:0]          staging_clk;

  slot_configuration_t staging;

  // Merge the written bytes into a 12-bit field
  function automatic logic [11:0] merge_field(input logic [11:0] current, input logic [11:0] data, input logic [1:0] strobe);
    return {strobe[1] ? data[11:8] : current[11:8], strobe[0] ? data[7:0] : current[7:0]};
  endfunction

  // AXI side of the handshake
  axi_register_port u_port (
    .axi_clk          (axi_clk),
    .axi_reset_n      (axi_reset_n),
    .scan_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .hold_write       (hold_write),
    .hold_word        (hold_word),
    .hold_data        (hold_data),
    .hold_strobe      (hold_strobe),
    .request          (request),
    .low_acknowledge  (low_acknowledge),
    .core_ready       (ready),
    .core_acknowledge (acknowledge),
    .core_read_data   (read_data)
  );

  // Core side of the handshake
  bit_synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  bit_synchronizer u_low_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (low_acknowledge),
    .q     (low_acknowledge_sync)
  );

  // Become ready only after the port has seen ready low with its request down
  // Served marks the edge at which the access was performed, and the acknowledge follows it one edge later, so
  // the port never sees the acknowledge rise at the edge at which read_data loads or the hold registers are read.
  // A reset that reaches the registers at different times can then load a cleared word into read_data only at an
  // edge after which served and the acknowledge are cleared before the next edge, so no acknowledge rises with it.
  // Unacknowledged is the inverse of served but is cleared by the reset, so that every term of the access enable
  // is cleared and a reset's assertion can only lower it. It differs from ~served only until the request is first
  // seen low after a reset, and ready rises no earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      served <= 1'b0;
      acknowledge <= 1'b0;
      unacknowledged <= 1'b0;
    end else begin
      if (!ready && low_acknowledge_sync && !request_sync) begin
        ready <= 1'b1;
      end
      if (access) begin
        served <= 1'b1;
        unacknowledged <= 1'b0;
      end else if (!request_sync) begin
        served <= 1'b0;
        unacknowledged <= 1'b1;
      end
      acknowledge <= served;
    end
  end

  // Perform the access once from the hold registers
  assign access = ready & request_sync & unacknowledged;
  assign write_access = access & hold_write;
  assign read_access = access & ~hold_write;

  // Read multiplexer
  always_comb begin
    read_word = '0;
    case (hold_word)
      6'h00: read_word = {4'd0, size_y, 4'd0, size_x};
      6'h01: read_word = {20'd0, size_z};
      6'h02: read_word = {4'd0, origin_y, 4'd0, origin_x};
      6'h03: read_word = {13'd0, face, 4'd0, origin_z};
      6'h04: read_word = {28'd0, slot_committed};
      6'h05: read_word = {20'd0, 4'(CONTEXT_COUNT), 6'd0, buffer_referenced};
      6'h08: read_word = {4'd0, slot_origin[23:12], 4'd0, slot_origin[11:0]};
      6'h09: read_word = {13'd0, active_face[2:0], 4'd0, slot_origin[35:24]};
      6'h0A: read_word = {4'd0, slot_origin[59:48], 4'd0, slot_origin[47:36]};
      6'h0B: read_word = {13'd0, active_face[5:3], 4'd0, slot_origin[71:60]};
      6'h0C: read_word = {4'd0, slot_origin[95:84], 4'd0, slot_origin[83:72]};
      6'h0D: read_word = {13'd0, active_face[8:6], 4'd0, slot_origin[107:96]};
      6'h0E: read_word = {4'd0, slot_origin[131:120], 4'd0, slot_origin[119:108]};
      6'h0F: read_word = {13'd0, active_face[11:9], 4'd0, slot_origin[143:132]};
      default: read_word = '0;
    endcase
  end

  // Read data register
  // It has no reset, loads one edge before the acknowledge rises and stays unchanged until the acknowledge falls.
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_word;
  end

  // Staging registers
  for (genvar r = 0; r < 4; r++) begin : g_staging_gate
    assign staging_load[r] = write_access & (hold_word == 6'(r));

    clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (staging_load[r]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[r])
    );
  end

  always_ff @(posedge staging_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      size_x <= '0;
      size_y <= '0;
    end else begin
      size_x <= merge_field(size_x, hold_data[11:0], hold_strobe[1:0]);
      size_y <= merge_field(size_y, hold_data[27:16], hold_strobe[3:2]);
    end
  end

  always_ff @(posedge staging_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      size_z <= '0;
    end else begin
      size_z <= merge_field(size_z, hold_data[11:0], hold_strobe[1:0]);
    end
  end

  always_ff @(posedge staging_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
    end else begin
      origin_x <= merge_field(origin_x, hold_data[11:0], hold_strobe[1:0]);
      origin_y <= merge_field(origin_y, hold_data[27:16], hold_strobe[3:2]);
    end
  end

  always_ff @(posedge staging_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      origin_z <= '0;
      face <= '0;
    end else begin
      origin_z <= merge_field(origin_z, hold_data[11:0], hold_strobe[1:0]);
      if (hold_strobe[2]) begin
        face <= hold_data[18:16];
      end
    end
  end

  assign staging.face = face;
  assign staging.size = {size_z, size_y, size_x};
  assign staging.origin = {origin_z, origin_y, origin_x};

  // Commit needs byte 0, which holds the slot number
  assign commit = write_access & (hold_word == 6'h04) & hold_strobe[0];
  assign commit_slot = hold_data[1:0];

  // Committed and active copies
  // A commit in the cycle of its slot's activation stays pending for the next first miniblock.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                commit_here;
    logic                committed_clk;
    logic                active_clk;
    slot_configuration_t committed_copy;
    slot_configuration_t active_copy;

    assign commit_here = commit & (commit_slot == 2'(s));

    clock_gate u_committed_gate (
      .clk         (clk),
      .enable      (commit_here),
      .test_enable (scan_en),
      .gated_clk   (committed_clk)
    );

    always_ff @(posedge committed_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed_copy <= '0;
      end else begin
        committed_copy <= staging;
      end
    end

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (slot_activate[s]),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_copy <= '0;
      end else begin
        active_copy <= committed_copy;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_committed[s] <= 1'b0;
      end else if (commit_here) begin
        slot_committed[s] <= 1'b1;
      end else if (slot_activate[s]) begin
        slot_committed[s] <= 1'b0;
      end
    end

    assign committed_face[3*s +: 3] = committed_copy.face;
    assign active_face[3*s +: 3] = active_copy.face;
    assign slot_origin[36*s +: 36] = active_copy.origin;
    assign slot_size[36*s +: 36] = active_copy.size;
  end

endmodule
