Sarabande-CR power plan
=======================

Power in Sarabande-CR is set by its 64 SRAM macros. The kit's Liberty charges
every clock edge of a macro whether or not the macro is accessed, and at full
load both clocks of every context-store macro and the clock of every queue
macro run in every cycle. The macros therefore draw about 300 mW of an
instance total near 0.44 W. The standard cells add about 135 mW, most of it
in flop clocks. An idle slice stops its whole clock tree, macros included, at
one gate beside its clock pin, and that gate carries the idle budget. The
power grid is sized for the Liberty macro figure. Its worst spot is the
context cluster, which draws 40% of a slice's current on 4% of its area.

No power or IR run exists yet. Every figure below is computed from the kit's
Liberty and the assumptions stated with it, and every figure that includes
macro power rests on the macros' typical-only views, so it is an estimate.
Power figures are at the typical corner (0.7 V, 25 C), which is the corner of
the ``signoff`` power and ir checks, and at 1.0625 GHz.

Macro power
-----------

The clock pins of both macros carry 1.345 pJ on each rising and each falling
edge, so a clock pin costs 2.69 pJ a cycle. ``fakeregfile_32x46`` has two
clock pins (``rclk`` and ``wclk``), and both are on the slice's gated
``clk_dsp``. Each signal pin costs 0.013 pJ a transition, and each macro
leaks 128.9 uW. For the signal pins we assume 20 transitions a cycle on a
queue macro (half of 64 write-data bits every second cycle, the write enable
and about 3.5 address bits) and 22 on a context macro (18 write-data bits and
two bits of each address).

.. list-table:: Macro power at full load (estimate)
   :header-rows: 1

   * - macro
     - clock pins
     - clock (mW)
     - leakage (mW)
     - signal pins (mW)
     - per macro (mW)
     - per slice, 4 macros (mW)
     - instance, 32 macros (mW)
   * - ``fakeram7_128x64``
     - 1
     - 2.858
     - 0.129
     - 0.283
     - 3.270
     - 13.08
     - 104.6
   * - ``fakeregfile_32x46``
     - 2
     - 5.716
     - 0.129
     - 0.304
     - 6.149
     - 24.60
     - 196.8
   * - total
     -
     -
     -
     -
     -
     - 37.68
     - 301.4

The clock pins alone give 2.858 mW per queue macro, 5.716 mW per context
macro and 274.4 mW for all 64. Leakage adds 8.2 mW and the signal pins about
19 mW.

The specification counts 3 mW per ``fakeram7_128x64`` and 1.5 mW per
``fakeregfile_32x46`` for IR analysis, which is 18 mW per slice and 144 mW
per instance. The queue macro agrees with its Liberty within 10%. The context
macro is counted with one clock, while its Liberty has two that both run in
every cycle, so the Liberty figure is 3.8 times the count. The ``signoff``
power and ir checks take macro power from the Liberty and the workload's
activity, so we size the grid for the Liberty figure and add no macro power
on top of it.

Standard-cell power
-------------------

A clocked flop costs 2.0 uW at 1.0625 GHz. Of this, 1.16 uW is the flop's own
clock-pin energy (``DFFHQNx1_ASAP7_75t_R`` with its data held, 1.09 fJ a
cycle from the TT Liberty, as OpenSTA reports it with the VDD and VSS tables
added). The scan flop ``SDFHx1_ASAP7_75t_R`` gives 1.21 uW. The remaining
0.84 uW is our allowance for the 0.47 fF clock pin, its leaf wire and its
share of the tree buffers. Data switching is taken as 0.7 fJ for each output
transition (internal energy and about 1.5 fF of load) at 0.25 transitions a
cycle for every cell, which is 0.19 uW per cell with random 16QAM symbols at
full rate.

.. list-table:: Standard-cell power at full load (estimate)
   :header-rows: 1

   * - level
     - cells
     - clocked flops
     - clock (mW)
     - data (mW)
     - total (mW)
   * - ``cr_slice``
     - 27,000
     - 5,000
     - 10.0
     - 5.0
     - 15.0
   * - ``sarabande_cr`` own logic
     - 14,000
     - 3,940
     - 7.7
     - 6.4
     - 14.1
   * - leakage, whole instance
     -
     -
     -
     -
     - 0.5
   * - instance
     - 230,000
     - 43,940
     - 87.7
     - 46.6
     - 134.8

