Sarabande-CR project checks
===========================

``signoff`` judges each level on its own: function, logic, timing in every
mode and corner, layout, power and IR drop. The specification's targets that
it does not measure are checked by the scripts below, which ``flow/checks.mk``
runs as make targets. Each one reads the files that the flow and ``signoff``
leave under ``build/``, takes every input from a make variable, and writes its
own files under ``build/checks/``. A script fails with a non-zero exit and a
line starting with ``FAIL`` when an input is missing or unreadable, when a
tool crashes, stops or runs past its time-out, or when a line of a report
cannot be read. None of them can pass without having measured.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
     - reads
   * - ``check-four-state``
     - ``scripts/sim_four_state.py``, ``tests/four_state_tb.sv``
     - no unknown output after reset has acted
     - the top RTL of ``design.json``, the macro models, the kit's ICG model
   * - ``check-slvt``
     - ``scripts/check_slvt.py``
     - SLVT at most 25% of standard cells
     - ``NETLIST``: a netlist or database of each level
   * - ``check-clock-tree``
     - ``scripts/check_flat_sta.py``, ``check_clock_tree.tcl``
     - ``clk_dsp`` skew at most 100 ps, insertion delay at most 595 ps
     - final netlist and SPEF of each level, the top SDC
   * - ``check-flat-timing``
     - ``scripts/check_flat_sta.py``, ``check_flat_timing.tcl``
     - no negative setup or hold slack, every driver annotated
     - final netlist and SPEF of each level, the top SDC
   * - ``check-ir-sum``
     - ``scripts/check_ir_sum.py``
     - slice drop plus top drop at most 2.5% on each rail
     - ``report.json`` of both levels' sign-off runs
   * - ``check-idle-power``
     - ``scripts/check_idle_power.py``
     - idle standard-cell power at most 15% of full load
     - final netlist and SPEF of each level, the bench's idle and workload runs
   * - ``check-scan-shift``
     - ``scripts/sim_scan_shift.py``
     - every chain shifts a pattern in exactly its traced length
     - placed or routed database of each level, the kit's cell models
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - slice utilization 50 to 58% of the core, and the floorplan and scan targets
     - ``6_final.odb`` and ``config.mk`` of each level
   * - ``check-withdrawn``
     - ``scripts/check_withdrawn.py``
     - no ``fakeram7_64x256`` anywhere
     - synthesized netlist, placed and final database of each level, the slice views' netlist

Utilization has no script of its own. ``scripts/check_floorplan.py`` holds the
slice to 52% (cells, taps and macros over the core, 2 points below and 6
above) with the other floorplan targets. The landing checks run it on the
placed slice, and ``check-floorplan`` runs it again on the final databases of
both levels, where fill cells are left out of the count.

The figures below come from the databases that existed when the scripts were
written: the slice of run ``cr_slice-2`` after global placement
(``3_3_place_gp.odb``), placement (``3_place.odb``), clock tree synthesis
(``4_cts.odb``) and routing (``6_final.odb`` with the flow's ``6_final.v`` and
``6_final.spef``), and the top of run ``sarabande_cr-place-3``, which was
placed against views of the placed slice. The top has no final database yet, and ``signoff``
has written no report for either level, so the hierarchy has not been judged
by the clock-tree, flat-timing, IR and power checks.

