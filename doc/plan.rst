Implementation plan
===================

The volume texture sampler (``vts``) is one flat block on IHP SG13G2 that feeds the compositor of
the rendering processor with one filtered sample every two core cycles: 66.5 million samples per
second at 133 MHz, enough for a 128 x 128-ray image at 128 samples per ray and 30 volumes per
second. This document is the block's specification below its ports. The ports, registers and
their behaviour are in the interface specification (``doc/interface.rst``), which you need beside
this one.

Data flow
---------

Descriptors enter a two-entry input stage at the south pins and wait there for a free ray context.
The context table issues one sample every two cycles, round robin over its live contexts: a fine
footprint request in one cycle and the coarse footprint request of the same sample in the next.
The footprint address unit turns each request into eight bank addresses, a parity, three weights
and three replacement flags, and its issue register drives the address pins of the eight SRAM
banks on the north edge. Each bank captures its read data in a register under its macro. The read
return crosses to the central datapath, where the tap crossbar unscrambles the banks into taps, the
lerp tree interpolates the fine footprint and one cycle later the coarse one, the mip blend mixes
the two, and the gradient unit forms the fine footprint's face-sum differences. The output queue
holds the samples for the sample port.

Fill beats enter a two-entry fill queue at the south pins, wait there while older descriptors
still read their buffer, are replicated at the volume's faces, and travel north through transit
registers to each bank's write register.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
   * - ``ray_context_table``
     - Input stage, ``CONTEXT_COUNT`` contexts (4 to 12), round-robin issue, position and lod
       stepping with saturation, the descriptor side of the fill ordering
   * - ``footprint_address``
     - Volume limit, origin subtraction, brick clamp, bank addresses, parity, weights, replacement
       flags, issue register
   * - ``bank`` (8)
     - SRAM wrapper with its fill-write and read-capture registers and its port clock gates
   * - ``tap_crossbar``
     - Tap t takes bank t XOR parity, then replaced upper taps take their lower neighbours
   * - ``lerp_tree``, ``lerp``
     - Seven two-stage lerp units (4 x, 2 y, 1 z) shared by both levels
   * - ``mip_blend``
     - Lerp between the fine value, held one cycle, and the coarse value, weight lod
   * - ``gradient``
     - Face sums and differences of the fine taps, delayed to meet the value
   * - ``sample_pipeline``
     - Connects the units above and carries each sample's metadata
   * - ``fill_path``
     - Fill queue, configuration activation, edge replication, transit registers, fill ordering
   * - ``sample_output``
     - Output queue with one credit per entry
   * - ``register_file``
     - AXI4-Lite slave in ``axi_clk``, handshake into ``clk``, staging, committed and active
       configuration
   * - wrappers
     - ``sram_2p_256x16``, ``clock_gate`` (``sg13g2_slgcp_1``), ``reset_synchronizer``,
       ``bit_synchronizer``

Memory organisation
-------------------

The eight banks are ``RM_IHPSG13_2P_256x16_c2_bm_bist`` macros (419.95 x 136.97 um, pins on the
bottom edge on Metal2). Port A only writes and port B only reads, so fills never take a read
cycle. The wrapper ties the BIST inputs off, ``A_DLY`` and ``B_DLY`` to 1 as the macro's datasheet
asks, and the bit masks to all ones.

A voxel at brick-local (x, y, z) lives in bank ``{z[0], y[0], x[0]}`` at address
``{slot[1:0], z[2:1], y[2:1], x[2:1]}``. Any 2 x 2 x 2 footprint therefore touches every bank once,
which is the eight-way interleaving of "Architectures for Real-Time Volume Rendering" (section 3),
and a fill miniblock, whose origin is even on every axis, writes the same address in all eight
banks, which is the miniblock storage of the same paper (section 5). Four slots of 64 miniblocks
fill the 256 words of each bank exactly.

Pipeline and latency
--------------------

Cycles count from the clock edge that loads a sample's coarse footprint into the issue register
(edge 0). The fine footprint runs one cycle ahead through the same stages.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Issue register in ``footprint_address`` (drives the SRAM address pins)
   * - 1
     - SRAM captures the address
   * - 2
     - Bank-local read-capture register (5.1 ns clock to data at the slow corner)
   * - 3
     - Read return register at the central datapath, one slice for each bank with its own gate and
       its own copy of the tap selects
   * - 4
     - Tap crossbar register
   * - 5, 6
     - x lerps
   * - 7, 8
     - y lerps
   * - 9, 10
     - z lerp
   * - 11, 12
     - Mip blend, gradient aligned
   * - 13
     - Output register, sample at the port

The latency limit is 15 cycles, so two cycles are left for stages that placement may add.

Ordering of fills and rays
--------------------------

The interface specification states the rule: fills and descriptors are ordered per buffer by the
cycle of their transfer. It is built with a fill sequence number per buffer.

* ``fill_accepted[b]`` counts the fill beats for buffer b that have transferred, and
  ``fill_written[b]`` those whose SRAM write has happened. Both are 4 bits and wrap.
* A descriptor records ``seen = fill_accepted[b]`` at its transfer, not counting a beat in the same
  cycle. Its context issues only while ``fill_written[b] == seen``.
* The fill beat numbered n at the head of the fill queue leaves only when no live descriptor for
  its buffer, in the input stage or in a context, has ``seen <= n``, and no request for its buffer is
  in the request register or the issue register.

A live descriptor holds every younger beat for its buffer in the fill queue, so at most two beats
transfer after it and ``fill_written[b]`` can't pass its ``seen``. Equality is therefore exact and 4
bits are enough. Each wait is on strictly older traffic, so the two waits can't form a cycle.

A context's reference ends when it issues its last coarse request. Its reads are then in the
request or issue register, which the fill queue also checks, and a write happens at least two
cycles after the beat leaves the queue, so the last read always precedes the write.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 7.52 ns
     - 20 ns
     - 0.23 ns
     - 0.05 ns
   * - ``axi_clk``
     - 15.04 ns, asynchronous to ``clk``
     - 20 ns
     - 0.45 ns
     - 0.05 ns

Each reset asserts asynchronously and releases through a two-stage ``reset_synchronizer`` in its
own domain, which ``test_mode`` bypasses. The only data crossing is the register access handshake.
It is four-phase and idles low. The register interface raises a request after loading its hold
registers (address, data, strobes, direction, without reset), the core performs the access once
and sets a register ``served`` at that edge, raises its acknowledge from ``served`` one edge later
while it holds the read data stable, and both fall in turn. The core
side has a ready flop, cleared by the core reset, that it sets only once the request is low and the
register interface has confirmed through a synchroniser that it has seen ready low. The register
interface sees a core reset only through its synchronised copy of ready, which only its own reset
clears, so all of its registers see the fall at the same edge of ``axi_clk``, at most three edges
after the reset. A request that it raises on a copy from before the reset meets the core's cleared
ready flop, so no ready from before a core reset can apply an access after it. While its copy of
ready is low, the register interface answers every access with SLVERR and drops its request.

