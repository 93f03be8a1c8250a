cr_slice-1: first full synthesis, floorplan and placement
==========================================================

The first run of the complete slice RTL (commit 58a99bd, read from a copy made
by ``git archive`` so that edits in the working tree could not enter it)
through synthesis, floorplan and placement, at six threads::

    make slice-place NUM_CORES=6 SLICE_RTL=build/cr_slice/src-58a99bd/rtl

The flow is the one committed in d23e017. The core side was derived from the
netlist in this run and has been fixed in ``config.mk`` at the same value
since.

What it gave
------------

* Synthesis: 46,360 cells, of which 8 are macros and 4,670 are flops
  (all ``DFFHQNx1_ASAP7_75t_L``), 5,687 um2 of standard cells. SLVT is 20.9%
  of the cells after ABC.
* Floorplan: 6,027 um2 of cells with every flop counted as its scan flop, plus
  1,853 um2 of macros, gives a core of 123.12 um square at 52.0%, and a die
  of 125.28 um.
* Scan: 4,670 flops swapped to ``SDFHx1``. The clock gate is the only other
  sequential cell. Chains 0 to 3 hold 1,167, 1,168, 1,167 and 1,168 flops.
* Placement: 45,080 cells besides 2,019 taps and end caps, 5,953 um2, 51.9%
  of the core with the macros. SLVT is 15.4% of the cells.
* A global route of the placed database on M2 to M6 (outside the flow, with
  the platform's 0.25 adjustment) had no overflow, at 17% usage. The placer's
  own estimate was pessimistic (``Average top 0.5% routing congestion:
  1.2051``).

The timing after detailed placement, at the slow corner with the 5% derates,
the 28 ps setup uncertainty, placement parasitics, ideal clocks and the scan
flops in::

    tns max 0.00
    wns max 0.00
    worst slack max 8.94
    clk_dsp period_min = 932.06 fmax = 1072.89

Without the derates the worst slack would be 28.2 ps. Hold at the fast corner
was -5.2 ps before the tree, on the 50 ps hold of the queue macros' data
inputs.

Plan and run
------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - cr_slice-1
   * - standard cells after synthesis
     - 27,000
     - 46,352
   * - flops
     - 5,000
     - 4,670
   * - standard cell area (um2, scan flops)
     - 3,780
     - 6,027
   * - core side at 52% (um)
     - 104
     - 123.12
   * - placed WNS at SS (ps)
     - -47 or better
     - 0 (worst slack 8.9)

The count is 1.7 times the plan. The flops are as planned, so the difference
is combinational. Counted as Yosys gates before mapping (39,883 in all), the
four rotators hold 51% of the logic and ``cr_slicer_pd`` 29%. After placement
5,524 cells are buffers and inverters. The top's first placement
(sarabande_cr-place-1) already uses the 125.28 um slice.

Longest paths
-------------

Endpoints within 100 ps of failing, grouped by start and end register, with
the worst slack of each group in ps. All of them meet, but the first three
groups have less margin than the tree and routing usually take:

.. list-table::
   :header-rows: 1

   * - slack
     - endpoints
     - path
     - module and stage
   * - 8.9
     - 7
     - ``cmd_addr`` to ``u_ctrl.hold_q``
     - ``cr_slice_ctrl``: the command address is decoded in eight levels in
       the cycle it arrives, after 50% of the cycle outside
   * - 24.4
     - 90
     - ``u_symbol_queue.decision_sc`` to ``u_symbol_queue.out_data``
     - ``cr_symbol_queue`` and ``cr_pilot_check``, stage 58 to 59: decision
       table read, tag compare and quarter turn
   * - 26.6
     - 19
     - ``stage_sc`` to ``u_slicer_pd.stage5_word``
     - ``cr_slicer_pd``, stage 4 to 5: correction table read and bypass into
       the write-back word
   * - 41.7 to 80.5
     - 14
     - ``cmd_addr`` to ``u_ctrl.clock_on``, ``enable_rise``, ``enable``,
       ``in_enable``
     - ``cr_slice_ctrl``, the same decode
   * - 47.6
     - 12
     - ``u_rotator.stage7_symbols`` to ``u_slicer_pd.stage8_terms``
     - ``cr_slicer_pd``, stage 7 to 8: decisions and phase-error terms
   * - 49.9
     - 21
     - ``u_ctx_store.stage2_word`` to ``u_sincos.rising``
     - ``cr_phase_gen``, stage 2 to 3: lane phase additions
   * - 52.1 to 71.2
     - 100
     - ``u_rotator.stage5_*`` to ``u_rotator.stage6_*``
     - ``cr_rotator``, stage 5 to 6: the products
   * - 52.9
     - 29
     - ``u_ctrl.ctx_word`` to ``u_ctx_store.steal_word_q``
     - ``cr_ctx_store``: steal register capture

Registering the command fields before the decode in ``cr_slice_ctrl`` (they
are held a cycle before ``cmd_valid``, as ``cr_stats`` already uses) would
remove the worst group.

Checks
------

``scripts/check_withdrawn.py`` fails on the hand-written netlist in
``tests/cases``, and passes on this run's netlist and placed database::

    FAIL tests/cases/withdrawn_macro.v: instance u_macro of fakeram7_64x256
    PASS .../1_2_yosys.v: no fakeram7_64x256
    PASS .../3_place.odb: no fakeram7_64x256

``signoff run signoff/cr_slice.toml --early .../3_place.odb`` passed lock,
placement (taps), exceptions and constrained, and failed sdc in both modes::

    fail input_delay/func: cmd_addr[2], cmd_addr[3], cmd_addr[4] and 39 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.4705] ns as written at SS)
    fail driver/func: clk_dsp, cmd_addr[2], cmd_addr[3] and 178 more:
      driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The SDC is as intended. The configuration has no port budgets yet. With the