The routed levels of runs ``cr_slice-5`` and ``sarabande_cr-1`` have since
been judged by every check. Their figures are in those records and in the
README: the clock tree passes flat (98.2 ps of skew and 557.2 ps of
insertion at SS), flat timing fails by up to 18.85 ps of hold at FF, the IR
sum is 0.68%, SLVT is 14.8% flat, and the idle-power check could not build
its gate-level bench (Verilator's internal error).

Runs ``cr_slice-6`` and ``sarabande_cr-2`` (the top after its ECO stage)
were judged by every check again. The idle-power check now builds and passes
on the whole hierarchy (5.6% of full load), scan shift passes on both final
databases, and the IR sum is 0.67%. Flat timing misses setup by 38.45 ps at
SS and one scan input's hold by 2.41 ps at FF, and the clock tree fails on
skew (261.6 ps at SS), which one register on a copy of a tap buffer sets.

Trial on the inputs of the routed top
-------------------------------------

Before the routed top existed, we ran each check on what it will read there,
so that none stops at the top for a reason of its own. The slice is the
routed slice of ``cr_slice-3`` with its views. The top is ``3_place.odb`` of
the placement at commit ``d573cb0``, placed against those views, whose
netlist OpenROAD wrote for the checks that read one.

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - result
   * - four-state
     - RTL of ``d573cb0``
     - pass, 9,336 ``clk_dsp`` edges, 1,085 ``cfg_clk`` edges and 133 register reads
   * - SLVT
     - slice ``6_final.odb``, top ``3_place.odb``
     - pass, slice 16.7% (8,061 of 48,373), top 6.1% (1,137 of 18,731), flat 16.2% (65,625 of 405,715)
   * - IR sum
     - sign-off report of ``cr_slice-3``
     - slice 0.125% on VDD and 0.089% on VSS; fails, as it must, for want of the top's report
   * - flat timing
     - slice views alone, slice SDC
     - pass, setup 35.22 ps and hold 13.33 ps at SS func, hold 6.16 ps at FF func, hold 2.01 ps at FF shift; every loaded driver annotated
   * - clock tree
     - slice views alone, slice SDC
     - pass, 32.1 ps skew and 238.9 ps insertion at SS, 34.9 and 167.5 ps at FF, over 4,686 sinks
   * - clock tree
     - top ``3_place.odb`` netlist with the slice views
     - linked, slice SPEF read into all eight instances, 41,349 sinks of which 96 macro clock pins; fails with 716.9 ps of skew, since the top has no tree yet
   * - floorplan
     - slice ``6_final.odb``, top ``3_place.odb``
     - pass, slice utilization 54.0% (50 to 58%)
   * - withdrawn macro
     - both levels' synthesized netlist and placed database, slice ``6_final.odb`` and views netlist
     - pass

The placed top has no extracted parasitics, so its SPEF in the clock-tree
trial was a file with one net, and the figures say nothing about the top's
tree. One session took 464 s at two threads, most of it in reading the
slice SPEF eight times.

Four-state reset
----------------

Icarus runs the whole top RTL with its own bench, twice. Both resets are
asserted from time zero with both clocks running. In the first power-up
they are held for 32 ``cfg_clk`` cycles, and ``rst_dsp_n`` rises one
``clk_dsp`` edge after ``cfg_rst_n``. The second is the shortest legal one:
``cfg_rst_n`` is held for 16 ``cfg_clk`` cycles and ``rst_dsp_n`` for 35
``clk_dsp`` cycles, just over the four ``cfg_clk`` cycles that the two
resets must share at power-up (interface, *Requests that meet*).
From the 16th edge of each clock after reset asserts, which is the shortest
legal reset, every output of that clock is sampled at each falling edge and
must be 0 or 1: ``out_valid``, ``out_sc``, ``out_pilot``, ``out_data`` and all
34 ``scan_out`` bits on ``clk_dsp``, ``reg_ack`` and ``reg_rdata`` on
``cfg_clk``. After release the inputs carry known traffic, and the bench reads
``ID``, ``CLOCK_ON`` and the eight status and provisioning registers of every
slice twice: with no subcarrier provisioned, and with subcarrier 0 of slice 0
enabled from a written shadow word. Every read must complete within 64
``cfg_clk`` cycles and return no unknown bit.

Icarus 13 cannot parse the implication operator of a concurrent assertion
(``syntax error`` at ``rtl/cr_regs_dsp.sv`` line 97 and ``rtl/cr_stats.sv``
line 143). The script therefore blanks every ``assert property`` statement in
run-time copies of the RTL, keeping the line numbers, and compiles those. The
assertions stay in force in the Verilator bench. Icarus also notes that an
``always_comb`` with a constant part select becomes sensitive to the whole
vector, which changes no result, so that note is accepted. Any other message
of the compiler fails the check.

On the RTL of commit ``bb8fe48`` the check passed: 9,336 ``clk_dsp`` edges,
1,085 ``cfg_clk`` edges and 133 register reads were judged, with slice 0
counting 44 blocks and 7 pilots while its subcarrier ran.

It was seen to fail with ``tests/cases/four_state_bad/cr_reset_sync.sv``, a
reset synchronizer without its asynchronous clear, put in place of the real
one by ``--replace``::

    UNKNOWN clk_dsp edge 16 at 15056 ps: out_valid = x
    HUNG access to 0000: no reg_ack within 64 cfg_clk cycles
    FAIL four-state: 249911 unknown or missing values

From commit ``30961fb`` the check failed on the design itself::

    UNKNOWN clk_dsp edge 351 at 330291 ps: out_sc = xxxxxxxxxxxxxxxxxxxxxxxx
    FAIL four-state: 249685 unknown or missing values

Runs ``sarabande_cr-12`` (commit ``34de536``) and ``sarabande_cr-13``
(commit ``3eabd6d``) gave that count over 78,573 ``clk_dsp`` edges, 9,229
``cfg_clk`` edges and 133 register reads. The register port then kept an
access that a ``cfg_clk`` reset cut until the DSP side had answered it, also
while both resets were asserted, so ``held_q``, ``request_q`` and ``cut_q``
of ``cr_regs`` started unknown, the unknown command reached the slices once
the resets ended, and the outputs were unknown 62 cycles later. A kept
access cannot be told from the power-up state while both resets are
asserted, so the port now drops it in that state (interface, *Requests that
meet*, Both resets). On that RTL (commit ``07ebb6f``) the check passes::

    power-up held:
      cfg_rst_n held 32 cfg_clk cycles, rst_dsp_n released after it
      judged 8095 clk_dsp edges, 939 cfg_clk edges and 133 register reads
    power-up short:
      cfg_rst_n held 16 cfg_clk cycles, rst_dsp_n 35 clk_dsp cycles
      judged 7959 clk_dsp edges, 923 cfg_clk edges and 133 register reads
    PASS four-state: no unknown output after reset has acted, in both power-ups

The drop needs the two resets together for long enough to reach the DSP
side through its synchronizer. With ``rst_dsp_n`` held for only 16
``clk_dsp`` cycles at power-up (``--short-dsp-cycles 16``), which is legal
for a reset in operation but shorter than the power-up overlap, the DSP side
leaves reset first, takes the request with its power-up contents, and the
second power-up fails::

    FAIL four-state: short: 231138 unknown or missing values

With 28 cycles it passed, so the 35 cycles of the check leave some margin.

The check does not cover resets in mid-traffic, a reset of one domain alone,
or the other subcarriers and register collisions, which the bench tests
without four-state values. It simulates RTL, so an unknown that only the
netlist produces is left to ``signoff``'s gate-level runs.

SLVT share
----------

Cells are counted by master name. A standard cell ends in ``_L``, ``_R`` or
``_SL``, and an SLVT cell in ``_SL``. Taps, fill and decap cells are left out,
because they carry no logic and would dilute the share. Macros are left out,
and a master that is neither a kit cell, a macro nor a given level fails the
check. Given the slice and the top, the top is also judged flat, with each of
its eight ``cr_slice`` instances counted as the slice.

.. list-table::
   :header-rows: 1

   * - database
     - SLVT cells
     - share
   * - slice, synthesized netlist of the first full run
     - 11,384 of 45,945
     - 24.8%
   * - slice, ``4_cts.odb``
     - 8,984 of 47,839
     - 18.8%
   * - slice, ``6_final.odb`` and ``6_final.v``
     - 9,001 of 47,946
     - 18.8%
   * - top, ``sarabande_cr-place-3``
     - 1,091 of 19,055
     - 5.7%
   * - flat, ``sarabande_cr-place-3`` with eight ``6_final.odb`` slices
     - 73,099 of 402,623
     - 18.2%

The routed slice holds 60,634 fill and tap cells. Counted as cells, they would
bring its share down to 8%.

It was seen to fail on two hand-written netlists in ``tests/cases/slvt_bad/``::

    FAIL  slvt_heavy: 2 of 4 standard cells are SLVT, 50.0% (at most 25%)
    FAIL  slvt: tests/cases/slvt_bad/unknown_cell.v: 1 instance(s) of sky130_fd_sc_hd__buf_1, which is no kit cell, macro or given level

The share is of cell count, as the specification states it, not of area or
leakage.

Flat clock tree and timing
--------------------------

OpenSTA reads the Liberty of each corner (the flow's SS and FF releases of
LVT, RVT and SLVT, and the macros' typical views), the slice's final netlist
and the top's, links ``sarabande_cr``, and reads the top's SPEF and the
slice's SPEF once for each ``cr_slice`` instance found in the netlist
(``read_spef -path``). It then reads the committed top SDC in the mode asked
for, with the clock tree built and every clock propagated.

The slice comes from its views, which the top was built against:
``build/cr_slice/views/cr_slice.v`` and ``cr_slice_slow.spef`` or
``cr_slice_fast.spef`` (``{view}`` in the SPEF name). The top's netlist and
SPEF are ``signoff``'s ``layout/final.v`` and ``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef``. The check fails unless the slice SPEF reaches
all eight instances.

Current inputs
--------------

Until run ``sarabande_cr-2`` the top's netlist and SPEF were taken from
``signoff``'s folder whenever it held them, even from a run on an older
database, and else from the flow. Now every check that reads files derived
from a final database first runs ``scripts/check_current.py``: the
databases must be those that the files describe, and the files must be
there and not older than them. A record tells what a file describes:
``signoff``'s ``report.json`` lists the SHA-256 of every input it read, and a
stage stamp lists the hash of every input of its stage. So the flat timing,
clock-tree and idle-power checks need ``build/signoff/sarabande_cr/report.json``
to record the top's current ``eco/6_final.odb`` and the slice views' stamp to
record the slice's current one (run ``make signoff-top`` first); the IR sum
needs both levels' reports to record their current final databases; the
others read the final databases themselves and need only find them. It fails
on ``tests/cases/current_bad/``, whose report records the hash of an earlier
database (``make check`` runs this as ``current-bad``)::

    FAIL  tests/cases/current_bad/report.json describes another tests/cases/current_bad/final.odb than the build holds; rerun the step that writes it
    FAIL  tests/cases/current_bad/missing.v is missing


Two settings are added to the SDC:

* The macros have a typical view only. The slice SDC derates them by 10%, but
  the top SDC is written for a netlist without them, so the script sets the
  same derate on both macro masters.
* OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
  shift mode every register behind a clock gate would be untimed. The SE pins
  of all clock gates are set to unknown (``set_logic_dc``) in shift mode,
  which times those registers as gated.

A register clock pin that no clock edge reaches fails both checks, because
its paths would go untimed.

For the clock tree, the sinks are the ``clk_dsp`` clock pins of every
register and every clock pin of every macro in the hierarchy, in func mode,
where each clock gate follows its enable. The late arrival of the rising edge
is taken at each sink, with the SDC's 5% derate, so both figures sit about 5%
above nominal. Insertion delay is the latest arrival, and skew is the latest
less the earliest over all sinks, which is stricter than the skew between
launching and capturing pairs.

For timing, each corner (SS, FF) and mode (func, shift) gets its own session.
The worst setup and hold slack, with recovery and removal, must not be
negative, and ``report_parasitic_annotation`` must find no unannotated or
partially annotated driver with a load. A driver whose net has no load, such
as the unread ``cmd_addr[1:0]`` of the slice, has nothing to annotate and is
only counted.

No top netlist exists yet, so both checks have run on the routed slice alone,
with its own SDC in place of the top's, from the flow's ``6_final.v`` and
``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - corner
     - skew (ps)
     - insertion (ps)
     - setup WNS func (ps)
     - hold WNS func (ps)
     - setup WNS shift (ps)
     - hold WNS shift (ps)
   * - SS
     - 29.8
     - 231.8
     - -10.59
     - 18.63
     - 3628.46
     - 19.44
   * - FF
     - 29.6
     - 161.9
     - 148.78
     - 7.60
     - 3774.19
     - 6.80

The slice misses setup by 10.59 ps at SS in func mode, on the path from
``stage0_sc[2]`` to the write data of ``u_ctx_store.u_bank_0.u_macro``. All
4,683 sinks are 4,671 registers and 12 macro clock pins, and every loaded
driver is annotated.

Before routing, the same checks ran on ``4_cts.odb`` in OpenROAD with
parasitics estimated from placement (``--odb``). They gave 55.8 ps of skew and
292.6 ps of insertion at SS, -5.43 ps of setup slack at SS and -14.19 ps of
hold slack at FF, so the estimate was pessimistic on skew and optimistic on
setup.

The whole hierarchy was linked and timed once from the synthesized netlists
without parasitics (``--no-parasitics``, which never passes), to try the
linking: 41,322 ``clk_dsp`` sinks, 96 of them macro clock pins, and 16 clock
gates in shift mode.

Both checks were seen to fail on ``tests/cases/flat_sta_bad/``, a slice of
two flops whose second clock runs through ten buffers, with its own SDC and a
SPEF that leaves out one net::

    FAIL  func SS: skew 272.4 ps (at most 100)
    FAIL  func SS: hold WNS -223.01 ps, TNS -249.03 ps
    FAIL  func SS: 1 loaded drivers without parasitics, such as u_late/QN (0 drivers with no load)

Neither check covers ``cfg_clk``, clock pulse width, slew, capacitance or
crosstalk. Timing across the ``cfg_clk`` crossing is as bounded by the top
SDC's exceptions.

IR drop over the levels
-----------------------

``signoff``'s ``ir`` check gives one item for each supply net
(``drop/VDD``, ``drop/VSS``) with its drop as a share of the supply, and holds
each level to its own share (0.7% for the slice, 1.8% for the top). The
script adds the two levels' drops rail by rail and holds the sum to 2.5%. A
level whose report has no ``ir`` check, no drop for a net, or a worst drop
that differs from its ``ir_drop_pct`` figure fails the check, as do levels
with different supply nets.

The top has no sign-off report yet. The slice's, from ``signoff`` on
``cr_slice-2``, reads 0.234% on VDD and 0.255% on VSS, which leaves the top
2.27% on each rail. Read with a hand-written top report of 1.62% and 1.60%, it
gives 1.854% and 1.855%. The check was seen to fail on two hand-written
reports in ``tests/cases/ir_sum_bad/``::

    FAIL  VDD: 2.570% (cr_slice 0.950% (own limit 0.7%, fail) + sarabande_cr 1.620% (own limit 1.8%, pass)), at most 2.5%
    FAIL  ir-sum: tests/cases/ir_sum_bad/not_run.json: the run of sarabande_cr has no ir check (not run: True)

The sum takes each level's worst point, wherever it lies, so it can only
overstate the drop at any one cell.

Idle power
----------

The bench's own ``idle`` and ``workload`` runs give the activity. The script
builds the bench in Verilator with the final netlists in place of the RTL
they implement, cell functions from the kit's Liberty through Yosys, a latch
model for each clock gate, and the macro models. Each run is simulated three
times: once to the end, where it must print ``BENCH PASS`` and its window
(``FIGURE steady_from_ns`` and ``steady_to_ns``), and twice with a SAIF trace
that stops at either end of the window. The counts of the later trace less
those of the earlier one give the window's activity. Verilator writes the
activity of nets, while OpenSTA takes that of pins, so the script writes each
cell of a netlist as an instance whose pins carry the activity of their nets.
At least 95% of the pins must be annotated.

OpenSTA then reads the typical corner (TT), the netlists and their SPEF
(for the slice, the views' ``cr_slice.v`` and ``cr_slice_typical.spef``), the
top SDC in func mode, and the window's SAIF, and reports power. Standard-cell
power is the sequential, combinational and clock groups, without the macros.
The idle figure must be at most 15% of the workload's.

We turn tracing off inside the cell and macro models and the RTL that holds
no netlist, because tracing the internals of every cell model took the
Verilator front end past 17 minutes and 12 GB before we stopped it. The build
still takes 23 to 28 minutes for the slice netlist, and the three runs of
each test about two minutes.

No top netlist exists yet, so the check ran on the routed slice alone
(``6_final.v`` and ``6_final.spef`` of the flow), with all eight slices
simulated as that netlist and the power taken for ``u_slice_0`` under the
slice SDC. The macros have a typical view only, so these are estimates:

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - clock group (mW)
     - macros (mW)
     - pins annotated
   * - ``workload``
     - 25,361 to 28,126
     - 33.846
     - 8.000
     - 35.386
     - 99.3%
   * - ``idle``
     - 538 to 1,044
     - 0.605
     - 0.295
     - 1.031
     - 99.3%

``signoff``'s power check on ``cr_slice-2`` reads 13.45 mW for the slice,
8.19 mW of it in the macros, because it averages the whole workload run,
provisioning included. This check takes the bench's steady window, which is
full load.

Idle standard-cell power is 1.8% of full load. The slice's clock gate stays
closed through the idle window, so what is left is leakage, the registers on
the ungated clock and the tree above the gate. The macro figure at full load
agrees with the 34.3 mW of the power plan for one slice's eight macros.

An earlier run on the placed slice (``3_place.odb``, with parasitics
estimated from placement) gave 112.657 mW at full load, 97 mW of it in the
registers. Without a clock tree, one net drives every clock pin, and its slew
inflates the registers' internal power, so a placed database says little
about power.

It was seen to fail with ``tests/cases/idle_power_bad/open_clock_gates.v``,
models of the two clock-gate cells in use (``ICGx1_ASAP7_75t_R`` in the top's
RTL, ``ICGx4_ASAP7_75t_L`` in the routed slice) that never close, given in
place of the generated ones by ``--cell-model``. The bench still passed both
runs::

    FAIL  cr_slice: idle standard-cell power 14.702 mW is 43.4% of the workload's 33.846 mW (at most 15%)

On the placed slice, which has no clock tree, the same gates read only 9.4%,
so the routed netlist is needed to see this fault. The clock tree is most of
what an idle slice with an open gate burns.

On the whole hierarchy of run ``sarabande_cr-2`` (the top's final netlist
and sign-off SPEF at TT, every slice as the views' netlist and SPEF), the
Verilator build took 15 minutes, and the check read::

    note  idle: window 538 to 1044 ns (506 ns), standard cells 16.652 mW, macros 8.250 mW, 99.4% of pins annotated
    PASS  sarabande_cr: idle standard-cell power 16.652 mW is 5.6% of the workload's 298.509 mW (at most 15%)

The check covers only the bench's two runs, at the typical corner, and counts
no glitches, since the simulation has no delays. The idle window is the
bench's, 506 ns long, so slower idle effects than that are not seen.

Scan shift
----------

OpenROAD writes each level's database as a Verilog netlist and traces every
chain from ``scan_in[c]`` to ``scan_out[c]`` through scan flop ``SI`` pins,
buffers, inverters and lockup latches, and at the top through the slices'
chains, whose lengths come from the slice. Icarus then simulates the netlist
with the kit's Verilog cell models at 100 MHz, with ``scan_en`` and
``test_mode`` high, so that every clock gate is open and the reset
synchronizers are bypassed. A random pattern goes into every chain, and each
chain must give it back, plain or inverted, exactly its traced number of
cycles later, over at least 48 known bits. A scan flop that no chain reaches
fails the check.

The kit models only the R flavour, so the script makes L and SL copies by
name at run time. The flip-flop outputs get 20 ps of delay in that copy,
because with zero delays a register behind a deeper clock buffer takes its
neighbour's new value.

.. list-table::
   :header-rows: 1

   * - database
     - chains
     - result
   * - slice, ``3_3_place_gp.odb``, ``3_place.odb`` and ``6_final.odb``
     - 4
     - 1,167, 1,168, 1,168 and 1,168 flops, every pattern back in time
   * - top, ``sarabande_cr-place-3`` with the slice's ``3_place.odb``
     - 34
     - chains 0 to 31 of 1,215 to 1,295 flops through the slices, chain 32 of
       1,071 top ``clk_dsp`` flops and chain 33 of 91 ``cfg_clk`` flops, every
       pattern back in time

The slice takes about 5 minutes in Icarus and the top about 45.

It was seen to fail on ``tests/cases/scan_shift_bad/scan_enable_open.v``, a
chain of four scan flops behind a clock gate in which one flop has its scan
enable tied low::

    FAIL  scan_enable_open chain 0: traced 4 flops, the pattern arrives after none

The same netlist with the scan enable connected passes with the pattern back
after 4 cycles.

The check covers shift only. Capture, the scan-in and scan-out timing and
fault coverage are not simulated, and the cell models run without the kit's
timing.

Full sign-off run
-----------------

``make signoff`` rebuilds both levels from the committed files and judges
them. Each step is a make call of its own, with its log in
``build/signoff/make/``, and runs in three phases:

.. list-table::
   :header-rows: 1

   * - phase
     - step
     - what it runs
   * - 1, slice
     - ``slice-views``, ``slice-handoff``, ``signoff-slice``
     - the slice flow from synthesis to GDS and its ECO, its views (one
       session a corner), the hand-off copies with their header, and
       ``signoff run signoff/cr_slice.toml --out build/signoff/cr_slice``
   * - 1, beside the slice
     - ``top-route``
     - the top flow from synthesis to detailed routing, against the
       committed slice views (``views/cr_slice``, stripped of their header
       under ``build/sarabande_cr/committed_views``)
   * - 2
     - ``top-hold``, ``signoff-top``
     - the top's GDS against the rebuilt slice GDS, the ECO's two rounds on
       the routed top and its hold round, then ``signoff run
       signoff/sarabande_cr.toml --out build/signoff/sarabande_cr``
   * - 3
     - ``check-four-state`` to ``check-withdrawn``
     - the checks of the table above, side by side (each reads only the final
       databases and the sign-off reports), listed in the table's order

The top's sign-off holds the committed views equal to the rebuilt ones (its
``rebuilt`` check), so a change that moves the slice's views is built and
committed first (``make slice-handoff-commit``).

The two levels' detailed routing can overlap in phase 1. The top's takes
23.5 GB at its peak and the slice's ECO route about 15 GB, so on a machine
of 48 GB nothing else heavy may run beside ``make signoff``: in the first
attempt of run ``sarabande_cr-10`` a landing check run beside it (the
slice's placement and both levels' function checks) pushed the machine out
of memory, and the kernel killed the top's router.

A failed step does not stop the run. Each step prints one ``PASS`` or
``FAIL`` line with its time, a failure also the last ``FAIL``, ``SIGNOFF``
and ``stage`` lines of its log, and the run ends with the list of failed
steps and a non-zero exit if there is one. A step that cannot run, for a
missing input, a crash or a time-out, fails like any other. A sign-off step
passes only on ``SIGNOFF PASS``, because ``signoff`` exits 0 for ``OPEN`` and
``PARTIAL`` too.

In phase 1 the slice's steps get ``SIGNOFF_SLICE_CORES`` threads (8, the
count that built the committed views) and ``top-route`` gets
``SIGNOFF_CORES`` (default 4), since the top's stages before detailed
routing run mostly on one thread and the slice is done before the top's
detailed routing starts (in run ``sarabande_cr-11`` that no longer held:
the slice's chain took 85 minutes at 8 threads and the top's flow 72, and
the top's ECO stage waited 24 minutes for the slice's sign-off); phase 2
gets ``SIGNOFF_CORES``. A step's count is its ``NUM_CORES``, ``TOP_CORES`` and
``signoff -j``; the checks keep their own settings (at most 4 threads each).
The run takes hours. In run ``sarabande_cr-11`` at ``SIGNOFF_CORES=14``,
phase 1 took 5,811 s and the top's ``top-hold`` 6,814 s, 12,635 s to the
end of the hold round against 12,381 s for the same steps one after the
other in release 1.0's serial rebuild; the top's sign-off (1,721 s with the
drawn checks at 14 threads) and the checks (the longest, ``check-idle-power``,
1,470 s) come on top, 15,826 s (4 h 24 min) in all, against 15,275 s for release
1.0's serial rebuild.

A stage that reruns removes the results of every later stage first (next
section), so a level that fails part way leaves no older database behind for
the sign-off and the checks to judge.

Stage stamps
------------

ORFS decides by file dates, so a checkout, a copy or a ``touch`` reruns
stages whose inputs have not changed, and a changed hook script that is no
make prerequisite reruns nothing. Each stage of the slice flow (synthesis,
floorplan, placement, clock tree, global route, route, GDS, the ECO on the
routed slice and views) is therefore keyed on content. ``scripts/stage_stamp.py`` runs before the
stage's ORFS target and hashes its inputs (SHA-256):

* the level's ``config.mk`` and SDC, and the platform copy (its
  ``WITHDRAWN.txt`` and ``copy_platform.py``);
* the make settings on ORFS's command line (``DONT_USE_CELLS``,
  ``FLOW_HOME``), but not the thread count;
