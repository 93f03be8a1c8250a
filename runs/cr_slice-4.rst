cr_slice-4: routed slice of the frozen RTL, views and full sign-off
==================================================================

The slice of commit 809d08a, the RTL that is now frozen, went from synthesis
to views in one make call on an empty build folder, and then through the
whole sign-off::

    make slice-views NUM_CORES=8
    signoff run signoff/cr_slice.toml --out build/signoff/cr_slice -j 6 --record

The flow is that of ``cr_slice-3``. The RTL differs only in assertions and
the top's reset copies, so the slice's netlist is almost the same (46,239
cells after synthesis, against 46,236).

Flow
----

Synthesis to views took 86 minutes at 8 threads. Detailed routing ended
clean after its third optimization iteration in 47 minutes::

    [INFO DRT-0199]   Number of violations = 0.

The slow view gives the tree 172.5 to 210.1 ps from ``clk_dsp`` and the fast
view 115.8 to 151.5 ps. Its LEF is the same file as the abstract of the
floorplan, so the top could be placed against the floorplan's abstract.

Sign-off
--------

The run took 25 minutes and ended::

    figures: ... synth_cells=46239 die_area_um2=15695 core_area_um2=15159 cell_area_um2=6285.8
      wire_length_um=1.9333e+05 power_mw=32.546 period_ns=0.941 setup_slack_ns=0.008276 hold_slack_ns=0.005859
    SIGNOFF FAIL cr_slice (not signed off): 26 passed; failed: electrical; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults, record

Against ``cr_slice-3``, gatesim now passes (24 of 24, so runs from random
register values no longer stop on the RTL assertions), mutants pass (28 of
30 over all modules, 20 of 20 in control logic) and coverage passes. The
record was written to ``runs/signoff.csv``.

Electrical fails on slew, at every corner and in both modes::

    slew/func/SS  30 pins over; worst u_slicer_pd.stage5_word[103]$_SDFFCE_PP1P_/SE 0.3343 ns (at most 0.32),
                  u_ctx_store.steal_word_q[102]$_DFFE_PP_/SE 0.3342 ns (at most 0.32)

The pins are scan-enable inputs at the leaves of the ``scan_en`` tree. The
flow repairs slew against the Liberty limit with no margin, and the routed
wires of this run came out about 5% longer than their estimates there. The
routed database of ``cr_slice-3`` passed the same check.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - cr_slice-3
     - cr_slice-4
   * - setup WNS at SS, sign-off (ps)
     - 35.2
     - 8.3
   * - hold WNS at FF, sign-off (ps)
     - 6.3
     - 5.9
   * - clock insertion and skew at SS, sign-off (ps)
     - not recorded
     - 208.0, 31.0
   * - port skew, sign-off (ps)
     - 19.7
     - 20.7
   * - drop, worst rail (mV)
     - 0.87
     - 1.40 (0.20%)
   * - power at the workload, TT (mW)
     - 13.4
     - 32.5
   * - cell area, sign-off (um2)
     - 6,272
     - 6,286

The worst setup path runs from the command address register to a write-data
pin of a context bank (8.3 ps). Of the 32.5 mW, 22.5 mW is the SRAM macros'
typical-only model, so the figure is an estimate. It is 2.4 times the figure
of ``cr_slice-3``, on a bench whose workload run has changed since (steady
window markers, new register traffic); we have not yet compared the two
activities.

Not checked
-----------

The electrical miss is left to an ECO on the routed database. The figures
rest on the macros' typical-only views at every corner.
