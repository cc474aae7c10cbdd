r09: Metal5 in the wire estimates
=================================

Run r09 is ``make signoff`` on commit c6f6a9d, on 8 threads, in a checkout with no local changes.
Its flow is run r08's with one change: global-route estimates give Metal5 the capacitance that
the kit's extraction rules give it. Synthesis was kept from run r08, whose inputs are the same;
every later stage was run again because ``flow/setup.tcl`` changed.

.. image:: routed.png

Stage times, in seconds (synthesis from run r08):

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
   * - 39
     - 6
     - 9
     - 323
     - 358
     - 127
     - 445
     - 1,895
     - 2,209
     - 95

Capacitance of the read data nets
---------------------------------

In run r08 the read data nets that the capture registers drive from under the macros toward the
datapath passed repair at global route and then read up to 0.36 pF on sign-off-scaled extraction,
against the registers' 0.30 pF limit. The ECO mended 55 such limits in its first round and four
more in a second round, whose detailed routing then stalled.

Global-route estimates and run r08's extraction of the same routed block were compared net by net
(driver pins over 0.12 pF). On the long nets the estimate was 0.4 to 0.55 of the extracted
capacitance, for example bank 7's ``read_data[3]`` at 0.126 pF estimated and 0.362 pF extracted.
A least-squares fit of each net's extracted capacitance (nominal, without sign-off's slow scaling)
to its routed length on each layer gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fit, 6,622 nets over 50 um (fF/um)
     - Fit, 596 nets over 500 um (fF/um)
     - Platform's estimate (fF/um)
   * - Metal2
     - 0.148
     - 0.163
     - 0.169
   * - Metal3
     - 0.152
     - 0.144
     - 0.183
   * - Metal4
     - 0.116
     - 0.100
     - 0.166
   * - Metal5
     - 0.167
     - 0.169
     - 0.086

