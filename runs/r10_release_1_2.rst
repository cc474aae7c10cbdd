r10: release 1.2
================

Run r10 is ``make signoff`` on commit a2aa0ef, on 8 threads, in a fresh clone of that commit with
an empty build folder, followed by ``signoff run signoff/vts.toml --release`` on the same build.
The commit changes no RTL, no constraint and no flow setting against run r09 (commit c6f6a9d).
The one flow input that changed is a comment in ``flow/setup.tcl``, so every stage ran again.
The bench gained checks, the views gained scan shift models and a layout check, and the project's
checks gained the exception table and the crossing assertions.

.. image:: routed_r10.png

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
   * - 46
     - 5
     - 11
     - 276
     - 298
     - 126
     - 458
     - 1,791
     - 2,299
     - 121

``make signoff`` took 161 minutes from 06:12 to 08:53 UTC, of which the flow 90 minutes and the
sign-off run 70 minutes (DRC with the kit's extra rules, 4,223 s). The ECO took the same rounds
as in run r09::

    ECO round 1: 18 cells added, resized or moved, 29 nets to route again
    ECO round 2: 9 cells added, resized or moved, 17 nets to route again
    ECO round 3: timing and limits met

Repeatability
-------------

The final DEF and netlist are byte for byte those of run r09. The GDS differs from run r09's
only in the date fields of its library and structure headers (one ``BGNLIB`` and 239 ``BGNSTR``
records, compared record by record). ``--record`` left ``runs/signoff.csv`` unchanged. Every
figure below equals run r09's.

Sign-off
--------

::

    pass setup/func/slow_1p08V_125C: 0.41278 ns (at least 0), u_sample_pipeline.u_lerp_tree.g_x[3].u_lerp.weight_q[5]$_DFF_P_/Q
      to u_sample_pipeline.u_lerp_tree.g_x[3].u_lerp.result[14]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C: 0.034392 ns (at least 0), u_sample_pipeline.g_bank[0].u_bank.write_data_q[0]$_DFF_P_/Q
      to u_sample_pipeline.g_bank[0].u_bank.u_memory.u_macro/A_DIN[0]
    pass slew/func/typ_1p20V_25C: 97.673 ps (at most 150), u_sample_pipeline.u_tap_crossbar.bank_data[17]$_DFF_P_/CLK; 0 of 6608 pins over
    pass port_skew/func/slow_1p08V_125C/clk: 0.35852 ns (at most 0.5), u_fill_path.skid_beat[37]$_DFF_P_/CLK at 2.876, mean 2.518
    PASS  drc          3 of 3 items passed, 4223 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, ``signoff run signoff/vts.toml --release -D flow=build/flow -j 8`` on the same
build, from 08:53 to 09:11 UTC::

    PASS  drc          3 of 3 items passed, 1063 s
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
     - full 53.10 mW, partial 13.19 mW (24.8%), idle 4.30 mW (8.1%)
   * - Floorplan
     - capture distance 0 of 128 beyond 50 um, worst 48.9 um
   * - Antenna, junction counted only where it joins the net
     - 0 items on 0 gates
   * - Clock report
     - ``clk`` skew 0.504, 0.335 and 0.232 ns at slow, typical and fast; clock pin slew at most
       0.141 ns at slow
   * - Test control window
     - ``clk`` allows 1.632 to 5.969 ns after the edge at slow, 0.845 to 6.802 ns at fast
   * - Clock gating, four-state reset
     - 97.8% (6,460 of 6,608 flops behind 136 gates); no unknown control output in 3,252 checks
   * - Exception table
     - 14 exceptions over 2,262 endpoints; the committed ``doc/exception_table.rst`` equals the
       one written from this run's database
   * - Views
     - written in 726 s and read back; GDS check passed (the copy's SHA-256 equals the final
       GDS's, top cell ``vts``, 239 cells, 34 layers, box equal to the die); every model times the
       netlist's 475 data ports; read-back within 1 ps of the timing reports

The views' models, with each mode at each corner written in a session of its own:

.. list-table::
   :header-rows: 1

   * - Model
     - Longest clock to output
     - Setup WNS
     - Hold WNS
   * - ``vts_func_slow.lib``
     - 4.106 ns
     - +0.413 ns
     - +0.121 ns
   * - ``vts_func_fast.lib``
     - 1.704 ns
     - +2.564 ns
     - +0.034 ns
   * - ``vts_shift_slow.lib``
     - 4.106 ns
     - +1.210 ns
     - +0.121 ns
   * - ``vts_shift_fast.lib``
     - 1.704 ns
     - +4.951 ns
     - +0.034 ns

Mutants
-------

The sign-off run draws mutants with its default seed. A second draw,
``signoff run signoff/vts.toml --only lock,design,bench,mutants --seed 2`` on a clone of commit
a2aa0ef (4 threads, 152 s), gave the second row:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before the new bench checks (commit 95c2993)
     - Commit a2aa0ef
   * - 1
     - 29 of 30, 20 of 20 in control logic
     - 30 of 30, 20 of 20 (this run's sign-off)
   * - 2
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20; one mutant set aside by the command's rule for SRAM pins while idle
       (``B_REN`` of bank 6 stuck at 1)

The crossing assertions (``make crossing-check``) passed in CI on commit a2aa0ef: 11 runs, 1,428
hold register changes, 762 read data changes and 941 read data captures seen, no assertion fired.

Not checked
-----------

The bench was not run from Verilator's random initial values on the RTL. Built with
``+verilator+rand+reset+2``, the ``config`` run fails for some seeds with registers reading random
values after reset. The likely cause, not confirmed, is that the bench holds both resets low from
time 0, so an edge-triggered simulator never applies an asynchronous reset to a register whose
clock gate stays closed. Sign-off's RTL runs do not use that option, and its netlist runs from random values and all ones passed.
