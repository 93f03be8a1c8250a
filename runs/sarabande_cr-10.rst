sarabande_cr-10: the power changes of release 1.1, built from a clean checkout; the top's first ECO round stops
==================================================================================================================

This run builds the changes for release 1.1 (the slice's table and steal
clock gates, the resized clock trees, the committed-view flow and the second
ECO round's SPEF fix) from a clean clone of e108c8f into an empty build
folder, with one ``make signoff SIGNOFF_CORES=14`` (the two levels side by
side, doc/checks.rst, *Full sign-off run*). The slice is built, its sign-off
passes every check but the record of its power, and its power and IR drop
are now judged at full load. The top's flow runs to detailed routing and
its first ECO round then stops in timing repair (``GRT-0703``), so the top
has no final database, no sign-off and no project checks in this run, and
release 1.1 is not made. Machine: 15 cores, 48 GB. Times are UTC on
2026-12-23.

Commands
--------

::

    make slice-handoff NUM_CORES=8        # 18:08 to 19:46, in the working checkout (see below)
    make slice-handoff-commit             # 19:47, views committed at 98f913d
    git clone; ln -s EMPTY_FOLDER build   # e108c8f
    make signoff SIGNOFF_CORES=14         # first attempt, 20:07 to 21:10, stopped
    make signoff SIGNOFF_CORES=14         # second attempt, same folder, 21:10 to 22:22

The slice was first built in the working checkout, so that its views could
be committed before the top reads them. That build stopped once in its ECO
with ``DRT-1231`` (a pin without an access point) on the scan enable pin of
``g_lane[1].u_rotator.stage5_symbols[19]``, on a net that the ECO had not
touched, 40 um from the nearest new buffer. A site of padding around the new
buffers did not change it; the ECO now removes the wires of the nets that the
router names and routes again (commit 6690d08), and the second pass routed
with no violation.

In the first attempt the top's detailed routing (23.5 GB at its peak) was
killed by the kernel for lack of memory at 21:04, 26 minutes in, because a
landing-check run (``.ci/run`` at 4 cores) ran beside the build. That
attempt was stopped; the second ``make signoff`` on the same folder took up
every stage whose stamp was current (the slice up to its ECO, the top up to
global routing) and ran the rest. The clean-build time of a single ``make
signoff`` is therefore not measured in this run.

Repeatability
-------------

``md5sum`` finds the slice's synthesized netlist and its placed, clock-tree,
routed and final databases equal to those of the working-checkout build, and
sign-off's ``rebuilt`` check found the four rebuilt views (LEF and three
Liberty corners) equal to the committed ones.

make signoff
------------

Second attempt::

    PASS  slice-views (2077 s)
    PASS  slice-handoff (9 s)
    FAIL  signoff-slice (1103 s)
          SIGNOFF FAIL cr_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults
    PASS  top-route (3357 s)
    FAIL  top-hold (447 s)
    FAIL  signoff-top (514 s)
    PASS  check-four-state (4 s)
    FAIL  check-slvt, check-ir-sum, check-scan-shift, check-clock-tree, check-flat-timing,
          check-idle-power, check-floorplan, check-withdrawn: the top's final database is missing

``slice-views`` redid the slice's ECO (stopped in the first attempt) and
views. ``top-route`` ran the top's detailed routing (the first attempt had
done synthesis to global routing in 49 minutes beside the slice's flow).
The clone lies outside the project's usual place, so sign-off found no lock
to compare (``lock`` not applicable); the lock check passes in the working
checkout.

Slice
-----

::

    figures: bench_symbols_per_cycle=32 bench_latency_cycles=62 bench_loop_update_cycles=16
      bench_steady_from_ns=42281 bench_steady_to_ns=45046 bench_cycles=69433 synth_cells=46510
      die_area_um2=15695 core_area_um2=15159 cell_area_um2=6241.8 wire_length_um=1.9567e+05
      power_mw=63.894 period_ns=0.941 setup_slack_ns=0.013133 hold_slack_ns=0.005343
      timed_endpoints=20470 exceptions=2 excepted_endpoints=0
    fail power_mw: 63.894, recorded as 32.546 (within 0.651)

Every other recorded figure is within its 2%. The recorded 32.546 mW was
the slice's power averaged over the whole ``workload`` run in release 1.0;
this run's 63.894 mW is taken over the full-load window, and the slice's
figures were recorded again from this run's databases (``signoff run
signoff/cr_slice.toml --record -j 4``, 22:10 to 22:32, after the top's
ECO): ``SIGNOFF PASS cr_slice: 28 passed``, with the same figures, and
runs/signoff.csv written by it.

.. list-table:: Slice sign-off, release 1.0 and this run
   :header-rows: 1

   * - figure
     - release 1.0 (sarabande_cr-9)
     - sarabande_cr-10
   * - setup at SS
     - +8.084 ps
     - +13.133 ps (``u_ctrl.command_address_q[5]`` to ``u_ctx_store.steal_word_q[15]``)
   * - hold at FF
     - +5.91 ps
     - +5.343 ps (``cmd_wdata[19]`` to ``u_ctrl.ctx_write_data[19]``)
   * - port skew at SS
     - not listed here
     - 25.5 ps (at most 47.05)
   * - clock-pin slew at TT
     - not listed here
     - 47.4 ps (at most 60)
   * - power, sign-off (TT)
     - 32.546 mW over the whole run
     - 63.894 mW over the full-load window
   * - static IR drop, VDD
     - 0.145% at the whole-run power
     - 0.231% at full load (``u_ctx_store.u_bank_3``), at most 0.7%
   * - static IR drop, VSS
     - 0.201% at the whole-run power
     - 0.319% at full load (``u_ctx_store.u_bank_0``), at most 0.7%
   * - cells after synthesis
     - 46,239
     - 46,510

