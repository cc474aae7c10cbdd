Integration notes
=================

The volume texture sampler (``vts``) is a hard block for the rendering processor. It holds its own
eight SRAM banks and standard cells on one supply, takes two clocks and two resets, and talks to
the ray engine over three wide valid/ready ports on its south edge and to the host over an
AXI4-Lite port on its west edge. What the ports and registers do is specified in the interface
specification, which you need beside these notes.

The outline, pin, port register, scan chain and supply tables below are generated from the routed
database by ``scripts/pin_table.py``. Run it again after every change to the layout:

.. code-block:: sh

   openroad -python -no_init -exit scripts/pin_table.py --odb build/flow/final/vts.odb --out doc/pin_table.rst

Outline and orientation
-----------------------

The block is a rectangle with its long side south. The SRAM row runs along the north edge, and
every signal pin sits on the south or the west edge. Place the block in orientation R0, so that
the south edge faces the ray engine and the west edge the host interconnect. Nothing connects on
the north or east edge.

.. include:: pin_table.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The block routes its signals on Metal1 to Metal5 and its supply grid on Metal5 and TopMetal1.
The abstract LEF covers every layer up to TopMetal1 with an obstruction over the whole block, so
chip wires can cross the block on TopMetal2 only. TopMetal2 is left entirely to the chip.

Pins
----

The three wide ports sit in one span at the centre of the south edge, ``fill_*``, ``ray_*`` and
``sample_*`` from west to east, each as valid, ready and then data from bit 0, in the bit order
of the interface specification (Ports). The pins are on Metal2 at a 1.92 um pitch. The clocks,
resets, the AXI4-Lite channels and the scan ports sit on the west edge on Metal3 at a 1.68 um
pitch, from north to south. Connect each pin at its own layer from outside the die edge.

Each signal pin of the abstract carries the antenna values of what it reaches inside the block:
the gate area of the cell inputs on its net (``ANTENNAGATEAREA``), the diffusion area of its
driver and diodes (``ANTENNADIFFAREA``) and the routed metal area on each layer
(``ANTENNAPARTIALMETALAREA``). A chip-level antenna check needs them to see the block's gates
behind a pin. In run r20 each connected input drives a hold delay cell (297 inputs), a buffer
(44, the first buffer of the ``scan_en`` trunk among them), or the first buffer of its clock tree
(``clk`` and ``axi_clk``). The gate area is at most 1.45 um2 (``clk``, ``scan_en``,
``scan_in[7]`` and ``sample_ready``), and the 12 unread inputs reach none.

.. include:: pin_table.rst
   :start-after: .. begin signal pins
   :end-before: .. end signal pins

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Source
   * - ``clk``
     - 7.52 ns (133 MHz)
     - 20 ns
     - Core clock
   * - ``axi_clk``
     - 15.04 ns (66.5 MHz)
     - 20 ns
     - Divided from the core clock outside the block

The block treats ``clk`` and ``axi_clk`` as asynchronous and needs no phase relation between
them. ``axi_clk`` comes from a divider outside the block, so you must bring the divided clock
itself to the ``axi_clk`` pin and time the AXI4-Lite signals against that pin's clock, not against
``clk``. Declare the two clocks asynchronous in the chip's constraints. You can stop either clock
low while no register access is in flight, and ``clk`` only while no descriptor, fill beat or
sample is in the block.

Each clock has its own tree inside the block. In run r20 the ``clk`` tree had a mean insertion
delay at the registers of 2.93 ns at the slow corner and 1.32 ns at the fast corner. The Liberty views carry these
delays in their port arcs. The port budgets below count from the mean clock arrival at the
block's registers, so a chip register that talks to a port gains or loses the difference between
its own clock arrival and that mean.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing is inside the block, where sign-off's crossing check covers it (passed in run
r20). None of them needs a constraint at chip level beyond the asynchronous clock groups.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Register access request and low acknowledge
     - ``axi_clk``
     - ``clk``
     - Two-stage synchroniser
   * - Ready and acknowledge
     - ``clk``
     - ``axi_clk``
     - Two-stage synchroniser
   * - Address, data, strobes and direction of an access
     - ``axi_clk``
     - ``clk``
     - Hold registers, stable while the request is high
   * - Read data
     - ``clk``
     - ``axi_clk``
     - Held stable while the acknowledge is high
   * - ``rst_n``, ``axi_rst_n``
     - pin
     - own domain
     - Asynchronous assertion, release through a two-stage synchroniser

