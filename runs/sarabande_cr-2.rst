sarabande_cr-2: second routed top, with the output-strip advance and the ECO stage
==================================================================================

The top was rebuilt from synthesis against the slice views of ``cr_slice-6``
(the same files as those of ``cr_slice-5``), with three changes that the
misses of ``sarabande_cr-1`` called for:

* The south strip's taps, whose registers capture the slices' outputs, are
  clocked 40 ps ahead of the tree's target (``TOP_CLOCK_OUTPUT_ADVANCE``).
  In ``sarabande_cr-1`` those registers missed hold at FF by up to 18.7 ps
  on 269 endpoints, while setup from the slices had at least 161 ps to spare
  at SS.
* Each of the top's own chains (32 and 33) leaves through a port buffer of
  its own, placed beside the chain's last flop.
* The GDS merge takes the slice GDS of ``cr_slice-6``, whose register-file
  vias no longer break M4.W.3.

The build folder was lost with its machine before the ECO had run to its
end, and every stage was run again from the committed files on a new one,
slice included (``cr_slice-6``'s stages, whose sign-off gave the same
figures: setup +8.084 ps, hold +5.91 ps, 32.546 mW, 28 checks passed)::

    make slice-views NUM_CORES=8
    make signoff-slice SIGNOFF_CORES=4
    make top-gds TOP_CORES=10
    make top-eco TOP_CORES=14          (twice: see the ECO sections)
    make signoff-top SIGNOFF_CORES=10

Flow
----

The tree put the south taps where they were meant to be, 40 ps under the
target of 529.0 ps::

    clock_balance: clktap_south_0       264 sinks, 14 delay cells, slow mean  489.9 ps,  479.4 to  504.4, fast mean  286.7 ps
    clock_balance: clktap_south_1       264 sinks, 10 delay cells, slow mean  484.1 ps,  474.3 to  491.7, fast mean  290.7 ps
    clock_balance: slice insertion 191.5 ps (172.5 to 210.6), target 529.0 ps
    [INFO RSZ-0032] Inserted 2875 hold buffers.
    worst slack max 18.6
    worst slack min 9.8

CUGR left 135 edges of overflow on 498 nets (131 in ``sarabande_cr-1``).
Detailed routing ended clean: 3,596 violations after the first pass, then
485, 233, 22 and two shorts at the ``evt_pilot`` pin of ``u_slice_3``, where
a via into M5 met the slice's obstruction, which the router cleared in its
last passes. It took 2 h 12 min at 7 threads (peak 23.5 GB) in the first
build and 54 minutes at 10 threads in the second, with the same violation
counts, tree figures and overflow.

The flow's final report of the base variant shows what the ECO has to mend.
Its parasitics come from the routed wires, while the tree and the repair
after it worked from placement estimates:

.. list-table::
   :header-rows: 1

   * - figure, flow report of the base variant
     - sarabande_cr-1
     - sarabande_cr-2
   * - setup WNS at SS (ps)
     - -6.9 (2 endpoints)
     - -69.8 (1 endpoint, ``bus_reset_n_q`` over three placement buffers to the command bus)
   * - hold violations, TNS
     - 153
     - 677, -4,563 ps (worst -37.6 ps on a ``u_stats`` scan input)
   * - pins over the slew limit
     - 218
     - 256

One cause of the drift is in the clock nets. Although the platform's
global-route script sets the clock layers to M5 and above, CUGR routed more
than half of the clock wire below M5. In ``sarabande_cr-1`` the 662 clock
nets held 0.5, 3.6 and 3.9 mm on M2, M3 and M4, against 2.4, 4.1 and 0.9 mm
on M5, M6 and M7, while the tree was built and balanced with M5's resistance.
The slowest clock pins (193 ps at every corner) sit at the end of such
nets.

ECO, first try
--------------

