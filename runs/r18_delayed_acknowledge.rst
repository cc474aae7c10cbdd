r18: the core's delayed acknowledge, signed off, not released
===============================================================

Run r18 built commit 3ef50e7, whose core sets a register ``served`` at the edge at which it
performs a register access and raises its acknowledge from it one edge later. The change mends a
read answered OKAY with a cleared word when a core reset reaches the configuration registers
before the handshake registers. The layout passed ``make signoff`` and the release run, but it was
not released: run r20, built next, holds this change and the register interface's start flag as
well, and gives a wider test control window.

How it was run
--------------

The flow first ran at 3ef50e7 from an empty build folder on another machine, where its ``make
signoff`` stopped in DRC when that session ended. It ran again here in a fresh clone of commit
ea3337b, whose RTL and flow equal 3ef50e7's, from an empty build folder on 8 threads (17:55 to
18:28 UTC). Both builds gave the same ECO rounds and the same power figures. ``make signoff`` then
kept every stage (18:30 to 19:01 UTC), and the release run followed on the same build. Stage times
of the second build, in seconds:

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
   * - 31
     - 3
     - 5
     - 128
     - 130
     - 56
     - 201
     - 674
     - 549
     - 50

Flow
~~~~

The tree stage made 117 slew fixes and left the worst clock pin at 0.144 ns at slow, against its
aim of 0.135 ns. Hold repair added 1,018 buffers. Global route ended at -0.306 ns of setup at slow.
The ECO's first round found setup and hold met at both corners after extraction, buffered 35
capacitance, 6 slew and 1 fanout violations (7 buffers), upsized 4 cells for setup margin and
added 2 hold buffers. Its second round met timing and limits::

    after ECO                corner setup WNS setup TNS  hold WNS  hold TNS
    after ECO                slow       0.000      0.00     0.000      0.00
    after ECO                fast       0.000      0.00     0.000      0.00

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1697 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, from 19:01 to 19:09 UTC::

    PASS  drc          3 of 3 items passed, 472 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures from the sign-off run's ``report.json`` and the project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18
     - Run r17 (release 1.5)
   * - Setup slack, slow corner
     - +0.322 ns
     - +0.069 ns
   * - Hold slack, fast corner
     - +0.062 ns
     - +0.055 ns
   * - Clock pin slew, typical corner (sign-off)
     - 110.6 ps
     - 95.1 ps
   * - Port register skew, slow corner
     - 0.240 ns
     - 0.314 ns
   * - Static IR drop, VDD and VSS
     - 0.16%, 0.12%
     - 0.126%, 0.140%
   * - ``power_mw``
     - 63.994
     - 64.135
   * - Full load, partial, idle (``scripts/power.py``)
     - 48.84, 11.82 (24.2%), 3.94 mW (8.1%)
     - 48.98, 11.97 (24.4%), 4.08 mW (8.3%)
   * - Clock network at full load
     - 20.36 mW
     - 20.60 mW
   * - ``clk`` registers at slow, mean and skew
     - 2.810 ns, 0.559 ns
     - 2.905 ns, 0.744 ns
   * - Test control window, ``clk``, narrowest
     - 2.156 to 5.129 ns
     - 2.043 to 6.188 ns
   * - Test control window, ``axi_clk``, narrowest
     - 0.221 to 12.441 ns
     - 0.221 to 12.849 ns
   * - Synthesized cells; placed cells, cell area
     - 29,272; 42,477, 767,858 um2
     - 29,151; 42,480, 766,439 um2

Every project check in ``make signoff`` passed, ``make reset-skew-check`` and ``make
reset-spread`` among them. The core reset's assertion spreads over 2.497 ns at slow across 800
reset pins, against a limit of 3.760 ns, and the register interface reset's over 1.017 ns across
40 pins. ``make reset-skew-axi`` was not part of it and fails on this RTL.

Why it was not released
-----------------------

The test control window for ``clk`` closed at 5.129 ns, a full nanosecond earlier than release
1.5's, because the flow left ``scan_en`` to placement repair, which built a deep tree of
``sg13g2_buf_2`` whose slowest branches reached the clock gates' test enables. The same tree in run
r19 missed the flow's timing. Run r20 rebuilds that tree at the clock tree stage and carries both
handshake mends.
