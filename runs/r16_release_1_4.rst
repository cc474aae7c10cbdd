r16: release 1.4
================

Run r16 is the release of commit 505c7a1. It mends two faults: a core reset alone could leave the
register interface without a response, or answering SLVERR, for ever; and the test control window
in the integration notes did not hold for release 1.3's layout.

- RTL (5679c05): the register interface's copy of core ready is cleared, to 1, by the register
  interface reset alone, and the reset synchroniser that cleared it from ``rst_n`` is removed.
- Checks (5679c05): ``make reset-crossing-check``, and the bench fails any access that transfers
  before the restart after a register interface reset ends. ``make test-control-window`` reads
  the limits from the integration notes and fails when they lie outside the measured window, with
  the flow's parasitics and with copies scaled by 0.88 and 1.12.
- Flow (c1ee4ad): placement repair runs in an OpenROAD session of its own (see Flow below).
- Views (505c7a1): the constraint and timing sessions read the parasitics before the constraints.

.. image:: routed_r16.png

How it was run
--------------

In a fresh clone with an empty build folder, ``make final`` at commit 5679c05 stopped in the
placement stage, then ran from synthesis to GDS at c1ee4ad, on 8 threads (01:58 to 02:29 UTC),
with run r15's database being rebuilt beside it. Commit ecb0a62 added the exception table, the pin
table and the test control window limits generated from that database, and 505c7a1 the views
change; neither touches a flow stage's inputs, so ``make signoff`` at 505c7a1 in the same clone
kept every stage (``inputs unchanged``) and ran the sign-off command and the project's checks
(03:02 to 03:30 UTC). The release run, ``signoff run signoff/vts.toml --release -D flow=build/flow
-j 8 --out build/signoff-release``, followed on the same build. A ``make signoff`` at ecb0a62 on
the same build had also given ``SIGNOFF PASS`` with the same figures; its views' timing report at
slow showed the hold miss that 505c7a1 mends.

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
   * - 25
     - 2
     - 4
     - 102
     - 114
     - 57
     - 191
     - 761
     - 65
     - 46

Flow
~~~~

At 5679c05, ``repair_design`` in the placement session stopped with signal 11 in
``dbNetwork::findFlatDbNet`` (from ``RepairDesign::repairDriver``), on both tries, after the
session's own database edits (read data buffers unlinked, scan chains stitched). It stopped the same
way with chain 8 made to end on another register. The database written after stitching and read
into a fresh session repaired without error, so ``flow/place.tcl`` now ends by writing it and
``flow/place_repair.tcl`` carries on in the same make stage.

The tree stage left the 16 SRAM clock branches unbalanced and padded the others with 293 buffers
(run r15: 270). Its slew repair left one leaf net at 0.163 ns at slow (limit 0.135 ns), behind
``sg13g2_buf_16`` with no larger size; run r15 left none. The hold stage put 244 delay cells at the
SRAM address and data pins (282), and repair added 983 hold buffers (932). Setup after hold repair
read 0.000 ns at slow on placement estimates (-0.152 ns). The ECO met timing and limits in its first
round.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1689 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, from 03:30 to 03:38 UTC::

    PASS  drc          3 of 3 items passed, 433 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC leaves out the kit's extra rules for a release of over 10,000 cells; the sign-off run above
ran them.

Figures from the sign-off run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r16
     - Run r15 (release 1.3)
   * - ``power_mw`` (cells and SRAM, whole ``workload`` run)
     - 63.748
     - 63.138
   * - Setup slack, slow corner
     - +0.293 ns (``u_fill_path.head_beat[129]`` to ``replicated_data[113]``)
     - +0.270 ns
   * - Hold slack, fast corner
     - +0.027 ns
     - +0.051 ns
   * - Clock pin slew, typical corner
     - 128.4 ps (``u_tap_crossbar.return_replace[23]``)
     - 91.4 ps
   * - Port register skew, slow corner
     - 0.219 ns
     - 0.257 ns
   * - Static IR drop
     - 0.136% on VDD, 0.150% on VSS
     - 0.120%, 0.131%
   * - Synthesized cells; placed cells, cell area
     - 29,055; 42,213, 764,361 um2
     - 29,090; 42,364, 767,154 um2
   * - Timed endpoints; excepted endpoints
     - 29,396; 2,254
     - 29,398; 2,262

