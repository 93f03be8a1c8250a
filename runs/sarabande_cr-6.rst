sarabande_cr-6: both levels rebuilt, the top's ECO rounds and sign-off with the input-limited slice views
==========================================================================================================

The build folder was lost with its machine once more. Both levels ran again
from commit b9b4e16, and for the first time the top's ECO rounds and
sign-off read the slice views that carry the kit's 320 ps limit on each
data input pin (commit 7e4b462). Commands, with the thread counts pinned::

    make slice-views NUM_CORES=8                  # 18:12 to 19:20
    make top-synth TOP_CORES=4                    # beside it
    make top-grt TOP_CORES=11 TOP_SLICE_VIEWS=build/seed_views     # 18:16 to 18:36
    make top-route TOP_CORES=7 TOP_SLICE_VIEWS=build/seed_views    # to 19:55
    make slice-handoff
    make signoff-slice SIGNOFF_CORES=4            # 19:31 to 19:54
    make top-route STAGE_ADOPT=1                  # stamps, see below
    make top-gds TOP_CORES=12                     # 19:57 to 20:13
    make top-eco TOP_CORES=14                     # 20:13 to 21:28
    make signoff SIGNOFF_CORES=14                 # 21:30 to 22:27
    signoff run signoff/sarabande_cr.toml --only size,placement --record --out build/signoff/record_6

The top's stages to detailed routing ran beside the slice's, against
``build/seed_views``: the committed hand-off views (``views/cr_slice``)
with their one-line header removed. When the slice's views were written,
``cmp`` found all four (LEF, slow, typical and fast Liberty) equal byte for
byte to the seed, and the top's stamps were adopted under the default view
paths (``STAGE_ADOPT=1``); the finish stage, the ECO and sign-off ran with
the default paths. This saved about 70 minutes; the results are those of a
run against the rebuilt views, since the inputs were the same bytes. A
first start of ``make slice-views`` failed at once, because it and
``make top-synth`` wrote the platform copy at the same time; it was started
again after the copy was complete.

Not run: ``make views``, ``make release``, a CI run.

Slice
-----

The slice came out as in ``sarabande_cr-5`` (views equal to the committed
ones)::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    ... cell_area_um2=6286.3 wire_length_um=1.9336e+05 power_mw=32.546 period_ns=0.941
      setup_slack_ns=0.008084 hold_slack_ns=0.00591

Top to the routed base variant
------------------------------

The same as ``sarabande_cr-5`` at global routing (+15.08 ps, 292 buffers in
207 nets, 577 hold buffers, 562,529 um) and at finish (-28.50 ps, TNS
-39.39 ps). Detailed routing, at 7 threads this time, went from 6,988
violations to 0 in 16 passes.

ECO, first round
----------------

::

    eco: before
    worst slack max -28.5
    worst slack min -23.1
    eco: 169 slew or capacitance violations
    eco: 4 clock nets reach a sink with an edge over 55.0 ps
    eco: clknet_4_5__leaf_clktap_upper_0_out, 7 sinks in 3 groups, 3 copies of clkbuf_4_5__f_clktap_upper_0_out (BUFx24_ASAP7_75t_SL), driver removed
    eco: clknet_4_7__leaf_clktap_upper_0_out, 10 sinks in 1 groups, 1 copies of clkbuf_4_7__f_clktap_upper_0_out (BUFx24_ASAP7_75t_SL), driver removed
    eco: clknet_3_0__leaf_clktap_upper_2_out, 12 sinks in 5 groups, 4 copies of clkbuf_3_0__f_clktap_upper_2_out (BUFx24_ASAP7_75t_SL)
    eco: clknet_leaf_0_clktap_south_0_out, 29 sinks in 7 groups, 6 copies of clkbuf_leaf_0_clktap_south_0_out (BUFx24_ASAP7_75t_SL)
    eco: clktap_gate_3        264 sinks, 6 delay cells added, mean  521.1 ps, advance 25.0 ps
    eco: clock balance on the routed wires, slice insertion 201.1 ps, target 539.2 ps (clktap_north_0)
    [INFO RSZ-0034] Found 335 slew violations.
    [INFO RSZ-0038] Inserted 459 buffers in 334 nets.
    [INFO RSZ-0032] Inserted 895 hold buffers.
    eco: repaired
    worst slack max 22.0
    worst slack min 8.0
    eco: 3 slew or capacitance violations
    eco: 1603 new, resized or moved cells, 1435 wires removed

