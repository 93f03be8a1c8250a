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
     - stock tree, only to try the post-tree hook; its 274 ps of skew mixed the corners, 60 ps at SS alone (cr_slice-2)
   * - clock tree, first route
     - cr_slice-2
     - GDS, sign-off timing
     - -10.6
     - -29.9
     - 7.7
     - 0
     - 2 (router), 0 (deck, 36 windows)
     - 8,169
     - sign-off extraction; 252 ps insertion and 28 ps skew at SS on the built tree; grid too weak at full load
   * - routed slice, views, full sign-off
     - cr_slice-3
     - GDS, views, sign-off
     - 35.2
     - 0
     - 6.3
     - 0
     - 0 (router), 0 (deck, 36 windows)
     - 8,184
     - RTL bb85981; 239 ps insertion and 32 ps skew at SS extracted; sign-off fails only gatesim, mutants and record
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
   * - top placement, inputs driven by BUFx4
     - sarabande_cr-place-3
     - placement
     - -164.6
     - -1,880
     - not recorded
     - 16,970 (CUGR trial)
     - not run
     - not measured
     - routability mode on, worst class the statistics read mux
   * - top placement, routability mode off
     - sarabande_cr-place-4
     - placement
     - -60.2
     - -2,202
     - not recorded
     - 19,874 (CUGR trial)
     - not run
     - not measured
     - 1,205 strip and statistics registers in the middle channel
   * - top placement, regions for the top units
     - sarabande_cr-place-5
     - global placement, stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - HPWL twentyfold, 51,734 buffers in the timing-driven round
   * - top placement, soft blockage on the middle channel
     - sarabande_cr-place-6
     - placement
     - -75.9
     - -323
     - not recorded
     - 1,887 (CUGR trial)
     - not run
     - not measured
     - north-row output registers 100 um from their pins
   * - top placement, strip registers beside their pins
     - sarabande_cr-place-7
     - placement
     - -316.7
     - -31,693
     - not recorded
     - 1,337 (CUGR trial)
     - not run
     - not measured
     - reset tree of column_reset_n_q[0] over both strips
   * - top placement with setup repair before legalization
     - sarabande_cr-place-8
     - placement
     - -23.8
     - -292
     - -4.4
     - 1,408 (CUGR trial)
     - not run
     - 2,782
     - ideal clocks, hold not repaired, 12 slew misses
   * - top placement, slews mended after the repair
     - sarabande_cr-place-9
     - placement
     - -22.8
     - -285
     - -4.4
     - 1,313 (CUGR trial)
     - not run
     - 2,782
     - ideal clocks, hold not repaired, 10 slew misses
   * - top tree and hold trials, slice views of its tree stage
     - sarabande_cr-trials-1
     - global route
     - 18.3
     - 0
     - 8.9
     - 1,171 (CUGR)
     - not run
     - not measured
     - placement estimates; 2,439 hold cells once HB cells were freed; west column over its M3 and M4 tracks
   * - top trial, 45 um west column
     - sarabande_cr-trials-1
     - global route
     - 16.0
     - 0
     - 8.8
     - 672 (CUGR)
     - not run
     - not measured
     - partial blockages and the placer's routability mode made congestion worse
   * - routed slice of the frozen RTL, full sign-off
     - cr_slice-4
     - GDS, views, sign-off
     - 8.3
     - 0
     - 5.9
     - 0
     - 0 (router), 0 (deck)
     - 6,286
     - fails only electrical, 30 scan-enable pins up to 334 ps against 320 ps
   * - ECO on the routed slice, sign-off
     - cr_slice-5
     - ECO, views, sign-off
     - 8.1
     - 0
     - 5.9
     - 0
     - 0 (router), 0 (deck)
     - 6,286
     - scan-enable net split into four groups, worst slew 270.6 ps
   * - first routed top, full sign-off
     - sarabande_cr-1
     - GDS, sign-off
     - -8.9
     - -15.8
     - -18.7
     - 131 (CUGR)
     - 2 (router)
     - 3,134
     - 45 um west column; 218 slew misses, one short at a slice edge; flat skew 98.2 ps, insertion 557.2 ps at SS
   * - ECO with the register files' M4 vias, sign-off
     - cr_slice-6
     - ECO, views, sign-off
     - 8.1
     - 0
     - 5.9
     - 0
     - 0 (router), 0 (deck)
     - 6,286
     - 420 vias of the context cluster brought to 72 nm of M4 (M4.W.3); views unchanged; 28 checks pass
   * - second routed top with the ECO stage, full sign-off
     - sarabande_cr-2
     - GDS, ECO, sign-off
     - -36.6
     - -104.6
     - 1.0
     - 135 (CUGR)
     - 0 (router), 0 judged (deck)
     - 3,352
     - south strip clocked 40 ps ahead; ECO with 388 repair and 36 hold buffers; 123 slew misses, port skew 57.3 ps; flat skew 261.6 ps from one register on a tap clone; idle power 5.6%
   * - slice sign-off again, with hand-off views
     - cr_slice-6
     - sign-off
     - 8.1
     - 0
     - 5.9
     - 0
     - 0 (router), 0 (deck)
     - 6,286
     - same database; 30 checks pass with the new ``[[rebuilt]]`` entry and die-area goal
   * - third routed top: bus reset pipelined, FastRoute with slice blockages, two ECO rounds, full sign-off
     - sarabande_cr-3
     - GDS, ECO, sign-off
     - 9.9
     - 0
     - 5.2
     - 0 (FastRoute)
     - 1 (router), 0 judged (deck)
     - 3,510
     - 3 slew misses, port skew 47.69 ps at FF (limit 47.05), one short 0.05 um into a slice obstruction; flat setup -13.76 ps, flat skew 113.6 ps, insertion 588.3 ps at SS
   * - fourth routed top: a clock tap beside each slice pin, column resets kept, the taps balanced again on the routed wires, make signoff
     - sarabande_cr-4
     - GDS, ECO, sign-off
     - -1.3
     - -1.3
     - 7.9
     - 0 (FastRoute)
     - 0 (router), 0 judged (deck)
     - 3,530
     - 4 slew misses, clock-pin slew 73.3 ps at TT on 3 pins, port skew 47.14 ps at FF; flat skew 82.5 ps and insertion 572.3 ps pass; flat setup -54.51 ps; idle power 5.9%
   * - slice rebuilt on a new machine, views with input slew limits
     - cr_slice-6 (rebuild)
     - sign-off
     - 8.1
     - 0
     - 5.9
     - 0
     - 0 (router), 0 (deck)
     - 6,286
     - same figures as cr_slice-6; SIGNOFF PASS, 30 checks (run sarabande_cr-5)
   * - top rebuilt on a new machine, to the routed base variant
     - sarabande_cr-5
     - route, finish (base variant)
     - -28.5
     - -39.4
     - not read
     - 0 (FastRoute)
     - 0 (router)
     - not read
     - the same as the base variant of sarabande_cr-4 at global routing (+15.08 ps) and finish; ECO and sign-off not run
   * - slice rebuilt on a new machine
     - cr_slice-6 (rebuild)
     - sign-off
     - 8.1
     - 0
     - 5.9
     - 0
     - 0 (router), 0 (deck)
     - 6,286
     - views equal to the committed hand-off views; SIGNOFF PASS, 30 checks (run sarabande_cr-6)
   * - top rebuilt, ECO rounds and sign-off with the input-limited slice views
     - sarabande_cr-6
     - sign-off
     - 6.5
     - 0
     - 7.9
     - 0 (FastRoute)
     - 0 (router), 0 (deck)
     - 3,628
     - SIGNOFF FAIL, 26 checks passed: port skew 52.37 ps at SS against 47.05 ps (routed balance counts 49 ps for 100.5 ps of delay cells at clktap_gate_3), 3 slews over 320 ps on ECO nets to or from slice pins (worst 375.2 ps); flat setup -2.04 ps on one scan output, clock tree and every other own check pass
   * - top ECO rounds again with the routed balance and channel fixes, then a hold round on the routed top
     - sarabande_cr-7
     - sign-off
     - 2.3
     - 0
     - 8.1
     - 0 (FastRoute)
     - 0 (router), 0 (deck)
     - 3,646
     - SIGNOFF PASS, 30 checks, at both levels (commit de66d2d); port skew 28.0 ps, no slew miss; the second round alone missed hold by -12.16 ps at FF on one endpoint (a buffered net timed with its old SPEF section), fixed by the hold round (make top-hold); flat setup -3.21 ps on one scan output, every other own check passes
   * - the hold round repairs setup first, on the routed extraction
     - sarabande_cr-8
     - sign-off
     - 13.7
     - 0
     - 8.1
     - 0 (FastRoute)
     - 0 (router), 0 (deck)
     - 3,646
     - SIGNOFF PASS, 30 checks (commit 1dcd399; the slice's sign-off that of sarabande_cr-7); one BUFx3 on the path to scan_out[12] from L to SL; flat setup +8.17 ps, every own check passes
   * - both levels rebuilt from a clean checkout into an empty build folder; release 1.0
     - sarabande_cr-9
     - sign-off, release
     - 13.7
     - 0
     - 8.1
     - 0 (FastRoute)
     - 0 (router), 0 (deck)
     - 3,646
     - SIGNOFF PASS, 30 checks, at both levels from one make signoff (commit fd52eea), every own check passes; every database equal to those of sarabande_cr-6 to -8; signoff run --release SIGNOFF PASS at both levels; release 1.0 at commit 22fb6dc, signed off
   * - release 1.1 changes (clock gates, sized clock trees, committed-view flow) from a clean checkout
     - sarabande_cr-10
     - slice sign-off; top detailed routing, first ECO round stopped
     - 2.7 (top, flow's extraction); slice +13.1 at sign-off
     - 0
     - slice +5.3 at sign-off; top not signed off
     - 0 (FastRoute)
     - slice 0 (router), 0 (deck); top 2 (router, both on net11305 at M6), deck not run
     - slice 6,241.8; top not measured
     - slice SIGNOFF FAIL, 28 checks passed, only the record of power_mw (63.894 mW at full load against 32.546 mW recorded over the whole run; recorded again); slice IR at full load 0.231% VDD, 0.319% VSS; top's first ECO round stopped in repair_timing with GRT-0703 (commit e108c8f); no top sign-off or own checks
   * - release 1.1 changes with the first ECO round mended (no buffer removal), from an empty build folder in one make signoff
     - sarabande_cr-11
     - sign-off at both levels, slice release bars, project checks
     - -4.1 (top, one reset path); slice +13.1
     - -4.1
     - top +2.5; slice +5.3
     - 0 (FastRoute)
     - 0 (router, after the hold round), 0 (deck)
     - 3,460
     - slice SIGNOFF PASS, 30 checks, and PASS with the release bars; top SIGNOFF FAIL on slack and clocks (port skew 97.6 ps at SS on the tree builder's copy's one register and on the first round's leaf copies); flat skew 149.5 ps and flat setup -40.29 ps fail their checks; IR at full load 1.013% VDD, 0.729% VSS; release 1.1 not made (commit fd70c7f with 60e1ccc)
   * - release 1.1 with the register port's kept accesses and the top's tree fixes (copy owner, 40 ps leaf guard, 20-sink clusters), from an empty build folder in one make signoff
     - sarabande_cr-12
     - sign-off at both levels, project checks
     - +36.2 (top); slice +13.1
     - 0
     - top +4.8; slice +5.3
     - 0 (FastRoute)
     - 0 (router, after the hold round), 0 (deck)
     - 3,389
     - slice SIGNOFF PASS, 30 checks; top SIGNOFF FAIL on one clock pin's slew (60.389 ps at TT against 60 ps, ``u_out_merge.idle_q[3]``) and on the two pending rows it met (setup, port skew 34.5 ps), since removed; flat skew 87.9 / 98.7 ps and flat setup +15.90 ps pass; four-state fails (kept-access flops without reset); release 1.1 not made (commit 34de536)
   * - release 1.1 with clock-driver copies by distance in the first and hold rounds and the hold round's earlier input reference, the top's ECO rounds rerun on run sarabande_cr-12's build
     - sarabande_cr-13
     - top ECO, hold round and sign-off, project checks
     - +36.2 (top)
     - 0
     - top +6.0
     - 0 (FastRoute, unchanged)
     - 0 (router, after the hold round), 0 (deck)
     - 3,407
     - top SIGNOFF PASS, 29 checks (clock-pin slew 47.9 ps at TT, port skew 34.5 ps at SS); flat timing passes (hold +1.60 ps at FF), flat skew 85.8 / 87.1 ps; four-state fails (kept-access flops without reset); idle-power result not read before the machine was lost; release 1.1 not made (commit 3eabd6d)
   * - the register port that drops a held access under both resets, from an empty build folder; both levels sign off
     - sarabande_cr-14
     - sign-off of both levels, project checks
     - slice +13.1; top +59.7
     - 0
     - slice +5.3; top +3.1
     - 0 (FastRoute)
     - 0 (router, after the hold round; the first ECO round ended with 219, the second cleared them), 0 (deck)
     - 3,391
     - top SIGNOFF PASS, 29 checks (clock-pin slew 38.1 ps at TT, port skew 35.6 ps at SS); every project check passes (flat hold +3.14 ps at FF, flat skew 81.9 / 86.4 ps, four-state in both power-ups); full-load standard-cell power 246.877 mW against 240.0 mW (missed); release 1.1 not made (commits 07ebb6f to 57c32ea)