* the result files of the stage before, or for synthesis the RTL files that
  ORFS lists in ``VERILOG_FILES``;
* the hook scripts that the stage's ORFS steps source, listed by stage in
  ``flow/cr_slice/rules.mk``.

The stamp is ``build/cr_slice/stamps/STAGE``, one line per input with its
hash. When the hashes match and the stage's results exist, nothing runs and
no file is touched. When they match and a result is missing, the stage is
resumed, because its partial results come from the same inputs. When they
differ, the script names the changed inputs, removes the stage's results and
those of every later stage, writes the new stamp and runs the stage. ORFS is
given every input as an old file (``make -o``), so that it does not redo the
stage, or an earlier one, for a newer date.

Some cases need care:

* Results without a stamp, built before the stamps or by hand, are refused
  and kept. ``STAGE_ADOPT=1`` records them as built from the present inputs,
  which is only true where nothing has changed since they were built.
* A change to ``config.mk`` reruns every stage from synthesis, since the file
  is not split by stage.
* A hook script added to ``config.mk`` must be added to its stage's list, or
  its changes will not rerun the stage.
* ``make -n`` reports what would rerun and removes nothing. It judges every
  later stage on the results present, so it can only name the first stage
  that will rerun, and it stops at a stage whose inputs are not built yet.

