// Register handshake crossing assertions

module crossing_assertions (
  input logic        clk,
  input logic        axi_clk,
  input logic        rst_n,
  input logic        request,
  input logic        request_sync,
  input logic        acknowledge,
  input logic        hold_write,
  input logic [5:0]  hold_word,
  input logic [31:0] hold_data,
  input logic [3:0]  hold_strobe,
  input logic [31:0] read_data,
  input logic        read_data_gate,
  input logic        read_data_load,
  input logic        access
);

  // Watch the hold registers as one word
  logic [42:0] hold;

  assign hold = {hold_write, hold_word, hold_data, hold_strobe};

  // Start checking after two edges of each clock
  // The registers start from random values, and $past needs a history.
  int axi_edges = 0;
  int core_edges = 0;
  logic axi_armed;
  logic core_armed;

  always @(posedge axi_clk)
    if (axi_edges < 3)
      axi_edges <= axi_edges + 1;

  always @(posedge clk)
    if (core_edges < 3)
      core_edges <= core_edges + 1;

  assign axi_armed = axi_edges >= 2;
  assign core_armed = core_edges >= 2;

  // Load the hold registers only while the request is low and was low before the edge
  // Each hold register is named, so that a failure shows which one moved.
  hold_write_before_request : assert property (
      @(posedge axi_clk) disable iff (!axi_armed) $changed(hold_write) |-> !request && !$past(request))
    else $error("CROSSING FAIL: hold_write changed while the request was high or rising");
  hold_word_before_request : assert property (
      @(posedge axi_clk) disable iff (!axi_armed) $changed(hold_word) |-> !request && !$past(request))
    else $error("CROSSING FAIL: hold_word changed while the request was high or rising");
  hold_data_before_request : assert property (
      @(posedge axi_clk) disable iff (!axi_armed) $changed(hold_data) |-> !request && !$past(request))
    else $error("CROSSING FAIL: hold_data changed while the request was high or rising");
  hold_strobe_before_request : assert property (
      @(posedge axi_clk) disable iff (!axi_armed) $changed(hold_strobe) |-> !request && !$past(request))
    else $error("CROSSING FAIL: hold_strobe changed while the request was high or rising");

  // Keep the hold registers while the core can act on the request, until its acknowledge has fallen
  // Sampled on clk, so that the core's request and acknowledge are seen over both cycles around the change.
  hold_stable_for_core : assert property (
      @(posedge clk) disable iff (!core_armed) $changed(hold) |->
      !request_sync && !$past(request_sync) && !acknowledge && !$past(acknowledge))
    else $error("CROSSING FAIL: a hold register changed while the core's request or acknowledge was high");

  // Keep the read data while the acknowledge is high
  read_data_stable : assert property (
      @(posedge clk) disable iff (!core_armed) $changed(read_data) |-> !$past(acknowledge))
    else $error("CROSSING FAIL: read_data changed while the acknowledge was high");

  // Open the core's read data gate only while the acknowledge is low
  // The enable itself is checked, so that a gate reloading an unchanged word is caught as well.
  read_data_gate_before_acknowledge : assert property (
      @(posedge clk) disable iff (!core_armed) read_data_gate |-> !acknowledge)
    else $error("CROSSING FAIL: the core's read data gate opened while the acknowledge was high");

  // Raise the acknowledge one edge after the access, never at the edge at which read_data loads or the hold
  // registers are read
  // A reset that reaches the registers at different times can corrupt what loads at the access edge; the
  // acknowledge must then come from a register that the reset clears before the next edge.
  acknowledge_after_access : assert property (
      @(posedge clk) disable iff (!core_armed) access |=> !acknowledge)
    else $error("CROSSING FAIL: the acknowledge rose at the edge at which the core performed the access");

  // Time the read data and the acknowledge
  // Changes are compared by time, so that read data loaded at the edge at which the acknowledge rises counts as
  // loaded with it, whichever the simulator updates first.
  realtime read_data_change_time = 0.0;
  realtime acknowledge_rise_time = -1.0;
  bit      acknowledge_reset = 1'b0;
  logic    read_data_held;
  logic    acknowledge_cleared;

  // Wait on read_data in a loop
  // An always block without an edge is combinational logic to Verilator, which ignores its event list.
  initial
    forever begin
      @(read_data);
      read_data_change_time = $realtime;
    end

  // Stamp each rise of the acknowledge
  always @(posedge acknowledge) begin
    acknowledge_rise_time = $realtime;
    acknowledge_reset = 1'b0;
  end

  // Mark an acknowledge that the core reset cleared
  // The reset clears the acknowledge asynchronously, so rst_n is already low when that fall is seen.
  always @(negedge acknowledge)
    acknowledge_reset = !rst_n;

  assign read_data_held = acknowledge_rise_time >= 0.0 && read_data_change_time <= acknowledge_rise_time;
  assign acknowledge_cleared = !acknowledge && acknowledge_reset;

  // Take the read data into the register port only while it is unchanged since the acknowledge rose
  // The acknowledge must then have been high for a cycle, or a core reset has cleared it since it rose. The port
  // sees that reset through its ready synchroniser a few edges late and can still answer with the held data.
  // The load condition is the port's own gate enable, so that a wrong enable is caught too.
  read_data_taken_stable : assert property (
      @(posedge axi_clk) disable iff (!axi_armed)
      read_data_load |-> read_data_held && ((acknowledge && $past(acknowledge)) || acknowledge_cleared))
    else $error("CROSSING FAIL: the register port took read_data after it changed or while the acknowledge was low");

  // Count the crossings that the assertions saw
  longint      hold_loads = 0;
  longint      read_loads = 0;
  longint      read_takes = 0;
  longint      reset_takes = 0;
  logic [42:0] hold_previous;
  logic [31:0] read_data_previous;

  always @(posedge axi_clk) begin
    if (axi_armed && hold != hold_previous)
      hold_loads++;
    if (axi_armed && read_data_load)
      read_takes++;
    if (axi_armed && read_data_load && acknowledge_cleared)
      reset_takes++;
    hold_previous = hold;
  end

  always @(posedge clk) begin
    if (core_armed && read_data != read_data_previous)
      read_loads++;
    read_data_previous = read_data;
  end

  final
    $display("CROSSING %m: hold changes %0d, read data changes %0d, read data taken %0d, taken after a core reset %0d",
             hold_loads, read_loads, read_takes, reset_takes);

endmodule

bind register_file crossing_assertions u_crossing_assertions (
  .clk            (clk),
  .axi_clk        (axi_clk),
  .rst_n          (rst_n),
  .request        (request),
  .request_sync   (request_sync),
  .acknowledge    (acknowledge),
  .hold_write     (hold_write),
  .hold_word      (hold_word),
  .hold_data      (hold_data),
  .hold_strobe    (hold_strobe),
  .read_data      (read_data),
  .read_data_gate (u_read_data_gate.enable),
  .read_data_load (u_port.u_read_data_gate.enable && !u_port.respond_error),
  .access         (access)
);
