r17: release 1.5
================

Run r17 is the release of commit eae4a8a. It mends two faults at the register handshake: a reset's
assertion could load registers that the other clock domain reads, and the crossing assertion on
the read data failed on correct behaviour at the core reset boundary.

- RTL (8bfe9c5): the hold gate is enabled by a register ``idle``, cleared by the register
  interface reset, in place of ``state == IDLE``, and the core's read data gate by a register
  ``unacknowledged``, cleared by the core reset, in place of ``~acknowledge``.
- Checks (8bfe9c5, ac185cd): ``scripts/reset_crossing.py`` also follows the load enable of every
  register that the other domain reads, on the RTL and, with ``--odb``, on the routed netlist
  (``make reset-crossing-final``).
- Bench and assertions (3182c87, e37a922): ``read_data_taken_stable`` allows a read taken after a
  core reset cleared the acknowledge, with the read data unchanged since the acknowledge rose;
  ``read_data_gate_before_acknowledge`` is new; ``core_reset`` sweeps a core reset across 31
  reads and 16 writes.
- Documents (8add74d): the exception table, pin table and test control window limits of this
  layout.

The layout is new, built by the flow from the changed RTL. No ECO script or metal-change patch
existed for run r16's layout, so none stays behind.

.. image:: routed_r17.png

How it was run
--------------

In a fresh clone with an empty build folder, ``make final`` at commit 8bfe9c5 ran from synthesis
to GDS on 8 threads (04:19 to 04:51 UTC). ``make exception-table``, ``make pin-table`` and ``make
test-control-window`` on that database gave the tables and limits of 8add74d, and ``make signoff``
at 8add74d in the same clone kept every stage (``inputs unchanged``) and gave ``SIGNOFF PASS``
(29 passed) with every project check passing. The bench gained the write sweep and the new
assertion in e37a922, so ``make signoff`` ran again at eae4a8a on the same build, with the figures
below (05:24 to 05:52 UTC; the run at 8add74d gave the same figures, with DRC in 1417 s), and the
release run, ``signoff run signoff/vts.toml --release -D flow=build/flow -j 8 --out
build/signoff-release``, followed on that build.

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
   * - 19
     - 2
     - 4
     - 96
     - 112
     - 50
     - 236
     - 775
     - 576
     - 46

Flow
~~~~

The tree stage met its slew aim, 0.135 ns at slow, after 106 fixes in three passes (run r16 left
one leaf at 0.163 ns). The hold stage put 293 delay cells at the SRAM address and data pins in
three rounds (run r16: 244), and repair added 967 hold buffers (983). Global route ended at
-0.023 ns of setup at slow on one endpoint. The ECO's first round found 0.000 ns of setup, -0.020
and -0.046 ns of hold at slow and fast, and 32 capacitance violations and a few fanout ones; it resized
two cells for setup, added two hold buffers and twelve repair buffers, and its second round met
timing and limits.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1470 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, from 05:52 to 06:01 UTC::

    PASS  drc          3 of 3 items passed, 382 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vts: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC leaves out the kit's extra rules for a release of over 10,000 cells; the sign-off run above
ran them.