We tried the stamps in a copy of the repository at commit ``d573cb0``, with
the slice flow up to its floorplan at 4 threads:

.. list-table::
   :header-rows: 1

   * - change before ``make slice-floorplan``
     - stages run
     - time
   * - none, no results yet
     - synthesis, floorplan
     - 9 min 10 s
   * - none
     - none
     - 3.5 s
   * - ``touch`` of ``rtl/cr_slice.sv``, ``pdn.tcl``, ``config.mk``,
       ``1_synth.odb`` and ``WITHDRAWN.txt``
     - none (ORFS alone would redo Yosys, ``1_synth`` and every floorplan step)
     - 3.7 s
   * - a comment edited in ``flow/cr_slice/pdn.tcl``
     - floorplan
     - 4 min 33 s
   * - floorplan stamp deleted
     - none, refused with ``8 results but no stamp``
     -

The edited comment gave::

    stage synth: inputs unchanged, results present
    stage floorplan: changed flow/cr_slice/pdn.tcl; removing 8 results of this and later stages

Top stages
~~~~~~~~~~

The top's stages, from ``top-synth`` to ``top-gds``, the ECO
(``top-eco``) and its hold round (``top-hold``), are stamped in the same
way, with ``TOP_``-named lists in ``flow/sarabande_cr/rules.mk`` and stamps in
``build/sarabande_cr/stamps``. They differ from the slice in a few points:

* The slice views are inputs of the floorplan and of every later stage: the
  slice LEF (``TOP_SLICE_LEF``) and the slow and fast slice Liberty under
  ``TOP_SLICE_VIEWS``. The GDS stage also reads the slice GDS
  (``TOP_SLICE_GDS``). Synthesis keeps the slice as a black box and runs in
  CI before the slice has any view, so a new view reruns the top from its
  floorplan.
* The slice Liberty is optional, as in ``config.mk``. A corner view that
  appears or goes away reruns the stage like a changed one.
* Top synthesis stops at the netlist, so ``1_synth.odb`` belongs to the
  floorplan stage.
* The ECO reads the base variant's final database, SDC and SPEF and writes
  the ``eco`` variant (``flow/sarabande_cr/eco.tcl`` and ``eco_finish.tcl``).
  The hold round (``make top-hold``, ``flow/sarabande_cr/eco_hold.tcl``)
  reads the ``eco`` variant's final database and extraction and writes the
  ``eco_hold`` variant, which sign-off and the checks judge.
* ORFS runs one make level below the stamp (``top-orfs-STAGE``). Its output
  goes to ``build/sarabande_cr/STAGE.log``, with the last 30 lines shown on a
  failure, and a stage that does not run leaves its log as it was.

``TOP_CORES``, ``TOP_WORK``, ``TOP_SLICE_VIEWS``, ``TOP_SLICE_LEF`` and
``TOP_SLICE_GDS`` can be set on the make command line. The thread count is
not in the stamp. A changed path is a changed input, because the stamp names
every file.

