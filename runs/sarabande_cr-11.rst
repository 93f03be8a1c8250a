sarabande_cr-11: release 1.1 built again with the first ECO round mended; the top misses port skew, setup and flat skew
=======================================================================================================================

This run builds the release 1.1 changes once more into an empty build
folder in the project's own checkout, with one ``make signoff
SIGNOFF_CORES=14``, after the cause of the first ECO round's ``GRT-0703``
in run sarabande_cr-10 was found and mended. All of the top's ECO rounds
and its hold round now run to their end, and the slice signs off again,
with its release bars too. The top does not sign off. It misses port skew
(97.6 ps against 47.05 ps at SS) and setup (-4.053 ps at SS on one
endpoint), and the project's checks find flat clock skew (149.5 ps against
100 ps) and flat setup (-40.29 ps) over their limits. Release 1.1 is not
made. Machine: 15 cores, 48 GB. Times are UTC, from 23:25 on 2026-12-23 to
the early hours of 2026-12-24.

Commands
--------

::

    ln -s EMPTY_FOLDER build                  # /work/main at fd70c7f, tree clean
    make signoff SIGNOFF_CORES=14             # 23:25 to 02:56, stopped after top-hold (see below)
    signoff run signoff/sarabande_cr.toml -j 14 --record --out OWN_FOLDER
                                              # 02:56 to 03:24
    signoff run signoff/cr_slice.toml --release -j 4 --out build/signoff/release/cr_slice
                                              # 03:02 to 03:23, beside the top's run
    make check-four-state check-slvt check-ir-sum check-scan-shift check-clock-tree \
      check-flat-timing check-idle-power check-floorplan check-withdrawn boundary-paths
                                              # from 03:29, side by side, on the top's record run
    make power-breakdown                      # after check-idle-power

``make signoff`` started at fd70c7f. The ECO fix (60e1ccc, below) was
committed at 23:40, before the top's ECO stage began (01:02); every stage
before it has the same inputs in both commits, and its stamps show it. The
test bench include (e25d7c0, ``tests/`` and two check scripts) came at
00:05 and touches no stage of the flow.

``make signoff`` was stopped by a watcher script as soon as its
``top-hold`` step had passed, before its top sign-off: the top's recorded
figures were release 1.0's (power 286.193 mW with the slices at their
whole-run average, setup +13.722 ps), so that step's ``record`` check would
have failed whatever the design did, and the figures had to be recorded
first from a run of their own. That record run then failed on slack and
clocks, so its figures were not written to ``runs/signoff.csv`` (the file
was restored), and the project checks ran on its reports
(``build/signoff/sarabande_cr`` linked to its folder).

The first ECO round's GRT-0703
------------------------------

The round of run sarabande_cr-10 was run once more on that run's routed
top under ``gdb``, with a catchpoint on every exception thrown from the
global router or the parasitics estimator::

    #2  grt::GlobalRouter::findTopLayerOverPosition(odb::Point const&, std::vector<grt::GSegment> const&)
    #3  grt::GlobalRouter::connectRouting(odb::dbNet*, odb::dbNet*)
    #4  grt::GlobalRouter::mergeNetsRouting(odb::dbNet*, odb::dbNet*)
    #5  odb::dbNet::mergeNet(odb::dbNet*)
    #6  rsz::UnbufferMove::removeBuffer(sta::Instance*)
    #7  rsz::UnbufferMove::doMove(sta::Path const*, float)
    #8  rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

The first move of ``repair_timing -setup`` removed a buffer; removing it
merges the buffer's two nets, and with the incremental global route
running, the router joins their routes, which on the routed database need
not meet at the removed buffer's pins. That is why none of the five trial
copies of run sarabande_cr-10 cleared it: none of them turned buffer
removal off. Every setup repair of the three ECO rounds now runs with
``-skip_buffer_removal`` (commit 60e1ccc); a removed buffer would also leave
both nets to be routed again. The first round then ran to its end in this
run.