The top's data term is mostly wire. Each north-strip flop of a south-row slice
drives about 130 um of M7 across the north-row slice, and the south side
mirrors it, which is 2.2 mW each way with random symbols. Port buffers, the
output clamps and the clock trunk add 2.0 mW. Leakage is 0.5 mW for the
instance at TT with a quarter of the cells in SLVT (an SLVT gate leaks about
5 nW, an RVT gate 0.05 nW), and about 3 mW at SS and 100 C.

The sign-off configuration plans 54,000 cells per slice. At that count the
data term doubles, a slice draws 20 mW of standard-cell power and the
instance 175 mW. The grid below is sized for that case.

Idle power
----------

The specification allows idle standard-cell power, with no subcarrier
provisioned and the inputs still toggling with ``in_valid`` high, of at most
15% of full load. With every enable bit at zero each slice has drained and
closed its clock gate, and the north strip has closed the gate of every
slice. What still runs is the logic on the ungated ``clk_dsp`` and on
``cfg_clk``. The flop counts below are taken from the RTL of each module.

.. list-table:: Idle standard-cell power (estimate)
   :header-rows: 1

   * - logic still running
     - clocked flops
     - power (mW)
   * - south strip output registers (``cr_out_merge``), lanes held at zero
     - 1,056
     - 2.11
   * - ``out_valid`` delay line and idle flags (``cr_out_merge``)
     - 69
     - 0.14
   * - ``cr_stats`` (counters, flags, lock state, event registers)
     - 1,241
     - 2.48
   * - ``cr_slice_ctrl`` in every slice, on the ungated clock (107 each)
     - 856
     - 1.71
   * - ``cr_cmd_bus`` (four outbound and four return stages)
     - 322
     - 0.64
   * - ``cr_regs_dsp``, reset synchronizers and reset distribution
     - 93
     - 0.19
   * - ``cr_regs`` and its synchronizers on ``cfg_clk`` (125 MHz)
     - 94
     - 0.02
   * - north strip valid and gate-open registers (``cr_in_dist``)
     - 9
     - 0.02
   * - north strip data flops with their clock stopped, and the 1,056 input
       buffers, with the inputs toggling
     - 0
     - 0.69
   * - ``clk_dsp`` root and trunk up to the 16 clock gates
     - 0
     - 0.20
   * - leakage of all standard cells
     - 0
     - 0.50
   * - total
     - 3,740
     - 8.70

The 1,056 stopped north-strip flops cost 0.20 uW each for their data pins,
and each input buffer 0.45 uW, at half a transition a cycle. The trunk figure
is about 930 um of clock wire at 0.145 fF/um, 16 repeaters and the clock pins
of the 16 gates, switched every cycle.

Against 134.8 mW at full load the limit is 20.2 mW, so idle power is 6.5% of
full load and the margin is 11.5 mW. The full-load figure is itself an
estimate, but the budget holds for any full load above 58 mW. At SS and
100 C leakage rises to about 3 mW while switching falls by a fifth, which
gives about 9%.

If the measured figure comes close to the limit, two changes save about
4 mW together:

* Gate each slice's counters in ``cr_stats`` with its ``clock_on``, opened
  also for a register write. A stopped slice raises no event.
* Gate each slice's lanes of the south strip with the idle flag that already
  clamps them.

IR drop budget
--------------

The slice's drop and the top's drop add, because the top feeds each slice
through its M6 pins. The specification's 2.5% is split between the levels as
the sign-off configurations set it.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - share
     - percent
     - at SS, 0.63 V (mV)
     - at TT, 0.7 V (mV)
   * - inside a slice, from its M6 pins
     - 0.7
     - 4.41
     - 4.90
   * - top, from the bumps to the slice pins
     - 1.8
     - 11.34
     - 12.60
   * - total
     - 2.5
     - 15.75
     - 17.50

