r05: tap select copies, repair margin and the post-route ECO
===========================================================

The second trial to a routed database (commit a38f886 for the stages through detailed routing,
which equal those of commits e0c5eb3 and dd7cd69, on 8 threads). It tests three fixes for the
setup miss of run r04 (-0.776 ns at slow in func, 21 endpoints).

* The read return register is split into one slice for each bank, each with its own gate and its
  own copy of the parity and replace selects. In run r04 one parity flop drove every crossbar
  multiplexer through a tree of ``sg13g2_buf_1`` cells, one of which took 1.21 ns.
* Repair at placement, after the clock tree and at global route keeps 0.4 ns of setup margin, and
  builds fanout trees from ``sg13g2_buf_2`` up. In run r04 setup read -0.124 ns after the tree,
  -0.326 ns after global-route repair and -0.776 ns at sign-off, so routing and extraction took
  0.45 to 0.65 ns from the estimates.
* A new ``eco`` stage repairs the routed block on its own extraction, with the slow corner's wire
  capacitance scaled by 1.12 and the fast corner's by 0.88, as sign-off reads the kit's nominal
  rules. On the r04 database this view gave exactly sign-off's -0.776 ns.

.. list-table::
   :header-rows: 1

   * - Setup WNS at slow (ns)
     - r04
     - r05
   * - After the clock tree, placement estimates
     - -0.124
     - met
   * - Global route, before repair
     - -0.725
     - -0.253
   * - Global route, after repair
     - -0.326
     - -0.076
   * - Routed and extracted, sign-off's scaling
     - -0.776
     - -0.088

The margin costs area and time. Standard-cell area after routing grew from 764,869 to 787,838 um2,
and hold repair took 1,051 s against 147 s, with 5,138 hold endpoints before repair against 3,710.
Global routing ended with no overflow (Metal2 47%, Metal3 50% used) and detailed routing with no
violation.

ECO trials. The ``eco`` stage was tried on copies of the r05 database before it went into the
flow (figures on the stage's own extraction with sign-off's scaling, slow corner):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS before
     - Setup WNS after
     - Note
   * - 0.15 ns margin, global-route estimates
     - -0.088
     - -0.071
     - A lerp path came back short once routed. Two SRAM outputs drove 70 fF (limit 64 fF),
       because their capture registers sat 240 um along the strip.
   * - 0.3 ns margin, buffers at 47 far SRAM outputs
     - -0.088
     - -0.016
     - No capacitance miss left. 107 cells changed, 205 nets routed again, 20 minutes.
   * - Second round on that database
     - -0.016
     -
     - Stopped with RSZ-0074: the stored global routes no longer match the nets that antenna
       repair changed.
   * - Second round with placement estimates
     - -0.016
     - -0.065
     - Runs, but makes timing worse.

A first pass of ``make signoff`` with placement estimates in both rounds took the same routed
database from -0.088 to -1.010 ns (context stepper paths), so the stage keeps global-route
estimates and one round. Moving the far capture registers back under their pins, in place of the
buffers, stopped on the same RSZ-0074, since the incremental global router starts from the
stored routes.
