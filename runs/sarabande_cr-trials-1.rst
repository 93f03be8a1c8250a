sarabande_cr-trials-1: clock tree, hold and congestion trials
==============================================================

Before the first full pass of the top, we took a copy of the top flow from
placement to global routing several times, with the slice of the same
session. Placement read views written from the slice's placed database, and
the tree read views from its clock-tree database (``4_cts.odb``, placement
parasitics, propagated clock). Those views give the slice 189.6 to 262.7 ps
of insertion at SS, against 172.5 to 210.1 ps in the final views, so the
arrivals below are about 35 ps high at the slices and are trial figures
only. The outline was the planned one (30 um west column). All runs used 3
or 4 threads and placement estimates of the wires.

Clock tree
----------

The tree of commit 284bb5c with delay cells in SLVT balanced every group to
about 505 ps at SS, but at FF the groups spread from 261 to 350 ps, the
slices latest. Repair after the tree then stopped::

    [INFO RSZ-0046] Found 1699 endpoints with hold violations.
    final |       0 |    5821 |            0 |    +0.3% | -26.980 | -9288.857 | u_in_dist.g_slice[5].sc_q[2]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Almost every endpoint is an input register of the north strip. The path of
``in_data[897]`` shows why::

       307.6 ^ u_cmd_bus.return_data_q[3][1]$_DFF_P_/CLK   (reference register, early, FF)
       318.4 v u_in_dist.g_slice[7].data_q[1]$_DFF_P_/D
       366.2 ^ u_in_dist.g_slice[7].data_q[1]$_DFF_P_/CLK  (late, FF)
       -62.7   slack (VIOLATED)

An input has a minimum delay of zero at the register nearest the mean
arrival. Its own register sits on another branch, about 300 ps from the
root, so the 5% derates alone cost about 30 ps at FF, and the strip groups
were also 10 to 20 ps late there. We changed three things:

* The registers behind the strip clock gates are balanced 25 ps ahead of the
  rest at SS (``TOP_CLOCK_INPUT_ADVANCE``), and the slices 30 ps ahead
  (``TOP_CLOCK_SLICE_ADVANCE``), since a slice's own tree keeps 70% of its
  SS delay at FF against 59% for the top's buffers. The slices then also
  give their outputs 30 ps more to reach ``cr_out_merge``.
* The delay lines may have 24 cells, since the west column and the middle
  channel needed more than 16.
* The repair after the tree may use the HB delay cells, which the platform
  bars with every other xp cell.

With all three, repair inserted 2,439 hold cells and ended at 18.3 ps of
setup slack and 8.9 ps of hold slack (placement estimates).

Congestion
----------

Global routing of that tree with CUGR left 1,171 edges of overflow, and the
incremental repair after it stopped on CUGR's routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stats.count_q\[1\]\[38\]$_SDFFCE_PN0P_/QN' ...

CUGR writes no congestion map, so ``scripts/guide_map.py`` counts the
guides in each gcell against the layer's tracks. The upper half of the west
column needs up to 1.58 times the M3 tracks and 1.68 times the M4 tracks,
over 1,199 and 268 gcells. There the placer packs ``cr_stats`` (1,120 of its
registers), its read-out multiplexer (about 1,300 AO32 cells), ``cr_regs``,
``cr_regs_dsp`` and part of the command bus beside the register pins,
while the lower half of the column holds little more than tap cells. We
tried three placements against it:

.. list-table::
   :header-rows: 1

   * - placement
     - placement WNS (ps)
     - overflow (CUGR)
     - M3 gcells over
     - M4 gcells over
   * - planned, 30 um column
     - 10.1
     - 1,171 and 1,612
     - 1,199
     - 268
   * - routability mode of the placer on
     - 14.6
     - 1,183
     - 1,058
     - 199
   * - 30 um column held to 55% by a partial blockage
     - -262.8
     - 17,467
     - 1,231
     - 4,806
   * - 30 um column held to 40% by a partial blockage
     - 4.0
     - 16,004
     - 911
     - 4,098
   * - 45 um column
     - -14.3
     - 672
     - 497
     - 111

The placer's routability mode sees 76% of its tiles overflowed, because its
router blocks every layer over the slices, so it inflates almost nothing.
A partial blockage does not spread the cluster down the column but pushes it
into the north strip of the first two columns, where M4 and M6 then
overflow. Only the wider column helped, and the flow now uses 45 um. Its
setup slack was 16.0 ps after the tree and repair.

Not done
--------

The 45 um trial still overflows by 672 edges, most of them on M3 in the
upper west column, and was not taken to detailed routing. The routing
capacity that the grid takes is not in the guide counts. The fast-corner
arrivals with the final slice views are in the first full pass.
