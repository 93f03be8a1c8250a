Sarabande-CR specification
==========================

Sarabande-CR recovers the carrier of 64 dual-polarization 16QAM subcarriers at
531.25 MBd for the upstream half band of a point-to-multipoint hub. Each
subcarrier comes from a different leaf laser, so every subcarrier has its own
phase and frequency loop. The block is closed in ASAP7 at 1.0625 GHz as a top
level, ``sarabande_cr``, with eight copies of one hardened slice, ``cr_slice``.
Each slice serves eight subcarriers and takes one block of four dual-pol
symbols per cycle, so the instance moves 32 symbols per cycle with no
back-pressure.

This document fixes the arithmetic, the pipeline schedule, the memories, the
latency and the behaviour at resets and unusual inputs. The ports and registers
are specified in the Sarabande-CR interface note. The floorplan and clock tree
are derived in the Sarabande-CR floorplan note, and the power grid and power
budgets in the Sarabande-CR power plan.

``LANES`` is the number of symbols in a block and of rotators. The 1,024-bit
interface, the throughput of 32 symbols per cycle and the pilot interval of 8
blocks hold only at 4, so the slice keeps ``LANES`` as a parameter and is built
at 4.

Size
----

The first synthesis at ``LANES`` = 4 counted 46,352 cells in the slice (run
cr_slice-1) and 15,530 in the top's own logic (run sarabande_cr-place-2),
against the 27,000 and 14,000 of the original estimate. Following the rule
for ``LANES``, we correct the planned size and keep the lanes at 4: about
46,000 cells per slice and 16,000 for the top, or about 384,000 cells for the
instance as placed. The flops (4,670 per slice) are as estimated. The excess
is combinational logic, mostly in the four rotators and the slicer. The slice
outline grows from 104 um to 125.28 um at the same 52% utilization, and the
top outline with it, as the Sarabande-CR floorplan note derives.

Data formats
------------

A block is four lanes of 32 bits. Lane ``j`` of slice ``s`` is
``in_data[128s+32j+31 : 128s+32j]``. Within a lane, bits 7:0 are X I, 15:8 are
X Q, 23:16 are Y I and 31:24 are Y Q, each an 8-bit two's complement number.
The equalizer scales 16QAM so that the nominal levels are -96, -32, 32 and 96.
Output blocks use the same layout.

Loop state is kept per subcarrier in a 184-bit context word.

.. list-table:: Context word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 23:0
     - ``phase``
     - unsigned, unit 2^-24 turn
   * - 31:24
     - reserved
     - carried unchanged by the loop
   * - 63:32
     - ``freq``
     - signed, unit 2^-32 turn per symbol
   * - 67:64
     - ``kp``
     - proportional gain shift, 0 to 15
   * - 71:68
     - ``ki``
     - integral gain shift, 0 to 15
   * - 83:72
     - ``lock_enter``
     - lock threshold on ``metric[19:8]``
   * - 95:84
     - ``lock_exit``
     - unlock threshold on ``metric[19:8]``
   * - 115:96
     - ``metric``
     - unsigned error-power average
   * - 116
     - ``locked``
     - lock state
   * - 127:117
     - reserved
     - carried unchanged by the loop
   * - 159:128
     - ``power_sum``
     - unsigned error-power accumulator, wraps
   * - 175:160
     - ``slips``
     - unsigned slip count, wraps
   * - 183:176
     - reserved
     - carried unchanged by the loop

Words 0 to 7 of a slice's context store are the active words of subcarriers 0
to 7. Words 8 to 15 are their shadow words, written by software and read by the
loop only at a reload.

Block processing
----------------

The arithmetic below is exact. The reference model and the RTL must agree on
every bit. ``>>`` is an arithmetic shift (floor), and ``sat(v)`` clamps to
-127..127, so that every output symbol can be negated without overflow.

Lane phase
  With ``f = freq >> 8`` (a 24-bit signed value in 2^-24 turn per symbol), lane
  ``j`` is rotated by ``phi_j = (phase + j*f) mod 2^24``.

