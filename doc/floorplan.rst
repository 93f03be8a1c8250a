Sarabande-CR floorplan
======================

The top level, ``sarabande_cr``, is a frame around eight hardened slices. The
slices sit in two rows of four, all R0, with slices 0 to 3 in the north row and
4 to 7 in the south row, west to east. A column on the west edge holds the
register port, the statistics and the reset synchronizers, and takes the
clocks in. A register strip along the north edge takes the 1,057 input bits,
and one along the south edge drives the 1,057 output bits. Channels of 10 um
run between the slices. Data flows from north to south through every slice,
and the inputs of the south row and the outputs of the north row cross the
other row on M7.

All sizes follow from the slice outline, which the slice flow fixes from its
synthesized area. The figures in these notes are those of run
``sarabande_cr-place-9`` (see ``runs/``), which placed the top against views of
the placed slice.

Slice outline
-------------

The slice flow sizes a square core at 52% utilization. Standard cells are
counted at their synthesized size, except that every flop is counted as the
scan flop that replaces it (``SDFHx1``, 0.36 um2). Utilization here is standard
cells plus macros over the core. The side is rounded up to 2.16 um, which is a
whole number of rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um), and
a margin of 1.08 um is added on each side.

.. list-table:: Slice outline
   :header-rows: 1

   * - item
     - value
   * - cells at synthesis
     - 46,352, of which 4,670 flops
   * - cell area, flops as scan flops
     - 6,027 um2
   * - macros, four ``fakeregfile_32x46`` and four ``fakeram7_128x64``
     - 1,853 um2
   * - core side at 52%, rounded up to 2.16 um
     - 123.12 um
   * - die
     - 125.28 x 125.28 um

The plan assumed 27,000 cells and a 104 um slice. The synthesized slice has
1.7 times as many cells, so every slice is 21 um wider and taller than
planned, and the top grows with it.

Top outline
-----------

We place the parts from the south-west corner of the core. The plan's top was
476 x 246 um around its 104 um slice.

.. list-table:: Top outline
   :header-rows: 1

   * - part
     - size (um)
     - holds
   * - die margin, each side
     - 1.08
     - nothing, so that pins stay clear of the core rails and straps
   * - west column
     - 44.96
     - register port, statistics, reset synchronizers, clock entry
   * - slice column, four across
     - 125.28
     - one slice of each row
   * - channel, three across and one up
     - 9.984 to 10.032
     - rows for the clock trunk, command bus and repeaters
   * - north strip
     - 14.05
     - input registers (``cr_in_dist``)
   * - south strip
     - 14.04
     - output registers and the ``out_valid`` line (``cr_out_merge``)
   * - die
     - 578.286 x 290.790
     -

The channel and strip sizes are the plan's (10 and 14 um), the column is
45 um against the plan's 30 (below), and
``place_macro`` moves each slice by less than a track pitch. Across, the die
is the margins, the column, four slices and three channels. Up, it is the
margins, two strips, two slices and the middle channel. The die is 1.99 times
as wide as it is tall. The script ``flow/sarabande_cr/outline.py``
computes the die and core from the slice LEF and the three sizes in
``flow/sarabande_cr/config.mk``, and ``slices.tcl`` places the slices by the
same rule and stops if a channel comes out wider than 12 um.

The top's own logic is small next to its area. After the floorplan it has
15,669 cells and 2,381 um2 with its scan flops, which was 8% of the 28,384 um2
of rows left outside the slices and their keep-outs with the 30 um column. The parts are therefore
not sized by area:

* The column needs about 1,100 um2 for ``cr_stats``, ``cr_regs`` and
  ``cr_regs_dsp``, which is 15% of its rows at the plan's 30 um, so area
  does not size it. Routing does. The placer packs the statistics counters,
  their read-out multiplexer and the register crossing into the upper half
  of the column, beside the register pins, and at 30 um that half needed up
  to 1.6 times the M3 and M4 tracks in a trial global route (run
  sarabande_cr-trials-1). Neither the placer's routability mode nor a
  partial blockage spread the cluster down the column, while 45 um halved
  the overflow, for a die 2.7% larger.
