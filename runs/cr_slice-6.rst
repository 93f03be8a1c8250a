cr_slice-6: M4 widths at the register files, and sign-off
=========================================================

The top's first sign-off (``sarabande_cr-1``) found 343 markers of M4.W.3
(an M4 shape whose vertical width is an even multiple of the 24 nm minimum)
inside ``u_slice_1`` and ``u_slice_7``, at the same place in both. The
slice's own runs had not drawn that window: its deck runs on 36 of 169
windows. The shapes are the M4 enclosures of the 420 generated vias
``VIA45_1_5_58_58`` that join the register files' M4 supply pins to the
context cluster's M5 straps. pdngen gives them the pin's height, 96 nm or
four widths, and the register-file macro is empty in the GDS, so nothing
else covers them.

The ECO stage (``flow/cr_slice/eco.tcl``) now takes one width off the M4
enclosure of every generated via whose M4 height is an even multiple of the
minimum. The single row of cuts keeps its full M5 enclosure and 24 nm of M4
on either side::

    eco: VIA45_1_5_58_58 M4 enclosure from 96 to 72 nm high

The stage ran in a copy of the build folder at 8 threads (stamps equal to
the build's apart from ``eco.tcl``), from the same routed database as
``cr_slice-5``. The router again went from 72 violations to none, and the
stage with its report, GDS and three views took about 30 minutes. Its
results were taken into the build::

    make slice-views NUM_CORES=8
    make signoff-slice SIGNOFF_CORES=4

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - cr_slice-5
     - cr_slice-6
   * - M4 shapes 96 nm high in the GDS (KLayout count, merged M4)
     - 420
     - 0
   * - LEF, netlist and the three Liberty views
     - 
     - the same files, byte for byte
   * - setup WNS at SS, hold WNS at FF (ps)
     - 8.1, 5.9
     - 8.1, 5.9
   * - IR drop VSS, VDD
     - 0.20%, 0.15%
     - 0.20%, 0.15%

Only the SPEF files of the views differ, by the changed supply shapes. The
top's floorplan and later stages read the LEF and Liberty only, so the top
run that had started from the old views stayed valid.

The full run passed every check in about 45 minutes at 4 threads::

    figures: ... synth_cells=46239 die_area_um2=15695 core_area_um2=15159 cell_area_um2=6286.3
      wire_length_um=1.9336e+05 power_mw=32.546 period_ns=0.941 setup_slack_ns=0.008084 hold_slack_ns=0.00591
    SIGNOFF PASS cr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Rebuilt
-------

The build folder was lost with its machine, and every slice stage ran again
from the committed files on a new one (``make slice-views NUM_CORES=8``,
synthesis to views in about 90 minutes, then ``make signoff-slice
SIGNOFF_CORES=4`` in 30). Nothing was compared with the old files, which are
gone, but the flow's figures and sign-off's came out the same: base setup
+8.28 ps in the flow's report, ``net6057`` again the only net the ECO split,
and::

    figures: ... synth_cells=46239 die_area_um2=15695 core_area_um2=15159 cell_area_um2=6286.3
      wire_length_um=1.9336e+05 power_mw=32.546 period_ns=0.941 setup_slack_ns=0.008084 hold_slack_ns=0.00591
    SIGNOFF PASS cr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not checked
-----------

The deck again ran on 36 of the 169 windows with the default draw. Two more
draws of the same GDS passed too, each on 36 windows::

    signoff run signoff/cr_slice.toml --only drc --seed 2 -j 3 --out ...
    signoff run signoff/cr_slice.toml --only drc --seed 3 -j 3 --out ...
    SIGNOFF PARTIAL cr_slice (not signed off): 1 passed; not run: ...

The three draws overlap, so some windows of the slice have still not been
checked by the deck. The power and drop figures rest on the macros'
typical-only model (22.5 of 32.5 mW) and are estimates.
