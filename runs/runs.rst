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
