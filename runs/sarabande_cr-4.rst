sarabande_cr-4: slice taps beside the pins, column resets kept, the taps balanced again on the routed wires
=============================================================================================================

The top was rebuilt from synthesis against the slice views of ``cr_slice-6``
(the slice was not rebuilt) with the changes that the misses of
``sarabande_cr-3`` called for:

* RTL (04587bf): the column resets carry ``(* keep *)``, so synthesis no
  longer merges ``column_reset_n_q[2]`` with the command bus's reset copy of
  the same stage (flat setup -13.76 ps in ``sarabande_cr-3``). The
  synthesized top holds ``column_reset_n_q[0..3]`` and
  ``u_cmd_bus.g_reset[1..3]`` as seven registers; the top's bench, coverage
  and mutants pass again.
* Clock tree (0029aec): each slice has its own tap beside its clock pin, fed
  by a slice branch buffer beside the trunk repeater; the channel sinks
  between the strips are two groups per column, above and below the trunk;
  the balance counts the slice's insertion under the SDC's derates.
* Floorplan (f8e9448): the M6 blockage over each slice reaches the slice's
  east edge.
* ECO: the second round applies its channel rule after its own repair too
  (f8e9448); the first round balances every tap again on the routed
  parasitics (ecb7228).

Commands::

    make top-grt TOP_CORES=8
    make top-route TOP_CORES=12
    make top-eco TOP_CORES=14
    make signoff SIGNOFF_CORES=14

Not run: no clean-checkout build; ``make signoff`` found every stage of both
levels current and rebuilt nothing. No ``make views`` or ``make release``
from this run.

Flow to global routing
----------------------

A first trial hung the slice taps on the trunk repeaters themselves. The
135 um of wire to the two taps of a column slowed each trunk stage by about
11 ps and raised the balance target from 524.0 to 565.4 ps; it was stopped at
global routing, and the taps now hang on a slice branch buffer. The balance
of the run (``cts.log``)::

    clock_balance: clktap_slice_3         1 sinks,  0 delay cells, slow mean  491.2 ps,  491.2 to  491.2, fast mean  315.7 ps
    clock_balance: clktap_south_2       264 sinks,  6 delay cells, slow mean  480.7 ps,  475.0 to  485.9, fast mean  296.6 ps
    clock_balance: clktap_upper_0       186 sinks, 17 delay cells, slow mean  523.3 ps,  515.5 to  554.6, fast mean  304.1 ps
    clock_balance: clktap_west_0       1066 sinks, 20 delay cells, slow mean  530.9 ps,  520.1 to  540.0, fast mean  305.3 ps
    clock_balance: slice insertion 201.1 ps (172.5 to 210.6, derated by 1.05), target 525.0 ps

Global routing (``grt.log``)::

    Total          7927138        907963           11.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 562529 um
    [INFO RSZ-0034] Found 207 slew violations.
    [INFO RSZ-0038] Inserted 292 buffers in 207 nets.
    [INFO RSZ-0032] Inserted 577 hold buffers.

The report at global routing read setup +15.1 ps, no hold miss and 4 slew
misses. 577 hold buffers against 116 in ``sarabande_cr-3``: with the
derate counted, the slices sit nearer their balanced arrival and the south
strip's capture of their outputs needs more hold delay.