The ir check runs at TT and judges the TT column. We design to the SS column
with the TT power divided by 0.63 V. The current is then 11% high and the
allowed drop 10% low, which is margin for the check.

The currents below are for the 54,000-cell slice on the plan's 104 um
outline.

.. list-table:: Current per rail at full load (estimate)
   :header-rows: 1

   * - load
     - power (mW)
     - current (mA)
     - density (uA/um2)
   * - slice
     - 57.7
     - 91.6
     - 8.5 on average
   * - context cluster, 12.16 by 33.6 um
     - 24.6
     - 39.0
     - 95
   * - queue macros, 1,445 um2
     - 13.1
     - 20.8
     - 14
   * - slice logic
     - 20.0
     - 31.8
     - 3.5 on average, 7.1 at a hot spot
   * - instance
     - 477
     - 757
     - 6.5 on average

Grid sizing
-----------

Sheet resistances are about 1.27 ohm per square on M1, 0.83 on M2, 0.49 on
M4, 0.46 on M5 and 0.38 on M6, from the platform's layer resistances at
minimum width, and about 0.4 on M7 to M9. A cut is 17.2 ohm on V1 to V3,
11.8 on V4 and V5, and 8.2 on V6 and V7.

Slice
~~~~~

.. list-table:: Slice grid
   :header-rows: 1

   * - region
     - layer
     - width (um)
     - pitch per net (um)
     - worst drop (mV)
   * - everywhere
     - M1 and M2 followpins
     - 0.018
     - 0.54
     -
   * - logic and queue macros
     - M5
     - 0.12
     - 5.4
     - 1.4 in logic, 3.0 at a queue macro
   * - logic and queue macros
     - M6, the slice's power pins
     - 0.288
     - 5.4
     -
   * - context cluster and its halo
     - M5
     - 0.312
     - 1.08
     - 1.0
   * - context cluster and its halo
     - M6, also pins
     - 0.288
     - 2.7
     -

In the logic at a hot spot, a rail carries 3.8 uA/um and drops 0.4 mV between
M5 straps, the via stack from M2 to M5 (two cuts a layer) 0.5 mV, and an M5
strap 0.5 mV between M6 pins. A queue macro takes 5.2 mA through 25 M4 pin
stripes per net, and the general grid gives it about 3.0 mV (0.2 on M4, 0.4
in the V4 cuts, 1.1 on M5 and 1.3 in the V5 cuts). That is within the share,
so the queue macros get no straps of their own.

The context cluster sets the slice grid. Each ``fakeregfile_32x46`` takes
9.8 mA through eleven M4 pin stripes per net. With 0.12 um M5 straps at
1.08 um and M6 at 5.4 um, as in the general grid, the drop is about 4.2 mV
(0.1 on M4, 0.9 in the V4 cuts, 1.5 on M5 and 1.7 in the V5 cuts), which is
95% of the slice's share before any error in the typical-only macro power.
With M5 widened to 0.312 um, which allows about 2.5 times the cuts, and M6 at
2.7 um over the cluster, it falls to about 1.0 mV.

Top
~~~

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per net (um)
     - note
   * - M7
     - 0.544
     - 6.0
     - under the M9 straps, joined to the slice M6 pins
   * - M8
     - 2.0
     - 6.0
     -
   * - M9
     - 2.0
     - 6.0
     - carries the bumps
   * - bumps
     -
     - 28.5 per rail
     - a VDD bump a quarter pitch below and a VSS bump a quarter pitch above
       the centre of every context cluster

The strap and bump pitches are fractions of the slice pitch (slice width plus
channel, 114 um in the plan), a nineteenth and a quarter, so that every slice
and its context cluster see the same grid. The pitches above are for the
plan's 104 um slice and follow its outline once it is fixed. The strap pitch
must not fall under 6.0 um, because M8 and M9 wires over 1 um wide need 1.0 um
of spacing along a parallel run. Straps of 1.6 um at 4.75 um, for example,
leave 0.775 um.

The bump pitch follows from the drop of a mesh fed at points. For a load of
J per unit area fed by a square array of pitch p, each bump carries
I = J p^2, and the worst drop is about::

   dV = (Rs I / 2 pi) (ln(b / a) - 1/2),  b = p / sqrt(pi),  a = 0.2 s