The handshake is four-phase and idles low. The block bounds each crossing path to one core period
(7.52 ns) without clock latency.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register interface. Both are active low, assert
asynchronously and release through a two-stage synchroniser in their own clock domain, so a
release takes effect on the second rising edge of that domain's clock. Keep both clocks running
while you release a reset. Drive each reset from a glitch-free source, because any low pulse resets
its domain.

The block does not need the resets released in a given order. At power-up assert both, start both
clocks, and release them in either order. Then read ``STATUS`` until the read completes with
OKAY, which shows that the core has left reset, configure the slots and fill the bricks before
the first descriptor (Interface specification, Reset and Configuring a slot).

Each reset can also be used alone, as the interface specification states (Reset):

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``rst_n`` alone
     - Ray contexts, sample pipeline, output queue, fill queue and every register. Samples in
       flight are dropped and the contents of all four slots become undefined. An access that
       meets the reset completes with SLVERR and has no effect, unless its response is presented
       by the third rising edge of ``axi_clk`` after ``rst_n`` falls: then it may complete with
       OKAY, applied before the reset.
     - The register interface, which answers every access with SLVERR until the core is ready
   * - ``axi_rst_n`` alone
     - The register interface. A write that the reset interrupts is applied whole or not at all.
     - The core, with its configuration intact

While a domain is in reset its ports accept nothing: ``ray_ready``, ``fill_ready`` and
``sample_valid`` are low during a core reset, and ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low during a register interface reset.
After the reset ends, a port accepts a transfer in the first cycle in which it shows ready.

``test_mode`` bypasses both synchronisers, so that the reset pins control the registers directly
during scan test. Hold ``test_mode`` and ``scan_en`` low in functional operation.

Port budgets
------------

Each budget is the time that the chip's logic and wiring outside the block may take, counted from
the mean clock arrival at the block's registers. The block is timed against these budgets with an
``sg13g2_buf_4`` driving each input and 20 fF on each port, so the chip side must meet them for
the two to close together.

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
     - 3.4 ns, because its source sits at the far side of the ray engine
   * - ``axi_*``
     - ``axi_clk``
     - 7.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 4.0 ns of the 20 ns shift period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``axi_clk``
     - 4.0 ns of the 20 ns shift period

In scan shift the functional ports keep their budgets.

Every port has an ``sg13g2_buf_4`` at its pin. Every output, the ready signals included, comes
straight from a flip-flop through that buffer. Each wide input lands in the input stage of its
unit: the fill queue for ``fill_*``, the descriptor input stage for ``ray_*`` and the output
queue's credit logic for ``sample_ready``. Some inputs also steer a few cells of logic before the
registers they reach. The table below gives, for each port, the registers that its paths reach,
the most cells on a path between pin and register, and the farthest of those registers from its
pin.

.. include:: pin_table.rst
   :start-after: .. begin port registers
   :end-before: .. end port registers

Supplies and power
------------------

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the
fast one) with ``VSS``, shared by the standard cells and the SRAM arrays. Its supply pins are the
TopMetal1 straps, which run north to south across the whole die. Connect them from TopMetal2.

.. include:: pin_table.rst
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

Inside the block the cells take their supply from Metal1 rails, which climb to the TopMetal1
straps in via stacks under them. Over the SRAM row, Metal5 straps (2 um wide at a 10 um pitch)
join the macros' Metal4 supply pins to TopMetal1.

The static drop inside the block must stay within 3% of the supply on each rail, at sign-off's
workload power, fed at the TopMetal1 pins. In run r20 sign-off measured 0.131% on VDD and
0.133% on VSS (1.57 mV and 1.59 mV). The chip's grid drop up to the straps adds to the block's
own, so the chip may use up to 2.86% of the supply for its own grid ahead of the block's
TopMetal1 pins before the 3% budget is spent.

The plan gives the block's power at the typical corner (Implementation plan, Power). For the
chip's supply budget, use sign-off's figure, which adds the SRAM macros to the standard cells and
averages over the whole full-load testbench run: 64.35 mW in run r20.

Scan test
---------

