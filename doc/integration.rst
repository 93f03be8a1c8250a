Sarabande-CR integration notes
==============================

Sarabande-CR is the upstream carrier-recovery block of the hub DSP. The DSP
carries two instances of ``sarabande_cr``, one for each half of the upstream
band, and each is one hard block in ASAP7. Inside it, eight copies of the
hardened slice ``cr_slice`` sit in two rows of four between a north register
strip, which takes the 1,024 data bits from the equalizer bank, and a south
register strip, which drives the soft demapper. Clocks, resets, the register
port and scan are on the west edge. The block runs on one supply with no
power domains.

Every data and register port is registered next to its pin, in the strips
or in the west column, so none of their paths reaches a slice or an SRAM
macro. Release 1.0 is signed off: run ``sarabande_cr-9`` rebuilt both levels
from a clean checkout into an empty build folder, both gave ``SIGNOFF PASS``
with the release bars, every project check passed, and ``make release`` wrote
the release at commit 22fb6dc (runs/sarabande_cr-9.rst).
The views below are that release's.

Views
-----

The Makefile builds every view from a clean checkout and the installed tools.
``make views`` gathers them under ``build/views/LEVEL`` for both levels, from
the final (ECO) databases and the extraction and constraints that
``signoff`` read, once both levels' sign-off reports record the final
databases that the build holds.