where s is the strap pitch per net and Rs = 0.4 s / w the sheet resistance of
the mesh (one layer in each direction, strap width w). At 8.5 uA/um2:

* 1.6 um straps at 8.64 um with p = 34.56 um give 6.7 mV.
* 2.0 um straps at 6.0 um with p = 28.5 um give 2.8 mV.
* 2.0 um straps at 6.0 um with p = 38 um give 5.6 mV.

For uniform load, bumps at 35 um would do. The context clusters change that.
Each draws 39 mA on about 400 um2, and at the distance from a cluster to the
nearest bump of a 34.56 um array that is not aligned with the slices, the
concentrated current adds about 10 mV to the 6.7 mV. A resistor model of the
M8 and M9 mesh, with a node at every strap crossing, single feed points and
each slice's current drawn where the plan places it, gives 21 mV at the worst
cluster. Both are over the 11.34 mV share.

With the bumps tied to the clusters as in the table, and each bump feeding
the straps under a 16 um pad, the same model gives 2.9 mV in the mesh at the
worst cluster and 2.4 mV elsewhere. The path from M8 down into a cluster adds
about 5.3 mV:

* 1.9 mV along the two M7 straps over it, fed by M8 every 6.0 um.
* 1.6 mV in the V6 cuts of about 25 crossings with the slice M6 pins at
  2.7 um.
* 1.5 mV along those M6 pins between M7 straps.
* 0.3 mV in the V7 cuts.

The worst top drop is then about 8.2 mV at a cluster, 72% of the share.
Elsewhere the stacks, M7 and M6 add about 0.4 mV to the mesh. There are about
130 bumps per rail, and each carries about 6 mA.

What the checks see
~~~~~~~~~~~~~~~~~~~

The slice check feeds the slice over all of its M6 pins, and the top check
sees each slice as an abstract with its total power. Neither is bound to see
the context cluster's current come through the top's stacks and M6, which is
where 5.3 mV of the 8.2 mV arises. We size for it anyway. The slice
configuration should also name as its sources the points where the top's M7
straps cross its M6 pins, so that the slice check includes the M6 pins' own
drop. Current density is not checked, because the ASAP7 technology LEF has no
current limits.

Measured at full load
---------------------

The plan above was written before any layout. This section breaks the
measured full-load power of the standard cells down by level, unit and kind,
and names where it departs from the plan. Every figure is at TT over the
``workload`` run's steady window (42,281 to 45,046 ns, 2,765 ns, 2,938
``clk_dsp`` cycles), with the activity of the gate-level simulation that
``make check-idle-power`` runs on the final netlists, so it leaves out
glitches, as that check does.

Release 1.0
~~~~~~~~~~~

On the final databases of run ``sarabande_cr-9`` (release 1.0), each cell's
power from OpenSTA's ``report_power -instances`` with the window's SAIF, in
a session outside make that loads the design as ``scripts/power_breakdown.tcl``
does (per slice: the mean of the eight slices):

.. list-table:: Standard-cell power at full load by kind, release 1.0 (mW)
   :header-rows: 1

   * - kind
     - a slice
     - eight slices
     - top's own cells
     - instance
   * - registers (clock pins, data and internal)
     - 10.17
     - 81.4
     - 7.25
     - 88.6
   * - clock buffers (of which ``BUFx24``)
     - 8.09 (7.85, 321 cells)
     - 64.7
     - 11.12 (9.67, 431 cells)
     - 75.8
   * - combinational logic
     - 12.48
     - 99.8
     - 2.08
     - 101.9
   * - repair buffers (placement, timing and ECO repair)
     - 2.97
     - 23.8
     - 4.61
     - 28.4
   * - hold buffers
     - 0.71
     - 5.7
     - 0.97
     - 6.7
   * - total
     - 34.4
     - 275.4
     - 26.05
     - 301.4

