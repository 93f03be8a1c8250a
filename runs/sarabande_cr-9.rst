sarabande_cr-9: both levels rebuilt from a clean checkout, release 1.0
======================================================================

This is the closing run and release 1.0. Both levels were rebuilt from the
committed files of fd52eea into an empty build folder (``build`` linked to a
new, empty folder; the tree clean, nothing else under it), on one machine
with 15 cores, the thread count of every step pinned. Commands and times
(UTC, 2026-12-23)::

    make slice-views NUM_CORES=8                       # 05:18 to 06:31, slice synthesis to views
    make top-grt TOP_CORES=6 TOP_SLICE_VIEWS=build/seed_views
                                                       # 05:19 to 05:38, top synthesis to global routing
    make top-route TOP_CORES=7 TOP_SLICE_VIEWS=build/seed_views
                                                       # 05:38 to 06:46, top detailed routing
    cmp build/seed_views/X build/cr_slice/views/X      # 06:46, each of the four views: equal
    make top-route STAGE_ADOPT=1                       # 06:46, stamps with the rebuilt views' paths
    make signoff SIGNOFF_CORES=14                      # 06:46 to 09:25
    make views                                         # 09:25 to 09:26
    signoff run signoff/cr_slice.toml --release -j 4 --out build/signoff/release/cr_slice
                                                       # 09:28 to 09:49
    signoff run signoff/sarabande_cr.toml --release -j 10 --out build/signoff/release/sarabande_cr
                                                       # 09:28 to 09:58, beside the slice's
    make release RELEASE=1.0                           # 09:59, at 22fb6dc

The top's stages up to detailed routing ran beside the slice's flow, so
that the rebuild took about an hour less. The top reads the slice's abstract
and timing views from its floorplan on, and these did not exist yet, so
those stages read the committed hand-off views (``views/cr_slice``) with
their one header line taken off (``build/seed_views``). When the slice's
flow had ended, ``cmp`` found each of its four rebuilt views (LEF and the
three Liberty corners) equal byte for byte to those copies, and ``make
top-route STAGE_ADOPT=1`` recorded the top's stage stamps with the rebuilt
views' paths; ``make -n top-route`` then found all six stages current. The
top's ECO rounds, hold round, GDS and every later step ran inside ``make
signoff`` from the rebuilt views. This is the one way in which the run
differs from a single ``make signoff`` on the empty folder, which runs
the two levels' flows one after the other.

Repeatability
-------------

Every database came out as in the earlier runs on the old build folder
from the same inputs (the slice and the top's base variant of
``sarabande_cr-6``, the ECO rounds of ``sarabande_cr-7`` and the hold
round of ``sarabande_cr-8``): ``md5sum`` finds the slice's synthesized
netlist and its floorplan, placed, clock-tree, routed and final databases
of both variants, and the top's synthesized netlist, its floorplan, placed,
clock-tree, globally routed, routed and final base databases, both ECO
rounds' databases and the hold round's ``6_final.odb`` and ``6_final.v``
equal to the old ones. The slice's ``5_1_grt.odb`` differs by 16 bytes, with an
equal route guide, an equal global-routing log except for run times, and an
equal routed database after it. The two SPEF files compared (the slice's
base extraction and the first ECO round's) differ only in their ``*DATE``
line; the top's GDS differs (it carries time stamps) and was not compared
further. The figures below
are therefore those of ``sarabande_cr-8``, now from one rebuild with every
step of ``make signoff``.

make signoff
------------

::

    PASS  slice-views (7 s)
    PASS  slice-handoff (7 s)
    PASS  signoff-slice (568 s)
    PASS  top-hold (6409 s)
    PASS  signoff-top (1286 s)
    PASS  check-four-state (3 s)
    PASS  check-slvt (7 s)
    PASS  check-ir-sum (1 s)
    PASS  check-scan-shift (966 s)
    PASS  check-clock-tree (276 s)
    PASS  check-flat-timing (540 s)
    PASS  check-idle-power (1210 s)
    PASS  check-floorplan (8 s)
    PASS  check-withdrawn (4 s)
    failed: none

The slice's sign-off took 568 s, ``top-hold`` (the top's base variant's
report and GDS, both ECO rounds and the hold round) 6,409 s, the top's
sign-off 1,286 s and the project checks, side by side, 20.5 minutes (the
idle-power check, the longest, 1,210 s).