* A strip needs about 850 um2 for 1,057 flops, their port buffers and room
  for hold buffers, which is 11% of its rows. We keep 14 um because each
  strip also carries eight gated clock branches and the interleaved pins of
  two slices in every column. At 7 um the die would be 5% smaller.
* A channel needs rows for a few hundred cells at most. The keep-out of 2 um
  around every slice leaves 6 um of rows (22 rows) in a 10 um channel, which
  holds the clock trunk repeaters, the ``cr_cmd_bus`` stages and the reset
  and status repeaters. The limit of 12 um is the specification's.

Keep-outs
---------

Rows stop 2 um from every slice edge (``MACRO_ROWS_HALO_X`` and ``_Y``), and
the slice power grid has a halo of 2 um, so that no top cell or rail meets a
slice pin. Every row in the column, strips and channels gets taps and end caps
from the platform's tap rule (25 um apart).

Pin plan
--------

Pins are placed by ``flow/sarabande_cr/pins.tcl``, which finds the slice
columns by query and puts every pin on a routing track of its layer.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - north
     - M5
     - ``in_data``, ``in_sc``, ``in_pilot`` (1,056)
     - over each slice column, the bits of its north and south slice
       interleaved one by one, so that every strip register sits near its
       pin and its slice pin
   * - north, west end
     - M5
     - ``in_valid``
     - over the west column, where the ``out_valid`` delay line starts
   * - south
     - M5
     - ``out_data``, ``out_sc``, ``out_pilot`` (1,056)
     - as on the north edge
   * - south, west end
     - M5
     - ``out_valid``
     - under the west column
   * - west, mid-height
     - M4
     - ``clk_dsp``
     - on the middle channel's axis, where the trunk turns east
   * - west, upper half
     - M4
     - ``cfg_clk``, ``cfg_rst_n`` and ``reg_*`` (85 in all)
     - beside ``cr_regs``
   * - west, lower half
     - M4
     - ``rst_dsp_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (71)
     - chain by chain

The slice keeps its own pin plan (``flow/cr_slice/pins.tcl``): ``in_*`` and
``in_enable`` on the north edge, ``out_*`` on the south edge, and everything
else on the west edge, with ``clk_dsp`` at mid-height. A north-row slice's
inputs come straight down from the north strip. A south-row slice's inputs
cross the north-row slice on M7 and drop into the middle channel to its north
pins, about 140 um from their strip register. The outputs mirror this.

Placement
---------

Four steps around global placement keep each unit in its part of the
floorplan and the result within its cycle:

* Every data register of ``cr_in_dist`` and ``cr_out_merge`` is put beside
  its pin by ``strip_registers.tcl``, found by tracing the port through
  buffers and inverters. The registers of neighbouring pins take the four
  strip rows nearest the die edge in turn, so that a row holds every fourth
  register of a slice column. They stay FIRM during global placement and are
  legalized afterwards.
* ``middle_channel.tcl`` puts a soft blockage over the middle channel. The
  global placer leaves it to the command bus, the clock trunk and the
  repeaters that legalization, the clock tree and repair put there.
* ``scan_stitch.tcl`` stitches the top's part of every chain once all cells
  have places.
* ``place_repair.tcl`` repairs setup once before legalization, and then the
  slews that the repair leaves. One register drives the synchronous reset of
  the strips and the statistics across the whole die, and the buffer tree
  that ``repair_design`` gives it cost up to 300 ps.

Left to itself, the placer pulled 1,205 strip and statistics registers into
the middle channel beside the slice pins, and the channel overflowed
(``sarabande_cr-place-3``). With the channel blocked but the registers free,
the output registers of the north row stayed 100 um from their pins and
missed the 443 ps that the output budget leaves them
(``sarabande_cr-place-8``).

