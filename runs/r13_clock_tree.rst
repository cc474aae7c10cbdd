r13: the clock tree in sg13g2_buf_4
===================================

Run r13 is ``make signoff`` on commit 1fdafa5, on 8 threads, in a fresh clone of that commit with
an empty build folder, followed by ``signoff run signoff/vts.toml --release`` on the same build.
Against release 1.2 (run r10) it carries the clock power changes of the plan (Clock network power):
the leaf buffers sized to their registers, the tree builder's buffers in ``sg13g2_buf_4``, and
half-full leaf pairs merged; with them the read capture registers locked while hold repair and
global routing legalize, and the views' constraints written for each mode at each corner, the
fixes for runs r11 and r12 (runs/r11_r12_clock_power.rst). A first start of this run on commit
a5e53eb was lost with its machine before it ended; nothing of it is used here.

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
   * - 37
     - 2
     - 5
     - 176
     - 253
     - 91
     - 383
     - 1,139
     - 518
     - 68

``make signoff`` ran from 14:29 to 15:59 UTC: the flow 45 minutes, the sign-off run 45 minutes
(DRC with the kit's extra rules, 2,687 s). The flow took about half of run r10's time on this
machine. The ECO::

    ECO round 1: 19 cells added, resized or moved, 35 nets to route again
    ECO round 2: timing and limits met

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 2687 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, from 15:59 to 16:11 UTC::

    PASS  drc          3 of 3 items passed, 712 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures from its ``report.json``, beside release 1.2's (run r10):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13
     - Run r10
   * - ``power_mw`` (cells and SRAM, whole ``workload`` run)
     - 63.730 (clock network 9.608, SRAM 18.796)
     - 67.692
   * - Setup slack, slow corner
     - +0.312 ns
     - +0.413 ns
   * - Hold slack, fast corner
     - +0.030 ns
     - +0.034 ns
   * - Clock pin slew, typical corner
     - 91.5 ps
     - 97.7 ps
   * - Port register skew, slow corner
     - 0.267 ns
     - 0.359 ns
   * - Placed cells
     - 42,893
     - 42,508

Project checks
--------------

``make signoff`` ran these beside the sign-off command on 4 threads, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,608 flops, every pattern out in order
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner
     - full 48.80 mW, partial 11.88 mW (24.4%), idle 3.88 mW (7.9%)
   * - Clock network power
     - 20.30 mW at full load; the levels add up to the power figures' clock tree group
   * - Floorplan
     - capture distance 0 of 128 beyond 50 um, worst 33.2 um
   * - Antenna, junction counted only where it joins the net
     - 0 items on 0 gates
   * - Clock report
     - ``clk`` insertion at slow 2.806 ns mean, 2.573 to 3.094 ns (skew 0.521 ns); skew 0.331 and
       0.224 ns at typical and fast; clock pin slew at most 0.065 ns at fast
   * - Test control window
     - ``clk`` allows 1.906 to 6.155 ns after the edge at slow, 0.939 to 6.916 ns at fast
   * - Clock gating, four-state reset
     - 97.8% (6,460 of 6,608 flops behind 136 gates); no unknown control output in 3,252 checks
   * - Exception table
     - 14 exceptions over 2,262 endpoints; equal to the committed table
   * - Views
     - GDS check passed; every model times the netlist's 475 data ports; read-back 0.000 ns from
       the timing reports in all four models; setup WNS +0.312 and +2.617 ns (func, slow and fast),
       +0.934 and +4.844 ns (shift), hold +0.133 and +0.050 ns

Power
-----

Full load by group, mW, from ``scripts/power.py`` on the final database, beside the clock tree
stage's estimate of the same run:

.. list-table::
   :header-rows: 1

   * - Group
     - Final
     - Clock tree stage
   * - Clock tree
     - 20.30
     - 20.32
   * - Registers
     - 9.40
     - 9.58
   * - SRAM interface
     - 2.56
     - 2.19
   * - Lerp tree
     - 7.34
     - 7.41
   * - Gradient
     - 2.25
     - 2.18
   * - Rest
     - 6.96
     - 6.38
   * - Standard cells
     - 48.80
     - 48.08

The clock tree stage's estimate came within 0.02 mW of the routed clock network. The 0.7 mW that
the routed block adds lies in the SRAM interface and the rest, where the hold stage puts its delay
cells: 714 cells at the SRAM address and data pins (0.43 mW at full load) and 976 hold buffers
(0.49 mW), 311 of them at input ports and most of the others in front of scan data pins,
which switch with the register before them. At 48.80 mW the run is 1.0 mW above the 47.8 mW
target. Each SRAM clock pin had four to six balance buffers behind its port gate, which made the
SRAM clock late and the hold cells at its inputs long; that led to run r14.
