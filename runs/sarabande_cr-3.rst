sarabande_cr-3: the top with one global router, the bus reset pipelined and a second ECO round
================================================================================================

The top was rebuilt from synthesis against the slice views of ``cr_slice-6``
with the changes that the misses of ``sarabande_cr-2`` called for, one class
at a time:

* RTL: the command bus carries its reset east with its stages, one register
  a column (``rtl/cr_cmd_bus.sv``). In ``sarabande_cr-2`` one copy,
  ``bus_reset_n_q``, drove all four stages and missed setup by 36.6 ps at the
  east end.
* Global routing: FastRoute blocks the layer above a macro's highest
  obstruction, so the top reads a routing copy of the slice abstract whose
  M6 obstruction stands as a blockage of the top (``route_abstract.py``,
  ``slice_blockages.tcl``, doc/floorplan.rst). CUGR is no longer used, and
  the flow repairs after global routing.
* Clock tree: ``clock_balance.tcl`` finds every driver under a tap by query.
* Scan inputs: the flow's own SDC mode repairs their hold with 15 ps more
  than sign-off asks.
* ECO: a slow clock leaf gets a copy of its driver beside each far group of
  sinks instead of a buffer stage (``eco.tcl``), and a second round
  (``eco_finish.tcl``) mends what the first round's routes left.

The slice was not rebuilt. Its sign-off was run again on the same database
with the new ``[[rebuilt]]`` entry for the committed hand-off views and the
new die-area goal: ``SIGNOFF PASS cr_slice: 30 passed``, setup +8.084 ps,
hold +5.91 ps, 32.546 mW, the figures of ``cr_slice-6``.

Commands::

    make signoff-slice SIGNOFF_CORES=4
    make top-grt TOP_CORES=8
    make top-gds TOP_CORES=10
    make top-eco TOP_CORES=14
    make signoff-top SIGNOFF_CORES=12

Flow to global routing
----------------------

The tree builder made no copy of a tap in this run, so the query of
``clock_balance.tcl`` found one driver per tap; the run does not exercise it
on a copy. The balance reached the target of 524.0 ps (slice insertion
191.5 ps)::

    clock_balance: clktap_south_0       264 sinks, 15 delay cells, slow mean  478.0 ps,  471.9 to  481.9, fast mean  279.8 ps
    clock_balance: clktap_middle_2      115 sinks, 12 delay cells, slow mean  528.8 ps,  525.9 to  565.8, fast mean  318.0 ps
    clock_balance: clktap_west_0       1128 sinks, 18 delay cells, slow mean  523.9 ps,  514.3 to  531.3, fast mean  301.8 ps
    clock_balance: slice insertion 191.5 ps (172.5 to 210.6), target 524.0 ps

FastRoute with the slice blockages routed the placed top with no overflow,
where CUGR had left 135 on 498 nets in ``sarabande_cr-2``. Its M7 resources
grew from 937,164 to 3,629,084 once the slices no longer blocked M7::

    M7         Vertical      3629084       2458846          32.25%
    Total          7948298        865872           10.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 538034 um
    [INFO RSZ-0034] Found 252 slew violations.
    [INFO RSZ-0038] Inserted 361 buffers in 250 nets.
    [INFO RSZ-0094] Found 159 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 116 hold buffers.

After that repair the flow's report at global routing read setup +16.0 ps,
no hold miss and 7 slew misses (worst 531 ps).

Detailed routing went from 6,925 violations after its first pass to 926,
611 and 2 (at slice pins), which it kept to its last pass; it took 46
minutes at 10 threads, peak 23.7 GB. The flow's report of the base variant
read setup -6.1 ps on 2 endpoints, 88 hold misses and 111 slew misses.

ECO, first round
----------------

``eco.tcl`` on the base variant, from the flow's SPEF::

    eco: before
    worst slack max -6.1
    worst slack min -3.5
    eco: 111 slew or capacitance violations
    eco: 8 clock nets reach a sink with an edge over 55.0 ps
    eco: clknet_leaf_1_clktap_south_0_out, 43 sinks in 5 groups, 4 copies of clkbuf_leaf_1_clktap_south_0_out (BUFx24_ASAP7_75t_SL)
    eco: clknet_leaf_1_clktap_south_1_out, 38 sinks in 8 groups, 7 copies of clkbuf_leaf_1_clktap_south_1_out (BUFx24_ASAP7_75t_SL)
    eco: clktap_slice_0_out, 2 sinks in 2 groups, 1 copies of clktap_slice_0 (BUFx16f_ASAP7_75t_SL)
    [INFO RSZ-0034] Found 293 slew violations.
    [INFO RSZ-0038] Inserted 272 buffers in 286 nets.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco: repaired
    worst slack max 5.6
    worst slack min 8.0
    eco: 3 slew or capacitance violations
    eco: 835 new, resized or moved cells, 826 wires removed

