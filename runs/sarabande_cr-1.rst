sarabande_cr-1: first routed top, GDS and full sign-off
=======================================================

The top of the frozen RTL (809d08a) went from synthesis to GDS on an empty
build folder, against the slice views of ``cr_slice-4``, with the 45 um west
column and the clock tree of ``sarabande_cr-trials-1``::

    make top-floorplan TOP_CORES=8
    make top-bumps
    make top-gds TOP_CORES=10
    signoff run signoff/sarabande_cr.toml --out build/signoff/sarabande_cr -j 8 --record

The first detailed route (8 threads) was killed by the kernel's OOM killer
at half of its first pass, 36 minutes in, when a CI trial and an ECO trial of
the slice ran beside it on the 47 GB machine; the router alone takes 20 GB.
It was started again with 10 threads and nothing else large beside it.

Flow
----

Synthesis gave 15,785 cells with the eight slices as black boxes.
Placement ended at 38.6 ps of worst slack with ideal clocks. The tree
balanced every group of sinks to between 487 and 531 ps at SS on placement
estimates, with the slices' registers 30 ps and the strip input registers
25 ps ahead by design::

    clock_balance: slice insertion 191.3 ps (172.5 to 210.1), target 524.3 ps
    [INFO RSZ-0046] Found 1715 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2496 hold buffers.
    worst slack max 15.6
    worst slack min 9.0

Within some groups the tree itself spreads the arrivals: 471 to 587 ps for
the registers on the middle channel's tap of the third column and for the
command bus, against a group mean of 524 ps. CUGR left 131 edges of
overflow, against 672 in the 45 um trial. Detailed routing started from
3,747 violations after its first pass.

The router went from 3,747 violations after its first pass to 510, 255, 23
and then two, and spent the rest of its 64 passes on those two without progress,
112 minutes at 10 threads in all (peak 25.8 GB). Both are one short at the
edge of ``u_slice_4``::

    violation type: Short
        srcs: inst:u_slice_4 net:net7758
        bbox = (170.1010, 81.4080) - (170.2800, 81.4400) on Layer M6

The GDS merge took the slice's eco variant (``cr_slice-5``). The delay
cells of the tree and their nets shared names (``clktap_gate_0_delay_0``),
which Yosys refuses when sign-off reads the netlist. ``clock_balance.tcl``
now names the nets apart, and the 222 nets of this database were renamed by
the same rule before sign-off (a one-off script on the routed database, so
a rebuild gives the same names from the flow).

Sign-off
--------

The run took 63 minutes at 10 threads, most of it in the DRC deck on 348 of
the die's 1,740 windows, and ended::

    figures: ... synth_cells=15777 die_area_um2=1.6816e+05 core_area_um2=1.6629e+05 cell_area_um2=3134.2
      wire_length_um=4.9283e+05 period_ns=0.941 setup_slack_ns=-0.008866 hold_slack_ns=-0.018712
    SIGNOFF FAIL sarabande_cr (not signed off): 17 passed; failed: equiv, rtl, structure, routing, power,
      ir, drc, lvs, slack, clocks, electrical, levels

Function (bench 16 of 16, gatesim 24 of 24, coverage, mutants), crossings,
grid, placement, macros, parasitics, corners, sdc, constrained and
exceptions passed. The failures:

* slack: setup -8.9 ps at SS on two endpoints (``bus_reset_n_q`` to
  ``u_cmd_bus.return_valid_q[2]``); hold -18.7 ps at FF on 269 endpoints,
  all from slice outputs into ``cr_out_merge`` (1.85 ns in all), and -5.4 ps
  at SS from ``scan_in[0]`` to a ``cr_stats`` scan input. The slices'
  registers sit about 13 ps after the top's at FF by the balance, and hold
  was repaired on placement estimates only.
* electrical: 218 pins over the 320 ps slew limit at SS, worst 882 ps,
  because no repair follows global routing; ``scan_out[32]`` has no port
  buffer.
* clocks: clock-pin slew of 193.6 ps at TT on 53 pins of the tree below the
  middle channel's tap of the third column (60 ps allowed), the same branch
  whose arrivals spread most at placement.
* routing and lvs: the router's short of VSS and ``net7758`` at
  ``u_slice_4``.
* drc: 343 markers of M4.W.3 (a vertical M4 width that is an even multiple
  of the minimum) around (248, 230) um, which stock blocks do not have.
* equiv: the 32 slice ``scan_in`` pins, which the RTL joins to the top's
  ``scan_in`` ports, are driven by the last top flop of each chain after
  stitching, and the configuration held only top ports.
* rtl: 169 registers' next states and 44 macro inputs differ from the RTL,
  and 884 RTL registers have no partner (``u_stats.count_event_q`` among
  them). The cause is the same 32 pins: with them held at 0 in the
  functional comparison (``[[inserted]]`` hold ``u_slice_*/scan_in``), both
  checks pass on this database. Synthesis merges the constant-address write
  ports of the statistics arrays into wide words, so their flops are
  numbered by wide word, and ``column_reset_n_q[0]`` is merged into
  ``bus_reset_n_q``. Both are proved equal once the pins are held.
* structure: ``reg_addr[1:0]`` are read by nothing, as the interface note
  says. The configuration now allows them, as the slice's does for
  ``cmd_addr``.
* power, ir and levels: each stopped on the slice's report, which the
  slice's second run (``cr_slice-5``) had emptied and was writing again::

      error run: macro.report: there is no file build/signoff/cr_slice/report.json

Once the slice's run had ended with PASS, those three and structure were run
again with the same database::

    signoff run signoff/sarabande_cr.toml --only structure,power,ir,levels --out build/signoff/sarabande_cr_2 -j 8

All four passed. Power is 283.6 mW at TT over the workload's window of full
traffic, 260.4 mW of it in the macros (the eight slices at 32.55 mW each from
their own run, and the SRAMs' typical-only model), so it is an estimate. The
drop is 3.32 mV (0.48%) on VSS and 2.88 mV (0.41%) on VDD, worst at a clock
buffer of the first north strip, and ``make check-ir-sum`` on the two
reports adds the slice's to 0.68% and 0.56% (2.5% allowed).

Project checks
--------------

Each ran on this database, with sign-off's netlist and SPEF of the top and
the slice views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock-tree``
     - pass: skew 98.2 ps and insertion 557.2 ps at SS, 83.2 and 401.7 ps
       at FF, over 41,349 sinks (limits 100 and 595)
   * - ``check-flat-timing``
     - fail: setup -8.87 ps at SS; hold -12.61 ps at SS, -18.85 ps at FF
       (TNS -1,728 ps), -3.77 ps in shift mode
   * - ``check-slvt``
     - pass: top 8.2%, flat 14.8%
   * - ``check-floorplan``
     - pass, slice utilization 54.1%, 34 chains, longest 1,326
   * - ``check-withdrawn``
     - pass
   * - ``check-scan-shift``
     - pass, 4 slice chains and 34 top chains, on the top's placed database
       of this run
   * - ``check-idle-power``
     - fail: Verilator's internal error while it builds the gate-level
       bench (V3Localize, at the bench's forked register check), so idle
       power was not measured


Not checked
-----------

The ECOs that these misses call for (hold cells on the routed top, the
short, the slews, the M4 widths) were not started. Flat hold inside the
slices was not judged against the slices' own 4 to 6 ps of hold slack. All
power and drop figures rest on the macros' typical-only models and are
estimates.
