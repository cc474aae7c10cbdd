r08: read capture under the SRAM pins
=====================================

Run r08 is the flow of commit 245d118 on 8 threads (the flow stages are the same at 0c1e17d). It puts each read-capture register under the
``B_DOUT`` pin that feeds it, keeps one weight register in each lerp unit, puts an antenna diode
beside each SRAM input that logic drives, and stops timing hold from the static test ports.

Stage times, in seconds, with a CI run sharing the machine during placement and clock tree:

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
   * - 39
     - 4
     - 9
     - 295
     - 324
     - 131
     - 492
     - 1,892

Read capture placement
----------------------

Run r07 left 91 of the 128 read-capture registers more than 50 um of wire from their SRAM output
pin, the worst 543 um through two buffers. The global placer drew them along the strip toward the
datapath, and the strip region kept them only within 41.6 um of the macro's lower edge. Placement
now takes the buffers that the placer's own repair put on the read data off again (six in this
run) and sets each capture register in the row under its macro with its D pin below its output
pin, before the scan chains are stitched. Legalization moves them only slightly::

    Read data: 6 placement buffers removed
    Bank 0: 16 capture registers placed under their outputs

The floorplan check reads 21.8 um at most after placement, where run r07 read 516.5 um, and CI
no longer lists the capture distance as a known miss. After detailed routing the ECO stage's own
check found no SRAM output with a register more than 50 um away.

``remove_buffers`` given the six names right after global placement reported 6,279 buffers
removed, although the repair that followed inserted exactly as many buffers as with the database
edit that replaced it. The flow unlinks the six buffers in the database instead.

Weight registers and placement
------------------------------

Each lerp unit keeps its own weight register (``keep``), and ``sg13g2_buf_1`` is barred from the
start of global placement, so the placer's own repair builds no trees of it. Placed setup slack
at slow went from -0.25 ns in run r07 to +0.32 ns.

Hold repair
-----------

The first hold stage of this run found 5,511 hold misses and had not ended after 44 minutes.
Most came from ``scan_en`` and ``test_mode``, which the flow timed as inputs at the clock edge,
into scan enable and (through the reset bypass) reset pins: leaving hold from those two ports out
removed 4,910 of them. Sign-off holds both ports constant in every mode, so it never times these
paths. Half of twelve stack samples of the
running repair were in ``journalRestore``, which takes a buffer out again. Repair without its
setup test ended in two minutes but left 2.5 ns of setup miss on the scan enable paths into the
clock gates. With the endpoints that missed setup, or came within 0.05 ns of it, left out of the
test, the repair was still undoing buffers after ten minutes. The flow constraints now leave hold
from both ports out, and setup from them stays timed::

    [INFO RSZ-0046] Found 601 endpoints with hold violations.
        final |       0 |     456 |            0 |    +0.6% |   0.100 |   0.000 | ...A_DIN[0]

The stage took 131 s.

Antenna diodes at the SRAM inputs
---------------------------------

``make antenna-final`` runs the kit's antenna deck with a junction counted as protection only
where it joins the net. On run r07's GDS it failed (exit 1) on two nets into bank 0's SRAM::

    FAIL gate at (221.59, 542.53) um in u_sample_pipeline.g_bank\[0\].u_bank.u_memory.u_macro
      (RM_IHPSG13_2P_256x16_c2_bm_bist): cumulative ratio 261.4 (Ant.b_Metal4), rule 200, accepted 220
    FAIL gate at (221.59, 538.08) um in ... cumulative ratio 231.8 (Ant.b_Metal4), rule 200, accepted 220
    note gate at (1872.68, 484.86) um in sram_hold_249 (sg13g2_dlygate4sd3_1): cumulative ratio 201.6
    ANTENNA STRICT FAIL: 4 failed

Global routing now puts an ``sg13g2_antennanp`` in a free site of the bank's strip near each SRAM
input that logic drives (304 diodes, the farthest 39.7 um from its pin). The check has not yet
run on this run's GDS.

Routing and ECO
---------------

With hold left out for the test ports, the global route stage repaired setup from -0.282 ns to
-0.085 ns at slow (run r07: -0.324 to -0.198 ns), with only two lerp result bits still missing.
Detailed routing ended with no violations after three antenna rounds. On sign-off-scaled
extraction, the first ECO round found setup and hold met at both corners::

    round 1, routed and extracted slow       0.000      0.00     0.000      0.00
    round 1, routed and extracted fast       0.000      0.00     0.000      0.00

It repaired 62 nets for 55 capacitance, 7 slew and 4 fanout misses. The worst were capture
register outputs that now drive the read data from under the macro toward the datapath (0.36 pF
on bank 7's ``read_data[3]`` against 0.30 pF). The second round found four outputs at the limit
and repaired them. Its detailed
routing stopped advancing at 20% of the third guide-tile pass: after 35 minutes one worker was
still running on one thread in the router's fixed-shape corner search
(``FlexGCWorker::Impl::initNet_pins_polygonCorners_helper``) when this record was written. Its
memory had grown from 5.6 to 8.4 GB as that tile started. The tile's place was not found.
The run ended there without a final stage or sign-off. The capacitance misses came from the
global-route estimates, which gave Metal5 half of its extracted capacitance; run r09
(``r09_metal5_estimate.rst``) corrects that and replaces this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup WNS at slow, placed (ns)
     - -0.25
     - +0.32
   * - Hold misses found by the hold stage
     - 5,317
     - 601
   * - Hold stage, s
     - 436
     - 131
   * - Setup WNS at slow after global route repair (ns)
     - -0.198
     - -0.085
   * - Setup and hold after detailed routing, sign-off-scaled extraction
     - -0.023 ns setup
     - met at both corners
   * - Read-capture registers beyond 50 um of wire from their pin
     - 91 of 128 (final)
     - 0 of 128 (placed and routed)

Not run: the end of the ECO's second round, the final stage, sign-off and the project's checks
on the routed block, and the strict antenna check on this GDS.