Slice::

    figures: bench_symbols_per_cycle=32 bench_latency_cycles=62 bench_loop_update_cycles=16
      bench_steady_from_ns=42281 bench_steady_to_ns=45046 bench_cycles=69433 synth_cells=46239
      die_area_um2=15695 core_area_um2=15159 cell_area_um2=6286.3 wire_length_um=1.9336e+05
      power_mw=32.546 period_ns=0.941 setup_slack_ns=0.008084 hold_slack_ns=0.00591
      timed_endpoints=20466 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Top::

    figures: bench_symbols_per_cycle=32 bench_latency_cycles=62 bench_loop_update_cycles=16
      bench_steady_from_ns=42281 bench_steady_to_ns=45046 bench_cycles=69433 synth_cells=15719
      die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3646.4 wire_length_um=5.2408e+05
      power_mw=286.19 period_ns=0.941 setup_slack_ns=0.013722 hold_slack_ns=0.008107
      timed_endpoints=20974 exceptions=12 excepted_endpoints=434 max_delays_ns=18.941
    SIGNOFF PASS sarabande_cr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the top's report::

    setup/func/SS: 0.033831 ns (at least 0), u_stats.word_select_q[0]$_SDFF_PP0_/QN to u_stats.rsp_read_data[30]$_SDFF_PN0_/D
    output_setup/func/SS: 0.013722 ns (at least 0), u_slice_3/scan_out[0] to scan_out[12]
    hold/func/FF: 0.008107 ns (at least 0), u_out_merge.g_slice[4].data_q[82]$_DFF_P_/QN to u_out_merge.g_slice[4].data_q[84]$_DFF_P_/SI
    slew/func/SS: 0 pins over; worst u_out_merge.g_slice[3].data_q[123]$_DFF_P_/D 0.3106 ns (at most 0.32)
    port_skew/func/SS/clk_dsp: 0.028023 ns (at most 0.04705), u_cmd_bus.write_data_q[1][19]$_DFF_P_/CLK at 0.5163, mean 0.4883; 0 of 2122 port registers over
    port_skew/func/SS/cfg_clk: 0.0048464 ns (at most 0.4), u_regs.reg_rdata[10]$_SDFF_PN0_/CLK at 0.1099, mean 0.105; 0 of 82 port registers over
    slew/func/TT: 48.931 ps (at most 60), u_stats.count_q[1][240]$_SDFFCE_PN0P_/CLK; 0 of 3958 pins over
    port_skew/func/TT/clk_dsp: 0.023724 ns (at most 0.04705), u_out_merge.g_slice[4].data_q[97]$_DFF_P_/CLK at 0.3633, mean 0.387; 0 of 2122 port registers over
    port_skew/func/TT/cfg_clk: 0.0045287 ns (at most 0.4), u_regs.reg_rdata[10]$_SDFF_PN0_/CLK at 0.08776, mean 0.08323; 0 of 82 port registers over
    port_skew/func/FF/clk_dsp: 0.028202 ns (at most 0.04705), u_in_dist.g_slice[7].data_q[33]$_DFF_P_/CLK at 0.3624, mean 0.3342; 0 of 2122 port registers over
    port_skew/func/FF/cfg_clk: 0.0044868 ns (at most 0.4), u_regs.reg_rdata[10]$_SDFF_PN0_/CLK at 0.07658, mean 0.07209; 0 of 82 port registers over
    slew/shift/TT: 48.931 ps (at most 60), u_stats.count_q[1][240]$_SDFFCE_PN0P_/CLK; 0 of 3958 pins over

The hold round, as in ``sarabande_cr-8``::

    eco_hold: before
    worst slack max 1.5
    worst slack min -12.2
    eco_hold: 0 slew or capacitance violations
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco_hold: repaired
    eco_hold: 4 new, resized or moved cells, 0 wires removed

