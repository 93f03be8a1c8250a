sarabande_cr-12: release 1.1 with the register port's kept accesses and the top's clock-tree fixes, built from an empty folder
==========================================================================================================================

This run builds the main branch at 34de536 into an empty build folder on a
new machine, with one ``make signoff SIGNOFF_CORES=14
SIGNOFF_SIDE_CORES=6``. Against run sarabande_cr-11 it carries three
changes: the register port keeps an access that a ``cfg_clk`` reset cuts
until the DSP side has answered it (30961fb, an RTL change after the
freeze); the top's clock taps own the tree builder's copies by name, its
leaves are sized under a 40 ps guard at placement and its tree builder
clusters at most 20 sinks within 40 um (29f192e, 67bf918); and the flow's
own mode gives the paths into the slices' ``rst_n`` 60 ps less than the
period (29f192e). Machine: 15 cores, 48 GB. Times are UTC, from 20:46 on
2026-12-24 to the early hours of 2026-12-25.

Commands
--------

::

    ln -s EMPTY_FOLDER build                  # /work/main at 34de536, tree clean
    make signoff SIGNOFF_CORES=14 SIGNOFF_SIDE_CORES=6
                                              # 20:46 to 01:10, stopped after top-hold (below)
    make check-four-state                     # 00:20, beside the hold round
    signoff run signoff/sarabande_cr.toml -j 11 --record --out build/signoff/sarabande_cr
                                              # 01:10 to 01:38
    make check-slvt check-floorplan check-withdrawn check-scan-shift
                                              # one after the other, beside the record run
    make check-ir-sum check-clock-tree check-flat-timing check-idle-power top-picture
                                              # side by side, on the record run's reports

``make signoff`` was stopped by a watcher script once its ``top-hold``
step had a verdict, before its own top sign-off, for the reason given in
run sarabande_cr-11: the top's recorded figures were still release 1.0's,
since run sarabande_cr-11 did not write its own, so the step's ``record``
check would have failed whatever the layout did. The record run then takes the top's
figures from this layout.

make signoff
------------

::

    PASS  slice-views (5868 s)
    PASS  slice-handoff (9 s)
    PASS  signoff-slice (1094 s)
    PASS  top-route (6983 s)
    PASS  top-hold (8848 s)
    (stopped here)

The slice's chain ran at 8 threads beside the top's flow to detailed
routing at 6; the slice's rebuilt views equal the committed ones
(``slice-handoff``), and its sign-off passed its record check, so its
figures are those of the record at 34de536::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The top's detailed routing ran 6,983 s for the whole ``top-route`` step
(synthesis to detailed routing; run sarabande_cr-11: 4,328 s at 14
threads after the slice had finished), and ended with no violation.

Top
---