We tried the rules of commit ``032b7ac`` in a work folder of their own
(``TOP_WORK=build/stamps_top``) that held a copy of the synthesized top, with
slice views that ``top-slice-views`` wrote from the placed slice and
``TOP_CORES=2``. Each change was also given to ``make -n`` before the real
run, except the deleted stamp, and the dry run named the same stages:

.. list-table::
   :header-rows: 1

   * - change before ``make top-floorplan``
     - stages run
     - time
   * - copied synthesis results, no stamp (``make -n`` only)
     - none, refused with ``6 results but no stamp``
     -
   * - the same, with ``STAGE_ADOPT=1`` for synthesis
     - floorplan
     - 2 min 27 s
   * - none
     - none
     - 1.5 s
   * - ``touch`` of ``rtl/cr_slice.sv``, ``rtl/sarabande_cr.sv``,
       ``config.mk``, the SDC, ``pdn.tcl``, ``slices.tcl``,
       ``scan_swap.tcl``, ``WITHDRAWN.txt``, ``1_2_yosys.v``,
       ``1_synth.odb`` and ``2_floorplan.odb``
     - none (ORFS alone would redo Yosys, ``1_synth`` and every floorplan step)
     - 1.4 s
   * - a comment edited in ``flow/sarabande_cr/pdn.tcl``
     - floorplan
     - 2 min 24 s
   * - a comment edited in ``flow/sarabande_cr/config.mk``
     - synthesis, floorplan
     - 2 min 40 s
   * - slow and fast slice Liberty rewritten after the floorplan's stamp
     - floorplan
     - 2 min 0 s
   * - ``TOP_CORES=7`` (``make -n`` only)
     - not named among the changed inputs
     -
   * - floorplan stamp deleted
     - none, refused with ``9 results but no stamp``, then
       ``STAGE_ADOPT=1`` wrote the same stamp again
     -

The edited comment gave::

    stage synth: inputs unchanged, results present
    stage floorplan: changed flow/sarabande_cr/pdn.tcl; removing 9 results of this and later stages

After the edited ``config.mk`` the new netlist had the same SHA-256 as the
old one, and the floorplan reran only because ``config.mk`` is an input of
every stage. Placement, clock tree, routing and GDS of the top were not run
in this trial. Their lists were read against ``config.mk`` and the scripts
that its hooks source, and ``make -n top-gds`` reached placement and stopped
at the clock tree, whose input ``3_place.odb`` did not exist.

Clock gating activity
---------------------

Besides its root gate, each slice gates the correction table and the steal
register on their enables, ``table_write`` and ``steal_start`` (specification,
*Clocks, gating and resets*). ``check-clock-gating`` shows in RTL simulation
that both gates open exactly when they must. ``scripts/check_clock_gating.py``
builds the bench with Verilator as ``tb/rules.mk`` does, at 2 threads, under
the wrapper ``tests/clock_gating_tb.sv``. The wrapper holds ``sarabande_cr_tb``
unchanged and binds ``tests/clock_gating_probe.sv`` into every ``cr_slice``.
From the release of ``rst_dsp_n`` each probe counts the rising edges of the
slice clock, the table clock and the steal clock, and the slice clock edges
with each enable high. An enable is sampled at the falling edge of
``clk_dsp`` before the edge, which is where the gate's latch takes it. The
counts cover the whole run and the bench's steady window (``FIGURE
steady_from_ns`` to ``steady_to_ns``).

The check runs ``workload`` and ``gap_break``, which must both end with
``BENCH PASS``, and fails unless:

* in both runs, over the run and the window, each gated clock of every slice
  has an edge in exactly the slice clock edges with its enable high;
* no slice has a table clock edge in the ``workload`` window, because in
  continuous traffic every correction meets the write-back of its
  subcarrier's next block in the same cycle;
* every slice starts at least one steal in ``workload``, so that the steal
  gate is judged;
* the table clock of every slice runs in ``gap_break``, whose gaps leave
  corrections in the table.

``make check-clock-gating`` passed on the RTL with the two gates in 26 s, 23 s
of it the build:

.. list-table::
   :header-rows: 1

   * - run
     - span
     - slice clock edges
     - table clock edges
     - steal clock edges
   * - ``workload``
     - window, 42,281 to 45,046 ns
     - 2,938
     - 0
     - 4, with ``steal_start`` high in those 4 edges
   * - ``workload``
     - whole run
     - 42,716 to 43,175
     - 8
     - 4
   * - ``gap_break``
     - whole run
     - 12,927 to 13,386
     - 32, and 29 in slice 5
     - 0

Every slice reads the same in the window. The 8 table writes of ``workload``
come when the traffic stops, one for the last correction of each subcarrier.

Mutants
~~~~~~~

``signoff``'s mutants check replaces a power-saving enable whose extra loads
change no output, and sets aside a mutant that shows only when a gate's test
pin rises, so a gate stuck open is not judged there. ``make
check-clock-gating-mutants`` applies each patch in
``tests/cases/clock_gating_mutants/`` to a copy of the RTL under
``build/checks/``, builds it, runs all twelve bench runs and judges the rules
above. A line ``Caught by:`` above each diff names the check that must catch
it, the bench (a run that fails or hangs) or the gating rules. The target
fails if the design itself does not pass, if a patch does not apply, or if a
mutant escapes its named check. It passed in 4 min 1 s at 2 threads:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - how
   * - ``table_write`` stuck at 1
     - gating
     - 2,938 table clock edges in the ``workload`` window of every slice; the
       bench passes
   * - ``table_write`` stuck at 0
     - bench
     - ``collision``, ``gap_break``, ``idle_slice``, ``pilot_gap``, ``reacq``,
       ``stuck_index`` and ``sw_access`` fail; the table clock never runs in
       ``gap_break``
   * - steal gate enable stuck at 1
     - gating
     - 43,175 steal clock edges in slice 0 of ``workload`` against 4 with
       ``steal_start`` high; the bench passes
   * - steal gate enable stuck at 0
     - bench
     - ``workload``, ``reacq``, ``reset_cfg`` and ``sw_access`` fail; no steal
       clock edge against 4 steal starts in every slice
   * - table gate ``test_mode`` stuck at 1
     - gating
     - 43,167 table clock edges with ``table_write`` low in slice 0 of
       ``workload``; the bench passes
   * - steal gate ``test_mode`` stuck at 1
     - gating
     - 43,171 steal clock edges with ``steal_start`` low in slice 0 of
       ``workload``; the bench passes

The two mutants stuck at 0 also failed ``signoff run signoff/sarabande_cr.toml
--only design,bench -j 2`` on copies of the checkout, whose bench check passed
9 and 12 of its 16 items, while the unchanged copy passed both checks.

