Sarabande-CR testbench
======================

The testbench ``tb/sarabande_cr_tb.sv`` drives ``sarabande_cr`` at its ports
and checks every output against the reference model. Each run reads one case
folder under ``tests/cases``, written by ``model/gen_cases.py``. A case holds
the input lines (``stim.hex``), the expected output block of every valid line
(``expect.hex``), the register operations with their line numbers
(``ops.hex``) and a few named figures (``figures.txt``). The bench compares
every output block bit-exactly 62 cycles after its input, holds ``out_valid``
to the accepted blocks, requires zero lanes while ``out_valid`` is low, and
checks the register port's protocol and its 64-cycle bound on every access.
Nothing inside ``dut`` is read. The slice is tested where it stands, and its
own sign-off takes ``dut.u_slice_0`` as the instance under test.

A register operation is done in a pause of the traffic, with ``in_valid``
low, unless it is launched. A launched access is presented at a ``cfg_clk``
edge, and the traffic goes on a fixed number of ``clk_dsp`` cycles later
(``launch_resume_cycles`` of the case) without waiting for ``reg_ack``. The
access then reaches the slice while the next blocks are in flight, at the same
cycle in every run.

.. list-table:: Operations in ``ops.hex`` (line in bits 95:64, kind in 63:60, address in 47:32, data in 31:0)
   :header-rows: 1

   * - kind
     - operation
     - data
   * - 1
     - write
     - write data
   * - 2
     - read
     - expected read data
   * - 3
     - read
     - bits that must read as 1
   * - 4
     - wait
     - ``clk_dsp`` cycles
   * - 5
     - launched write
     - write data
   * - 6
     - launched read
     - expected read data
   * - 15
     - end of the list
     -

Runs
----

Sign-off allows twelve runs, and all twelve are used.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks beyond the output blocks
   * - ``workload``
     - ``workload``
     - all 64 subcarriers at full load with slips, saturating blocks and a
       phase hit. Prints the throughput, latency and loop-update figures. Every
       shadow word carries patterns in its reserved bits, ``power_sum`` and
       ``slips``, and one subcarrier of each slice never locks (``lock_enter``
       of 0). The active words are read back at the end, all six parts in slice
       0 and parts 0, 3, 4 and 5 elsewhere, with ``LOCKED`` of every slice.
       Context accesses at full load go through the steal register.
   * - ``collision``
     - ``collision``
     - a restarted index in slice 2, the collision flag, context intact
   * - ``gap_break``
     - ``gap_break``
     - ``in_valid`` gaps and a rotation break, metric and ``power_sum`` of
       every word
   * - ``idle``
     - ``idle``
     - nothing provisioned, every lane zero, ``CLOCK_ON``, a sweep of the
       provisioning registers
   * - ``idle_slice``
     - ``idle_slice``
     - the last subcarrier of slice 5 disabled in mid-traffic, then another
       enabled
   * - ``pilot_gap``
     - ``pilot_gap``
     - a late pilot after a gap, pilots 49 and 50 cycles after block P-6, and
       pilot markers on blocks P+3 to P+5 of every subcarrier of slices 0, 3, 4
       and 6
   * - ``reacq``
     - ``reacq``
     - lock losses with and without reacquisition, and review case S2 in
       slice 0
   * - ``reset_dsp``
     - ``reset_traffic``
     - a ``clk_dsp`` reset in mid-traffic with an access in the first cycle
       after it, then a second reset with slices 0 to 3 stopped and an access
       held through it, after which every statistics word must read zero, and
       a third reset that meets a register write on the command bus
   * - ``reset_cfg``
     - ``reset_traffic``
     - a ``cfg_clk`` reset during a context write, with an access in the first
       cycle after it, then the cut writes (below)
   * - ``slip_positions``
     - ``slip_positions``
     - a slip at every position of a pilot interval
   * - ``stuck_index``
     - ``stuck_index``
     - ``in_sc`` of slice 3 stuck for 240 cycles, with a context read in the
       background
   * - ``sw_access``
     - ``sw_access``
     - context and statistics accesses with traffic stopped, a shadow write
       that meets the last block before ``in_valid`` drops, and a launched read
       at full load after it

Reset episodes
--------------

Both resets are judged at the ports. After a ``clk_dsp`` assertion the
bench allows 12 edges for the reset to reach every slice through the column
stages, and judges nothing that leaves in them. A release is judged exactly.
The two synchronizer flops, the two flops after them and the column-0 stage
of the specification (*Clocks, gating and resets*) make the block sampled at
the fifth edge after the release edge the first one accepted. A block
sampled earlier must not raise ``out_valid`` 62 cycles later. That block, and
every valid block after it, must.