The placer runs without its routability mode, which it has not been tried
with since the slice obstruction below was understood.

Routing layers
--------------

The slices route on M1 to M6 and offer their supply pins on M6. The top routes
signals on M2 to M7. Over a slice only M7 is free for signals, and it runs
vertically, which is the direction of the row-crossing data. M8 and M9 carry
only the top's power.

The slice abstract (``write_abstract_lef -bloat_occupied_layers``) obstructs
M1 to M6 over the whole slice and nothing on M7, and its pins lie on M4 and
M5 (signals) and M6 (supplies). FastRoute, the global router of this
OpenROAD, nevertheless found no M7 over a slice: it blocks the layer above a
macro's highest obstruction too. ``make top-route-probe``
(``flow/sarabande_cr/route_probe.tcl``) shows it on the floorplan with one
net from the middle channel straight north across ``u_slice_2``, 134.19 um,
and no other signal net::

    abstract fastroute: wirelength: 261 um, M1 2 M2 12 M3 4
    abstract cugr: wirelength: 137 um, M1 2 M2 2 M3 2 M4 4 M5 2 M6 2 M7 1
    no_m6 fastroute: wirelength: 134 um, M1 2 M2 2 M3 2 M4 2 M5 2 M6 2 M7 1
    blockages fastroute: wirelength: 134 um, M1 2 M2 2 M3 2 M4 2 M5 2 M6 2 M7 1

With the abstract as written, FastRoute goes round the slice on M2 and M3
(261 um); CUGR crosses on M7. With the M6 obstruction left out of the
abstract, FastRoute crosses on M7 as well, and it still does when that
obstruction stands as a routing blockage of the top instead of the macro's.
A copy of the abstract whose M6 obstruction covered only the slice's M6
straps (0.288 um every 2.7 um) gave the same 261 um detour in the same probe,
run once outside the make target. The abstract
is therefore right, and the tool causes the blockage.

