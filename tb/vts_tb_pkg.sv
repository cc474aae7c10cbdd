// Testbench package and scoreboard

package vts_tb_pkg;

  // Core reset count, read by the memory model to scramble its contents
  int unsigned core_reset_count = 0;

  // Set once the first reset has acted, so that a random start is not judged
  bit judging = 1'b0;

  // Register map
  localparam bit [7:0] VOLUME_SIZE_XY = 8'h00;
  localparam bit [7:0] VOLUME_SIZE_Z  = 8'h04;
  localparam bit [7:0] ORIGIN_XY      = 8'h08;
  localparam bit [7:0] ORIGIN_Z       = 8'h0C;
  localparam bit [7:0] SLOT_COMMIT    = 8'h10;
  localparam bit [7:0] STATUS         = 8'h14;
  localparam bit [7:0] SLOT_ORIGIN    = 8'h20;

  localparam bit [1:0] RESPONSE_OKAY   = 2'b00;
  localparam bit [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int POSITION_MAX = 32'h000F_FFFF;

  // First axi_clk edge after the release of axi_rst_n at which an access can transfer with OKAY
  localparam int RESTART_EDGES = 6;
  localparam int RESTART_EDGES_TEST = 4;

  typedef struct {
    logic [93:0] data;
    bit known;
    longint accept_cycle;
  } expected_sample_t;

  // Shadow state
  logic [15:0] voxels [4][512];
  bit written [4][512];
  logic [31:0] staging [4];
  logic [31:0] committed [4][4];
  logic [31:0] active [4][4];
  bit [3:0] committed_flags = 4'b0;
  int context_count = 0;

  // Expected samples by tag
  expected_sample_t pending [4096][$];
  int outstanding = 0;
  int unknown_samples = 0;
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic logic [31:0] register_mask(bit [1:0] index);
    case (index)
      2'd0: return 32'h0FFF_0FFF;
      2'd1: return 32'h0000_0FFF;
      2'd2: return 32'h0FFF_0FFF;
      default: return 32'h0007_0FFF;
    endcase
  endfunction

  // Clear every register and invalidate the slots
  function automatic void reset_core_model();
    for (int s = 0; s < 4; s++) begin
      staging[s] = 32'h0;
      for (int r = 0; r < 4; r++) begin
        committed[s][r] = 32'h0;
        active[s][r] = 32'h0;
      end
      for (int a = 0; a < 512; a++)
        written[s][a] = 1'b0;
    end
    committed_flags = 4'b0;
    for (int t = 0; t < 4096; t++)
      pending[t].delete();
    outstanding = 0;
  endfunction

  // Apply a register write that completed with OKAY
  function automatic void register_write(bit [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    if (address < 8'h10) begin
      merged = staging[address[3:2]];
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          merged[8*b +: 8] = data[8*b +: 8];
      staging[address[3:2]] = merged & register_mask(address[3:2]);
    end else if (address == SLOT_COMMIT && strobe[0]) begin
      for (int r = 0; r < 4; r++)
        committed[data[1:0]][r] = staging[r];
      committed_flags[data[1:0]] = 1'b1;
    end
  endfunction

  // Expected read data, with STATUS bits 1:0 left to the caller
  function automatic logic [31:0] register_read(bit [7:0] address);
    if (address < 8'h10)
      return staging[address[3:2]];
    if (address == SLOT_COMMIT)
      return {28'h0, committed_flags};
    if (address == STATUS)
      return {20'h0, 4'(context_count), 8'h0};
    if (address >= SLOT_ORIGIN && address < 8'h40 && address[1:0] == 2'b00)
      return address[2] ? active[address[4:3]][3] : active[address[4:3]][2];
    return 32'h0;
  endfunction

  function automatic int origin_of(int slot, int axis);
    case (axis)
      0: return int'(active[slot][2][11:0]);
      1: return int'(active[slot][2][27:16]);
      default: return int'(active[slot][3][11:0]);
    endcase
  endfunction

  function automatic int last_of(int slot, int axis);
    case (axis)
      0: return int'(active[slot][0][11:0]);
      1: return int'(active[slot][0][27:16]);
      default: return int'(active[slot][1][11:0]);
    endcase
  endfunction

  function automatic int voxel_index(int x, int y, int z);
    return x + 8 * y + 64 * z;
  endfunction

  // Write one miniblock with edge replication
  function automatic void apply_fill(logic [135:0] fill);
    int slot = int'(fill[129:128]);
    int block [3];
    logic [15:0] cube [2][2][2];
    logic [2:0] clamp;
    block[0] = int'(fill[131:130]);
    block[1] = int'(fill[133:132]);
    block[2] = int'(fill[135:134]);

    // Activate the committed copy on miniblock 0
    if (block[0] == 0 && block[1] == 0 && block[2] == 0 && committed_flags[slot]) begin
      for (int r = 0; r < 4; r++)
        active[slot][r] = committed[slot][r];
      committed_flags[slot] = 1'b0;
    end
    clamp = active[slot][3][18:16];

    for (int dz = 0; dz < 2; dz++)
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++)
          cube[dx][dy][dz] = fill[16 * (4 * dz + 2 * dy + dx) +: 16];

    // Replicate x, then y, then z
    if (clamp[0] && block[0] == 3)
      for (int dz = 0; dz < 2; dz++)
        for (int dy = 0; dy < 2; dy++)
          cube[1][dy][dz] = cube[0][dy][dz];
    if (clamp[1] && block[1] == 3)
      for (int dz = 0; dz < 2; dz++)
        for (int dx = 0; dx < 2; dx++)
          cube[dx][1][dz] = cube[dx][0][dz];
    if (clamp[2] && block[2] == 3)
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++)
          cube[dx][dy][1] = cube[dx][dy][0];

    for (int dz = 0; dz < 2; dz++)
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++) begin
          int index = voxel_index(2 * block[0] + dx, 2 * block[1] + dy, 2 * block[2] + dz);
          voxels[slot][index] = cube[dx][dy][dz];
          written[slot][index] = 1'b1;
        end
  endfunction

  function automatic logic [15:0] lerp(logic [15:0] a, logic [15:0] b, logic [7:0] weight);
    int difference = int'(b) - int'(a);
    int product = difference * int'(weight) + 128;
    return 16'(int'(a) + (product >>> 8));
  endfunction

  function automatic int saturate(int value, int maximum);
    if (value < 0)
      return 0;
    if (value > maximum)
      return maximum;
    return value;
  endfunction

  // Footprint of one level after the brick and volume limits
  function automatic void footprint(int slot, int position [3], bit coarse,
                                    output logic [15:0] taps [2][2][2],
                                    output logic [7:0] weights [3],
                                    output bit known);
    int lower [3];
    int upper [3];
    known = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      int p = coarse ? position[axis] >> 1 : position[axis];
      int last = coarse ? last_of(slot, axis) >> 1 : last_of(slot, axis);
      int origin = origin_of(slot, axis);
      int local_position;
      if (p > 256 * last)
        p = 256 * last;
      local_position = saturate(p - 256 * origin, 7 * 256 - 1);
      lower[axis] = local_position >> 8;
      weights[axis] = 8'(local_position);
      upper[axis] = (origin + lower[axis] >= last) ? lower[axis] : lower[axis] + 1;
    end
    for (int dz = 0; dz < 2; dz++)
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++) begin
          int index = voxel_index((dx != 0) ? upper[0] : lower[0], (dy != 0) ? upper[1] : lower[1],
                                  (dz != 0) ? upper[2] : lower[2]);
          taps[dx][dy][dz] = voxels[slot][index];
          if (!written[slot][index])
            known = 1'b0;
        end
  endfunction

  function automatic logic [15:0] trilinear(logic [15:0] taps [2][2][2], logic [7:0] weights [3]);
    logic [15:0] along_x [2][2];
    logic [15:0] along_y [2];
    for (int dz = 0; dz < 2; dz++)
      for (int dy = 0; dy < 2; dy++)
        along_x[dy][dz] = lerp(taps[0][dy][dz], taps[1][dy][dz], weights[0]);
    for (int dz = 0; dz < 2; dz++)
      along_y[dz] = lerp(along_x[0][dz], along_x[1][dz], weights[1]);
    return lerp(along_y[0], along_y[1], weights[2]);
  endfunction

  function automatic logic [18:0] face_difference(logic [15:0] taps [2][2][2], int axis);
    int sum = 0;
    for (int dz = 0; dz < 2; dz++)
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++) begin
          int side = (axis == 0) ? dx : (axis == 1) ? dy : dz;
          sum += (side != 0) ? int'(taps[dx][dy][dz]) : -int'(taps[dx][dy][dz]);
        end
    return 19'(sum);
  endfunction

  // Predict every sample of a descriptor from the current shadow state
  function automatic void accept_ray(logic [143:0] ray, longint cycle);
    int tag = int'(ray[11:0]);
    int position [3];
    int step [3];
    int lod = int'(ray[127:120]);
    int lod_step = int'($signed(ray[135:128]));
    int count = int'(ray[142:136]);
    int buffer = int'(ray[143]);
    position[0] = int'(ray[31:12]);
    position[1] = int'(ray[51:32]);
    position[2] = int'(ray[71:52]);
    step[0] = int'($signed(ray[87:72]));
    step[1] = int'($signed(ray[103:88]));
    step[2] = int'($signed(ray[119:104]));

    if (pending[tag].size() != 0)
      report_error($sformatf("tag %0d reused while its samples are outstanding", tag));

    for (int n = 0; n <= count; n++) begin
      logic [15:0] fine_taps [2][2][2];
      logic [15:0] coarse_taps [2][2][2];
      logic [7:0] fine_weights [3];
      logic [7:0] coarse_weights [3];
      bit fine_known;
      bit coarse_known;
      logic [15:0] fine_value;
      logic [15:0] coarse_value;
      expected_sample_t sample;

      if (n > 0) begin
        for (int axis = 0; axis < 3; axis++)
          position[axis] = saturate(position[axis] + step[axis], POSITION_MAX);
        lod = saturate(lod + lod_step, 255);
      end

      footprint(buffer, position, 1'b0, fine_taps, fine_weights, fine_known);
      footprint(2 + buffer, position, 1'b1, coarse_taps, coarse_weights, coarse_known);
      fine_value = trilinear(fine_taps, fine_weights);
      coarse_value = trilinear(coarse_taps, coarse_weights);

      sample.data[15:0] = lerp(fine_value, coarse_value, 8'(lod));
      sample.data[34:16] = face_difference(fine_taps, 0);
      sample.data[53:35] = face_difference(fine_taps, 1);
      sample.data[72:54] = face_difference(fine_taps, 2);
      sample.data[84:73] = 12'(tag);
      sample.data[92:85] = 8'(n);
      sample.data[93] = (n == count);
      sample.known = fine_known && (coarse_known || lod == 0);
      sample.accept_cycle = cycle;
      pending[tag].push_back(sample);
      outstanding++;
    end
  endfunction

  // Check one sample from the port against the oldest outstanding one of its tag
  function automatic bit check_sample(logic [93:0] data, output expected_sample_t expected);
    int tag = int'(data[84:73]);
    if (pending[tag].size() == 0) begin
      report_error($sformatf("sample with tag %0d index %0d that no descriptor asked for", tag, data[92:85]));
      return 1'b0;
    end
    expected = pending[tag].pop_front();
    outstanding--;
    if (data[93:73] != expected.data[93:73]) begin
      report_error($sformatf("tag %0d: got index %0d last %0d, expected index %0d last %0d",
                             tag, data[92:85], data[93], expected.data[92:85], expected.data[93]));
      return 1'b0;
    end
    if (!expected.known) begin
      unknown_samples++;
      return 1'b1;
    end
    if (data[72:0] != expected.data[72:0]) begin
      report_error($sformatf("tag %0d index %0d: got value %h gradient %h %h %h, expected %h gradient %h %h %h",
                             tag, data[92:85], data[15:0], data[34:16], data[53:35], data[72:54],
                             expected.data[15:0], expected.data[34:16], expected.data[53:35], expected.data[72:54]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check the arithmetic of the model itself
  function automatic void check_model();
    if (lerp(16'h7FFF, 16'h8000, 8'd128) != 16'h8000)
      report_error("model lerp at the sign boundary");
    if (lerp(16'h8000, 16'h7FFF, 8'd128) != 16'h8000)
      report_error("model lerp at the sign boundary, descending");
    if (lerp(16'h0000, 16'hFFFF, 8'd255) != 16'hFEFF)
      report_error("model lerp at full weight");
    if (lerp(16'hFFFF, 16'h0000, 8'd1) != 16'hFEFF)
      report_error("model lerp with a negative difference");
  endfunction

endpackage