``make check-idle-power`` gives 300.590 mW for the same window, in the
groups Sequential 88.48 mW, Combinational 135.60 mW and Clock 76.51 mW. The
per-cell rows, whose slice figures are rounded means of the eight slices,
sum 0.8 mW higher; the difference was not traced. Registers that the
window never writes drew 1.56 mW a slice (1,174 flops; 560 of them the
correction table and 184 the steal register) and 2.31 mW at the top (1,802
flops; the statistics counters' ``count_q`` 1,024 flops and 1.39 mW). A held
``SDFHx1`` flop draws 1.335 uW, its clock pin alone.

Against the plan (*Standard-cell power*), which gave the instance 134.8 mW
with 43,940 flops at 2.0 uW each and 0.19 uW of data switching for each
of 230,000 cells, release 1.0 drew 300.6 mW. The flops are about as many as
planned (4,674 scan flops a slice and 3,954 at the top), so the difference
lies in what each costs and in the logic around them. The three largest
causes:

1. Combinational, repair and hold cells: 137.0 mW against the plan's data
   term of 46.6 mW. A slice has 46,239 cells after synthesis (the plan's
   first estimate was 27,000) and 48,377 placed, and the rotators, the
   sin/cos tables and the loop filter switch on every cycle at full load.
   Repair adds 28.4 mW that the plan did not count.
2. The clock tree's buffers: 75.8 mW against the plan's allowance of
   0.84 uW a flop (36.9 mW, leaf wire and pins included). Both trees were
   built of ``BUFx24`` down to their leaves (321 a slice, 431 at the top),
   sized for insertion delay rather than for the 20 to 30 sinks each leaf
   drives.
3. The registers' own power: 88.6 mW against 51.0 mW for their clock pins
   alone (1.16 uW each). Datapath flops switch their data on most cycles, and
   their internal power on a data edge comes on top of the clock pin's.

Changes for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The breakdown above led to three changes, each aimed at one cause:

* Clock tree (cause 2): after each tree is built, ``flow/clock_sizing.tcl``
  resizes its leaf buffers to ``BUFx4f`` and the buffers that drive only
  leaves to ``BUFx12f`` in the slice and ``BUFx8`` at the top, and upsizes a
  leaf again where its clock pins would pass 60 ps of slew at SS.
* Registers clocked and never written (part of cause 3): the slice's
  correction table (584 bits) and steal register (187 bits) get clock gates
  of their own (specification, *Clocks, gating and resets*).
* Power recovery after repair (cause 1): ``repair_timing -recover_power 100``
  on release 1.0's globally routed slice saved only 0.4 mW a slice, in a
  trial outside make, and was not taken into the flow.

In run ``sarabande_cr-10`` a slice draws 28.38 mW of standard-cell power at
full load (release 1.0: 34.4 mW): the clock buffers fell from 8.09 to
3.10 mW and the registers from 10.17 to 9.21 mW, and the combinational
logic stayed at 12.70 mW (runs/sarabande_cr-10.rst, *Slice power at full
load by kind*). The top's own cells and the instance as a whole were not
measured in that run, whose top stopped in its first ECO round. With the
top unchanged the instance would draw about 253 mW (an estimate), above
the 240.0 mW target. The table below shows why gating more registers cannot
close that: what is left clocked but not written is about 3 mW in all.

Release 1.1 build
~~~~~~~~~~~~~~~~~

Run ``sarabande_cr-11`` built all three changes into one design and
measured the whole block on its final databases (the top's are not signed
off: port skew and one setup path miss). ``make check-idle-power`` gives
248.242 mW of standard-cell power at full load (release 1.0: 300.590 mW,
17.4% less), 283.137 mW for the macros (unchanged) and 531.379 mW in all;
idle, 13.426 mW, 5.4% of full load. Sign-off gives 28.38 mW a slice and
20.64 mW for the top's own cells (release 1.0: 26.05 mW), 247.7 mW
together. The 240.0 mW target is missed by 8.2 mW.

By attempt, as far as each was measured: the slice's clock-tree sizing cut
about 5.0 mW a slice and its two clock gates about 1.0 mW (run
``sarabande_cr-10``, 48 mW over eight slices); the top's own cells drew 5.4 mW less, with its tree sizing as the one
change at that level (not split further); power recovery
after repair was worth 0.4 mW a slice in its trial and is not in the
build. What is left is mostly combinational logic (12.70 mW a slice) and
registers (9.21 mW a slice), which switch on most cycles at full load: the
table below leaves about 3 mW in registers that are clocked and not
written. Closing the last 8.2 mW needs a change to the logic itself (the
rotators, sin/cos tables and loop filter, which switch on every cycle) or
a cheaper clock tree than the one the skew targets allow; the top's sized
tree of this release already breaks its skew and port-skew targets (run
``sarabande_cr-11``).

By unit and kind, ``make power-breakdown`` on the same databases and
window (its first run to the end; it reads the SAIF that
``make check-idle-power`` leaves and times every cell's power in one
OpenSTA session of the whole hierarchy, 340 s)::

    
    level         unit                                    registers  logic  clock tree   total  per slice  share %
    ------------  --------------------------------------  ---------  -----  ----------  ------  ---------  -------
    cr_slice      context store logic                         4.062  5.338       0.000   9.400      1.175    3.787
    cr_slice      phase ramp and sin/cos                      3.367  13.23       0.000   16.60      2.075    6.687
    cr_slice      rotators                                    20.02  65.85       0.000   85.87      10.73    34.59
    cr_slice      slicer, phase detector and loop filter      18.39  32.22       0.000   50.61      6.326    20.39
    cr_slice      pilot check                                 1.006  0.533       0.000   1.539      0.192    0.620
    cr_slice      symbol queue logic                          11.61  7.730       0.000   19.34      2.418    7.791
    cr_slice      slice control                               1.178  0.135       0.000   1.313      0.164    0.529
    cr_slice      stage registers                             13.97  4.053       0.000   18.02      2.253    7.259
    cr_slice      clock tree                                  0.000  0.000       24.79   24.79      3.099    9.988
    cr_slice      not placed by the rule                          -  0.000           -   0.000          -    0.000
    cr_slice      level total                                     -      -           -  227.49      28.44    91.64
    sarabande_cr  input distribution                          2.443  2.800       0.000   5.243          -    2.112
    sarabande_cr  output merge                                2.446  4.093       0.000   6.539          -    2.634
    sarabande_cr  statistics                                  1.724  0.174       0.000   1.898          -    0.765
    sarabande_cr  command bus                                 0.423  0.018       0.000   0.441          -    0.178
    sarabande_cr  register port                               0.125  0.005       0.000   0.130          -    0.052
    sarabande_cr  reset distribution                          0.020  0.000       0.000   0.020          -    0.008
    sarabande_cr  clock tree                                  0.000  0.000       6.367   6.367          -    2.565
    sarabande_cr  not placed by the rule                          -  0.124           -   0.124          -    0.050
    sarabande_cr  level total                                     -      -           -   20.76          -    8.363
                  standard cells                                  -      -           -  248.24          -   100.00

    Standard-cell power by kind (mW)
    
      kind                            eight slices    top   total  share %
      ------------------------------  ------------  -----  ------  -------
      clock buffers and inverters            9.190  3.757   12.95    5.215
      clock gates                            0.024  0.017   0.040    0.016
      clock net switching, wire              4.505  1.045   5.550    2.236
      clock net switching, sink pins         11.01  1.530   12.54    5.053
      register clock pins                    38.98  4.911   43.89    17.68
      register data and internal             34.53  2.259   36.78    14.82
      combinational logic                   101.45  2.004  103.46    41.68
      hold buffers                           5.321  0.660   5.981    2.410
      repair buffers                         21.66  4.524   26.19    10.55
      leakage                                0.820  0.054   0.875    0.352
      standard cells                        227.49  20.76  248.24   100.00

The rotators (85.9 mW, 10.7 mW a slice) and the slicer, phase detector and
loop filter (50.6 mW) take more than half of the standard-cell power, most
of it in their logic, which switches on every cycle at full load. The
clock trees (buffers, wire and sink pins, 31.2 mW with the top's) are now
12.6% of the total, and the register clock pins 43.9 mW. Release 1.0's
split by unit was not measured: its databases were gone before
``make power-breakdown`` existed, so only its split by kind
(*Release 1.0*) stands beside this one.
Register clock gating at full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The share of cycles on which each group of registers is clocked and written,
from an RTL simulation of the ``workload`` run over the same window
(``rtl_write_duty`` of ``scripts/power_breakdown.py``, on the RTL of release
1.1). A register counts as written in every cycle that its load enable is
high, or in every cycle where it has none. Per slice, the mean of the eight:

.. list-table:: Registers by unit: clocked and written, cycles of 8, release 1.1 RTL
   :header-rows: 1

   * - level and unit
     - bits
     - behind a unit clock gate
     - clocked
     - written
     - clocked but not written (bits a cycle)
   * - slice: rotators
     - 886
     - 0
     - 8
     - 8
     - 0
   * - slice: phase ramp and sin/cos
     - 311
     - 0
     - 8
     - 8
     - 0
   * - slice: symbol queue logic
     - 684
     - 0
     - 8
     - 8
     - 0
   * - slice: slicer, phase detector and loop filter
     - 1,604
     - 584 (correction table)
     - 5.09
     - 5.05
     - 7.0
   * - slice: context store logic
     - 437
     - 187 (steal register)
     - 4.58
     - 3.65
     - 51.0
   * - slice: stage registers (``cr_slice`` itself)
     - 556
     - 0
     - 8
     - 7.90
     - 7.0
   * - slice: slice control
     - 112
     - 0
     - 8
     - 5.09
     - 40.9
   * - slice: pilot check
     - 109
     - 0
     - 8
     - 1.76
     - 84.9
   * - top: input distribution
     - 1,074
     - 0
     - 8
     - 8
     - 0
   * - top: output merge
     - 1,126
     - 0
     - 8
     - 8
     - 0
   * - top: statistics
     - 1,260
     - 0
     - 8
     - 3.33
     - 735.4
   * - top: command bus
     - 153
     - 0
     - 8
     - 8
     - 0
   * - top: register port (``cfg_clk`` and ``clk_dsp``)
     - 174
     - 89 (``cfg_clk`` side)
     - 4.39
     - 0.54
     - 83.7

Every slice register is also behind the slice's own clock gate, which is
open at full load. In release 1.0 the correction table and the steal
register were clocked on all 8 cycles and written on none in the window.
What is left clocked and not written is about 191 bits a slice (the pilot
check's position and table registers, the context store's read and reload
registers and the slice control's command registers) and 819 bits at the
top, 735 of them the statistics counters; at about 1.3 uW a flop that is
about 2 mW for the eight slices and 1.1 mW at the top. The datapath
registers, which are most of the rest, are written on every cycle at full
load, so clock gating has little more to give.

Macro access at full load
~~~~~~~~~~~~~~~~~~~~~~~~~

From the same RTL simulation, on how many cycles of eight each macro is
accessed. The kit's Liberty charges every clock edge of a macro, accessed or
not.

.. list-table:: Macro access duty at full load, release 1.1 RTL
   :header-rows: 1

   * - macro
     - per slice
     - read
     - written
   * - ``fakeregfile_32x46`` (context store, ``rclk`` and ``wclk``)
     - 4
     - 7.99 of 8
     - 8.00 of 8 (7.997 in banks 0 and 3)
   * - ``fakeram7_128x64`` (symbol queue, one port)
     - 4
     - 4 of 8
     - 4 of 8

Every macro is accessed on every cycle at full load: the context store's
read and write ports each serve a subcarrier each cycle, and each queue
macro alternates a write and a read. Gating a macro's clock on cycles
without an access would save nothing at full load; it acts only in gaps.

Estimates and runs
------------------

* Every macro figure rests on the macros' typical-only Liberty and is an
  estimate.
* The standard-cell figures rest on our activity and wiring assumptions. The
  ``signoff`` power check on the ``workload`` run's activity replaces them.
* The idle figure is measured from the ``idle`` bench run's activity on the
  final netlist (``make check-idle-power``; 5.4% of full load in run
  ``sarabande_cr-11``).
* The ``signoff`` ir check runs at both levels at full load from release 1.1
  on (run ``sarabande_cr-11``: 1.013% on VDD and 0.729% on VSS in all); the
  resistor model of *IR drop budget* has not been checked against it.