The router went from 13,666 violations to 348, 243, 20 and 5, and ended
its passes at 2.

ECO, second round
-----------------

::

    eco_finish: before
    worst slack max -13.6
    worst slack min -16.3
    eco_finish: 12 slew or capacitance violations
    eco_finish: 101 pins over 256.0 ps slew or another limit
    eco_finish: 38 buffers for nets that go round a slice
    [INFO RSZ-0038] Inserted 224 buffers in 186 nets.
    [INFO RSZ-0032] Inserted 35 hold buffers.
    eco_finish: repaired
    worst slack max 14.0
    worst slack min 8.0
    eco_finish: 1 slew or capacitance violations
    eco_finish: 301 new, resized or moved cells, 252 wires removed
    eco_finish: 1 obstructions back in the slice abstract, 8 blockages of the top removed

The router went from 9,666 violations to 246, 189, 8 and 0. The flow's
report of the result: worst slack +18.48 ps, TNS 0.

Clock wire by layer (``scripts/clock_wire_layers.py``): base variant 15,095
um on 765 nets (M2 30.6%, M3 22.5%, M4 5.8%, M5 19.2%, M6 21.9%); after the
ECO 15,186 um on 832 nets (M2 29.6%, M3 22.2%, M4 5.9%, M5 19.5%, M6 22.9%).

Sign-off
--------

