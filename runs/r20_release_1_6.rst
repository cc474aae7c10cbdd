r20: release 1.6
================

Run r20 is the release of commit 8ac9938. It carries both mends for a reset that reaches the
register handshake's registers at different times, and a scan enable tree rebuilt after the clock
tree.

- RTL (3ef50e7): the core sets a register ``served`` at the access edge and raises its acknowledge
  from it one edge later, so a core reset that reaches the configuration registers first can't
  have a cleared word answered with OKAY.
- RTL (7c0aa18): the register interface raises its request only while a register ``starting``,
  cleared by its reset, marks START, so a reset that reaches bit 1 of the state register first
  can't repeat a completed access. ``make reset-skew-axi`` joins ``make ci`` and the final checks.
- Flow (742ae8c): the tree stage removes placement repair's buffers on ``scan_en`` and builds its
  distribution in the clock tree's shape, a trunk, three binary levels and a cluster tree of
  three levels under each of the eight taps.
- Documents (8ac9938): the exception table, pin table and test control window limits of this
  layout.

The layout is new, built by the flow from the changed RTL. No ECO script or metal-change patch
existed for an earlier layout, so none stays behind.

.. image:: routed.png

How it was run
--------------

In a fresh clone of ea3337b with the changes of 7c0aa18 and 742ae8c in its work tree, ``make
final`` ran from an empty build folder on 8 threads (18:25 to 19:01 UTC). The changes were then
committed with the tables and limits of 8ac9938, and ``make signoff`` at 8ac9938 in the same clone
kept every stage (``inputs unchanged``) and ran from 19:05 to 19:35 UTC. The release run
followed on the same build. Stage times, in seconds:

.. list-table::
   :header-rows: 1

   * - synth
     - floorplan
     - pdn
     - place
     - cts
     - hold
     - groute
     - droute
     - eco
     - final
   * - 23
     - 2
     - 5
     - 110
     - 188
     - 73
     - 235
     - 641
     - 640
     - 59

Flow
~~~~

The tree stage rebuilt the scan enable distribution from its loads' final places::

    Scan enable: 6841 loads, 1210 buffers removed, 8 taps, 3 cluster levels of 987 buffers added

On placement estimates at slow, the worst ``scan_en`` path under the flow's constraints then had
+3.354 ns of slack on ``clk`` and +1.527 ns on ``axi_clk``. The same stage on run r18's placement,
before the rebuild, had -1.580 ns, into a copy of the context table's head gate through ten
buffers of placement repair. The tree stage made 124 clock slew fixes and left the worst clock
pin at 0.174 ns at slow against its aim of 0.135 ns (run r18: 0.144 ns), and hold repair added
1,157 buffers (1,018). Global route ended at -0.041 ns of setup at slow (run r18: -0.306 ns),
on a lerp weight register's path. The ECO's first round found setup and hold met at both corners
after extraction, buffered 31 capacitance, 3 slew and 2 fanout violations (9 buffers) and added 2
hold buffers, and its second round met timing and limits::

    after ECO                corner setup WNS setup TNS  hold WNS  hold TNS
    after ECO                slow       0.000      0.00     0.000      0.00
    after ECO                fast       0.000      0.00     0.000      0.00

``make test-control-window`` on the final database, before the limits were written, measured the
change window of ``scan_en`` and ``test_mode`` where all three sets of parasitics allow a change:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Run r20 (ns after the edge)
     - Run r18
   * - ``clk``, slow
     - 1.977 to 6.619
     - 2.156 to 5.129
   * - ``clk``, fast
     - 0.984 to 7.101
     - 1.090 to 6.509
   * - ``axi_clk``, slow
     - 0.106 to 12.846
     - 0.221 to 12.441
   * - ``axi_clk``, fast
     - 0.093 to 13.755
     - 0.138 to 13.780

The integration notes now publish 2.0 to 6.6 ns for ``clk`` and 0.2 to 12.8 ns for ``axi_clk``,
against release 1.5's 2.1 to 6.1 ns and 0.3 to 12.8 ns.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1778 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, from 19:35 to 19:43 UTC::

    PASS  drc          3 of 3 items passed, 447 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC leaves out the kit's extra rules for a release of over 10,000 cells; the sign-off run above
ran them.

Figures from the sign-off run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r17 (release 1.5)
   * - ``power_mw`` (cells and SRAM, whole ``workload`` run)
     - 64.350
     - 64.135
   * - Setup slack, slow corner
     - +0.340 ns (x lerp unit 1, ``difference_q[6]`` to ``result[13]``)
     - +0.069 ns
   * - Setup slack, ``shift``, slow corner
     - +1.150 ns
     - +0.825 ns
   * - Hold slack, fast corner
     - +0.051 ns (``u_tap_crossbar.return_parity[8]`` to ``return_parity[15]``)
     - +0.055 ns
   * - Clock pin slew at the registers, typical corner
     - 92.9 ps
     - 95.1 ps
   * - Port register skew, slow corner
     - 0.336 ns
     - 0.314 ns
   * - Static IR drop
     - 0.131% on VDD, 0.133% on VSS
     - 0.126%, 0.140%
   * - Synthesized cells; placed cells, cell area
     - 29,085; 42,398, 775,012 um2
     - 29,151; 42,480, 766,439 um2
   * - Timed endpoints; excepted endpoints
     - 29,439; 2,264
     - 29,429; 2,268

Project checks
--------------

``make signoff`` ran these beside the sign-off command on 4 threads, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,610 flops, every pattern out in order (chain 8: 77 flops)
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner
     - full 49.22 mW, partial 11.96 mW (24.3%), idle 4.03 mW (8.2%)
   * - Clock network power
     - 20.58 mW at full load: register clock pins 9.99, clock wires 3.40
   * - Floorplan
     - utilization 52.13%; capture distance 0 of 128 beyond 50 um, worst 33.2 um
   * - Clock report
     - ``clk`` registers at slow 2.925 ns mean, 2.600 to 3.267 ns (skew 0.666 ns), at typical
       0.415 ns skew, at fast 0.274 ns; port registers within 0.289 ns of their mean at slow;
       worst clock pin slew 0.137 ns at slow, 0.093 ns at typical
   * - Test control window
     - limits 2.0 to 6.6 ns (``clk``) and 0.2 to 12.8 ns (``axi_clk``) inside the window at both
       corners with each set of parasitics
   * - Reset crossing, RTL and routed netlist
     - pass
   * - Reset skew, both parts
     - 4,800 reads and 600 commits, every outcome by the Reset rule
   * - Reset spread
     - ``rst_n`` 1.986 ns at slow and 0.804 ns at fast over 800 pins, ``axi_rst_n`` 0.625 and
       0.256 ns over 41 pins, against 3.760 and 7.520 ns
   * - Strict antenna reading, final GDS
     - 0 items
   * - Exception table
     - 14 exceptions over 2,264 endpoints, equal to the committed table
   * - Views
     - written and read back; OpenSTA on each mode and corner within 0 ps of the timing reports

Not checked here: the test control window and the reset spread use the flow's extraction, not
sign-off's, and the reset skew benches force a fixed 0.40 ns of skew rather than the routed
block's.
