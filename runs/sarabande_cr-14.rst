sarabande_cr-14: the register port that drops a held access under both resets, from an empty folder; both levels sign off
========================================================================================================================

This run builds both levels into an empty build folder on a new machine
(the folder of run sarabande_cr-13 was lost with its machine). It started
as ``make signoff SIGNOFF_CORES=14 SIGNOFF_SIDE_CORES=6`` at 3007293, the
main branch of run sarabande_cr-13. Fourteen minutes in, with the slice in
placement and the top in its clock tree, the top's chain was stopped and
the register port changed (07ebb6f): while both resets are asserted it now
drops an access that a ``cfg_clk`` reset has cut, so that it leaves
power-up idle and the four-state reset check passes (doc/checks.rst,
*Four-state reset*). The slice's inputs were not touched, so its chain went
on. The steps that ``make signoff`` would have run next were then run by
hand, in its order and with its thread counts. Machine: 15 cores, 48 GB.
Times are UTC on 2026-12-25.

Commands
--------

::

    ln -s EMPTY_FOLDER build                  # /work/main at 3007293
    make signoff SIGNOFF_CORES=14 SIGNOFF_SIDE_CORES=6
                                              # 06:16; its top-route and the script stopped at 06:30,
                                              # its slice-views left running
    # register port change, committed as 07ebb6f
    make top-route NUM_CORES=6 TOP_CORES=6 SIGNOFF_CORES=6          # 06:31 to 08:34
    make slice-handoff NUM_CORES=8 ...; make signoff-slice ...       # 07:51 to 08:06, after slice-views
    make top-hold NUM_CORES=14 TOP_CORES=14 SIGNOFF_CORES=14         # 08:34 to 09:16, failed (below)
    make top-hold ... (at 4743cb8)                                   # 09:57 to 10:46, stopped (below)
    make top-hold ... (at 57c32ea)                                   # 10:48, ended with its machine
    make top-hold NUM_CORES=14 TOP_CORES=14 SIGNOFF_CORES=14         # at 753fb80 on a new machine,
                                              # the same build folder: 12:53 to 16:35
    signoff run signoff/sarabande_cr.toml -j 11 --record --out build/signoff/sarabande_cr
                                              # 16:35 to 17:10
    make check-four-state check-slvt check-ir-sum check-scan-shift check-clock-tree \
         check-flat-timing check-idle-power check-floorplan check-withdrawn top-picture
                                              # side by side, from 17:10

The script that ran these steps also ran the top's sign-off and the
project checks after the first failed ``top-hold``, on databases that did
not exist. That sign-off run failed (``SIGNOFF FAIL sarabande_cr``, 6
passed), and the figures that it wrote to ``runs/signoff.csv`` were put
back to those of run sarabande_cr-13; the project checks failed for want
of their inputs. None of those results count.

The slice
---------

::

    PASS  slice-views (06:16 to 07:51, about 5,730 s)
    PASS  slice-handoff (6 s)
    PASS  signoff-slice (848 s)

The rebuilt slice views equal the committed ones byte for byte
(``slice-handoff``), and the slice's sign-off, which runs the whole bench
with the top's RTL and so the new register port and the new third set of
cut writes (doc/bench.rst, *Cut writes*), passed with the recorded
figures::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +13.133 ps at SS, hold +5.343 ps at FF, IR 0.231% on VDD and 0.319%
on VSS, 63.9 mW at TT (estimate), coverage 98.893% of lines and 97.521% of
branches, mutants 28 of 30 (20 of 20 in control logic).

The top to detailed routing
---------------------------

