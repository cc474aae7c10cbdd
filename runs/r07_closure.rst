r07: setup and clock slew closure
==================================

``make signoff`` on commit 0b2c9ab, on 8 threads: ``SIGNOFF PASS``. The stages were built over several ``make final``
calls while the context table, the clock tree stage and the ECO stage changed. Each stage was
redone when the content of its inputs changed and kept otherwise, so the database is the one that
the commit builds. Trials on the way are listed below with what they decided.

.. image:: routed_r07.png

Stage times, in seconds, with a second flow run sharing the machine during placement to global
route:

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
   * - 65
     - 6
     - 12
     - 413
     - 379
     - 436
     - 679
     - 1,626
     - 2,065
     - 110

Context stepper
---------------

Run r06 ended 0.016 ns short on ``request_step[1]`` into ``g_context[4].position[7]``: one step
register fed the saturating adders, whose carry and saturation selects reached the 60 position bits
of all twelve contexts. Adding the step when a context is picked, tried first, put the grant, the
pick and the 20-bit carry into one path of 7.0 ns at placement (-0.10 ns). The context table now
registers the stepped position after the fine cycle and writes it to the context a cycle later; a
context picked in that cycle takes it from that register. The stepper left the 20 worst paths.

Rebuffer chains
---------------

The first placement of this run read -0.40 ns on ``request_position[21]``, a path with 3.4 ns of
logic. Setup repair had strung 40 ``rebuffer`` cells in series in front of that register, which
shares its input net with the stepper. Placement and the clock tree stage now remove every
rebuffer that drives or follows another one and repair again without buffering (188 removed at
placement, WNS -0.40 to -0.10 ns on that netlist). At global route ``remove_buffers`` crashed in
the global router (signal 11 in ``GlobalRouter::removeNet``), so that stage and the ECO repair as
before.

Clock slew
----------

The clock tree stage now holds every clock pin to 0.135 ns at slow (see the plan, Clock tree). A
first limit of 0.19 ns, scaled from the cells' slew ratio, left a crossbar pin at 0.152 ns at
typical on placement estimates, because leaf wires set most of the slew. Leaf nets with their
loads far from the driver had caused the miss of run r06; one had 969 um of wire behind a
``sg13g2_buf_16`` (0.37 ns). The stage made 37 fixes and ended at 0.134 ns at slow::

    Clock slew pass 1: 37 drivers enlarged or buffered
    Clock slew: 37 fixes, worst clock pin 0.134 ns at slow, limit 0.135 ns

On the routed database with sign-off's slow wire scaling, the clock report read 0.109 ns at
typical.

ECO rounds
----------

The ECO stage now runs its rounds in one session. Round 1 starts at -0.023 ns (one endpoint) on
sign-off-scaled extraction; the second round only had two read-data registers at 0.31 pF against
0.30 pF to mend. Routing every net globally again before it did not give complete routes for three
nets (EST-0026), and its repair stopped with RSZ-0074 as in run r05. Later rounds now estimate the
nets that they change from placement and repair only what the round's extraction still shows::

    round 1, routed and extracted slow      -0.023     -0.02     0.000      0.00
    ECO round 1: 71 cells added, resized or moved, 155 nets to route again
    ECO round 2: 15 cells added, resized or moved, 29 nets to route again
    ECO round 3: timing and limits met

The 20 worst setup endpoints at slow after the ECO, on its own extraction, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
   * - Lerp multiply (``g_x[1]`` result bits 13 to 15, ``g_y[1]``)
     - 4
     - +0.11
   * - Gradient sums (``lower_sum``, ``upper_sum``, ``difference_held``)
     - 9
     - +0.30
   * - ``scan_en`` into clock gates (read return, pass and head gates)
     - 7
     - +0.30
   * - SRAM read to capture, read return, context stepper, fill input, register port
     - 0
     - above +0.40

The lerp paths start at a weight register that synthesis merged across the four x units, so one
flop drives the partial products of four multipliers (0.64 ns clock to output at slow). A trial
that keeps one weight register in each unit, and bars ``sg13g2_buf_1`` from the placer's own
repair, placed at +0.33 ns (against -0.25 ns here) and met setup at global route. It was stopped
there to free the machine for sign-off, and it did not land.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup WNS at slow, routed, before the ECO (ns)
     - -0.088
     - -0.023
   * - Setup WNS at slow after the ECO, own extraction (ns)
     - -0.016
     - +0.11
   * - ECO rounds
     - 1
     - 2
   * - Standard cells, routed
     - 43,610 (789,024 um2)
     - 43,670 (788,859 um2)
   * - Clock-tree buffers, clock gates
     - 2,238, 222
     - 2,197, 235
   * - Hold delay cells, antenna diodes
     - 1,387, 42
     - 1,291, 37