The top reads a routing copy of the abstract without its M6 obstruction
(``route_abstract.py``, written at run time from the slice's views), and
``slice_blockages.tcl`` puts that obstruction back as a routing blockage of
the top over each slice once the grid is built; while the grid is built a
blockage over each slice and its keep-out stands in for it, so that the M6
straps stop where they stopped before (the vertical channels' M6 straps
end 0.24 um shorter at a slice's east side). FastRoute then serves
placement, repair after global routing, the clock layers and the ECO's
incremental route alike, and CUGR is no longer used. The signed-off views and
sign-off read the abstract as written.

On the placed top of run ``sarabande_cr-2``, FastRoute alone routed
globally with no overflow but 614,086 um of wire, while CUGR routed
541,070 um with an overflow of 135 on 498 nets: CUGR's 65,322 um2 of M7
guides over the slices became 618 um2 in FastRoute's detours. In the same
run the ECO's incremental FastRoute route went round the slices, and of the
123 slew misses at sign-off, 116 were on nets whose pins span a slice and
101 ran more than 1.5 times their pins' half-perimeter
(``scripts/slew_classes.py``, run record ``sarabande_cr-3``).

Power grid
----------

The grid sizes follow the power plan (*Sarabande-CR power plan*, section
*Grid sizing*), which sizes the top for the Liberty macro power and the
context clusters. Each slice's context cluster draws about 40% of the slice's
current on 4% of its area, so the M7 to M9 straps repeat with the slices and
every cluster sees the same grid.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per net (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54, followpins
     - rows of the column, strips and channels
   * - M5
     - 0.12
     - 2.16
     - column, strips and channels
   * - M6
     - 0.288
     - 5.4
     - column, strips and channels
   * - M7
     - 0.544
     - 5.636, under M9
     - whole die, joined to the slice M6 pins
   * - M8
     - 1.6
     - 5.636
     - whole die
   * - M9
     - 1.6
     - 5.636
     - whole die, carries the bumps

The pitch per net of M7 to M9 is the slice pitch (135.264 um) divided by 24,
and the straps start at the west and south edges of the slices. The power plan
asks for a twelfth of the slice pitch, halved over each cluster. We halve it
everywhere instead, which needs no regional grid. The M7 straps then take 19%
of the M7 tracks over a slice, which leaves about 1,580 tracks for the 264
signals that cross each slice column.

The via arrays that ``pdngen`` builds above M6 break the cut spacing of the
rule deck, so the connections are given a cut pitch: 0.078 um from M6 to M7
and from M7 to M8 (V6 and V7 need 0.045 um between cuts), and 0.114 um from M8
to M9 (V8 needs 0.097 um). The platform gives M8 and M9 no resistance, so the
flow's own drop analysis cannot run on this grid. The ``signoff`` ir check
uses the kit's resistances.

Bump array
----------

The top is fed from a bump array on M9. Each rail has a bump every 33.816 um
in both directions, a quarter of the slice pitch, so that the array repeats
with the slices. A VDD bump sits a quarter pitch below the centre of every
context cluster and a VSS bump a quarter pitch above it, so that both rails
feed each cluster from right above. The power plan derives the pitch: at a
quarter of its 114 um slice pitch (28.5 um) and bumps over every cluster, its
resistor model gave 11.8 mV at the worst cluster with the plan's straps, and
6.8 mV with straps at half pitch, against the top's share of 12.6 mV at TT.
With the larger slice the pitch grows to 33.8 um and the current density
changes with it, so the figures must be confirmed by the ``signoff`` ir check,
which has not run.

``flow/sarabande_cr/bumps.py`` reads the top's power grid and the slice's
macro placement, and writes ``flow/sarabande_cr/bumps.toml`` for the sign-off
configuration's ``power.sources``. Each bump has a 16 um pad, and feeds the M9
straps of its net under the pad at points 4 um apart along each strap.

.. list-table:: Bump array
   :header-rows: 1

   * - item
     - value
   * - bumps per rail
     - 128
   * - pitch per rail
     - 33.816 um
   * - cluster centre in a slice
     - (62.62, 93.46) um from the slice origin
   * - feed points
     - 1,920 on VDD, 1,872 on VSS

Clock tree plan
---------------

``clk_dsp`` enters at mid-height of the west edge, on the axis of the middle
channel. The trunk runs east along the middle channel, with its repeaters in
the channel rows. At each vertical channel, and in the west column for the
first column of slices, a branch turns north and one turns south to the clock
pins of the two slices of that column. A slice's clock pin is at mid-height of
its west edge, so both branches are 67.6 um long and the two rows are
symmetric.

Each slice has its own tap buffer beside its clock pin, fed by a slice branch
buffer beside the trunk repeater, so that the 67.6 um to the pin is a tap net
above the leaves and routes on the clock layers. Up to run
``sarabande_cr-3`` one tap beside the repeater drove both pins of a column
as a leaf net, over 67.5 um of M3 each way; the far slice of each pair was
clocked 25 to 32 ps after the near one, whose pin the ECO had given a copy of
the tap. The top's other sinks between the strips are two groups for each
column, above and below the trunk: one group for the whole vertical channel
(about 230 um) reached its far sinks 40 ps after its mean at placement.
The balance counts a slice's insertion delay from its timing model with the
SDC's late derate (1.05), as the top's own arrivals are counted; without it
the slices sat about 10 ps later flat than balanced.

With the tap nets on the clock layers the long ones come out faster once
routed than the tree's M6 estimate: in the base variant of run
``sarabande_cr-4`` the slices' registers were clocked from 452.9 ps and the
south strip's from 442.2 ps at SS, 25 to 35 ps before their balanced
arrival, while the groups beside the trunk kept theirs (latest 561.9 ps),
119.7 ps of flat skew. The ECO's first round (``eco.tcl``) therefore
balances every tap again on the routed parasitics, with the procedures of
the tree stage (``clock_taps.tcl``). In that run its target was the latest
group's mean plus its advance, 545.3 ps, set by a strip clock gate's group
(``clktap_gate_0``, 520.3 ps plus 25 ps), against 525.0 ps at the tree: it
added 66 delay cells, up to 6 in front of one tap, and clocked every group
beside the trunk later, so that the channel registers that launch into the
slices lost up to 45 ps of setup flat. From run ``sarabande_cr-5`` the routed
balance takes its target from the latest plain group as routed, and an
advanced group that arrives later than the target less its advance keeps its
arrival.

Each slice gates its whole tree at one clock gate beside its clock pin, and
its own insertion delay comes from its timing model. The top's own sinks are
the strip registers (eight gated groups in the north strip), the command bus
stages in the channels and the logic of the west column. They are balanced
against the slice clock pins plus the slices' internal insertion delay, so
that the strip registers are clocked with the slices' input and output
registers. The target is the specification's 100 ps of skew and 595 ps of
insertion delay, measured flat across the hierarchy.

``cfg_clk`` reaches only ``cr_regs`` and the synchronizers in the west column.
Its tree is local and is not balanced with ``clk_dsp``.

Top clock routing layers
------------------------

The top's tree is built and balanced with the RC of M6 (``set_wire_rc -clock
-layer M6`` in ``pre_cts.tcl``), and the platform's global-route settings give
clock nets M5 to M7. Global routing keeps to that range only on the nets
above the leaves: in the guides of run ``sarabande_cr-3`` the trunk
(``clktrunk_1_out``, 137 um on M6), the branches (``clkbranch_1_out``, 87 um
on M5) and the tap nets run on M5 and M6, while a leaf net such as
``clknet_leaf_1_clktap_south_0_out`` runs 102 um on M2 along the south strip.
The leaf nets are routed on the signal layers, as for any net that reaches
register pins. ``scripts/clock_wire_layers.py`` gives the routed clock wire
by layer:

.. list-table:: Routed clock wire by layer (um and share)
   :header-rows: 1

   * - layer
     - ``sarabande_cr-2``, base (CUGR)
     - ``sarabande_cr-3``, base (FastRoute)
     - ``sarabande_cr-3``, after the first ECO round
   * - M2
     - 497 (3.2%)
     - 3,538 (26.4%)
     - 3,516 (25.9%)
   * - M3
     - 4,110 (26.3%)
     - 3,478 (25.9%)
     - 3,206 (23.7%)
   * - M4
     - 4,005 (25.6%)
     - 1,301 (9.7%)
     - 1,286 (9.5%)
   * - M5
     - 2,025 (12.9%)
     - 2,208 (16.5%)
     - 2,467 (18.2%)
   * - M6
     - 4,296 (27.4%)
     - 2,859 (21.3%)
     - 3,016 (22.3%)
   * - M7
     - 718 (4.6%)
     - 28 (0.2%)
     - 62 (0.5%)
   * - all, nets
     - 15,651, 659
     - 13,413, 651
     - 13,553, 672

With FastRoute the trunk, branches and taps are where the tree assumed, and
the clock wire is 14% shorter, but six tenths of it are leaf wire on M2 to
M4, so the leaves are slower than the tree's estimate. The slowest leaves
are the long ones along the strips. The first ECO round gives each far
group of sinks a copy of its leaf driver wherever a clock pin's edge
exceeds 55 ps at SS or a register lies more than 55 um from its driver
(``clock_copies.tcl``, called from ``eco.tcl``); in ``sarabande_cr-2`` it
found 8 such nets, and that run's port-skew miss was gone. The distance
rule came after ``sarabande_cr-12``, where a register 69 um from its driver
read 50.5 ps on the base route and 60.4 ps at TT once the round had routed
its net again. The hold round, the last, applies the same rule to the
routed result with a 57 ps mark at SS (``eco_hold.tcl``). In
``sarabande_cr-13`` the first round marked 5 nets, the two that the
distance rule adds among them, the hold round marked none, and the worst
clock-pin edge at TT was 47.9 ps at sign-off.

A trial with smaller sink clusters (``-sink_clustering_size 12
-sink_clustering_max_diameter 20``, run from the placed database of
``sarabande_cr-3`` to global routing) made 209 leaf nets instead of 92 and
cut the longest leaf from 131.7 to 65.0 um, but left as much leaf guide on
M2 to M4 (7,961 um against 6,837), took 2,907 hold buffers and left one
endpoint at -144.9 ps after repair at global routing. It was not taken. The
leaf wire stays on the signal layers, and the tree builder's estimate of it
is the open cause of the leaves' slow edges.

Slice clock tree
----------------

The slice tree starts at ``clk_dsp`` on M4 at mid-height of the west edge. The
pin drives two cells in the first sites of its row, the slice clock gate and
the root buffer of the ungated branch, and the rest of the tree hangs below
these two. The hooks around the tree builder are ``pre_cts.tcl``,
``clock_macros.tcl``, ``clock_ungated.tcl`` and ``post_cts.tcl`` in
``flow/cr_slice``.

* The gate ``u_ctrl.u_clock_gate.u_cell`` is sized up from the RTL's
  ``ICGx1_ASAP7_75t_R`` to ``ICGx4_ASAP7_75t_L`` when it is placed
  (``clock_gate.tcl``). With the stock tree the small gate took 99 ps and gave
  a 215 ps edge. Its output net, ``clk_dsp_gated``, clocks 4,565 registers and
  the eight macros.
* The ungated net, ``clk_dsp_ungated``, clocks the 109 registers of
  ``cr_slice_ctrl`` that run while the slice is gated off: the provisioning
  bits, the command target and its response, the drain count and
  ``clock_on``. They exchange data with gated registers and with the context
  store in both directions, so the branch is delayed to the mean arrival of
  the gated registers by a line of ``BUFx4f_ASAP7_75t_L`` in front of its
  root. Cells are added one at a time until the next would overshoot by more
  than it closes (about 15 ps a cell at SS).
* The tree builder gets both nets as roots and builds an H-tree over each
  sink region, with clusters of about 17 registers. It uses ``BUFx12f``,
  ``BUFx16f`` and ``BUFx24`` in SLVT. In the trials of run ``cr_slice-2``,
  SLVT took 30 ps off the insertion delay of the same tree in LVT, for about
  330 cells or 0.7% of the slice.
* The macros' clock pins are taken off the gated net before the tree is
  built, because the tree builder would otherwise give them a tree of their
  own. Afterwards each macro gets one ``BUFx12f_ASAP7_75t_SL`` beside its
  clock pins, driven from the nearest net one level above the leaves, so that
  the macro is clocked as one more leaf. A ``fakeregfile_32x46`` shares its
  buffer between ``rclk`` and ``wclk``, which lie 0.1 um apart and load 25 fF
  each.

Clock nets are routed on M4 to M6 (``MIN_CLK_ROUTING_LAYER``). The tree is
built and repaired with the RC of M5 (19.3 ohm/um, 0.17 fF/um) in place of the
platform's clock estimate of 51 ohm/um, which is that of M2 and M3. The upper
half of the tree takes the tree builder's non-default rule, which doubles the
spacing. We keep the minimum width, because the rule deck forbids M4 and M5
widths that are an even multiple of the minimum (M5.W.3) and wants every via
as wide as its wire (V4.M5.AUX.2).

The flat limits of the specification are 100 ps of skew and 595 ps of
insertion delay, and the top's trunk adds to both. We hold the slice's own
insertion below 300 ps and its skew below 60 ps at the slow corner, counted
from the ``clk_dsp`` pin with the SDC's driving cell.

``make slice-clock-report`` prints the arrivals by branch from the latest
database with a tree (``flow/cr_slice/clock_report.tcl``), with the extracted
parasitics of the final database or else placement estimates. With both
corners loaded, the late arrival at a pin is that of the slow corner and the
early arrival that of the fast corner, each with the 5% derates. Skew below is
the spread of those arrivals over every register and macro clock pin.

.. list-table:: Slice clock tree at SS, late arrivals (ps)
   :header-rows: 1

   * - branch
     - stock tree, placed (cr_slice-1)
     - built tree, placed (cr_slice-3)
     - routed and extracted (cr_slice-3)
   * - gate clock pin
     - 63
     - 16
     - 12
   * - ungated registers
     - 432 to 445
     - 228 to 236
     - 220 to 229
   * - gated registers
     - 430 to 490
     - 225 to 254
     - 207 to 239
   * - macro clock pins
     - 432 to 441
     - 231 to 253
     - 212 to 237
   * - insertion, skew
     - 490, 60
     - 254, 29
     - 239, 32

The placed columns use placement estimates, the stock tree with the
platform's clock RC on the placement of ``cr_slice-1``. At the fast corner the routed tree reads 143 ps of insertion and
27 ps of skew. The ungated branch is balanced on placement estimates, and
after routing it sits 9 ps above the gated mean, because the gated tree's
long wires came out faster than the M5 estimate while the delay line is
mostly cell delay. Sign-off read the same layout at 201 ps of mean clock
latency, 31 ps of skew and 20 ps of port skew at SS (47 ps allowed), with a
clock-pin slew of 23 ps at TT.

Scan chains
-----------

The top has 34 chains. Chain 33 holds the ``cfg_clk`` flops, and chain 32 the
``clk_dsp`` flops of the west column, up to 1,200 of them. Chain ``4s+c`` runs
through chain ``c`` of slice ``s``. Every other top flop joins the chain of
the slice in its column and half of the die, ahead of the slice, so that
no chain goes over the limit of 1,500 flops. Chains never mix the two clocks,
and none ends on the first stage of a synchronizer.

``flow/cr_slice/scan_swap.tcl`` turns the flops into scan flops after the
floorplan, and ``flow/sarabande_cr/scan_stitch.tcl`` stitches the top's part
of every chain by location after global placement.

.. list-table:: Scan chains at placement
   :header-rows: 1

   * - chains
     - top flops
     - slice flops
     - longest
   * - 0 to 31
     - 65 to 162 each
     - 1,168 each (4,671 over 4)
     - 1,330
   * - 32
     - 1,200
     - 0
     - 1,200
   * - 33
     - 91
     - 0
     - 91

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database and the flow settings
to this plan, and fails on a missing database, an unset or unparsed setting,
or any miss. The landing checks run it on the slice after global placement,
and ``make top-check-floorplan`` runs it on both placed levels, tracing the
top's chains through the slice's.

.. list-table:: Floorplan check
   :header-rows: 1

   * - item
     - rule
   * - slice utilization (cells, taps and macros over the core)
     - 50% to 58% after placement, for the 52% planned: 2 points below for
       the rounding of the core side, 6 above for the taps, tie cells and
       buffers that placement adds
   * - keep-outs
     - no row and no placed cell within the rows halo of any macro, at both
       levels
   * - pin sides
     - as planned at both levels, every signal pin on the die edge, and
       ``clk_dsp`` within 2.16 um of mid-height of the west edge
   * - macro orientation
     - the four context macros as two pairs, R0 with an MY partner back to
       back on its east side, and all eight slices R0
   * - channels
     - at most 12 um in the settings and in the database
   * - routing layers
     - ``MAX_ROUTING_LAYER`` M6 in the slice and M7 at the top, no signal pin
       or wire above it, slice supply pins on M6
   * - scan
     - 4 chains in the slice and 34 at the top, each traced from its
       ``scan_in`` to its ``scan_out`` port (through the slices at the top),
       none longer than 1,500 flops
