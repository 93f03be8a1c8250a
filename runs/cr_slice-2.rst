cr_slice-2: clock tree, first route and a partial sign-off
=========================================================

The slice RTL of commit 4e405d4 (the same slice RTL as 8ffc035), read from a
``git archive`` copy, went through the whole flow for the first time, with
the clock tree of commit 389b246::

    make slice-gds NUM_CORES=6 SLICE_RTL=build/cr_slice/src-4e405d4/rtl

It placed at 23.9 ps worst slack with ideal clocks, 45,945 cells after
synthesis. The run found three faults of the flow, which are fixed for
``cr_slice-3``: two router violations between stacked queue macros, a setup
miss of 10.6 ps after extraction, and a supply grid that is too weak for the
slice at full load.

Clock tree
----------

The 274 ps of skew that ``cr_slice-1`` gave for the stock tree is not a skew.
``report_clock_latency`` with both corners loaded takes its minimum from the
fast corner and its maximum from the slow one. Read one corner at a time
(``flow/cr_slice/clock_groups.tcl``), the stock tree had 60 ps of skew at SS
and 47 ps at FF, but 490 ps of insertion delay at SS. Its path showed where
the time went::

    2   13.5  215.4   99.1  162.1 ^ u_ctrl.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    1    2.5   22.0   80.8  243.0 ^ clkbuf_regs_1_clk_dsp/Y (BUFx24_ASAP7_75t_L)

The gate was the RTL's ``ICGx1_ASAP7_75t_R``, two tree buffers stood in front
of it (the tree builder treats it as a macro sink), the tree was built with
the platform's clock wire estimate of 51 ohm/um, and the macros had a tree
of their own. We tried the hooks on the placement of ``cr_slice-1`` with the
tree builder's defaults otherwise, and judged each tree at placement:

.. list-table:: Tree trials on the cr_slice-1 placement, SS late arrivals
   :header-rows: 1

   * - trial
     - change
     - insertion (ps)
     - skew (ps)
   * - stock
     -
     - 490
     - 60
   * - A
     - ``ICGx4_ASAP7_75t_L``, M5 wire RC, macros hung on the register tree
     - 321
     - 37
   * - B
     - A, gate and ungated branch as separate roots beside the pin
     - 282
     - 30
   * - C
     - B with SLVT tree buffers
     - 252
     - 26
   * - D
     - C with clusters of 30
     - 259
     - 29
   * - E
     - C with clusters of 50 (one level less)
     - 252
     - 40

We kept C. On this run's placement the tree read 252 ps of insertion and
28 ps of skew at SS, and 146 ps and 22 ps at FF, with placement estimates.
The 107 ungated registers took seven delay cells to reach the gated mean
(``clock_ungated: 7 delay cells, gated mean 235.6 ps, ungated mean 234.4
ps``). Repair after the tree inserted 2,816 hold buffers, mostly for the
``in_*`` ports, whose minimum input delay is 0, and for the context store's
write data, whose macro hold is 50 ps.

Routing
-------

Global routing had no overflow, at 17.9% usage, and left setup at +0.1 ps
after repair. Detailed routing took 90 minutes and stopped after 64
iterations with two violations::

    violation type: Metal Spacing
        srcs: inst:u_symbol_queue.u_bank_2.u_macro net:u_symbol_queue.u_bank_0.read_data\[0\]
        bbox = (17.7760, 22.7040) - (17.8000, 22.7520) on Layer M4

``macros.tcl`` abutted the two queue macros of each stack. The lowest pin of
the upper macro, ``rd_out[0]``, is 0.048 um above its edge, and its wire
cannot keep 0.024 um from the obstruction of the macro below. The stacks now
have 0.48 um (ten M4 tracks) between the macros.

Timing after extraction
-----------------------

The sign-off timing check (``--only timing,power,ir``) read::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.010586 ns (at least 0), stage0_sc[2]$_DFFE_PP_/QN to
          u_ctx_store.u_bank_0.u_macro/wdata_in[22]; 5 of 10039 endpoints miss, by 0.0299 ns in all

Global route had repaired with no setup margin, and the extracted layout lost
about 11 ps on these paths. Repair now keeps 20 ps of setup margin. Hold was
7.7 ps at FF, within the 15 ps repair margin less the change at extraction.
The clocks, electrical, sdc, constrained and exceptions checks passed. Sign-off
read 197.7 ps of mean clock latency at SS, 26.5 ps of clock skew and 17.0 ps of
port skew.

Supply grid
-----------

We ran the flow's drop analysis (PSM) at TT on the built tree with the
default activity, which gave 159 mW. The worst drop was 89 mV, in the first
two rows above the west queue stack. The queue macros' grid had a halo of
2.0 um against the rows' 1.08 um, so those rows had no vias to the M5 straps
over their first 18 um. Elsewhere the drop was 10 to 20 mV against the 4.9 mV
that 0.7% allows. The power plan sized the grid for 57.7 mW. The
sign-off workload read only 13.45 mW, because it averages over configuration
and idle time, and the ir check passed at 0.26%. The full-load window of the
idle power check read 112.7 mW on the placed slice (commit 49e8676), which is
the figure the grid must carry.

We rebuilt the grid on the same placement and read the drop with the same
activity:

.. list-table:: Grid trials, PSM at TT, 159 mW
   :header-rows: 1

   * - trial
     - grid
     - worst drop (mV)
     - instances over 4.9 mV
   * - this run's grid, rebuilt
     - M5 0.12 um at 5.4 um, M6 at 5.4 um, queue halo 2.0 um
     - 74.6
     - 6,403
   * - g1
     - queue halo 1.0 um, M5 over the context cluster 0.312 um wide
     - 18.4
     - 6,312
   * - g2
     - g1, M5 at 2.7 um
     - 11.2
     - 367
   * - g3
     - g1, M5 and M6 at 2.7 um
     - 9.2
     - 92
   * - g5
     - g3, M5 0.216 um wide
     - 7.1
     - 34
   * - g6
     - g3, M5 at 1.35 um
     - 3.4
     - 0

Most of the drop is in the M1 rails between M5 straps, so the strap pitch
matters more than their width. ``pdn.tcl`` now builds g6, which scales to
about 2.4 mV at 112.7 mW.

Other checks
------------

On this layout placement, size, grid, crossings, macros, drc (36 of 169
windows) and lvs passed. Routing failed on the two violations above.
Structure failed on ``cmd_addr[0]`` and ``cmd_addr[1]``, which the slice
ignores by design. They are now listed under ``[[allow]]`` in
``signoff/cr_slice.toml``. The function group, equivalence and the rtl check
were not run on this layout.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan and placement
     - 34 min
   * - clock tree with repair
     - 9 min
   * - global route with repair
     - 13 min
   * - detailed route and fill
     - 91 min
   * - final report and GDS
     - 7 min
   * - sign-off timing, power and ir
     - 22 min