The tree step's message ``clktap_south_0 has 2 drivers: clktap_south_0
clone_1_clktap_west_0`` (left untraced in run sarabande_cr-10) was read on
the clock-tree database: the tree builder's copy ``clone_1_clktap_west_0``
(``BUFx16f``, at (20.5, 9.2) um) hangs on the south tap's input net and
drives a single register, ``u_out_merge.line_q[60]``. The balance takes it
as a driver of the south tap, as it should, so it gets the south tap's
delay line; but it drives its register directly, two buffer stages short of
the tap's own tree, so that register is clocked early (below).

Repeatability
-------------

``md5sum`` finds the top's clock-tree database and its routed database
(``5_2_route.odb``) equal to those of run sarabande_cr-10; the slice's
sign-off figures are equal to the ones recorded from that run to the last
digit. The top's detailed routing again left 2 violations on ``net11305``
(M6, at (169.8, 170.8) um, inside the east edge of ``u_slice_0``).

make signoff
------------

::

    PASS  slice-views (5098 s)
    PASS  slice-handoff (7 s)
    PASS  signoff-slice (706 s)
    PASS  top-route (4328 s)
    PASS  top-hold (6814 s)
    (stopped here)

The slice's chain (flow, ECO, views, hand-off, sign-off: 5,811 s at 8
threads) ran beside the top's flow to detailed routing (4,328 s, of which
about 52 minutes were detailed routing); the top's ECO stage waits for the
slice's sign-off as well, so it began at 01:02, 24 minutes after the top's
routing had ended. ``top-hold`` (the base variant's report and GDS, both
ECO rounds and the hold round) took 6,814 s. The build to the end of the
hold round therefore took 12,635 s (3 h 31 min), against 12,381 s for the
same steps one after the other in the serial rebuild of release 1.0
(slice-views 2,634 s, slice-handoff 6 s, signoff-slice 490 s, top-hold
9,251 s, at 14 threads). Side by side gained nothing here: the slice's
chain takes 85 minutes at its 8 threads (44 minutes at 14 alone), longer
than the top's flow beside it, and the top waits for it. The top's
sign-off and the project checks, which this run did not reach inside make,
took 1,387 s and 1,507 s in that rebuild, so a clean ``make signoff`` is
still about 4 h 16 min. Running the slice's sign-off beside the top's ECO
stage instead of before it would save its 706 s; that is not done yet. The
two detailed routings side by side peaked at 37 GB together.

Slice
-----

From the slice's sign-off inside ``make signoff``::

    figures: bench_symbols_per_cycle=32 bench_latency_cycles=62 bench_loop_update_cycles=16
      bench_steady_from_ns=42281 bench_steady_to_ns=45046 bench_cycles=69433 synth_cells=46510
      die_area_um2=15695 core_area_um2=15159 cell_area_um2=6241.8 wire_length_um=1.9567e+05
      power_mw=63.894 period_ns=0.941 setup_slack_ns=0.013133 hold_slack_ns=0.005343
      timed_endpoints=20470 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults

and with the release bars, in a folder of its own::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults   (1,289 s, 4 threads)

Its report says ``"release": true`` and lists nothing as not run. The
figures are those of run sarabande_cr-10 (its record there), at full load.

Top
---