Release 1.0's slice gave 69.83 mW and the same IR drop (0.231% and 0.319%)
over the full-load window, in a sign-off run of its power and IR checks
alone with the window added, outside make (the IR drop is set by the context
store's macros, whose power did not change). The worst spot stays the
context-store cluster, within the slice's share.

The slice's clock tree: the sizing step made 287 leaves ``BUFx4f`` and 38
branches ``BUFx12f``; insertion 249.1 ps at SS and 137.0 ps at FF, skew
29.7 and 29.1 ps (release 1.0: 252.1 ps insertion, 28.3 ps skew at SS).

Slice power at full load by kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's per-instance power (``power/instances.tsv`` of the slice's
sign-off, the workload window at TT), with each cell put in a kind by its
name and master by a short script outside make; release 1.0's split is that
of doc/power.rst (*Release 1.0*), on the same kinds. The kinds are an
estimate of the split, the totals are sign-off's.

.. list-table:: A slice at full load (mW)
   :header-rows: 1

   * - kind
     - release 1.0
     - sarabande_cr-10
   * - registers
     - 10.17
     - 9.21
   * - clock buffers and gates
     - 8.09
     - 3.10
   * - combinational logic
     - 12.48
     - 12.70
   * - repair buffers
     - 2.97
     - 2.72
   * - hold buffers
     - 0.71
     - 0.66
   * - standard cells
     - 34.4
     - 28.38
   * - macros
     - 35.51
     - 35.51

The clock-tree sizing takes 5.0 mW a slice and the two clock gates about
1.0 mW (the registers' clock pins). The combinational logic did not move.
With the top's own cells unchanged from release 1.0 (26.05 mW), the
instance would draw about 8 x 28.38 + 26.05 = 253 mW of standard-cell power
at full load, and about 248 mW with the top's tree sized as in its trial
(doc/power.rst). That is an estimate: ``make check-idle-power`` did not run
in this run, and 240.0 mW is likely missed by 8 to 13 mW.

Top
---

The top's flow ran from synthesis to detailed routing against the committed
slice views. Its tree sizing made 277 leaves ``BUFx4f`` and 85 branches
``BUFx8`` with 62 upsizing steps; the worst clock-pin slew was 98.2 ps at SS
before and after. The first ECO round balanced the taps on the routed
wires (slice insertion 196.8 ps, target 532.3 ps at ``clktap_lower_2``),
repaired 322 slew violations with 440 buffers, and then stopped in
``repair_timing -setup`` (13 endpoints, -12.1 ps at
``u_out_merge.g_slice[2].data_q[123]``) with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The message does not name the net. Reading the base variant's SPEF at the
start of the round gave more than 1,000 warnings that flops of the south
strip (``u_out_merge.g_slice[0].data_q[43]`` and others) are not connected
to ``clknet_leaf_0_clktap_south_0_out`` as the SPEF has them, and the tree
step's balance had reported ``clktap_south_0 has 2 drivers: clktap_south_0
clone_1_clktap_west_0``. Neither was traced in this run; both point at the
south tap's leaf net, which the tree builder's own clone of the west tap
drives as well. The warnings come from the round's own clock edit: 19
leaf nets reached a sink with an edge over 55 ps on the routed wires (4 in
release 1.0), mostly the south strip's, whose sinks are spread along the
strip and which the sizing had made ``BUFx4f`` to ``BUFx8`` leaves, and the
round gave their far sink groups copies of the driver (up to 7 a net), so
the old sections name sinks that have moved.

Copies of the round, each run on the same databases outside make
(``FLOW_VARIANT`` of their own), narrowed the stop down. Each stopped at
the same line with the same message:

* with ``repair_timing -setup -skip_gate_cloning``;
* with no clock-sink copies (the 55 ps threshold raised out of reach);
* with no clock-sink copies and no ``repair_design`` before the timing
  repair;
* with no clock-sink copies and every net on a slice pin (3,000) set
  ``dont_touch``.

So neither the copies, the slew repair's 440 buffers, gate cloning nor the
nets at the slices cause it. What the runs leave is the routed top itself:
its detailed routing ended with 2 violations, where release 1.0's ended
with none, both on ``net11305``, the 78 um net from the repair buffer
``wire11305`` to ``wire11306`` (``BUFx16f``), on M6 at (169.8, 170.8) um: a
short to ``VSS`` and a short to an obstruction. ORFS goes on past router
violations, so the first ECO round started on a database with a broken net,
which global routing's incremental update could fail to rebuild. A fifth
copy, which removed that net's wire right after ``global_route
-start_incremental``, stopped in the same way, so that is not shown either:
the cause of ``GRT-0703`` is still open.

What is left
------------

* The top: its detailed routing left 2 violations on ``net11305`` (above),
  and its first ECO round stops with ``GRT-0703``. Find the net that the
  message is about (for instance by timing repair on a few endpoints at a
  time); stop the flow on router violations; and keep the
  south strip's leaves strong enough that the routed edges stay under the
  round's 55 ps (the sizing's 60 ps guard at placement let 19 leaf nets pass
  it once routed). Then rebuild the top from its clock tree. The routed top
  of this run stays in the machine's build folder for the next trials.
* The ECO's second driver reported by the tree step's balance
  (``clktap_south_0 has 2 drivers: clktap_south_0 clone_1_clktap_west_0``)
  was not traced.
* Then a single ``make signoff`` on an empty build folder, in the project's
  own checkout so that sign-off compares the lock, for release 1.1, with the
  top's and the instance's power and IR at full load, ``make
  check-idle-power`` for the 240.0 mW target, ``make power-breakdown``,
  ``make boundary-paths`` and the hold round's work with the fixed second
  round, none of which this run reached.