Project checks
--------------

``make signoff`` ran these beside the sign-off command on 4 threads, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,606 flops, every pattern out in order (chain 8: 76 flops)
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner
     - full 48.57 mW, partial 11.79 mW (24.3%), idle 3.97 mW (8.2%)
   * - Clock network power
     - 20.43 mW at full load: register clock pins 9.97, leaf buffers 3.91, balance buffers 0.41,
       clock wires 3.39
   * - Floorplan
     - capture distance 0 of 128 beyond 50 um, worst 33.2 um
   * - Antenna, junction counted only where it joins the net
     - 0 items on 0 gates
   * - Clock report
     - ``clk`` registers at slow 2.874 ns mean, 2.661 to 3.650 ns (skew 0.988 ns), at typical
       1.865 ns (0.642 ns), at fast 1.288 ns (0.438 ns); port registers within 0.252 ns of their
       mean at slow; clock pin slew at most 0.179 ns at slow (six pins over 0.150 ns, the latest
       being ``u_tap_crossbar.return_replace[23]``), 0.128 ns at typical, 0.100 ns at fast; SRAM
       clocks 0.32 to 0.82 ns before the registers they meet at slow
   * - Test control window
     - passes against 2.3 to 6.3 ns (``clk``) and 0.3 to 12.9 ns (``axi_clk``); narrowest window
       ``clk`` 2.277 to 6.325 ns at slow with the parasitics scaled by 1.12
   * - Clock gating, four-state reset
     - 97.8% (6,460 of 6,606 flops behind 136 gates); no unknown control output in 3,274 checks
   * - Reset crossing
     - four synchroniser first stages, no other register reading across a reset
   * - Exception table
     - 14 exceptions over 2,254 endpoints; equal to the committed table
   * - Views
     - GDS check passed; every model times the netlist's 475 data ports; read-back 0.000 ns from
       the timing reports; setup WNS +0.293 and +2.450 ns (func, slow and fast), +1.096 and
       +4.994 ns (shift), hold +0.130 and +0.027 ns, each equal to sign-off's; longest clock to
       output 4.673 ns at slow, 1.900 ns at fast

The clock tree is worse balanced than run r15's (0.988 against 0.536 ns of register skew at slow).
The latest registers are the tap crossbar's return slices, whose leaves spread 470 to 606 um and
took repeaters from the slew repair. Sign-off's clock checks pass: port registers are within
0.219 ns of their mean and the typical clock pin slew is 128.4 ps against 150.

Checks seen to fail
-------------------

- ``scripts/reset_crossing.py`` on the RTL of 8d643c7 (``--replace`` with its ``vts.sv``,
  ``register_file.sv`` and ``axi_register_port.sv``): ``FAIL reset crossing: 47 register bits of a
  running domain read a register that the other domain's reset clears asynchronously``, each
  reading ``u_register_file.u_port.ready_sync``: ``state``, ``request``, ``low_acknowledge``, the
  AXI ready, valid and response registers, ``axi_rdata`` and the enable latches of the hold and
  read data gates.
- The bench of 5679c05 on the RTL of 8d643c7: all 13 runs fail at power-up, for example
  ``ERROR at 117.0 ns: read transferred at edge 4 after a register interface reset, before edge
  6``, since the old port accepted an access with SLVERR while the core was still in reset.
- ``make test-control-window``'s script of 5679c05 on run r15's database, rebuilt from 32b4edc in a
  fresh clone (its ECO log and figures repeat run r15's), against 1.8 to 5.8 ns and 0.3 to 12.8 ns::

      FAIL clk at the slow corner: scan_en and test_mode may change from 1.859 to 6.165 ns after a rising edge at the pin, period 7.520 ns; published 1.800 to 5.800 ns, margins -0.059 and 0.365 ns
      FAIL clk at the slow corner: scan_en and test_mode may change from 1.943 to 6.080 ns after a rising edge at the pin, period 7.520 ns; published 1.800 to 5.800 ns, margins -0.143 and 0.280 ns
      FAIL axi_clk at the slow corner: scan_en and test_mode may change from 0.277 to 12.744 ns after a rising edge at the pin, period 15.040 ns; published 0.300 to 12.800 ns, margins 0.023 and -0.056 ns

  The first line is with the flow's parasitics, the other two with them scaled by 1.12. At the
  fast corner every set passed.