Sine and cosine
  The table index is ``a = ((phi_j + 2^13) >> 14) mod 1024``. The quarter-wave
  table is ``T[i] = floor(255*sin(pi*i/512) + 0.5)`` for ``i`` from 0 to 256.
  With ``q = a >> 8`` and ``r = a mod 256``, ``sine(a)`` is ``T[r]``,
  ``T[256-r]``, ``-T[r]`` and ``-T[256-r]`` for ``q`` of 0, 1, 2 and 3, and
  ``cosine(a) = sine((a + 256) mod 1024)``. Both are 9-bit signed values.

Rotation
  Each polarization of lane ``j`` is multiplied by ``c - js`` with
  ``c = cosine(a)`` and ``s = sine(a)``:
  ``yI = sat((xI*c + xQ*s + 128) >> 8)`` and
  ``yQ = sat((xQ*c - xI*s + 128) >> 8)``.

Decision
  Each rotated component ``v`` is sliced to ``d(v)`` of 3 for ``v >= 64``, 1
  for ``0 <= v < 64``, -1 for ``-64 <= v < 0`` and -3 for ``v < -64``. The
  decided level is ``32*d(v)``.

Phase error
  Each polarization of each lane gives ``yQ*d(yI) - yI*d(yQ)``. The block error
  ``err`` is the sum of the eight terms, a 14-bit signed value.

Error power
  ``power`` is the sum over the sixteen rotated components of
  ``(v - 32*d(v))^2``, at most 16,384.

Loop filter
  ``prop = (err << kp) mod 2^24`` and ``integ = (err << ki) mod 2^32``, both
  taken from the sign-extended error.

Pilot decision
  A pilot is lane 0 of a block whose pilot marker is set, with the point
  (+96, +96) sent on both polarizations. The quadrant of a rotated pair is 0
  for ``yI >= 0, yQ >= 0``, 1 for ``yI < 0, yQ >= 0``, 2 for ``yI < 0, yQ < 0``
  and 3 for ``yI >= 0, yQ < 0``. If X and Y give the same quadrant, that is the
  slip ``q``. If they differ, ``q`` is 0 and the pilot-disagreement flag is set.

Context loop
------------

Block ``k`` of a subcarrier reads state ``S(k)`` and writes ``S(k+1)`` for
block ``k+1``. The filter output of block ``k-1`` enters ``S(k+1)``, so the error
of a block reaches the block after next. With the block's own correction
``(prop, integ, power, q)`` from block ``k-1``, the write-back computes:

* ``phase' = (phase + 4*f + prop + q*2^22) mod 2^24``
* ``freq' = (freq + integ) mod 2^32``
* ``metric' = min(metric - (metric >> 4) + power, 2^20 - 1)``
* ``locked'`` is 1 if ``locked`` and ``metric'[19:8] <= lock_exit``, or if not
  ``locked`` and ``metric'[19:8] < lock_enter``, and 0 otherwise
* ``power_sum' = (power_sum + power) mod 2^32``
* ``slips' = (slips + (q != 0)) mod 2^16``
* ``kp``, ``ki``, the thresholds and the reserved bits are unchanged.

When no correction is pending (the first block after an enable or a reload),
``prop``, ``integ``, ``power`` and ``q`` are zero. A change of ``locked`` from 1
to 0 is a lock loss.

The loop reads the context store in every cycle with a loop block at stage 0,
and writes it in every cycle with a loop block at stage W, so both ports are
busy at full load.

Schedule
~~~~~~~~

Stage ``n`` of a block is the cycle in which a register holds that stage's
value, counted from stage 0, the slice's input register. The read address is
driven from stage 0.

.. list-table:: Slice stage table
   :header-rows: 1

   * - stage
     - content
   * - 0
     - block, index and pilot marker in the input register; classification; context read address
   * - 1
     - context macro read
   * - 2
     - context word (macro data, or the steal register)
   * - 3
     - lane phases ``phi_0`` to ``phi_3`` and ``phase + 4*f``
   * - 4
     - sine and cosine; write-back word formed from stage 3 and the correction
   * - 5
     - write-back into the context store (W = 5); rotator input register
   * - 6
     - rotator products
   * - 7
     - rotated symbols; symbol queue write
   * - 8
     - decisions, phase-error terms and error squares; pilot quadrants
   * - 9
     - pilot decision held in the decision table; partial sums
   * - 10
     - ``err`` and ``power``
   * - 11
     - ``prop`` and ``integ``
   * - 12
     - correction held in the filter output register (E = 12), then in the correction table
   * - 56
     - symbol queue read (macro delay 49)
   * - 57
     - decision table lookup, taking a decision written in the same cycle
   * - 58
     - queue read register (pad stage); quadrant correction
   * - 59
     - slice output register