The tree (``4_1_cts.log``)::

    clock_sizing: 313 leaves to BUFx4f_ASAP7_75t_SL, 85 branches to BUFx8_ASAP7_75t_SL, 149 upsizing steps
    clock_balance: slice insertion 196.8 ps (164.1 to 210.8, derated by 1.05), target 535.2 ps
    worst slack max 16.0, min 9.3 (the tree step's own figures)

Global routing had no overflow. Its repair started at -97.1 ps on the
flow's own 15 ps setup margin and ended at -3.9 ps against that margin,
so at +11.1 ps on the flow's estimate; the worst endpoints on the way
were ``u_stats.count_event_q[0][13]``, ``u_slice_5/rst_n`` (the 60 ps
that the flow's mode now takes off the reset paths) and ``scan_out[14]``.

The three rounds::

    eco: before                         worst slack max -2.9, min +4.2 (flow extraction of the base route)
    eco: 3 clock nets reach a sink with an edge over 55.0 ps (run sarabande_cr-11: 19)
    eco: clock balance on the routed wires, target 535.4 ps; the south strip's taps 492.7 to 499.6 ps (40 ps early on purpose)
    repair_design: 154 slew or capacitance violations, 458 buffers; 22 hold buffers
    eco: repaired                       worst slack max +21.6, min +8.0; 685 cells changed, 538 wires removed
                                        router ended with 2 violations
    eco_finish: before                  worst slack max +28.9, min +2.5 (extraction of the first round)
    eco_finish: 87 pins over 256 ps slew or another limit; 117 buffers for nets that go round a slice, 145 repair buffers, 3 hold buffers
    eco_finish: repaired                worst slack max +28.9, min +8.1; 283 cells changed, 191 wires removed
                                        router ended with 0 violations
    eco_hold: before                    worst slack max +27.2, min +0.8 (extraction of the second round)
    eco_hold: 10 hold endpoints inside the 8 ps margin, 3 hold buffers
    eco_hold: repaired                  worst slack max +27.2, min +8.1; 4 cells changed, no wire removed

Against run sarabande_cr-11, the first round found 3 leaf nets over 55 ps
once routed instead of 19, none of them in a strip (the south strip's
leaves had been the 17 others), and the second round started at +28.9 ps
instead of -9.4 ps.

The top's sign-off (the record run, 11 threads, 1,700 s)::

    figures: bench_symbols_per_cycle=32 bench_latency_cycles=62 bench_loop_update_cycles=16
      bench_steady_from_ns=36970 bench_steady_to_ns=39734 bench_cycles=61068 synth_cells=15681
      die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3388.9 wire_length_um=4.8295e+05
      power_mw=530.84 period_ns=0.941 setup_slack_ns=0.036182 hold_slack_ns=0.004809
      timed_endpoints=20966 exceptions=12 excepted_endpoints=428 max_delays_ns=18.941
    SIGNOFF FAIL sarabande_cr (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/setup/func/SS: nothing fails under the pending row sarabande_cr:slack:setup/func/SS: remove the row
    fail slew/func/TT: 60.389 ps (at most 60), u_out_merge.idle_q[3]$_SDFF_PN1_/CLK; 1 of 3956 pins over
    fail slew/shift/TT: 60.389 ps (at most 60), u_out_merge.idle_q[3]$_SDFF_PN1_/CLK; 1 of 3956 pins over
    fail pending/port_skew/func/*/clk_dsp: nothing fails under the pending row sarabande_cr:clocks:port_skew/func/*/clk_dsp: remove the row

The two misses of run sarabande_cr-11 are met, and their rows are gone from
``signoff/pending``: setup is +36.2 ps at SS (``south_reset_n_q`` to
``u_out_merge.g_slice[2].data_q[126]``; run sarabande_cr-11: -4.053 ps),
and port skew on ``clk_dsp`` is 34.5 ps at SS, 35.2 ps at TT and 38.9 ps
at FF against 47.05 ps (run sarabande_cr-11: 97.6, 79.2 and 69.5 ps).
Hold is met by +4.8 ps at FF (``in_data[965]`` to
``u_in_dist.g_slice[7].data_q[69]``). Every other check passed: DRC (348
of 1,740 windows), LVS, equivalence, RTL comparison, routing, IR (VDD
0.782%, VSS 0.405%), power (530.8 mW at TT over the ``workload`` run), the
electrical limits (worst slew 306.7 ps at SS against 320 ps), the bench,
coverage (lines 98.4%, branches 97.0%) and mutants (29 of 30, 18 of 20 in
control logic). The version of sign-off on this machine (1.6d) wrote the
figures to ``runs/signoff.csv`` although the run failed; they are this
layout's, and they stay.

One clock pin is over its slew limit: ``u_out_merge.idle_q[3]`` reads
60.389 ps at TT (62.6 ps at SS) against 60 ps. Its leaf net
``clknet_2_0_0_clktap_upper_3_out`` is driven by a ``BUFx24_ASAP7_75t_SL``
at (447.1, 225.7) um beside the eight ``u_cmd_bus.return_*_q[3]``
registers of its other sinks (8 to 14 um away), while ``idle_q[3]`` sits
69 um south of it at (446.6, 156.9) um, in the channel. The edge there is
wire-limited, so no larger driver mends it: the sink needs a copy of the
driver beside it, which is what the first ECO round gives a leaf whose
edge it reads over 55 ps. That round judges every corner that the flow
loads on the flow's own extraction of the base route, and it did not list
this net; whether the later rounds' routing lengthened the wire or the
flow's extraction reads it short was not traced. Its arrival, 574.9 ps at
SS, is also the latest of the flat tree (below).

Project checks
--------------

On the top's record run and the slice's sign-off (``make`` targets
above)::

    FAIL  four-state: 249685 unknown or missing values (78,573 clk_dsp edges, 9,229 cfg_clk edges, 133 reads)
    PASS  cr_slice: 8,248 of 48,927 standard cells are SLVT, 16.9% (at most 25%)
    PASS  sarabande_cr: 1,973 of 23,451 standard cells are SLVT, 8.4% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 67,957 of 414,867 standard cells are SLVT, 16.4% (at most 25%)
    PASS  VDD: 1.013% (cr_slice 0.231% + sarabande_cr 0.782%), at most 2.5%
    PASS  VSS: 0.724% (cr_slice 0.319% + sarabande_cr 0.405%), at most 2.5%
    PASS  func SS: skew 87.9 ps (at most 100)           latest 574.9 ps u_out_merge.idle_q[3], earliest 487.0 ps u_out_merge.g_slice[0].data_q[9]
    PASS  func SS: insertion delay 574.9 ps (at most 595)
    PASS  func FF: skew 98.7 ps (at most 100)           latest 404.0 ps u_out_merge.idle_q[3], earliest 305.3 ps u_slice_0/u_ctx_store.steal_word_q[65]
    PASS  func FF: insertion delay 404.0 ps (at most 595)
    PASS  func SS: setup WNS 15.90 ps, hold WNS 16.22 ps;  shift SS: setup 705.62 ps, hold 16.22 ps
    FAIL  func FF: hold WNS -1.75 ps, TNS -3.39 ps      in_data[965] to u_in_dist.g_slice[7].data_q[69]
    PASS  func FF: setup 237.28 ps;  shift FF: setup 826.61 ps, hold 0.22 ps
    PASS  scan shift: 4 slice chains and 34 top chains shift their traced length (1,241 s)
    PASS  floorplan, withdrawn macro
    note  workload: window 36970 to 39734 ns (2764 ns), standard cells 247.030 mW, macros 283.143 mW, 99.4% of pins annotated
    note  idle: window 474 to 980 ns (506 ns), standard cells 13.223 mW, macros 8.250 mW, 99.4% of pins annotated
    PASS  sarabande_cr: idle standard-cell power 13.223 mW is 5.4% of the workload's 247.030 mW (at most 15%)

Standard-cell power at full load is 247.030 mW (run sarabande_cr-11:
248.242 mW; release 1.0: 300.590 mW), 7.0 mW over the 240.0 mW target,
with the macros at 283.143 mW (530.173 mW in all; estimates, as the
macros have a typical view only). ``make power-breakdown`` was not run.

Flat skew and flat setup, the two rows of run sarabande_cr-11 in
``signoff/pending``, are met: skew fell from 149.5 to 87.9 ps at SS, since
``u_out_merge.line_q[60]`` is now clocked with its tap's own tree, and the
column resets now reach ``u_slice_5`` to ``_7`` with +34.80, +41.62 and
+74.68 ps flat at the first register behind each pin (run
sarabande_cr-11: -40.29, -29.36 and -18.29 ps), after the flow's mode gave
those paths 60 ps less. The latest sink of the flat tree is the one whose
clock pin misses its slew limit at sign-off (``idle_q[3]``, 574.9 ps at
SS), and it sets the FF skew at 98.7 ps, 1.3 ps inside the limit.

Flat hold at FF misses by 1.75 ps on one input path of the top
(``in_data[965]`` through four hold buffers to
``u_in_dist.g_slice[7].data_q[69]``), the same endpoint at which the top's
sign-off reads its worst hold, +4.809 ps. No slice is on the path. The
flat check times the input against the arrival of the register that the
SDC's ``at_mean_arrival`` picks in its own session
(``u_stats.count_q[1][27]``, 302.5 ps at FF), and sign-off by its own
rule, so the 6.6 ps between them is the input's reference, not the
hierarchy; that reading was not proved here. The row ``flat-timing`` of
``signoff/pending`` now names this path.

The register port and four-state reset
--------------------------------------

``make check-four-state`` fails::

    judged 78573 clk_dsp edges, 9229 cfg_clk edges and 133 register reads
    FAIL four-state: 249685 unknown or missing values

This is the cost of the register port change (30961fb). An access that a
``cfg_clk`` reset cuts while the DSP side is itself in reset must
complete after both resets (interface, *Requests that meet*), so the
three flops that keep it (``held_q``, ``request_q`` and ``cut_q`` of
``cr_regs``) take no reset. At power-up they are unknown, and with both
resets asserted the port cannot tell a kept access from the power-up
state: the inputs that the two cases present are the same. In the
four-state simulation the unknown kept access reaches the DSP side after
the resets and spreads. The check passes with the three flops started at 0
(doc/checks.rst). Without a power-on reset, or a rule that lets the port
drop an access cut in that case, the requirement for no unknown control
output after reset and the requirement that every cut access completes
cannot both be met; the port keeps the accesses, and the four-state check
stays a listed miss.

Layout picture of this run: ``runs/sarabande_cr-12.png`` (``make
top-picture``, the hold round's final database).

What is left
------------

* Clock-pin slew at the top (60.389 ps at TT on ``u_out_merge.idle_q[3]``,
  the only failing check of the top's sign-off). The register needs a copy
  of its leaf driver beside it. The first ECO round already makes such
  copies for leaves whose edges it reads over 55 ps; it read this one
  under that mark on the flow's extraction of the base route. The next
  attempt adds the same split to the hold round, judged on the sign-off
  corner's extraction of the second round with a mark some picoseconds
  under 60 ps at TT, or makes the first round's mark lower; either reruns
  the top's ECO rounds, their routing and sign-off (about 2.5 hours on 14
  threads).
* Flat hold at FF, -1.75 ps on ``in_data[965]`` to
  ``u_in_dist.g_slice[7].data_q[69]`` (above); the hold round's margin
  does not reach it, since the round times the input against the flow's
  own reference.
* Standard-cell power at full load (the ``full-load-power`` row of
  ``signoff/pending``).
* The four-state reset check, which the register port's kept accesses
  fail by design until a power-on reset or a changed rule settles the
  conflict (above).
* Then ``make signoff`` once more, ``signoff run --release`` at the top,
  ``make views`` and ``make release RELEASE=1.1``.
