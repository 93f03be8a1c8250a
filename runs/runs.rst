Runs
====

Timing is at the slow corner with the 5% derates and the setup uncertainty,
hold at the fast corner. Overflow is that of global routing.

.. list-table::
   :header-rows: 1

   * - run
     - id
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cell area (um2)
     - notes
   * - first full slice
     - cr_slice-1
     - placement
     - 0
     - 0
     - -5.2
     - 0
     - not run
     - 5,953
     - ideal clocks, worst slack 8.9 ps, 46,352 cells after synthesis, core 123.12 um
   * - first full slice, tree trial
     - cr_slice-1
     - clock tree
     - -1.0
     - -1.0
     - -7.2
     - not run
     - not run
     - not measured
     - stock tree, 274 ps skew, only to try the post-tree hook
   * - first top placement, planned slice abstract
     - sarabande_cr-place-1
     - placement
     - -338.5
     - -421,875
     - not recorded
     - not run
     - not run
     - 2,838
     - ideal clocks, no slice Liberty, ``scan_en`` tree on a 375 ps budget
   * - top placement against the placed slice
     - sarabande_cr-place-2
     - placement
     - 0
     - 0
     - -12.4
     - not run
     - not run
     - 2,744
     - ideal clocks, worst slack 31.5 ps, 15,530 cells after synthesis, die 563.3 x 290.8 um