We saw this rule fail on bad designs. In scratch copies of ``sarabande_cr``
whose north strip leaves reset one edge early, one edge late, or at the
reset port's own release, ``reset_dsp`` fails with one error at the first
judged edge (``out_valid`` high without an accepted block, or low 62 cycles
after one). The earlier rule, which allowed either level for six edges after
release, passed the early copy.

The third reset of ``reset_dsp`` is asserted three ``clk_dsp`` edges after
the ``cfg_clk`` edge that raises a write to REACQ of slice 5, so that it
reaches ``cr_regs_dsp`` while the command is on the bus. Any delay from 0 to
6 edges does so. The access must not be acknowledged while the reset is
asserted, and REACQ must read the written value afterwards, because the
write is done after the reset like one that arrives during it. A scratch
copy of ``cr_regs_dsp`` that acknowledges the lost command during the reset
fails both checks, and the bench without this episode passed it.

Cut writes
----------

A ``cfg_clk`` reset can cut a write at any time after the write has started
by the rule of the interface note (*Register port*), and the write must then
still be done on the DSP side (*Requests that meet*, ``cfg_clk`` reset).
When ``rst_dsp_n`` fell before the write started and the two resets are
then low together for at least four ``cfg_clk`` cycles, the write must be
dropped instead (*Requests that meet*, Both resets).
After its traffic, ``reset_cfg`` sweeps the time of the cut in three sets
of points, with the traffic stopped and every slice enabled. At each point a write is presented, and
``cfg_rst_n`` falls a set time after the edge at which the write starts.
The master lowers ``reg_req`` at the same instant, and the reset is held for
17 ``cfg_clk`` cycles. After the release, ``ID`` is read and then the written
register.

.. list-table::
   :header-rows: 1

   * - set
     - write and cut
     - cut times after the start edge
     - cut write
   * - after an acknowledge
     - A ``REACQ`` write ends with ``reg_ack`` in cycle n, ``reg_req`` is low
       in cycle n+1, and a second write to the same register is presented in
       cycle n+2.
     - 15 points, 0.5 to 29.7 ns
     - done
   * - at a release
     - A first reset on an idle port, and a ``REACQ`` write presented at the
       instant of its release.
     - 16 points, 0.5 to 117.5 ns
     - done
   * - in a ``clk_dsp`` reset
     - A shadow ``CONTEXT`` write presented 40 cycles into a ``clk_dsp`` reset
       of 300 to 400 cycles. The ``cfg_clk`` reset begins and ends inside it,
       so ``rst_dsp_n`` fell 40 cycles before the write started and the two
       resets are low together for all 17 cycles of the ``cfg_clk`` reset.
     - 14 points, 0.5 to 65.5 ns
     - dropped

Each point is judged at the ports:

* after an acknowledge and at a release, the register reads the new value,
  and a point that reads the old one counts as a lost write
* in a ``clk_dsp`` reset, the register reads the old value, and a point that
  reads the new one counts as a write done against the rule
* ``ID`` reads 0x5343_0100, so no acknowledge of the cut write answers the
  later access
* ``reg_ack`` stays low for the cut write, and the first access after the
  release is acknowledged within twice the 64-cycle bound

Lost and done writes are both errors, and the sweep's summary line gives
each count. In a ``clk_dsp`` reset the DSP side cannot answer, so ``reg_ack``
is also judged at the four edges after the ``cfg_clk`` assertion. Those edges
are otherwise left unjudged, because ``reg_ack`` can be high up to the third
edge of a ``cfg_clk`` reset.

The points are densest in the first cycles after the start edge, where the
write has not yet crossed to the DSP side. The slice and the values change
from point to point, so that a value left by an earlier point cannot pass. The
run also fails when none of the cuts came before the write's ``reg_ack``.

Under the earlier rule of the interface note, every cut write had to be
done, and the third set expected the write done like the other two. We saw
the sweep fail then on the register port of commit 88bbe96, which drops a
write that the reset cuts before the DSP side has taken it. ``reset_cfg``
lost 35 of the 45 writes, 7 of 15 after an acknowledge (the cuts up to
7.5 ns), 14 of 16 at a release (up to 88.9 ns) and all 14 in a ``clk_dsp``
reset. The other eleven runs passed on that port. At those 14 points the
register kept its old value, which is the outcome that the third set now
expects.

We saw the third set fail on the register port of commit 3eabd6d, which
keeps every cut access. In a scratch copy of the RTL with that port, and
without its ``dsp_reset_n`` connection in ``sarabande_cr``, ``reset_cfg``
reports 14 errors, one at each point of the third set, and the first two
sets pass:

.. code-block:: text

   45 writes cut, 38 of them before reg_ack, 0 of 31 lost after an acknowledge or at a release, 14 of 14 done in a clk_dsp reset
   BENCH FAIL test=reset_cfg errors=14