The block has full scan with mux-D scan flip-flops (``sg13g2_sdfrbpq_1``), stitched into nine
chains by location after placement. Chains 0 to 7 shift on ``clk`` and chain 8 on ``axi_clk``. No
chain mixes clocks or ends on a synchroniser's first stage.

.. include:: pin_table.rst
   :start-after: .. begin scan chains
   :end-before: .. end scan chains

To shift, run both clocks at 20 ns (50 MHz), hold ``scan_en`` high, which selects each flop's scan
input and opens every clock gate through its test input, and hold ``test_mode`` high, which
bypasses both reset synchronisers. Hold ``rst_n`` and ``axi_rst_n`` high while you shift. Each
scan port has 4.0 ns of the shift period outside the block, against its own chain's clock. Time
scan shift at chip level with the ``shift`` Liberty models (Views, Timing models).

Sign-off holds ``scan_en`` and ``test_mode`` constant in each mode and does not time their
changes. ``make test-control-window`` times them as inputs that change at a rising clock edge at
the block's pin, at the functional periods, with the flow's parasitics and with copies in which
every resistance and capacitance is scaled by 0.88 and by 1.12, which covers sign-off's own
extraction at each corner. In run r20 the change window, where all three allow a change, was:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (ns after the edge)
     - Fast corner (ns after the edge)
   * - ``clk``
     - 1.977 to 6.619
     - 0.984 to 7.101
   * - ``axi_clk``
     - 0.106 to 12.846
     - 0.093 to 13.755

Change both ports between 2.0 ns and 6.6 ns after a rising edge of ``clk`` at the block's pin,
and between 0.2 ns and 12.8 ns after a rising edge of ``axi_clk``. A sooner change reaches scan
enable and reset pins before the clock tree has delivered that edge, and a later one misses the
next edge's setup. ``make test-control-window`` fails unless these limits lie inside the window at
both corners with each of the three sets of parasitics.

The SRAM macros are not on the chains. The wrapper ties every BIST input of each macro low
(``A_BIST_*`` and ``B_BIST_*``, enables, clocks, address, data and masks), sets ``A_DLY`` and
``B_DLY`` to 1 and the bit masks to all ones. The macros therefore have no test access from the
chip, and the ATPG tool must treat them as black boxes. Their read-capture registers are on the
chains.

Views
-----

``make views`` writes the hand-off views to ``build/views/`` from the routed database and reads
them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vts.gds``
     - Layout, a checked copy of the GDS that sign-off's DRC and LVS read
   * - ``vts.lef``
     - Abstract LEF: outline, pins with their antenna gate, diffusion and metal areas, and
       obstructions
   * - ``vts_func_slow.lib``, ``vts_func_fast.lib``
     - Liberty timing models in functional mode at the slow (1.08 V, 125 C) and fast (1.32 V,
       -40 C) corners
   * - ``vts_shift_slow.lib``, ``vts_shift_fast.lib``
     - Liberty timing models in scan shift mode at the same corners
   * - ``vts.v``, ``vts_pg.v``
     - Final netlist, without and with supply connections
   * - ``vts_slow.spef``, ``vts_fast.spef``
     - Extracted parasitics for the slow and fast corners
   * - ``vts_func_slow.sdc``, ``vts_func_fast.sdc``, ``vts_shift_slow.sdc``, ``vts_shift_fast.sdc``
     - Constraints of the functional and scan shift modes at each corner, each in one file that
       sources no other
   * - ``reports/timing_MODE_CORNER.rpt``, ``reports/clock_MODE_CORNER.rpt``
     - Timing and clock reports in each mode at each corner
   * - ``readback.txt``
     - Summary of the layout check and the read-back

Timing models
~~~~~~~~~~~~~

Each Liberty model is written from the netlist, the corner's SPEF and its mode's constraints,
in an OpenROAD session that loads the Liberty of that corner alone. With both corners loaded,
the fast model would carry the slow corner's clock-to-output and hide hold misses at chip level.
The constraints for the models leave out ``set_driving_cell``, which ``write_timing_model`` would
otherwise add to every arc.

A model holds its mode's case analysis. Use the ``func`` models for functional timing, with
``scan_en`` and ``test_mode`` low. Use the ``shift`` models to close scan shift at chip level, with
both clocks at 20 ns and ``scan_en`` and ``test_mode`` high. In neither model do ``scan_en`` and
``test_mode`` have a timing arc, so their changes are timed as described under Scan test. The
longest clock-to-output delay of each model, read back in OpenSTA, was (run r20):

