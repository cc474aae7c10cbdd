Runs
====

Each row is one run of the flow. Slack is at the slow corner with 5% derates and the setup
uncertainty, in ns. Hold is the worst hold slack: with ideal clocks before hold repair at placement, and after repair on extracted parasitics at routing. Area is the
placed standard-cell and macro area. A record of each run that decided something is linked in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `r01 <r01_first_synthesis.rst>`_
     - 62d2510 with 8 contexts
     - synthesis
     -
     -
     -
     -
     -
     - 935,205
     - 25,668
   * - `r01 <r01_first_synthesis.rst>`_
     - 62d2510
     - synthesis
     -
     -
     -
     -
     -
     - 981,899
     - 28,017
   * - `r02 <r02_trial_placement.rst>`_
     - 62d2510
     - detailed placement
     - -0.13
     - -0.19
     - -0.46
     - not run
     - not run
     - 1,150,003
     - 36,160
   * - `r03 <r03_first_route.rst>`_
     - 70c7fd4
     - detailed routing
     - -0.78
     - -7.64
     - +0.042
     - 0
     - 0
     - not recorded
     - 39,360
   * - `r04 <r03_first_route.rst>`_
     - f9d31ad
     - GDS, whole sign-off run
     - -0.776
     - -6.04
     - +0.023
     - 0
     - 0
     - 1,225,033
     - 42,064
   * - `r05 <r05_repair_margin.rst>`_
     - a38f886
     - detailed routing, ECO trials
     - -0.088
     - -0.13
     - met
     - 0
     - 0
     - 1,248,002
     - 40,965
   * - `r06 <r06_make_signoff.rst>`_
     - 53f91cf
     - GDS, make signoff
     - -0.016
     - -0.016
     - +0.046
     - 0
     - 0
     - 1,249,187
     - 43,610
   * - `r07 <r07_closure.rst>`_
     - 0b2c9ab
     - GDS, make signoff, views
     - +0.108
     - 0
     - +0.023
     - 0
     - 0
     - 1,249,024
     - 43,670
   * - `r08 <r08_capture_placement.rst>`_
     - 245d118
     - ECO round 2 (detailed routing stalled, run ended)
     - met (ECO round 1)
     - 0
     - met (ECO round 1)
     - 0
     - 0
     - 1,242,555
     - -
   * - `r09 <r09_metal5_estimate.rst>`_
     - c6f6a9d
     - GDS, make signoff, views
     - +0.413
     - 0
     - +0.034
     - 0
     - 0
     - 1,244,569
     - 42,508
   * - `r10 <r10_release_1_2.rst>`_
     - a2aa0ef
     - GDS, make signoff, views, release run
     - +0.413
     - 0
     - +0.034
     - 0
     - 0
     - 1,244,569
     - 42,508
   * - `r11 <r11_r12_clock_power.rst>`_
     - 24d6149
     - GDS, make signoff (two project checks failed)
     - +0.488
     - 0
     - +0.021
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - `r12 <r11_r12_clock_power.rst>`_
     - bd27d34
     - ECO (stopped)
     - -
     - -
     - -
     - not recorded
     - -
     - -
     - -
   * - `r13 <r13_clock_tree.rst>`_
     - 1fdafa5
     - GDS, make signoff, views, release run
     - +0.312
     - 0
     - +0.030
     - 0
     - 0
     - 1,233,639
     - 42,893
   * - `r14 <r14_bank_write_gate.rst>`_
     - 3757b80
     - GDS, make signoff, views
     - +0.292
     - 0
     - +0.033
     - 0
     - 0
     - 1,232,204
     - 42,574
   * - `r15 <r15_release_1_3.rst>`_
     - 32b4edc
     - GDS, make signoff, views, release run
     - +0.270
     - 0
     - +0.051
     - 0
     - 0
     - 1,227,318
     - 42,364
   * - `r16 <r16_release_1_4.rst>`_
     - 505c7a1 (flow of c1ee4ad)
     - GDS, make signoff, views, release run
     - +0.293
     - 0
     - +0.027
     - 0
     - 0
     - 1,224,526
     - 42,213
   * - `r17 <r17_release_1_5.rst>`_
     - eae4a8a (flow of 8bfe9c5)
     - GDS, make signoff, views, release run
     - +0.069
     - 0
     - +0.055
     - 0
     - 0
     - 1,226,603
     - 42,480
   * - `r18 <r18_delayed_acknowledge.rst>`_
     - ea3337b (RTL and flow of 3ef50e7)
     - GDS, make signoff, release run
     - +0.322
     - 0
     - +0.062
     - 0
     - 0
     - 1,228,022
     - 42,477
   * - `r19 <r19_start_flag.rst>`_
     - ab24482
     - GDS, ECO missed the flow's timing
     - -0.564 (flow's constraints)
     - -3.08
     - 0.000
     - 0
     - not run
     - not recorded
     - not recorded
   * - `r20 <r20_release_1_6.rst>`_
     - 8ac9938 (flow of 7c0aa18 and 742ae8c)
     - GDS, make signoff, views, release run
     - +0.340
     - 0
     - +0.051
     - 0
     - 0
     - 1,235,176
     - 42,398
   * - `r21 <r21_bench_faults.rst>`_
     - c5728f8 (RTL and flow of 8ac9938)
     - GDS, make signoff, views
     - +0.340
     - 0
     - +0.051
     - 0
     - 0
     - 1,235,176
     - 42,398
