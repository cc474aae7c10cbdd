r15: release 1.3
================

Run r15 is ``make signoff`` on commit 32b4edc, on 8 threads, in a fresh clone of that commit with
an empty build folder, followed by ``signoff run signoff/vts.toml --release`` on the same build.
Against run r13 it changes one thing: the SRAM clock branches are left out of balancing, so that
the SRAM clocks stay early (plan, Clock tree and Clock network power). The RTL, constraints and
synthesis are those of run r13; its synthesized netlist and placed database are byte for byte run
r13's.

.. image:: routed_r15.png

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
   * - 33
     - 3
     - 6
     - 174
     - 287
     - 97
     - 375
     - 1,195
     - 1,083
     - 81

``make signoff`` ran from 16:52 to 18:48 UTC: the flow 56 minutes and the sign-off run 60
minutes, most of it DRC with the kit's extra rules (3,613 s). Run r14's sign-off ran on the same
machine beside the flow stages. The ECO::

    ECO round 1: 18 cells added, resized or moved, 23 nets to route again
    ECO round 2: timing and limits met

The clock tree stage left the 16 SRAM clock branches unbalanced and padded the others with 270
buffers (run r13: 346). The hold stage put 282 delay cells at the SRAM address and data pins
(714) and repair added 932 hold buffers (965). Setup after hold repair read -0.152 ns at slow on
placement estimates, as in run r13.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 3613 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15
     - Run r10 (release 1.2)
   * - ``power_mw`` (cells and SRAM, whole ``workload`` run)
     - 63.138 (clock network 9.349, SRAM 18.796)
     - 67.692
   * - Setup slack, slow corner
     - +0.270 ns (``u_fill_path.head_beat[128]`` to ``replicated_data[115]``)
     - +0.413 ns
   * - Hold slack, fast corner
     - +0.051 ns
     - +0.034 ns
   * - Clock pin slew, typical corner
     - 91.4 ps
     - 97.7 ps
   * - Port register skew, slow corner
     - 0.257 ns
     - 0.359 ns
   * - Static IR drop
     - 0.120% on VDD, 0.131% on VSS
     - 0.152%, 0.137%
   * - Placed cells, cell area
     - 42,364, 767,154 um2
     - 42,508, 784,405 um2

The worst setup path's capture clock arrives 0.648 ns before its launch clock at slow, with the
late and early derates applied.

The release run, ``signoff run signoff/vts.toml --release -D flow=build/flow -j 8`` on the same
build, from 18:48 to 19:02 UTC::

    PASS  drc          3 of 3 items passed, 808 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC leaves out the kit's extra rules for a release of over 10,000 cells; the sign-off run above
ran them.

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
     - full 48.15 mW, partial 11.74 mW (24.4%), idle 3.88 mW (8.1%)
   * - Clock network power
     - 20.02 mW at full load; the levels add up to the power figures' clock tree group
   * - Floorplan
     - capture distance 0 of 128 beyond 50 um, worst 33.2 um
   * - Antenna, junction counted only where it joins the net
     - 0 items on 0 gates
   * - Clock report
     - ``clk`` over all sinks at slow 1.991 to 3.104 ns, the earliest being the SRAM clock pins;
       clock pin slew at most 0.152 ns at slow (bank 7's ``A_CLK``, one pin over 0.150 ns),
       0.098 ns at typical, 0.068 ns at fast
   * - Test control window
     - ``clk`` allows 1.859 to 6.165 ns after the edge at slow, 0.923 to 6.880 ns at fast
   * - Clock gating, four-state reset
     - 97.8% (6,460 of 6,608 flops behind 136 gates); no unknown control output in 3,252 checks
   * - Exception table
     - 14 exceptions over 2,262 endpoints; equal to the committed table
   * - Views
     - GDS check passed; every model times the netlist's 475 data ports; read-back 0.000 ns from
       the timing reports in all four models; setup WNS +0.270 and +2.506 ns (func, slow and fast),
       +0.940 and +4.934 ns (shift), hold +0.123 and +0.031 ns; longest clock to output 4.206 ns
       at slow, 1.779 ns at fast

The clock report of the run's commit counts the SRAM clock pins with the registers. The line for
the registers alone, added in commit 135f616 and run on this run's final database at each corner
(``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, mean
     - Range
     - Skew
     - Port registers, largest distance from their mean
   * - slow
     - 2.802 ns
     - 2.568 to 3.104 ns
     - 0.536 ns
     - 0.202 ns
   * - typical
     - 1.819 ns
     - 1.671 to 2.009 ns
     - 0.338 ns
     - 0.130 ns
   * - fast
     - 1.257 ns
     - 1.155 to 1.382 ns
     - 0.226 ns
     - 0.088 ns

Its bank table puts the SRAM clock pins 0.53 to 0.86 ns before the capture, write and issue
registers that they meet at slow, and 0.22 to 0.37 ns before them at fast.

Power
-----

Full load, mW, from ``scripts/power.py`` and ``scripts/clock_power.py`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15
     - Run r13
     - Run r10 (release 1.2)
   * - Standard cells, full load
     - 48.15
     - 48.80
     - 53.10
   * - Clock network
     - 20.02
     - 20.30
     - 24.66
   * - of which register clock pins
     - 9.98
     - 9.98
     - 10.09
   * - of which leaf buffers below the gates
     - 3.75
     - 3.75
     - 7.53
   * - of which balance buffers
     - 0.38
     - 0.61
     - 0.53
   * - of which clock wires
     - 3.20
     - 3.26
     - 3.28
   * - SRAM interface
     - 2.20
     - 2.56
     -
   * - Registers, lerp tree, gradient and rest
     - 25.94
     - 25.94
     -

The estimate after the hold stage on run r13's placement (plan, Clock network power) was 48.27 mW;
the routed block came 0.12 mW lower.
