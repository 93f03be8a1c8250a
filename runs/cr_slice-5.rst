cr_slice-5: ECO for the scan-enable slews, and sign-off
=======================================================

``cr_slice-4`` failed sign-off only on slew: 30 scan-enable pins at the
leaves of the ``scan_en`` tree, up to 334.3 ps against 320 ps. The new stage
``make slice-eco`` (``flow/cr_slice/eco.tcl``) patches the routed database:

* it reads the final database and the flow's SPEF at SS and FF, and takes
  every net with a pin within 10% of its slew limit;
* it splits each such net's loads into local groups of at most 16, each
  behind its own ``BUFx4f_ASAP7_75t_L`` at the group's centre, legalizes the
  new cells with every other cell locked, and reroutes the touched nets;
* the flow's own report and GDS steps write the result as the ``eco``
  variant, from which the views are now written.

Only one net qualified, ``net6057``: 64 SE pins on one BUFx10. It became
four BUFx4f groups, and only those four cells moved (at most 0.9 um). The
stage ran once, in a copy of the build folder with the same inputs (its
content stamp equals the build's), and took 67 minutes, 52 of them in the
router, which started from 72 violations and ended with none. Its results
were taken into the build, and the views were written again from them::

    make slice-views NUM_CORES=4
    signoff run signoff/cr_slice.toml --out build/signoff/cr_slice -j 4 --record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - cr_slice-4
     - cr_slice-5
   * - pins over the slew limit, SS / TT / FF
     - 30 / 23 / 30
     - 0 / 0 / 0
   * - worst slew at SS (ps)
     - 334.3
     - 270.6
   * - setup WNS at SS, sign-off (ps)
     - 8.3
     - 8.1
   * - hold WNS at FF, sign-off (ps)
     - 5.9
     - 5.9
   * - wire length (um)
     - 193,325
     - 193,360
   * - router and deck violations
     - 0, 0
     - 0, 0

The views changed by under half a picosecond: the slow view's tree reads
172.5 to 210.6 ps, against 172.5 to 210.1 ps, and the LEF is the same file.

A first sign-off run of the eco variant passed every check, but failed
``electrical`` on the project's pending list, which still held a row for the
slew miss and had to be emptied of it::

    fail pending/*: nothing fails under the pending row cr_slice:electrical: remove the row
    SIGNOFF FAIL cr_slice (not signed off): 26 passed; failed: electrical

With the row removed, the second run passed every check in 44 minutes at 4
threads, beside the top's sign-off::

    figures: ... synth_cells=46239 die_area_um2=15695 core_area_um2=15159 cell_area_um2=6286.3
      wire_length_um=1.9336e+05 power_mw=32.546 period_ns=0.941 setup_slack_ns=0.008084 hold_slack_ns=0.00591
    SIGNOFF PASS cr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tree reads 208.1 ps of insertion and 31.3 ps of skew at SS, with 21.0 ps
of port skew. The drop is 1.40 mV (0.20%) on VSS and 1.02 mV on VDD at the
workload's 32.5 mW, of which 22.5 mW is the macros' typical-only model, so
the power and drop figures are estimates.

Not checked
-----------

The ECO stage has run once, in the copy. The slice's own flow was not
rebuilt from synthesis after the ECO stage was added, and ``eco.tcl`` does
not judge the slews after its reroute, which sign-off did here.