The 8 slow clock nets (four leaves in the south strip and the middle
channel, and the four slice taps, each driving the clock pins of two slices
135 um apart) got 22 copies of their drivers. The router went from 12,185
violations after its first pass to 232, 185, 9 and 8, and ended with three
shorts where M6 wires reached 0.05 um into the slice obstruction at the east
edge of ``u_slice_0`` (nets ``net12235`` and ``net12349``).

Sign-off of the first round (``make signoff-top SIGNOFF_CORES=12``, 40
minutes, DRC on 348 of 1,740 windows)::

    SIGNOFF FAIL sarabande_cr (not signed off): 24 passed; failed: macros, routing, clocks, record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-2
     - sarabande_cr-3, first ECO round
   * - slack
     - setup -36.6 ps at SS on 3 endpoints (``bus_reset_n_q`` to the
       command bus); hold met
     - setup -54.5 ps at SS on 4 endpoints (``u_stats.flag_event_q[0][16]``
       to ``u_stats.flags_q[0][16]``); hold -12.6 ps at FF on 2 endpoints
       (``u_in_dist.g_slice[4].sc_q[2]`` to the SI pin of
       ``u_in_dist.g_slice[1].data_q[0]``)
   * - electrical
     - 123 slew misses at SS, worst 653 ps
     - 34 slew misses at SS, worst 811.6 ps (``_24874_/A``)
   * - clocks
     - port skew 57.3 ps against 47.05 ps on 2 port registers
     - port skew 46.05 ps, within 47.05; only the stale pending row failed
   * - macros
     - pass
     - fail: the layout's slice LEF lacks the abstract's M6 obstruction
       (the routing copy)
   * - routing
     - pass
     - fail: the router's 3 shorts with the slice obstruction
   * - DRC, LVS, equiv, rtl, ir, power, crossings, bench, mutants
     - pass (DRC, LVS, rtl after the stale rows were removed)
     - pass

Every bus reset copy now sits beside its stage, and no reset path is among
the failing ones. The setup misses and the slews have one cause, which the
classes below show: nets whose pins face each other across a slice.

Slew misses by class
--------------------

``scripts/slew_classes.py`` sorts sign-off's slew misses at SS (the base
variant from the flow's own report):

.. list-table::
   :header-rows: 1

   * - class
     - sarabande_cr-2, after ECO
     - sarabande_cr-3, base
     - sarabande_cr-3, first ECO round
   * - pins over 320 ps
     - 123
     - 111
     - 34
   * - kind: signal / reset / scan enable / clock
     - 118 / 5 / 0 / 0
     - 111 / 0 / 0 / 0
     - 34 / 0 / 0 / 0
   * - routed length 0-100 / 100-200 / over 200 um
     - 0 / 20 / 103
     - 1 / 40 / 70
     - 0 / 4 / 30
   * - pins' box overlaps a slice
     - 116
     - 96
     - 34
   * - routed over 1.5 times the pins' half-perimeter
     - 101
     - 51
     - 30
   * - highest layer M3 / M4 / M5 / M6 / M7
     - 36 / 10 / 48 / 8 / 21
     - 14 / 9 / 43 / 24 / 21
     - 10 / 3 / 12 / 5 / 4
   * - made or changed by the ECO
     - 108
     - not applicable
     - 33

Every miss of the first round is a signal net between two cells about 132
um apart at mid-height of a slice row, one in each vertical channel or one
in the west column, such as ``wire12157`` (42.2, 184.7 um) to ``_24874_``
(175.0, 185.2 um). No horizontal layer is free over a slice (M2, M4 and M6
are the slice's, M8 the grid's), so the router takes such a net round the
slice through the middle channel or the north strip, about 235 um. The
resizer judges and buffers a wire on its straight length, so its buffers
land in the vertical channels again and each repair leaves the detour
whole. These nets carry the event flags and the command responses between
the slices' west-edge pins, at mid-height of each slice, and the
statistics and the command bus: the worst setup path, 54.5 ps short, is
such a chain from ``u_stats.flag_event_q[0][16]`` beside slice 2 to the west
column.

ECO, second round
-----------------

``eco_finish.tcl`` on the first round's result, with the SPEF that the
flow's report step extracted from it, gave at the start the same figures as
sign-off. Each of the 34 slew misses was a net across a slice and got a
buffer in the channel that its route takes, halfway between its pins (23 in
the middle channel at y = 145.4 um, 11 in the north strip at y = 282.7 um)::

    eco_finish: before
    worst slack max -54.5
    worst slack min -12.6
    eco_finish: 34 slew or capacitance violations
    eco_finish: net12156, 1 of 1 loads across a slice, buffer at (108.6, 145.4) um
    eco_finish: 34 buffers for nets that go round a slice
    [INFO RSZ-0038] Inserted 23 buffers in 66 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 53 hold buffers.
    eco_finish: repaired
    worst slack max 14.2
    worst slack min 8.0
    eco_finish: 0 slew or capacitance violations
    eco_finish: 161 new, resized or moved cells, 165 wires removed
    eco_finish: 1 obstructions back in the slice abstract, 8 blockages of the top removed

