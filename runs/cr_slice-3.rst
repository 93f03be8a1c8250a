cr_slice-3: routed slice, GDS, views and full sign-off
=====================================================

The slice RTL of commit bb85981, read from a ``git archive`` copy, went from
synthesis to GDS and views with the flow of commits 024cc63 and 4612b03::

    make slice-gds NUM_CORES=6 SLICE_RTL=build/cr_slice/src-bb85981/rtl
    make slice-views NUM_CORES=2 SLICE_RTL=build/cr_slice/src-bb85981/rtl
    signoff run signoff/cr_slice.toml --out build/signoff/cr_slice -j 6

Against ``cr_slice-2`` the flow changed in four places: 0.48 um between the
stacked queue macros, the clock gate sized when it is placed, the denser
supply grid (M5 every 1.35 um, M6 every 2.7 um, wide M5 over the context
cluster, queue halo 1.0 um) and 20 ps of setup margin in repair. The RTL
also changed, with the command registered at the slice pins (fadfc30) and
the queue's decision lookup moved to stage 57 (57c0330).

Flow
----

Synthesis gave 46,236 cells and placement 21.0 ps of worst slack with ideal
clocks. The tree read 254 ps of insertion and 29 ps of skew at SS on
placement estimates, and repair after it inserted 2,953 hold buffers.
Global routing had no overflow::

    M2              352119        119497           33.94%             0 /  0 /  0
    M3              399996        145649           36.41%             0 /  0 /  0
    M5              282637         19741            6.98%             0 /  0 /  0
    Total          1595136        324953           20.37%             0 /  0 /  0

The denser grid took 12% of the routing resource, and usage rose from 17.9%
to 20.4%. Setup stood at 20.6 ps after the repair at global route. Detailed
routing ended clean after eight iterations (``Number of violations = 0``),
in 84 minutes.

Sign-off
--------

The whole run took 31 minutes and ended::

    figures: ... synth_cells=46236 ... cell_area_um2=6272.4 wire_length_um=1.9102e+05
      power_mw=13.425 period_ns=0.941 setup_slack_ns=0.035224 hold_slack_ns=0.006293
    SIGNOFF FAIL cr_slice (not signed off): 25 passed; failed: mutants, gatesim, record;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing, clocks, electrical, routing, drc, lvs, equiv, rtl, power and ir
passed. The worst hold at FF is on an input port (``cmd_addr[4]`` to
``u_ctrl.command_address_q[4]``, 6.3 ps), whose minimum input delay is 0 as
the port budget requires. Between registers the worst hold at FF is 9.7 ps and
at a macro pin 12.1 ps, both above the 4 to 6 ps that the top's flat timing
takes off. The drop was 0.87 mV (0.12%) at the workload's 13.4 mW.

The three failures do not come from the layout:

* gatesim, 24 of 24 runs: every run from the seeds 1 and 3 and from all ones
  stops at time 0, on the synthesized and on the final netlist alike::

      [0] %Error: cr_cmd_bus.sv:150: Assertion failed in sarabande_cr_tb.dut.u_cmd_bus.single_response: 'assert' failed.
      [0] %Error: cr_regs_dsp.sv:96: Assertion failed in sarabande_cr_tb.dut.u_regs_dsp.response_expected: 'assert' failed.

  Both assertions are in the top's RTL (``cr_cmd_bus``, ``cr_regs_dsp``) and
  are disabled by a registered reset, which starts at a random value. The
  runs from seed 2 pass on both netlists.
* mutants: 23 of 30 caught over all modules (85% needed), 19 of 20 in
  control logic. The survivors are in ``cr_ctx_store`` (steal and merge
  words), ``cr_slicer_pd`` (``pending_q``, ``slips_next``) and ``cr_slice``
  (``stage_tag``, ``locked``), and belong to the bench.
* record: ``runs/signoff.csv`` had no row for ``cr_slice``. A second whole
  run with ``--record`` writes it.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - cr_slice-2
     - cr_slice-3
   * - setup WNS at SS, sign-off (ps)
     - -10.6
     - 35.2
   * - hold WNS at FF, sign-off (ps)
     - 7.7
     - 6.3
   * - router violations
     - 2
     - 0
   * - clock insertion and skew at SS, extracted (ps)
     - 232, 30
     - 239, 32
   * - clock insertion and skew at FF, extracted (ps)
     - 138, 23
     - 143, 27
   * - port skew at SS, sign-off (ps)
     - 17.0
     - 19.7
   * - drop at the workload, sign-off (mV)
     - 1.79
     - 0.87
   * - SLVT share of the cells
     - 18.8%
     - 16.7%
   * - cell area (um2)
     - 8,169
     - 8,184

The extracted clock figures come from ``make slice-clock-report`` and the
SLVT share from ``scripts/check_slvt.py``.

Views
-----

``make slice-views`` wrote ``cr_slice.lef``, ``cr_slice_{slow,typical,fast}.lib``,
a SPEF for each corner and the final netlist ``cr_slice.v`` into
``build/cr_slice/views``, one openroad session a corner, with the SDC read
without its driving cell. The clock-to-output of ``clock_on`` at the smallest
load reads 402, 291 and 227 ps at SS, TT and FF, so no view carries another
corner's delays. The slow view gives the tree 170.7 to 208.4 ps from
``clk_dsp``.

Not checked
-----------

* Flat timing with the top, and the top's levels check, which reads this
  run's report.
* The drc deck ran on 36 of the 169 windows of 10 um. 34,282 markers lie in
  the 13 rules that stock blocks also break and are not judged.
* Every figure that involves the macros rests on their typical-only Liberty
  and is an estimate.
* The drop at sustained full load was only estimated with the flow's own
  analysis (``runs/cr_slice-2.rst``), because the workload averages over idle
  time.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan and placement
     - 30 min
   * - clock tree with repair
     - 8 min
   * - global route with repair
     - 13 min
   * - detailed route and fill
     - 84 min
   * - final report and GDS
     - 7 min
   * - views, three corners
     - 6 min
   * - sign-off, whole run
     - 31 min

.. image:: cr_slice-3.png
   :width: 400
