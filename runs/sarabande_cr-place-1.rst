sarabande_cr-place-1: first top placement
=========================================

The first run of the top through placement (``make top-place``), with the
slice as an abstract written from the slice's own floorplan
(``make top-planned-abstract``). The slice had no Liberty yet, so every path
into or out of a slice was unconstrained, and the grid was the first one, with
M8 and M9 straps at 8.64 um.

What it gave
------------

* Synthesis: 16,401 cells, 3,938 flops, 2,440 um2 with the flops counted as
  scan flops. The specification's estimate for the top is 14,000 cells.
* Floorplan: die 563.328 x 290.790 um from the 125.28 um slice. Channels
  9.984 and 10.032 um (``slices.tcl``). 1,745 taps and 7,898 end caps.
* Scan: 3,934 flops swapped, 4 left (the asynchronous-clear first stages of
  the reset synchronizers). Chain 32 took 1,130 flops, chain 33 took 91, and
  the slice chains 63 to 146 top flops each.
* Placement: 19,782 cells besides taps, 2,838 um2.

The timing after detailed placement, at the slow corner with placement
parasitics and ideal clocks::

    tns max -421874.75
    wns max -338.54
    Startpoint: scan_en (input port clocked by clk_dsp)
    Endpoint: u_out_merge.g_slice[3].data_q[62]$_DFF_P_
    clk_dsp period_min = 1279.54 fmax = 781.53

Cause
-----

In the flow's own mode the SDC gave ``scan_en`` and ``test_mode`` the input
delay of a data port (375 ps) on ``clk_dsp``. ``scan_en`` reaches all 3,934
scan enables, so the resizer built a tree of eight levels, which arrived at
1,017 ps. Its ``cfg_clk`` loads also fell under the 941 ps bound of the
register crossing, because that bound is set from the clock and so covers
ports timed on ``clk_dsp``. Neither signal changes in functional mode, and in
shift mode it changes once per 10 ns cycle.

With those two ports set false in a separate timing session, the worst path
was a scan input::

    Startpoint: scan_in[13] (input port clocked by clk_dsp)
    Endpoint: u_in_dist.g_slice[3].data_q[1]$_DFF_P_
    877.8   data arrival time
    -14.0   slack (VIOLATED)

Chain 13 starts in the north strip over the fourth slice column, 440 um from
its pin, and had only 566 ps after the 375 ps input delay.

Fix
---

* In the flow's own mode, ``scan_en`` and ``test_mode`` have no input delay
  and are bounded with ``set_max_delay 9000``, one shift cycle. Sign-off holds
  both constant by case analysis in both of its modes.
* Scan ports get a tenth of the period as external delay in every mode
  (94 ps at 941 ps, 1 ns in shift mode), in place of the data ports' budget.
  The SI checks of ``SDFHx1`` do not depend on ``scan_en``, so functional mode
  still times them.
* The grid moved to straps at a 24th of the slice pitch before the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-1, test ports set false
   * - WNS (ps)
     - -338.5
     - -14.0
   * - worst path
     - ``scan_en`` to SE
     - ``scan_in[13]`` to SI

Not checked
-----------

Paths through the slices were not timed, because the slice abstract had no
Liberty. Hold was not repaired, since placement does not repair it, and the
report's hold misses (-14 ps at ``scan_in[33]``) are ideal-clock figures. The
floorplan check passed on everything but the slice chains, which it could not
trace without the slice database.