The hold registers and the core's read data have no reset and are read by the other domain, so a
reset of their own domain must not load them. Each of their clock gates is enabled by an AND of
registers that the reset takes towards 0: the port's ``idle`` flag (cleared, in place of a decode of
the state) and the inverses of its two synchronisers (set), and the core's ``ready``,
``request_sync`` and ``unacknowledged`` (all cleared, ``unacknowledged`` standing in for the
inverse of ``served``). However the reset reaches these registers, the enable can only fall.

No register that tells the other domain to take data changes at the edge at which that data is
loaded or read. The hold registers load at the edge at which the port leaves IDLE, and the request
rises at the next edge at the earliest, and only while a register ``starting``, cleared by the
register interface reset and set for exactly the edges spent in START, marks that state. A reset
that reaches bit 1 of the state register (START is 2'b01, RESPOND 2'b11) before the rest of the
port can turn RESPOND into START for an edge, but ``starting`` is already clear there, so the
request stays low and the core can't repeat an access that has completed. The core loads
``read_data``, or reads the hold registers
for a write, at the access edge, and its acknowledge rises one edge later. A core reset that
reaches the configuration registers just before the access edge can make ``read_data`` load a
cleared or partly cleared word, but it then reaches ``served`` or the acknowledge before the next
edge, so the acknowledge does not rise and the port answers SLVERR. A reset that arrives between
the two edges leaves the word from before the reset in ``read_data``, and an acknowledge that rises
and is cleared at once can only return that word. This needs the reset's assertion to reach all
of its registers within much less than a period: ``scripts/reset_spread.tcl`` times the fall from
each reset synchroniser to every reset pin behind it on the routed block, at slow and fast, and
fails if the spread exceeds half the period of the reset's clock (3.76 ns for ``rst_n``,
7.52 ns for ``axi_rst_n``). The other half covers the clock skew between the registers and their
setup and recovery times. The register interface takes ``axi_rdata`` at the edge at which it drops
its request; its own reset clears both ``axi_rdata`` and ``axi_rvalid``, so a partial load there is
never presented.

The block is one flat level, so its timing is already flat and no budget is split between levels.

Clock tree
----------

The ``clk`` tree is built by ``flow/cts.tcl`` in four parts, so that every register sees the same
number of buffers between the pin and its gate.

* The trunk runs from the west ``clk`` pin to the centre of the logic area (about 1.86 mm) through
  ``sg13g2_buf_16`` repeaters no more than 450 um apart.
* Three binary levels of equal wires split the trunk into eight taps along the logic area, one for
  each 437.5 um region under a bank.
* Each clock gate takes its clock from the tap of its region. A gate whose registers spread over
  several regions is copied into every region that holds at least eight of them, so no gated net
  crosses the block. The copies share the gate's enable. Gates are then moved from the centre of
  their registers toward the tap as far as the setup slack of their enable allows, which keeps the
  ungated wiring short. Ungated registers get one ``sg13g2_buf_8`` per region in place of a gate.
* The tree builder adds leaf trees below the taps and the gates only, in clusters of at most eight
  sinks, because Liberty's fanout limit of 8 binds clock nets too. A leaf buffer left with more than
  eight loads gets a twin. It builds its trees in ``sg13g2_buf_4``. Where one buffer drives two
  leaf buffers that together drive eight registers or fewer, one of them takes the other's
  registers. Each leaf buffer that drives only registers is then sized to its load, from
  ``sg13g2_buf_2`` up to ``sg13g2_buf_8``, the smallest that keeps the slew at its registers within
  0.125 ns at the slow corner (see Clock network power).

The bank gates stay beside their SRAM, so that each macro's clock pins branch from the same point
as the bank's address and capture registers. After the leaf trees are built, the branches are
balanced. A branch that is early against the 80th percentile of its domain gets ``sg13g2_buf_2``
padding after its gate, so that the padding is gated too. The SRAM clock branches are not padded
and stay early: their address and data pins ask 0.7 to 0.95 ns of hold at the slow corner, and an
early SRAM clock gives the read path the time that it takes from the write path into the SRAM
(see Clock network power). ``axi_clk`` clocks few registers and has
one branch from its west pin.

Sign-off limits the slew at every clock pin to 150 ps at the typical corner, which the flow does
not time. A pin's slew at typical never exceeds its slew at slow, since the cells are slower at
slow and the wires are the same, so the tree stage holds every clock pin to 0.135 ns at slow on
placement estimates and leaves 15 ps for routing. A net over the limit gets the next larger
buffer, or a buffer after its gate. Leaf nets whose loads lie more than 100 um from their driver
get a buffer at the loads and one more for each further 500 um. Such far leaves come from the
twin split and the gate copies, and one of them had 969 um of wire and 0.37 ns of slew behind a
``sg13g2_buf_16``. A first limit of 0.19 ns at slow, scaled by the cells' slew ratio of 1.54
between the corners, left a pin at 0.152 ns at typical, because the leaf wires set most of the
slew.

Hold at the SRAM inputs is repaired before general hold repair, with a chain of delay cells at
each address and data pin inside the bank's strip, sized by the pin's miss at both corners.
The flow times no hold path from ``scan_en`` and ``test_mode``, which sign-off holds constant in
both modes. Timed from the clock edge they reached every scan enable and, through the reset
bypass, every reset pin. Their 5,000 hold misses cost delay cells that sign-off never checks.
In run r08 their repair ran for over 40 minutes, undoing buffer after buffer. Repair without its
setup test finished in two minutes but put 2.5 ns of setup miss on the scan enable paths into the
clock gates, so the undone buffers were most likely those on the scan enable tree. Setup from both
ports stays timed.

The scan enable tree is built again once the clock tree stands. Placement repair gives
``scan_en``'s 6,841 loads (flop scan enables and the clock gates' test inputs) a tree of about
1,200 ``sg13g2_buf_2`` that follows no plan, and the gate copies made at the tree stage join it
wherever their original gate hung. In run r19 that put a gate's test enable 16 buffers and 6.29 ns
behind the pin. The tree stage removes those buffers and builds the distribution in the clock
tree's shape: a trunk of ``sg13g2_buf_16`` from the west pin to the centre of the logic area,
three binary levels to a tap in each of the eight regions, and under each tap a cluster tree of
``sg13g2_buf_8`` and ``sg13g2_buf_4`` (at most eight loads a buffer) with three levels in every
region. Every load then sees about the same delay. The test control window (integration notes,
Scan test) starts later the faster the quickest branch is and ends earlier the slower the slowest
branch is, so its width falls with the spread between branches. In run r20 the window for
``clk`` is 1.977 to 6.619 ns after the edge at the narrowest, against 2.156 to 5.129 ns with
placement repair's tree in run r18.

