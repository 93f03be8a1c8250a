sarabande_cr-8: the hold round repairs setup first, on the routed extraction
============================================================================

Run ``sarabande_cr-7`` signed off both levels, but flat timing across the
hierarchy missed by -3.21 ps on the output ``scan_out[12]``, which the top's
sign-off met by +2.35 ps. The second ECO round had seen setup met by 15.3 ps
or more after its repair; the path came out of routing at +0.94 ps. The
hold round, which times on the flow's extraction of the routed top, now
repairs setup first with the second round's 10 ps margin (commit 1dcd399).
Only that stage and what follows it ran again; the slice, the top's base
variant and both ECO rounds are those of ``sarabande_cr-7``. Commands, with
the thread counts pinned::

    make top-hold TOP_CORES=14                    # 03:07 to 03:48, commit 1dcd399
    make signoff SIGNOFF_CORES=14 SIGNOFF_STEPS="slice-views slice-handoff top-hold signoff-top"
                                                  # 03:48 to 04:41

The slice's sign-off did not run again: its database, views and stamps are
those that ``sarabande_cr-7``'s ``make signoff`` signed off at this session
(``SIGNOFF PASS cr_slice: 30 passed``), and ``slice-views`` and
``slice-handoff`` found them current. The CI run of the landing checks on a
clean clone of 8b52102 ran beside the hold round, so the round's router ran
on fewer free cores than its 14 threads for about 10 minutes; the thread
count, not the load, decides its result.

``make views`` ran on this run's databases after the checks (every view of
both levels under ``build/views``, 2 min 13 s, at commit 35ce56d, which
points the release script at the hold round's database). ``make release``
refused, as it should for this run::

    FAIL  release: build/signoff/make/results.txt has no verdict for signoff-slice

since this ``make signoff`` left the slice's sign-off out of its steps. Not
run: ``signoff run --release``.

Hold round
----------

::

    eco_hold: before
    worst slack max 1.5
    worst slack min -12.2
    eco_hold: 0 slew or capacitance violations
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    1.528 |    -8224.8 |        0.0 |      1 | scan_out[12]
    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   11.179 |    -8224.8 |        0.0 |      0 | scan_out[12]
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -12.163 | -12.163 | u_stats.count_q[1][247]$_SDFFCE_PN0P_/SI
    final |       0 |       2 |            0 |    +0.0% |   8.107 |   0.000 | u_out_merge.g_slice[4].data_q[84]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco_hold: repaired
    worst slack max 11.2
    worst slack min 8.1
    eco_hold: 4 new, resized or moved cells, 0 wires removed