Seen to fail
~~~~~~~~~~~~

With ``--patch``, the script judges a patched copy of the RTL instead of
``rtl/``. On ``table_write_stuck_1.patch`` it read, for each slice::

    FAIL  workload window, slice 0: 2938 table clock edges in 2938 slice clock edges (at most 0)

The mutants target was seen to fail on
``tests/cases/clock_gating_mutants_bad/``, whose one patch drops the
redundant ``steal_start`` term of the steal register's own load. No run can
tell that copy from the design, and the patch names the gating check::

    note  steal_load_unqualified: not caught by gating (34 s)
    FAIL  clock gating mutants: steal_load_unqualified not caught by the check named in the patch

The check simulates RTL with the bench's own model of the kit's ICG and no
delays, so it says nothing about glitches, about the gates as the flow
builds them, or about scan, where ``test_mode`` holds every gate open. It
counts clock edges and does not estimate the power that they cost.

Reset width
-----------

The specification (*Clocks, gating and resets*) asks that each reset be held
for at least 16 cycles of its own clock with the clock running.
``make check-reset-width`` simulates that width and 15 cycles beside it.

The registers that a reset must clear are derived from the RTL, not typed in.
``scripts/sim_reset_width.py`` elaborates the RTL of ``design.json`` with the
macro models and ``tb/ICGx1_ASAP7_75t_R.sv`` in Yosys (``read_slang``,
``proc``, ``flatten``, no optimization) and evaluates each register's next
state with three values (0, 1, unknown):

* The reset tree is found first. It starts at the synchronizer flops that the
  reset port loads asynchronously and takes in every flop that copies them,
  with ``test_mode`` and ``scan_en`` low.
* A register is cleared when its next state is a constant while the tree is
  asserted and everything else is unknown. The constant is its reset value.
  Only registers on the reset's own clock count.
* Each cleared register is judged at the release of the tree flop that alone
  gives it its reset value, the latest one where several do.

The result is ``tests/reset_width_registers.txt``, which ``--write-list``
writes. The check fails when the committed list differs from the RTL, so an
RTL change that moves a reset must come with a new list. It also compares the
list with the specification: the ``clk_dsp`` reset must clear registers of the
datapath, the enable and reacquisition bits, the statistics and the sticky
flags, the ``cfg_clk`` reset nothing outside the register port, and no reset
may write the macro contents.

.. list-table:: Register list of commit ``86e0fd1``
   :header-rows: 1

   * - status
     - lines
     - contents
   * - cleared by ``clk_dsp``
     - 448
     - datapath 388, enable and reacquisition bits 16, statistics 28, sticky
       flags 1, command bus 15
   * - cleared by ``cfg_clk``
     - 5
     - ``settle_q``, ``idle_q``, ``request_q``, ``ack_q`` and ``rdata_q`` of
       ``cr_regs``
   * - reset tree
     - 19
     - four synchronizer flops a domain, the column and unit copies, and the
       command bus's own stages
   * - kept
     - 64
     - macro contents (context words and symbol queue), not checked
   * - macro
     - 64
     - read registers of the macro models, not checked
   * - no-reset
     - 1,157
     - pipeline data, decoded addresses and held command fields, not checked

The handshake registers of ``cr_regs_dsp`` are listed as no-reset. Their
reset acts only while no request is pending, because the specification holds
an access that reaches the DSP side until the reset ends. Since commit
``30961fb`` the ``cfg_clk`` reset clears only ``ack_q`` and ``rdata_q`` of
``cr_regs``, and ``held_q``, ``request_q`` and ``cut_q`` are no-reset, since
the port keeps an access that the reset cuts. They are cleared only while
both resets are asserted, through the two flops of
``u_regs.u_dsp_reset_sync``, which the list counts as reset-tree flops of
the ``clk_dsp`` reset. The bench starts the three at 0 before power-up, and
their power-up value is judged by ``make check-four-state`` (above).

The bench, ``tests/reset_width_tb.sv``, powers up with both resets, writes the
shadow words of all eight subcarriers of every slice, enables them with
reacquisition on subcarriers 4 to 7, and runs traffic with a rotation break in
slice 2 and one ``in_valid`` gap. Slices 4 and 7 are then disabled, so their
clocks have stopped when the reset comes. The reset is asserted 300 ps after a
clock edge and released exactly N periods later, so it is low for N edges,
which the bench counts. Traffic runs on throughout. For the ``cfg_clk`` reset
a context read of slice 6 is in flight, the master drops its request at the
assertion, and ``ID`` is read in the first cycle after the release.

When the first tree flop falls, before any register has seen the reset, every
listed register that traffic left at its reset value is forced to the
complement. Every listed register must then hold its reset value when its own
tree flop rises. A run with a missing verdict, an unjudged register, a wrong
count of edges or a failed access fails.

.. list-table:: ``make check-reset-width`` on the RTL of ``86e0fd1``, 2 jobs, 57 s
   :header-rows: 1

   * - reset
     - edges low
     - registers
     - left by traffic, forced
     - result
   * - ``rst_dsp_n``
     - 16
     - 448
     - 227, 221
     - every register reset
   * - ``rst_dsp_n``
     - 15
     - 448
     - 227, 221
     - every register reset
   * - ``cfg_rst_n``
     - 16
     - 5
     - 2, 3
     - every register reset, ``ID`` read after the release
   * - ``cfg_rst_n``
     - 15
     - 5
     - 2, 3
     - every register reset, ``ID`` read after the release

So 15 cycles leave no register unreset. Shorter resets were run with
``--probe`` as well. Held for 2 edges and for 1 edge, both resets still clear
every listed register. A pulse between two edges of ``clk_dsp`` (``--probe
0``) leaves one register::

    probe dsp reset held 0 cycles: RESET_WIDTH FAIL: 1 of 448 registers not reset after 0 cycles, 0 other errors
      not reset: u_stats.locked_q[63:56] = 71

The synchronizer clears asynchronously, so even that pulse gives every tree
flop a reset of two edges. ``u_stats`` leaves it three edges before column 3,
and the stopped slice 7 clears its ``locked`` bits only at the second edge of
its column's reset, once its clock gate has opened. ``locked_q`` then holds
the stale bits for one cycle after the release. Any reset with one edge of its
clock gives the tree three edges and closes that gap. The ``cfg_clk`` port is
cleared even by the pulse without an edge.

The 16 cycles are therefore a margin of 15 cycles over what the RTL needs, not
a need. The Sarabande-CR integration notes (*Clocks and resets*) derive them
from the time that the reset takes to reach the last slice, about nine edges.
That time is a latency. It does not set the width, because the assertion is
taken asynchronously and the tree carries the low level as long as it was held.