``top-route`` took 7,402 s at 6 threads (synthesis to detailed routing).
The tree (``4_1_cts.log``)::

    clock_sizing: 310 leaves to BUFx4f_ASAP7_75t_SL, 82 branches to BUFx8_ASAP7_75t_SL, 118 upsizing steps; worst clock pin slew 48.1 ps
    clock_balance: slice insertion 196.8 ps (164.1 to 210.8, derated by 1.05), target 516.5 ps
    worst slack max 15.6, min 8.7 (the tree step's own figures)

Global routing had no overflow (516,959 um). Its repair started at -93.3 ps
against the flow's own 15 ps setup margin and ended at -9.5 ps against it,
so at +5.5 ps on the flow's estimate, with ``scan_out[14]`` and
``u_out_merge.g_slice[2].data_q`` the worst endpoints. Detailed routing
ended with no violation.

The first ECO round and DRT-1231
--------------------------------

::

    eco: before                         worst slack max +22.7, min -12.8 (flow extraction of the base route)
    eco: 124 slew or capacitance violations
    eco: 1 clock net marked, clknet_leaf_13_clktap_south_3_out (u_out_merge.g_slice[3].pilot_q 71.2 um
         and 55.7 ps, u_out_merge.g_slice[7].data_q[123] 65.2 um from its driver), 3 copies of its driver
    repair_design: 432 buffers in 315 nets; 2 hold buffers
    eco: repaired                       worst slack max +21.2, min +8.1; 513 cells changed, 371 wires removed
    router: 13,639 violations after the first pass, 219 after the second, then
    [ERROR DRT-1231] Pin u_in_dist.g_slice\[4\].data_q\[70\]$_DFF_P_/SE does not have access point

The router's pin access step had found an access point on every standard
cell pin (``#stdCellPinNoAp = 0``); the error comes in its second
optimization pass, on the scan enable of an input register in the west
column among the hold buffers of the base route. The slice's ECO had met
the same error once (run sarabande_cr-10) and recovers by removing the
wires of the named pins' nets and routing again. The top's rounds now did
the same (4743cb8), and the router stopped again at the same pin and pass,
twice: it is deterministic, and the removed wire changes nothing that it
reads before that point. The run was stopped. The rounds now move the
named pin's cell by one, three or five sites, with every other cell
locked, which gives the cell another offset to the M1 tracks, and route its
nets again (57c32ea); on the base database the cell moves by one site.

The rounds with the cell move
-----------------------------

``make top-hold`` at 57c32ea ran from 10:48; its machine was replaced
while the first round's router was in the first pass of its second
attempt. The build folder survived, and the stage stamps, which follow
content and not dates, left the base route as it was, so ``make top-hold``
ran again from the first ECO round on the new machine (commit 753fb80,
which changed only records), with 14 threads as before. Its first round
repeated the earlier one exactly, met DRT-1231 at the same pin and pass,
and moved the cell by one site::

    eco: before                         worst slack max +22.7, min -12.8
    eco: repaired                       worst slack max +21.2, min +8.1; 513 cells changed, 371 wires removed
    router, first attempt: 13,639 violations after the first pass, 219 after the second, then DRT-1231
    eco: u_in_dist.g_slice\[4\].data_q\[70\]$_DFF_P_ moved from 112644 289170 to 112698 289170
    eco: DRT-1231 on 1 pins, their cells moved, routing again
    router, second attempt: 7,588, 1,232, 760, 235, then between 219 and 228 for 60 passes; ended with 219

The second attempt passed the point where the first had stopped, but its
router ended with 219 violations, against 2 to 4 in the first rounds of
runs sarabande_cr-11 to -13: 120 spacing, 42 shorts, 27 end-of-line
keep-outs, 22 cut spacings and 8 end-of-line spacings, half of them
against VDD or VSS, many on the roots of clock trees (``clknet_0_*``, with
their non-default rule) and on the first round's long-wire buffers in the
channels. The first round does not stop on violations; the second round
reroutes the nets of the first round's last violations (262 lines of
``has a violation of the first round's route``), and cleared them::

    eco_finish: before                  worst slack max +22.5, min +3.3
    eco_finish: 70 + 77 buffers for nets that go round a slice; 51 slew or capacitance violations before, 5 after
    eco_finish: repaired                worst slack max +25.6, min +8.0; 331 cells changed, 350 wires removed
    router: 8,557, 113, 70, then 2, 2, 0: ended with no violation
    eco_hold: before                    worst slack max +24.7, min -11.0 (with the in_* inputs 7 ps earlier at hold;
                                        347 endpoints inside the 8 ps margin, worst u_in_dist.g_slice[7].data_q[95])
    eco_hold: repaired                  worst slack max +24.7, min +8.0; 345 cells changed, no wire removed
    router: 164, 117, 117, 0: ended with no violation

``top-hold`` took 13,316 s. Why the first round's router kept 219
violations was not found; the second round's rule, which reroutes the
nets of the last violations, is what ended them. The layout picture is
``runs/sarabande_cr-14.png``.

The top's sign-off
------------------

The record run, 11 threads, 2,079 s::

    SIGNOFF PASS sarabande_cr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================================================================
item                               figure
=================================  ==================================================================
setup, func, SS                    +59.689 ps, ``south_reset_n_q`` to ``u_out_merge.g_slice[1].data_q[39]``
output setup, func, SS             +62.177 ps, ``u_slice_3/scan_out[0]`` to ``scan_out[12]``
hold, func, FF                     +3.145 ps, ``u_in_dist.g_slice[0].sc_q[0]`` to the scan input of
                                   ``u_in_dist.g_slice[4].sc_q[0]`` (the same in shift mode)
hold, func, SS                     +29.566 ps
output hold, func, FF              +11.065 ps, ``out_data[0]``
port skew, clk_dsp                 35.588 ps at SS, 32.031 ps at TT, 30.422 ps at FF (at most 47.05 ps),
                                   none of 2,121 port registers over
clock-pin slew, TT                 38.134 ps at ``u_stats.running_q[5]``, none of 3,958 pins over (at most 60 ps)
slew                               none over; worst 275.3 ps at SS on ``u_slice_7/in_data[113]`` (at most 320 ps)
IR drop                            0.782% on VDD at ``u_slice_7``, 0.407% on VSS (at most 1.8%)
power, workload, TT                530.6 mW (estimate: the macros have typical views only)
routing                            no violation, no short, 0 of 26,104 signal nets open
cells after synthesis              15,718 (the slices counted as eight)
wire length                        480,724 um
=================================  ==================================================================

The hold margin of the top, +3.145 ps at FF, is thinner than run
sarabande_cr-13's +5.953 ps; the path is a scan-chain link between two input
registers of the west column, and the
hold round, which repairs every endpoint to 8 ps on the flow's own
extraction, ended at +8.005 ps as its worst, so it read this path at
least 4.8 ps better than sign-off does.

The project checks
------------------

All ten ran side by side after the sign-off run, on its reports, and
passed (times from their start at 17:10)::

    PASS check-ir-sum (1 s)        VDD 1.013% (slice 0.231% + top 0.782%), VSS 0.726% (0.319% + 0.407%), at most 2.5% (estimate)
    PASS top-picture (3 s)         runs/sarabande_cr-14.png
    PASS check-withdrawn (5 s)     no fakeram7_64x256 in the netlists and databases of either level
    PASS check-slvt (7 s)          slice 16.9% (8,248 of 48,927), top 8.3% (1,940 of 23,453), flat 16.4% (67,924 of 414,869)
    PASS check-four-state (8 s)    held power-up: 8,095 clk_dsp edges, 939 cfg_clk edges, 133 reads;
                                   short power-up: 7,959, 923, 133; no unknown output after reset has acted
    PASS check-floorplan (10 s)    slice utilization 53.8%; 34 top chains, longest 1,328
    PASS check-clock-tree (307 s)  41,353 clk_dsp sinks (96 macro clock pins); skew 81.9 ps at SS, 86.4 ps at FF;
                                   insertion 559.8 ps at SS, 389.0 ps at FF
    PASS check-flat-timing (605 s) setup +15.57 ps at SS (u_in_dist.accepted to u_slice_6/stage0_data[121]);
                                   hold +16.19 ps at SS, +3.14 ps at FF in func and shift modes
                                   (u_in_dist.g_slice[0].sc_q[0] to u_in_dist.g_slice[4].sc_q[0])
    PASS check-scan-shift (933 s)  4 slice chains (longest 1,169) and 34 top chains (longest 1,328) shift
    PASS check-idle-power (1257 s) full load 246.877 mW standard cells, 283.143 mW macros; idle 13.142 mW, 5.3%
                                   (estimate)

Full-load standard-cell power, 246.877 mW, still misses the release 1.1
target of 240.0 mW (the ``full-load-power`` row of ``signoff/pending``).

The top's coverage and mutants in its sign-off: lines 98.4% (728 of 740),
branches 97.1% (298 of 307), mutants 29 of 30 and 18 of 20 in control
logic, with the survivors of doc/bench.rst.

What is left
------------

* Standard-cell power at full load (the ``full-load-power`` row of
  ``signoff/pending``).
* The cause of the first round's 219 router violations.
* ``signoff run --release``, ``make views``, ``make release``, ``make
  power-breakdown`` and ``make boundary-paths`` were not run on this build.