The router went from 3,745 violations after its first pass to 123, 100, 18,
2 and 1, the last a short of ``net12349`` 0.05 um into the obstruction of
``u_slice_0``; the round took 31 minutes at 14 threads. A first version of
the round extracted the parasitics in its own session, and its router had
807,576 violations after the first pass; it was stopped, and the round now
reads the report step's SPEF. The second round was run outside make
with the commands that ``make top-write-eco`` now runs after the first
round (``eco_finish.tcl`` in an ORFS session on the first round's final
database, then the report and GDS steps), and the eco stage's stamp was
adopted for the result (``STAGE_ADOPT=1``); a clean build runs both rounds
in the stage.

Sign-off
--------

::

    make signoff-top SIGNOFF_CORES=12

39 minutes, DRC on 348 of 1,740 windows::

    figures: ... synth_cells=15703 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3510
      wire_length_um=4.9816e+05 power_mw=284.62 period_ns=0.941 setup_slack_ns=0.009859 hold_slack_ns=0.005208
    SIGNOFF FAIL sarabande_cr (not signed off): 25 passed; failed: routing, slack, record; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-2
     - sarabande_cr-3, first round
     - sarabande_cr-3, second round
   * - setup at SS
     - -36.6 ps, 3 endpoints
     - -54.5 ps, 4 endpoints
     - +9.9 ps (func), +702.1 ps (shift)
   * - hold at FF
     - +1.0 ps
     - -12.6 ps, 2 endpoints
     - +5.2 ps (``u_in_dist.g_slice[2].sc_q[0]`` to
       ``u_in_dist.g_slice[6].sc_q[0]``); +32.2 ps at SS
   * - slew misses at SS
     - 123, worst 653 ps
     - 34, worst 811.6 ps
     - 3, worst 438.5 ps (``wire8456/A``)
   * - port skew
     - 57.3 ps at SS, 2 registers
     - 46.05 ps
     - 47.69 ps at FF on 7 of 2,121 port registers (limit 47.05)
   * - router violations
     - 0
     - 3
     - 1
   * - macros (slice LEF)
     - pass
     - fail (routing copy in the layout)
     - pass
   * - DRC, LVS, equiv, rtl, ir, power, crossings, gatesim, bench, mutants
     - pass
     - pass
     - pass
   * - cell area, power at TT
     - 3,352.3 um2, 284.24 mW
     - 3,483.7 um2, 284.58 mW
     - 3,510.0 um2, 284.62 mW (estimate)

``slack`` failed only on its stale pending row, and ``record`` on the
figures that moved, which ``--record`` renewed afterwards. The three slew
misses are the same class as the first round's 34: nets across
``u_slice_0`` that the second round's ``repair_design`` made on the straight
line after the channel buffers had gone in. The port-skew miss at FF, 0.64
ps over, is on north-strip registers of slice 6.

Project checks
--------------

