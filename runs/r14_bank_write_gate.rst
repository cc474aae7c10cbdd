r14: SRAM clocks early and a bank write data gate
=================================================

Run r14 is ``make signoff`` on commit 3757b80, on 8 threads, in a fresh clone with an empty build
folder. Against run r13 it carries two changes: the SRAM clock branches are left out of balancing,
so that the SRAM clocks stay early, and each bank's write address and data registers get a clock
gate of their own that opens only with a write (plan, Clock network power). The release run was
not started, since the power figure came out above run r13's.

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
   * - 30
     - 2
     - 5
     - 154
     - 196
     - 67
     - 291
     - 1,100
     - 1,415
     - 62

The ECO met timing and limits in its third round::

    ECO round 1: 20 cells added, resized or moved, 39 nets to route again
    ECO round 2: 9 cells added, resized or moved, 17 nets to route again
    ECO round 3: timing and limits met

The sign-off command gave ``SIGNOFF PASS`` (29 passed; DRC with the kit's extra rules, 3,111 s,
beside another run on the machine). From its ``report.json``: ``power_mw`` 63.903 (clock network
10.021, SRAM 18.796), setup +0.292 ns at slow, hold +0.033 ns at fast, clock pin slew 97.1 ps at
typical, port register skew 0.373 ns at slow, 42,574 placed cells.

``make signoff`` still failed, on one project check: the committed table of timing exceptions
(``doc/exception_table.rst``) no longer matched the routed block. The flow's constraints reached
9,642 endpoints against the table's 9,629, and several endpoint groups moved by one to eleven,
since the RTL change changed the netlist. The other project checks passed, power among
them. The table was not written again, since the change was taken out.

Power
-----

``scripts/power.py`` and ``scripts/clock_power.py`` on the final database, mW at full load:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - Run r13
   * - Standard cells, full load
     - 48.97
     - 48.80
   * - Partial
     - 12.03 (24.6%)
     - 11.88 (24.4%)
   * - Idle
     - 4.06 (8.3%)
     - 3.88 (7.9%)
   * - Clock network
     - 20.52
     - 20.30
   * - Register clock pins
     - 9.77
     - 9.98
   * - Tap buffers, gates, leaf, balance and slew buffers
     - 6.45
     - 6.18
   * - Clock wires
     - 3.41
     - 3.26
   * - SRAM interface
     - 2.26
     - 2.56
   * - Rest (the other registers' logic, port buffers, tie cells)
     - 7.35
     - 6.96

The gate changed the netlist, so synthesis and placement came out differently from run r13's.
After copying there were 231 gates (218), the balanced ``clk`` branches spread from 3.082 to
3.521 ns at slow (3.152 to 3.388 ns), and hold repair added 1,218 buffers (965). The SRAM clocks
did what they were to do: the hold stage put 236 delay cells at the SRAM inputs (714 in run r13).
The register clock pins fell by 0.21 mW and the SRAM interface by 0.30 mW, but the tree, its wires
and the hold buffers rose by more. Commit 32b4edc takes the gate out again, and run r15 carries
the clock change alone on run r13's netlist and placement.
