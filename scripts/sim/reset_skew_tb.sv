// Reset skew testbench of the register file
//
// A core reset asserts asynchronously and reaches the registers through a buffer tree, so each register sees
// it at its own time. This bench lets it reach the configuration registers SPREAD ns before the rest of the
// register file (the handshake registers and both core-side synchronisers), by forcing the configuration
// registers to their reset value first and lowering the register file's rst_n SPREAD ns later. It reads
// VOLUME_SIZE_XY, holding WORD, over and over, and lowers the reset so that one core edge falls inside the
// spread: core edge n is the n-th clk edge after the first one that follows the read's address transfer by
// 1 ns, for n from 1 to EDGES, each with the reset 0.05 to 0.35 ns before it. axi_clk runs at AXI_PERIOD, a
// little slower than twice the core period, and is moved in PHASE_STEP steps against clk from trial to trial,
// so that its edges fall at every phase of the core edges as they do between asynchronous clocks.
//
// Each read is judged by the interface specification's Reset rule: it may complete with OKAY only with the
// value from before the reset and with axi_rvalid rising at edge 3 or earlier, counting axi_clk edges from
// the reset's first arrival; otherwise it completes with SLVERR. A trial in which the core performed the read
// at an edge inside the spread, with an axi_clk edge inside the spread after it, is counted as exposed, and
// the bench fails if no trial was.

