sarabande_cr-14: the register port that drops a held access under both resets, from an empty folder; the top's first ECO round stopped by DRT-1231
==============================================================================================================================================

This run builds both levels into an empty build folder on a new machine
(the folder of run sarabande_cr-13 was lost with its machine). It started
as ``make signoff SIGNOFF_CORES=14 SIGNOFF_SIDE_CORES=6`` at 3007293, the
main branch of run sarabande_cr-13. Fourteen minutes in, with the slice in
placement and the top in its clock tree, the top's chain was stopped and
the register port changed (07ebb6f): while both resets are asserted it now
drops an access that a ``cfg_clk`` reset has cut, so that it leaves
power-up idle and the four-state reset check passes (doc/checks.rst,
*Four-state reset*). The slice's inputs were not touched, so its chain went
on. The steps that ``make signoff`` would have run next were then run by
hand, in its order and with its thread counts. Machine: 15 cores, 48 GB.
Times are UTC on 2026-12-25.

Commands
--------

::

    ln -s EMPTY_FOLDER build                  # /work/main at 3007293
    make signoff SIGNOFF_CORES=14 SIGNOFF_SIDE_CORES=6
                                              # 06:16; its top-route and the script stopped at 06:30,
                                              # its slice-views left running
    # register port change, committed as 07ebb6f
    make top-route NUM_CORES=6 TOP_CORES=6 SIGNOFF_CORES=6          # 06:31 to 08:34
    make slice-handoff NUM_CORES=8 ...; make signoff-slice ...       # 07:51 to 08:06, after slice-views
    make top-hold NUM_CORES=14 TOP_CORES=14 SIGNOFF_CORES=14         # 08:34 to 09:16, failed (below)
    make top-hold ... (at 4743cb8)                                   # 09:57 to 10:46, stopped (below)
    make top-hold ... (at 57c32ea)                                   # from 10:48

The script that ran these steps also ran the top's sign-off and the
project checks after the first failed ``top-hold``, on databases that did
not exist. That sign-off run failed (``SIGNOFF FAIL sarabande_cr``, 6
passed), and the figures that it wrote to ``runs/signoff.csv`` were put
back to those of run sarabande_cr-13; the project checks failed for want
of their inputs. None of those results count.

The slice
---------

::

    PASS  slice-views (06:16 to 07:51, about 5,730 s)
    PASS  slice-handoff (6 s)
    PASS  signoff-slice (848 s)

The rebuilt slice views equal the committed ones byte for byte
(``slice-handoff``), and the slice's sign-off, which runs the whole bench
with the top's RTL and so the new register port and the new third set of
cut writes (doc/bench.rst, *Cut writes*), passed with the recorded
figures::

    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +13.133 ps at SS, hold +5.343 ps at FF, IR 0.231% on VDD and 0.319%
on VSS, 63.9 mW at TT (estimate), coverage 98.893% of lines and 97.521% of
branches, mutants 28 of 30 (20 of 20 in control logic).

The top to detailed routing
---------------------------

``top-route`` took 7,402 s at 6 threads (synthesis to detailed routing).
The tree (``4_1_cts.log``)::

    clock_sizing: 310 leaves to BUFx4f_ASAP7_75t_SL, 82 branches to BUFx8_ASAP7_75t_SL, 118 upsizing steps; worst clock pin slew 48.1 ps
    clock_balance: slice insertion 196.8 ps (164.1 to 210.8, derated by 1.05), target 516.5 ps
    worst slack max 15.6, min 8.7 (the tree step's own figures)

Global routing had no overflow (516,959 um). Its repair started at -93.3 ps
against the flow's own 15 ps setup margin and ended at -9.5 ps against it,
so at +5.5 ps on the flow's estimate, with ``scan_out[14]`` and
``u_out_merge.g_slice[2].data_q`` the worst endpoints. Detailed routing
ended with no violation.

The first ECO round and DRT-1231
--------------------------------

::

    eco: before                         worst slack max +22.7, min -12.8 (flow extraction of the base route)
    eco: 124 slew or capacitance violations
    eco: 1 clock net marked, clknet_leaf_13_clktap_south_3_out (u_out_merge.g_slice[3].pilot_q 71.2 um
         and 55.7 ps, u_out_merge.g_slice[7].data_q[123] 65.2 um from its driver), 3 copies of its driver
    repair_design: 432 buffers in 315 nets; 2 hold buffers
    eco: repaired                       worst slack max +21.2, min +8.1; 513 cells changed, 371 wires removed
    router: 13,639 violations after the first pass, 219 after the second, then
    [ERROR DRT-1231] Pin u_in_dist.g_slice\[4\].data_q\[70\]$_DFF_P_/SE does not have access point

The router's pin access step had found an access point on every standard
cell pin (``#stdCellPinNoAp = 0``); the error comes in its second
optimization pass, on the scan enable of an input register in the west
column among the hold buffers of the base route. The slice's ECO had met
the same error once (run sarabande_cr-10) and recovers by removing the
wires of the named pins' nets and routing again. The top's rounds now did
the same (4743cb8), and the router stopped again at the same pin and pass,
twice: it is deterministic, and the removed wire changes nothing that it
reads before that point. The run was stopped. The rounds now move the
named pin's cell by one, three or five sites, with every other cell
locked, which gives the cell another offset to the M1 tracks, and route its
nets again (57c32ea); on the base database the cell moves by one site.

State at the time of this record
--------------------------------

``make top-hold`` at 57c32ea runs from 10:48. Its first round met
DRT-1231 at the same pin and pass at 11:42, moved the cell by one site::

    eco: u_in_dist.g_slice\[4\].data_q\[70\]$_DFF_P_ moved from 112644 289170 to 112698 289170
    eco: DRT-1231 on 1 pins, their cells moved, routing again

and at 12:02 its router was still in the first pass of the second
attempt (5,586 violations at 90%). Whether it passes the point where the
earlier attempts stopped, the rest of the rounds, the top's sign-off and
the project checks on this layout are not in this record.

The four-state reset check on the RTL of 07ebb6f and later, with both
power-ups (doc/checks.rst)::

    power-up held:  judged 8095 clk_dsp edges, 939 cfg_clk edges and 133 register reads
    power-up short: judged 7959 clk_dsp edges, 923 cfg_clk edges and 133 register reads
    PASS four-state: no unknown output after reset has acted, in both power-ups

What is left
------------

* The top's ECO, finish and hold rounds, its sign-off with ``--record``
  and the project checks on the layout of the present register port.
  Until they pass, the main branch's top is not signed off; run
  sarabande_cr-13 signed off the layout of 3eabd6d, whose register port
  keeps a cut access also under both resets.
* Standard-cell power at full load (the ``full-load-power`` row of
  ``signoff/pending``).