``make top-eco`` runs ``flow/sarabande_cr/eco.tcl`` on the base variant's
final database with the flow's SPEF at SS and FF, and the SDC read again
on the routed tree. Before its reroute it gave::

    eco: before
    worst slack max -69.8
    worst slack min -32.5
    eco: 256 slew or capacitance violations
    eco: 13 clock nets reach a sink with an edge over 55.0 ps
    [INFO RSZ-0038] Inserted 274 buffers in 294 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 451 hold buffers.
    eco: repaired
    worst slack max 32.5
    worst slack min 8.0
    eco: 5 slew or capacitance violations
    eco: 852 new, resized or moved cells, 824 wires removed

The router went from 5,267 violations after its first pass to 226, 168 and
none, and the stage took 47 minutes at 14 threads. Sign-off of the result
(stopped once the figures below were in, before its DRC had finished) was
far from the script's estimate:

.. list-table::
   :header-rows: 1

   * - check, sign-off of the first ECO
     - result
   * - slack
     - setup -820.4 ps at SS on 328 of 9,352 endpoints (TNS -37.8 ns), the
       same path as before (``bus_reset_n_q`` to the command bus); scan
       output setup -563.7 ps (``u_slice_3/scan_out[1]`` to ``scan_out[13]``)
   * - electrical
     - 565 pins over the slew limit at SS (worst 1.285 ns), 210 outputs over
       their capacitance limit (worst 55.5 fF against 23.0)
   * - clocks
     - port skew 56.0 ps against 47.1 ps on 2 of 2,122 port registers
       (``u_out_merge.line_q[60]`` at 533.7 ps against a mean of 477.6 ps)
   * - equiv, crossings, gatesim, bench, power, grid, sdc and 10 more
     - pass

The cause was in the script, not the router. It did not bar the flow's
unused cells, so ``repair_design`` buffered 270 long wires with
``HB1xp67``, the weakest buffer of the kit; and the new nets had no
parasitics at all, since the SPEF knows only the old ones and nothing had
set a placement estimate (EST-0027, "Using wire load models", of which the
kit has none). The script's figures after repair therefore counted every new
wire as free. ``eco.tcl`` now applies the flow's ``DONT_USE_CELLS``; after
the clock split it runs ``estimate_parasitics -placement`` and reads the
SPEF again, so that the resizer estimates each net that it changes while the
SPEF stands for the rest; and it repairs slew and capacitance with 20%
margins, because a new net's route comes from FastRoute's incremental route,
which goes round the slices. A first version that set the estimate before
the clock split stopped in ``insert_buffer`` with EST-0104 (inconsistent
parasitics state), so the split now runs on the SPEF alone, as before, and
a split net keeps the SPEF of its whole old wire, which overstates its load.

The port-skew miss has another cause. ``u_out_merge.line_q[60]`` sits on
``net9343``, one of the 13 slow clock nets, and the ECO gave its group a
``BUFx12f_ASAP7_75t_SL`` that adds 43.5 ps of insertion at SS. Splitting a
net behind a new buffer adds a stage to its sinks; a clone of the net's
driver beside each group would mend the edge without it.

ECO, second try
---------------

The same stage with the corrected ``eco.tcl`` (48 minutes at 14 threads,
the router 39 of them, peak 25.2 GB)::

    eco: 13 clock nets reach a sink with an edge over 55.0 ps
    [INFO RSZ-0034] Found 387 slew violations.
    [INFO RSZ-0038] Inserted 388 buffers in 368 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 494 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco: repaired
    worst slack max 10.4
    worst slack min 8.0
    eco: 1 slew or capacitance violations
    eco: 956 new, resized or moved cells, 910 wires removed

The router went from 6,095 violations after its first pass to 224, 167, 1
and none. The flow's own report on the result reads setup -39.2 ps on 3
endpoints at SS, 123 slew misses, no capacitance miss and no hold miss.

Sign-off
--------

::

    make signoff-top SIGNOFF_CORES=10