The setup repair changed one cell: ``place7617``, a ``BUFx3`` on the path
to ``scan_out[12]`` that drives 14.8 fF of wire, went from the L to the SL
flavour (9.7 ps in the round's timing). The hold repair is that of
``sarabande_cr-7``. The router went from 198 violations to 76, 9 and 0. The
flow's report of the result: no slew, setup or hold violation.

Sign-off
--------

The top's sign-off took 1,637 s::

    SIGNOFF PASS sarabande_cr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=15719 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3646.4
      wire_length_um=5.2408e+05 power_mw=286.19 period_ns=0.941 setup_slack_ns=0.013722 hold_slack_ns=0.008107
      timed_endpoints=20974 exceptions=12 excepted_endpoints=434 max_delays_ns=18.941

From the top's report::

    setup/func/SS: 0.033831 ns, u_stats.word_select_q[0]$_SDFF_PP0_/QN to u_stats.rsp_read_data[30]$_SDFF_PN0_/D
    output_setup/func/SS: 0.013722 ns, u_slice_3/scan_out[0] to scan_out[12]
    hold/func/FF: 0.008107 ns, u_out_merge.g_slice[4].data_q[82]$_DFF_P_/QN to u_out_merge.g_slice[4].data_q[84]$_DFF_P_/SI
    slew/func/SS: 0 pins over; worst u_out_merge.g_slice[3].data_q[123]$_DFF_P_/D 0.3106 ns (at most 0.32)
    port_skew/func/SS/clk_dsp: 0.028023 ns (at most 0.04705)
    port_skew/func/TT/clk_dsp: 0.023724 ns (at most 0.04705)
    port_skew/func/FF/clk_dsp: 0.028202 ns (at most 0.04705)
    slew/func/TT (clock pins): 48.931 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-7
     - sarabande_cr-8
   * - setup at SS, view (sign-off)
     - +2.35 ps (output ``scan_out[12]``)
     - +13.72 ps (the same output); +33.8 ps on register paths
   * - setup at SS, flat
     - -3.21 ps (the same output)
     - +8.17 ps (the same output)
   * - hold at FF, view and flat
     - +8.11 ps and +4.42 ps
     - +8.11 ps and +4.42 ps
   * - slew misses, port skew
     - none, 28.03 ps
     - none, 28.02 ps
   * - cell area, power at TT
     - 3,646.4 um2, 286.19 mW (estimate)
     - 3,646.4 um2, 286.19 mW (estimate)
   * - SLVT cells of the top
     - 2,175
     - 2,176

At the port, flat timing reaches ``scan_out[12]`` at 1,329.6 ps and the
view at 1,326.0 ps; the budget's reference register is 2.0 ps earlier flat
(``u_slice_6/stage_data[143]`` against ``u_stats.count_q[1][412]``), so the
gap between the views is 5.55 ps, as in ``sarabande_cr-7``.

Project checks
--------------

The checks ran side by side after the top's sign-off, as ``make signoff``
runs them, in about 25 minutes::

    PASS  func SS: skew 90.7 ps (at most 100)
    PASS  func SS: insertion delay 579.3 ps (at most 595)
    PASS  func FF: skew 79.9 ps (at most 100)
    PASS  func FF: insertion delay 397.1 ps (at most 595)
    PASS  func SS: setup WNS 8.17 ps, TNS 0.00 ps
    PASS  func SS: hold WNS 20.52 ps, TNS 0.00 ps
    PASS  func FF: hold WNS 4.42 ps, TNS 0.00 ps
    PASS  shift FF: hold WNS 4.42 ps, TNS 0.00 ps
    PASS  VDD: 0.659% (cr_slice 0.145% (own limit 0.7%, pass) + sarabande_cr 0.513% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.734% (cr_slice 0.201% (own limit 0.7%, pass) + sarabande_cr 0.534% (own limit 1.8%, pass)), at most 2.5%
    PASS  sarabande_cr: 2,176 of 24,614 standard cells are SLVT, 8.8% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 60,888 of 411,630 standard cells are SLVT, 14.8% (at most 25%)
    PASS  sarabande_cr: idle standard-cell power 17.714 mW is 5.9% of the workload's 300.590 mW (at most 15%)

Four-state, floorplan, scan shift (4 slice chains, 34 top chains) and
withdrawn pass. ``make signoff`` ends ``failed: none``. The power and IR
figures rest on the SRAM macros' typical-only models and are estimates.

``signoff/pending`` is empty after this run. The figures that moved were
written with ``signoff run signoff/sarabande_cr.toml -j 4 --only
size,placement,slack,power,routing --record --out build/signoff/record_8``.

What is left
------------

* This run is not the closing run that the closure asks for: both levels
  were not rebuilt from a clean checkout into an empty build folder in one
  ``make signoff``. The top's stages up to the ECO rounds ran in
  ``sarabande_cr-6`` and ``-7`` from the same inputs, and their stamps
  hold; a clean rebuild takes about 4 hours and was not run.
* ``signoff run --release`` was not run, and no release was made: ``make
  release`` needs a ``make signoff`` with every step.
* The second ECO round still reads its SPEF again after its edits, which
  misjudged hold and setup on edited nets; the hold round repairs both on
  the routed extraction. Fixing the second round itself reruns both rounds.
* The channel rule's chained buffers (``sarabande_cr-7``) stay in the
  database; a stricter rule was drafted and not committed.
* ``eco_hold.tcl`` repeats the way ``eco_finish.tcl`` reads the database,
  the SDC and the SPEF and starts the incremental route (``duplicates``
  finds the pair). Moving it into ``eco_common.tcl`` changes an input of the
  ECO stage and reruns both rounds, so it waits for the next change there.