Project checks::

    PASS  func SS: skew 90.7 ps (at most 100)
    PASS  func SS: insertion delay 579.3 ps (at most 595)
    PASS  func FF: skew 79.9 ps (at most 100)
    PASS  func FF: insertion delay 397.1 ps (at most 595)
    PASS  func SS: setup WNS 8.17 ps, TNS 0.00 ps
    PASS  func SS: hold WNS 20.52 ps, TNS 0.00 ps
    PASS  func FF: setup WNS 262.89 ps, TNS 0.00 ps
    PASS  func FF: hold WNS 4.42 ps, TNS 0.00 ps
    PASS  shift FF: hold WNS 4.42 ps, TNS 0.00 ps
    PASS  VDD: 0.659% (cr_slice 0.145% (own limit 0.7%, pass) + sarabande_cr 0.513% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.734% (cr_slice 0.201% (own limit 0.7%, pass) + sarabande_cr 0.534% (own limit 1.8%, pass)), at most 2.5%
    PASS  cr_slice: 7,339 of 48,377 standard cells are SLVT, 15.2% (at most 25%)
    PASS  sarabande_cr: 2,176 of 24,614 standard cells are SLVT, 8.8% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 60,888 of 411,630 standard cells are SLVT, 14.8% (at most 25%)
    note  workload: window 42281 to 45046 ns (2765 ns), standard cells 300.590 mW, macros 283.137 mW, 99.4% of pins annotated
    note  idle: window 538 to 1044 ns (506 ns), standard cells 17.714 mW, macros 8.250 mW, 99.4% of pins annotated
    PASS  sarabande_cr: idle standard-cell power 17.714 mW is 5.9% of the workload's 300.590 mW (at most 15%)
    note  cr_slice: 4 chains traced, 4,674 scan flops in the level, longest chain 1,169
    note  sarabande_cr: 34 chains traced, 3,954 scan flops in the level, longest chain 1,334
    ok    slice utilization 54.1% (cells, taps and macros over the core; 50 to 58%)
    check_floorplan: 0 failed
    judged 9336 clk_dsp edges, 1085 cfg_clk edges and 133 register reads
    PASS four-state: no unknown output after reset has acted
    PASS build/cr_slice/results/asap7/cr_slice/base/1_2_yosys.v: no fakeram7_64x256
    PASS build/cr_slice/results/asap7/cr_slice/base/3_place.odb: no fakeram7_64x256
    PASS build/cr_slice/results/asap7/cr_slice/eco/6_final.odb: no fakeram7_64x256
    PASS build/cr_slice/views/cr_slice.v: no fakeram7_64x256
    PASS build/sarabande_cr/results/asap7/sarabande_cr/base/1_2_yosys.v: no fakeram7_64x256
    PASS build/sarabande_cr/results/asap7/sarabande_cr/base/3_place.odb: no fakeram7_64x256
    PASS build/sarabande_cr/results/asap7/sarabande_cr/eco_hold/6_final.odb: no fakeram7_64x256

The power, IR and flat timing figures rest on the SRAM macros'
typical-only models and are estimates.

Reset copies of the top, flat (``make check-flat-timing``, worst slack of
each copy's fan-out)::

    note  func SS: reset copy bus_reset_n_q$_DFF_P_: worst slack 223.20 ps at u_regs_dsp.response_data[17]$_DFFE_PP_/D
    note  func SS: reset copy column_reset_n_q[0]$_DFF_P_: worst slack 150.25 ps at u_slice_4/evt_flags[2]$_SDFF_PN0_/D
    note  func SS: reset copy column_reset_n_q[1]$_DFF_P_: worst slack 44.51 ps at u_slice_5/evt_flags[2]$_SDFF_PN0_/D
    note  func SS: reset copy column_reset_n_q[2]$_DFF_P_: worst slack 69.03 ps at u_slice_6/evt_flags[2]$_SDFF_PN0_/D
    note  func SS: reset copy column_reset_n_q[3]$_DFF_P_: worst slack 39.23 ps at u_slice_7/evt_flags[2]$_SDFF_PN0_/D
    note  func SS: reset copy north_reset_n_q$_DFF_P_: worst slack 222.71 ps at u_in_dist.open_q[7]$_SDFF_PN0_/D
    note  func SS: reset copy south_reset_n_q$_DFF_P_: worst slack 99.41 ps at u_out_merge.g_slice[2].data_q[102]$_DFF_P_/D
    note  func SS: reset copy stats_reset_n_q$_DFF_P_: worst slack 52.52 ps at u_stats.count_event_q[1][9]$_SDFF_PN0_/D
    note  func SS: reset copy u_cmd_bus.g_reset[1].reset_n_q$_DFF_P_: worst slack 360.28 ps at u_cmd_bus.hit_q[1][1]$_DFF_P_/D
    note  func SS: reset copy u_cmd_bus.g_reset[2].reset_n_q$_DFF_P_: worst slack 467.11 ps at u_cmd_bus.return_valid_q[2]$_DFF_P_/D
    note  func SS: reset copy u_cmd_bus.g_reset[3].reset_n_q$_DFF_P_: worst slack 506.03 ps at u_cmd_bus.hit_q[3][0]$_DFF_P_/D

Release bars
------------

``signoff run --release`` on the same databases, each level in a run and
a folder of its own, after ``make signoff``::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults        (1,218 s, 4 threads)
    SIGNOFF PASS sarabande_cr: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (1,751 s, 10 threads)

Both reports say ``"release": true`` and list nothing as not run; each
judged the same items as its level's run in ``make signoff``, and its
``record`` check found every main figure within its bar of
``runs/signoff.csv`` (20 of 20 items at the slice, 21 of 21 at the top), so
the record was not written again. A first start with ``--record`` added
stopped at once, as it should::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release
-------

``make release RELEASE=1.0`` at commit 22fb6dc (the tree clean; that
commit changes only the slice picture's target from fd52eea, whose files
built every result). The release is named by that commit; the repository
holds no tag for it::

    release 1.0: signed off, 34 files in build/release/sarabande_cr-1.0

The head of its ``manifest.txt``::

    Sarabande-CR release 1.0 at commit 22fb6dcc66d847209cdf114808f53af21ad6aa41: signed off

    cr_slice: SIGNOFF PASS; setup_slack_ns 0.008084, hold_slack_ns 0.00591, power_mw 32.5458962556054,
      cell_area_um2 6286.28364, placed_cells 48377, die_area_um2 15695.0784, ir_drop_pct 0.20057142857142857,
      clock_skew_ns 0.03128599999999998, port_skew_ns 0.021002950149764638, clock_latency_ns 0.2080997402652974
    sarabande_cr: SIGNOFF PASS; setup_slack_ns 0.013722, hold_slack_ns 0.008107, power_mw 286.1928245949099,
      cell_area_um2 3646.37052, placed_cells 24614, die_area_um2 168159.78594, ir_drop_pct 0.5335714285714286,
      clock_skew_ns 0.081293, port_skew_ns 0.028201979818887446, clock_latency_ns 0.4882929371280724

(the two level lines wrapped here), then a ``PASS`` for each of the 14
steps of ``make signoff`` and the 34 files with their sizes and SHA-256:
for each level the GDS (the top's with the slice GDS merged), LEF, the
netlist with and without supply pins, Liberty at the slow, typical and fast
corners, SPEF at SS, TT and FF (one set of extraction rules, so the three
files are equal), the SDC of each mode at each corner and the sign-off
report. ``manifest.json`` has ``"signed_off": true``, ``"why_not": []`` and
``"pending": []``. The top's GDS is 121,908,558 bytes (SHA-256
``aaf5b4ed...``), the slice's 66,063,298 (``0d14ecc1...``). The release
folder is under the build folder and is not committed.

Layout pictures of this run: ``runs/sarabande_cr-9.png`` (``make
top-picture``, the hold round's final database) and
``runs/sarabande_cr-9_cr_slice.png`` (``make slice-image``, the slice's ECO
database).

Closure by class
----------------

From the first routed top with every slice (``sarabande_cr-2``) to this
run, by the classes of the closure. Each fix is described in the run record
named in its row.

.. list-table::
   :header-rows: 1

   * - class
     - ``sarabande_cr-2``
     - ``sarabande_cr-9`` (release 1.0)
     - cause and fix (first run)
   * - global routing at the top
     - CUGR; FastRoute found no M7 over a slice; no repair after global
       routing (RSZ-0074)
     - FastRoute for placement, repair after global routing and the ECO;
       no overflow
     - FastRoute blocks the layer above a macro's highest obstruction; the
       top routes against a copy of the abstract whose M6 obstruction is a
       routing blockage of the top (``sarabande_cr-3``, doc/floorplan.rst)
   * - clock routing layers
     - CUGR put 55.1% of the clock wire on M2 to M4 (trunk and branches
       among it)
     - 15,193 um on 835 routed clock nets: M2 29.5%, M3 22.2%, M4 6.0%,
       M5 19.4%, M6 22.8% (``scripts/clock_wire_layers.py``, final database)
     - trunk, branches and taps on M5 and M6 where the tree assumed; the
       leaf nets stay on the signal layers (``sarabande_cr-3``,
       doc/floorplan.rst, *Top clock routing layers*)
   * - clock tree, flat
     - skew 261.6 ps, insertion 576.1 ps at SS
     - skew 90.7 ps at SS and 79.9 ps at FF; insertion 579.3 ps at SS and
       397.1 ps at FF (at most 100 and 595)
     - the tree builder's copy of a tap missed its delay line; every
       driver under a tap is found by query (``clock_balance.tcl``,
       ``sarabande_cr-3``), then balanced on the routed SPEF
       (``sarabande_cr-7``)
   * - port skew
     - 57.3 ps at SS on 2 port registers (at most 47.05)
     - 28.02 ps at SS, 23.72 ps at TT, 28.20 ps at FF
     - a slow clock leaf gets a copy of its driver beside each far group of
       sinks instead of a buffer stage (``sarabande_cr-3``); the routed
       balance on the routed SPEF (``sarabande_cr-7``)
   * - setup
     - -36.6 ps on 3 endpoints (``u_cmd_bus.return_valid_q[3]``)
     - +13.72 ps at SS (output ``scan_out[12]``), register paths +33.8 ps;
       flat +8.17 ps; every reset copy's fan-out met flat
     - a command-bus reset copy for each bus stage, pipelined with it (RTL
       893a473, ``sarabande_cr-3``); column resets kept as their own
       registers (04587bf); the hold round repairs setup first
       (``sarabande_cr-8``)
   * - slew at SS (at most 320 ps)
     - 123 pins over, worst 653 ps (``wire9310/A``)
     - none over, worst 310.6 ps
     - nets across a slice were buffered on the straight line; channel
       buffers in the second ECO round (``sarabande_cr-3``), the views' slew
       limit on the slice input pins (``sarabande_cr-6``), the far-edge
       channel rule (``sarabande_cr-7``); classes in ``scripts/slew_classes.py``
   * - hold
     - flat shift mode -2.41 ps at FF; the top +1.0 ps at FF
     - the top +8.107 ps at FF; flat +4.42 ps at FF in both modes
     - the flat view's budget reference for the scan inputs comes earlier;
       the flow repairs their hold with 15 ps more than sign-off asks
       (``sarabande_cr-3``); the hold round on the routed extraction
       (``sarabande_cr-7``)
   * - checks read stale inputs
     - netlist and SPEF taken from any earlier run
     - each check reads the current build's final files and fails on a
       missing or older one (``scripts/check_current.py``)
     - ``sarabande_cr-3``, doc/checks.rst
   * - slice
     - SIGNOFF PASS (``cr_slice-6``)
     - SIGNOFF PASS, 30 passed, rebuilt in this run
     - unchanged views
   * - landing checks (``make check``)
     - 31 min on a clean clone
     - 14 min 42 s (.ci/run on a clean clone of e0c7df3, 8 cores, 14 passed)
     - the groups side by side on half the cores each

What is left
------------

* The second ECO round reads its SPEF again after its edits, which
  misjudges hold and setup on edited nets; the hold round repairs both on
  the routed extraction, and sign-off judges the result. Fixing the second
  round itself changes an input of the ECO stage and reruns both rounds.
* The channel rule of the second round chains 15 buffers in the channels;
  they are met at sign-off. A stricter rule was drafted and not committed.
* ``eco_hold.tcl`` repeats the way ``eco_finish.tcl`` loads the database,
  the SDC and the SPEF and starts the incremental route, and
  ``eco_common.tcl`` repeats part of the slice's ``eco.tcl`` (``duplicates``
  lists both pairs). Moving them changes ECO inputs, so it waits for the
  next change there.
* The per-path gaps between the slice views and flat timing on the
  boundary paths were measured in ``sarabande_cr-4`` only; this run
  measured the worst figures of both (doc/integration.rst).
