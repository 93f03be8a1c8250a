sarabande_cr-7: the top's ECO rounds again, a hold round on the routed top, SIGNOFF PASS at both levels
=======================================================================================================

The build folder of ``sarabande_cr-6`` survived, so only the ECO ran again,
with the routed balance that names a delay cell's pin in the tap net's SPEF
section (c912449), the channel rule that takes a pin's place from its
shapes (12a7ea0) and counts a line over more than half a slice (1385c99).
Its result missed hold on one endpoint, so a third round, on the routed and
extracted database, was added as a stage of its own (``make top-hold``,
de66d2d), and sign-off and the own checks ran on it. Commands, with the
thread counts pinned::

    make top-eco TOP_CORES=14                     # 23:34 to 00:54, commit 1385c99
    make signoff-top SIGNOFF_CORES=14             # 00:54 to 01:20, on the eco variant (below)
    make top-hold TOP_CORES=14                    # 01:23 to 01:58, commit de66d2d
    make signoff SIGNOFF_CORES=14                 # 01:58 to 02:57, commit de66d2d
    signoff run signoff/sarabande_cr.toml -j 12 --only size,placement,bench,slack,power,routing,constrained,exceptions \
      --record --out build/signoff/record_7

The slice, the top's base variant and their stamps are those of
``sarabande_cr-6`` (commit b9b4e16, the same inputs); ``make signoff``
found every stage up to the ECO current and ran none of them again.

Not run: ``make views``, ``make release``, ``signoff run --release``.

Slice
-----

Unchanged; its sign-off ran again in 516 s::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    ... cell_area_um2=6286.3 wire_length_um=1.9336e+05 power_mw=32.546 period_ns=0.941
      setup_slack_ns=0.008084 hold_slack_ns=0.00591

ECO, first round
----------------

::

    eco: before
    worst slack max -28.5
    worst slack min -23.1
    eco: 169 slew or capacitance violations
    eco: 4 clock nets reach a sink with an edge over 55.0 ps
    eco: clktap_gate_3        264 sinks, 3 delay cells added, mean  512.8 ps, advance 25.0 ps
    eco: clock balance on the routed wires, slice insertion 201.1 ps, target 539.2 ps (clktap_north_0)
    [INFO RSZ-0034] Found 335 slew violations.
    [INFO RSZ-0038] Inserted 459 buffers in 334 nets.
    [INFO RSZ-0032] Inserted 87 hold buffers.
    eco: repaired
    worst slack max 19.9
    worst slack min 8.0
    eco: 3 slew or capacitance violations
    eco: 1650 new, resized or moved cells, 1479 wires removed

The balance put 3 delay cells in front of ``clktap_gate_3`` where it put 6
in ``sarabande_cr-6``, as the dry run had shown. The hold repair inserted 87
buffers against 895. The router went from 13,464 violations to 355, 251, 14
and 0.

ECO, second round
-----------------

::

    eco_finish: before
    worst slack max 8.4
    worst slack min 4.2
    eco_finish: 12 slew or capacitance violations
    eco_finish: 94 pins over 256.0 ps slew or another limit
    eco_finish: 46 buffers for nets that go round a slice
    [INFO RSZ-0038] Inserted 218 buffers in 180 nets.
    eco_finish: pass 0 after repair, 63 more buffers for nets that go round a slice
    eco_finish: pass 1 after repair, 0 more buffers for nets that go round a slice
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco_finish: repaired
    worst slack max 15.3
    worst slack min 8.0
    eco_finish: 1 slew or capacitance violations
    eco_finish: 334 new, resized or moved cells, 216 wires removed
    eco_finish: 1 obstructions back in the slice abstract, 8 blockages of the top removed

Its list before repair held ``u_slice_0/scan_in[1]`` at 511.2 ps, which
the new channel rule caught. The channel rule put 109 buffers in the
channels against 38 in ``sarabande_cr-6``. 15 of them drive the net of an
earlier channel buffer: a buffer in the channel above a slice, with its load
on the slice's far edge, met the rule again, because the rule judges a line
by the middle of its two ends, and that middle lies beside the slice. These
buffers sit in the channel and sign-off found no slew miss (below, what
the next run may change). The router
went from 8,135 violations to 236, 183, 2 and 0.

