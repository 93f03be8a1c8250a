Sarabande-CR design review
==========================

The plan was reviewed against the specification's requirements before any
design work, by working concrete cases through it. Findings R1 to R9 come from
that review of the plan, S1 to S5 from a second review, and T1 to T3 from a
review of the register port's rule for both resets (commit ``07ebb6f``). Each finding was
shown with a failing case, and each has a fix that is now part of the
design.

Severity is high where traffic in normal operation gives wrong output or
loses loop state, medium where a reset, an error input or a rare meeting of
requests does so or where a sign-off target would be missed, and low where
only an option that is not built is affected.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last subcarrier of ``u_slice_5`` is disabled in mid-traffic. The
       slice clock stopped at once with about 70 blocks inside, the south
       strip repeated the frozen lane with ``out_valid`` high, and the frozen
       blocks and a stale write-back came out when a subcarrier was enabled
       again. With nothing provisioned, ``out_valid`` never rose.
     - high
     - ``out_valid`` comes from an ungated delay line in the top. The input
       gate closes first, a 64-cycle drain count keeps the slice clock, stage
       valids stay clear across the gate, and the lanes of a stopped slice
       are forced to zero (Specification, *Clocks, gating and resets*).
     - bench runs ``idle_slice`` and ``idle``
   * - R2
     - The correction was paired with the write-back by time slot. One
       ``in_valid`` gap gave every subcarrier its neighbour's filter output
       and slip, and a rotation break gave one leaf's phase error to another.
     - high
     - The correction goes into an 8-entry table indexed by subcarrier at
       stage 12, and the next loop block of that subcarrier takes it at
       stage 4, with a same-cycle bypass (Specification, *Schedule*).
     - bench run ``gap_break``
   * - R3
     - Software reads the active word of an enabled subcarrier while
       ``in_valid`` is low. The access waited for a write-back that never
       came, so ``reg_ack`` never rose and every later access queued behind
       it.
     - medium
     - An access uses any port cycle that the loop leaves idle. The steal
       register is used only while a loop block of the subcarrier is in
       flight, and is written back in the first idle write cycle if the
       block does not come (Specification, *Software access*).
     - bench run ``sw_access``
   * - R4
     - ``cfg_rst_n`` pulses during a slow context read, and a write follows in
       the first cycle after release. The DSP side never saw the old request
       fall, so the write was acknowledged with the old read data and never
       done.
     - medium
     - The DSP side returns a busy level. After a ``cfg_clk`` reset no
       request is raised until busy and acknowledge both read low, and the
       abandoned access's response is dropped (Specification, *Clocks,
       gating and resets*).
     - bench run ``reset_cfg``
   * - R5
     - The interval of pilot P was blocks P-7 to P. A slip at P-6 left block
       P+1 turned the wrong way and turned P-7, which was already right, so a
       random slip cost 4.5 wrong blocks instead of 2.75.
     - medium
     - The interval of pilot P is blocks P-6 to P+1, matching the loop delay
       (Specification, *Pilot check and symbol queue*).
     - bench run ``slip_positions``
   * - R6
     - The 128x64 pairs force an odd macro delay, so for the same pilot
       deadline the latency differed by one cycle from that of the withdrawn
       64x256 queue, which the requirement keeps unchanged.
     - medium
     - Both latencies are derived stage by stage, and the queue read register
       is the pad stage that makes both 62 cycles (Specification,
       *Latency*).
     - ``FIGURE latency_cycles`` of the ``workload`` run, against 62
   * - R7
     - The IR budget counted 1.5 mW per ``fakeregfile_32x46``. Its Liberty
       has two clock pins at 1.345 pJ an edge, so the macros load about
       275 mW rather than 144 mW, and a grid sized to 1.8% at the top reads
       about 2.7%.
     - medium
     - Grid, context-cluster straps and bump pitch are sized for the Liberty
       figure, with no macro power added on top (Power plan, *Macro power*
       and *Grid sizing*).
     - the slice and top placement runs, which build the grids, and
       ``signoff`` ir at both levels
   * - R8
     - The channels had no standard-cell rows. The ``clk_dsp`` trunk to the
       third column is about 290 ps unbuffered, with an edge far beyond the
       60 ps clock-pin slew limit, and the command, reset and status wires
       ran about 400 um with no place for a repeater.
     - medium
     - Every channel has rows with rails and taps, which hold the trunk
       repeaters, the command-bus stages and the reset and status repeaters
       (Floorplan, *Channels*).
     - the top placement run, ``signoff`` clocks at the top, and the flat
       skew and insertion script
   * - R9
     - At 3 or 5 lanes the slice field is not 128 bits, the instance no
       longer moves 32 symbols a cycle, and 32 symbols are not a whole number
       of blocks, so the pilot interval breaks.
     - low
     - Four lanes are built (Specification, *Data formats*). ``LANES``
       stays a parameter of ``cr_slice``, and a cell count far from the plan
       corrects the planned size, not ``LANES``.
     - first synthesis count per level, recorded in runs/
   * - S1
     - After an ``in_valid`` gap the pilot of an interval comes late, so the
       first blocks of that interval reached the queue output before its
       decision and were turned by the previous interval's quadrant.
     - high
     - Every block carries an interval tag. A block whose own decision is not
       in the decision table at stage 58 leaves unturned and sets the
       early-exit flag (Specification, *Pilot check and symbol queue*).
     - bench run ``pilot_gap``
   * - S2
     - A lock loss with reacquisition set schedules a shadow reload while a
       software access holds the steal register for the same subcarrier.
       Both claimed that subcarrier's next context read, so one of them got
       the wrong word.
     - medium
     - A reload is held while the steal register holds a word of the same
       subcarrier, and no steal starts while a reload is pending
       (Specification, *Enable and reload*).
     - bench run ``reacq``, which meets a steal and a reload of one
       subcarrier three times in slice 0 (testbench notes, *Review case S2*)
   * - S3
     - A rotation break brings two blocks of one subcarrier fewer than 8
       cycles apart. The write-back of the first and the context read of the
       second then hit one word in the same cycle.
     - medium
     - A block within 7 cycles of a loop block of its subcarrier is a
       collision block. It makes no context access, leaves with zero symbols
       and sets the collision flag (Specification, *Classification at
       stage 0*).
     - bench run ``collision``. The SRAM model returns X on a read and a
       write of one word in one cycle.
   * - S4
     - With ``in_sc`` stuck at one value, every block was a loop block of one
       subcarrier and both context ports were busy every cycle. An access to
       any other subcarrier of that slice found neither an idle port nor a
       block to steal from, and the register port hung.
     - medium
     - The collision rule leaves at most one loop access per subcarrier in
       any 8 cycles, so a port cycle is idle or the addressed subcarrier is
       in flight, and every access completes within 32 ``clk_dsp`` cycles
       (Specification, *Software access*).
     - bench run ``stuck_index``
   * - S5
     - A reset asserted asynchronously into the synchronizer's clear reached
       synchronous-reset flops between clock edges. Part of the register
       port could be reset while the rest still acted, and a stray register
       write followed.
     - medium
     - Each synchronizer output passes two more flops without asynchronous
       reset before any logic uses it (Specification, *Clocks, gating and
       resets*).
     - ``signoff`` crossings on the reset scheme, and bench run
       ``reset_cfg``
   * - T1
     - Power-up with both resets low from time zero, ``rst_dsp_n`` released
       after 16 ``clk_dsp`` cycles and ``cfg_rst_n`` after 32 ``cfg_clk``
       cycles. The DSP side left reset before the register port's drop of its
       held access reached it, took the request with its power-up contents
       and issued it. The four-state simulation of that power-up found
       231,138 unknown values.
     - medium
     - At power-up both resets are low together for at least four
       ``cfg_clk`` cycles (interface, *Requests that meet*, Power-up, and
       integration notes, *Clocks and resets*).
     - ``make check-four-state``, whose second power-up holds ``cfg_rst_n``
       for 16 cycles and ``rst_dsp_n`` for 35 ``clk_dsp`` cycles
   * - T2
     - The ``cfg_clk`` reset entry of the interface promised that a cut
       access completes when a ``clk_dsp`` reset comes after the
       ``cfg_clk`` reset ends, while the rule for both resets lets it be
       dropped when the second reset begins within four cycles of the first.
     - low
     - The rule is stated once, in the entry Both resets, and the other
       entries refer to it.
     - document only
   * - T3
     - The rule for both resets turned on whether the DSP side had taken the
       access, which cannot be seen at the ports.
     - low
     - The rule is stated by when the access started against ``rst_dsp_n``.
     - bench run ``reset_cfg``, third set of cut writes

State
-----

All twelve bench runs pass on the RTL, so the findings covered by a bench run
(R1 to R6, S1 to S4, and S5 for its cfg_clk reset) are closed by those
runs. The first synthesis counts (R9) are in runs cr_slice-1 and
sarabande_cr-place-2. Both levels are placed (runs cr_slice-1 and
sarabande_cr-place-9), with rows in every channel of the top, but the top's
clock tree is not built yet, so R8 is open. The ``signoff`` ir check (R7),
its clocks check and its crossings check on the reset scheme (S5) need the
routed databases and have not run. S2 is closed by the ``reacq`` run.
