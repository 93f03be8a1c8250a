sarabande_cr-place-8: units held to their parts of the floorplan
================================================================

Five runs of the placement stage on the floorplan and netlist of
``sarabande_cr-place-3``, each answering what the one before it showed. The
last, ``place-9``, is the current top placement.

.. image:: sarabande_cr-place-8.png

Runs
----

* ``place-5`` put ``cr_in_dist``, ``cr_out_merge`` and the west-column units
  into inclusive regions. The global placer placed each region on its own
  and the rest around them, its HPWL rose twentyfold (7.8e6 um against
  3.7e5), and its timing-driven round added 51,734 buffers. We stopped it in
  global placement.
* ``place-6`` instead gave the middle channel a soft blockage, so that the
  global placer leaves it free and legalization, the tree and repair may
  still use it. The channel then held 169 of those registers in place of
  1,205. The output registers of the north row stayed in the vertical
  channels, 100 um from their pins, and missed the output budget::

      Startpoint: u_out_merge.g_slice[2].data_q[63]$_DFF_P_
      Endpoint: out_data[319] (output port clocked by clk_dsp)
      -53.0   slack (VIOLATED)

* ``place-7`` added ``strip_registers.tcl``, which puts every data register
  of the strips beside its pin and holds it there through global placement.
  The ports then met their budgets, and the reset tree of
  ``column_reset_n_q[0]``, now spread over the full 530 um of both strips,
  became the worst path at -316.7 ps through eleven buffers.
* ``place-8`` repairs setup once before legalization (``place_repair.tcl``).
  A trial of the flow's own post-placement repair on ``place-7`` had reached
  -5.6 ps.
* ``place-9`` runs ``repair_design`` after that repair, since ``place-8``
  left 12 pins over the 320 ps slew limit, the worst at 586 ps on
  ``u_stats.count_event_q[0][14]/D``. It leaves 10, the worst at 360 ps.

Results
-------

Timing is at the slow corner with placement parasitics and ideal clocks. The
CUGR overflow comes from a trial global route of each placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-6
     - place-7
     - place-8
     - place-9
   * - setup WNS (ps)
     - -60.2
     - -75.9
     - -316.7
     - -23.8
     - -22.8
   * - setup TNS (ps)
     - -2,202
     - -323
     - -31,693
     - -292
     - -285
   * - strip and statistics registers in the middle channel
     - 1,205
     - 169
     - 1
     - 1
     - 1
   * - CUGR wire overflow
     - 19,874
     - 1,887
     - 1,337
     - 1,408
     - 1,313
   * - nets with overflow
     - 4,237
     - 1,102
     - 1,032
     - 1,058
     - 1,132
   * - pins over the slew limit
     - not counted
     - not counted
     - not counted
     - 12
     - 10

``place-9`` has 19,049 cells besides taps and 2,782 um2 of them. The die is
79% used with the slices, and the top's own rows are 10% used. The longest
scan chain holds 1,330 flops: chain 1, with 162 top flops ahead of the
slice's 1,168.

.. list-table:: Worst setup paths of place-9 by class
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoints in the 400 worst
   * - reset and events to ``cr_stats`` counters
     - -22.8
     - 85
   * - command bus to ``u_slice_7``
     - -18.9
     - 11
   * - ``cr_stats`` sticky flags
     - -12.7
     - 13
   * - ``cr_stats`` read data
     - -3.5
     - 7
   * - south strip registers
     - 5.5
     - 200

The stage took 72 s for its two setup steps, 422 s for global placement,
155 s for resizing and 262 s for the repair and detailed placement.

``make top-check-floorplan`` passed every item on this database and the
slice's placed database of 18:10::

    ok    top: 34 chains traced, 41315 flops, longest 1330 (1500)
    check_floorplan: 0 failed

Early sign-off
--------------

With its ``include`` extended by ``flow/sarabande_cr/ports.toml`` and
``flow/sarabande_cr/bumps.toml``, the top's sign-off configuration passes
every check that an early run judges on this database::

    PASS  exceptions   3 of 3 items passed, 82 s
    PASS  constrained  12 of 12 items passed, 83 s
    PASS  sdc          21 of 21 items passed, 85 s

The committed configuration does not include the two files yet, so its own
early run still fails sdc as in ``sarabande_cr-place-2``.

Open
----

* One register, ``column_reset_n_q[0]``, drives the synchronous reset of
  about 2,400 registers at both ends of the die in one cycle. The repair
  hides it at placement, but a copy for each strip column and one for the
  statistics would give each tree a region of its own. That is an RTL
  change.
* 10 pins exceed the 320 ps slew limit, the worst at 360 ps.
* Hold is not repaired, since the clock tree is not built. With ideal clocks
  the input paths miss by up to 4.4 ps at the fast corner.
* CUGR still overflows by 1,313 on 1,132 nets, worst on M4 in the middle
  channel over the first slice column. The routing stage has not run.
* The slice views were written from the slice placement of 16:58. The slice
  has since been placed again with one flop more.