The present register port passes the same run with 0 of 31 lost and 0 of 14
done.

Steal flush
-----------

Review case R3 needs the steal register to be written back when the block
that it waits for does not come. In ``sw_access`` a shadow write to
subcarrier 4 of slice 1 is launched two lines before that subcarrier's last
block, and ``in_valid`` drops right after the block. The write takes the
write port at the block's write-back, so the write-back word waits in the
steal register and is flushed to the active word with the traffic stopped.
A read of another subcarrier, a write to the flushed one and reads of both
words follow, and a launched read of subcarrier 6 at full load must then
find the steal register free. The write meets its block for resume delays of
2 to 7 cycles, and the case uses 4. Outside that range it is done directly,
which gives the same results, so only coverage of the flush shows a miss.
Scratch copies of ``cr_ctx_store`` that flush to the wrong word or never
flush fail the run. The earlier case, whose write came after the traffic
had stopped, passed both.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - R1, an idle slice keeps stale blocks
     - ``idle_slice``, ``idle``
   * - R2, corrections paired by time slot
     - ``gap_break``
   * - R3, an access waits for a block that never comes
     - ``sw_access``
   * - R4, a ``cfg_clk`` reset during an access
     - ``reset_cfg``
   * - R5, the pilot interval off by one block
     - ``slip_positions``
   * - R6, the rebank moves the latency
     - ``workload`` (``FIGURE latency_cycles``, 62)
   * - S1, a late pilot after a gap
     - ``pilot_gap``
   * - S2, a reload meets a steal
     - ``reacq``
   * - S3, two blocks of one subcarrier within 8 cycles
     - ``collision``
   * - S4, ``in_sc`` stuck at one value
     - ``stuck_index``
   * - S5, a reset that reaches flops between edges
     - ``reset_cfg``, ``reset_dsp``

R7 to R9 are implementation cases, and no bench run covers them.

Review case S2
--------------

The ``reacq`` run reaches S2 three times, on subcarriers 2, 5 and 7 of slice
0, which has all eight subcarriers enabled and its reacquisition bits set. A
noise burst of eight blocks makes block k of each subcarrier lose lock. The
traffic pauses two lines before block k, and a context access is launched so
that it takes the write-back of block k as a steal, in the cycle in which
that write-back sets the reload.

* Subcarrier 2: a read of part 3 of the active word. It returns the word
  that block k wrote, with ``locked`` clear.
* Subcarrier 5: a write to part 0 of the shadow word, a phase preset for
  block k+2. The reload must read it.
* Subcarrier 7: a write to part 1 of the active word, a frequency step of
  1/256 turn per symbol. Block k+1 must use it, and the reload then replaces
  it.

The specification's reload rule (*Enable and reload*) then gives block k+1
the steal register with its own correction, and block k+2 the shadow word
with no correction. The model has no steal register, so the generator runs
it with a subclass, ``StealingSlice``, which applies the specification's
steal rules at the write-back of block k and holds the reload for one block.
Every output block of slice 0, the launched read and the words read at the
end (2, 5, 7 and 13 of slice 0) come from that run. The generator also
checks that slice 0's outputs change when the reload is not held, so the run
tells the two behaviours apart.

The access reaches the slice about ten cycles after it is presented. With
the two-line lead of the case, every access takes its own block for resume
delays of 1 to 5 cycles, and the case uses 3. A change of the command path's
latency beyond two cycles moves an access to another block, and the run then
fails on the outputs of slice 0 rather than passing without S2.

We saw the run fail on a bad design. In a scratch copy of ``cr_ctx_store``
in which a pending reload takes the read port ahead of the steal register,
``reacq`` reports 410 errors from block 610 on, the block after the first
steal.

Mutants and coverage
--------------------

Both levels were run with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4`` on commit cd2faf0, which holds the
bench, the cases and the RTL described here.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
     - time
   * - ``cr_slice``
     - 98.9% (536 of 542)
     - 97.9% (237 of 242)
     - 28 of 30
     - 20 of 20
     - 4 min 17 s
   * - ``sarabande_cr``
     - 98.4% (724 of 736)
     - 97.4% (296 of 304)
     - 28 of 30
     - 19 of 20
     - 15 min 8 s

The bars are 90% of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic, so both levels pass. An earlier slice run
caught 23 of 30. The cases for review case S2, the shadow patterns of the
``workload`` case, the crowded pilots of ``pilot_gap`` and the stopped slices
of ``reset_dsp`` catch the survivors that it left in the steal and merge
words, ``slips_next``, ``stage_tag``, ``locked`` and the reset value of
``clock_on``. Before the steal flush and the third reset were added, the
same runs gave 98.2% and 97.5% at the slice and 97.4% and 96.7% at the top,
with the same mutant counts.

