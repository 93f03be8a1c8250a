sarabande_cr-place-2: top placement against the placed slice
============================================================

The second run of the top through placement, after the fixes of
``sarabande_cr-place-1``. The slice came in as views of its placed database
(``cr_slice-1``): an abstract LEF and one Liberty file for each corner, each
written in its own session (``make top-slice-views``). Clocks are ideal at
this stage, and the slice views carry no clock tree either.

.. image:: sarabande_cr-place-2.png

What changed
------------

* The SDC of ``sarabande_cr-place-1``: ``scan_en`` and ``test_mode`` are
  bounded to a shift cycle, and scan ports get a tenth of the period.
* The M7 to M9 straps repeat at 5.636 um per net, a 24th of the slice pitch,
  aligned to the slices.
* The slice views are read only by the timing corners. As
  ``ADDITIONAL_LIBS`` they also reached synthesis, which stopped with::

      ERROR: Module `cr_slice' referenced in module `sarabande_cr' in cell
      `u_slice_7' does not have a parameter named 'lane'.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - cells at synthesis
     - 16,401
     - 15,530
   * - cells after placement, taps aside
     - 19,782
     - 19,244
   * - cell area after placement, taps aside (um2)
     - 2,838
     - 2,744
   * - setup WNS, slow corner (ps)
     - -338.5
     - 0 (worst slack +31.5)
   * - setup TNS (ps)
     - -421,875
     - 0
   * - hold WNS, fast corner, not repaired (ps)
     - not recorded
     - -12.4
   * - longest scan chain (flops)
     - not traced
     - 1,295
   * - global placement (s)
     - 374
     - 1,058

The RTL of the top changed between the runs, which accounts for the cell
counts. Global placement took three times as long because the machine was
loaded (a load average of 16 to 29 on 15 cores) and ran 16 routability
rounds, as in ``place-1``, without reaching its congestion target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed
    routing congestion, could not reach target.

The worst setup paths, after detailed placement at the slow corner::

    Startpoint: u_cmd_bus.word_q[3][6]$_DFF_P_
    Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk_dsp)
      452.81   data arrival time
     -375.92   library setup time
       31.51   slack (MET)

.. list-table:: Worst setup paths by class
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoints in the 400 worst
   * - last command-bus stage to the east slices' ``cmd_*`` pins
     - 31.5
     - 18
   * - south strip to ``out_data``
     - 40.1
     - 101
   * - north strip gate-open flags
     - 46.2
     - 2
   * - ``cr_stats`` counters
     - 58.2
     - 153

The slice model asks for 376 ps of setup at ``cmd_addr``, so the top has
about 480 ps from the last stage of ``cr_cmd_bus`` to the pins of the east
column.

Floorplan check
---------------

``make top-check-floorplan`` passed every item on this database and the
slice's placed database::

    ok    slice utilization 51.9% (cells, taps and macros over the core; 50 to 58%)
    ok    slice: 4 chains traced, 4670 flops, longest 1168 (1500)
    ok    top: channels between slices at most 10.032 um (12.0)
    ok    top: 34 chains traced, 41307 flops, longest 1295 (1500)
    check_floorplan: 0 failed

We made it fail on three bad inputs, each with exit status 1: a missing
database (``no such database``), a configuration whose ``MAX_ROUTING_LAYER``
was ``$(TOP_LAYER)`` (``unset or not a plain value``), and a copy of this
database with ``u_slice_5`` mirrored, which failed the orientation, channel
and keep-out items. An earlier version aborted on the missing database with
exit status 134, and now tests for the file first.

Early sign-off
--------------

``signoff run signoff/sarabande_cr.toml --early`` on this database passed
lock, placement (taps), exceptions and constrained, and failed sdc::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 30 more:
      no [[timing.port]] gives input_ns
    fail driver/func: cfg_clk, cfg_rst_n, clk_dsp and 1140 more: no
      set_driving_cell for both edges, min and max
    fail load/func: out_data[0], ... no [[timing.port]] gives load_ff (the SDC has 4)
    fail input_delay/shift: in_data[0], ... no [[timing.port]] gives input_ns

The SDC now drives every input from ``BUFx4_ASAP7_75t_L``. The other items
need ``[[timing.port]]`` entries in the sign-off configuration: the scan ports
in both modes (a tenth of the period), every port in shift mode, and the
driver and load of every port. They are open.

Not checked
-----------

* Timing rests on ideal clocks and placement parasitics, and on slice views
  without a clock tree. Every figure that passes through a slice rests on the
  SRAMs' typical-only models and is an estimate.
* Hold was not repaired. Its misses are at the input ports, with ideal clocks.
* 14 pins exceed the 320 ps slew limit after placement (worst 399 ps, on a
  scan link). Repair after the clock tree is expected to take them.
* Global routing, the clock tree and the drop analysis have not run. The
  bump array (``flow/sarabande_cr/bumps.toml``) has not been read by the
  ``signoff`` ir check, because the sign-off configuration does not include
  it yet.