The three rounds::

    eco: before                         worst slack max +2.7, min -7.0 (flow extraction of the base route)
    eco: 19 clock nets reach a sink with an edge over 55.0 ps
    repair_design: 322 slew violations, 440 buffers, 12 resized
    repair_timing -setup (no buffer removal): 13 endpoints, 3 buffers, 13 resized; left -23.4 ps on its estimate
    repair_timing -hold: 7 hold buffers
    eco: 608 new, resized or moved cells, 461 wires removed; router ended with 4 violations
    eco_finish: before                  worst slack max -9.4, min -3.0 (extraction of the first round)
    eco_finish: repaired                worst slack max +9.5, min +8.1; 181 + 25 buffers; 348 cells changed
                                        router ended with 4 violations (net11305, net11983, M6 at u_slice_0's east edge)
    eco_hold: before                    worst slack max +2.5, min +2.4 (extraction of the second round)
    eco_hold: setup on 4 endpoints (3 resized, 3 pin swaps), 29 hold endpoints inside the 8 ps margin, 6 hold buffers
    eco_hold: repaired                  worst slack max +11.8, min +8.0; 24 cells changed, 2 wires removed
                                        router ended with 0 violations

The hold round of release 1.0 (run sarabande_cr-9) started at a hold miss
of -12.2 ps on its extraction, the second round's misjudged net, and
inserted 2 hold buffers and resized 1 cell (4 cells changed). With the
second round's SPEF fix it starts here with no hold miss at all (+2.4 ps):
the miss that it existed to correct is gone. It still changed 24 cells,
because 29 endpoints lay inside its 8 ps margin and 4 inside the 10 ps
setup margin.

The top's sign-off (the record run, 14 threads)::

    figures: bench_symbols_per_cycle=32 bench_latency_cycles=62 bench_loop_update_cycles=16
      bench_steady_from_ns=42281 bench_steady_to_ns=45046 bench_cycles=69433 synth_cells=15719
      die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3460.5 wire_length_um=5.1008e+05
      power_mw=531.79 period_ns=0.941 setup_slack_ns=-0.004053 hold_slack_ns=0.002496
      timed_endpoints=20974 exceptions=12 excepted_endpoints=434 max_delays_ns=18.941
    SIGNOFF FAIL sarabande_cr (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.004053 ns (at least 0), south_reset_n_q$_DFF_P_/QN to u_out_merge.g_slice[3].pilot_q$_DFF_P_/D; 1 of 9360 endpoints miss
    fail port_skew/func/SS/clk_dsp: 0.097639 ns (at most 0.04705), u_out_merge.line_q[60]$_SDFF_PN0_/CLK at 0.38, mean 0.4776; 51 of 2119 port registers over
    fail port_skew/func/TT/clk_dsp: 0.079209 ns (at most 0.04705), u_out_merge.line_q[60]$_SDFF_PN0_/CLK at 0.2965, mean 0.3757; 1 of 2119 port registers over
    fail port_skew/func/FF/clk_dsp: 0.069545 ns (at most 0.04705), u_out_merge.line_q[60]$_SDFF_PN0_/CLK at 0.2522, mean 0.3218; 1 of 2119 port registers over

Every other check passed: DRC, LVS, equivalence, RTL comparison, routing
(no router violation), IR, power, electrical (clock-pin slew 44.3 ps at TT),
the bench (latency 62, 32 symbols a cycle, loop update 16), coverage and
mutants (lines 98.4%, branches 97.0%, mutants 93.3%, control 90.0%). Hold
is met by +2.496 ps at FF (release 1.0: +8.107 ps). The run with these
rows in ``signoff/pending`` gives ``open: slack, clocks``.

Port skew. At SS the port registers of the south strip are clocked from
380.0 ps (``u_out_merge.line_q[60]``) and 422.4 ps (``u_out_merge.g_slice[2]``
and ``[6]``, 50 registers) against a mean of 477.6 ps, where the limit
allows 430.6 ps. ``line_q[60]`` is the tree builder's copy's one register
(above). The others sit on the first round's copies of slow leaf drivers:
19 leaf nets reached a sink with an edge over 55 ps once routed (4 in
release 1.0), 17 of them the south strip's, whose 41 to 45 sinks a leaf lie
along the strip; the round gave their far sink groups 1 to 7 copies of the
driver each, whose sinks are then clocked up to 47 ps apart within one
slice's group (``u_out_merge.g_slice[2]``: 422.4 to 469.2 ps). The south
strip is also clocked 40 ps ahead of the rest on purpose (its hold), which
leaves it 7 ps of the 47.05 ps limit. Release 1.0 had port skew 28.0 ps.

Setup. ``south_reset_n_q`` reaches ``u_out_merge.g_slice[3].pilot_q``
through 14 buffers, the last a ``BUFx16f`` (``wire11820``) driving 24 fF of
wire into an ``SDFHx1`` of the L flavour (78 ps of wire delay); the capture
register is clocked by a first-round copy (``eco_clock_clone_59``) at
448.4 ps. The hold round saw this path met within its 10 ps margin on the
second round's extraction; timed on sign-off's own SPEF in a session of the
top (outside make), the path reads -4.1 ps, as at sign-off.

A trial round after the hold round, outside make (delay cells in front of
every leaf driver of a strip register clocked more than the limit less
5 ps before the mean, then setup and hold repair on sign-off's SPEF), was
stopped before its routing: the session's arrivals (``arrival_max_rise``)
put ``line_q[60]`` at 404.9 ps, where sign-off's port-skew check reads
380.0 ps, did not find the 50 early ``g_slice[2]`` and ``[6]`` registers,
and flagged eight leaves behind the input strip's clock gates (373 to
400 ps) that sign-off does not. That session had both corners loaded, as
every ECO round does, and ``make check-clock-tree`` (404.9 ps for
``line_q[60]`` too) reads one register's latest arrival; sign-off's help on
closing warns that with several corners in one session a generated or
divided clock's latency mixes them, and sign-off judges one corner at a
time; whether that explains these gated and copied leaves was not shown. The next attempt
measures the arrivals in a session with the slow corner alone and checks
them against sign-off's figures for these registers before it edits.

Project checks
--------------

On the top's record run and the slice's sign-off (``make`` targets above)::

    PASS  four-state: no unknown output after reset has acted (9,336 clk_dsp edges, 1,085 cfg_clk edges, 133 reads)
    PASS  cr_slice: 8,248 of 48,927 standard cells are SLVT, 16.9% (at most 25%)
    PASS  sarabande_cr: 2,292 of 23,564 standard cells are SLVT, 9.7% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 68,276 of 414,980 standard cells are SLVT, 16.5% (at most 25%)
    PASS  VDD: 1.013% (cr_slice 0.231% (own limit 0.7%, pass) + sarabande_cr 0.782% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.729% (cr_slice 0.319% (own limit 0.7%, pass) + sarabande_cr 0.410% (own limit 1.8%, pass)), at most 2.5%
    FAIL  func SS: skew 149.5 ps (at most 100)          latest 554.3 ps u_in_dist.open_q[6], earliest 404.9 ps u_out_merge.line_q[60]
    PASS  func SS: insertion delay 554.3 ps (at most 595)
    FAIL  func FF: skew 119.9 ps (at most 100)          latest 388.0 ps, earliest 268.1 ps, the same two registers
    PASS  func FF: insertion delay 388.0 ps (at most 595)
    FAIL  func SS: setup WNS -40.29 ps, TNS -111.54 ps  column_reset_n_q[1] to u_slice_5/evt_flags[2]
    PASS  func SS: hold WNS 16.11 ps;  shift SS: setup 712.87 ps, hold 16.11 ps
    PASS  func FF: setup 243.53 ps, hold 0.32 ps;  shift FF: setup 831.06 ps, hold 1.92 ps
    PASS  floorplan, withdrawn macro
    note  workload: window 42281 to 45046 ns (2765 ns), standard cells 248.242 mW, macros 283.137 mW, 99.4% of pins annotated
    note  idle: window 538 to 1044 ns (506 ns), standard cells 13.426 mW, macros 8.250 mW, 99.4% of pins annotated
    PASS  sarabande_cr: idle standard-cell power 13.426 mW is 5.4% of the workload's 248.242 mW (at most 15%)
    PASS  scan shift: 4 slice chains (longest 1,169) and 34 top chains (longest 1,333) shift their traced length
    PASS  boundary-paths: measured (below)

(``check-ir-sum`` first stopped because its inputs were named in the
makefile, not by ``CHECK_TOP_SIGNOFF``; it ran once the top's report was
linked in place, and it now reads ``CHECK_TOP_SIGNOFF`` like the other
checks, with the same figures and a ``FAIL`` on a missing report.) IR drop is judged at full load at both levels for the
first time and stays within every share; the top's own share on VDD rose
from 0.513% to 0.782% as the slices' full-load current now flows through
its grid. The power, IR and flat timing figures rest on the SRAM macros'
typical-only models and are estimates.

Flat setup. The column reset copies reach the slices' reset pins with
+12.6 ps (``u_slice_5``), +22.5 ps and +29.3 ps at sign-off with the slice
views and miss flat by -40.29, -29.36 and -18.29 ps at the first register
behind each pin (``evt_flags[2]``); release 1.0 met the same paths flat by
+44.51, +69.03 and +39.23 ps. The hold round's setup repair raised
``u_slice_5/rst_n`` from +2.5 to +12.6 ps on the view and could not see the
rest of the path.

Boundary paths (``make boundary-paths``, 1,039 s; flat minus view, ps)::

    class  check  endpoints worst view worst flat      min   median     95th      max optimistic
    in     setup       1440      12.60     -40.29   -66.66   -33.65   -20.52   -15.65       1440
    out    setup       1388      82.79      60.97   -22.00    -3.75    -3.43    -3.28       1388
    in     hold        1440      55.02      47.23    -9.70     0.13     9.91    19.09        715
    out    hold        1388       7.87       1.92   -11.89    -5.95    -3.96     6.98       1360

The view session agrees with sign-off to within 0.39 ps on the same paths.
Into a slice the views are optimistic for setup at every input, by 15.7 to
66.7 ps (``u_slice_6/in_data[74]``); these figures replace the 119.4 ps of
run sarabande_cr-4 in doc/integration.rst.

Power at full load
------------------

Whole block at TT over the ``workload`` window (``make check-idle-power``,
the final netlists with the window's activity, glitches left out; an
estimate, as the macros have a typical view only):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (sarabande_cr-9)
     - sarabande_cr-11
   * - standard cells at full load
     - 300.590 mW
     - 248.242 mW (17.4% less; the target is 240.0 mW)
   * - macros at full load
     - 283.137 mW
     - 283.137 mW
   * - total at full load
     - 583.727 mW
     - 531.379 mW
   * - standard cells idle
     - 17.714 mW (5.9%)
     - 13.426 mW (5.4%)
   * - a slice at full load, sign-off
     - 69.83 mW (standard cells 34.4)
     - 63.894 mW (standard cells 28.38)
   * - the top's own cells at full load, sign-off
     - 26.05 mW
     - 20.64 mW (internal 12.76, switching 7.83, leakage 0.05)
   * - the top's sign-off power (slices included)
     - 286.193 mW (slices at their whole-run average)
     - 531.793 mW (slices at full load)

The two measures of the whole block agree: eight slices at 28.38 mW and the
top's 20.64 mW give 247.7 mW of standard cells against the check's
248.242 mW. The target of 240.0 mW is missed by 8.2 mW after the three
attempts of this release (doc/power.rst, *Changes for release 1.1*), and
the row stands in ``signoff/pending``.

By unit and kind (``make power-breakdown``, 340 s, its first run to the
end; mW, the slice rows for all eight slices)::

    
    level         unit                                    registers  logic  clock tree   total  per slice  share %
    ------------  --------------------------------------  ---------  -----  ----------  ------  ---------  -------
    cr_slice      context store logic                         4.062  5.338       0.000   9.400      1.175    3.787
    cr_slice      phase ramp and sin/cos                      3.367  13.23       0.000   16.60      2.075    6.687
    cr_slice      rotators                                    20.02  65.85       0.000   85.87      10.73    34.59
    cr_slice      slicer, phase detector and loop filter      18.39  32.22       0.000   50.61      6.326    20.39
    cr_slice      pilot check                                 1.006  0.533       0.000   1.539      0.192    0.620
    cr_slice      symbol queue logic                          11.61  7.730       0.000   19.34      2.418    7.791
    cr_slice      slice control                               1.178  0.135       0.000   1.313      0.164    0.529
    cr_slice      stage registers                             13.97  4.053       0.000   18.02      2.253    7.259
    cr_slice      clock tree                                  0.000  0.000       24.79   24.79      3.099    9.988
    cr_slice      not placed by the rule                          -  0.000           -   0.000          -    0.000
    cr_slice      level total                                     -      -           -  227.49      28.44    91.64
    sarabande_cr  input distribution                          2.443  2.800       0.000   5.243          -    2.112
    sarabande_cr  output merge                                2.446  4.093       0.000   6.539          -    2.634
    sarabande_cr  statistics                                  1.724  0.174       0.000   1.898          -    0.765
    sarabande_cr  command bus                                 0.423  0.018       0.000   0.441          -    0.178
    sarabande_cr  register port                               0.125  0.005       0.000   0.130          -    0.052
    sarabande_cr  reset distribution                          0.020  0.000       0.000   0.020          -    0.008
    sarabande_cr  clock tree                                  0.000  0.000       6.367   6.367          -    2.565
    sarabande_cr  not placed by the rule                          -  0.124           -   0.124          -    0.050
    sarabande_cr  level total                                     -      -           -   20.76          -    8.363
                  standard cells                                  -      -           -  248.24          -   100.00

    Standard-cell power by kind (mW)
    
      kind                            eight slices    top   total  share %
      ------------------------------  ------------  -----  ------  -------
      clock buffers and inverters            9.190  3.757   12.95    5.215
      clock gates                            0.024  0.017   0.040    0.016
      clock net switching, wire              4.505  1.045   5.550    2.236
      clock net switching, sink pins         11.01  1.530   12.54    5.053
      register clock pins                    38.98  4.911   43.89    17.68
      register data and internal             34.53  2.259   36.78    14.82
      combinational logic                   101.45  2.004  103.46    41.68
      hold buffers                           5.321  0.660   5.981    2.410
      repair buffers                         21.66  4.524   26.19    10.55
      leakage                                0.820  0.054   0.875    0.352
      standard cells                        227.49  20.76  248.24   100.00

doc/power.rst (*Release 1.1 build*) reads these tables against release
1.0's split by kind.

Layout picture of this run: ``runs/sarabande_cr-11.png`` (``make
top-picture``, the hold round's final database).

What is left
------------

* Port skew and flat skew at the top. The tree builder's copy that drives
  ``line_q[60]`` two stages short of its tap's tree needs to be folded back
  into the tap's tree (or given the missing stages), and the south strip's
  leaves must reach their sinks without the first round's copies: the top's
  leaf sizing of this release (``BUFx4f`` leaves under a 60 ps guard at
  placement) let 19 leaf nets break 55 ps once routed, against 4 in release
  1.0, and the south strip's leaves string 41 to 45 sinks along the strip.
  Both are clock-tree changes, so the top is rebuilt from its tree.
* Setup on ``south_reset_n_q`` to ``u_out_merge.g_slice[3].pilot_q`` (-4.053 ps),
  which the hold round saw met on the second round's extraction.
* Flat setup on the column resets into ``u_slice_5`` to ``_7``
  (-40.29 ps), 53 ps below what the views show; release 1.0 met them flat.
* The slice's sign-off runs before the top's ECO stage in ``make
  signoff``; beside it, the clean build would be 706 s shorter. The side by
  side build gained nothing on the serial one (12,635 s against 12,381 s to
  the end of the hold round), because the slice's chain at 8 threads is the
  longer branch.
* Then ``make signoff`` once more, ``signoff run --release`` at the top,
  ``make views`` and ``make release RELEASE=1.1``.