.. list-table::
   :header-rows: 1

   * - Model
     - Slow corner
     - Fast corner
   * - ``func``
     - 4.621 ns at ``sample_valid``
     - 1.829 ns at ``sample_valid``
   * - ``shift``
     - 4.621 ns at ``sample_valid``
     - 1.829 ns at ``sample_valid``

Every output comes from a register through a buffer, on the same clock tree in both modes, so
the two modes' models give the same clock-to-output within 1 ps. They differ only in the setup
of the resets, which ``test_mode`` takes past the synchronisers: at the slow corner the ``shift``
model asks 2.87 ns more for ``rst_n`` to ``clk`` and 1.08 ns more for ``axi_rst_n`` to
``axi_clk``. Every other arc agrees within 1 ps. ``rst_n`` has no arc to ``axi_clk``.

Layout check
~~~~~~~~~~~~

``vts.gds`` is copied from the file that sign-off's DRC and LVS read, the ``gds`` entry of the
sign-off configuration's ``[files]`` table. ``make views`` fails unless the copy has the same
SHA-256 checksum as that file and, read with KLayout, the same top cell, cell count, layers and
bounding box, and unless the bounding box equals the database's die. ``readback.txt`` gives the
checksum. In run r20 the layout had the top cell ``vts``, 238 cells and 34 layers, within
3519.84 x 638.82 um.

Read-back
~~~~~~~~~

The abstract and both netlists are read back into OpenROAD, where every port must be a pin of the
abstract with its direction, and every supply pin of ``vts_pg.v`` must be on ``VDD`` or ``VSS``.
Each model is read into OpenSTA inside a wrapper with the ports of ``vts.v``, where its longest
clock-to-output is taken, and it must time exactly the data ports that the netlist times in that
mode. The netlist is timed in OpenSTA with each mode's SDC and each corner's SPEF, and its worst
and total slack must agree with the views' timing report of that mode and corner within 5 ps.
The reports time the database with the project's constraint files. The port budgets count from
the clock pin of the register nearest the mean clock arrival, and each corner's SDC names the
register chosen with that corner's Liberty and parasitics alone, as sign-off chooses it, as
``-reference_pin``. A single SDC for both corners, written from a session with both loaded, named
a register 39 ps from the slow corner's choice on run r11's block, and the read-back of the shift
mode then missed the report by that much. Use each corner's SDC with its own model and SPEF.

Endpoint counts
~~~~~~~~~~~~~~~

The views' timing reports and sign-off count endpoints over different extents. In run r20
sign-off timed 29,439 endpoints over both modes, and each timing report of the views gives 15,190.
The two were traced pin for pin on run r16, as described below, and not again since. In run
r16, sign-off's figure of 29,396 timed endpoints is the sum over both
modes, at the slow corner, where it checks the constraints: 14,699 in ``func`` and 14,697 in
``shift``. It counts every pin or port at which a timed check ends once, whether that is a setup
check, a hold check or both. The 14,699 include 136 output ports and 288 SRAM inputs. Inputs are
startpoints, and the outputs that are tied to a constant are not timed, so neither is counted.
The two pins that ``func`` has more are the direct reset inputs of the two reset bypass gates,
where the resets' maximum delay ends because ``test_mode`` deselects them.

A timing report of the views covers one mode at one corner and gives OpenSTA's endpoint count:
15,161 in both modes, the same at both corners. Each holds the same pins as sign-off's figure for
that mode, plus pins that OpenSTA lists as endpoints although no check ends there, so their slack
is infinite: the inputs of 334 of the 356 antenna diodes and the 128 data outputs of the SRAMs'
write ports (``A_DOUT``), which are left open. The other 22 diodes sit on the buffered scan
enable net, which both modes hold constant. In ``shift`` there are two more, the synchronised
reset inputs of the bypass gates, which ``test_mode`` deselects.

Not signed off
--------------

In run r20, ``make signoff`` on commit 8ac9938 (release 1.6), every sign-off check passed. One
item stays open against the specification:

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Run r20
   * - Outline aspect ratio
     - about 1.6:1
     - 5.68:1, one row of eight banks at 52% (Implementation plan, Floorplan)

The README lists what else is open in the project.