On the final databases of both levels and sign-off's extraction of the top
(each check first confirmed that sign-off's report and the views' stamp
record the current final databases)::

    PASS  VDD: 0.545% (cr_slice 0.145% (own limit 0.7%, pass) + sarabande_cr 0.399% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.689% (cr_slice 0.201% (own limit 0.7%, pass) + sarabande_cr 0.489% (own limit 1.8%, pass)), at most 2.5%
    PASS  sarabande_cr: 1,610 of 23,783 standard cells are SLVT, 6.8% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 60,322 of 410,799 standard cells are SLVT, 14.7% (at most 25%)
    PASS  sarabande_cr chain 32: 227 bits arrive 1200 cycles later
    PASS  sarabande_cr chain 33: 1336 bits arrive 91 cycles later, inverted
    check_floorplan: 0 failed
    PASS four-state: no unknown output after reset has acted
    FAIL  func SS: skew 113.6 ps (at most 100)
    PASS  func SS: insertion delay 588.3 ps (at most 595)
    FAIL  func FF: skew 103.4 ps (at most 100)
    PASS  func FF: insertion delay 421.3 ps (at most 595)
    FAIL  func SS: setup WNS -13.76 ps, TNS -13.76 ps
    PASS  func SS: hold WNS 14.69 ps, TNS 0.00 ps
    PASS  func FF: hold WNS 2.08 ps, TNS 0.00 ps
    PASS  shift FF: hold WNS 3.41 ps, TNS 0.00 ps

All 34 top chains and the 4 slice chains shift their traced lengths
(longest 1,327 flops). The withdrawn macro is in no netlist, database or
view.

Flat clock tree. The earliest sink is a south-strip register
(``u_out_merge.g_slice[4].data_q[33]``, 474.7 ps at SS), which the balance
clocks 40 ps ahead of its target for the hold of the slices' outputs, and
the latest ``u_out_merge.idle_q[6]`` (588.3 ps). Without the copy of
``sarabande_cr-2`` the skew fell from 261.6 to 113.6 ps; the 40 ps advance
and the 64 ps by which the middle channel's late leaves exceed the target
make the rest. Insertion passes by 6.7 ps.

Flat timing. The one setup miss starts at ``u_cmd_bus.g_reset[2].reset_n_q``,
which synthesis merged with the column-2 reset of the slices, since the two
registers are equal, so that it drives the bus stage of column 2 and the
reset pins of ``u_slice_2`` and ``u_slice_6``. It is clocked at 555.6 ps,
31 ps after the target, its wire to ``u_slice_6`` takes 233 ps and the
slice's own reset buffers 531 ps to ``evt_flags[2]``. The top's sign-off,
with the slice's timing view, met the same path. The worst slack from each
reset copy at SS::

    bus_reset_n_q                   103.03 ps  at u_slice_4/evt_flags[2]
    north_reset_n_q                 116.01 ps  at u_in_dist.open_q[6]
    south_reset_n_q                  72.99 ps  at u_out_merge.g_slice[3].data_q[37]
    stats_reset_n_q                  29.97 ps  at u_stats.count_event_q[0][10]
    u_cmd_bus.g_reset[1].reset_n_q   50.82 ps  at u_slice_1/evt_flags[2]
    u_cmd_bus.g_reset[2].reset_n_q  -13.76 ps  at u_slice_6/evt_flags[2]
    u_cmd_bus.g_reset[3].reset_n_q   16.04 ps  at u_slice_7/evt_flags[2]

The hold of the scan inputs, which missed by 2.41 ps flat in shift mode in
``sarabande_cr-2`` while the top's sign-off read +1.0 ps, passes flat at
+3.41 ps: the budget's reference, the mean clock arrival, is taken over the
slices' registers too in the flat view and came 3.4 ps earlier there, and
the flow now repairs the scan inputs' hold with 15 ps more than sign-off
asks. The top's worst hold at FF in its own sign-off is now +5.2 ps, a
strip register of slice 2 to one of slice 6 (``u_in_dist.g_slice[2].sc_q[0]``
to ``u_in_dist.g_slice[6].sc_q[0]``), a path whose two registers sit on
different gated branches of the north strip.

Idle power (``make check-idle-power``, 33 minutes, the Verilator build 11
of them)::

    note  idle: window 538 to 1044 ns (506 ns), standard cells 16.380 mW, macros 8.250 mW, 99.4% of pins annotated
    PASS  sarabande_cr: idle standard-cell power 16.380 mW is 5.5% of the workload's 299.111 mW (at most 15%)

It rests on the macros' typical-only views and is an estimate. ``make
views`` then gathered every view of both levels under ``build/views`` (the
top's Liberty at three corners took 2 min 16 s of CPU); ``make release`` was
run only to see it fail (doc/integration.rst), since the design is not
signed off and no closing ``make signoff`` run has been made. The slice was
not rebuilt, so its layout picture is that of earlier runs.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cause found
     - state after this run
   * - global routing at the top
     - FastRoute blocks the layer above a macro's highest obstruction
       (``make top-route-probe``); the abstract is right
     - one router for placement, repair and the ECO; no overflow
   * - clock routing layers
     - global routing keeps the clock layers only above the leaves
     - trunk, branches and taps on M5 and M6; leaves on M2 to M4, as before
   * - clock tree
     - the tap's copy of ``sarabande_cr-2`` missed its delay line
     - drivers found by query (no copy in this run); flat skew 113.6 ps,
       open (south advance and late middle-channel leaves)
   * - port skew
     - the ECO's buffer stage
     - driver copies; 47.69 ps at FF against 47.05, open
   * - setup
     - one bus reset copy for four stages
     - pipelined reset; top +9.9 ps; flat -13.76 ps on the column-2 copy
       into ``u_slice_6``, open
   * - slew
     - nets across a slice buffered on the straight line
     - channel buffers in the second ECO round; 3 left, open
   * - hold
     - the flat view's later reference for the scan inputs
     - +3.41 ps flat in shift mode, +5.2 ps at the top
   * - stale inputs of the own checks
     - fallback to any file in sign-off's folder
     - each check holds its inputs to the current databases
   * - slice
     - no change needed
     - SIGNOFF PASS, 30 checks
   * - CI time
     - the steps ran one after another
     - three groups side by side
