// Volume texture sampler testbench

`timescale 1ns/1ps

module vts_tb;

  import vts_tb_pkg::*;

  // Clocks and resets
  realtime period_ns = 7.52;
  realtime axi_period_ns = 15.04;
  realtime axi_phase_ns = 2.9;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Wide ports
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [143:0] ray_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [135:0] fill_data = '0;
  logic         sample_valid;
  logic         sample_ready = 1'b0;
  logic [93:0]  sample_data;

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

  // Test ports
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // Pin copies of the driven inputs
  logic rst_n_pin;
  logic axi_rst_n_pin;
  logic ray_valid_pin;
  logic [143:0] ray_data_pin;
  logic fill_valid_pin;
  logic [135:0] fill_data_pin;
  logic sample_ready_pin;
  logic axi_awvalid_pin;
  logic [7:0] axi_awaddr_pin;
  logic axi_wvalid_pin;
  logic [31:0] axi_wdata_pin;
  logic [3:0] axi_wstrb_pin;
  logic axi_bready_pin;
  logic axi_arvalid_pin;
  logic [7:0] axi_araddr_pin;
  logic axi_rready_pin;
  logic scan_en_pin;
  logic test_mode_pin;
  logic [8:0] scan_in_pin;

  // Copy the driven inputs onto the pins
  // The test program is a class, and Verilator does not wake logic that feeds a clock gate on a write from a class method. A module process that copies the inputs every half nanosecond keeps every such path live.
  initial begin
    forever begin
      rst_n_pin = rst_n;
      axi_rst_n_pin = axi_rst_n;
      ray_valid_pin = ray_valid;
      ray_data_pin = ray_data;
      fill_valid_pin = fill_valid;
      fill_data_pin = fill_data;
      sample_ready_pin = sample_ready;
      axi_awvalid_pin = axi_awvalid;
      axi_awaddr_pin = axi_awaddr;
      axi_wvalid_pin = axi_wvalid;
      axi_wdata_pin = axi_wdata;
      axi_wstrb_pin = axi_wstrb;
      axi_bready_pin = axi_bready;
      axi_arvalid_pin = axi_arvalid;
      axi_araddr_pin = axi_araddr;
      axi_rready_pin = axi_rready;
      scan_en_pin = scan_en;
      test_mode_pin = test_mode;
      scan_in_pin = scan_in;
      #0.5;
    end
  end

  vts dut (
    .clk          (clk),
    .rst_n        (rst_n_pin),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n_pin),
    .ray_valid    (ray_valid_pin),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data_pin),
    .fill_valid   (fill_valid_pin),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data_pin),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready_pin),
    .sample_data  (sample_data),
    .axi_awvalid  (axi_awvalid_pin),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr_pin),
    .axi_wvalid   (axi_wvalid_pin),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata_pin),
    .axi_wstrb    (axi_wstrb_pin),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready_pin),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid_pin),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr_pin),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready_pin),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en_pin),
    .test_mode    (test_mode_pin),
    .scan_in      (scan_in_pin),
    .scan_out     (scan_out)
  );

  // Run state
  string test_name = "";
  bit trace = 1'b0;
  longint cycle = 0;
  int axi_reset_count = 0;
  int next_tag = 0;
  int watchdog_cycles = 30000;

  // Transfer counters
  int ray_transfers = 0;
  int fill_transfers = 0;
  int sample_transfers = 0;
  longint first_sample_cycle = -1;
  longint last_sample_cycle = -1;
  realtime first_sample_time = 0.0;
  realtime write_accept_time = 0.0;
  realtime core_reset_start = 0.0;
  realtime core_reset_end = 0.0;
  realtime last_sample_time = 0.0;
  int first_sample_latency [4096] = '{default: 0};
  longint last_sample_cycle_of [4096] = '{default: -1};
  int maximum_latency = 0;

  // Ordering cases seen at the ports
  int same_cycle_cases = 0;
  int fill_then_ray_cases = 0;
  int ray_then_fill_cases = 0;
  int fill_ray_fill_cases = 0;
  longint last_ray_cycle [2] = '{-10, -10};
  longint last_fill_cycle [2] = '{-10, -10};

  // Descriptors by buffer, and fill_ready rises still to be judged
  localparam int FILL_RELEASE_LEAD = 11;
  localparam int FILL_RELEASE_READY_RUN = 40;

  typedef struct {
    int tag;
    longint accept_cycle;
    longint last_cycle;
    int ready_run;
  } descriptor_record_t;

  typedef struct {
    int buffer;
    longint beat_cycle;
    longint rise_cycle;
  } fill_release_t;

  descriptor_record_t descriptor_records [2][$];
  fill_release_t fill_releases [$];
  longint fill_beat_cycles [2] = '{-1, -1};
  int fill_beat_buffers [2] = '{0, 0};
  bit fill_ready_before = 1'b0;
  int sample_ready_run = 0;
  int fill_release_exact = 0;
  int unsigned fill_reset_mark = 0;

  // Reference samples from a vector file
  logic [93:0] file_samples [4096][$];
  bit vectors_mode = 1'b0;
  int file_sample_count = 0;

  // Driver queues
  typedef struct {
    logic [143:0] data;
    int gap;
  } ray_item_t;

  typedef struct {
    logic [135:0] data;
    int gap;
  } fill_item_t;

  ray_item_t ray_queue [$];
  fill_item_t fill_queue [$];
  int sample_ready_percent = 100;

  // Monitor the core ports
  logic [93:0] held_sample = '0;
  bit sample_held = 1'b0;
  int unsigned held_reset_count = 0;

  // Judge by the reset pins that the design sees, and check the outputs once a reset has met a falling edge
  // A reset that reaches its pin in the same time step as a rising edge may act on either side of it.
  bit core_reset_settled = 1'b0;
  bit axi_reset_settled = 1'b0;

  always @(negedge clk)
    core_reset_settled = !rst_n_pin;

  always @(negedge axi_clk)
    axi_reset_settled = !axi_rst_n_pin;

  always @(posedge clk) begin
    cycle++;
    if (judging)
      monitor_core();
  end

  function automatic void monitor_core();
    bit ray_fire = ray_valid && ray_ready;
    bit fill_fire = fill_valid && fill_ready;
    int ray_buffer = int'(ray_data[143]);
    int fill_buffer = int'(fill_data[128]);
    expected_sample_t expected;

    if (!rst_n_pin) begin
      if (core_reset_settled && (ray_ready || fill_ready || sample_valid))
        report_error("ray_ready, fill_ready or sample_valid high during a core reset");
      sample_held = 1'b0;
      clear_fill_release();
      return;
    end

    // Hold the sample while it waits
    if (sample_held && held_reset_count == core_reset_count)
      if (!sample_valid || sample_data !== held_sample)
        report_error("sample_valid or sample_data changed while sample_ready was low");
    sample_held = sample_valid && !sample_ready;
    held_sample = sample_data;
    held_reset_count = core_reset_count;

    if (trace && (ray_fire || fill_fire || (sample_valid && sample_ready)))
      $display("[%0t] cycle %0d:%s%s%s", $time, cycle,
               ray_fire ? $sformatf(" descriptor tag %0d buffer %0d", ray_data[11:0], ray_buffer) : "",
               fill_fire ? $sformatf(" fill slot %0d block %0d", fill_data[129:128], fill_data[135:130]) : "",
               (sample_valid && sample_ready) ? $sformatf(" sample tag %0d index %0d", sample_data[84:73], sample_data[92:85]) : "");

    // Take the descriptor before a fill beat of the same cycle
    if (ray_fire) begin
      ray_transfers++;
      if (fill_fire && fill_buffer == ray_buffer)
        same_cycle_cases++;
      if (last_fill_cycle[ray_buffer] == cycle - 1)
        fill_then_ray_cases++;
      last_ray_cycle[ray_buffer] = cycle;
      accept_ray(ray_data, cycle);
    end
    if (fill_fire) begin
      fill_transfers++;
      if (last_ray_cycle[fill_buffer] == cycle - 1)
        ray_then_fill_cases++;
      if (last_ray_cycle[fill_buffer] == cycle - 1 && last_fill_cycle[fill_buffer] == cycle - 2)
        fill_ray_fill_cases++;
      last_fill_cycle[fill_buffer] = cycle;
      apply_fill(fill_data);
    end

    if (sample_valid && sample_ready) begin
      int tag = int'(sample_data[84:73]);
      sample_transfers++;
      if (first_sample_cycle < 0) begin
        first_sample_cycle = cycle;
        first_sample_time = $realtime;
      end
      last_sample_cycle = cycle;
      last_sample_time = $realtime;
      last_sample_cycle_of[tag] = cycle;
      if (check_sample(sample_data, expected) && sample_data[92:85] == 8'd0) begin
        first_sample_latency[tag] = int'(cycle - expected.accept_cycle);
        if (first_sample_latency[tag] > maximum_latency)
          maximum_latency = first_sample_latency[tag];
      end
      if (vectors_mode)
        compare_with_file(tag, expected);
    end

    monitor_fill_release(ray_fire, fill_fire);
  endfunction

  // Forget the fill queue and the descriptors that a core reset dropped
  function automatic void clear_fill_release();
    descriptor_records[0].delete();
    descriptor_records[1].delete();
    fill_releases.delete();
    fill_beat_cycles = '{-1, -1};
    fill_ready_before = 1'b0;
    sample_ready_run = 0;
  endfunction

  // Judge when a held fill beat leaves the full fill queue
  // fill_ready falls only while the queue head waits, so its rise marks the release of the older of the last two beats.
  function automatic void monitor_fill_release(bit ray_fire, bit fill_fire);
    int fill_buffer = int'(fill_data[128]);

    // Start again after a core reset, which can fall between two edges
    if (fill_reset_mark != core_reset_count) begin
      clear_fill_release();
      fill_reset_mark = core_reset_count;
    end

    // Record descriptors
    if (ray_fire) begin
      descriptor_record_t record;
      record.tag = int'(ray_data[11:0]);
      record.accept_cycle = cycle;
      record.last_cycle = -1;
      record.ready_run = 0;
      descriptor_records[int'(ray_data[143])].push_back(record);
    end

    // Note a rise of fill_ready after the queue was full, before a beat of this cycle enters it
    if (fill_ready && !fill_ready_before && fill_beat_cycles[0] >= 0) begin
      fill_release_t release_item;
      release_item.buffer = fill_beat_buffers[0];
      release_item.beat_cycle = fill_beat_cycles[0];
      release_item.rise_cycle = cycle;
      fill_releases.push_back(release_item);
    end
    fill_ready_before = fill_ready;

    // Keep the last two beats
    if (fill_fire) begin
      fill_beat_cycles[0] = fill_beat_cycles[1];
      fill_beat_buffers[0] = fill_beat_buffers[1];
      fill_beat_cycles[1] = cycle;
      fill_beat_buffers[1] = fill_buffer;
    end

    // Close a descriptor on its last sample
    sample_ready_run = sample_ready ? sample_ready_run + 1 : 0;
    if (sample_valid && sample_ready && sample_data[93]) begin
      int tag = int'(sample_data[84:73]);
      for (int b = 0; b < 2; b++)
        foreach (descriptor_records[b][i])
          if (descriptor_records[b][i].tag == tag && descriptor_records[b][i].last_cycle < 0) begin
            descriptor_records[b][i].last_cycle = cycle;
            descriptor_records[b][i].ready_run = sample_ready_run;
          end
    end

    // Drop descriptors that ended long ago
    for (int b = 0; b < 2; b++)
      while (descriptor_records[b].size() > 0 && descriptor_records[b][0].last_cycle >= 0
             && descriptor_records[b][0].last_cycle < cycle - 1000)
        void'(descriptor_records[b].pop_front());

    // Judge each rise once every older descriptor on its buffer has given its last sample
    for (int r = fill_releases.size() - 1; r >= 0; r--) begin
      fill_release_t item = fill_releases[r];
      longint last_cycle = -1;
      int ready_run = 0;
      bit open = 1'b0;
      foreach (descriptor_records[item.buffer][i]) begin
        descriptor_record_t record = descriptor_records[item.buffer][i];
        if (record.accept_cycle > item.beat_cycle)
          continue;
        if (record.last_cycle < 0)
          open = 1'b1;
        else if (record.last_cycle > last_cycle) begin
          last_cycle = record.last_cycle;
          ready_run = record.ready_run;
        end
      end
      if (open)
        continue;
      fill_releases.delete(r);
      if (trace)
        $display("[%0t] fill_ready rose in cycle %0d, last older sample in cycle %0d, sample_ready high for %0d cycles",
                 $time, item.rise_cycle, last_cycle, ready_run);
      if (item.rise_cycle > last_cycle - FILL_RELEASE_LEAD)
        report_error($sformatf("fill_ready rose in cycle %0d, later than %0d cycles before the last older sample on buffer %0d (cycle %0d)",
                               item.rise_cycle, FILL_RELEASE_LEAD, item.buffer, last_cycle));
      else if (ready_run >= FILL_RELEASE_READY_RUN) begin
        fill_release_exact++;
        if (item.rise_cycle != last_cycle - FILL_RELEASE_LEAD)
          report_error($sformatf("fill_ready rose in cycle %0d, expected %0d cycles before the last older sample on buffer %0d (cycle %0d)",
                                 item.rise_cycle, FILL_RELEASE_LEAD, item.buffer, last_cycle));
      end
    end
  endfunction

  function automatic void compare_with_file(int tag, expected_sample_t expected);
    logic [93:0] reference;
    if (file_samples[tag].size() == 0) begin
      report_error($sformatf("sample tag %0d index %0d is not in the vector file", tag, sample_data[92:85]));
      return;
    end
    reference = file_samples[tag].pop_front();
    if (sample_data !== reference)
      report_error($sformatf("tag %0d index %0d: design %h, vector file %h", tag, sample_data[92:85], sample_data, reference));
    if (expected.known && expected.data !== reference)
      report_error($sformatf("tag %0d index %0d: scoreboard %h and vector file %h disagree",
                             tag, sample_data[92:85], expected.data, reference));
  endfunction

  // Clear the model when the core reset asserts
  always @(negedge rst_n_pin) begin
    core_reset_start = $realtime;
    core_reset_count++;
    reset_core_model();
  end

  always @(posedge rst_n_pin)
    core_reset_end = $realtime;

  // Number the axi_clk edges, and note the edges of the last fall of rst_n and of the last responses
  // An edge in the time step of the fall counts as edge 1 after it, whichever of the two is seen first.
  longint axi_edge_number = 0;
  realtime axi_edge_number_time = -1.0;
  longint reset_fall_edge = 0;
  longint read_response_edge = 0;
  realtime read_response_time = -1.0;

  always @(posedge axi_clk) begin
    axi_edge_number++;
    axi_edge_number_time = $realtime;
  end

  always @(negedge rst_n_pin)
    reset_fall_edge = axi_edge_number - longint'(axi_edge_number_time == $realtime);

  always @(posedge axi_rvalid) begin
    read_response_edge = axi_edge_number;
    read_response_time = $realtime;
  end

  longint write_response_edge = 0;
  realtime write_response_time = -1.0;

  always @(posedge axi_bvalid) begin
    write_response_edge = axi_edge_number;
    write_response_time = $realtime;
  end

  // Monitor the register interface
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  // Restart the counts on a register interface reset, which in test mode can fall between two edges
  always @(negedge axi_rst_n_pin) begin
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  end

  // Count axi_clk edges from the release of a register interface reset
  // A release in the time step of a rising edge counts that edge, so an early transfer is never missed.
  int restart_edges = 1000;
  bit restart_test_mode = 1'b0;
  realtime axi_edge_time = -1.0;

  always @(posedge axi_rst_n_pin) begin
    restart_edges = $realtime == axi_edge_time ? 1 : 0;
    restart_test_mode = test_mode_pin;
  end

  // No access transfers before the restart ends, whether the core is ready or not
  function automatic void monitor_restart();
    int first_edge = restart_test_mode ? RESTART_EDGES_TEST : RESTART_EDGES;
    bit write_fire = (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready);
    bit read_fire = axi_arvalid && axi_arready;
    if (restart_edges < 1000)
      restart_edges++;
    if (write_fire && restart_edges < first_edge)
      report_error($sformatf("write transferred at edge %0d after a register interface reset, before edge %0d",
                             restart_edges, first_edge));
    if (read_fire && restart_edges < first_edge)
      report_error($sformatf("read transferred at edge %0d after a register interface reset, before edge %0d",
                             restart_edges, first_edge));
    if (trace && restart_edges < 20 && (write_fire || read_fire))
      $display("[%0t] access transferred at edge %0d after a register interface reset (%s)", $time, restart_edges,
               restart_test_mode ? "in test mode" : "in functional operation");
  endfunction

  always @(posedge axi_clk) begin
    axi_edge_time = $realtime;
    if (trace && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bvalid || axi_rvalid))
      $display("[%0t] axi: aw %b%b %h w %b%b %h %h b %b%b %0d ar %b%b %h r %b%b %h %0d", $time,
               axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb,
               axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr,
               axi_rvalid, axi_rready, axi_rdata, axi_rresp);
    if (judging) begin
      if (!axi_rst_n_pin) begin
        if (axi_reset_settled && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
          report_error("AXI ready or response valid high during a register interface reset");
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end else begin
        monitor_restart();
        if (axi_awvalid && axi_awready)
          aw_count++;
        if (axi_wvalid && axi_wready)
          w_count++;
        if (axi_arvalid && axi_arready)
          ar_count++;
        if (axi_bvalid && axi_bready) begin
          b_count++;
          if (b_count > aw_count || b_count > w_count)
            report_error("write response without a write");
          if (axi_bresp != RESPONSE_OKAY && axi_bresp != RESPONSE_SLVERR)
            report_error($sformatf("write response %0d", axi_bresp));
        end
        if (axi_rvalid && axi_rready) begin
          r_count++;
          if (r_count > ar_count)
            report_error("read data without a read");
          if (axi_rresp != RESPONSE_OKAY && axi_rresp != RESPONSE_SLVERR)
            report_error($sformatf("read response %0d", axi_rresp));
        end
      end
    end
  end

  // Ray descriptor driver
  task automatic drive_rays();
    ray_item_t item;
    forever begin
      @(negedge clk);
      if (ray_queue.size() == 0) begin
        ray_valid = 1'b0;
        continue;
      end
      if (ray_queue[0].gap > 0) begin
        ray_valid = 1'b0;
        ray_queue[0].gap--;
        continue;
      end
      item = ray_queue.pop_front();
      ray_valid = 1'b1;
      ray_data = item.data;
      do
        @(posedge clk);
      while (!ray_ready);
    end
  endtask

  // Fill driver
  task automatic drive_fills();
    fill_item_t item;
    forever begin
      @(negedge clk);
      if (fill_queue.size() == 0) begin
        fill_valid = 1'b0;
        continue;
      end
      if (fill_queue[0].gap > 0) begin
        fill_valid = 1'b0;
        fill_queue[0].gap--;
        continue;
      end
      item = fill_queue.pop_front();
      fill_valid = 1'b1;
      fill_data = item.data;
      do
        @(posedge clk);
      while (!fill_ready);
    end
  endtask

  task automatic drive_sample_ready();
    forever begin
      @(negedge clk);
      sample_ready = int'($urandom_range(99)) < sample_ready_percent;
    end
  endtask

  // Test program
  class bench_program;

    bit background = 1'b0;

    function automatic int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    // Finish the run with its verdict
    task automatic finish_run();
      if (outstanding != 0)
        report_error($sformatf("%0d samples never came out", outstanding));
      if (unknown_samples != 0 && test_name != "core_reset")
        report_error($sformatf("%0d samples read slots that were not filled", unknown_samples));
      $display("[%0t] %s: %0d descriptors, %0d fill beats, %0d samples, %0d samples from unfilled slots",
               $time, test_name, ray_transfers, fill_transfers, sample_transfers, unknown_samples);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
      $finish;

      // Stop the calling process, which would otherwise run on to the end of the time step
      forever
        #1000;
    endtask

    task automatic fail_now(string message);
      report_error(message);
      finish_run();
    endtask

    // Waits
    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_rays_sent(int limit = 5000);
      for (int t = 0; t < limit; t++) begin
        @(negedge clk);
        if (ray_queue.size() == 0 && !ray_valid)
          return;
      end
      report_error("descriptors not accepted in time");
    endtask

    task automatic wait_fills_sent(int limit = 5000);
      for (int t = 0; t < limit; t++) begin
        @(negedge clk);
        if (fill_queue.size() == 0 && !fill_valid)
          return;
      end
      report_error("fill beats not accepted in time");
    endtask

    task automatic wait_for_drain(int limit = 10000);
      for (int t = 0; t < limit; t++) begin
        @(negedge clk);
        if (ray_queue.size() == 0 && !ray_valid && fill_queue.size() == 0 && !fill_valid && outstanding == 0) begin
          wait_cycles(8);
          return;
        end
      end
      report_error($sformatf("%0d samples still outstanding", outstanding));
    endtask

    // Register interface master
    // An immediate access drives its request before the next rising edge, without delays
    task automatic axi_write(bit [7:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [1:0] response, output bit completed, input bit immediate = 1'b0);
      int reset_mark = axi_reset_count;
      int address_delay = immediate ? 0 : random_range(0, 2);
      int data_delay = immediate ? 0 : random_range(0, 2);
      int response_delay = random_range(0, 2);
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      int t = 0;
      completed = 1'b0;
      response = 2'b11;
      while (!(address_done && data_done)) begin
        if (!immediate || t > 0)
          @(negedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        axi_awvalid = !address_done && t >= address_delay;
        axi_awaddr = address;
        axi_wvalid = !data_done && t >= data_delay;
        axi_wdata = data;
        axi_wstrb = strobe;
        @(posedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        if (axi_awvalid && axi_awready)
          address_done = 1'b1;
        if (axi_wvalid && axi_wready)
          data_done = 1'b1;
        write_accept_time = $realtime;
        if (++t > 200) begin
          report_error($sformatf("AXI write to %h not accepted", address));
          return;
        end
      end
      t = 0;
      forever begin
        @(negedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = t >= response_delay;
        @(posedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        if (axi_bvalid && axi_bready) begin
          response = axi_bresp;
          completed = 1'b1;
          break;
        end
        if (++t > 200) begin
          report_error($sformatf("AXI write to %h got no response", address));
          return;
        end
      end
      @(negedge axi_clk);
      if (axi_reset_count == reset_mark)
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(bit [7:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit completed, input bit immediate = 1'b0);
      int reset_mark = axi_reset_count;
      int response_delay = random_range(0, 2);
      int t = 0;
      completed = 1'b0;
      response = 2'b11;
      data = '0;
      forever begin
        if (!immediate || t > 0)
          @(negedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        axi_arvalid = 1'b1;
        axi_araddr = address;
        @(posedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        if (axi_arready)
          break;
        if (++t > 200) begin
          report_error($sformatf("AXI read of %h not accepted", address));
          return;
        end
      end
      t = 0;
      forever begin
        @(negedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        axi_arvalid = 1'b0;
        axi_rready = t >= response_delay;
        @(posedge axi_clk);
        if (axi_reset_count != reset_mark)
          return;
        if (axi_rvalid && axi_rready) begin
          data = axi_rdata;
          response = axi_rresp;
          completed = 1'b1;
          break;
        end
        if (++t > 200) begin
          report_error($sformatf("AXI read of %h got no data", address));
          return;
        end
      end
      @(negedge axi_clk);
      if (axi_reset_count == reset_mark)
        axi_rready = 1'b0;
    endtask

    // Register access with the expected OKAY
    task automatic write_register(bit [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit completed;
      axi_write(address, data, strobe, response, completed);
      if (!completed || response != RESPONSE_OKAY)
        report_error($sformatf("write to %h: completed %0d response %0d", address, completed, response));
      else
        register_write(address, data, strobe);
    endtask

    task automatic read_register(bit [7:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed || response != RESPONSE_OKAY)
        report_error($sformatf("read of %h: completed %0d response %0d", address, completed, response));
    endtask

    // Compare a register with the model, and STATUS bits 1:0 only when given
    task automatic expect_register(bit [7:0] address, int buffers = -1);
      logic [31:0] data;
      logic [31:0] expected = register_read(address);
      logic [31:0] mask = 32'hFFFF_FFFF;
      if (address == STATUS) begin
        if (buffers < 0)
          mask[1:0] = 2'b00;
        else
          expected[1:0] = 2'(buffers);
      end
      read_register(address, data);
      if ((data & mask) !== (expected & mask))
        report_error($sformatf("register %h reads %h, expected %h", address, data, expected & mask));
    endtask

    task automatic expect_every_register();
      for (int a = 0; a < 8'h40; a += 4)
        expect_register(8'(a));
    endtask

    // Wait until the core answers register reads
    task automatic wait_core_ready();
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      for (int t = 0; t < 40; t++) begin
        axi_read(STATUS, data, response, completed);
        if (!completed)
          report_error("STATUS read did not complete");
        else if (response == RESPONSE_OKAY) begin
          if (context_count == 0) begin
            context_count = int'(data[11:8]);
            $display("[%0t] %s: %0d ray contexts", $time, test_name, context_count);
            if (context_count < 4 || context_count > 12)
              report_error($sformatf("STATUS gives %0d ray contexts", context_count));
          end
          return;
        end
      end
      fail_now("the core does not leave reset");
    endtask

    // Reset both domains and wait for the core
    task automatic start_block();
      reset_core_model();
      check_model();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;

      // Judge the ports only once both resets have met a clock edge
      wait_cycles(2);
      repeat (2)
        @(negedge axi_clk);
      judging = 1'b1;
      wait_cycles(4);
      @(negedge axi_clk);
      axi_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_core_ready();
      $display("[%0t] %s: out of reset", $time, test_name);
    endtask

    // Stimulus
    task automatic configure_slot(int slot, int origin_x, int origin_y, int origin_z,
                                  int last_x, int last_y, int last_z, bit [2:0] clamp);
      write_register(VOLUME_SIZE_XY, {4'h0, 12'(last_y), 4'h0, 12'(last_x)});
      write_register(VOLUME_SIZE_Z, {20'h0, 12'(last_z)});
      write_register(ORIGIN_XY, {4'h0, 12'(origin_y), 4'h0, 12'(origin_x)});
      write_register(ORIGIN_Z, {13'h0, clamp, 4'h0, 12'(origin_z)});
      write_register(SLOT_COMMIT, 32'(slot));
    endtask

    // Gap before a fill beat: 0 back to back, 1 random, 2 three in four, 3 three in sixteen
    function automatic int fill_gap(int mode, int beat);
      case (mode)
        0: return 0;
        1: return ($urandom_range(3) == 0) ? random_range(1, 4) : 0;
        2: return (beat % 3 == 0 && beat > 0) ? 1 : 0;
        default: return (beat % 3 == 0 && beat > 0) ? 13 : 0;
      endcase
    endfunction

    function automatic logic [135:0] make_beat(int slot, int block_x, int block_y, int block_z, logic [127:0] contents);
      return {2'(block_z), 2'(block_y), 2'(block_x), 2'(slot), contents};
    endfunction

    function automatic logic [127:0] random_voxels();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    int fill_beat_number = 0;

    task automatic queue_brick(int slot, int gap_mode = 0);
      for (int z = 0; z < 4; z++)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 4; x++) begin
            fill_item_t item;
            item.data = make_beat(slot, x, y, z, random_voxels());
            item.gap = fill_gap(gap_mode, fill_beat_number++);
            fill_queue.push_back(item);
          end
    endtask

    // Configure a buffer's fine and coarse slots and fill both
    task automatic setup_buffer(int buffer, int origin_x, int origin_y, int origin_z, int last = 1023,
                                bit [2:0] clamp = 3'b000, int gap_mode = 0);
      configure_slot(buffer, origin_x, origin_y, origin_z, last, last, last, clamp);
      configure_slot(2 + buffer, origin_x / 2, origin_y / 2, origin_z / 2, last, last, last, clamp);
      queue_brick(buffer, gap_mode);
      queue_brick(2 + buffer, gap_mode);
    endtask

    function automatic int take_tag();
      int tag;
      // Step by an odd stride so that every tag bit toggles
      do begin
        tag = next_tag;
        next_tag = (next_tag + 1237) % 4096;
      end while (pending[tag].size() != 0);
      return tag;
    endfunction

    function automatic logic [143:0] make_ray(int buffer, int position_x, int position_y, int position_z,
                                              int step_x, int step_y, int step_z, int lod, int lod_step,
                                              int count);
      logic [143:0] ray;
      ray[11:0] = 12'(take_tag());
      ray[31:12] = 20'(saturate(position_x, POSITION_MAX));
      ray[51:32] = 20'(saturate(position_y, POSITION_MAX));
      ray[71:52] = 20'(saturate(position_z, POSITION_MAX));
      ray[87:72] = 16'(step_x);
      ray[103:88] = 16'(step_y);
      ray[119:104] = 16'(step_z);
      ray[127:120] = 8'(lod);
      ray[135:128] = 8'(lod_step);
      ray[142:136] = 7'(count);
      ray[143] = 1'(buffer);
      return ray;
    endfunction

    // Random segment in and around the buffer's fine brick, with lod mode 0 fractional, 1 integral and 2 any
    function automatic logic [143:0] random_ray(int buffer, int maximum_count, int lod_mode);
      int position [3];
      int step [3];
      int lod;
      int lod_step;
      for (int axis = 0; axis < 3; axis++) begin
        position[axis] = origin_of(buffer, axis) * 256 + random_range(-160, 7 * 256 + 96);
        step[axis] = random_range(-72, 72);
      end
      case (lod_mode)
        0: begin
          lod = random_range(64, 191);
          lod_step = random_range(-1, 1);
        end
        1: begin
          lod = 0;
          lod_step = 0;
        end
        default: begin
          lod = random_range(0, 255);
          lod_step = random_range(-12, 12);
        end
      endcase
      return make_ray(buffer, position[0], position[1], position[2], step[0], step[1], step[2],
                      lod, lod_step, random_range(0, maximum_count - 1));
    endfunction

    // Random segment that outlasts the output queue while the sample port is stalled
    function automatic logic [143:0] long_random_ray(int buffer);
      logic [143:0] ray = random_ray(buffer, 64, 2);
      ray[142:136] = 7'(random_range(24, 127));
      return ray;
    endfunction

    task automatic queue_ray(logic [143:0] data, int gap = 0);
      ray_item_t item;
      item.data = data;
      item.gap = gap;
      ray_queue.push_back(item);
    endtask

    task automatic progress(string phase);
      $display("[%0t] %s: %s", $time, test_name, phase);
    endtask

    task automatic clear_sample_counters();
      sample_transfers = 0;
      first_sample_cycle = -1;
      last_sample_cycle = -1;
    endtask

    // Full load: peak sample rate on buffer 0 while buffer 1 is refilled
    task automatic test_workload();
      int samples;
      int rate;
      watchdog_cycles = 40000;
      start_block();
      sample_ready_percent = 100;
      progress("fill buffer 0");
      setup_buffer(0, 300, 520, 740);
      configure_slot(1, 404, 88, 1000, 1023, 1023, 1023, 3'b000);
      configure_slot(3, 202, 44, 500, 1023, 1023, 1023, 3'b000);
      wait_fills_sent();

      progress("rays on buffer 0, fills on buffer 1");
      clear_sample_counters();
      background = 1'b1;
      fork
        begin
          int slot = 1;
          while (background) begin
            queue_brick(slot, 2);
            slot = 4 - slot;
            while (fill_queue.size() > 8)
              @(negedge clk);
          end
        end
      join_none
      samples = 0;
      while (samples < 3000) begin
        logic [143:0] ray = random_ray(0, 64, 0);
        samples += int'(ray[142:136]) + 1;
        queue_ray(ray);
        while (ray_queue.size() > 4)
          @(negedge clk);
      end
      wait_rays_sent();
      wait_for_drain_rays();
      background = 1'b0;
      rate = (sample_transfers - 1) * 1000 / int'(last_sample_cycle - first_sample_cycle);
      $display("FIGURE samples_per_kcycle %0d", rate);
      if (rate < 500)
        report_error($sformatf("%0d samples per 1000 cycles at full load, below one every two cycles", rate));
      $display("FIGURE window_start_ns %0d", longint'(first_sample_time));
      $display("FIGURE window_end_ns %0d", longint'(last_sample_time));
      progress($sformatf("%0d samples in %0d cycles from the first to the last", sample_transfers,
                         last_sample_cycle - first_sample_cycle));

      progress("check buffer 1");
      wait_fills_sent();
      for (int i = 0; i < 6; i++)
        queue_ray(random_ray(1, 32, 2));
      wait_for_drain();
      $display("FIGURE cycles %0d", cycle);
    endtask

    task automatic wait_for_drain_rays(int limit = 20000);
      for (int t = 0; t < limit; t++) begin
        @(negedge clk);
        if (ray_queue.size() == 0 && !ray_valid && outstanding == 0)
          return;
      end
      report_error($sformatf("%0d samples still outstanding", outstanding));
    endtask

    // Quarter of the peak rates, half the samples at lod 0
    task automatic test_partial();
      watchdog_cycles = 20000;
      start_block();
      sample_ready_percent = 100;
      progress("fill buffer 0");
      setup_buffer(0, 64, 1200, 3000);
      configure_slot(1, 640, 20, 16, 4095, 4095, 4095, 3'b000);
      configure_slot(3, 320, 10, 8, 4095, 4095, 4095, 3'b000);
      wait_fills_sent();

      progress("rays and fills at a quarter of full load");
      clear_sample_counters();
      for (int i = 0; i < 12; i++)
        queue_brick(1 + 2 * (i % 2), 3);
      for (int i = 0; i < 16; i++)
        queue_ray(make_ray(0, 66 * 256 + random_range(0, 1024), 1202 * 256 + random_range(0, 1024),
                           3002 * 256 + random_range(0, 1024), random_range(-24, 24), random_range(-24, 24),
                           random_range(-24, 24), (i % 2 != 0) ? random_range(16, 200) : 0, 0, 31),
                  (i == 0) ? 0 : 255);
      wait_rays_sent(20000);
      wait_for_drain(20000);
      $display("FIGURE window_start_ns %0d", longint'(first_sample_time));
      $display("FIGURE window_end_ns %0d", longint'(last_sample_time));
      progress($sformatf("%0d samples in %0d cycles", sample_transfers, last_sample_cycle - first_sample_cycle));
    endtask

    // Clock running, configuration set, no traffic
    task automatic test_idle();
      realtime start_time;
      start_block();
      sample_ready_percent = 100;
      progress("configure every slot");
      for (int slot = 0; slot < 4; slot++)
        configure_slot(slot, 100 * slot, 7, 14, 511, 511, 511, 3'(slot));
      wait_cycles(20);
      progress("idle");
      start_time = $realtime;
      $display("FIGURE window_start_ns %0d", longint'(start_time));
      wait_cycles(3000);
      $display("FIGURE window_end_ns %0d", longint'($realtime));
      if (sample_transfers != 0)
        report_error($sformatf("%0d samples while idle", sample_transfers));
    endtask

    // Backpressure and stalls on the sample port
    task automatic test_backpressure();
      logic [31:0] status;
      start_block();
      progress("fill both buffers");
      sample_ready_percent = 100;
      setup_buffer(0, 10, 20, 30, 255, 3'b000, 1);
      setup_buffer(1, 140, 150, 160, 255, 3'b000, 1);
      wait_fills_sent();

      progress("random sample_ready");
      sample_ready_percent = 50;
      for (int i = 0; i < 24; i++)
        queue_ray(random_ray(i % 2, 24, 2), random_range(0, 3));
      wait_for_drain();

      progress("long stall with a full queue");
      sample_ready_percent = 0;
      for (int i = 0; i < context_count + 4; i++)
        queue_ray(long_random_ray(i % 2));
      wait_cycles(300);
      if (!sample_valid)
        report_error("no sample waiting after a long stall");
      if (ray_queue.size() == 0 && ray_valid == 1'b0)
        report_error("every descriptor accepted during a long stall");
      read_register(STATUS, status);
      if (status[1:0] != 2'b11)
        report_error($sformatf("STATUS buffers %b during a stall on both buffers", status[1:0]));
      for (int phase = 0; phase < 8; phase++) begin
        sample_ready_percent = (phase % 2 != 0) ? 0 : 10 + 10 * phase;
        wait_cycles(random_range(20, 120));
      end
      sample_ready_percent = 100;
      wait_for_drain();

      progress("bursts of stalls with fills on the idle buffer");
      for (int i = 0; i < 12; i++)
        queue_ray(random_ray(0, 64, 2), random_range(0, 20));
      queue_brick(1, 1);
      for (int phase = 0; phase < 10; phase++) begin
        sample_ready_percent = (phase % 2 != 0) ? 0 : 100;
        wait_cycles(random_range(10, 80));
      end
      sample_ready_percent = 90;
      wait_for_drain();
      for (int i = 0; i < 6; i++)
        queue_ray(random_ray(1, 32, 2));
      wait_for_drain();
    endtask

    // Descriptor sampling inside one miniblock of a buffer's fine brick
    function automatic logic [143:0] ray_in_block(int buffer, int block_x, int block_y, int block_z);
      int position [3];
      int block [3] = '{block_x, block_y, block_z};
      for (int axis = 0; axis < 3; axis++)
        position[axis] = (origin_of(buffer, axis) + 2 * block[axis]) * 256 + random_range(64, 448);
      return make_ray(buffer, position[0], position[1], position[2], random_range(-8, 8), random_range(-8, 8),
                      random_range(-8, 8), random_range(0, 255), random_range(-4, 4), random_range(0, 3));
    endfunction

    // Queue beats and descriptors on buffer 0 by cycle (F a beat, R a descriptor, B both), all on one miniblock
    task automatic queue_pattern(string pattern);
      int last_fill = -1;
      int last_ray = -1;
      int block_x = random_range(0, 3);
      int block_y = random_range(0, 3);
      int block_z = random_range(0, 3);
      for (int t = 0; t < pattern.len(); t++) begin
        if (pattern[t] == "F" || pattern[t] == "B") begin
          fill_item_t beat;
          beat.data = make_beat(0, block_x, block_y, block_z, random_voxels());
          beat.gap = t - last_fill - 1;
          fill_queue.push_back(beat);
          last_fill = t;
        end
        if (pattern[t] == "R" || pattern[t] == "B") begin
          queue_ray(ray_in_block(0, block_x, block_y, block_z), t - last_ray - 1);
          last_ray = t;
        end
      end
    endtask

    // Fill then descriptor, descriptor then fill, both in one cycle, and mixes
    string patterns [8] = '{"FRF", "RF", "B", "FR", "FRFRF", "BFRRF", "RFFR", "BBRF"};

    // Long segment in context 0, a beat behind it, segments waiting for the beat, and one on the other buffer last
    // Every context then holds a segment, and the last one must pass the waiting ones.
    task automatic pass_waiting_segments(int buffer);
      fill_item_t beat;
      logic [143:0] long_ray;
      logic [143:0] passing_ray;
      int long_tag;
      int passing_tag;
      long_ray = make_ray(buffer, origin_of(buffer, 0) * 256 + random_range(0, 1791),
                          origin_of(buffer, 1) * 256 + random_range(0, 1791),
                          origin_of(buffer, 2) * 256 + random_range(0, 1791), random_range(-12, 12),
                          random_range(-12, 12), random_range(-12, 12), random_range(1, 255), random_range(-2, 2), 127);
      long_tag = int'(long_ray[11:0]);
      last_sample_cycle_of[long_tag] = -1;
      queue_ray(long_ray);
      wait_rays_sent();
      beat.data = make_beat(buffer, random_range(0, 3), random_range(0, 3), random_range(0, 3), random_voxels());
      beat.gap = 0;
      fill_queue.push_back(beat);
      wait_fills_sent();
      for (int i = 0; i < context_count - 2; i++)
        queue_ray(random_ray(buffer, 16, 2));
      passing_ray = random_ray(1 - buffer, 8, 2);
      passing_tag = int'(passing_ray[11:0]);
      last_sample_cycle_of[passing_tag] = -1;
      queue_ray(passing_ray);
      wait_for_drain();
      if (last_sample_cycle_of[passing_tag] < 0 || last_sample_cycle_of[passing_tag] > last_sample_cycle_of[long_tag])
        report_error($sformatf("segment on buffer %0d ended in cycle %0d, after the long segment it should pass (cycle %0d)",
                               1 - buffer, last_sample_cycle_of[passing_tag], last_sample_cycle_of[long_tag]));
    endtask

    // Full context table on buffer 1, and the input stage holding the only descriptor for buffer 0 older than a brick
    task automatic hold_fill_behind_input_stage(bit skid);
      int waiting_tag = -1;
      sample_ready_percent = 0;
      for (int i = 0; i < context_count + 2; i++) begin
        logic [143:0] ray;
        if (i == context_count + int'(skid)) begin
          ray = random_ray(0, 32, 2);
          waiting_tag = int'(ray[11:0]);
        end else
          ray = long_random_ray(1);
        queue_ray(ray);
      end
      wait_cycles(40);
      if (pending[waiting_tag].size() == 0)
        report_error("descriptor for buffer 0 not accepted behind a full context table");
      queue_brick(0, 0);
      wait_cycles(60);
      sample_ready_percent = 100;
      wait_for_drain(20000);
    endtask

    // Count the cycles from the first to the last of 128 fill beats
    task automatic measure_fill_rate(int buffer);
      int start = fill_transfers;
      longint first_cycle;
      longint limit = cycle + 1000;
      queue_brick(buffer, 0);
      queue_brick(2 + buffer, 0);
      while (fill_transfers == start && cycle < limit)
        @(negedge clk);
      first_cycle = cycle;
      while (fill_transfers < start + 128 && cycle < limit)
        @(negedge clk);
      progress($sformatf("128 fill beats for buffer %0d in %0d cycles", buffer, cycle - first_cycle + 1));
      if (cycle - first_cycle > 127)
        report_error($sformatf("128 fill beats for buffer %0d took %0d cycles while the other buffer sampled",
                               buffer, cycle - first_cycle + 1));
    endtask

    // Fills and descriptors on one buffer
    task automatic test_ordering();
      int base [3];
      start_block();

      // Origins 0x555 and 0xAAA set every position bit in one buffer or the other
      progress("fill both buffers");
      sample_ready_percent = 100;
      setup_buffer(0, 1365, 2730, 1365, 4095);
      setup_buffer(1, 2730, 1365, 2730, 4095);
      wait_fills_sent();
      for (int axis = 0; axis < 3; axis++)
        base[axis] = origin_of(0, axis) * 256;

      progress("descriptors between the beats of a brick");
      queue_brick(0, 1);
      for (int i = 0; i < 10; i++)
        queue_ray(random_ray(0, 4, 2), random_range(0, 8));
      wait_for_drain();

      progress("fill then descriptor, descriptor then fill, same cycle, fill descriptor fill");
      foreach (patterns[p]) begin
        queue_pattern(patterns[p]);
        wait_for_drain();
      end

      progress("last beat of a brick and a descriptor reading it");
      for (int delay = 0; delay < 3; delay++) begin
        queue_brick(0, 0);
        fill_queue[$].gap = 0;
        queue_ray(make_ray(0, base[0] + 6 * 256 + 128, base[1] + 6 * 256 + 128, base[2] + 6 * 256 + 128,
                           0, 0, 0, 100, 0, 1), 63 + delay);
        wait_for_drain();
      end

      progress("full context table, fill waiting behind it");
      sample_ready_percent = 0;
      for (int i = 0; i < context_count + 3; i++)
        queue_ray(long_random_ray(0));
      wait_cycles(60);
      if (ray_queue.size() == 0 && !ray_valid)
        report_error("every descriptor accepted with the sample port stalled");
      expect_register(STATUS, 1);
      queue_brick(0, 0);
      queue_ray(ray_in_block(0, 0, 0, 0));
      queue_ray(ray_in_block(0, 1, 0, 0));
      queue_ray(ray_in_block(0, 2, 0, 0));
      wait_cycles(60);
      sample_ready_percent = 100;
      wait_for_drain(20000);

      progress("beat for the other buffer behind a waiting beat");
      sample_ready_percent = 0;
      queue_ray(long_random_ray(0));
      wait_rays_sent();
      begin
        fill_item_t beat;
        beat.data = make_beat(0, 1, 2, 3, random_voxels());
        beat.gap = 0;
        fill_queue.push_back(beat);
      end
      queue_brick(1, 0);
      wait_cycles(10);
      queue_ray(random_ray(1, 8, 2));
      wait_cycles(40);
      sample_ready_percent = 100;
      wait_for_drain(20000);
      queue_ray(random_ray(1, 8, 2));
      queue_ray(random_ray(0, 8, 2));
      wait_for_drain();

      progress("segments waiting for a fill in every context but one, and a segment on the other buffer");
      pass_waiting_segments(0);
      pass_waiting_segments(1);

      progress("descriptor in the skid entry, then in the head entry, is the only one older than a brick");
      hold_fill_behind_input_stage(1'b1);
      hold_fill_behind_input_stage(1'b0);

      progress("fills at one per cycle for a buffer while the other one samples");
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int i = 0; i < 8; i++) begin
          logic [143:0] ray = random_ray(1 - buffer, 64, 2);
          ray[142:136] = 7'(random_range(30, 50));
          queue_ray(ray);
        end
        wait_cycles(30);
        measure_fill_rate(buffer);
        wait_for_drain();
      end

      progress($sformatf("cases: %0d same cycle, %0d fill then descriptor, %0d descriptor then fill, %0d fill descriptor fill",
                         same_cycle_cases, fill_then_ray_cases, ray_then_fill_cases, fill_ray_fill_cases));
      if (same_cycle_cases == 0 || fill_then_ray_cases == 0 || ray_then_fill_cases == 0 || fill_ray_fill_cases == 0)
        report_error("an ordering case did not occur at the ports");
      progress($sformatf("%0d releases of a full fill queue timed against the last older sample", fill_release_exact));
      if (fill_release_exact == 0)
        report_error("no release of a full fill queue was timed");
    endtask

    // Configuration registers and slot activation
    task automatic test_config();
      logic [31:0] status;
      start_block();
      progress("reset values");
      expect_every_register();

      // Write the complement so that every byte left out by the strobe would show a change
      progress("staging registers with every byte strobe pattern");
      for (int a = 0; a < 16; a += 4) begin
        write_register(8'(a), $urandom);
        expect_register(8'(a));
        for (int strobe = 0; strobe < 16; strobe++) begin
          write_register(8'(a), ~register_read(8'(a)), 4'(strobe));
          expect_register(8'(a));
        end
      end
      write_register(8'h18, 32'hFFFF_FFFF);
      write_register(8'h40, 32'h1234_5678);
      write_register(8'hFC, 32'hFFFF_FFFF);
      expect_register(8'h18);
      expect_register(8'h1C);
      expect_register(8'h40);
      expect_register(8'hFC);

      progress("commit only with the strobe of byte 0");
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_register(SLOT_COMMIT, 32'((strobe >> 1) % 4), 4'(strobe));
        expect_register(SLOT_COMMIT);
      end

      progress("commit and fill every slot");
      sample_ready_percent = 100;
      configure_slot(0, 500, 600, 700, 2047, 2047, 2047, 3'b001);
      configure_slot(1, 33, 66, 99, 1023, 511, 255, 3'b010);
      configure_slot(2, 250, 300, 350, 2047, 2047, 2047, 3'b100);
      configure_slot(3, 16, 33, 49, 1023, 511, 255, 3'b111);
      expect_register(SLOT_COMMIT);
      for (int slot = 0; slot < 4; slot++)
        queue_brick(slot, 1);
      wait_fills_sent();
      wait_cycles(10);
      expect_every_register();
      expect_register(STATUS, 0);
      for (int i = 0; i < 8; i++)
        queue_ray(random_ray(i % 2, 16, 2));
      wait_for_drain();

      progress("staging writes and a commit under a live descriptor");
      sample_ready_percent = 0;
      queue_ray(make_ray(0, 501 * 256, 601 * 256, 701 * 256, 37, 29, 11, 90, 1, 127));
      wait_rays_sent();
      wait_cycles(5);
      expect_register(STATUS, 1);
      write_register(VOLUME_SIZE_XY, 32'h0123_0456);
      write_register(ORIGIN_XY, {4'h0, 12'd602, 4'h0, 12'd503});
      write_register(ORIGIN_Z, 32'h0007_0000 | 32'd702);
      write_register(VOLUME_SIZE_XY, {4'h0, 12'd2047, 4'h0, 12'd2047});
      write_register(SLOT_COMMIT, 32'd0);
      expect_register(SLOT_COMMIT);
      expect_register(SLOT_ORIGIN);
      queue_brick(0, 0);
      wait_cycles(20);
      queue_ray(make_ray(0, 503 * 256, 602 * 256, 702 * 256, 37, 29, 11, 90, 1, 20));
      sample_ready_percent = 30;
      wait_for_drain(20000);
      sample_ready_percent = 100;
      expect_every_register();
      queue_ray(make_ray(0, 503 * 256 + 77, 602 * 256 + 99, 702 * 256 + 5, 37, 29, 11, 90, 1, 40));
      wait_for_drain();

      progress("origin half written when the last beat of a brick arrives");
      queue_brick(2, 3);
      configure_slot(2, 251, 301, 351, 2047, 2047, 2047, 3'b000);
      write_register(ORIGIN_XY, {4'h0, 12'd290, 4'h0, 12'd240});
      if (fill_queue.size() == 0)
        report_error("brick finished before the origin was half written");
      wait_fills_sent();
      for (int i = 0; i < 4; i++)
        queue_ray(random_ray(0, 16, 2));
      wait_for_drain();
      expect_every_register();
      queue_brick(2, 1);
      wait_fills_sent();
      expect_every_register();
      for (int i = 0; i < 4; i++)
        queue_ray(random_ray(0, 16, 2));
      wait_for_drain();
      write_register(ORIGIN_Z, 32'd340);
      write_register(SLOT_COMMIT, 32'd2);
      queue_brick(2, 0);
      wait_fills_sent();
      expect_every_register();
      for (int i = 0; i < 4; i++)
        queue_ray(make_ray(0, 500 * 256 + random_range(0, 1800), 600 * 256 + random_range(0, 1800),
                           700 * 256 + random_range(0, 1800), 20, 20, 20, random_range(1, 255), 0, 15));
      wait_for_drain();

      progress("second commit replaces the first");
      configure_slot(3, 20, 30, 40, 1023, 511, 255, 3'b001);
      configure_slot(3, 24, 28, 44, 1023, 511, 255, 3'b110);
      expect_register(SLOT_COMMIT);
      write_register(ORIGIN_XY, 32'h0);
      queue_brick(3, 1);
      wait_fills_sent();
      wait_cycles(10);
      expect_every_register();
      for (int i = 0; i < 6; i++)
        queue_ray(random_ray(1, 16, 2));
      wait_for_drain();

      progress("STATUS while a descriptor is live on buffer 1");
      sample_ready_percent = 0;
      queue_ray(random_ray(1, 128, 2));
      wait_rays_sent();
      wait_cycles(5);
      expect_register(STATUS, 2);
      sample_ready_percent = 100;
      wait_for_drain();
      read_register(STATUS, status);
      if (status[1:0] != 2'b00)
        report_error($sformatf("STATUS buffers %b with no live descriptor", status[1:0]));

      // Alternate the buffers, so that the newest context is the last one on its buffer at each read
      progress("STATUS as the ray contexts fill one by one with the sample port stalled");
      sample_ready_percent = 0;
      for (int k = 0; k < context_count; k++) begin
        queue_ray(long_random_ray(k % 2));
        wait_rays_sent();
        wait_cycles(4);
        expect_register(STATUS, (k == 0) ? 1 : 3);
      end
      sample_ready_percent = 100;
      wait_for_drain(20000);
      expect_register(STATUS, 0);

      // A write that reached a register through a wrong address bit would change a staging register or commit a slot
      progress("a write to every address outside the staging registers and SLOT_COMMIT, then every address read");
      for (int a = 8'h14; a < 256; a += 4)
        write_register(8'(a), 32'hFFFF_FFFF ^ {4{8'(a)}});
      for (int a = 0; a < 256; a += 4)
        expect_register(8'(a));
    endtask

    // Volume faces, edge replication and saturation
    task automatic test_edges();
      start_block();
      sample_ready_percent = 100;

      progress("volume of 128 voxels");
      setup_buffer(0, 126, 126, 126, 127);
      wait_fills_sent();
      queue_ray(make_ray(0, 127 * 256 + 128, 127 * 256 + 128, 127 * 256 + 128, 0, 0, 0, 0, 0, 0));
      queue_ray(make_ray(0, 127 * 256 + 128, 126 * 256 + 64, 126 * 256 + 200, 0, 0, 0, 77, 0, 0));
      queue_ray(make_ray(0, 120 * 256, 126 * 256 + 10, 126 * 256 + 20, 96, 0, 0, 128, 0, 40));
      queue_ray(make_ray(0, 126 * 256 + 30, 120 * 256, 126 * 256 + 40, 0, 96, 0, 128, 0, 40));
      queue_ray(make_ray(0, 126 * 256 + 50, 126 * 256 + 60, 120 * 256, 0, 0, 96, 128, 0, 40));
      queue_ray(make_ray(0, 100 * 256, 110 * 256, 90 * 256, 300, 300, 300, 200, -3, 60));
      wait_for_drain();

      for (int flags = 1; flags < 8; flags = (flags == 4) ? 7 : flags << 1) begin
        progress($sformatf("face clamp flags %b", 3'(flags)));
        setup_buffer(1, 1000, 1100, 1200, 4095, 3'(flags));
        wait_fills_sent();
        for (int i = 0; i < 3; i++)
          queue_ray(make_ray(1, 1006 * 256 + random_range(0, 255), 1106 * 256 + random_range(0, 255),
                             1206 * 256 + random_range(0, 255), random_range(-30, 30), random_range(-30, 30),
                             random_range(-30, 30), random_range(0, 255), 0, 7));
        queue_ray(make_ray(1, 1006 * 256 + 128, 1106 * 256 + 128, 1206 * 256 + 128, 0, 0, 0, 0, 0, 0));
        queue_ray(make_ray(1, 1000 * 256 + 256, 1100 * 256 + 256, 1200 * 256 + 256, 64, 64, 64, 128, 0, 40));
        wait_for_drain();
      end

      progress("positions below the origin and saturation at both ends");
      setup_buffer(0, 0, 0, 0, 4095);
      setup_buffer(1, 4088, 4088, 4088, 4095);
      wait_fills_sent();
      queue_ray(make_ray(0, 128, 300, 3 * 256, -80, -100, -300, 10, -3, 30));
      queue_ray(make_ray(0, 5 * 256, 5 * 256, 5 * 256, -32768, 1, -32768, 250, 3, 4));
      queue_ray(make_ray(1, POSITION_MAX - 200, POSITION_MAX - 300, POSITION_MAX - 1000, 80, 100, 30, 3, -1, 40));
      queue_ray(make_ray(1, 4089 * 256, 4090 * 256, 4091 * 256, 32767, 32767, -1, 240, 7, 5));
      queue_ray(make_ray(1, 4000 * 256, 4080 * 256, 4087 * 256, 512, 200, 100, 128, 127, 20));
      queue_ray(make_ray(0, 2 * 256, 2 * 256, 2 * 256, 10, 10, 10, 4, -128, 3));
      wait_for_drain();

      progress("lerp at the sign boundary");
      configure_slot(0, 40, 40, 40, 4095, 4095, 4095, 3'b000);
      configure_slot(2, 20, 20, 20, 4095, 4095, 4095, 3'b000);
      for (int z = 0; z < 4; z++)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 4; x++) begin
            fill_item_t item;
            item.data = make_beat(0, x, y, z, {4{16'h8000, 16'h7FFF}});
            item.gap = 0;
            fill_queue.push_back(item);
          end
      for (int z = 0; z < 4; z++)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 4; x++) begin
            fill_item_t item;
            item.data = make_beat(2, x, y, z, {8{16'h8000}});
            item.gap = 0;
            fill_queue.push_back(item);
          end
      wait_fills_sent();
      queue_ray(make_ray(0, 40 * 256 + 128, 41 * 256, 42 * 256, 256, 0, 0, 0, 0, 5));
      queue_ray(make_ray(0, 40 * 256, 41 * 256, 42 * 256, 0, 0, 0, 128, 0, 0));
      queue_ray(make_ray(0, 41 * 256 + 128, 43 * 256 + 128, 44 * 256 + 128, 0, 0, 0, 128, 0, 0));
      wait_for_drain();
    endtask

    // Core reset alone, in mid-traffic and shorter than an axi_clk period
    task automatic core_reset_pulse(realtime length);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    endtask

    // Judge a register write that a core reset met, once the core has left reset
    task automatic judge_write_across_reset(bit [7:0] address, logic [31:0] value, logic [1:0] response,
                                            bit completed);
      logic [31:0] data;
      bit accepted_before = write_accept_time < core_reset_start;
      bit accepted_after = write_accept_time > core_reset_end;
      if (!completed) begin
        report_error($sformatf("write to %h across a core reset did not complete", address));
        return;
      end
      if (response == RESPONSE_OKAY && !accepted_before && !accepted_after)
        report_error($sformatf("write to %h accepted during a core reset answered OKAY", address));

      // Allow OKAY after the fall of rst_n only up to edge 3
      if (response == RESPONSE_OKAY && accepted_before && write_response_time >= core_reset_start &&
          write_response_edge - reset_fall_edge > 3)
        report_error($sformatf("write to %h answered OKAY at edge %0d after the fall of rst_n", address,
                               write_response_edge - reset_fall_edge));
      read_register(address, data);
      if (data === value && response == RESPONSE_OKAY && accepted_after)
        register_write(address, value, 4'hF);
      else if (data !== 32'h0)
        report_error($sformatf("write to %h (response %0d, accepted %0.1f ns, reset %0.1f to %0.1f ns) left %h",
                               address, response, write_accept_time, core_reset_start, core_reset_end, data));
    endtask

    // Sweep the fall of a core reset across a register read, from its address transfer to its response
    // Steps of 2 ns over 60 ns put several falls between the core's acknowledge and the response, which the bench
    // cannot see directly.
    task automatic read_across_core_reset();
      int answered_before = 0;
      int okay_after = 0;
      int error_after = 0;
      for (int round = 0; round < 31; round++) begin
        logic [31:0] value = {20'h0, 12'h5A1 + 12'(97 * round)};
        logic [31:0] data;
        logic [1:0] response;
        bit completed;
        longint response_edge;
        write_register(VOLUME_SIZE_Z, value);
        fork
          axi_read(VOLUME_SIZE_Z, data, response, completed);
          begin
            do
              @(posedge axi_clk);
            while (!(axi_arvalid && axi_arready));
            #(1.0 + 2.0 * round);
            core_reset_pulse(2 * period_ns);
          end
        join

        // Judge the response by the edge at which it was presented, counted from the fall of rst_n
        response_edge = read_response_edge - reset_fall_edge;
        if (!completed)
          report_error($sformatf("read of VOLUME_SIZE_Z across a core reset did not complete (round %0d)", round));
        else if (read_response_time < core_reset_start) begin
          answered_before++;
          if (response != RESPONSE_OKAY || data !== value)
            report_error($sformatf("read of VOLUME_SIZE_Z before a core reset gave %h response %0d, expected %h",
                                   data, response, value));
        end else if (response == RESPONSE_OKAY) begin
          okay_after++;
          if (response_edge > 3)
            report_error($sformatf("read of VOLUME_SIZE_Z answered OKAY at edge %0d after the fall of rst_n",
                                   response_edge));
          else if (data !== value)
            report_error($sformatf("read of VOLUME_SIZE_Z gave %h at edge %0d after the fall of rst_n, expected %h",
                                   data, response_edge, value));
        end else if (response == RESPONSE_SLVERR)
          error_after++;
        else
          report_error($sformatf("read of VOLUME_SIZE_Z across a core reset gave response %0d", response));
        if (trace)
          $display("[%0t] round %0d: reset %0.1f ns, response %0.1f ns at edge %0d, response %0d, data %h",
                   $time, round, core_reset_start, read_response_time, response_edge, response, data);

        // Recover, and find the register cleared
        wait_core_ready();
        expect_register(VOLUME_SIZE_Z);
      end
      progress($sformatf("%0d reads answered before the reset, %0d OKAY and %0d SLVERR after its fall",
                         answered_before, okay_after, error_after));
      if (okay_after + error_after == 0)
        report_error("no core reset fell between a read's address transfer and its response");
      expect_every_register();
    endtask

    // Sweep the fall of a core reset across a register write, from its transfer to its response
    task automatic write_across_core_reset();
      int answered_before = 0;
      int okay_after = 0;
      int error_after = 0;
      for (int round = 0; round < 16; round++) begin
        logic [31:0] value = {20'h0, 12'h3C5 + 12'(89 * round)};
        logic [1:0] response;
        bit completed;
        fork
          axi_write(VOLUME_SIZE_Z, value, 4'hF, response, completed);
          begin
            do
              @(posedge axi_clk);
            while (!(axi_awvalid && axi_awready));
            #(1.0 + 4.0 * round);
            core_reset_pulse(2 * period_ns);
          end
        join

        // Count the outcome, then judge the response and the register once the core is back
        if (completed && write_response_time < core_reset_start)
          answered_before++;
        else if (completed && response == RESPONSE_OKAY)
          okay_after++;
        else if (completed)
          error_after++;
        wait_core_ready();
        judge_write_across_reset(VOLUME_SIZE_Z, value, response, completed);
      end
      progress($sformatf("%0d writes answered before the reset, %0d OKAY and %0d SLVERR after its fall",
                         answered_before, okay_after, error_after));
      if (okay_after == 0)
        report_error("no core reset fell between a write's acknowledge and its response");
      expect_every_register();
    endtask

    task automatic test_core_reset();
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      int unknown_before;
      watchdog_cycles = 40000;
      start_block();
      progress("fill both buffers");
      sample_ready_percent = 100;
      setup_buffer(0, 50, 60, 70);
      setup_buffer(1, 80, 90, 100);
      wait_fills_sent();

      progress("core reset in mid-traffic");
      sample_ready_percent = 70;
      for (int i = 0; i < 20; i++)
        queue_ray(random_ray(i % 2, 64, 2), random_range(0, 6));
      queue_brick(1, 1);
      wait_cycles(120);
      fork
        axi_write(ORIGIN_XY, 32'h0555_0666, 4'hF, response, completed);
        begin
          wait_cycles(3);
          #(1.3);
          core_reset_pulse(5 * period_ns);
          ray_queue.delete();
          fill_queue.delete();
        end
      join
      wait_core_ready();
      judge_write_across_reset(ORIGIN_XY, 32'h0555_0666, response, completed);
      expect_every_register();
      wait_for_drain();

      progress("core resets shorter than an axi_clk period during an access");
      for (int delay = 0; delay < 8; delay++) begin
        fork
          axi_write(ORIGIN_Z, 32'h0003_0123, 4'hF, response, completed);
          begin
            @(negedge axi_clk);
            #(delay * 4.1 + 0.7);
            core_reset_pulse(9.0);
          end
        join
        wait_core_ready();
        judge_write_across_reset(ORIGIN_Z, 32'h0003_0123, response, completed);
        write_register(ORIGIN_Z, 32'h0);
        expect_register(SLOT_COMMIT);
      end

      progress("core reset between the acknowledge of a read and its response");
      read_across_core_reset();

      progress("core reset between the acknowledge of a write and its response");
      write_across_core_reset();

      progress("transfers in the first cycle after a short core reset");
      unknown_before = unknown_samples;
      begin
        fill_item_t beat;
        @(posedge clk);
        #1;
        beat.data = make_beat(0, 0, 0, 0, random_voxels());
        beat.gap = 0;
        fill_queue.push_back(beat);
        beat.data = make_beat(2, 0, 0, 0, random_voxels());
        fill_queue.push_back(beat);
        queue_ray(make_ray(1, 10, 20, 30, 7, 7, 7, 100, 1, 9));
        @(negedge clk);
        #0.5;
        core_reset_pulse(9.0);
      end
      axi_read(STATUS, data, response, completed);
      if (!completed)
        report_error("STATUS read right after a core reset did not complete");
      wait_core_ready();
      wait_for_drain();
      if (unknown_samples - unknown_before != 10)
        report_error($sformatf("%0d samples from unfilled slots, expected the 10 of the descriptor held in reset",
                               unknown_samples - unknown_before));

      progress("refill and sample after the reset");
      queue_ray(make_ray(0, 300, 200, 100, 5, 9, 3, 0, 0, 3));
      queue_ray(make_ray(0, 0, 0, 0, 0, 0, 0, 200, 0, 0));
      wait_for_drain();
      if (unknown_samples - unknown_before != 10)
        report_error("samples of the reset configuration read slots that were not refilled");
      expect_every_register();
      setup_buffer(0, 50, 60, 70);
      setup_buffer(1, 80, 90, 100);
      wait_fills_sent();
      for (int i = 0; i < 8; i++)
        queue_ray(random_ray(i % 2, 32, 2), random_range(0, 4));
      wait_for_drain();
      if (unknown_samples - unknown_before != 10)
        report_error("samples after the refill read unfilled slots");
      test_core_reset_in_test_mode();
      if (unknown_samples - unknown_before != 10)
        report_error("samples in test mode read unfilled slots");

      // Slot 1 active and slot 2 committed with every writable bit set, so that a register that kept its value
      // through the reset reads non-zero
      progress("every register after a core reset, with each writable bit set before it");
      for (int a = 0; a < 16; a += 4)
        write_register(8'(a), 32'hFFFF_FFFF);
      write_register(SLOT_COMMIT, 32'd1);
      queue_brick(1, 0);
      wait_fills_sent();
      wait_cycles(10);
      write_register(SLOT_COMMIT, 32'd2);
      expect_every_register();
      @(negedge clk);
      core_reset_pulse(3 * period_ns);
      wait_core_ready();
      expect_every_register();
    endtask

    // Both resets act on their pins directly in test mode
    task automatic test_core_reset_in_test_mode();
      progress("both resets in test mode, released between clock edges");
      @(negedge clk);
      test_mode = 1'b1;
      fork
        core_reset_pulse(4 * period_ns);
        begin
          @(negedge axi_clk);
          axi_reset_pulse(2 * axi_period_ns);
        end
      join
      wait_core_ready();
      expect_every_register();
      setup_buffer(0, 1365, 2730, 1365, 4095);
      wait_fills_sent();
      for (int i = 0; i < 4; i++)
        queue_ray(random_ray(0, 16, 2));
      wait_for_drain();

      // Drop the waiting descriptor with the reset, as its source would
      progress("core reset between two clock edges with the context table and the input stage full");
      sample_ready_percent = 0;
      for (int i = 0; i < context_count + 4; i++)
        queue_ray(long_random_ray(0));
      wait_cycles(60);
      if (ray_queue.size() == 0 && !ray_valid)
        report_error("every descriptor accepted with the sample port stalled");
      @(negedge clk);
      #0.6;
      ray_queue.delete();
      ray_valid = 1'b0;
      core_reset_pulse(1.5);
      sample_ready_percent = 100;
      wait_core_ready();
      wait_cycles(40);
      expect_every_register();
      expect_register(STATUS, 0);

      progress("refill and sample after the reset, then leave test mode");
      setup_buffer(0, 2730, 1365, 2730, 4095);
      wait_fills_sent();
      for (int i = 0; i < 4; i++)
        queue_ray(random_ray(0, 16, 2));
      wait_for_drain();
      @(negedge clk);
      test_mode = 1'b0;
      expect_register(STATUS, 0);
      queue_ray(random_ray(0, 8, 2));
      wait_for_drain();
    endtask

    // Register interface reset alone, during accesses
    task automatic axi_reset_pulse(realtime length);
      axi_rst_n = 1'b0;
      axi_reset_count++;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      #(length);
      axi_rst_n = 1'b1;
    endtask

    // Interrupt an access to ORIGIN_XY with a register interface reset, and access VOLUME_SIZE_Z right after it
    // In test mode the pulse falls between two rising edges of axi_clk, one cycle later in each pair of rounds.
    task automatic interrupt_access(int round, bit short_pulse);
      logic [31:0] old_value = register_read(ORIGIN_XY);
      logic [31:0] new_value = {4'h0, 12'($urandom), 4'h0, 12'($urandom)};
      logic [31:0] size_value = {20'h0, 12'($urandom)};
      logic [31:0] read_value;
      logic [31:0] next_value;
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0] response;
      logic [1:0] next_response;
      bit completed;
      bit next_completed;
      bit write = round % 2 == 0;
      bit next_write = round % 4 < 2;
      fork
        if (write)
          axi_write(ORIGIN_XY, new_value, 4'hF, response, completed);
        else
          axi_read(ORIGIN_XY, read_value, response, completed);
        begin
          if (short_pulse) begin
            repeat (round / 2 + 1)
              @(posedge axi_clk);
            #1.0;
            axi_reset_pulse(3.0);
          end else begin
            @(negedge axi_clk);
            #(round * 9.7 + 1.1);
            axi_reset_pulse(2 * axi_period_ns + 3.3);
          end
          if (next_write)
            axi_write(VOLUME_SIZE_Z, size_value, 4'hF, next_response, next_completed, short_pulse);
          else
            axi_read(VOLUME_SIZE_Z, next_value, next_response, next_completed, short_pulse);
        end
      join

      // Judge the interrupted access
      if (completed && write) begin
        if (response != RESPONSE_OKAY)
          report_error("write before a register interface reset answered SLVERR");
        register_write(ORIGIN_XY, new_value, 4'hF);
      end
      if (completed && !write && (response != RESPONSE_OKAY || read_value !== old_value))
        report_error($sformatf("read before a register interface reset gave %h response %0d, expected %h",
                               read_value, response, old_value));

      // Judge the access right after the reset
      if (!next_completed || next_response != RESPONSE_OKAY)
        report_error($sformatf("access right after a register interface reset: completed %0d response %0d",
                               next_completed, next_response));
      else if (next_write)
        register_write(VOLUME_SIZE_Z, size_value, 4'hF);
      else if (next_value !== register_read(VOLUME_SIZE_Z))
        report_error($sformatf("VOLUME_SIZE_Z reads %h right after a register interface reset, expected %h",
                               next_value, register_read(VOLUME_SIZE_Z)));

      read_register(ORIGIN_XY, first);
      read_register(ORIGIN_XY, second);
      if (first !== second)
        report_error($sformatf("ORIGIN_XY changed from %h to %h after a register interface reset", first, second));
      if (write && first !== old_value && first !== new_value)
        report_error($sformatf("ORIGIN_XY reads %h, neither %h nor %h", first, old_value, new_value));
      if (!write && first !== old_value)
        report_error($sformatf("ORIGIN_XY reads %h after an interrupted read, expected %h", first, old_value));
      if (write && first === new_value)
        register_write(ORIGIN_XY, new_value, 4'hF);
      expect_every_register();
    endtask

    task automatic test_axi_reset();
      start_block();
      progress("fill both buffers");
      sample_ready_percent = 90;
      setup_buffer(0, 700, 710, 720);
      setup_buffer(1, 900, 910, 920);
      wait_fills_sent();

      progress("register interface resets during accesses, with the core running");
      background = 1'b1;
      fork
        while (background) begin
          queue_ray(random_ray(0, 24, 2), random_range(0, 10));
          while (ray_queue.size() > 2)
            @(negedge clk);
        end
      join_none
      for (int round = 0; round < 12; round++)
        interrupt_access(round, 1'b0);

      progress("register interface resets between two edges in test mode, at every cycle of an access");
      @(negedge axi_clk);
      test_mode = 1'b1;
      for (int round = 0; round < 20; round++)
        interrupt_access(round, 1'b1);
      @(negedge axi_clk);
      test_mode = 1'b0;
      background = 1'b0;
      wait_for_drain();

      progress("configuration kept through a register interface reset");
      axi_reset_pulse(10.0);
      expect_every_register();
      for (int i = 0; i < 6; i++)
        queue_ray(random_ray(i % 2, 16, 2));
      wait_for_drain();
    endtask

    // First sample latency with the block idle
    task automatic test_latency();
      start_block();
      sample_ready_percent = 100;
      progress("fill both buffers");
      setup_buffer(0, 12, 24, 36);
      setup_buffer(1, 48, 60, 72);
      wait_fills_sent();
      wait_cycles(20);
      progress("single descriptors into an idle block");
      for (int i = 0; i < 8; i++) begin
        logic [143:0] ray = random_ray(i % 2, 4, (i / 2) % 2);
        int tag = int'(ray[11:0]);
        queue_ray(ray);
        wait_for_drain();
        if (first_sample_latency[tag] > 20)
          report_error($sformatf("first sample %0d cycles after its descriptor", first_sample_latency[tag]));
        wait_cycles(20);
      end
      $display("FIGURE first_sample_latency_cycles %0d", maximum_latency);
    endtask

    // Samples against the reference model's vector file
    task automatic test_vectors();
      string path = "tests/cases/sample_vectors.txt";
      string lines [$];
      string line;
      string kind;
      int file;
      int slot;
      int values [7];
      logic [143:0] ray;
      logic [135:0] beat;
      logic [93:0] sample;
      watchdog_cycles = 60000;
      void'($value$plusargs("vectors=%s", path));
      start_block();
      sample_ready_percent = 100;
      file = $fopen(path, "r");
      if (file == 0)
        fail_now($sformatf("cannot open %s", path));

      // Read every record, and the expected samples first
      while ($fgets(line, file) != 0)
        lines.push_back(line);
      $fclose(file);
      foreach (lines[n]) begin
        if ($sscanf(lines[n], "%s", kind) != 1 || kind.len() == 0 || kind[0] == "#")
          continue;
        if (kind == "sample") begin
          if ($sscanf(lines[n], "%s %h", kind, sample) != 2)
            fail_now($sformatf("%s line %0d: bad sample record", path, n + 1));
          file_samples[int'(sample[84:73])].push_back(sample);
          file_sample_count++;
        end
      end
      if (file_sample_count == 0)
        fail_now($sformatf("%s holds no samples", path));
      progress($sformatf("apply %s, %0d lines, %0d samples", path, lines.size(), file_sample_count));
      vectors_mode = 1'b1;

      // Apply the records in file order
      foreach (lines[n]) begin
        if ($sscanf(lines[n], "%s", kind) != 1 || kind.len() == 0 || kind[0] == "#")
          continue;
        case (kind)
          "config": begin
            if ($sscanf(lines[n], "%s %h %h %h %h %h %h %h %h", kind, slot, values[0], values[1], values[2],
                        values[3], values[4], values[5], values[6]) != 9)
              fail_now($sformatf("%s line %0d: bad config record", path, n + 1));
            wait_for_drain(20000);
            configure_slot(slot, values[0], values[1], values[2], values[3], values[4], values[5], 3'(values[6]));
          end
          "fill": begin
            fill_item_t item;
            if ($sscanf(lines[n], "%s %h", kind, beat) != 2)
              fail_now($sformatf("%s line %0d: bad fill record", path, n + 1));
            wait_rays_sent();
            item.data = beat;
            item.gap = 0;
            fill_queue.push_back(item);
          end
          "ray": begin
            if ($sscanf(lines[n], "%s %h", kind, ray) != 2)
              fail_now($sformatf("%s line %0d: bad ray record", path, n + 1));
            wait_fills_sent();
            queue_ray(ray);
          end
          "sample": ;
          default:
            fail_now($sformatf("%s line %0d: unknown record %s", path, n + 1, kind));
        endcase
      end
      wait_for_drain(40000);
      for (int tag = 0; tag < 4096; tag++)
        if (file_samples[tag].size() != 0)
          report_error($sformatf("%0d samples of tag %0d in the vector file never came out", file_samples[tag].size(), tag));
      progress($sformatf("%0d samples compared with the vector file", file_sample_count));
    endtask

  endclass

  // Clocks, watchdog and test selection
  bench_program program_instance = new;

  initial begin
    int seed;
    seed = 1;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed + test_name.len()));
    axi_phase_ns = 1.0 + real'($urandom_range(1000)) / 1000.0 * axi_period_ns / 2.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(axi_phase_ns);
        forever #(axi_period_ns / 2.0) axi_clk = ~axi_clk;
      end
      begin
        #1;
        while (cycle < longint'(watchdog_cycles))
          @(posedge clk);
        program_instance.fail_now($sformatf("watchdog after %0d cycles", watchdog_cycles));
      end
      drive_rays();
      drive_fills();
      drive_sample_ready();
    join_none
    $display("[%0t] %s: clk %0.2f ns, axi_clk %0.2f ns", $time, test_name, period_ns, axi_period_ns);

    case (test_name)
      "workload":     program_instance.test_workload();
      "partial":      program_instance.test_partial();
      "idle":         program_instance.test_idle();
      "backpressure": program_instance.test_backpressure();
      "ordering":     program_instance.test_ordering();
      "config":       program_instance.test_config();
      "edges":        program_instance.test_edges();
      "core_reset":   program_instance.test_core_reset();
      "axi_reset":    program_instance.test_axi_reset();
      "latency":      program_instance.test_latency();
      "vectors":      program_instance.test_vectors();
      default:        program_instance.fail_now($sformatf("unknown test %s", test_name));
    endcase
    program_instance.finish_run();
  end

endmodule