In run r07 the tree had 235 gates after copying and 2,197 buffers. On the final parasitics the
``clk`` sinks arrive between 2.325 and 2.984 ns at the slow corner (0.659 ns of skew, mean
2.566 ns), 1.522 to 1.952 ns at typical and 1.071 to 1.357 ns at fast. The earliest sinks are the
sample output's write pointer and the fill path's write data, and the latest are the fill path's
skid entry, whose leaves got a buffer each from the slew pass. These are port registers, so the
port registers spread by 0.331 ns about their mean at slow (0.216 ns at typical, 0.147 ns at fast).
None of the 20 worst setup paths runs between these ends. The worst lerp path is launched 0.033 ns
later than it is captured, and the worst gradient path 0.140 ns (``tap[34]`` at 2.679 ns into
``lower_sum[52]`` at 2.539 ns). The rest of the launch and capture difference on these paths is
the 5% derate on the 2.6 ns insertion delay, about 0.25 ns, which a shorter trunk would reduce.
The clock pins see at most 0.100 ns of slew at typical. ``make clock-report`` gives these
figures, the sinks at both ends and each bank's clock pins against its capture, write and issue
registers, on the final database at the slow, typical and fast corners.

Test and clock gating
---------------------

Full scan with ``sg13g2_sdfrbpq_1``: eight chains on ``clk`` and one on ``axi_clk``, stitched by
location after global placement, with their ports on the west edge. No chain mixes clocks or ends on
a synchroniser's first stage. Every pipeline stage, queue entry, context and register group is
behind a ``clock_gate`` enabled by the valid of the data that enters it, with ``scan_en`` on the
gate's test input. Only valid bits, counters and state machines run on the free clock.

