Interface specification
=======================

The volume texture sampler (``vts``) takes ray segment descriptors from the
ray engine, steps each ray through a fine and a coarse brick held in its own
memory, and returns one quadrilinear sample with its gradient for every step.
This document states what you see at the ports and registers, with every
number that a testbench needs. The algorithm and its memory organisation
follow the parity-interleaved texture memory and the miniblock storage
described in "Architectures for Real-Time Volume Rendering" (sections 3 and 5).

Ports
-----

All wide ports use a valid/ready handshake on ``clk``. A transfer happens in a
cycle in which both valid and ready are high. Once valid is high it stays high,
with its data unchanged, until the transfer. Every output of the block comes
straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 133 MHz (7.52 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, 66.5 MHz (15.04 ns), asynchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Register interface reset, active low
   * - ``ray_valid``, ``ray_ready``, ``ray_data``
     - in, out, in
     - 1, 1, 144
     - ``clk``
     - Ray segment descriptor
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 136
     - ``clk``
     - Brick fill, one miniblock per transfer
   * - ``sample_valid``, ``sample_ready``, ``sample_data``
     - out, in, out
     - 1, 1, 94
     - ``clk``
     - Filtered sample
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 8
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronisers, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk`` (bits 7 to 0), ``axi_clk`` (bit 8)
     - Scan chains

Hold ``scan_en`` and ``test_mode`` low in functional operation.

Port timing
~~~~~~~~~~~

Each budget is the time that the logic outside the block takes, counted from the mean arrival
of the port's clock at the block's registers. The block is timed with an ``sg13g2_buf_4``
driving each input and 20 fF on each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
   * - ``ray_*``, ``sample_*``
     - ``clk``
     - 3.0 ns
   * - ``fill_*``
     - ``clk``
     - 3.4 ns
   * - ``axi_*``
     - ``axi_clk``
     - 7.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 4.0 ns of the 20 ns shift period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``axi_clk``
     - 4.0 ns of the 20 ns shift period

In scan shift both clocks run at 20 ns and the functional ports keep their budgets.

Ray descriptor
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - tag
     - Returned with every sample of the segment
   * - 31:12
     - position x
     - Unsigned 12.8 fixed point, in fine voxels of the volume
   * - 51:32
     - position y
     - Unsigned 12.8
   * - 71:52
     - position z
     - Unsigned 12.8
   * - 87:72
     - step x
     - Signed, 8 fraction bits, fine voxels per sample
   * - 103:88
     - step y
     - Signed, 8 fraction bits
   * - 119:104
     - step z
     - Signed, 8 fraction bits
   * - 127:120
     - lod
     - Unsigned coarse weight, 0 to 255/256
   * - 135:128
     - lod step
     - Signed, per sample
   * - 142:136
     - count
     - Number of samples minus one (1 to 128 samples)
   * - 143
     - buffer
     - Brick buffer: buffer b uses fine slot b and coarse slot 2 + b

Brick fill
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 127:0
     - voxels
     - Voxel (dx, dy, dz) of the miniblock at bits 16(4dz + 2dy + dx) + 15 to 16(4dz + 2dy + dx)
   * - 129:128
     - slot
     - Brick slot 0 to 3
   * - 131:130
     - miniblock x
     - Miniblock origin x / 2 in the brick
   * - 133:132
     - miniblock y
     - Miniblock origin y / 2
   * - 135:134
     - miniblock z
     - Miniblock origin z / 2

Sample
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - value
     - Unsigned 16 bit
   * - 34:16
     - gradient x
     - Signed 19 bit
   * - 53:35
     - gradient y
     - Signed 19 bit
   * - 72:54
     - gradient z
     - Signed 19 bit
   * - 84:73
     - tag
     - The descriptor's tag
   * - 92:85
     - index
     - Sample number in the segment, from 0
   * - 93
     - last
     - High on the segment's last sample

Bricks and slots
----------------

The block holds four resident bricks in four slots. A brick covers 7 x 7 x 7
voxels of one level and is stored as 8 x 8 x 8, with a one-voxel overlap into
the next brick along each axis. Slots 0 and 1 hold fine bricks and slots 2 and
3 coarse bricks. Buffer b is the pair of slots b and 2 + b, so you fill one
buffer while rays sample the other.

Voxels are unsigned 16-bit values. Coarse voxel j of an axis lies at fine
position 2j, so a fine position p is coarse position p / 2.

You fill a brick with 64 transfers on the fill port, one 2 x 2 x 2 miniblock
each, with miniblock (0, 0, 0) first. Every slot must be filled completely
after a core reset and before a ray uses it, because a core reset leaves the
memory contents undefined. Once a slot is filled, you can write any of its
miniblocks again, and each is replicated with the slot's active flags.

Edge replication. Where a slot's face clamp flag for an axis is set, a
miniblock at position 3 along that axis has its voxels at local coordinate 7
replaced by its voxels at local coordinate 6 before they are written. Axes are
replicated in the order x, y, z, so a corner voxel gets local (6, 6, 6) when
all three flags are set.

Sampling
--------

A descriptor gives count + 1 samples. Sample n has the position and lod of
the descriptor stepped n times. Each step adds the step to each position
component and saturates the sum to 0 and 4095 + 255/256. The lod step is
added to the lod in the same way and saturates to 0 and 255.

For each sample the block computes a fine and a coarse trilinear value and
blends them. For one level and one axis, with p the position in the level's
voxels (the fine position, or the fine position shifted right by one bit for
the coarse level), O the slot's origin on that axis and L the level's last
voxel:

1. The position is limited to the volume: p = min(p, 256 L).
2. The brick-local position is q = p - 256 O, limited to 0 and 7 x 256 - 1.
3. The footprint base is i = q / 256 (integer part) and the weight is
   w = q mod 256.
4. When O + i >= L, the footprint's upper voxel on that axis is beyond the
   volume, and the lower voxel is used for both.

Each slot keeps its own copy of the volume size, taken at its commit and always
given in fine voxels. For the fine level L is the fine slot's volume size minus
one. For the coarse level it is the coarse slot's volume size minus one,
shifted right by one bit. You normally commit both slots of a buffer with the
same volume size.

The footprint is the eight voxels (i + dx, j + dy, k + dz) for dx, dy, dz in
0 and 1, after step 4. Every interpolation is

    lerp(a, b, w) = a + (((b - a) w + 128) >> 8)

with a and b zero-extended to 17 bits, an 8-bit unsigned weight, and an
arithmetic shift. The result always lies between a and b. The trilinear value
is four lerps along x, two along y and one along z. The sample value is
lerp(fine value, coarse value, lod). With lod 0 the value equals the fine
value, and the block does not read the coarse brick.

The gradient is taken from the fine footprint after step 4. Each component is
the sum of the four voxels on the footprint's upper face on that axis minus
the sum of the four on its lower face (for x, the voxels with dx = 1 minus
those with dx = 0), a signed 19-bit value.

The reference model in ``model/`` computes every sample bit for bit.

Throughput and latency
----------------------

The block issues one sample every two cycles while a ray context holds a live
segment whose buffer is ready and it has room in its output queue. It keeps that rate with one
segment or many, so the sustained rate is 500 samples per 1000 cycles while
descriptors arrive ahead of need and ``sample_ready`` stays high.

A sample's result reaches the sample port at most 15 cycles after its coarse
footprint is issued. With the block idle, the first sample of a descriptor is
presented on the sample port at most 20 cycles after the cycle of the
descriptor's transfer.

Samples of one descriptor leave in index order. Samples of different
descriptors interleave in an order that is not specified, so give segments in
flight distinct tags. Backpressure on ``sample_ready`` stops the issue of new
samples once the output queue has no room. It never drops or reorders a
sample.

Registers
---------

The registers are reached over AXI4-Lite on ``axi_clk``, with 32-bit data and
an 8-bit byte address. Access is by whole words: address bits 1:0 are ignored,
and ``axi_wstrb`` selects the bytes that a write changes. Reserved bits read as
zero. An address with no register reads as zero and ignores writes, with an
OKAY response. A write to a read-only register is ignored, with an OKAY
response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``VOLUME_SIZE_XY``
     - read/write
     - 11:0 volume size x minus one, 27:16 volume size y minus one
   * - 0x04
     - ``VOLUME_SIZE_Z``
     - read/write
     - 11:0 volume size z minus one
   * - 0x08
     - ``ORIGIN_XY``
     - read/write
     - 11:0 brick origin x, 27:16 brick origin y, in voxels of the slot's level
   * - 0x0C
     - ``ORIGIN_Z``
     - read/write
     - 11:0 brick origin z, 16 face clamp x, 17 face clamp y, 18 face clamp z
   * - 0x10
     - ``SLOT_COMMIT``
     - write, read
     - Write: 1:0 slot to commit. Read: 3:0 slots committed and not yet active
   * - 0x14
     - ``STATUS``
     - read
     - 1:0 buffers referenced by a live descriptor, 11:8 number of ray contexts
   * - 0x20 + 8s
     - ``SLOT_ORIGIN_XY`` (s = 0 to 3)
     - read
     - Active origin x and y of slot s, as in ``ORIGIN_XY``
   * - 0x24 + 8s
     - ``SLOT_ORIGIN_Z`` (s = 0 to 3)
     - read
     - Active origin z and face clamp flags of slot s, as in ``ORIGIN_Z``

Every register resets to zero on a core reset, except ``STATUS`` 11:8, which
always reads the number of ray contexts.

The block serves one access at a time. When a read and a write are both
waiting, the write is served first. A write waits only once both its address
and its data are valid, so a read is served while a write lacks either.

Configuring a slot
~~~~~~~~~~~~~~~~~~

The registers at 0x00 to 0x0C are a staging copy. To set up a slot, write
them, then write the slot's number to ``SLOT_COMMIT``. The commit copies the
staging registers into the slot's committed copy and marks the slot
committed. The committed copy becomes the slot's active configuration when
a fill transfer for that slot with miniblock (0, 0, 0) next leaves the fill
queue, even one that transferred before the commit, which it does once every descriptor accepted before it on the same
buffer has finished reading. That transfer and every later one of the brick
are replicated with the new face clamp flags.

A ray therefore samples with the configuration that the fills accepted before
it established, whatever you write to the staging registers while it is live.
A commit that follows an earlier commit of the same slot before its miniblock
(0, 0, 0) leaves the fill queue replaces it. Writes to the staging registers after a commit
do not change the committed copy. A write to ``SLOT_COMMIT`` commits only when
its strobe for byte 0 is set. A commit that lands in the same cycle as the
activation of that slot stays committed for the next miniblock (0, 0, 0), and
the activation takes the copy committed before it.

``STATUS`` bits 1:0 show a buffer as referenced while a descriptor for it
waits in the input stage or holds a ray context. Reads already issued are not
counted, so the flag can fall a few cycles before the last read of the
buffer.

Ordering of fills and rays
--------------------------

Fills and descriptors are ordered per buffer by the cycle of their transfer.
A descriptor that transfers in the same cycle as a fill beat for its buffer is
the older of the two.

* A descriptor reads exactly the fill beats for its buffer that transferred
  before it, and none that transferred after it.
* A fill beat for a buffer waits in the fill queue until every older
  descriptor for that buffer has finished reading, and ``fill_ready`` falls
  while the queue is full. Fill beats for a buffer with no older descriptor
  proceed at one per cycle.
* A descriptor takes a free ray context in order of transfer and waits there,
  without holding up the other contexts, until every older fill beat for its
  buffer has been written. While every context is taken, later descriptors
  wait in the input stage.
* Fill beats are written in the order of their transfer.

The fill queue holds two beats and serves them in order, so a beat for one
buffer can wait behind a beat for the other.

A waiting beat leaves the queue a fixed time after the last read of the older
descriptors on its buffer. You can see this at the ports while the queue is
full and ``fill_ready`` is low. The waiting beat is then the older of the two
beats in the queue, and its older descriptors are those on its buffer that
transferred before it or in the same cycle. ``fill_ready`` rises again exactly
11 cycles before the cycle in which the last sample of those descriptors
transfers on the sample port, provided that ``sample_ready`` was high in each
of the 40 cycles up to and including that transfer. Backpressure can only
delay the sample, so ``fill_ready`` always rises at least 11 cycles before it.

Reset
-----

``rst_n`` and ``axi_rst_n`` assert asynchronously and release through
synchronisers in their own clock domains. The block accepts nothing on a port
while the logic behind it is in reset: ``ray_ready``, ``fill_ready`` and
``sample_valid`` are low during a core reset, and ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low
during a register interface reset.

A core reset alone clears the ray contexts, the sample pipeline, the output
queue, the fill queue, every register and each slot's committed and active
configuration, volume size included, drops the samples in flight, and
leaves the contents of all four slots undefined. The register interface keeps
running and sees the core reset through a synchroniser. Count the rising edges
of ``axi_clk`` from the fall of ``rst_n``, where an edge at the same instant as
the fall counts as edge 1. The reset takes effect in the register interface
by edge 4. An access whose response is presented (``axi_bvalid`` or
``axi_rvalid`` rises) at edge 3 or earlier may complete with OKAY: the core
applied it before the reset, which then cleared it, and a read returns the
value from before the reset. Every other access that meets a core reset, or
that starts while the core is in reset or recovering from it, completes with
SLVERR and has no effect. The first access that completes with OKAY after a
core reset is applied to the reset configuration.

A register interface reset alone leaves the core running and its
configuration intact. A write that it interrupts is applied whole or not at
all. After the reset ends, the first access is served normally.

The register interface restarts its handshake with the core before it serves
an access. Count the rising edges of ``axi_clk`` after ``axi_rst_n`` rises,
where an edge at the same instant as the rise counts as edge 1. In functional
operation no access transfers on the address or data channels before edge 6,
because the reset synchroniser takes two edges and the restart another three.
With ``test_mode`` high the synchroniser is bypassed, and no access transfers
before edge 4, even for a reset pulse that falls between two edges.

After either reset ends, the block accepts a transfer on the ports of that
domain in the first cycle in which it shows ready. You can read
``STATUS`` to see that the core has left reset: until it has, reads complete
with SLVERR.
