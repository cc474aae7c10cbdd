// AXI4-Lite register port

module axi_register_port (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // Access is by whole words, so address bits 1:0 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        hold_write,
  output logic [5:0]  hold_word,
  output logic [31:0] hold_data,
  output logic [3:0]  hold_strobe,
  output logic        request,
  output logic        low_acknowledge,
  input  logic        core_ready,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] ResponseOkay = 2'b00;
  localparam logic [1:0] ResponseSlaveError = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    START,
    BUSY,
    RESPOND
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       idle;
  logic       starting;
  logic       ready_sync;
  logic       acknowledge_sync;
  logic       write_waiting;
  logic       accept;
  logic       request_next;
  logic       respond;
  logic       respond_error;
  logic       response_taken;
  logic       hold_clk;
  logic       read_data_clk;

  // Synchronize the core handshake
  // Only the port reset clears these synchronisers, so a core reset reaches the port's logic through ready_sync alone, at one edge.
  // Both start high after a port reset. An access then waits until the core's acknowledge is seen low, and ready_sync has by then taken the core's ready.
  bit_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk   (axi_clk),
    .rst_n (axi_reset_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  bit_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (axi_clk),
    .rst_n (axi_reset_n),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  // Accept a write before a read
  // While the core is not ready, an access is accepted only to be answered with SLVERR. The accept term opens the
  // hold gate, so it is built from registers that the reset clears (idle) or sets (both synchronisers) and a
  // reset's assertion can only lower it.
  assign write_waiting = axi_awvalid & axi_wvalid;
  assign accept = idle & (write_waiting | axi_arvalid) & (~ready_sync | ~acknowledge_sync);
  assign response_taken = (axi_bvalid & axi_bready) | (axi_rvalid & axi_rready);

  // Sequence the access
  // The request rises only from START and only while the register starting, cleared by the reset, marks that
  // state. A reset that reaches the state register before the others could otherwise turn RESPOND into START
  // for an edge and raise the request again, and the core would repeat the access that had just completed.
  always_comb begin
    state_next = state;
    request_next = request;
    respond = 1'b0;
    respond_error = 1'b0;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = START;
        end
      end
      START: begin
        if (!ready_sync) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (!acknowledge_sync) begin
          request_next = starting;
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (!ready_sync) begin
          request_next = 1'b0;
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (acknowledge_sync) begin
          request_next = 1'b0;
          respond = 1'b1;
        end
      end
      RESPOND: begin
        if (response_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (respond) begin
      state_next = RESPOND;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      state <= IDLE;
      idle <= 1'b0;
      starting <= 1'b0;
      request <= 1'b0;
      low_acknowledge <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= ResponseOkay;
      axi_rvalid <= 1'b0;
      axi_rresp <= ResponseOkay;
    end else begin
      state <= state_next;
      idle <= state_next == IDLE;
      starting <= state_next == START;
      request <= request_next;
      low_acknowledge <= ~ready_sync & ~request_next;
      axi_awready <= accept & write_waiting;
      axi_wready <= accept & write_waiting;
      axi_arready <= accept & ~write_waiting;
      if (respond) begin
        axi_bvalid <= hold_write;
        axi_rvalid <= ~hold_write;
        axi_bresp <= respond_error ? ResponseSlaveError : ResponseOkay;
        axi_rresp <= respond_error ? ResponseSlaveError : ResponseOkay;
      end else if (response_taken) begin
        axi_bvalid <= 1'b0;
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Hold registers
  // They load one edge before the transfer, while AXI keeps the valid data stable. Request rises at least one edge later.
  clock_gate u_hold_gate (
    .clk         (axi_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= write_waiting;
    hold_word <= write_waiting ? axi_awaddr[7:2] : axi_araddr[7:2];
    hold_data <= axi_wdata;
    hold_strobe <= axi_wstrb;
  end

  // Read data
  // The core holds its read data stable while its acknowledge is high.
  clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (respond & ~hold_write),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= respond_error ? 32'd0 : core_read_data;
    end
  end

endmodule