For a sample at lod 0 the coarse footprint is not read (``B_MEN`` low and port B's clock gated), and
the coarse pass through the lerp tree has its valid low, so the multipliers see no new operands.
The mip blend then passes the fine value, which equals the lerp with weight 0 bit for bit.

Power
-----

Power is measured at the typical corner (1.20 V, 25 C) on the final netlist with its extracted
parasitics and propagated clocks, standard cells only, with activity from three bench runs.
``make power-final`` runs each of them on the netlist, then replays the window on a traced copy of
the netlist and keeps the window's VCD beside the figures in ``build/checks/power_final/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Window (ns)
     - Limit
   * - full (``workload``)
     - Samples at the peak rate, every sample at fractional lod, fills writing the idle buffer on
       three cycles in four
     - 3,237 to 48,613
     -
   * - partial (``partial``)
     - A quarter of the peak sample rate and of the fill rate, half the samples at lod 0
     - 3,343 to 32,686
     - 40% of full
   * - idle (``idle``)
     - Clock running, no rays, fills or register traffic
     - 3,264 to 25,824
     - 15% of full

Each instance is counted in one group. The clock tree holds the clock buffers and gates with the
wires they drive, and the internal power of every register's clock pin. The SRAM interface holds
the bank registers, the SRAM hold delay cells and the logic that drives the SRAM pins and the bank
registers. The lerp tree and the gradient hold their own registers and the logic that feeds them.
Registers are all other registers without their clock pins, and the rest is the logic in front of
them, the port buffers and the tie cells. Logic and repair buffers count with what they drive,
split evenly when they drive several groups (703 cells).

Power by group on the final database of run r07, with ``scripts/power.py`` of commit 1c923f3 (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Full
     - Partial
     - Idle
   * - Clock tree
     - 24.51
     - 9.09
     - 4.38
   * - (of which register clock pins)
     - (9.95)
     - (2.98)
     - (0.80)
   * - Registers
     - 9.47
     - 1.47
     - < 0.01
   * - SRAM interface
     - 2.61
     - 0.53
     - < 0.01
   * - Lerp tree
     - 7.84
     - 0.99
     - < 0.01
   * - Gradient
     - 2.69
     - 0.23
     - < 0.01
   * - Rest
     - 6.27
     - 1.01
     - < 0.01
   * - Standard cells
     - 53.37
     - 13.32 (25.0%)
     - 4.39 (8.2%)

At full load the cells split into 33.65 mW internal, 19.71 mW switching and 0.011 mW leakage.
Idle power is almost all clock tree: 3.59 mW in the clock buffers and gates above and at the
gates, which run whether or not a gate is open, and 0.80 mW in the clock pins of the registers on
the free clock. So the gates sit as close to the trunk as their enables allow.

Sign-off reports a figure of its own (``power_mw``), which is not the specification's figure. It
counts toggles over the whole ``workload`` run, from reset through configuration, the first fill
and the final drain (50,903 ns), rather than the window between the first and the last sample. It
extracts its own parasitics, uses the typical standard-cell and SRAM Liberty with the functional
constraints and propagated clocks, adds the eight SRAM macros and leaves glitches out. On run r07
it gives 68.26 mW: 49.41 mW of standard cells and 18.86 mW of SRAM (clock network 13.52,
sequential 22.62, combinational 13.27 mW; internal 50.46, switching 17.79, leakage 0.011 mW). The
project's script, replaying the same whole run, gives 49.64 mW of cells and 18.78 mW of SRAM,
68.42 mW in all. So the gap to the 53.37 mW full-load figure is the SRAM, which the specification
leaves out, less about 3.7 mW for the quieter set-up and drain around the window. Run r06's
68.08 mW is the same figure on that run's build. Its 53.46 mW full-load figure was taken with
ideal clocks.

Clock network power
-------------------

``scripts/clock_power.py`` splits the clock tree group of the power figures (see Power) by level of
the tree and by register group. It reads what ``scripts/power.py`` leaves in its build folder (each
run's instance powers, the register clock pin terms and the window's activity dump) and the pin and
wire capacitance of every net from the same database and parasitics. It walks the clock network
from the two clock ports. Each cell's internal and leakage power counts at its level, its switching
power is split between the pins it drives and the wires by the net's pin and wire capacitance, and
the register clock pins are the internal power of the registers' ``CLK`` pins. The levels must add
up to the clock tree group that ``scripts/power.py`` forms, or the script fails; it failed when a
clock buffer in a copied table was given a logic cell's name. ``make clock-power-final`` runs it on
the routed block (in the sign-off target's checks), and ``make clock-power-cts`` on the clock tree
stage, where ``scripts/power.py --propagated`` propagates the clocks over the placement estimate.
On run r10's clock tree stage that estimate read 52.48 mW at full load and 24.71 mW in the clock
network, against 53.10 and 24.66 mW on the routed block. The windows and the routed-block figures
are unchanged, and on run r10's final database the script as changed for the option gave 53.104,
13.187 and 4.298 mW for full, partial and idle load, the figures of release 1.2. Power at the
clock tree stage leaves out the hold stage's cells, about 0.7 mW at full load in run r13.

Clock network by level on the final database of run r10 (release 1.2), mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Full
     - Partial
     - Idle
   * - Trunk repeaters (``sg13g2_buf_16``)
     - 5
     - 0.12
     - 0.12
     - 0.12
   * - Distribution tree (``sg13g2_buf_16``)
     - 16
     - 0.37
     - 0.37
     - 0.37
   * - Tap buffers (tree builder, above the gates)
     - 67
     - 1.04
     - 1.04
     - 1.04
   * - Clock gates
     - 218
     - 0.91
     - 0.58
     - 0.43
   * - Leaf buffers below the gates (``sg13g2_buf_8``, 22 ``sg13g2_buf_16``)
     - 1,740
     - 7.53
     - 1.69
     - < 0.01
   * - Balance buffers below the gates
     - 257
     - 0.53
     - 0.12
     - < 0.01
   * - Slew buffers below the gates
     - 14
     - 0.14
     - 0.03
     - < 0.01
   * - Free-clock buffers
     - 66
     - 0.65
     - 0.65
     - 0.65
   * - Register clock pins
     - 6,608
     - 10.09
     - 3.01
     - 0.80
   * - Clock wires
     -
     - 3.28
     - 1.42
     - 0.88
   * - Clock network
     -
     - 24.66
     - 9.03
     - 4.29

By register group at full load, a group being a gate with its copies or the registers on a free
clock, the script counts the gated clock's rising edges (open edges), the edges at which at least
one of the group's registers changes (change edges), and the registers whose changes fall, 95% or
more of them, on edges of one parity of the two-cycle sample rhythm (half-rate registers). The
largest groups on run r10:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Open
     - Change
     - Half-rate
     - mW
   * - ``clk`` above the gates (trunk, distribution, taps, gate clock pins)
     -
     - 100%
     -
     -
     - 2.25
   * - ``u_lerp_tree.g_stage[0]``
     - 180
     - 99.9%
     - 99.9%
     - 0
     - 1.62
   * - free ``clk``
     - 129
     - 100%
     - 100%
     - 11
     - 1.44
   * - ``u_tap_crossbar.u_tap_gate``
     - 128
     - 99.8%
     - 99.8%
     - 0
     - 1.06
   * - ``u_fill_path`` write, head, replicated and transit gates
     - 548
     - 75.0%
     - 75.0%
     - 0
     - 3.89
   * - ``u_ray_context_table.u_request_gate``
     - 157
     - 49.9%
     - 49.9%
     - 140
     - 0.78
   * - ``u_gradient.g_stage[0]`` to ``[4]``
     - 336
     - 50.0%
     - 49.2%
     - 336
     - 1.55
   * - Bank write registers (8 gates)
     - 200
     - 100%
     - 100%
     - 0
     - 1.74

What the table shows, and what each fix was to save:

* The gating matches the data. Over all gated groups the branch power spent on open edges without
  a change is 0.37 mW. The two-cycle rhythm wastes no clock edge: every half-rate register sits in
  a group whose gate opens at half rate already, and the groups open on 99.8% or more of the edges
  (lerp tree, tap crossbar, read return, issue) carry the fine footprint on one edge and the coarse
  one on the next, so they hold no half-rate register. So no RTL change has the table behind it,
  with one small exception: each bank's write register loads once more after a write to clear its
  enable, so at three fills in four cycles its 24 address and data registers take a quarter of
  their edges for nothing, about 0.2 mW for the eight banks at the register clock pins' rate. That
  change was tried in run r14 and taken out again (see below).
* The leaf buffers are the largest share that the tree can change: 1,740 buffers, all
  ``sg13g2_buf_8`` but 22 ``sg13g2_buf_16`` (7.53 mW, 31%). The tree builder's H-tree halves each
  region until it holds eight sinks or fewer, so its 1,300 last buffers drive 6,440 registers, five
  on average within 50 um, and the 440 above them drive two to eight buffers each. A ``sg13g2_buf_8`` takes 0.041 pJ of internal energy per edge and has an
  8.6 fF input; ``sg13g2_buf_4`` takes 0.020 pJ and 3.7 fF, ``sg13g2_buf_2`` 0.011 pJ and 2.6 fF.
  Sizing the last buffers to their load was to save about 3 mW, the branch buffers in
  ``sg13g2_buf_4`` about 0.8 mW, and merging half-full leaf pairs about 0.3 mW.
* The trunk and distribution ``sg13g2_buf_16`` repeaters take 0.49 mW; ``sg13g2_buf_8`` was to save
  about 0.2 mW.
* Gates far from their sinks: all 184 gate sites sit at their tap, and the large gated groups are
  open on 75% to 100% of the edges at full load, so moving a gate changes which wire is gated but
  not the wire that switches at full load. The 82 gate copies cost about 0.33 mW of gate power but
  keep gated nets from crossing regions; they stay.
* The register clock pins (10.09 mW) and the wires (3.28 mW) follow from the registers that capture
  at full load and their spread. Nothing in the tree takes them down.

Each fix was judged on run r10's placement with ``make clock-power-cts`` (full-load estimate of the
clock tree stage; the balanced ``clk`` branch latencies at the slow corner give the skew the tree
leaves to the later stages, 0.184 ns in run r10):

.. list-table::
   :header-rows: 1

   * - Trial
     - Full load (mW)
     - Clock network (mW)
     - Balanced branches (ns)
     - Taken
   * - Run r10's tree
     - 52.48
     - 24.71
     - 2.838 to 3.022
     - (release 1.2)
   * - Every tree-builder buffer sized, 0.110 ns
     - 48.53
     - 20.77
     - 3.130 to 3.642
     - no: latencies spread over 1.2 ns before balancing
   * - The same, with ``sg13g2_buf_8`` repeaters and clusters of up to 100 um
     - 48.54
     - 20.79
     - 3.196 to 3.845
     - no: no gain
   * - Own clustering of each gated net into clusters of eight
     - 48.94
     - 21.11
     - 2.871 to 3.953
     - no: balancing left 1.08 ns, slew 0.158 ns
   * - Last buffers sized, 0.110 ns
     - 49.39
     - 21.63
     - 2.868 to 3.025
     - replaced by the next
   * - Last buffers sized, 0.125 ns
     - 49.04
     - 21.28
     - 2.873 to 3.025
     - yes (run r11)
   * - And the branch buffers sized from ``sg13g2_buf_4``
     - 48.29
     - 20.51
     - 3.125 to 3.430
     - no: 0.305 ns
   * - And the tree built in ``sg13g2_buf_4``
     - 48.31
     - 20.55
     - 3.152 to 3.387
     - yes
   * - And half-full leaf pairs merged (186)
     - 48.08
     - 20.32
     - 3.152 to 3.388
     - yes (run r12)
   * - Last buffers sized, 0.125 ns, and leaf pairs merged
     - 48.88
     - 21.11
     - 2.881 to 3.034
     - no: the tree in ``sg13g2_buf_4`` gains more

The sizing slew of 0.125 ns at the slow corner stays 10 ps under the tree stage's own slew limit
(0.135 ns at slow), which is held for sign-off's 150 ps at the typical corner.

Run r13 built the last tree of the table from its own placement, and its clock tree stage read
48.08 mW at full load and 20.32 mW in the clock network, the trial's figures. By level (mW at full
load): trunk 0.12, distribution 0.36, tap buffers 0.86 (77), clock gates 0.89 (218), leaf buffers
3.75 (1,558), balance buffers 0.60 (329), slew buffers 0.07, free-clock buffers 0.40, register
clock pins 9.97, wires 3.29. Routing added about 0.6 mW to the estimate in runs r10 and r11, so
the routed block was expected near 48.7 mW, above the 47.8 mW target. Two further steps were
judged on that database:

* Repacking the leaves. Of its 1,146 buffers that drive only registers, greedy merging of any two
  with the same parent or the same buffer two levels up, eight registers at most and 100 um of
  half perimeter, finds only five more pairs. Re-clustering the registers below each such buffer
  into full clusters of eight needs 903 buffers at the least, 243 fewer, which at about 2 uW
  each at full load bounds the saving near 0.5 mW; the own clustering of the table, which did
  that below each gate, lost more to balancing than it saved.
* Sizing the data path down where it has slack, outside the clock network
  (``repair_timing -recover_power``). On all paths with slack it resized 3,110 cells and gave
  47.76 mW (-0.31 mW), with the estimate's setup TNS going from -0.40 to -21.2 ns, which the later
  repair would take back; on a fifth of them it resized 125 cells and gave 48.15 mW. Not taken.

* Leaving the SRAM clocks early. Each SRAM clock pin hangs alone on its port gate, so its branch
  was the shortest and balancing padded it with four to six ``sg13g2_buf_2`` (92 buffers in all).
  The later clock then cost the hold stage 714 delay cells at the SRAM address and data pins
  (0.43 mW at full load on run r13's routed block). With the SRAM branches left out of balancing,
  the hold stage on run r13's placement put 282 cells there, balancing added 270 buffers instead
  of 346, setup after hold repair was unchanged (-0.152 ns at slow on placement estimates), and
  the full-load estimate after hold repair fell from 48.87 to 48.27 mW (clock network 20.32 to
  20.05 mW, SRAM interface 2.61 to 2.28 mW). Taken, in run r15.
* Run r14 carried that step together with a gate of its own for each bank's write address and data
  registers, so that they load only with a write. The RTL change moved synthesis and placement:
  the routed block had 231 gates after copying (218 in run r13), its balanced ``clk`` branches
  spread over 0.439 ns (0.236 ns), and hold repair added 1,218 buffers (965). Register clock pins
  fell by 0.21 mW and the SRAM interface by 0.30 mW, but the tree, its wires and the hold buffers
  rose by more, and the full load came to 48.97 mW against run r13's 48.80 mW. The RTL change was
  taken out, and run r15 carries the clock change alone on run r13's netlist and placement.

Run r15 (release 1.3) gave 48.15 mW at full load on the routed block, with 20.02 mW in the clock
network, 0.35 mW above the 47.8 mW target. What is left above it is mostly the register clock pins
(9.98 mW, half of the clock network) and the clock wires (3.20 mW), both set by the registers that
capture at full load and by their spread over the block.

Floorplan
---------

The SRAM row fixes the width. Eight macros of 419.95 um with seven gaps of 20 um make a row of
3499.6 um, so the core is 3499.68 um wide on the placement grid. The height follows from the
area at 52% starting utilization, measured at floorplan on the netlist after scan replacement and
before any repair buffering, in whole rows of 3.78 um.

The outline was fixed at RTL freeze on the frozen netlist (991,268 um2 at synthesis, 460,164 um2
of it SRAM, with the scan flops and tie cells added):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 3499.68 x 616.14 um (163 rows), 2,156,293 um2
   * - Die
     - 3519.84 x 638.82 um
   * - Aspect ratio
     - 5.68:1 (core), long side south
   * - Starting utilization
     - 51.7%, cells and macros together

``flow/floorplan.tcl`` keeps the 163 rows and reports how many rows the current netlist would
need for 52%, so that a later netlist change shows up without moving the outline.

The specification asks for an outline of about 1.6:1 with the long side south, and for one row of
banks along the north edge. Both can't hold at 52%. A 1.6:1 die as wide as the row would be about
2.2 mm tall and 7.7 mm2, at about 14% utilization. Two rows of four banks would give about 1.6:1
at 52%, but they break the single row, and the upper row's pins would face the lower row's backs,
with every upper-bank signal escaping sideways through a channel, because no signal layer crosses
a macro from north to south. The block keeps the single row, its pin direction and the 52% start,
and the aspect ratio (5.68:1) stays an open item for the owner of the requirements.

* The banks sit in one row, 0 to 7 from west to east, in orientation R0 (pins south), with their
  top edges on the core's north edge and hard placement blockages over the 20 um gaps.
* A strip of 11 rows (41.6 um) under each macro holds that bank's registers, next to its pins.
  Each read-capture register sits in the strip's top row with its D pin under the ``B_DOUT`` pin
  that feeds it. The output pins stand 17.7 um apart, and a scan flip-flop is 16.8 um wide.
* Each SRAM input that logic drives (36 a bank) gets an ``sg13g2_antennanp`` diode in a free site
  of the strip, within 40 um of its pin, before global routing. The kit's antenna deck takes a net
  as protected when a diode or a driver's junction lies anywhere on it, also where only a higher
  metal joins it. ``make antenna-final`` runs the same rules with a junction counted only where
  it is joined, and accepts a cumulative ratio up to 220 against the rule's 200. On run r07's GDS
  it found two nets into bank 0's SRAM at 231.8 and 261.4.
* The central datapath sits at the south centre, under banks 3 and 4, so the read return travels
  at most about 1.75 mm east or west.
* The south edge carries the three wide ports on Metal2 at a 1.92 um pitch, in one span centred on
  the core: ``fill_*``, ``ray_*``, ``sample_*`` from west to east, each as valid, ready, then data
  from bit 0.
* The west edge carries ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, the AXI4-Lite channels,
  ``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode`` on Metal3 at a 1.68 um pitch, from north
  to south. The register port sits at the west edge.
* Signals use Metal1 to Metal5. The power grid is Metal1 rails, Metal5 horizontal straps (2 um
  wide at a 10 um pitch) across the SRAM row only, joining the macros' Metal4 supply pins, and
  TopMetal1 vertical straps (2.2 um at a 75.6 um pitch), which are the block's supply pins. Over
  the logic the rails climb to TopMetal1 in via stacks under its straps. Metal5 straps there
  would have to join the rails along their length, and their via stacks wall off Metal2 and
  Metal4 (run r03). TopMetal2 is left to the chip. Static IR drop must stay within 3% per rail.

Timing budget
-------------

* SRAM read: 5.1 ns of Liberty clock to data becomes 5.36 ns with the 5% derate. With 0.23 ns of
  uncertainty about 1.9 ns is left for wire, skew and setup, so each read-capture register sits
  within 50 um of wire of the ``B_DOUT`` pin that feeds it. A read-capture register is a flip-flop
  whose D pin is driven by an SRAM read data output, directly or through buffers. The length runs
  from the pin through every buffer to the register, because a buffer that repair or the ECO puts
  at the output spends part of the same budget, which ends at the register's setup. Placement
  puts each register under its pin (see Floorplan). Run r08 gave 21.8 um at most after placement,
  and run r09 48.9 um at most on its final database. In runs r11 and r12 legalization after hold
  repair and at global route pushed one register of bank 0 from 21 to 57.5 um, the ECO buffered its
  output, and the wire through the buffer came to 100.9 um. Since then the hold and global route
  stages lock the read capture registers while they legalize the cells around them.
* Read return and address broadcast: up to 1.75 mm in one full cycle each, with repeaters.
  From the capture registers under the macros the read data runs mostly on Metal5, and an
  unbuffered net of that length reaches the registers' 0.30 pF output limit. Global-route
  estimates give Metal5 0.169 fF/um, the value that the kit's extraction rules gave over the
  routed nets of run r08, where the platform's 0.086 fF/um had read those nets at half their
  extracted capacitance. Run r09 buffered 23 of them at global route, and its ECO had one
  capacitance limit left to mend.
* Lerp: the first cycle forms the 17-bit difference, the second the 17 x 8 multiply, rounding and
  add. It is the worst placed path (run r02).
* SRAM input hold: the macro's Liberty asks 0.85 to 0.95 ns of hold on address and data at the
  slow corner and 0.3 to 0.4 ns at the fast corner, against about 0.37 ns of flip-flop clock to
  output, so each SRAM input needs about 0.6 ns of delay near its source. Hold is repaired at both
  corners.
* Fill input: 3.4 ns outside leaves about 3.7 ns after derate and uncertainty, so the fill queue
  sits at the pins.
* Scan adds about 0.18 ns to each slow-corner path. Placed timing with scan flops, clock gates, 5%
  derates and uncertainty must be within 5% of the period (-0.38 ns) before routing starts.
* The output queue needs 9 entries: from the issue decision to a freed credit the loop is 17
  cycles, which holds 9 samples at one issue every two cycles.

Timing exceptions
-----------------

The block has one data crossing, the register access handshake, and two asynchronous resets.
Every path across them keeps a bound of one core period (``set_max_delay 7.52
-ignore_clock_latency``) and loses only its hold check (``set_false_path -hold``). In each
sign-off mode the two test controls are held constant by case analysis. The flow reads one more
file, ``flow/constraints/test_control.sdc``, which leaves the test controls free for repair but
drops their hold paths. Sign-off does not read that file.

The table below is generated from the routed database by ``scripts/exception_table.py``. It
traces each exception in the timer under the constraint files of each mode and lists the timing
checks that it reaches, grouped by register. Run it again after any change to the constraints or
the layout:

.. code-block:: sh

   python3 scripts/exception_table.py --odb build/flow/final/vts.odb --out doc/exception_table.rst

.. include:: exception_table.rst
   :start-after: .. begin exceptions
   :end-before: .. end exceptions

.. include:: exception_table.rst
   :start-after: .. begin totals
   :end-before: .. end totals

Sign-off counts the same way. Its 14 exceptions are counted once each by file and line over both
modes: the ten in ``interface.sdc`` and the two case analyses of each mode. Its 2,262 excepted
endpoints add up each exception's endpoints in each mode, 296 in ``func`` and 1,966 in ``shift``
on run r09's database. A case analysis excepts no endpoint. Because each bound and its hold false
path reach the same checks, every endpoint is counted at least twice, and the distinct endpoints
are 148 in ``func`` and 983 in ``shift``.

Why each group is safe
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Group
     - Lines
     - Reason
   * - ``u_core_reset``, ``u_axi_reset`` (``RESET_B``)
     - ``interface.sdc`` 60, 62
     - Each reset asserts at once and releases through a synchroniser. At the release edge the
       first stage loads a constant 1 and the second stage loads the first stage's 0, so a
       release close to the edge can only delay the release by one cycle. The bound keeps the
       reset net within one core period.
   * - ``sg13g2_mux2_1`` and ``sg13g2_mux2_2`` inputs (``func`` only)
     - ``interface.sdc`` 60, 62
     - These are the ``test_mode`` bypass gates of the synchronisers, where ``test_mode = 0``
       stops the path. They hold no state.
   * - ``sg13g2_antennanp`` (``shift`` and the flow)
     - ``interface.sdc`` 60, 62
     - Antenna diodes that routing placed on the bypassed reset nets. They hold no state, and the
       bound only reaches the wire to them.
   * - Every other reset pin (``shift`` and the flow)
     - ``interface.sdc`` 60, 62
     - In shift mode ``test_mode`` bypasses the synchronisers, and the tester holds both resets
       inactive while it shifts, so no reset edge meets a shift edge. The flow has no case
       analysis and bounds the same paths, so placement and repair treat the bypassed reset net
       as in shift mode.
   * - ``u_request_sync``, ``u_low_acknowledge_sync``, ``u_port.u_ready_sync``,
       ``u_port.u_acknowledge_sync`` (first stages)
     - ``interface.sdc`` 69, 71, 83, 85
     - Two-flop synchronisers of single bits, so a metastable first stage settles before the
       second stage loads it, and no two bits can be seen out of step. The bound keeps the
       handshake's latency to a known number of cycles.
   * - ``read_data``, ``size_x`` to ``size_z``, ``origin_x`` to ``origin_z``, ``face`` (``D``)
     - ``interface.sdc`` 74, 76
     - These registers sit behind clock gates that open only in the cycle of an access, which
       needs the synchronised request. The hold registers are loaded at least one ``axi_clk``
       period (15.04 ns) before the request rises, their paths are bounded to 7.52 ns, and they
       do not change until the acknowledge has fallen, so the data is settled before the request
       even leaves the register port.
   * - ``u_read_data_gate``, ``g_staging_gate[*]``, ``g_slot[*].u_committed_gate`` (``GATE``),
       ``slot_committed`` (``D``)
     - ``interface.sdc`` 74, 76
     - Each enable, and the set term of the commit flag, is the access term ANDed with a decode
       of the hold registers. While no access is possible the access term holds them at 0, so a
       hold register that changes then cannot glitch an enable or set the flag.
   * - ``u_port.axi_rdata`` (``D``)
     - ``interface.sdc`` 88, 90
     - ``read_data`` is loaded at the access edge, one edge before the acknowledge rises, and
       stays unchanged while the acknowledge is high. Its paths are bounded to 7.52 ns, while
       the port loads ``axi_rdata`` at least two ``axi_clk`` periods later, after seeing the
       acknowledge through two flops. The port drops its request in that edge, so the
       acknowledge is still high. Bits 12 to 15 and 28 to 31 read as 0 and have no register.
   * - Scan flop ``SCE`` and every reset pin (flow only)
     - ``test_control.sdc`` 12
     - ``scan_en`` and ``test_mode`` change only between test phases, with at least a shift
       period to settle. Sign-off holds them by case analysis, and
       ``scripts/test_control_window.tcl`` times the part of the period in which they may change
       on the routed block.
   * - Case analyses
     - ``func_case.sdc`` 4, 7, ``shift.sdc`` 11, 14
     - They define the two modes and except no path.

The decode argument for the enables was checked in a timer session on run r09's database, with a
constant on ``request_sync``, ``acknowledge`` or ``ready`` in turn. Each time all nine enables
were constant at 0, and no path from a hold register reached ``slot_committed``. That session is
not a committed check.

Crossing assertions
~~~~~~~~~~~~~~~~~~~

The exceptions on lines 74, 76, 88 and 90 of ``interface.sdc`` rely on the hold registers and
the read data being stable while the other domain may load them. ``tb/crossing_assertions.sv``
states this as assertions bound into ``register_file``, outside the testbench that sign-off
runs:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Assertion
     - Clock
     - Holds that
   * - ``hold_write_before_request``, ``hold_word_before_request``,
       ``hold_data_before_request``, ``hold_strobe_before_request``
     - ``axi_clk``
     - the hold register changes only while the request is low before and after the edge
   * - ``hold_stable_for_core``
     - ``clk``
     - no hold register changes while the synchronised request or the acknowledge is high, in
       the cycle of the change or the one before
   * - ``read_data_stable``
     - ``clk``
     - ``read_data`` changes only at an edge before which the acknowledge was low
   * - ``read_data_gate_before_acknowledge``
     - ``clk``
     - the core's read data gate is enabled only while the acknowledge is low
   * - ``acknowledge_after_access``
     - ``clk``
     - the acknowledge is still low after the edge at which the core performs an access, so it
       never rises at the edge at which ``read_data`` loads or the hold registers are read
   * - ``read_data_taken_stable``
     - ``axi_clk``
     - the port's read data gate opens for core data only while ``read_data`` is unchanged since
       the acknowledge rose, and the acknowledge is high and was high at the edge before, or has
       been cleared by a core reset since it rose

``scripts/crossing_assertions.py`` builds the testbench with the RTL and this file in Verilator
with assertions on, and runs every testbench run. It passes when each run ends with
``BENCH PASS``, no assertion fires, and the assertions have seen hold registers change, read data
change, read data taken, and read data taken after a core reset cleared the acknowledge, over all
runs:

.. code-block:: sh

   python3 scripts/crossing_assertions.py --out build/checks/crossing

Verification
------------

The interface specification and the reference model (``model/vts_model.py``) came before the
RTL. The model computes every sample bit for bit, and its unit tests work the boundary cases by
hand: the sign boundary (a = 0x7FFF, b = 0x8000, w = 128 gives 0x8000), the weight-0 identity,
the gradient extremes of +262,140 and -262,140, edge replication, the volume limit, the brick
clamp, step saturation and configuration activation. ``model/make_vectors.py`` writes
``tests/cases/sample_vectors.txt``, which the testbench replays against the design.

The testbench (``tb/vts_tb.sv``) was written from the interface specification alone. Its
scoreboard keeps a shadow copy of the four slots and their configuration, predicts every sample
at the descriptor's transfer, and checks value, gradient, tag, index and last flag bit for bit.
The SRAM model fails a run on a read and a write of one address at one edge, and scrambles its
contents on a core reset. The runs, each selected by ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Full load: peak sample rate at fractional lod, fills into the idle buffer on three cycles
       in four. Prints ``FIGURE samples_per_kcycle``.
   * - ``partial``
     - A quarter of the peak rate and of the fill rate, half the samples at lod 0
   * - ``idle``
     - Clock running, configuration set, no traffic
   * - ``backpressure``
     - Random and long stalls on ``sample_ready``, output queue full
   * - ``ordering``
     - Fill and descriptor on one buffer in both orders and in one cycle, fill, descriptor, fill in
       consecutive cycles, a full context table with descriptors waiting
   * - ``config``
     - Staging writes and commits under a live ray, a half-written origin at a brick's last beat,
       a second commit, read-back of every register, a write to every address outside the staging
       registers and ``SLOT_COMMIT`` followed by a read of all 64 addresses
   * - ``edges``
     - Edge replication, volumes that are not multiples of 7, positions below the origin,
       position and lod saturation, the sign boundary
   * - ``core_reset``
     - Core reset in mid-traffic, core resets shorter than an ``axi_clk`` period during an
       access, a core reset swept across a register read and across a register write from its
       transfer to its response,
       transfers in the first cycle after the reset, and every register read after a core reset
       that meets each writable bit set, one slot active and one committed
   * - ``axi_reset``
     - Register interface reset during an access, access in the first cycle after it
   * - ``latency``
     - First sample of a descriptor into an idle block, at most 20 cycles after its transfer
   * - ``vectors``
     - The model's vector file

The sign-off command runs the bench on the RTL and on the netlists, and counts the mutants it
catches. ``scripts/fault_replay.py`` (``make fault-replay``) keeps one-line RTL faults that once
passed every run, listed in ``tests/faults.toml``: it builds the bench with each fault in and
fails unless one of the fault's named runs fails, and fails when a listed line no longer reads as
given. The two listed faults are a core reset that leaves ``ORIGIN_Z``'s face clamp flags as they
were, caught by ``core_reset``, and a write address that loses bit 7, so that a write to 0x80 to
0xBC reaches the register 0x80 below it, caught by ``config``. The project's own scripts cover what the command does not measure: the clock-gating share
(``scripts/clock_gating_share.py``), the floorplan and scan targets
(``scripts/check_floorplan.py``), and the resets' crossings (``scripts/reset_crossing.py``). Each
reset asserts asynchronously while the other domain keeps running. That script elaborates the RTL
(``make reset-crossing-check``), or reads the routed netlist with each cell's Liberty function
(``make reset-crossing-final``), and fails in two cases. The first is a register of one clock that
reads a register that the other domain's reset clears, other than a synchroniser's first stage.
The second is a register that the other domain reads, that its own reset does not clear, and whose
clock gate or register enable has a path from a register that the reset clears with the polarity
that raises the enable as that register takes its reset value.

Two checks cover a reset that reaches its registers at different times. ``scripts/reset_skew.py``
(``make reset-skew-check``) simulates the register file in Icarus Verilog with a reset that
reaches some registers 0.40 ns before the others, by forcing those registers to their reset value
first and lowering the reset input 0.40 ns later. In the first part the core reset reaches the
configuration registers first. The bench reads ``VOLUME_SIZE_XY`` 4,800 times, with the reset
placed 0.05 to 0.35 ns before each of the first eight core edges after the address transfer and
``axi_clk`` (15.24 ns) moved in 0.05 ns steps against ``clk``. Each read is judged by the interface
specification's Reset rule: OKAY only with the value from before the reset and at edge 3 or
earlier, otherwise SLVERR. In the second part the register interface reset reaches bit 1 of the
port's state register first, 0.05 to 0.35 ns before an ``axi_clk`` edge, after a commit of slot 0
whose response is held back while the core activates the slot; 600 trials at every phase. A
register interface reset leaves the configuration intact, so ``SLOT_COMMIT`` must then read 0. The
check fails on a wrong outcome, and also when neither part placed an edge of the other clock
inside the spread. ``make reset-skew-check`` judges the first part and ``make reset-skew-axi``
the second. On release 1.5's register file the first part fails with 12 reads answered OKAY with
0x00000000, and on a port without ``starting`` the second fails with 16 commits repeated.
``scripts/reset_spread.tcl`` (``make reset-spread``) is the timing side, described under
Clocks and resets.

The core's ``ready`` can still rise for an edge when a second core reset reaches
``request_sync`` before ``ready`` while the core is recovering from a first one with the port's
low acknowledge seen and its request not yet seen low. The port then sees ready high for at most
one edge while the core is in reset, so it can only raise a request that the core ignores or
answer SLVERR, which the Reset rule allows. No test shows this case.

The scripts simulate with the testbench's own models: the SRAM model
(``tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv``, which the sign-off configuration also names) in the
netlist runs of the latency and power scripts, and the clock-gate model
(``tb/cells/sg13g2_slgcp_1.v``) wherever the cell has to be simulated. Only the four-state reset
check has an SRAM model of its own (``scripts/sim/sram_four_state.v``). It runs in Icarus Verilog,
which can't compile the testbench package that the bench's model reads, and it needs every word that
was never written to read as unknown. The bench's model fills those words with random values, which
would hide an unknown that reaches a control output through the read data.

Mutants. Before the checks below were added, seed 1 caught 29 of 30 mutants over all modules and
20 of 20 in control logic, and seed 2 caught 28 of 30 and 19 of 20, on the bench of commit
95c2993. The survivors were a register interface synchroniser that is
never reset (seed 1 number 14, seed 2 number 16), a STATUS buffer flag inverted for one ray context
(seed 2 number 30), and ``fill_ready`` low for one extra cycle when a held fill beat is released
(seed 2 number 107). The interface specification now gives the first ``axi_clk`` edge at which an
access can transfer after a register interface reset, and the cycle in which ``fill_ready`` rises
again after a full fill queue, counted from the last older sample at the sample port. The bench
checks both in every run, and the ``ordering`` run reads STATUS while every ray context holds a
descriptor for buffer 0. Each new check catches its survivor: numbers 14 and 16 fail ``axi_reset``,
and numbers 30 and 107 fail ``ordering``. With these checks both seeds catch 30 of 30 and 20 of 20,
and no survivor remains (runs/r10_release_1_2.rst).

RTL freeze
----------

The RTL is frozen at commit dd7cd69, which gave each bank its own read return slice after the
first routed trials. The outline is fixed with it (see Floorplan): core 3499.68 x 616.14 um, die
3519.84 x 638.82 um, 5.68:1, 51.7% starting utilization. A later RTL change needs a reason from a
report, a review or a failing test, and the run or test that shows it is named in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The context table registers the stepped position once and writes it back to the context a
       cycle after the fine cycle. A context picked in that cycle takes its position from the new
       register, so a context can still issue every two cycles.
     - Run r06 missed setup by 0.016 ns at slow after its ECO on ``request_step[1]`` into
       ``g_context[4].position[7]``. The adders' carry and saturation selects fanned out to the 60
       position bits of all twelve contexts. Adding the step at the pick, tried first, put the
       grant, the pick and the 20-bit carry into one path of 7.0 ns at placement (-0.10 ns).
       Latency and the sample order are unchanged.
   * - Each lerp unit keeps its own weight register (``keep`` on the register's process).
     - Run r07's worst setup path at sign-off (+0.108 ns at slow) started at a weight register that
       synthesis had merged over the four x units, so one flop drove the partial products of four
       multipliers (0.64 ns clock to output). A trial with one register per unit placed at
       +0.33 ns against -0.25 ns. The function is unchanged.
   * - The register interface's copy of core ready (``u_port.u_ready_sync``) is cleared, to 1, by
       the register interface reset alone, like the acknowledge synchroniser, and the reset
       synchroniser that cleared it from ``rst_n`` is gone. A core reset reaches the register
       interface through the core's ready flop and that synchroniser only.
     - The copy fell asynchronously on ``rst_n`` while about a dozen ``axi_clk`` registers that
       ``rst_n`` does not clear read it, so a fall inside their capture window could leave the
       interface without a response for ever, or answering SLVERR for ever.
       ``make reset-crossing-check`` fails on the earlier RTL with 47 register bits reading it.
       With both synchronisers high after a register interface reset, no access transfers before
       the restart ends even while the core is in reset, and the bench now fails any earlier
       transfer; on the earlier RTL every bench run fails at power-up.
   * - The hold gate is enabled by a register ``idle``, cleared by the register interface reset, in
       place of a decode of the state, and the core's read data gate by a register
       ``unacknowledged``, cleared by the core reset, in place of the inverse of the acknowledge.
       When an access is served, both equal what they replace.
     - A reset that reached one register of either enable before another could raise the enable
       for a moment, and load registers that the other domain reads: a waiting write into the hold
       registers, or a cleared word into the read data. ``make reset-crossing-check`` fails on the
       earlier RTL through ``state`` and ``acknowledge``, and ``make reset-crossing-final`` fails
       the same way on run r16's routed netlist.
   * - The core sets a register ``served`` at the edge at which it performs an access, and raises
       its acknowledge from it one edge later, for reads and writes.
     - A core reset that reached the configuration registers before the handshake registers could
       make ``read_data`` load a cleared word at the access edge while the acknowledge rose for a
       moment, and the port could answer OKAY with that word. ``make reset-skew-check`` fails on
       the earlier RTL with 12 such reads, and the assertion ``acknowledge_after_access`` fails
       in every bench run.
   * - The register interface raises its request only while a register ``starting``, cleared by
       its reset, marks START.
     - A register interface reset that reached bit 1 of the state register before the rest of the
       port could turn RESPOND into START for an edge and raise the request again after the access
       had completed, so the core repeated it. ``make reset-skew-axi`` fails on the earlier RTL
       with 16 of 600 commits repeated.