It was seen to fail on ``tests/cases/reset_width_bad/registers.txt``, a short
list that names ``u_regs_dsp.address_q``, which has no reset, as cleared
(``--registers``, which simulates a given list without comparing it with the
RTL)::

    judged dsp reset held 16 cycles: RESET_WIDTH FAIL: 1 of 5 registers not reset after 16 cycles, 0 other errors
      not reset: u_regs_dsp.address_q = b00
    FAIL reset-width: 1 failures; the first: the dsp reset held 16 cycles: RESET_WIDTH FAIL: 1 of 5 registers not reset after 16 cycles, 0 other errors

The check simulates RTL without delays, so it says nothing about the minimum
pulse at the synchronizers' asynchronous clear, about recovery and removal at
the release, or about the netlist. The ``test_mode`` path is not run. A reset
of ``clk_dsp`` with a register access in flight, where ``cr_regs_dsp`` keeps
its handshake, is left to the bench's ``reset_dsp`` run. The forced values
need not be states that the design reaches, and the macro contents are not
compared before and after the reset.

Slice boundary paths
--------------------

The top is signed off with each slice as its Liberty view, whose input pins
carry constant setup and hold values and whose outputs carry a clock-to-output
arc. ``make boundary-paths`` (``scripts/boundary_paths.py`` and
``boundary_paths.tcl``) measures, endpoint by endpoint, how far that view
timing is from flat timing on every path that crosses a slice pin. Each
analysis is one OpenSTA session:

* view, as the top's sign-off times it: the top's ``layout/final.v`` and
  sign-off SPEF, with ``build/cr_slice/views/cr_slice_slow.lib`` or
  ``_fast.lib`` for every slice;
* flat, as ``make check-flat-timing`` times it: the same top files, with the
  slice's sign-off netlist and SPEF (``build/signoff/cr_slice/layout/final.v``
  and ``parasitics/SS.spef`` or ``FF.spef``) read into all eight instances.

Both sessions load the kit's Liberty, the top SDC in func mode and the macro
derate through ``check_flat_load.tcl``, so the slice model is the only thing
that differs. Setup is taken at SS and hold at FF.

The paths fall into two classes, and each is paired as follows:

* Into a slice (a top register or input port to a slice input pin to the
  first register behind it). The endpoint is the slice input pin. Through
  the view, its slack is that of the pin's own setup or hold check. Flat, it
  is the slack of the worst path through the pin, found by a search of its
  own for each pin, and the register where that path ends is named beside
  it. One row therefore stands for every register behind the pin, which is
  what the view's constant summarizes.
* Out of a slice (a slice register to a slice output pin to a top register
  or output port). The endpoint is the top register's data pin or the port,
  the same in both analyses. Its slack is that of the worst path to it
  through any slice output pin, and the row names the slice pin of the view
  path and the slice register of the flat one.

Paths inside a slice or inside the top alone are left out. A path from one
slice to another would be counted apart (there is none). The slice clock
pin, ``cmd_addr[1:0]``, which the slice does not read, and ``scan_en`` and
``test_mode``, which are constant in func mode, have no timed path. The
view also lists its ``VDD`` and ``VSS`` pins among them.

Each class is reported with its number of endpoints, the worst slack in each
analysis, and flat minus view (min, median, 95th percentile by nearest rank,
max), with the five endpoints of the lowest difference named. A negative
difference is a view that is optimistic. Every pair is written to
``build/checks/boundary_paths/CLASS_CHECK.tsv``.

The view session is held to the top's own sign-off. For every slice input
pin, and every top endpoint whose worst path in ``signoff``'s
``timing/func/CORNER/sta.tsv`` starts at the same slice pin, the slacks
must agree within 1 ps. On release 1.0 they agreed within 0.001 ps, except
at the output ports, which read 0.60 ps above sign-off at SS and 0.48 ps
below at FF. The port budget counts from the mean clock arrival, and that
offset was not traced further.

The check fails on a missing or unreadable input, a crash or time-out of
``sta``, an unparsed line, fewer or more than eight slices or slice SPEF
annotations, an endpoint that only one analysis times, a class without an
endpoint, or a view session more than 1 ps away from sign-off. It does not
judge the gaps, since ``check-flat-timing`` already holds flat timing to zero
slack.

On the databases of release 1.0 (run ``sarabande_cr-9``), ``make
boundary-paths`` took 14 min 34 s at 4 threads, about 15 s for each view
session and 6 to 8 minutes for each flat one, most of it in the 1,440
searches through single pins:

.. list-table:: Flat minus view slack on boundary paths, release 1.0, func mode (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst slack, view
     - worst slack, flat
     - min
     - median
     - 95th percentile
     - max
     - view optimistic
   * - into a slice, setup at SS
     - 1,440
     - +81.58 (``u_slice_7/rst_n``)
     - +39.23 (the same pin, to ``evt_flags[2]``)
     - -69.80
     - -31.74
     - -21.25
     - -16.57
     - 1,440
   * - out of a slice, setup at SS
     - 1,388
     - +14.32 (``scan_out[12]``)
     - +8.17 (the same port)
     - -20.67
     - -3.57
     - -3.11
     - -2.73
     - 1,388
   * - into a slice, hold at FF
     - 1,440
     - +52.96 (``u_slice_1/in_data[119]``)
     - +43.05 (the same pin)
     - -11.47
     - +0.04
     - +9.12
     - +20.49
     - 720
   * - out of a slice, hold at FF
     - 1,388
     - +10.09 (``u_out_merge.g_slice[7].data_q[91]``)
     - +4.42 (the same register)
     - -9.95
     - -5.60
     - -3.99
     - +20.44
     - 1,376

The flat worst slacks equal those of ``make check-flat-timing`` on the same
run (+8.17 ps setup, +4.42 ps hold). The check was seen to fail on a top
whose eight two-flop slices have their input tied low and their output
unread, written by hand with its view, netlists, parasitics and constraints
(``tests/cases/boundary_paths_bad/write_case.py`` writes them into a folder
under ``build/``), and again with the top's SPEF
named as a file that does not exist::

    FAIL  boundary-paths: func SS setup: no boundary endpoint into a slice
    FAIL  boundary-paths: no top SPEF at SS: tests/cases/boundary_paths_bad/missing.spef

Each row holds only the worst path of its endpoint, so a second path through
another pin of the same endpoint can hide a larger gap. The pin slacks of the
timing graph are not used: they differ from the path slacks (by 6.8 ps on
most pins of ``u_slice_1`` and 46.6 ps on ``u_slice_0/rst_n`` at SS on
release 1.0). No row on release 1.0 starts or ends at an SRAM macro pin, so
the figures do not rest on the macros' typical-only views. Shift mode, TT,
setup at FF and hold at SS were not measured.