``make signoff SIGNOFF_CORES=14``: the slice's sign-off in 566 s, the top's
in 1,473 s, the own checks side by side in about 23 minutes::

    SIGNOFF FAIL sarabande_cr (not signed off): 26 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=15719 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3627.6
      wire_length_um=5.24e+05 power_mw=286.17 period_ns=0.941 setup_slack_ns=0.00649 hold_slack_ns=0.007935
    fail slew/func/SS: 3 pins over; worst u_slice_0/scan_in[1] 0.3752 ns (at most 0.32), u_slice_7/scan_in[2] 0.3549 ns (at most 0.32)
    fail port_skew/func/SS/clk_dsp: 0.052372 ns (at most 0.04705), u_in_dist.g_slice[7].data_q[33]$_DFF_P_/CLK at 0.5374, mean 0.485; 132 of 2122 port registers over
    fail port_skew/func/TT/clk_dsp: 0.05142 ns (at most 0.04705), u_in_dist.g_slice[7].data_q[33]$_DFF_P_/CLK at 0.4354, mean 0.384; 132 of 2122 port registers over
    fail port_skew/func/FF/clk_dsp: 0.051119 ns (at most 0.04705), u_in_dist.g_slice[7].data_q[1]$_DFF_P_/CLK at 0.3825, mean 0.3314; 130 of 2122 port registers over
    fail pending/*: nothing fails under the pending row sarabande_cr:slack: remove the row
    fail cell_area_um2: 3627.6, recorded as 3529.5 (within 70.6)

``slack`` failed only on its pending row, which is removed, and ``record``
on the cell area, which ``--record`` renewed (``--only size,placement``).

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-4
     - sarabande_cr-6
   * - setup at SS
     - -1.3 ps on 1 output (``u_slice_7/scan_out[0]`` to ``scan_out[28]``)
     - +6.5 ps (output ``scan_out[12]`` from ``u_slice_3/scan_out[0]``);
       every register path met
   * - hold at FF
     - +7.9 ps
     - +7.9 ps (``u_out_merge.g_slice[0].data_q[46]`` to the SI pin of
       ``data_q[48]``); +26.2 ps at SS
   * - slew misses at SS
     - 4, worst 351.7 ps; slice input pins not judged
     - 3, worst 375.2 ps, slice input pins judged
   * - clock-pin slew at TT
     - 73.3 ps on 3 pins (limit 60)
     - met
   * - port skew
     - 47.14 ps at FF on 4 port registers (limit 47.05)
     - 52.37 ps at SS, 51.42 ps at TT, 51.12 ps at FF; 132, 132 and 130
       port registers over
   * - router violations
     - 0
     - 0
   * - DRC, LVS, equiv, rtl, ir, power, macros, crossings, gatesim, bench, mutants
     - pass
     - pass
   * - cell area, power at TT
     - 3,529.5 um2, 285.94 mW
     - 3,627.6 um2, 286.17 mW (estimate)

Slew misses by class (``scripts/slew_classes.py`` on the final and base
databases, sign-off's SS report)::

    pin                          slew_ps kind         length layer detour slice  eco  net
    u_slice_0/scan_in[1]           375.2 signal        249.6    M4   3.38   yes  yes  net13322
    u_slice_7/scan_in[2]           354.9 signal        193.2    M4   2.65   yes  yes  net13365
    eco_detour_buffer_26/A         339.4 signal        194.8    M4   0.97   yes  yes  slice_evt_flags\[37\]

All three are nets of the ECO that end at a slice pin far from the slice's
origin. The first two run from a repair buffer in a channel to a scan input
on the far edge of a slice (``wire13323`` at (173.5, 221.4) um to the
west edge of ``u_slice_0``; ``wire13366`` at (521.6, 12.4) um to the
north-west corner of ``u_slice_7``). The third is a channel buffer of the
second round, put in the channel south of ``u_slice_7`` for an output pin at
the slice's north-west corner: ``eco_detour`` took a pin's place from its
cell's origin, which for a slice is its south-west corner. That is fixed
(``eco_pin_xy``, eco_finish.tcl) but has not run. The two scan inputs are
not seen by the channel rule at all, since the line from driver to pin does
not cross the whole slice.

Port skew
---------

The port registers are the north strip's ``u_in_dist`` (one tap group a
column, ``clktap_gate_0`` to ``_3``, each driving the strip clock gates of
two slices) and the south strip's ``u_out_merge``. At SS, flat arrivals of
their clock pins by group, from sign-off's report::

    u_in_dist[0] 468.5  [1] 479.3  [2] 464.7  [3] 516.8
    u_in_dist[4] 487.0  [5] 498.5  [6] 484.5  [7] 535.3
    u_out_merge[0..7]   460.4 to 468.7

Column 3 (``clktap_gate_3``) is 40 to 50 ps later than the others, and it
is the one group to which the routed balance added 6 delay cells. Sessions
of the base and final databases, each with its own extraction, show where
(arrival at the pin, ps, SS, without derates)::

    base variant:  wire8441/Y 256.8 -> clktap_gate_3/A 285.5
    after the ECO: wire8441/Y 258.9 -> eco_clktap_gate_3_delay_0/A 285.6 -> clktap_gate_3/A 386.1

The six cells add 100.5 ps (the first 23.9 ps, behind the edge of the
150 um routed wire, which takes 26.7 ps to reach it as it took 28.7 ps to
reach the tap). The balance counted 49 ps (its mean for the group
went from 472.1 to 521.1 ps). The cause is the parasitics that the round
reads again after each edit: the routed net's SPEF section names the tap's
pin, not the new cell's. A session of the base database with sign-off's
SPEF and one load added to that net beside the tap (``estimate_parasitics
-placement``, then the SPEF) shows::

    SPEF read again:           wire8441/Y 256.8  new pin 256.8  clktap_gate_3/A 285.5
    net left to its estimate:  wire8441/Y 257.1  new pin 342.0  clktap_gate_3/A 342.3

With the section read again, the new pin has no wire at all; left to the
placement estimate instead, it gets 84.9 ps of wire, three times the routed
wire's 28.7 ps, since the flow's clock wire resistance is not that of the
upper layers that the routed net uses. Neither gives the balance the right
delay. A dry run of the balance with a copy of the SPEF without the edited
nets (tried, not committed) still showed the net with no wire in the ECO's
session, for a reason not found. The clock split and the channel buffers
edit routed nets in the same way; the balance is the edit whose error
reaches sign-off as skew. The fix, made after this run (below): keep the
routed wire of the edited net and name the new pin in it, since the new
cell sits beside the pin it replaces.

Project checks
--------------

::

    PASS  func SS: skew 89.2 ps (at most 100)
    PASS  func SS: insertion delay 572.9 ps (at most 595)
    PASS  func FF: skew 90.1 ps (at most 100)
    PASS  func FF: insertion delay 407.2 ps (at most 595)
    FAIL  func SS: setup WNS -2.04 ps, TNS -2.04 ps
    PASS  func SS: hold WNS 20.52 ps, TNS 0.00 ps
    PASS  func FF: hold WNS 5.10 ps, TNS 0.00 ps
    PASS  shift FF: hold WNS 5.10 ps, TNS 0.00 ps
    PASS  VDD: 0.658% (cr_slice 0.145% (own limit 0.7%, pass) + sarabande_cr 0.513% (own limit 1.8%, pass)), at most 2.5%
    PASS  VSS: 0.734% (cr_slice 0.201% (own limit 0.7%, pass) + sarabande_cr 0.534% (own limit 1.8%, pass)), at most 2.5%
    PASS  sarabande_cr: 2,173 of 24,529 standard cells are SLVT, 8.9% (at most 25%)
    PASS  sarabande_cr flat, with 8 x cr_slice: 60,885 of 411,545 standard cells are SLVT, 14.8% (at most 25%)
    PASS  sarabande_cr: idle standard-cell power 17.694 mW is 5.9% of the workload's 300.563 mW (at most 15%)

Four-state, floorplan, scan shift (4 slice chains, 34 top chains) and
withdrawn pass. ``make signoff`` ends ``failed: signoff-top
check-flat-timing``.

Flat setup improved from -54.51 ps (TNS -3,184.98 ps) to -2.04 ps on one
endpoint: ``u_slice_3/u_symbol_queue.cycle_q[6]`` through the slice's scan
output to the port ``scan_out[12]``, the same output that sign-off's top
timing meets by +6.5 ps with the slice view. The channel registers into the
slices, which failed by up to 54.51 ps in ``sarabande_cr-4``, now meet: the
column resets have +25.38 ps (column 1) to +150.92 ps, the strip resets
+78.62 ps and more. The likely reason, not traced path by path: with the
views' input limits, the ECO repaired the slow edges at the slice inputs,
which the views could not see before.

What the next run changes
-------------------------

Made after this run, not yet run on a routed top:

* The routed balance names each new delay cell's input pin in the tap net's
  SPEF section where the tap's pin was (``spef_pin_move.py``,
  ``eco_read_spef`` in eco_common.tcl). A dry run of the first round on
  this run's base database, with the real SPEF and stopped after the
  balance, reads 26.1 ps of wire and 23.7 ps for the first cell in front of
  ``clktap_gate_3`` (sign-off: 26.7 and 23.9 ps), adds 3 cells there
  instead of 6, and puts the group's registers at 503.6 and 524.5 ps
  against 511.5 and 530.7 ps for ``clktap_gate_0`` (SS, without derates).
  Other edited nets are read as before.
* The channel rule takes a pin's place from its shapes (``eco_pin_xy``).

Still to do: the two scan inputs on the far edge of a slice need a rule of
their own, since the channel rule tests only lines that cross a whole
slice; then ``make top-eco`` and sign-off again.