The correction of a block is held at stage E = 12. The write-back of the next
block of the same subcarrier is formed at its stage 4, which in continuous
traffic is the same cycle, so E = W - 1 + 8. The correction table has eight
entries indexed by subcarrier. The write-back takes and clears its
subcarrier's entry, and takes the filter output register directly when that
holds a correction of the same subcarrier in the same cycle. The update of a
block therefore reaches the block after next 16 cycles after its own context
read, which meets the 16-cycle loop target. The write of stage 5 lands three
cycles before the next read of the word at stage 0 of the next block, so W is
within its limit of 6.

Classification at stage 0
~~~~~~~~~~~~~~~~~~~~~~~~~

Every valid block at stage 0 is one of three kinds:

* A disabled block belongs to a subcarrier whose enable bit is 0. It makes no
  context access and leaves with zero symbols, its index and its pilot marker.
* A collision block belongs to an enabled subcarrier that had a loop block at
  any of stages 1 to 7. It makes no context access, leaves with zero symbols,
  its index and its pilot marker, and sets the context-collision flag. Each
  subcarrier therefore makes at most one loop access to the context store in
  any 8 cycles, and a read and a write of one word never fall in the same
  cycle.
* A loop block is any other block of an enabled subcarrier. It reads the
  active word, or the shadow word when a reload is pending for its subcarrier.

Only loop blocks write the correction table, the decision table and the
pilot tracking, and only loop blocks are counted in the statistics. A pilot
block is a loop block with the pilot marker set.

The rotation check compares the index of every valid block with the index of
the previous valid block plus 1, modulo 8. A mismatch sets the rotation flag.
The block is still processed with the state of its own subcarrier. The first
valid block after a reset or after the slice's input gate opens is not
checked.
Because corrections are kept by subcarrier, a rotation break or an ``in_valid``
gap only delays that subcarrier's own update.

Enable and reload
~~~~~~~~~~~~~~~~~

Setting a subcarrier's enable bit (a write that changes it from 0 to 1) sets
its reload, clears its correction table
entry, its pilot tracking and its decision table entry. Clearing the bit stops
new loop blocks of the subcarrier. Blocks already in flight finish, and their
write-back is done.

A lock loss with the subcarrier's reacquisition bit set also sets its reload.
The next loop block of the subcarrier reads the shadow word in place of the
active word, takes no correction (neither the table entry, which is cleared,
nor the filter output through the bypass), writes its
result to the active word as usual, and clears the reload. A reload costs no
port bandwidth. A reload is held while the steal register holds a word of the
same subcarrier, and no new steal starts for a subcarrier with a reload
pending, so the reload happens at the first loop block after the steal ends. The reload
is then one block later than it would be without the access.

Software access
~~~~~~~~~~~~~~~

A software access to context word ``w`` (subcarrier ``w mod 8``) reads or writes
one 32-bit part of the word. It is done in one of two ways:

* Direct: in a cycle in which the port that it needs is not used by the loop
  and no loop block of the subcarrier is at any of its stages 0 to 5, the
  access uses the port. A write uses the macros' bit mask.
* Steal: while a loop block of the subcarrier is in flight, the access waits
  for that block's write-back at stage 5. The written word is captured in the
  slice's 184-bit steal register. A write to the active word is merged into the
  write-back word and into the steal register. A write to the shadow word takes
  the write port in that cycle, and the write-back word waits in the steal
  register. A read of the active word returns the captured word. A read of the
  shadow word takes the read port in the subcarrier's next loop read cycle.
  The loop's next read of that subcarrier takes the steal register in place of
  the macro data. If that block does not come, the steal register is written to
  its word in the first cycle in which the write port is idle, and is freed. A
  read of the shadow word keeps the steal register until it has taken the
  first free read cycle, which comes within 3 cycles of the capture because the
  subcarrier's own slot is free, and only then is the register written back.
  Writing it back first would leave the read waiting for a free read cycle
  behind a write-back that recurs every 8 cycles.