The 788 nets with more than 70% of their length on Metal5 read a median of 0.169 fF/um. The
platform's values are high on Metal3 and Metal4 and half on Metal5, where most of the long read
data runs. ``flow/setup.tcl`` now sets Metal5 to 0.169 fF/um and keeps the platform's other
values (its comment quotes the Metal3 and Metal4 figures of the first fit, and 0.169 for
Metal5, which is the second fit's). The estimates before global routing use the platform's
per-length wire values, so placement, the clock tree and hold repair came out as in run r08
(setup -0.086 ns after the tree, 601 hold misses and 456 hold buffers).

Global route and ECO
--------------------

Repair at global route found 23 capacitance limits on the new estimates and buffered them (run
r08: none). Setup at slow went from -0.355 ns to -0.067 ns after repair (run r08: -0.282 to
-0.085), with no overflow. Detailed routing ended with no violations.

On sign-off-scaled extraction the ECO's first round found setup and hold met at both corners, one
capacitance limit (``bank_data[22]`` at 0.31 pF) and three fanout limits missed. Its repair, with
margins of 20% on slew and 30% on capacitance, took 3 slew, 3 fanout and 40 capacitance misses. The one at 0.31 pF was
still there after the first round and was mended in the second::

    ECO round 1: 18 cells added, resized or moved, 29 nets to route again
    ECO round 2: 9 cells added, resized or moved, 17 nets to route again
    ECO round 3: timing and limits met

The second round's detailed routing took 652 s and did not stall.

The 20 worst setup endpoints at slow after the ECO, on its own extraction, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
   * - Lerp multiply (``g_x[3]`` result bits 14 and 15)
     - 2
     - +0.41
   * - Register file slot gates (``u_active_gate`` enable)
     - 2
     - +0.49
   * - ``scan_en`` into clock gates (metadata, read return, pass and stage gates)
     - 8
     - +0.56
   * - Fill input (``replicated_data``)
     - 5
     - +0.60
   * - Context stepper (``stepped_position_q``)
     - 1
     - +0.62
   * - Gradient sums (``upper_sum``, ``lower_sum``)
     - 2
     - +0.63
   * - SRAM read to capture, read return
     - 0
     - above +0.63

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Setup WNS at slow after global route repair (ns)
     - -0.198
     - -0.067
   * - Capacitance limits mended by the ECO, round 1 and round 2
     - not recorded
     - 40 and 37 nets taken with the 30% margin; 1 over the limit itself
   * - Setup WNS at slow after the ECO, own extraction (ns)
     - +0.11
     - +0.41
   * - Read-capture registers beyond 50 um of wire from their pin, final
     - 91 of 128 (worst 543 um)
     - 0 of 128 (worst 48.9 um)
   * - Standard cells, routed, without fill
     - 43,670 (788,859 um2)
     - 42,508 (784,405 um2)
   * - Flip-flops
     - 6,576
     - 6,608
   * - Clock-tree buffers, clock gates
     - 2,197, 235
     - 2,165, 218
   * - Hold cells (``hold*``, ``sram_hold_*``), antenna diodes
     - 1,291, 37
     - 1,194, 337 (304 at the SRAM inputs)

The counts come from the final databases of both runs, read by the same script: clock-tree
buffers are the cells named ``clkbuf_*`` and ``clock_*``, clock gates the ``sg13g2_slgcp_1``
cells.

Sign-off
--------

The whole sign-off run, both modes at the slow, typical and fast corners on its own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, mutants, gatesim, equiv, rtl
     - passed (29,090 cells in sign-off's count of the synthesized netlist)
   * - crossings, sdc, constrained, exceptions, corners, parasitics, electrical
     - passed; worst capacitance 261.8 fF against 300 at slow
   * - placement, macros, grid, routing, antenna, IR drop, LVS, power
     - passed (IR drop 0.152% on VDD, 0.137% on VSS)
   * - DRC
     - passed, the kit's decks with their extra rules (3,849 s)
   * - slack
     - passed: setup +0.413 ns at slow in func (lerp multiply), hold +0.034 ns at fast
   * - clocks
     - passed: clock pin slew 97.7 ps at typical, port registers within 0.359 ns of their mean at
       slow (limit 0.5 ns)
   * - goals
     - passed: 500 samples per 1000 cycles, die 2,248,540 um2 (at most 2,250,000)

::

    pass setup/func/slow_1p08V_125C: 0.41278 ns (at least 0), u_sample_pipeline.u_lerp_tree.g_x[3].u_lerp.weight_q[5]$_DFF_P_/Q
      to u_sample_pipeline.u_lerp_tree.g_x[3].u_lerp.result[14]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C: 0.034392 ns (at least 0), u_sample_pipeline.g_bank[0].u_bank.write_data_q[0]$_DFF_P_/Q
      to u_sample_pipeline.g_bank[0].u_bank.u_memory.u_macro/A_DIN[0]
    pass slew/func/typ_1p20V_25C: 97.673 ps (at most 150), u_sample_pipeline.u_tap_crossbar.bank_data[17]$_DFF_P_/CLK; 0 of 6608 pins over
    pass port_skew/func/slow_1p08V_125C/clk: 0.35852 ns (at most 0.5), u_fill_path.skid_beat[37]$_DFF_P_/CLK at 2.876, mean 2.518
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The exceptions cover 2,262 endpoints (run r07: 2,270), with the same 14 exceptions. ``--record``
wrote the new figures to ``runs/signoff.csv``.

The release run, ``signoff run signoff/vts.toml --release`` on the same build on 8 threads, after
``--record`` had written those figures::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC, in 1,111 s, leaves out the kit's extra rules for a release of over 10,000 cells; the
sign-off run above ran them.

The project's checks on the routed block, which ``make signoff`` ran beside the sign-off command
on 4 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,608 flops, every pattern out in order
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner, final database and parasitics
     - full 53.10 mW, partial 13.19 mW (24.8%, limit 40%), idle 4.30 mW (8.1%, limit 15%)
   * - Clock report, slow, typical, fast
     - ``clk`` skew 0.504, 0.335 and 0.232 ns over all sinks; port registers within 0.287, 0.190
       and 0.131 ns; clock pin slew at most 0.141, 0.098 and 0.071 ns
   * - Floorplan
     - passed; capture distance 0 of 128 beyond 50 um, worst 48.9 um (bank 0 ``B_DOUT[14]``)
   * - Antenna, kit's deck with a junction counted only where it joins the net
     - passed, no gate over the rule (run r07's GDS: two SRAM input nets at 231.8 and 261.4)
   * - Clock gating, four-state reset
     - passed; gating 97.8% (6,460 of 6,608 flops behind 136 gates)
   * - Views
     - written and read back; func setup +0.413 and +2.563 ns, hold +0.121 and +0.034 ns at slow
       and fast; shift setup +1.210 ns at slow; models' clock to output at most 4.106 and
       1.704 ns

Test control window
-------------------

Sign-off holds ``scan_en`` and ``test_mode`` by case analysis, and the flow times no hold from
them, so no run had timed their changes. ``make test-control-window``, added after this run and run
on its final database, times both ports as inputs that change at a rising clock edge at the pin,
one clock at a time, on the flow's nominal extraction::

    PASS clk at the slow corner: scan_en and test_mode may change from 1.632 to 5.969 ns after a rising edge at the pin, period 7.520 ns
    PASS axi_clk at the slow corner: scan_en and test_mode may change from 0.167 to 12.815 ns after a rising edge at the pin, period 15.040 ns
    PASS clk at the fast corner: scan_en and test_mode may change from 0.845 to 6.802 ns after a rising edge at the pin, period 7.520 ns
    PASS axi_clk at the fast corner: scan_en and test_mode may change from 0.109 to 13.902 ns after a rising edge at the pin, period 15.040 ns

The earliest change is set by hold into scan enable pins (``scan_en``) and reset pins through the
reset bypass (``test_mode``), which the clock arrives at up to 1.6 ns after the pin's edge. The
integration notes turn these figures into limits for the chip. With the ``clk`` period set to
1.5 ns in a copy of the functional constraints, the script failed as it should::

    FAIL clk at the slow corner: scan_en and test_mode may change from 1.632 to -0.051 ns after a rising edge at the pin, period 1.500 ns
    Error: test_control_window.tcl, 74 test control window: no time in the period where both ports may change

Antenna values in the abstract
------------------------------

``write_abstract_lef`` gives the block's pins no antenna values. ``make views`` now writes each
signal pin's gate, diffusion and routed metal areas from the final database into ``vts.lef``,
reads the abstract back with OpenDB's LEF reader and compares. The gate and diffusion areas are
compared as OpenDB reads them; OpenDB gives no access to a pin's partial metal area, so those are
compared from the text. Run on this run's database after ``make signoff``::

    antenna: 502 signal pins, 490 with gate or diffusion area
    antenna: largest gate area 1.4508 um2 at clk
    ANTENNA LEF PASS: 502 signal pins read back with their values

On the abstract that ``make signoff`` had written, without the values, the comparison failed::

    SystemExit: ANTENNA LEF FAIL: 1431 differences

Not run or open: the outline's aspect ratio stays listed in ``signoff/pending``. ``make signoff``
did not run the test control window or the antenna values of the abstract, which came after it.