The run took 39 minutes, most of it in the DRC deck on 348 of the die's
1,740 windows::

    figures: ... synth_cells=15777 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3352.3
      wire_length_um=4.9658e+05 power_mw=284.24 period_ns=0.941 setup_slack_ns=-0.03657 hold_slack_ns=0.001044
    SIGNOFF FAIL sarabande_cr (not signed off): 23 passed; failed: rtl, drc, lvs, record;
      open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - sarabande_cr-1
     - sarabande_cr-2
   * - slack
     - setup -8.9 ps (2 endpoints), hold -18.7 ps at FF (269 endpoints)
     - setup -36.6 ps at SS on 3 of 9,352 endpoints (``bus_reset_n_q`` to
       ``u_cmd_bus.return_valid_q[3]``, TNS -104.6 ps); every hold item
       passes
   * - electrical
     - 218 slew misses, worst 882 ps
     - 123 slew misses at SS (worst ``wire9310/A`` at 653 ps), 105 at TT,
       102 at FF; capacitance met
   * - clocks
     - clock-pin slew 193.6 ps on 53 pins
     - clock-pin slew met; port skew 57.3 ps against 47.05 ps on 2 of 2,122
       port registers
   * - routing, lvs
     - one short at a slice edge
     - clean (lvs failed only on its stale pending row)
   * - drc
     - 343 markers of M4.W.3
     - none judged (failed only on its stale pending row)
   * - equiv, rtl
     - fail (the slices' scan_in pins)
     - pass (rtl failed only on its stale pending row)
   * - ir, power, levels, bench, coverage, mutants, gatesim and the rest
     - pass
     - pass
   * - record
     - not recorded then
     - fails against the first run's figures in ``runs/signoff.csv``

The three stale rows were removed, and the figures of the checks that make
them were recorded afterwards::

    signoff run signoff/sarabande_cr.toml --only slack,power,size,placement --record -j 6 --out ...

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - fail: setup -38.45 ps at SS (TNS -116.91 ps, the same reset path);
       hold +20.50 ps at SS and +0.22 ps at FF in func mode; shift mode
       setup +682.86 ps at SS, hold -2.41 ps at FF (``scan_in[32]`` over
       ``hold9354`` to the SI pin of ``u_stats.count_q[0][0]``)
   * - ``check-clock-tree``
     - fail: skew 261.6 ps at SS and 177.3 ps at FF; insertion 576.1 ps at
       SS and 412.1 ps at FF passes
   * - ``check-idle-power``
     - pass: 16.652 mW idle (window 538 to 1,044 ns) against 298.509 mW at
       full load (42,281 to 45,046 ns), 5.6%, 99.4% of pins annotated;
       macros 8.250 and 283.137 mW (estimates)
   * - ``check-ir-sum``
     - pass: VSS 0.669%, VDD 0.606% (slice 0.201% and 0.145%, top 0.469%
       and 0.461%)
   * - ``check-scan-shift``
     - pass: 4 slice chains and 34 top chains on the final databases
   * - ``check-slvt``
     - pass: top 8.1%, flat 14.8%
   * - ``check-floorplan``, ``check-withdrawn``, ``check-four-state``
     - pass

The flat skew comes from one register. ``u_out_merge.idle_q[7]`` is the only
sink of ``clone_1_clktap_middle_3``, a copy of the tap buffer
``clktap_middle_3`` that first appears in the clock-tree stage's database.
The copy hangs on the branch net ``net9345`` ahead of the 11 delay cells
that ``clock_balance.tcl`` put in front of the tap, so the register is
clocked at 314.5 ps at SS against a latest 576.1 ps. The delay chains are
built for the tap buffers by name, and a copy made by the tree builder is
not one of them. Without that register the spread would be that of the
taps' balance, which this run did not measure.

Next
----

* ``clock_balance.tcl``: give a tap's copies the tap's delay chain (or hang
  their sinks on the tap), which reruns the top from its clock tree.
* ECO: clone a slow clock net's driver beside each far group of sinks, in
  place of a buffer in front of the group, so that no sink gains a stage;
  two port registers lost 43.5 ps that way.
* ECO: a second round on the routed top for the 123 slews and the reset
  copy's three endpoints, with routed wires for the nets of the first round.

Not checked
-----------

The 123 remaining slew misses were not traced net by net, so it is not
known how much of each comes from FastRoute's detours round the slices. The
DRC deck ran on 348 of 1,740 windows with the default draw. Power, drop and
every path through a macro rest on the macros' typical-only views and are
estimates.