entries below added to a copy of it, the same early run gave SIGNOFF PARTIAL
with every check passed (sdc 20 of 20). They belong in
``signoff/cr_slice.toml``::

    [[timing.port]]
    name = "*"
    input_pct = [0, 30]
    output_pct = [0, 30]
    driver = "BUFx4_ASAP7_75t_L"
    load_ff = 5

    [[timing.port]]
    name = "in_*"
    input_pct = [0, 60]
    output_pct = [0, 60]

    [[timing.port]]
    name = "out_*"
    output_pct = [0, 60]

    [[timing.port]]
    name = "cmd_*"
    input_pct = [0, 50]

    [[timing.port]]
    name = ["rsp_*", "clock_on", "locked*", "evt_*"]
    output_pct = [0, 50]

Beyond placement
----------------

To try the post-tree hook, the same database went on through ``cts`` with the
stock tree. The hook read the SDC again with reference pins and repaired
setup from -50.5 ps to -1.0 ps (``in_data`` to ``stage0_data``, 54
endpoints), and hold to -7.2 ps after 54 hold buffers (``RSZ-0064``). The
tree itself is not usable yet: latencies run from 216 to 490 ps, a skew of
274 ps against the specification's 100 ps, and the ungated registers of
``cr_slice_ctrl`` sit at 433 ps. The tree is the next stage's work.

Not checked
-----------

* Routing, DRC, IR drop and the clock tree were not run in the flow.
* Every macro figure rests on the typical-only Liberty and is an estimate.
* The fast-corner RVT Liberty lacks some arcs of ``XOR2``, ``XNOR2`` and
  ``HAxp5`` that the slow one has (``STA-1111``), so the flow's hold figures
  at the fast corner are less exact for those cells.
* The scan chains were traced from ``scan_out`` back to ``scan_in`` in the
  database, but not shifted in simulation.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis (Yosys and ABC)
     - 3 min 38 s
   * - floorplan, macros, taps and grid
     - 3 min 30 s
   * - global placement
     - 12 min 26 s
   * - resizing
     - 3 min 6 s
   * - detailed placement
     - 3 min 55 s
   * - clock tree with the post-tree repair
     - 8 min 58 s

.. image:: cr_slice-1.png
   :width: 400