`timescale 1ns/1ps

module reset_skew_tb;

  localparam realtime CLK_PERIOD = 7.52;
  localparam realtime AXI_PERIOD = 15.24;
  localparam realtime SPREAD = 0.40;
  localparam int EDGES = 8;
  localparam realtime PHASE_STEP = 0.05;
  localparam logic [31:0] WORD = 32'h0ABC0DEF;
  localparam logic [7:0] VOLUME_SIZE_XY = 8'h00;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_reset_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // axi_clk can be moved to a chosen phase after a rising edge of clk: its low phase then lasts longer, never
  // shorter
  bit      realign = 1'b0;
  realtime phase = 0.0;

  initial begin
    #1.3;
    forever begin
      if (realign) begin
        @(posedge clk);
        #(phase);
        realign = 1'b0;
      end
      axi_clk = 1'b1;
      #(AXI_PERIOD / 2);
      axi_clk = 1'b0;
      #(AXI_PERIOD / 2);
    end
  end

  // Register interface
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Core side, held still but for one activation in the register interface reset trials
  logic [3:0]   slot_activate = 4'b0000;
  logic [3:0]   slot_committed;
  logic [11:0]  committed_face;
  logic [11:0]  active_face;
  logic [143:0] slot_origin;
  logic [143:0] slot_size;

  register_file dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_clk           (axi_clk),
    .axi_reset_n       (axi_reset_n),
    .scan_en           (1'b0),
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
    .buffer_referenced (2'b00),
    .slot_committed    (slot_committed),
    .committed_face    (committed_face),
    .active_face       (active_face),
    .slot_origin       (slot_origin),
    .slot_size         (slot_size)
  );

  // The reset's first arrival: the configuration registers take their reset value
  task automatic clear_configuration();
    force dut.size_x = '0;
    force dut.size_y = '0;
    force dut.size_z = '0;
    force dut.origin_x = '0;
    force dut.origin_y = '0;
    force dut.origin_z = '0;
    force dut.face = '0;
    force dut.g_slot[0].committed_copy = '0;
    force dut.g_slot[1].committed_copy = '0;
    force dut.g_slot[2].committed_copy = '0;
    force dut.g_slot[3].committed_copy = '0;
    force dut.g_slot[0].active_copy = '0;
    force dut.g_slot[1].active_copy = '0;
    force dut.g_slot[2].active_copy = '0;
    force dut.g_slot[3].active_copy = '0;
    force dut.slot_committed = '0;
  endtask

  // Once the reset holds them, the registers keep their value
  task automatic release_configuration();
    release dut.size_x;
    release dut.size_y;
    release dut.size_z;
    release dut.origin_x;
    release dut.origin_y;
    release dut.origin_z;
    release dut.face;
    release dut.g_slot[0].committed_copy;
    release dut.g_slot[1].committed_copy;
    release dut.g_slot[2].committed_copy;
    release dut.g_slot[3].committed_copy;
    release dut.g_slot[0].active_copy;
    release dut.g_slot[1].active_copy;
    release dut.g_slot[2].active_copy;
    release dut.g_slot[3].active_copy;
    release dut.slot_committed;
  endtask

  // Drive AXI inputs 1 ns after an edge of axi_clk
  task automatic write_word(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #1.0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    do @(posedge axi_clk); while (!(axi_awready && axi_wready));
    #1.0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(posedge axi_clk);
    response = axi_bresp;
    #1.0;
    axi_bready = 1'b0;
  endtask

  // Start a read and return at the edge of its address transfer
  task automatic start_read(input logic [7:0] address);
    @(posedge axi_clk);
    #1.0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(posedge axi_clk); while (!axi_arready);
    #1.0;
    axi_arvalid = 1'b0;
  endtask

  // Wait for the core to serve accesses after a reset
  task automatic write_until_okay(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    int attempts;
    attempts = 0;
    do begin
      write_word(address, data, response);
      attempts++;
      if (attempts > 50) begin
        $display("RESET SKEW FAIL: no write completed with OKAY in 50 attempts after a reset");
        $finish;
      end
    end while (response != OKAY);
  endtask

  // Count the edges of axi_clk from the reset's first arrival, an edge at that instant counting as edge 1
  // Times are compared in whole picoseconds, and the arrival is set before it comes, so that an edge at the same
  // instant counts whichever process runs first.
  longint      reset_ps = -1;
  int          reset_edges = 0;
  longint      read_edge_ps = -1;
  bit          exposed = 1'b0;
  bit          responded = 1'b0;
  logic [1:0]  response;
  logic [31:0] response_data;
  int          response_edge;
  int          rise_edge = 0;
  logic        rvalid_before = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  always @(posedge axi_clk) begin
    if (reset_ps >= 0 && now_ps() >= reset_ps) begin
      reset_edges++;
      if (read_edge_ps >= 0 && now_ps() > read_edge_ps && now_ps() < reset_ps + longint'(SPREAD * 1000.0 + 0.5))
        exposed = 1'b1;
    end

    // Take each read response after the edge has updated the port, with the edge at which axi_rvalid rose
    #0.1;
    if (axi_rvalid && !rvalid_before)
      rise_edge = reset_edges;
    if (axi_rvalid && !responded) begin
      responded = 1'b1;
      response = axi_rresp;
      response_data = axi_rdata;
      response_edge = rise_edge;
    end
    rvalid_before = axi_rvalid;
  end

  // Note a core edge at which read_data loads while the reset has reached the configuration registers only
  always @(posedge clk) begin
    if (reset_ps >= 0 && now_ps() >= reset_ps && now_ps() < reset_ps + longint'(SPREAD * 1000.0 + 0.5)
        && dut.u_read_data_gate.enable === 1'b1)
      read_edge_ps = now_ps();
  end

  int          axi_trials = 0;
  int          axi_exposed_trials = 0;
  int          axi_wrong = 0;
  longint      axi_reset_ps = -1;
  longint      axi_edge_ps = -1;
  bit          axi_exposed = 1'b0;

  int trials = 0;
  int okay = 0;
  int errors = 0;
  int wrong = 0;
  int exposed_trials = 0;
  int phases = 0;

  initial begin
    int waited;
    realtime offset;

    // Both resets, then the core serves accesses
    #40.0;
    axi_reset_n = 1'b1;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    write_until_okay(VOLUME_SIZE_XY, WORD);

    phases = int'(CLK_PERIOD / PHASE_STEP);
    for (int phase_index = 0; phase_index < phases; phase_index++) begin
      for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
        for (int offset_index = 0; offset_index < 4; offset_index++) begin
          offset = 0.05 + 0.10 * offset_index;
          trials++;

          // Move axi_clk to this trial's phase
          phase = 1.0 + PHASE_STEP * phase_index;
          realign = 1'b1;
          wait (!realign);

          // Read, and let the reset reach the configuration registers offset ns before the chosen core edge
          responded = 1'b0;
          start_read(VOLUME_SIZE_XY);
          repeat (edge_index - 1) @(posedge clk);
          @(posedge clk);
          reset_edges = 0;
          read_edge_ps = -1;
          exposed = 1'b0;
          reset_ps = now_ps() + longint'((CLK_PERIOD - offset) * 1000.0 + 0.5);
          #(CLK_PERIOD - offset);
          clear_configuration();
          #(SPREAD);
          rst_n = 1'b0;

          // The response, if the read had not already completed
          waited = 0;
          while (!responded) begin
            @(posedge axi_clk);
            waited++;
            if (waited > 100) begin
              $display("RESET SKEW FAIL: trial %0d: no read response in 100 edges", trials);
              $finish;
            end
          end
          // The response may have come before the reset: hold axi_rready until it is taken
          while (axi_rvalid) begin
            @(posedge axi_clk);
            #0.1;
          end
          #0.9;
          axi_rready = 1'b0;
          if (exposed)
            exposed_trials++;
          if (response == OKAY) begin
            okay++;
            if (response_data !== WORD || response_edge > 3) begin
              wrong++;
              $display("RESET SKEW WRONG: trial %0d (phase %.2f ns, core edge %0d, reset %.2f ns before it): OKAY with 0x%08h at edge %0d, expected 0x%08h at edge 3 or earlier, or SLVERR%s",
                       trials, phase, edge_index, offset, response_data, response_edge, WORD,
                       exposed ? " (exposed)" : "");
            end
          end else if (response == SLVERR) begin
            errors++;
          end else begin
            wrong++;
            $display("RESET SKEW WRONG: trial %0d: response %b", trials, response);
          end

          // Release the reset at a core edge, as its synchroniser does, and write the word again
          repeat (3) @(posedge clk);
          release_configuration();
          reset_ps = -1;
          @(posedge clk);
          #0.5;
          rst_n = 1'b1;
          write_until_okay(VOLUME_SIZE_XY, WORD);
        end
      end
    end

    $display("RESET SKEW: %0d trials, %0d OKAY, %0d SLVERR, %0d exposed, %0d wrong", trials, okay, errors,
             exposed_trials, wrong);

    // Register interface reset trials
    for (int phase_index = 0; phase_index < phases; phase_index++) begin
      for (int offset_index = 0; offset_index < 4; offset_index++) begin
        offset = 0.05 + 0.10 * offset_index;
        axi_trials++;
        phase = 1.0 + PHASE_STEP * phase_index;
        realign = 1'b1;
        wait (!realign);
        commit_then_reset(offset);
      end
    end
    $display("RESET SKEW AXI: %0d trials, %0d exposed, %0d wrong", axi_trials, axi_exposed_trials, axi_wrong);

    if (wrong == 0 && exposed_trials > 0 && axi_wrong == 0 && axi_exposed_trials > 0)
      $display("RESET SKEW PASS");
    else
      $display("RESET SKEW FAIL");
    $finish;
  end

  // A register interface reset that reaches the state register's upper bit first
  // Slot 0 is committed, and the write response is held back with axi_bready low while the core activates the
  // slot, which marks it no longer committed. The register interface reset then reaches bit 1 of the port's
  // state register SPREAD ns before the rest of the port, offset ns before an edge of axi_clk. The interface
  // specification's Reset rule: a register interface reset alone leaves the core's configuration intact, so
  // SLOT_COMMIT must read 0 after it. A trial is exposed when an edge of axi_clk falls inside the spread with an
  // edge of clk after it, also inside.

  always @(posedge axi_clk)
    if (axi_reset_ps >= 0 && now_ps() > axi_reset_ps && now_ps() < axi_reset_ps + longint'(SPREAD * 1000.0 + 0.5))
      axi_edge_ps = now_ps();

  always @(posedge clk)
    if (axi_edge_ps >= 0 && now_ps() > axi_edge_ps && now_ps() < axi_reset_ps + longint'(SPREAD * 1000.0 + 0.5))
      axi_exposed = 1'b1;

  task automatic commit_then_reset(input realtime offset);
    int attempts;

    // Commit slot 0 and hold its response
    @(posedge axi_clk);
    #1.0;
    axi_awvalid = 1'b1;
    axi_awaddr = 8'h10;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    do @(posedge axi_clk); while (!(axi_awready && axi_wready));
    #1.0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(posedge axi_clk);
    if (axi_bresp != OKAY) begin
      $display("RESET SKEW FAIL: AXI trial %0d: the commit completed with %b", axi_trials, axi_bresp);
      $finish;
    end

    // Activate the slot while the response waits, and let the handshake settle
    @(posedge clk);
    #0.5;
    slot_activate = 4'b0001;
    @(posedge clk);
    #0.5;
    slot_activate = 4'b0000;
    repeat (8) @(posedge axi_clk);

    // The reset reaches the state register's bit 1 first
    axi_edge_ps = -1;
    axi_exposed = 1'b0;
    @(posedge axi_clk);
    axi_reset_ps = now_ps() + longint'((AXI_PERIOD - offset) * 1000.0 + 0.5);
    #(AXI_PERIOD - offset);
    force dut.u_port.state[1] = 1'b0;
    #(SPREAD);
    axi_reset_n = 1'b0;
    axi_bready = 1'b0;
    #1.0;
    release dut.u_port.state[1];
    repeat (2) @(posedge axi_clk);
    #1.0;
    axi_reset_n = 1'b1;
    axi_reset_ps = -1;
    if (axi_exposed)
      axi_exposed_trials++;

    // Read SLOT_COMMIT after the restart
    attempts = 0;
    do begin
      responded = 1'b0;
      start_read(8'h10);
      while (!responded) @(posedge axi_clk);
      while (axi_rvalid) begin
        @(posedge axi_clk);
        #0.1;
      end
      #0.9;
      axi_rready = 1'b0;
      attempts++;
      if (attempts > 50) begin
        $display("RESET SKEW FAIL: AXI trial %0d: no read of SLOT_COMMIT completed with OKAY", axi_trials);
        $finish;
      end
    end while (response != OKAY);
    if (response_data[3:0] != 4'b0000) begin
      axi_wrong++;
      $display("RESET SKEW WRONG: AXI trial %0d (phase %.2f ns, reset %.2f ns before an axi_clk edge): SLOT_COMMIT reads 0x%h after a register interface reset, expected 0: a commit was repeated%s",
               axi_trials, phase, offset, response_data[3:0], axi_exposed ? " (exposed)" : "");
    end
  endtask

endmodule
