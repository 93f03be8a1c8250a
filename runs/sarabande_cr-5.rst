sarabande_cr-5: rebuild on a new machine with the slice views' input limits, to the routed base variant
=========================================================================================================

The build folder was lost with its machine. Every stage of both levels ran
again from the committed files (commit 7e4b462 and its parents), with the
slice's views now carrying the kit's 320 ps limit on each data input pin and
the top's flow reading copies without those limits
(``flow/sarabande_cr/flow_views.py``, doc/integration.rst). Commands, with
the thread counts pinned::

    make slice-views NUM_CORES=8          # synthesis to views, 11:34 to 13:32
    make top-synth TOP_CORES=4            # beside it
    make slice-handoff-commit
    make signoff-slice SIGNOFF_CORES=4    # 14:25 to 14:59
    make top-grt TOP_CORES=11             # floorplan to global routing, 14:25 to 14:52
    make top-route TOP_CORES=12           # to 16:21
    make top-gds TOP_CORES=12             # to 16:45

Not run: the top's ECO rounds (``make top-eco``), the top's sign-off, the
own checks, ``make views`` and ``make release``. The top's sign-off figures
of record stay those of ``sarabande_cr-4``.

Slice
-----

The rebuilt slice's LEF equals the committed hand-off LEF apart from its
header line, and the flow's copies of the new slow and fast views
(``flow_views.py``, 186 input limits left out of each) equal the views of
``sarabande_cr-4`` byte for byte. Sign-off of the slice, with the renewed
hand-off views under ``[[rebuilt]]``::

    figures: ... synth_cells=46239 die_area_um2=15695 core_area_um2=15159 cell_area_um2=6286.3
      wire_length_um=1.9336e+05 power_mw=32.546 period_ns=0.941 setup_slack_ns=0.008084 hold_slack_ns=0.00591
    SIGNOFF PASS cr_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Top to the routed base variant
------------------------------

Since its flow reads the same views as ``sarabande_cr-4``, the top came out
the same at every stage that was compared (``grt.log``, ``route.log``, the
report of the finish stage)::

    Total          7927138        907963           11.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 562529 um
    [INFO RSZ-0038] Inserted 292 buffers in 207 nets.
    [INFO RSZ-0032] Inserted 577 hold buffers.
    worst slack max 15.08                      (global routing)
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max -28.50, tns max -39.39     (finish, base variant)

The clock balance of the tree stage again read slice insertion 201.1 ps
and target 525.0 ps.

Dry run of the ECO rounds
-------------------------

The ECO scripts changed since ``sarabande_cr-4`` (d448d9d, aa38447,
7e4b462) and have not run on a routed top. A dry run on a copy of this
run's global-routing database, outside make, with ``read_spef`` and
``detailed_route`` replaced by stubs, reached the routed clock balance of
``eco.tcl`` without a Tcl error (target from the latest plain group,
``clktap_north_3``). Its figures mean nothing, since no parasitics were
read. The first try, with ``global_route`` stubbed too, ended in a
segmentation fault of ``repair_timing`` in ``grt::GlobalRouter::addDirtyNet``
(no global routing in the session); the second, with a real global route,
had not ended when this record was written. ``eco_finish.tcl`` has not run.