Four survivors of that run are left in the RTL. None of them can change an output in a run that
keeps to the interface note, so no test can catch them.

* ``cr_slice`` 1 and 15: ``pending_q`` of ``cr_slicer_pd`` set by any
  subcarrier's filter output, or not cleared by the write-back that takes
  it. ``pending_q`` is read only at a write-back that is not a reload and has
  no bypass. Every loop block leaves its own correction in the filter
  register or the table before the next loop block of its subcarrier, which
  comes at least 8 cycles later, so the flag is then already set. The one
  exception is the first block after an enable, and that block is a reload.
  It is not a reload only while the steal register holds a word of the same
  subcarrier. That word is flushed within 8 cycles once the subcarrier is
  disabled, and a disable and an enable take two register accesses, which
  are many ``cfg_clk`` cycles apart.
* ``sarabande_cr`` 19 (20 in run ``sarabande_cr-14``): the read enable of one context bank of slice 6 stuck
  at 1. The bank reads in every cycle, and no stage takes read data except in
  the cycle after its own read.
* ``sarabande_cr`` 107: ``write_q`` of ``cr_regs_dsp`` loaded in every cycle
  but the take. ``request_write`` is set with the request in the ``cfg_clk``
  domain and held until the acknowledge, so it is stable for at least two
  ``clk_dsp`` cycles before the take and the register holds the same value.

That run's fifth survivor, ``sarabande_cr`` 13 (a bit of the register
port's settle count inverted), went with the count itself at commit
30961fb. In run ``sarabande_cr-11`` (release 1.1 build) the top's draw
caught 28 of 30 again (93.3%; 18 of 20 in control logic, 90.0%), and in
run ``sarabande_cr-12`` 29 of 30 (96.7%; one other proved equivalent, two
set aside by sign-off's rule) and 18 of 20 in control logic (90.0%), with
survivors 19, 107 and 112, as in run ``sarabande_cr-13``. In run
``sarabande_cr-14`` (the register port of 07ebb6f) the draw again caught
29 of 30 and 18 of 20 in control logic, with lines at 98.4% (728 of 740)
and branches at 97.1% (298 of 307); the survivors are the same three
mutants, numbered 20, 107 and 112 in its draw. Mutant 107 there inverts
the condition ``take && rst_n`` of ``write_q``, which loads ``write_q`` in
every cycle but the take, as below. Survivor 112 first came in run
``sarabande_cr-11``:

* ``sarabande_cr`` 112: ``table_write`` of ``u_slice_1.u_slicer_pd`` stuck
  at 1, the enable of the correction table's clock gate and of its writes
  (release 1.1). The table is then clocked and loaded in every cycle. No
  run of the bench shows it at an output, since at full rate every
  correction is taken from the filter register; it was not shown here that
  no input can. ``make check-clock-gating`` catches the same mutant
  (``tests/cases/clock_gating_mutants/table_write_stuck_1.patch``) by the
  gate's activity.

The lines and branches that no run reaches are these:

* The clamp of ``metric`` in ``cr_slicer_pd``. The decayed metric plus the
  error power is at most 983,040 + 16,384, below 2^20, so no input reaches
  it.
* The ``test_mode`` arm of ``cr_reset_sync``, which only the scan shift
  simulation drives.
* The counters that hold the RTL assertions off for 12 reset cycles, in
  six modules.

No coverage exclusion is needed.

The landing checks (``make check``) run the same command at both levels with
``NUM_CORES`` threads. At four threads the two steps take about 19.5 min
together, 15 min of it the top's mutants.

Runtime
-------

Sign-off's bench check simulated the twelve runs in 12.4 s at the slice and
11.2 s at the top (the sum of Verilator's wall times), against the 40 s
allowed. The same runs took 8.8 s and 10.6 s before the two additions, and
the spread between the two levels is mostly the load of the machine. The
``workload`` run is the longest at 2.6 to 2.8 s, most of it in the register
operations before and after the traffic. ``make bench`` ran all twelve in
9.6 s, and 9.7 s once ``reset_cfg`` took the cut writes.

Limits
------

* Every case comes from the model, and the steal rules that the model lacks
  live in a generator subclass. A fault shared by the specification, the
  model and the RTL passes.
* A launched access meets its block only for a range of resume delays. A
  change of the command path's latency moves the ``reacq`` accesses and the
  read of ``sw_access`` to other blocks, and those runs then fail. The flush
  of ``sw_access`` and the third reset of ``reset_dsp`` would instead pass
  without reaching their branches, which only coverage shows.
* Gate-level runs of the bench, with the random starts of the ``gatesim``
  check, were not part of these runs.