Sign-off of the second round's result (``make signoff-top`` on the
``eco`` variant, before the hold round existed)::

    SIGNOFF FAIL sarabande_cr (not signed off): 26 passed; failed: slack, clocks, electrical, record
    fail pending/*: nothing fails under the pending row sarabande_cr:electrical: remove the row
    fail hold/func/FF: -0.012163 ns (at least 0), u_stats.count_event_q[0][15]$_SDFF_PN0_/QN to u_stats.count_q[1][247]$_SDFFCE_PN0P_/SI; 1 of 9355 endpoints miss
    fail pending/*: nothing fails under the pending row sarabande_cr:clocks: remove the row
    fail hold_slack_ns: -0.012163, recorded as 0.007934 (within 0.0188)
    ... setup_slack_ns=0.000939 hold_slack_ns=-0.012163

Slews and port skew were met; one hold endpoint missed, by -4.64 ps at SS,
-8.44 ps at TT and -12.16 ps at FF, although the round's own timing saw
hold met by 8 ps or more.

Why the second round missed that hold path
-------------------------------------------

The round's repair buffered the output net of
``u_stats.count_event_q[0][15]``, which ran 107 um to two logic loads and
10 um to the scan input of ``u_stats.count_q[1][247]``, with
``wire13368`` beside the flop. After its channel buffers the round reads
the first round's SPEF once more, and that gave the flop's output net back
its whole routed section. A session of the final database (outside make,
SS and FF libraries, the top's SDC, fast corner) shows::

    with the first round's SPEF:  _04439_ wire 15.77 fF   QN 54.95 ps   slack +17.71 ps
    with the final SPEF:          _04439_ wire  0.47 fF   QN 29.85 ps   slack -12.16 ps

Timed on the final extraction, the repair of any hold path is right. The
hold round reads the second round's final database and the flow's
extraction of it and repairs hold alone, without reading the SPEF again
after its edits (``flow/sarabande_cr/eco_hold.tcl``). The cause in the
second round, its reading of the SPEF after edits, is left as it is: a
change there reruns both rounds (about 80 minutes), which this session could
not fit before sign-off.

Hold round
----------

::

    eco_hold: before
    worst slack max 1.5
    worst slack min -12.2
    eco_hold: 0 slew or capacitance violations
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -12.163 | -12.163 | u_stats.count_q[1][247]$_SDFFCE_PN0P_/SI
        final |       0 |       2 |            0 |    +0.0% |   8.107 |   0.000 | u_out_merge.g_slice[4].data_q[84]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco_hold: repaired
    worst slack max 1.5
    worst slack min 8.1
    eco_hold: 3 new, resized or moved cells, 0 wires removed

The router went from 91 violations to 76, 9 and 0. The flow's report of the
result: worst slack +17.16 ps, no slew and no hold violation.

Clock wire by layer (``scripts/clock_wire_layers.py``, final database):
15,193 um on 835 nets (M2 29.5%, M3 22.2%, M4 6.0%, M5 19.4%, M6 22.8%,
M7 1 um), against 15,186 um on 832 nets after the ECO of
``sarabande_cr-6``.

Sign-off
--------

``make signoff SIGNOFF_CORES=14``: the slice's sign-off in 516 s, the top's
in 1,330 s, the own checks side by side in about 22 minutes::

    SIGNOFF PASS sarabande_cr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=15719 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3646.4
      wire_length_um=5.2408e+05 power_mw=286.19 period_ns=0.941 setup_slack_ns=0.002345 hold_slack_ns=0.008107
      timed_endpoints=20974 exceptions=12 excepted_endpoints=434 max_delays_ns=18.941

From the top's report::

    setup/func/SS: 0.033831 ns, u_stats.word_select_q[0]$_SDFF_PP0_/QN to u_stats.rsp_read_data[30]$_SDFF_PN0_/D
    output_setup/func/SS: 0.002345 ns, u_slice_3/scan_out[0] to scan_out[12]
    hold/func/FF: 0.008107 ns, u_out_merge.g_slice[4].data_q[82]$_DFF_P_/QN to u_out_merge.g_slice[4].data_q[84]$_DFF_P_/SI
    slew/func/SS: 0 pins over; worst u_out_merge.g_slice[3].data_q[123]$_DFF_P_/D 0.3106 ns (at most 0.32)
    port_skew/func/SS/clk_dsp: 0.028028 ns (at most 0.04705), u_cmd_bus.write_data_q[1][19]$_DFF_P_/CLK at 0.5163, mean 0.4883
    port_skew/func/TT/clk_dsp: 0.023724 ns (at most 0.04705)
    port_skew/func/FF/clk_dsp: 0.028202 ns (at most 0.04705)
    slew/func/TT (clock pins): 48.931 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-6
     - sarabande_cr-7, second round
     - sarabande_cr-7, hold round (final)
   * - setup at SS
     - +6.5 ps (output ``scan_out[12]``)
     - +0.9 ps (the same output)
     - +2.3 ps (the same output); +33.8 ps on register paths
   * - hold at FF
     - +7.9 ps
     - -12.16 ps on 1 endpoint (-4.64 ps at SS)
     - +8.1 ps; +27.6 ps at SS
   * - slew misses at SS
     - 3, worst 375.2 ps
     - 0
     - 0, worst 310.6 ps
   * - port skew of clk_dsp (limit 47.05 ps)
     - 52.37 ps at SS, 132 port registers over
     - met
     - 28.03 ps at SS, 23.72 ps at TT, 28.20 ps at FF
   * - router violations
     - 0
     - 0
     - 0
   * - cell area, power at TT
     - 3,627.6 um2, 286.17 mW (estimate)
     - 3,646.1 um2, 286.19 mW (estimate)
     - 3,646.4 um2, 286.19 mW (estimate)
   * - verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 30 passed

The power figures rest on the SRAM macros' typical-only models and are
estimates.

Project checks
--------------

::

    PASS  func SS: skew 90.7 ps (at most 100)
    PASS  func SS: insertion delay 579.3 ps (at most 595)
    PASS  func FF: skew 79.9 ps (at most 100)
    PASS  func FF: insertion delay 397.1 ps (at most 595)
    FAIL  func SS: setup WNS -3.21 ps, TNS -3.21 ps
    PASS  func SS: hold WNS 20.52 ps, TNS 0.00 ps
    PASS  func FF: hold WNS 4.42 ps, TNS 0.00 ps
    PASS  shift FF: hold WNS 4.42 ps, TNS 0.00 ps
    PASS  VDD: 0.659% (cr_slice 0.145% (own limit 0.7%, pass) + sarabande_cr 0.513% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.734% (cr_slice 0.201% (own limit 0.7%, pass) + sarabande_cr 0.534% (own limit 1.8%, pass)), at most 2.5%
    PASS  sarabande_cr: 2,175 of 24,614 standard cells are SLVT, 8.8% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 60,887 of 411,630 standard cells are SLVT, 14.8% (at most 25%)
    PASS  sarabande_cr: idle standard-cell power 17.714 mW is 5.9% of the workload's 300.590 mW (at most 15%)

Four-state, floorplan, scan shift (4 slice chains, 34 top chains) and
withdrawn pass. ``make signoff`` ends ``failed: check-flat-timing``.

Flat setup misses by -3.21 ps on one endpoint, the path that sign-off's top
timing meets by +2.35 ps with the slice view:
``u_slice_3/u_symbol_queue.cycle_q[6]`` through the slice's scan output to
the port ``scan_out[12]`` on the far side of the top, through ten top
buffers (about 650 ps). The 5.56 ps between the two views (SS) are::

    arrival at the port:   view 1,337.4 ps   flat 1,340.9 ps   (3.5 ps: the slice's model of its scan output and the top's wire)
    output reference:      view 1,461.8 ps   flat 1,459.8 ps   (2.0 ps)
    required at the port:  view 1,339.7 ps   flat 1,337.7 ps

The output budget counts from the register whose clock arrival is nearest
the clock's mean (the SDC's ``at_mean_arrival``). The flat session takes
that mean over every ``clk_dsp`` register of the slices as well and picks
``u_slice_6/stage_data[143]``; the top's sign-off picks
``u_stats.count_q[1][412]``, 2.0 ps later. The rest of the gap, 3.5 ps, is
on the launch side, the slice's view of its scan output against the flat
path behind it. In ``sarabande_cr-6`` the same path met the view by +6.49
ps and missed flat by -2.04 ps.

What the next run changes
-------------------------

Nothing is committed that changes the ECO: every stage's inputs are those
that made this run. A channel rule that asks for both ends of a line beside
the slice, so that a channel buffer's own load is not sent round the slice
once more (the 15 chained buffers above), was drafted and not committed,
since it reruns both rounds.

Still to do: the second round reads its SPEF again after its edits, which
misjudged hold here and can misjudge setup and slew the same way on every
edited net; the flat miss on ``scan_out[12]`` needs about 3.2 ps more on the
top's part of that path.