No loop update is lost or delayed by an access. Because a subcarrier makes at
most one loop access in any 8 cycles, either a port cycle is idle or the
addressed subcarrier is in flight, so every access completes within 32
``clk_dsp`` cycles of reaching the slice at any load. A write to the active word
of an enabled subcarrier takes effect at its next loop block.

Pilot check and symbol queue
----------------------------

Each subcarrier has a pilot count ``pc`` (2 bits) and a position ``pos`` (3
bits), kept in flops. A loop block with the pilot marker sets ``pos`` to 0 and
increments ``pc``, and sets the pilot-spacing flag when ``pos`` was not 7 and an
earlier pilot has been seen since the enable. Any other loop block sets ``pos``
to ``min(pos + 1, 7)``. The block's interval tag is ``pc`` for ``pos`` of 0 or 1,
and ``pc + 1`` otherwise, both after the update. An enable sets ``pos`` to 7 and
``pc`` to 0.

A pilot block writes ``(tag, q)`` into the decision table entry of its
subcarrier at stage 9, and passes ``q`` to the loop through its correction. The
interval of pilot ``P`` is blocks ``P-6`` to ``P+1``. Block ``P-6`` is the first
rotated after the previous slip was taken, and ``P+1`` the last rotated before
this one is.

At stage 58 a loop block is turned by its interval's decision. The block
checks the decision table entry of its subcarrier. If that entry holds the
block's own tag, the block is rotated by ``-q`` quarter turns: ``(I, Q)`` becomes
``(Q, -I)``, ``(-I, -Q)`` and ``(-Q, I)`` for ``q`` of 1, 2 and 3. Otherwise the
block leaves unrotated and sets the early-exit flag. In cycles this means that
a block sees the decision of the latest pilot of its subcarrier that arrived
at most 49 cycles after it. In continuous traffic pilot ``P`` arrives 48 cycles
after block ``P-6``. After an enable, the blocks that come more than 6 blocks
before the first pilot have no interval decision, so they leave unturned and
set the early-exit flag. After an ``in_valid`` gap, or when a pilot marker is
missing, the blocks whose decision has not been made leave unturned with the
flag, rather than being turned by the previous interval's decision.

The queue is a fixed delay, written and read in every cycle. The four
``fakeram7_128x64`` macros form two pairs of 128 bits. Pair A takes the blocks
written in even cycles and pair B those written in odd cycles, at address
``(cycle >> 1) mod 128`` of a free-running cycle count, so each macro does one
access per cycle. A block written at stage 7 is read at stage 56 (macro delay
49, odd), and the read register holds it at stage 58. Valid, kind, index,
pilot marker and tag travel beside the data in flops.

Latency
~~~~~~~

The decision of pilot ``P`` is in the decision table from stage 9 of ``P``, that
is 57 cycles after block ``P-6`` reached stage 0. Block ``P-6`` can therefore
be turned no earlier than its own stage 57.

* With the withdrawn 64x256 queue, blocks are written in pairs from flops and
  read in pairs, and one block of each pair waits a cycle in flops on each
  side. The delay from the stage 7 register to the correction is odd, so the
  smallest that reaches stage 57 is 51 and the correction falls at stage 58.
* With the new banks the macro delay is odd and the delay from stage 7 to the
  correction is even. Without a read register the correction could fall at
  stage 57, one cycle earlier than before. We add the read register as the pad
  stage, so the correction falls at stage 58 in both designs.

The slice output register is stage 59. It holds zero data, index and pilot
in every cycle without a valid block, so an ``in_valid`` gap and a stopped
slice clock both leave zeros on the slice's south pins. Port to port, a block sampled from
``in_*`` at clock edge ``n`` is in the north strip register after edge ``n``,
at slice stage 0 after edge ``n+1``, in the slice output register after edge
``n+60`` and launched on ``out_*`` from the south strip register at edge
``n+61``. The latency is 62 cycles counted as the number of edges from the
sampling edge to the edge at which the output is sampled (``out_valid`` is seen
high at edge ``n+62``), within the 78 allowed and the same for both queue
designs.

