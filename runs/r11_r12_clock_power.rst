r11 and r12: clock power trials to sign-off
===========================================

Both runs are ``make signoff`` on 8 threads in a fresh clone with an empty build folder. They
carried the first two clock power changes of the plan (Clock network power) to the routed block.
Neither is a release: each broke a project check that the changes had not touched.

Run r11
-------

Commit 24d6149: the leaf buffers sized to their registers at 0.125 ns of slew at the slow corner,
the tree builder's other buffers left as it built them.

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
   * - 59
     - 5
     - 13
     - 345
     - 355
     - 118
     - 431
     - 1,632
     - 1,723
     - 135

The ECO met timing and limits in its second round, after 20 cells were added, resized or moved.
The sign-off command gave ``SIGNOFF PASS`` (29 passed; DRC with the kit's extra rules, 4,642 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11
     - Run r10 (release 1.2)
   * - Full load, typical corner (``scripts/power.py``)
     - 49.65 mW
     - 53.10 mW
   * - Partial
     - 12.23 mW (24.6%)
     - 13.19 mW (24.8%)
   * - Idle
     - 4.07 mW (8.2%)
     - 4.30 mW (8.1%)
   * - Clock network at full load (``scripts/clock_power.py``)
     - 21.25 mW
     - 24.66 mW
   * - Sign-off ``power_mw``
     - 64.524 mW (clock network 10.48, SRAM 18.80)
     - 67.692 mW
   * - Setup, slow corner
     - +0.488 ns
     - +0.413 ns
   * - Hold, fast corner
     - +0.021 ns
     - +0.034 ns
   * - Clock pin slew, typical corner (sign-off)
     - 115.7 ps
     - 97.7 ps
   * - ``clk`` insertion at slow, mean and range
     - 2.579 ns, 2.444 to 2.863 ns
     - 2.564 ns, skew 0.504 ns
   * - Port register skew at slow (sign-off)
     - 0.288 ns
     - 0.359 ns

Two project checks failed:

- Floorplan: the read capture register of bank 0's ``read_data[14]`` sat 21 um from its SRAM pin
  after placement and 57.5 um after the hold stage, whose legalization made room for hold delay
  cells in the strip under the SRAMs. The ECO then buffered the long net, and the wire through the
  buffer came to 100.9 um against the plan's 50 um. Commit a5e53eb locks the registers whose D pin
  an SRAM output drives while hold repair and global routing legalize.
- Views: the shift mode's read-back at the slow corner was 39 ps away from the timing report. The
  views' constraints chose the port budgets' reference register with both corners loaded, and
  sign-off chooses it with one. Commit 1fdafa5 writes the constraints for each mode at each
  corner. Applied to run r11's final database, the read-back then differed by 0.000 ns in all four
  models.

Run r12
-------

Commit bd27d34: the tree builder's buffers in ``sg13g2_buf_4`` and the half-full leaf pairs merged
(186), on top of run r11's sizing. The run was stopped in the ECO stage: its global-route database
already had the same capture register at 57.5 um, so the floorplan check would have failed as in
run r11. Its figures were not kept.
