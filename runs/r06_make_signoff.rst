r06: first full pass with make signoff
======================================

``make signoff`` on a clean checkout of commit 53f91cf, on 8 threads, from synthesis to GDS, then
``signoff run signoff/vts.toml --record`` and the project's checks on the routed block. The stages
through detailed routing equal those of run r05, and gave the same routed database. The pass was
started at commit a38f886 and restarted twice at the ``eco`` stage while that stage was changed
(run r05, ECO trials); every stage before it kept its result, since its inputs did not change.

.. image:: routed_r06.png

Stage times, in seconds:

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
   * - 42
     - 4
     - 8
     - 254
     - 302
     - 915
     - 655
     - 1,749
     - 1,145
     - 70

The ECO buffered 47 SRAM outputs whose capture register sat more than 50 um away, changed 107
cells and routed 205 nets again. On its own extraction with sign-off's scaling, setup at slow went
from -0.088 to -0.016 ns.

The routed block has 43,610 standard cells (789,024 um2) and eight SRAMs (460,164 um2): 6,504
registers, 33,217 logic cells, 222 clock gates, 2,238 clock-tree buffers, 1,387 hold delay cells
and 42 antenna diodes, with fill to the rows' ends.

Sign-off
--------

The whole sign-off run, both modes at the slow, typical and fast corners on its own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, mutants, gatesim, equiv, rtl
     - passed (26,878 of the 62,000 planned cells in sign-off's count)
   * - crossings, sdc, constrained, exceptions, corners, parasitics
     - passed
   * - placement, macros, grid, routing, antenna, IR drop, LVS, power
     - passed
   * - DRC
     - passed (the kit's decks, 66 minutes)
   * - electrical
     - passed; the 327 fF load of run r04 is gone
   * - slack
     - setup -0.016 ns at slow in func, 1 of 13,517 endpoints; every other mode and corner
       meets setup (shift at slow +0.81 ns); hold met everywhere (worst +0.046 ns at fast)
   * - clocks
     - clock slew 153 ps at the typical corner on 4 of 6,504 clock pins, limit 150 ps

The remaining setup path runs from the context table's step request into one context's
position::

    fail setup/func/slow_1p08V_125C: -0.015771 ns (at least 0),
      u_ray_context_table.request_step[1]$_DFF_P_/Q to
      u_ray_context_table.g_context[4].position[7]$_DFF_P_/D; 1 of 13517 endpoints miss

The slew miss sits on the leaf clock nets of the read return slices that run r05 added::

    fail slew/func/typ_1p20V_25C: 153.19 ps (at most 150),
      u_sample_pipeline.u_tap_crossbar.return_parity[23]$_DFF_P_/CLK; 4 of 6504 pins over

The run's verdict was ``SIGNOFF FAIL``: the clock slew miss was not yet listed, and two pending
rows that no longer failed (the 327 fF load of run r04, and the missing record) were still in
``signoff/pending``. The next commit lists the slew miss and removes the two rows, which leaves
setup, clock slew and the outline as the open items. With that list, ``signoff run --only
clocks,electrical,slack,record`` on the same build gave OPEN for slack and clocks and passed
electrical and record. DRC and the other checks were not run again. Sign-off's own power figure is 68.08 mW, against
53.46 mW for full load from the project's script, which counts standard cells only at the typical
corner as the requirements ask. The difference was not examined::

    SIGNOFF FAIL vts (not signed off): 26 passed; failed: clocks, electrical, record; open: slack

The project's checks on the routed block, which ``make signoff`` ran after the sign-off command. All passed, and the target ended with exit status 1 because of the sign-off verdict:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,504 flops, every pattern out in order
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner, final database and parasitics
     - full 53.46 mW, partial 13.24 mW (24.8%, limit 40%), idle 4.31 mW (8.1%, limit 15%)
   * - Clock report, slow corner
     - ``clk`` sinks 2.409 to 2.864 ns (skew 0.455 ns), port registers 0.218 ns of skew, each
       bank's clock pins within 0.118 ns of its capture, write and issue registers
   * - Clock report, fast corner
     - ``clk`` sinks 1.104 to 1.308 ns (skew 0.204 ns), port registers 0.102 ns
   * - Clock gating, floorplan, four-state reset
     - passed

Next, a second ECO round needs global routes that match the first round's nets. The clock-tree
stage works at the slow and fast corners only, so it needs the typical corner's 150 ps clock slew
limit as a tighter limit of its own.

