r21: release 1.6's layout with the new bench phases
===================================================

Run r21 rebuilt release 1.6's layout and ran ``make signoff`` with the testbench of commit
c5728f8, which adds two phases for one-line RTL faults that passed every run, and the fault
replay check. The RTL and flow are those of run r20, so the run shows that the layout rebuilds
and that the new phases pass on the synthesis and final netlists. It is not a release.

How it was run
--------------

In a fresh clone of 28762a2, whose RTL and flow are those of 8ac9938, ``make final`` ran from
an empty build folder on 8 threads (10:35 to 11:02 UTC, 2026-12-26). The clone was then moved to
c5728f8, which changes the testbench, a script, the Makefile and documents, and ``make signoff``
kept every stage (``inputs unchanged``) and ran from 11:03 to 11:26 UTC. Stage times, in seconds:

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
     - 98
     - 132
     - 49
     - 186
     - 549
     - 525
     - 48

The machine differs from run r20's. Every figure that sign-off wrote to ``runs/signoff.csv``
equals run r20's, so the file is unchanged.

Sign-off
--------

::

    PASS  bench        15 of 15 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  gatesim      22 of 22 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 251 s
    PASS  drc          3 of 3 items passed, 1430 s
    SIGNOFF PASS vts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``gatesim`` ran the ``config`` and ``core_reset`` runs with the new phases on the synthesis and
final netlists, from three random starts and from all ones. Mutants: 30 of 30 caught, 20 of 20
in control logic. Coverage: 100% of lines, 187 of 188 branches. Setup +0.340 ns, hold +0.051 ns,
``power_mw`` 64.350, as in run r20. Every project check on the routed block passed beside it,
with the same figures as run r20 (full load 49.219 mW, the ``clk`` test control window at the
narrowest 1.977 to 6.619 ns), and the views' GDS equals the final GDS. No release run was made.

The faults
----------

With the bench of 28762a2 both faults pass every run; ``make fault-replay`` on that bench
reports ``faults 1, 2 of 2 pass the testbench``. With the bench of c5728f8::

    PASS fault 1, rtl/register_file.sv line 246 'face <= '0;' -> ';': caught by +test=core_reset:
         ERROR at 67716.0 ns: register 0c reads 00070000, expected 00000000
    PASS fault 2, rtl/axi_register_port.sv line 188 ... axi_awaddr[6:2] ...: caught by +test=config:
         ERROR at 87460.0 ns: register 00 reads 0f7f0f7f, expected 01ff03ff

The same ``config`` phase also fails with bit 7 lost from the read address instead
(``araddr[6:2]``: register 80 reads 01ff03ff); that fault is not in the list.