Clocks, gating and resets
-------------------------

``clk_dsp`` runs at 1.0625 GHz (941 ps) and ``cfg_clk`` at 125 MHz. They are
asynchronous. In shift mode both run at 100 MHz.

Each slice gates its whole tree with one clock gate beside its clock pin. The
enable is computed on the ungated clock from any enable bit, a command in the
slice, the reset sequence and a drain count. When the last enable bit of a
slice clears, its input gate in the top closes first (the slice's
``in_enable`` falls and the top presents ``in_valid`` low to it), and the drain
count keeps the slice clock running for 64 cycles, longer than the 60 cycles a
block spends in the slice. Stage valids are zero when the gate closes and stay
so when it opens again. Pipeline registers load only with their stage valid.

Two register groups inside a slice have clock gates of their own on the slice
clock:

* The correction table (``table_prop_q``, ``table_integ_q``,
  ``table_power_q`` and ``table_slip_q``, eight entries of 73 bits) is clocked
  by ``u_slicer_pd.u_table_gate`` only in cycles that write an entry. Its
  enable, ``table_write``, is high when a loop block's correction is at stage
  12 and no loop block of the same subcarrier is at stage 4. In continuous
  traffic every correction is taken from the filter output register, so the
  table is never written and its clock is stopped. The table clock runs after
  gaps, rotation breaks and collisions, when a subcarrier is disabled and when
  the traffic stops.
* The steal register (``steal_word_q`` and ``steal_sc_q``) is clocked by
  ``u_ctx_store.u_steal_gate`` only in the cycles in which ``steal_start``
  loads it.

The two gates stop the clocks of 584 and 187 registers. Both take
``test_mode`` as their test enable, so ``test_mode`` opens them together with
the slice gate.

``out_valid`` is ``in_valid`` delayed by 62 cycles on an ungated delay line in
the top, so it never depends on a slice clock. The lanes of a slice whose
clock is stopped are forced to zero data, index and pilot in the south strip.

A ``clk_dsp`` reset clears the datapath, the enable and reacquisition bits, the
statistics including ``LOCKED``, and the sticky flags. Context words keep
their contents, except that a write-back waiting in the steal register after a
software write to a shadow word is lost. The edges at which the reset takes
hold and lets blocks in again at the ports are given in the Sarabande-CR
interface note (*Requests that meet*). A register access to the DSP side is
held without acknowledge until the reset ends.
A ``cfg_clk`` reset clears only the register port. Traffic and
configuration continue. An access in flight is completed on the DSP side and
its response is dropped, and the port raises no new request until the DSP
side's busy and acknowledge both read low. While both resets are asserted the
port drops the access that it holds, which is also how it leaves power-up
idle, so at power-up both resets must be low together for at least four
``cfg_clk`` cycles. Its held-access flops have no reset of their own, so that a
``cfg_clk`` reset alone keeps the access, and they are cleared at each
``cfg_clk`` edge at which the port's reset and the ``clk_dsp`` reset, brought
over by a two-flop synchronizer, are both asserted.

Each reset must be held for at least 16 cycles of its own clock with the
clock running. Both resets are asserted asynchronously and released through two-flop
synchronizers. Each synchronizer output then passes two more flops without
asynchronous reset before any synchronous-reset logic uses it, so the
assertion reaches every register on a clock edge. ``test_mode`` bypasses the
synchronizers and opens every clock gate.

The ``clk_dsp`` reset then takes one more register stage for each slice
column, east along the middle channel, so that a slice leaves reset one cycle
after the column west of it. The top's units leave reset with column 0. Each
group of them (the command bus with its DSP-side port, the statistics, the
north strip and the south strip) has its own copy of that stage beside it, so
that no register drives the reset across the die. Along the middle channel
the command bus carries the reset with its stages: the stage of column 0 takes
the bus's copy, and each stage further east registers the reset of the stage
west of it, so that a bus stage leaves reset in the same cycle as the slices of
its column. A bus stage's reset register and its column's slice reset
register hold the same value but stay two registers, each beside what it
drives. When the reset is asserted, the stage of column c runs on for c
cycles, and whatever it passes west is dropped at a stage already in reset.