Detailed routing went from 5,412 violations after its first pass to 796,
499, 23, 2 and 1, and to 0 in its 17th pass; 39 minutes at 12 threads, peak
23.9 GB. The flow's report of the base variant read setup -28.5 ps, hold
-23.1 ps and 126 slew misses (``eco.tcl``'s first lines).

Clock arrival flat, base variant
--------------------------------

The base variant timed flat (the clock-tree check's session on the base
netlist and the flow's SPEF, outside make) gave 119.7 ps of skew at SS: the
tap nets now on the clock layers came out faster than the tree's M6
estimate where they are long, so the slices' registers were clocked from
452.9 ps and the south strip's from 442.2 ps, 25 to 35 ps before their
balanced arrival, while the groups beside the trunk kept theirs (latest
``u_stats.locked_q[50]``, 561.9 ps). In ``sarabande_cr-3`` the slice pairs
had come out late instead, behind 67.5 um of M3 leaf wire.

ECO, first round
----------------

``eco.tcl`` balanced every tap again on the routed parasitics before its
repair: 66 delay cells in front of 26 of the 28 taps, up to 6 (``clktap_gate_3``),
to a target of 545.3 ps, set by ``clktap_gate_0`` (mean 520.3 ps plus its
25 ps advance)::

    eco: before
    worst slack max -28.5
    worst slack min -23.1
    eco: 126 slew or capacitance violations
    eco: 4 clock nets reach a sink with an edge over 55.0 ps
    eco: clknet_3_0__leaf_clktap_upper_2_out, 12 sinks in 5 groups, 4 copies of clkbuf_3_0__f_clktap_upper_2_out (BUFx24_ASAP7_75t_SL)
    eco: clktap_slice_7         1 sinks, 4 delay cells added, mean  511.0 ps, advance 30.0 ps
    eco: clktap_gate_3        264 sinks, 6 delay cells added, mean  521.1 ps, advance 25.0 ps
    eco: clktap_west_0       1066 sinks, 1 delay cells added, mean  548.4 ps, advance  0.0 ps
    eco: clock balance on the routed wires, slice insertion 201.1 ps, target 545.3 ps
    [INFO RSZ-0034] Found 253 slew violations.
    [INFO RSZ-0038] Inserted 261 buffers in 244 nets.
    [INFO RSZ-0032] Inserted 708 hold buffers.
    eco: repaired
    worst slack max 22.5
    worst slack min 8.0
    eco: 2 slew or capacitance violations
    eco: 1139 new, resized or moved cells, 1062 wires removed

The router went from 9,118 violations after its first pass (26 minutes at
14 threads) to 318, 243, 7 and 0. Flat, the first round's result (its
netlist and the report step's SPEF, timed outside make) read 82.5 ps of skew
at SS, from 489.1 ps (``u_out_merge.g_slice[1].data_q[8]``) to 571.7 ps
(``u_in_dist.g_slice[7].data_q[33]``).

ECO, second round
-----------------

::

    eco_finish: before
    worst slack max -11.2
    worst slack min -16.5
    eco_finish: 14 slew or capacitance violations
    eco_finish: 13 buffers for nets that go round a slice
    [INFO RSZ-0038] Inserted 27 buffers in 55 nets.
    eco_finish: pass 0 after repair, 0 more buffers for nets that go round a slice
    [INFO RSZ-0032] Inserted 159 hold buffers.
    eco_finish: repaired
    worst slack max 8.5
    worst slack min 8.0
    eco_finish: 1 slew or capacitance violations
    eco_finish: 202 new, resized or moved cells, 202 wires removed
    eco_finish: 1 obstructions back in the slice abstract, 8 blockages of the top removed

The router went from 2,834 violations to 120, 104 and 0. No router
violation is left, and no short with a slice obstruction: the M6 blockage
now covers the strip east of each slice's obstruction.

Clock wire by layer (``scripts/clock_wire_layers.py``): base variant 15,095
um on 765 nets (M2 30.6%, M3 22.5%, M4 5.8%, M5 19.2%, M6 21.9%); after the
ECO 15,278 um on 843 nets (M2 29.9%, M3 22.4%, M4 6.0%, M5 19.0%, M6 22.7%).

Sign-off
--------

``make signoff SIGNOFF_CORES=14``: the slice's sign-off in 547 s, the top's in
1,473 s (DRC on 348 of 1,740 windows), the own checks side by side in 26
minutes::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... synth_cells=15719 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3529.5
      wire_length_um=5.2176e+05 power_mw=285.94 period_ns=0.941 setup_slack_ns=-0.001322 hold_slack_ns=0.007934
    SIGNOFF FAIL sarabande_cr (not signed off): 25 passed; failed: routing, slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    fail output_setup/func/SS: -0.001322 ns (at least 0), u_slice_7/scan_out[0] to scan_out[28]; 1 of 1124 endpoints miss, by 0.001322 ns in all
    fail slew/func/SS: 4 pins over; worst u_stats.count_event_q[0][7]$_SDFF_PN0_/D 0.3517 ns (at most 0.32), u_out_merge.g_slice[3].data_q[126]$_DFF_P_/D 0.331 ns (at most 0.32)
    fail slew/func/TT: 73.297 ps (at most 60), u_stats.flag_event_q[1][14]$_SDFF_PN0_/CLK; 3 of 3958 pins over
    fail port_skew/func/FF/clk_dsp: 0.04714 ns (at most 0.04705), u_in_dist.g_slice[7].data_q[1]$_DFF_P_/CLK at 0.382, mean 0.3349; 4 of 2122 port registers over
    fail pending/*: nothing fails under the pending row sarabande_cr:routing: remove the row

``routing`` failed only on its pending row, which is removed, and
``record`` on the figures that moved, which ``--record`` renewed (``--only
slack,power,size,placement,exceptions``, ``parasitics,constrained`` and
``routing``).

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-3
     - sarabande_cr-4
   * - setup at SS
     - +9.9 ps (func), +702.1 ps (shift)
     - -1.3 ps on 1 output (``u_slice_7/scan_out[0]`` to ``scan_out[28]``);
       +656.6 ps (shift)
   * - hold at FF
     - +5.2 ps
     - +7.9 ps (``u_out_merge.g_slice[0].data_q[46]`` to the SI pin of
       ``data_q[48]``); +24.0 ps at SS
   * - slew misses at SS
     - 3, worst 438.5 ps
     - 4, worst 351.7 ps
   * - clock-pin slew at TT
     - met
     - 73.3 ps on 3 pins (limit 60)
   * - port skew
     - 47.69 ps at FF on 7 port registers (limit 47.05)
     - 47.14 ps at FF on 4 port registers
   * - router violations, shorts with a slice obstruction
     - 1
     - 0
   * - DRC, LVS, equiv, rtl, ir, power, macros, crossings, gatesim, bench, mutants
     - pass
     - pass
   * - cell area, power at TT
     - 3,510.0 um2, 284.62 mW
     - 3,529.5 um2, 285.94 mW (estimate)

Slew misses by class (``scripts/slew_classes.py`` on the final and base
databases):

.. list-table::
   :header-rows: 1

   * - class
     - sarabande_cr-3, after ECO
     - sarabande_cr-4, after ECO
   * - pins over 320 ps
     - 3
     - 4
   * - kind: signal
     - 3
     - 4
   * - routed length 100-200 / over 200 um
     - 0 / 3
     - 1 / 3
   * - pins' box overlaps a slice
     - 3
     - 4
   * - routed over 1.5 times the pins' half-perimeter
     - 3
     - 3
   * - made or changed by the ECO
     - 3
     - 3

Three of the four are the known class: a wire buffer of the first round's
repair in a vertical channel facing a register across a slice at
mid-height of the north row (``wire11701`` at x = 173.5 um to
``u_stats.count_event_q[0][7]`` at x = 38.2 um, routed 235.7 um). They met
the limit on the flow's extraction, which the second round reads, and the
round's channel rule reaches only the misses it sees and its own cells. The
fourth is a base net that runs 155 um on M3 in the free strip at the east
edge of ``u_slice_7``.

The three slow clock pins are the group of ``clknet_4_5__leaf_clktap_upper_0_out``
that the ECO's clock split left on its driver as the nearest group,
although it lies 80 um away at x = 110 to 122 um in the middle channel.

Project checks
--------------

::

    PASS  VDD: 0.646% (cr_slice 0.145% (own limit 0.7%, pass) + sarabande_cr 0.500% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.734% (cr_slice 0.201% (own limit 0.7%, pass) + sarabande_cr 0.534% (own limit 1.8%, pass)), at most 2.5%
    PASS  sarabande_cr: 2,177 of 23,969 standard cells are SLVT, 9.1% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 60,889 of 410,985 standard cells are SLVT, 14.8% (at most 25%)
    note  sarabande_cr: 34 chains traced, 3,954 scan flops in the level, longest chain 1,334
    PASS  sarabande_cr: idle standard-cell power 17.669 mW is 5.9% of the workload's 300.340 mW (at most 15%)
    PASS  func SS: skew 82.5 ps (at most 100)
    PASS  func SS: insertion delay 572.3 ps (at most 595)
    PASS  func FF: skew 80.7 ps (at most 100)
    PASS  func FF: insertion delay 406.6 ps (at most 595)
    FAIL  func SS: setup WNS -54.51 ps, TNS -3184.98 ps
    PASS  func SS: hold WNS 20.52 ps, TNS 0.00 ps
    PASS  func FF: hold WNS 3.54 ps, TNS 0.00 ps
    PASS  shift FF: hold WNS 3.54 ps, TNS 0.00 ps
    note  func SS: reset copy column_reset_n_q[2]$_DFF_P_: worst slack 57.09 ps at u_slice_6/evt_flags[2]$_SDFF_PN0_/D
    note  func SS: reset copy column_reset_n_q[3]$_DFF_P_: worst slack -54.51 ps at u_slice_7/evt_flags[2]$_SDFF_PN0_/D

Four-state, floorplan and withdrawn pass; all 34 top chains and the 4 slice
chains shift their traced lengths. ``make signoff`` ends
``failed: signoff-top check-flat-timing``.

The flat clock tree passes for the first time since ``sarabande_cr-1``:
82.5 ps at SS (113.6 ps in ``sarabande_cr-3``) and 80.7 ps at FF, insertion
572.3 ps.

Flat setup is worse: -54.51 ps against -13.76 ps. The column-2 reset has
+57.09 ps now that it is its own register, but the ECO's routed balance
raised the target by 20 ps over the tree's (545.3 against 525.0 ps) and
delayed the channel groups by up to 45 ps (``clktap_upper_2``, 3 cells),
whose registers launch into the slices: ``column_reset_n_q[3]`` (clocked at
564.0 ps) to ``u_slice_7/evt_flags[2]``, and ``u_in_dist.accepted`` to
``u_slice_4/stage0_data[82]`` (-49.69 ps). The slice views meet the same two
paths by +13.6 and +69.7 ps, so the views are 68 and 119 ps more optimistic
than flat on these inputs; in ``sarabande_cr-3`` the one such path measured
differed by at least 23.6 ps (the view met it with the top's worst slack,
+9.9 ps, or more).

What the next run changes
-------------------------

* The routed balance lifts only the groups that came out early (the slices,
  the south strip, the gates) to the channel and west groups as routed,
  rather than lifting every group to the latest advanced group's target.
* The second ECO round applies the channel rule to every net across a
  slice, not only to misses and its own cells, and the clock split gives a
  copy to the nearest group too when it lies far from its driver.
* The top drives every slice input as the slice's SDC assumes, a repeater
  within a few um of the pin, or the slice views carry a slew limit on their
  inputs so that the top's repair and sign-off see it. A session of the top
  with the slice's slow view on this run's final database (outside make)
  found 854 of the 1,488 slice input pins with edges over 60 ps at SS, 36 of
  them over the 320 ps limit (worst ``u_slice_4/in_data[120]``, 475.9 ps),
  which the views' scalar input constraints, written with an ideal edge, do
  not see: ``u_slice_4/in_valid`` gets 438.1 ps from a ``NOR2x1`` and the
  slice's input buffer behind it takes 203 ps flat. That is the 68 and 119
  ps between the views and flat above (doc/integration.rst).
  OpenSTA takes no slew limit on a pin from the SDC (``set_max_transition``
  on ``u_slice_4/in_valid``: "unsupported object type Pin"), but it does
  take one from the view: with ``max_transition : 60`` added to that pin of a
  copy of the slice's slow view, the same session reported
  ``u_slice_4/in_valid`` at 438.07 ps against 60 (and the pins of slices 5
  and 0 at 149.69 and 81.56 ps), so a limit in the views reaches the top's
  repair and sign-off's slew check.
* The tap walk, driver query and advance of ``clock_balance.tcl`` and the
  first ECO round's routed balance move into one file that both source; they
  are two copies now, since ``clock_balance.tcl`` is an input of the
  clock-tree stage and was left as this run used it.