Figures from the sign-off run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
     - Run r16 (release 1.4)
   * - ``power_mw`` (cells and SRAM, whole ``workload`` run)
     - 64.135
     - 63.748
   * - Setup slack, slow corner
     - +0.069 ns (``u_fill_path.write_valid`` to bank 7's ``u_write_register_gate``)
     - +0.293 ns
   * - Hold slack, fast corner
     - +0.055 ns
     - +0.027 ns
   * - Clock pin slew at the registers, typical corner
     - 95.1 ps (``u_tap_crossbar.bank_data[105]``)
     - 128.4 ps
   * - Port register skew, slow corner
     - 0.314 ns
     - 0.219 ns
   * - Static IR drop
     - 0.126% on VDD, 0.140% on VSS
     - 0.136%, 0.150%
   * - Synthesized cells; placed cells, cell area
     - 29,151; 42,480, 766,439 um2
     - 29,055; 42,213, 764,361 um2
   * - Timed endpoints; excepted endpoints
     - 29,429; 2,268
     - 29,396; 2,254

Project checks
--------------

``make signoff`` ran these beside the sign-off command on 4 threads, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final database
     - 9 chains, 6,608 flops, every pattern out in order (chain 8: 77 flops)
   * - Latency, final netlist
     - 13 cycles from coarse issue to the sample port, limit 15
   * - Power, typical corner
     - full 48.98 mW, partial 11.97 mW (24.4%), idle 4.08 mW (8.3%)
   * - Clock network power
     - 20.60 mW at full load: register clock pins 9.98, leaf buffers 3.93, balance buffers 0.44,
       clock wires 3.40
   * - Floorplan
     - capture distance 0 of 128 beyond 50 um, worst 33.2 um
   * - Clock report
     - ``clk`` registers at slow 2.905 ns mean, 2.647 to 3.391 ns (skew 0.744 ns), at typical
       0.483 ns skew, at fast 0.338 ns; port registers within 0.243 ns of their mean at slow;
       clock pin slew at most 0.185 ns at slow (two SRAM clock pins over 0.150 ns, the worst bank
       5's ``A_CLK``), 0.119 ns at typical; SRAM clocks 0.44 to 0.85 ns before the registers they
       meet at slow
   * - Test control window
     - passes against 2.1 to 6.1 ns (``clk``) and 0.3 to 12.8 ns (``axi_clk``); narrowest window
       ``clk`` 2.043 to 6.188 ns at slow with the parasitics scaled by 1.12
   * - Clock gating, four-state reset
     - 97.8% (6,460 of 6,608 flops behind 136 gates); no unknown control output in 3,274 checks
   * - Reset crossing, RTL and routed netlist
     - four synchroniser first stages, no other register reading across a reset; the hold gate's
       enable reads ``idle`` and both synchronisers, the read data gate's ``ready``,
       ``request_sync`` and ``unacknowledged``, each with the polarity that a reset can only lower
   * - Exception table
     - 14 exceptions over 2,268 endpoints; equal to the committed table
   * - Views
     - GDS check passed; every model times the netlist's 475 data ports; read-back 0.000 ns from
       the timing reports; setup WNS +0.069 and +2.509 ns (func, slow and fast), +0.825 and
       +4.783 ns (shift), hold +0.195 and +0.055 ns, each equal to sign-off's; longest clock to
       output 4.239 ns at slow, 1.876 ns at fast

The test control window moved with the layout. Against release 1.4's published 2.3 to 6.3 ns and
0.3 to 12.9 ns it failed on this database at slow (``clk`` margin -0.112 ns at 6.3 ns, ``axi_clk``
-0.051 ns at 12.9 ns, both with the parasitics scaled by 1.12), so the integration notes now give
2.1 to 6.1 ns and 0.3 to 12.8 ns.

A timer session on this database (not a committed check) read the arrival of the core reset at
the register file's reset pins at slow: 1.150 ns at the earliest configuration registers,
1.516 ns at ``acknowledge``, ``unacknowledged``, ``ready`` and ``request_sync``, and up to
3.345 ns at the active copies. The README lists what that spread leaves open.

Checks seen to fail
-------------------

- ``scripts/reset_crossing.py`` on the RTL of 9c5c642 (``--replace`` with its
  ``register_file.sv`` and ``axi_register_port.sv``)::

      LOAD BY RESET: clock gate latch u_register_file.u_port.u_hold_gate.u_cell.enable_latched, which loads 35 register bits read in the other domain (u_register_file.u_port.hold_data[0] and more), can rise as axi_rst_n asserts through u_register_file.u_port.state[0] (paths -, reset value 0)
      LOAD BY RESET: clock gate latch u_register_file.u_port.u_hold_gate.u_cell.enable_latched, which loads 35 register bits read in the other domain (u_register_file.u_port.hold_data[0] and more), can rise as axi_rst_n asserts through u_register_file.u_port.state[1] (paths -, reset value 0)
      LOAD BY RESET: clock gate latch u_register_file.u_read_data_gate.u_cell.enable_latched, which loads 32 register bits read in the other domain (u_register_file.read_data[0] and more), can rise as rst_n asserts through u_register_file.acknowledge (paths -, reset value 0)
      FAIL reset crossing: 3 load enables of registers read in the other domain can be raised by their own domain's reset

- The same script with ``--odb`` on run r16's final database fails on ``state[0]`` (synthesis
  kept one state bit in the decode) and on ``acknowledge``, and finds the four first stages.
- ``scripts/crossing_assertions.py`` with the assertion file of 8bfe9c5 and the bench of 3182c87:
  ``CROSSING FAIL: the register port took read_data while the acknowledge was low`` in the
  ``core_reset`` run at 20934 ns.
- The new ``read_data_taken_stable`` on a register file whose read data gate also opens while
  ready is low and loads 0 then: fails in ``core_reset`` at 20934 ns, and the bench fails with
  it.
- ``read_data_gate_before_acknowledge`` on a register file whose gate is enabled by ``ready &
  request_sync & ~hold_write``: fails in all 11 runs. That register file passed every earlier
  test, since it reloads an unchanged word.
- The write judge of the ``core_reset`` run with a four-stage bit synchroniser: ``write to 04
  answered OKAY at edge 4 after the fall of rst_n``; the read sweep fails the same way. With a
  three-stage synchroniser every run passes, since in zero-delay simulation the late response
  still comes by edge 3.

Not run: no simulation with the reset reaching the enable's registers at different times was
made; the check judges the structure instead.