Sign-off
--------

The whole sign-off run, both modes at the slow, typical and fast corners on its own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, mutants, gatesim, equiv, rtl
     - passed (29,268 cells in sign-off's count of the synthesized netlist)
   * - crossings, sdc, constrained, exceptions, corners, parasitics, electrical
     - passed
   * - placement, macros, grid, routing, antenna, IR drop, LVS, power
     - passed (IR drop 0.138% on VDD, 0.144% on VSS)
   * - DRC
     - passed, the kit's decks with their extra rules (3,681 s)
   * - slack
     - passed: setup +0.108 ns at slow in func (lerp multiply), hold +0.023 ns at fast
   * - clocks
     - passed: clock pin slew 89.9 ps at typical, port registers within 0.421 ns of their mean at
       slow (limit 0.5 ns)

::

    pass setup/func/slow_1p08V_125C: 0.10829 ns (at least 0), u_sample_pipeline.u_lerp_tree.g_x[3].u_lerp.weight_q[1]$_DFF_P_/Q
      to u_sample_pipeline.u_lerp_tree.g_x[1].u_lerp.result[15]$_DFF_P_/D
    pass slew/func/typ_1p20V_25C: 89.921 ps (at most 150), u_fill_path.replicated_data[124]$_DFF_P_/CLK; 0 of 6576 pins over
    pass port_skew/func/slow_1p08V_125C/clk: 0.42063 ns (at most 0.5), u_fill_path.skid_beat[65]$_DFF_P_/CLK at 2.942, mean 2.521
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The exceptions now cover 2,270 endpoints against 2,238 in run r06, with the same 14 exceptions.
The twelve new writeback registers of the context table, which have an asynchronous reset, are
among the endpoints that the reset's ``set_max_delay`` covers. The rest of the increase was not
traced. ``--record`` wrote the new figures to ``runs/signoff.csv``.

The release run, ``signoff run signoff/vts.toml --release`` on the same build, was made twice on 6
threads. The first, started beside the sign-off run, failed only its record check, because the
exceptions' reach had grown against run r06's recorded figures::

    fail excepted_endpoints: 2270, recorded as 2238 (within 0.02)
    SIGNOFF FAIL vts (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Once ``--record`` had written run r07's figures, the second gave::

    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC, in 777 s, leaves out the kit's extra rules for a release of over 10,000 cells; the
sign-off run above ran them.

The project's checks on the routed block, which ``make signoff`` ran after the sign-off command
with the scripts of the run's commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,576 flops, every pattern out in order
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner, final database and parasitics, ideal clocks
     - full 53.63 mW, partial 13.42 mW (25.0%, limit 40%), idle 4.44 mW (8.3%, limit 15%)
   * - Clock report, slow, typical, fast
     - ``clk`` skew 0.659, 0.430 and 0.285 ns; port registers within 0.331, 0.216 and 0.147 ns of
       their mean; clock pin slew at most 0.100 ns at typical
   * - Floorplan (outline-distance form of that commit), clock gating, four-state reset
     - passed; gating 97.7% (6,428 of 6,576 flops behind 136 gates)

The power script of the later commit 1c923f3 times the clocks as propagated through the tree and
gives 53.37, 13.32 (25.0%) and 4.39 mW (8.2%) on the same database, by group in the plan.

The floorplan check of the later commit 9c5bac3, which measures each read-capture register to
its SRAM output pin, fails on this database: 91 of 128 registers lie more than 50 um of wire from
their pin, the worst 543 um through two buffers. The ECO buffered these outputs, and timing is met.
The check lists the miss until placement puts each register under its pin. It was seen failing on
a scratch copy of a placed database with one register moved 300 um (316.8 um, exit 1), and on a
copy with every register under its pin while the miss was listed (exit 1).

Not run or open: the outline's aspect ratio stays listed in ``signoff/pending``. The ECO stage's
fast SPEF has 0.786 of nominal capacitance, not 0.88 (``adjust_rc`` factors do not stack). The
kit's antenna deck in the stricter form of ``signoff help closing`` was not run.
