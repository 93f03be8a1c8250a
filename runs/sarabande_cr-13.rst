sarabande_cr-13: release 1.1 with the clock-driver copies of both ECO rounds and the hold round's earlier input reference
=======================================================================================================================

This run takes the build folder of run sarabande_cr-12 and rebuilds the
top from its first ECO round with the main branch at 3eabd6d. Against run
sarabande_cr-12 it carries one commit, a change of the top's ECO scripts
only: the copy of a leaf clock driver beside its far sinks moves into
``clock_copies.tcl`` and now also marks a net with a register more than
55 um from its driver; the hold round applies the same rule to the routed
result (57 ps mark at SS); and the hold round times the ``in_*`` inputs
7 ps earlier at hold for its own repair, leaving the sign-off SDC as it
is. The slice, the top's synthesis and every stage up to detailed routing
keep their stamps and were not rerun. Machine: 15 cores, 48 GB. Times are
UTC on 2026-12-25.

Commands
--------

::

    # /work/main at 3eabd6d, build folder of run sarabande_cr-12
    make top-hold NUM_CORES=14 TOP_CORES=14 SIGNOFF_CORES=14
                                              # 03:10 to 05:17; the ECO, finish and hold rounds rerun
    signoff run signoff/sarabande_cr.toml -j 11 --record --out build/signoff/sarabande_cr
                                              # 05:18 to 05:50
    make check-four-state check-slvt check-floorplan check-withdrawn check-scan-shift \
         check-ir-sum check-clock-tree check-flat-timing check-idle-power top-picture
                                              # on the record run's reports, after it

The slice's sign-off was not run again: none of its inputs changed since
run sarabande_cr-12, where it passed (30 checks).

The machine was lost before the result of ``make check-idle-power`` and
the figures of ``make check-slvt`` and ``make check-ir-sum`` were copied
out of the build folder; what was read before is below. Run
sarabande_cr-14 rebuilds the same commit from an empty folder and gives
those figures again.

The three rounds
----------------

::

    eco: before                         worst slack max -2.9, min +4.2 (flow extraction of the base route)
    eco: 5 clock nets marked (run sarabande_cr-12: 3), 3 copies each for the two that the 55 um rule adds:
           clknet_2_2_0_clktap_upper_3_out (u_out_merge.open_q[7], 60.7 um from its driver)
           clknet_2_0_0_clktap_upper_3_out (u_out_merge.idle_q[3], 69.3 um from its driver)
    repair_design: 458 buffers; 22 hold buffers
    eco: repaired                       worst slack max +21.6, min +8.0; 691 cells changed, 542 wires removed
                                        router ended with 2 violations
    eco_finish: before                  worst slack max +28.9, min +2.4
    eco_finish: 56 + 59 buffers for nets that go round a slice, 144 repair buffers, 4 hold buffers
    eco_finish: repaired                worst slack max +28.9, min +8.1; 281 cells changed
                                        router ended with 0 violations
    eco_hold: before                    worst slack max +28.3, min +2.5 (with the in_* inputs 7 ps earlier at hold)
    eco_hold: 0 clock nets over the 57 ps mark or the 55 um rule
    eco_hold: 172 hold endpoints inside the 8 ps margin, 36 hold buffers
    eco_hold: repaired                  worst slack max +28.3, min +8.0; 166 cells changed, no wire removed
                                        router ended with 0 violations

After the first round the worst clock-pin edge at TT was 47.9 ps. The hold
round found 172 hold endpoints inside its margin (run sarabande_cr-12:
10); it now times the ``in_*`` inputs 7 ps earlier, which brings input
paths inside the margin, but how many of the 172 are inputs was not
counted.

The top's sign-off
------------------

The record run, 11 threads, about 32 minutes::

    SIGNOFF PASS sarabande_cr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top signs off for the first time since release 1.0. Its figures,
written to ``runs/signoff.csv`` by the record run:

* setup +36.204 ps at SS (``south_reset_n_q`` to
  ``u_out_merge.g_slice[2].data_q[126]``); outputs +53.1 ps;
* hold +5.953 ps at FF (``u_in_dist.g_slice[0].sc_q[2]`` to
  ``u_in_dist.g_slice[4].sc_q[2]``, the scan input, in both modes); outputs
  +18.47 ps; run sarabande_cr-12: +4.809 ps on ``in_data[965]``;
* clock-pin slew 47.874 ps at TT (``u_cmd_bus.write_data_q[3][7]``), none of
  3,956 pins over 60 ps; run sarabande_cr-12: 60.389 ps at
  ``u_out_merge.idle_q[3]``, the one miss of that run;
* port skew 34.52 ps at SS, 35.10 ps at TT and 38.86 ps at FF, against
  47.05 ps;
* static IR 0.782% on VDD and 0.404% on VSS; power 530.981 mW at TT over
  the ``workload`` window (estimate); worst slew 307 ps at SS against 320 ps;
* DRC: no judged marker in the 348 of 1,740 windows that the check runs
  (1,902 s); LVS, equivalence, RTL comparison and routing pass;
* coverage 98.367% of lines and 97.049% of branches; mutants 29 of 30, 18 of
  20 in control logic (survivors 19, 107 and 112, doc/bench.rst);
* cell area 3,407.2 um2, 15,681 cells after synthesis, 483,149 um of wire.

Project checks
--------------

::

    PASS  slvt (figures not copied out, see above)
    PASS  floorplan
    PASS  withdrawn macro
    FAIL  four-state: 249685 unknown or missing values (78,573 clk_dsp edges, 9,229 cfg_clk edges, 133 reads)
    PASS  scan shift (1,480 s)
    PASS  ir-sum (figures not copied out, see above)
    PASS  func SS: skew 85.8 ps (at most 100); insertion delay 572.8 ps at u_in_dist.open_q[6] (at most 595)
    PASS  func FF: skew 87.1 ps (at most 100); insertion delay 392.2 ps
    PASS  func SS: setup WNS 15.90 ps, hold WNS 16.22 ps
    PASS  func FF: hold WNS 1.60 ps, u_slice_3/u_ctrl.rsp_rdata[5] to u_cmd_bus.return_data_q[3][5]; next in_data[423], +3.28 ps
    PASS  func FF: setup 245.68 ps;  shift FF: hold 1.60 ps
    (check-idle-power: result not read, see above)

Flat timing passes (646 s). The input path that missed flat hold in run
sarabande_cr-12 by -1.75 ps is met: the hold round's earlier input
reference gave the ``in_*`` inputs the margin that the flat reference
takes from them. The worst flat hold at FF is now +1.60 ps on a slice
output into the top (``u_slice_3/u_ctrl.rsp_rdata[5]`` to
``u_cmd_bus.return_data_q[3][5]``), a path that the top's sign-off times
against the slice's fast view and meets by at least its worst hold of
+5.953 ps; the next worst is
an input, ``in_data[423]``, +3.28 ps. The row ``flat-timing`` leaves
``signoff/pending``.

The four-state check fails as in run sarabande_cr-12, with the same count:
the register port's kept-access flops take no reset (run
sarabande_cr-12, *The register port and four-state reset*).

Layout picture of this run: ``runs/sarabande_cr-13.png`` (``make
top-picture``, the hold round's final database).

What is left
------------

* Standard-cell power at full load (the ``full-load-power`` row of
  ``signoff/pending``): this run's figure was not read; run
  sarabande_cr-12 gave 247.030 mW against 240.0 mW.
* The four-state reset check, which the register port's kept accesses
  fail by design until a power-on reset or a changed rule settles the
  conflict.
* ``signoff run --release`` at the top, ``make views`` and ``make release
  RELEASE=1.1`` were not run: the release bars would fail on the pending
  full-load-power row, and ``make release`` refuses while four-state fails.
* ``make power-breakdown`` and ``make boundary-paths`` were not run.
