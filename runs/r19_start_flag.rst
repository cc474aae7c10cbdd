r19: the register interface's start flag, not released
=======================================================

Run r19 built commit ab24482, which adds to the RTL of run r18 one register in the register
interface, ``starting``, so that the request rises only while it marks START. The change mends a
repeated access after a register interface reset that reaches the state register's bit 1 first.
The run was not released, and commit 33b943a took the change back.

How it was run
--------------

In a fresh clone with an empty build folder, ``make final`` at ab24482 ran from synthesis to GDS
on 8 threads (07:30 to 08:34 UTC). Stage times, in seconds:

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
     - 136
     - 160
     - 62
     - 205
     - 670
     - 2498
     - 40

What it gave
------------

The ECO stage's first round found no setup miss and -0.012 ns of hold at fast, with slew,
fanout and capacitance misses. Its second round inserted 19 buffers for capacitance and fanout;
the detailed route that followed began with 1,002 violations and took 1,644 s. Its third round
found -0.564 ns of setup at slow under the flow's constraints, which also time ``scan_en`` and
``test_mode`` from ``clk``, and the stage ended with ``timing or limits still missed``::

    after ECO                corner setup WNS setup TNS  hold WNS  hold TNS
    after ECO                slow      -0.564     -3.08     0.000      0.00
    after ECO                fast       0.000      0.00     0.000      0.00

The final report misses by 0.117 ns at slow from ``scan_en`` to the test enable of
``u_sample_pipeline.g_metadata[2].u_metadata_gate``. The path runs through 16 buffers from the
west pin, most of them ``sg13g2_buf_2`` and ``sg13g2_buf_4`` left by repair and placement, with
6.29 ns from the pin to the gate. Sign-off holds ``scan_en`` constant, so it does not time this
path: ``signoff run --only corners,parasitics,slack,clocks,electrical`` on this build passed all
five. But the test control window check would close the window for ``clk`` to about 2.1 to
2.7 ns after the edge at the pin, far inside the published 2.2 to 5.1 ns. The change came back in
commit 7c0aa18, with the scan enable tree rebuilt at the clock tree stage (742ae8c), and was
released in run r20 (r20_release_1_6.rst).

Not run: ``make signoff`` and the project's checks on the routed block.