.. list-table:: Views and the targets that make them
   :header-rows: 1

   * - file
     - target
   * - ``LEVEL.gds`` (the top's with the slice GDS merged)
     - ``make slice-eco``, ``make top-hold``
   * - ``cr_slice.lef``, ``cr_slice_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``make slice-handoff`` (from ``make slice-views``); committed in
       ``views/cr_slice`` and held equal to the rebuilt ones by the slice's
       sign-off (``[[rebuilt]]``)
   * - ``sarabande_cr.lef``, ``sarabande_cr_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``make top-write-views`` (part of ``make views``), one ORFS session a
       corner
   * - ``LEVEL.v`` and ``LEVEL.pg.v`` (with supply pins)
     - ``make signoff-slice``, ``make signoff-top`` (``layout/`` of each run)
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the same (``parasitics/``)
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - the same (``timing/MODE/CORNER/effective.sdc``)

``make release`` (``scripts/release.py``) refuses a tree with uncommitted
changes, checks that both sign-off reports describe the final databases of
the build, copies the views into ``build/release/sarabande_cr-VERSION`` and
writes ``manifest.json`` and ``manifest.txt``: each file with its size and
SHA-256, the commit, each level's verdict with its figures, each step of the
last ``make signoff`` (its ``results.txt``) and every row of
``signoff/pending``. It calls the release signed off only when both levels
gave ``SIGNOFF PASS`` and every step passed, and fails on a missing view,
report or step result. On the databases of run ``sarabande_cr-3``, with
one view moved away and then with every view in place but no ``make
signoff`` run behind them, it gave::

    FAIL  release: 1 views missing, such as build/views/sarabande_cr/sarabande_cr_typical.lib (run make views)
    FAIL  release: no results of make signoff at build/signoff/make/results.txt

On run ``sarabande_cr-4``, after its ``make signoff`` and ``make views``
at commit 8a481a3, ``make release RELEASE=0.4`` wrote a release folder of
34 files that is not signed off, and said why::

    release 0.4: not signed off, 34 files in build/release/sarabande_cr-0.4
      not signed off: sarabande_cr: SIGNOFF FAIL (routing, slack, clocks, electrical, record)
      not signed off: make signoff step signoff-top failed
      not signed off: make signoff step check-flat-timing failed
      not signed off: pending: sarabande_cr:slack

Release 1.0 (run ``sarabande_cr-9``, commit 22fb6dc) is
signed off::

    release 1.0: signed off, 34 files in build/release/sarabande_cr-1.0
    cr_slice: SIGNOFF PASS; setup_slack_ns 0.008084, hold_slack_ns 0.00591, ...
    sarabande_cr: SIGNOFF PASS; setup_slack_ns 0.013722, hold_slack_ns 0.008107, ...

with every step of ``make signoff`` passed and no row in ``signoff/pending``;
``signoff run --release`` gave ``SIGNOFF PASS`` at both levels.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``sarabande_cr`` with its eight slices. The 64 SRAM macros are empty
       cells under their master names, because the kit ships their abstracts
       only. The chip team replaces them with the release's layouts.
   * - LEF
     - outline, signal pins, obstructions and the M9 power pins
   * - Liberty
     - timing model of ``sarabande_cr`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C), each written in a session with only that
       corner loaded
   * - netlist
     - Verilog after scan insertion, with ``cr_slice`` as its own module
   * - SPEF
     - parasitics of the top and of ``cr_slice``, from the kit's one set of
       extraction rules
   * - SDC
     - one file with two modes, ``func`` and ``shift``, chosen by
       ``SIGNOFF_MODE``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - provide
   * - ``clk_dsp``
     - 1.0625 GHz (941 ps), at the middle of the west edge. The SDC takes
       28 ps of setup and 10 ps of hold uncertainty on both clocks.
   * - ``cfg_clk``
     - 125 MHz (8 ns), asynchronous to ``clk_dsp``
   * - both clocks in shift mode
     - 100 MHz (10 ns)
   * - ``rst_dsp_n``, ``cfg_rst_n``
     - active low. Each may be asserted and released at any time, without
       regard to its clock, and must be held low for at least 16 cycles of
       its clock with the clock running. At power-up both are low together
       for at least four ``cfg_clk`` cycles.
   * - ``test_mode``
     - low in functional operation. When high it bypasses the reset
       synchronizers and opens every clock gate.

The block's clock tree is built for an insertion delay of at most 595 ps and
a skew of at most 100 ps. The Liberty model gives the latency from the
``clk_dsp`` and ``cfg_clk`` pins to the port registers, and the chip's tree
must balance the launching and capturing registers outside against it.

After the synchronizer a reset passes two more flops, up to four column
stages along the middle channel and the opening of the slice clock gate,
which takes about nine ``clk_dsp`` edges. That is the latency of the
assertion, not a width: the synchronizer takes the assertion asynchronously
and every stage after it holds the level for the pulse's length, so in RTL
simulation a reset held over one edge of its clock already clears every
register that the specification says it clears, and one with no edge at
all leaves ``u_stats.locked_q`` unreset (``make check-reset-width``,
doc/checks.rst). The 16 cycles that we require leave margin for the
synchronizers' asynchronous clear, which the simulation does not model.

What each reset clears, and the edges at which it takes hold and ends at the
ports, are given in the Sarabande-CR interface (*Requests that meet*).
Traffic and configuration go on through a ``cfg_clk`` reset.

Data ports and register port
----------------------------

Blocks are accepted in every cycle with ``in_valid`` high, with no ready
signal, and ``out_valid`` follows ``in_valid`` exactly 62 cycles later. Slice
``s`` takes ``in_data`` bits ``128s+127`` to ``128s``, ``in_sc`` bits
``3s+2`` to ``3s`` and ``in_pilot`` bit ``s``, and the outputs use the same
layout. The equalizer bank must send each slice's subcarriers in strict
rotation and a pilot every 8 blocks of a subcarrier. Breaks are tolerated
and flagged.

The register port takes one access at a time. The master holds ``reg_req``,
``reg_we``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``, which is high
for one ``cfg_clk`` cycle with ``reg_rdata`` valid in the same cycle for a
read.
``reg_req`` is not sampled in the cycle of ``reg_ack``, and every address is
acknowledged. The protocol with the time an access takes, the register map
and the outcome of every meeting of requests are in the Sarabande-CR
interface (*Register port*, *Register map* and *Requests that meet*).

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. Outputs are timed into a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - left inside the block (setup)
   * - ``in_*``
     - ``clk_dsp``
     - input delay 0 to 375 ps
     - 538 ps to the north strip registers
   * - ``out_*``
     - ``clk_dsp``
     - output delay 0 to 470 ps
     - 443 ps from the south strip registers
   * - ``reg_*`` inputs
     - ``cfg_clk``
     - input delay 0 to 4.0 ns
     - 3.97 ns
   * - ``reg_*`` outputs
     - ``cfg_clk``
     - output delay 0 to 4.0 ns
     - 3.97 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_dsp`` (chains 0 to 32), ``cfg_clk`` (chain 33)
     - input and output delay 0 to a tenth of the clock period (94 ps on
       ``clk_dsp`` and 0.8 ns on ``cfg_clk`` in functional mode, 1.0 ns in
       shift mode)
     - 819 ps on ``clk_dsp`` and 7.17 ns on ``cfg_clk`` in functional mode,
       8.97 ns in shift mode
   * - ``rst_dsp_n``, ``cfg_rst_n``
     - asynchronous
     - none
     - one period of its clock from the pin to its synchronizer

The minimum input delay of zero means the block keeps its own hold margin on
every input.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
power pins are the M9 straps, and it is fed from a bump array on M9 that puts
a bump of each rail over the context store of every slice. The strap and bump
pitches are derived in the Sarabande-CR power plan (*Grid sizing*). The
chip's package and grid must feed every bump. The specification's static drop of
2.5% per rail is spent inside the block, from the bumps down (1.8% in the
top and 0.7% in a slice), so the chip's own drop up to the bumps comes on top
of it.

Measured on the final databases of release 1.0 (run ``sarabande_cr-9``,
``make check-idle-power``), at TT over the whole hierarchy (the top's final
netlist and SPEF, each slice as the views' netlist and SPEF), with the
activity of the bench's own runs:

.. list-table:: Measured power per instance at 1.0625 GHz and TT (estimate)
   :header-rows: 1

   * - condition
     - window of the bench run
     - SRAM macros (mW)
     - standard cells (mW)
   * - full load (``workload``: all 64 subcarriers at full load, with slips,
       saturating blocks and a phase hit)
     - 42,281 to 45,046 ns (2,765 ns)
     - 283.137
     - 300.590
   * - idle (``idle``: nothing provisioned, every lane zero, ``CLOCK_ON``, a
       sweep of the provisioning registers)
     - 538 to 1,044 ns (506 ns)
     - 8.250
     - 17.714

Idle standard-cell power is 5.9% of full load (at most 15%). The figures
leave out glitches (the simulation has no delays), activity slower than the
bench's windows, activity outside them (reset, provisioning and the read-back
at the end of a run) and the chip's clock tree above the ``clk_dsp`` pin. The
macros have a typical view only, so every figure here is an estimate. At
full load the block takes 583.7 mW in all by this measure, above the plan's
436 mW, and the difference is in the standard cells (300.6 mW against the
plan's 135 mW); a chip power budget should take the measured figure. The
plan's figures, for comparison:

.. list-table:: Planned power per instance at 1.0625 GHz and TT (estimate)
   :header-rows: 1

   * - condition
     - SRAM macros (mW)
     - standard cells (mW)
     - total (mW)
   * - full load, 32 symbols a cycle
     - 301
     - 135
     - 436
   * - idle, no subcarrier provisioned
     - 8
     - 9
     - 17

Both rows come from the Sarabande-CR power plan (*Macro power*, *Standard-cell
power*, *Idle power*). The idle macro power is their leakage, because an idle
slice stops the clocks of its macros. With the 54,000 cells per slice that
the sign-off configuration plans, full load rises to about 0.48 W.

Scan
----

The block has full scan in 34 chains, each at most 1,500 flops long. Chain
``4s+c`` (``c`` from 0 to 3) runs through slice ``s``, chain 32 through the
top's ``clk_dsp`` flops and chain 33 through its ``cfg_clk`` flops. Chains
shift at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. The
scan flop has only an inverted output, so the value inverts from each flop to
the next, and the chain order is in the netlist. In functional operation
``scan_en`` and ``test_mode`` are low.

Slice timing views against flat timing
--------------------------------------

The top's sign-off times each slice by its Liberty view; ``make
check-flat-timing`` times the same databases flat, with the slice's netlist
and SPEF in every instance:

.. list-table::
   :header-rows: 1

   * - figure
     - ``sarabande_cr-6``, views (sign-off)
     - ``sarabande_cr-6``, flat
     - ``sarabande_cr-7``, views (sign-off)
     - ``sarabande_cr-7``, flat
     - ``sarabande_cr-8``, views (sign-off)
     - ``sarabande_cr-8``, flat
   * - setup WNS at SS, func
     - +6.49 ps (output ``scan_out[12]``)
     - -2.04 ps (the same output)
     - +2.35 ps (output ``scan_out[12]``); +33.8 ps on register paths
     - -3.21 ps (the same output); register paths met
     - +13.72 ps (output ``scan_out[12]``); +33.8 ps on register paths
     - +8.17 ps (the same output)
   * - hold WNS at FF, func
     - +7.94 ps
     - +5.10 ps
     - +8.11 ps
     - +4.42 ps
     - +8.11 ps
     - +4.42 ps
   * - hold WNS at FF, shift
     - +7.94 ps
     - +5.10 ps
     - +8.11 ps
     - +4.42 ps
     - +8.11 ps
     - +4.42 ps

Earlier runs: ``sarabande_cr-4``, views -1.32 ps setup (an output port;
+13.6 ps on register paths) and +7.93 ps hold, flat -54.51 ps and +3.54
ps; ``sarabande_cr-3``, views +9.86 ps and +5.21 ps, flat -13.76 ps and
+2.08 ps (+3.41 ps in shift mode). Their ECO and views were those of
earlier flows.

The largest differences are on boundary paths into a slice, where the
view's setup at the input pin is more optimistic than the path flat to the
register behind the slice's own input buffers. In ``sarabande_cr-4``:

.. list-table::
   :header-rows: 1

   * - path
     - view (sign-off)
     - flat
     - difference
   * - ``column_reset_n_q[3]`` to ``u_slice_7/rst_n``, flat to
       ``evt_flags[2]``
     - +13.6 ps
     - -54.51 ps
     - 68.1 ps
   * - ``u_in_dist.accepted`` to ``u_slice_4/in_valid``, flat to
       ``stage0_data[82]``
     - +69.7 ps
     - -49.69 ps
     - 119.4 ps

In ``sarabande_cr-3`` the column-2 reset copy to ``u_slice_6``'s reset pin
met the view with the top's worst slack or more and missed flat by 13.76
ps.

Measured path by path on the databases of the release 1.1 build (run
``sarabande_cr-11``, ``make boundary-paths``: the top with the slice views
and flat with every slice, on sign-off's SPEF, setup at SS and hold at FF,
each boundary endpoint's worst path in both). These databases are not
signed off at the top (port skew and one setup path miss, run
``sarabande_cr-11``), but the boundary paths are measured as built:

.. list-table:: Flat minus view at the slice boundary (ps), run ``sarabande_cr-11``
   :header-rows: 1

   * - class
     - endpoints
     - worst view
     - worst flat
     - min
     - median
     - 95th percentile
     - max
     - view optimistic at
   * - into a slice, setup
     - 1,440
     - +12.60
     - -40.29
     - -66.66
     - -33.65
     - -20.52
     - -15.65
     - 1,440
   * - out of a slice, setup
     - 1,388
     - +82.79
     - +60.97
     - -22.00
     - -3.75
     - -3.43
     - -3.28
     - 1,388
   * - into a slice, hold
     - 1,440
     - +55.02
     - +47.23
     - -9.70
     - +0.13
     - +9.91
     - +19.09
     - 715
   * - out of a slice, hold
     - 1,388
     - +7.87
     - +1.92
     - -11.89
     - -5.95
     - -3.96
     - +6.98
     - 1,360

Into a slice the view is optimistic for setup at every input, by 15.65 ps
at the least and 66.66 ps at the most (``u_slice_6/in_data[74]``, view
+530.93 ps, flat +464.28 ps to ``stage0_data[74]``); the worst is the
column reset into ``u_slice_5`` (view +12.60 ps, flat -40.29 ps at
``evt_flags[2]``). Out of a slice the view is optimistic by 3.3 to 22.0 ps
(``scan_out[12]`` through ``u_slice_3/scan_out[0]``). For hold the gap is
within -11.89 and +19.09 ps either way. A chip team that times the block by
its views should keep 67 ps of setup margin at the slices' inputs and 22 ps
at their outputs, and 12 ps of hold margin.

The cause is the input edge. The slice's timing views hold scalar setup and
hold constraints on every input, written with an ideal input edge, since
the slice's SDC assumes that a top register or repeater drives each input
within a few um of the pin. The top does not keep to that: on the final
database of ``sarabande_cr-4`` at SS (a session of the top with the slice's
slow view, outside make), 854 of the 1,488 slice input pins see edges over
60 ps, 202 over 200 ps and 36 over the 320 ps limit, the worst
``u_slice_4/in_data[120]`` at 475.9 ps from an ``INVx2``; ``u_slice_4/in_valid``
gets 438.1 ps from a ``NOR2x1``, and the slice's input buffer behind it
then takes 203 ps flat. The views of that run could not see that delay,
and sign-off's slew check did not reach these pins, because the views' pins
carried no slew limit.

The views now carry the kit's 320 ps limit as ``max_transition`` on every
data input pin (``flow/cr_slice/view_inputs.tcl``), so that sign-off's slew
check and the top's ECO repair hold each slice input to it. Their
constraints are still those of an ideal edge. Two other forms were tried on
the top, each from the same RTL and floorplan to global routing, outside
make, against setup +15.1 ps at global routing in ``sarabande_cr-4``:

.. list-table::
   :header-rows: 1

   * - views
     - setup after placement (SS)
     - setup at global routing (SS)
     - cause
   * - 60 ps limit on the input pins
     - -511.1 ps
     - -573.5 ps
     - the placement's repair added 1,837 more buffers in the 10 um
       channels, and cells drifted up to 250 um from their nets
   * - 320 ps limit, setup constraints written at a 60 ps edge (11.7 to
       21.6 ps more setup at SS)
     - -189.9 ps
     - -288.2 ps
     - a placement-repair buffer drove the west port ``scan_out[8]`` over
       about 440 um (1,338 ps at the port, which has no slew limit)
   * - 320 ps limit alone, read by the flow
     - -92.3 ps
     - not run
     - the timing-driven placement's repair buffered about 40 more nets
       (1,338 against 1,220 buffers)

The top's flow therefore reads copies of the views without the pin limits
from floorplan to finish (``flow/sarabande_cr/flow_views.py``); these equal
the views of ``sarabande_cr-4`` byte for byte. The ECO rounds, ``make
views`` and sign-off read the views as written. An edge between an ideal one
and 320 ps is seen only by ``make check-flat-timing``: a chip team that
times the block by its views should not trust setup at the slices' inputs
to better than the flat gaps above, which reach 66.66 ps on the release
1.1 build (run ``sarabande_cr-11``) and reached 119.4 ps in run
``sarabande_cr-4``.

Run ``sarabande_cr-6`` is the first whose ECO rounds and sign-off read the
limited views. Flat setup went from -54.51 ps to -2.04 ps on one endpoint,
a slice's scan output to a top port, which the views meet by +6.49 ps (a
gap of 8.5 ps); every register path into the slices meets flat, the column
resets by +25.38 ps and more. The gaps on the two boundary paths of the
table above were not measured again path by path in that run.

In ``sarabande_cr-7`` the same output meets the views by +2.35 ps and
misses flat by -3.21 ps, a gap of 5.56 ps at SS. 3.5 ps of it is on the
launch side (the port is reached at 1,337.4 ps with the slice's view and at
1,340.9 ps flat) and 2.0 ps is the output budget's reference: the SDC counts
output budgets from the register whose clock arrival is nearest the clock's
mean, and flat that mean includes every slice register, so the flat session
picks ``u_slice_6/stage_data[143]`` at 1,459.8 ps where the top's sign-off
picks ``u_stats.count_q[1][412]`` at 1,461.8 ps. A chip team that times the
block flat gets output budgets about 2 ps tighter than the top's sign-off.

In ``sarabande_cr-8`` the hold round repaired setup on the routed
extraction as well, and one cell on that path changed flavour (a ``BUFx3``
from L to SL): the output meets the views by +13.72 ps and flat by +8.17 ps,
the same gap of 5.55 ps. Every other boundary path has more margin flat.

Release 1.0 (``sarabande_cr-9``) rebuilt the same databases byte for byte,
and its sign-off and ``make check-flat-timing`` gave the figures of the
``sarabande_cr-8`` columns above: views +13.72 ps setup at SS and +8.11 ps
hold at FF, flat +8.17 ps and +4.42 ps (+4.42 ps in shift mode). The
path-by-path gaps of the boundary paths were not measured again.

Estimates and open items
------------------------

* The SRAM macros have a typical view only. Sign-off derates their timing by
  10% at every corner, and every power and IR figure that includes them is
  an estimate.
* Port-to-port latency is 62 ``clk_dsp`` cycles, 58.34 ns at 941 ps, from
  the bench's RTL runs in the release's sign-off (``bench_latency_cycles``);
  the netlists run the same bench in the idle-power check, which does not
  measure latency. Power and IR figures are measured on the release's
  databases (*Power*; static IR drop summed over both levels 0.659% on VDD
  and 0.734% on VSS, ``make check-ir-sum``), and rest on the macros'
  typical-only views.
* The minimum reset width of 16 cycles is simulated on the RTL only
  (``make check-reset-width``): 16 and 15 cycles clear every register that
  the specification names, in both domains. The minimum pulse at the
  synchronizers' asynchronous clear, and recovery and removal at release,
  are not simulated.

Withdrawn macro
---------------

``fakeram7_64x256`` is withdrawn from the SRAM release, and no netlist or
database of this block uses it. The build copies the kit's platform into
build/ without it (flow/platform/copy_platform.py, the release script), and
scripts/check_withdrawn.py fails on any netlist, DEF or database that names
it. The symbol queue of each slice uses four ``fakeram7_128x64`` in its
place, with the same port-to-port latency.
