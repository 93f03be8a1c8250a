sarabande_cr-place-3: congestion that the placer cannot see
============================================================

Two runs of the top through placement on the RTL of 18:03, with the same
slice views as ``sarabande_cr-place-2``. ``place-3`` ran with every input
driven by ``BUFx4_ASAP7_75t_L`` in the SDC, and ``place-4`` repeated it with
the placer's routability mode off. Both took global routing with CUGR as a
trial after placement, since the flow's own routing stage is not ours.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
     - place-4
   * - routability mode
     - on
     - on
     - off
   * - global placement (s)
     - 1,058
     - 1,034
     - 286
   * - setup WNS, slow corner (ps)
     - 0 (+31.5)
     - -164.6
     - -60.2
   * - setup TNS (ps)
     - 0
     - -1,880
     - -2,202
   * - CUGR wire overflow
     - 3,958
     - 16,970
     - 19,874
   * - nets with overflow
     - 2,012
     - 2,993
     - 4,237

FastRoute blocks every layer over a slice
-----------------------------------------

The placer's routability mode uses FastRoute, and in both runs it gave up::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed
    routing congestion, could not reach target.

A FastRoute run on the ``place-2`` database left 137,337 of overflow, and its
guides run the row-crossing nets on M3 across the slices, where the slice
blocks M3::

    net8855
    235980 145920 236550 277590 M3

FastRoute counts 0.84 million M7 resources with the slices in place and 3.53
million without them. The count does not move when the slice master loses
its obstructions, its supply pin shapes, or its BLOCK class, or when the
instances are unlocked. So this version blocks all layers over a macro
instance, M7 included, although the slice leaves M7 free. CUGR routes the
same net on M7 (``235980 145920 236550 278160 M7``) and reports a fifth of the
overflow. We turn the placer's routability mode off, since it inflates cells
against congestion that is not there, and give global routing
``-use_cugr``. Routing is beyond placement, so that setting is untried in the
flow.

What CUGR still finds
---------------------

CUGR's worst spots are on M4 in the middle channel near the west column::

    Min resource:          -9.534649122807018
    Bottleneck:            (3, 267, 254)

In ``place-4`` the middle channel held 263 flops of ``cr_in_dist``, 459 of
``cr_out_merge`` and 483 of ``cr_stats``. The placer pulls the registers of
the far row to their slice pins and the statistics counters towards their
slices, so the channel that the plan keeps for the command bus, the clock
trunk and the repeaters fills up. ``sarabande_cr-place-5`` holds each unit to
its part of the floorplan.

Timing
------

The worst setup paths of ``place-4`` all start at the top's registered reset,
``column_reset_n_q[0]``, which is the synchronous reset of every strip
register and every statistics counter::

    Startpoint: column_reset_n_q[0]$_DFF_P_
    Endpoint: u_stats.count_q[1][506]$_SDFFCE_PN0P_
      2   15.0  104.2  160.7  454.3 ^ place7454/Y (BUFx2_ASAP7_75t_L)
     32   32.4   93.0   85.7  622.2 ^ place7451/Y (BUFx5_ASAP7_75t_L)
    -60.2   slack (VIOLATED)

.. list-table:: Worst setup paths of place-4 by class
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoints in the 400 worst
   * - reset to ``cr_stats`` counters
     - -60.2
     - 230
   * - ``cr_stats`` read data
     - -38.8
     - 17
   * - reset to the south strip
     - -15.4
     - 140
   * - command bus to ``u_slice_7``
     - -10.2
     - 1

One register drives about 2,400 synchronous resets across the die (530 um of
strip and 260 um of column) in one cycle, through eight buffer levels. No
placement brings all its loads within reach, since they lie at both ends of
the die. A copy of the reset register for each strip column and one for the
statistics, as the slices already have, would give each tree a region of its
own. That is an RTL change and is open.

``place-3`` differed from ``place-4`` by its worst class, the statistics read
mux (-164.6 ps), whose inputs the routability rounds had spread over the
column and both channels of the first slice column.

Not checked
-----------

The CUGR figures are trials on the placed databases, not runs of the routing
stage. Clocks are ideal and hold is not repaired.
