Sarabande-CR interface
======================

Sarabande-CR sits between the equalizer bank on its north edge and the soft
demapper on its south edge, and is configured through a request/acknowledge
register port on its west edge. This note gives what is seen at the ports and
registers, with the outcome wherever two requests can meet on one address or
resource. The arithmetic and the schedule are in the Sarabande-CR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_dsp``
     - in
     - 1
     -
     - datapath clock, 1.0625 GHz
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - datapath reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_dsp``
     - a block for every slice in this cycle
   * - ``in_data``
     - in
     - 1024
     - ``clk_dsp``
     - slice ``s`` takes bits ``128s+127 .. 128s``
   * - ``in_sc``
     - in
     - 24
     - ``clk_dsp``
     - subcarrier index of slice ``s`` in bits ``3s+2 .. 3s``
   * - ``in_pilot``
     - in
     - 8
     - ``clk_dsp``
     - pilot marker of slice ``s`` in bit ``s``
   * - ``out_valid``
     - out
     - 1
     - ``clk_dsp``
     - ``in_valid`` delayed by 62 cycles
   * - ``out_data``, ``out_sc``, ``out_pilot``
     - out
     - 1024, 24, 8
     - ``clk_dsp``
     - same layout as the inputs
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 125 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - high for one cycle at the end of an access
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data in the acknowledge of a read, zero otherwise
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - ``clk_dsp``, ``cfg_clk``
     - one bit a scan chain

Data path
~~~~~~~~~

A block is accepted from every slice's lanes in each cycle with ``in_valid``
high. There is no ready signal. ``out_valid`` is high exactly 62 cycles after
each cycle with ``in_valid`` high, and the output of every slice in that cycle
belongs to the input block of that cycle. Output lanes of a block that did
not go through the loop (a disabled subcarrier, a collision block, or a slice
whose input gate is closed) carry zero symbols. Such a block keeps its index
and pilot marker, except in a slice whose input gate is closed, where index
and pilot are also zero. The input gate of a slice closes when its last
subcarrier is disabled, and the slice clock stops 64 cycles later. In cycles with ``out_valid`` low the output lanes are zero.

Subcarriers are expected in strict rotation, ``sc, sc+1, ..``, modulo 8 within
each slice. A break sets the slice's rotation flag and is otherwise processed
normally. A block that arrives fewer than 8 cycles after the previous loop
block of the same subcarrier is a collision block. Pilots are expected every 8
blocks of a subcarrier. The outcome of missing, early and disagreeing pilots
is in the Sarabande-CR specification (Pilot check and symbol queue).

Register port
~~~~~~~~~~~~~

An access starts at the first ``cfg_clk`` edge at which ``reg_req`` is high and
no access is in progress. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be held
while ``reg_req`` is high. The access ends with ``reg_ack`` high for one cycle,
with ``reg_rdata`` valid in that cycle for a read. ``reg_req`` is not sampled in
the cycle of ``reg_ack``, so the master lowers it there or presents the next
access from the following cycle. One access is outstanding at a time.

Every address is acknowledged, within 64 ``cfg_clk`` cycles of the start of
the access at any load and with the slice clock running or stopped. An access
completes within 32 ``clk_dsp`` cycles of reaching a slice. Unmapped addresses
read as zero and ignore writes. Reserved bits read as zero, except those of a
context word. Each reset must be held for at least 16 cycles of its own clock
with the clock running.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5343_0100
   * - 0x0004
     - ``CLOCK_ON``
     - RO
     - bit ``s`` is 1 from the acknowledge of a write that sets an enable bit
       of slice ``s`` until 64 ``clk_dsp`` cycles after its last enable bit
       clears, and 0 at most 2 cycles later. A slice with no enable bit set
       also runs its clock while it serves a context access, and for 64
       cycles after a ``clk_dsp`` reset ends.
   * - 0x0100 + 0x20s
     - ``BLOCKS``
     - RO, WC
     - loop blocks of slice ``s``
   * - 0x0104 + 0x20s
     - ``PILOTS``
     - RO, WC
     - pilot blocks among them
   * - 0x0108 + 0x20s
     - ``SLIPS``
     - RO, WC
     - pilot decisions with ``q`` other than 0
   * - 0x010C + 0x20s
     - ``LOCK_LOSSES``
     - RO, WC
     - lock losses
   * - 0x0110 + 0x20s
     - ``FLAGS``
     - W1C
     - sticky flags of slice ``s``
   * - 0x0114 + 0x20s
     - ``LOCKED``
     - RO
     - bit ``n`` is the ``locked`` bit of the latest write-back of subcarrier
       ``n`` of slice ``s``, 0 until the first write-back after a ``clk_dsp``
       reset
   * - 0x1000 + 0x400s
     - ``ENABLE``
     - RW
     - bit ``n`` enables subcarrier ``n`` of slice ``s``
   * - 0x1004 + 0x400s
     - ``REACQ``
     - RW
     - bit ``n`` reloads subcarrier ``n`` from its shadow word after a lock loss
   * - 0x1200 + 0x400s + 0x20w + 4d
     - ``CONTEXT``
     - RW
     - bits ``32d+31 .. 32d`` of context word ``w`` (0 to 15) of slice ``s``, for ``d`` from 0 to 5

Counters (RO, WC) are 32 bits, wrap, and clear on any write. Reads do not
clear them. An event in the cycle of a clearing write is kept, so the counter
reads 1 afterwards.

``CONTEXT`` parts with ``d`` of 6 and 7 read as zero and ignore writes. Part 5
holds bits 183:160 in its low 24 bits. The reserved fields of a context word
are stored and read back as written. Bits 31:24 of part 5 read as zero.

.. list-table:: ``FLAGS`` bits
   :header-rows: 1

   * - bit
     - flag
     - set by
   * - 0
     - rotation
     - a valid block whose index is not the previous valid block's plus 1
   * - 1
     - collision
     - a collision block
   * - 2
     - pilot spacing
     - a pilot that comes fewer than 8 loop blocks after the previous pilot of its subcarrier
   * - 3
     - pilot disagreement
     - a pilot whose X and Y quadrants differ
   * - 4
     - early exit
     - a loop block that leaves before its interval's decision

Counters and flags count only events of slices whose clock runs. A counter or
flag takes an event at most 64 ``clk_dsp`` cycles after the edge at which its
block is sampled at the ports. A write of 1 clears a flag bit. A flag set in
the same cycle as a clearing write stays set.

Requests that meet
------------------

Context access against the loop
  A read of an active word returns the state written by the latest write-back
  of that subcarrier, or the last software write if that is later. A write to
  an active word replaces the written bits of the state that the next loop
  block of the subcarrier reads. Enabled or disabled, with traffic running,
  gapped or stopped, no loop update is lost or delayed. Each 32-bit part is
  read or written on its own, so a read of two parts of an enabled
  subcarrier's active word can see two different blocks' states.
  ``LOCKED``, ``LOCK_LOSSES`` and the reload after a lock loss follow the
  ``locked`` bit that the loop computes, also when a software write to part 3
  is merged into the same write-back.
Shadow words
  A shadow word is read by the loop only at a reload. A write to it is seen by
  every later reload.
Enable in mid-traffic
  The first loop block of a newly enabled subcarrier reads its shadow word.
  Blocks of the subcarrier before the enable bit is set in the slice leave as
  disabled blocks. Which block is the first depends on the register port's
  crossing, so the order of an enable and a given block is free.
Disable in mid-traffic
  Blocks in flight finish with their write-back. Later blocks leave as disabled
  blocks. When the last subcarrier of a slice is disabled, its input gate
  closes and every later block of the slice leaves with zero data, index and
  pilot. The slice clock stops 64 cycles later.
``clk_dsp`` reset
  Clears the datapath, the enable and reacquisition bits, the counters, the
  flags and ``LOCKED``. Context words keep their contents. The reset takes
  hold four ``clk_dsp`` edges after ``rst_dsp_n`` falls. Up to the fourth edge
  the outputs go on as before, and from the fifth ``out_valid`` is low. No
  block sampled after ``rst_dsp_n`` falls leaves. Blocks are accepted again
  from the sixth ``clk_dsp`` edge after ``rst_dsp_n`` rises. Earlier ones are
  dropped, and ``out_valid`` stays low for them. A register access that
  reaches the DSP side while the reset is asserted is held and acknowledged
  after the reset ends, unless a ``cfg_clk`` reset cuts it in the meantime
  (Both resets, below). An access in the first cycle after the reset ends is
  served normally. An access that the DSP
  side answered in the last few cycles before the reset can be acknowledged
  while the reset is asserted, and a write it made to a bit that the reset
  clears is then lost, so software must repeat writes of enable and
  reacquisition bits that end near a ``clk_dsp`` reset.
``cfg_clk`` reset
  Clears only the register port. The reset takes hold at the third
  ``cfg_clk`` edge after ``cfg_rst_n`` falls. Until then the port runs on, so
  an access can start at the first two edges and ``reg_ack`` can be high up to
  the third. After that ``reg_ack`` is low until the reset ends. The master
  lowers ``reg_req`` as it asserts the reset. An access that has started and
  is not yet acknowledged then completes on the DSP side exactly once, and
  its acknowledge is dropped, unless the ``clk_dsp`` reset meets the
  ``cfg_clk`` reset (Both resets, below). An access presented in the first
  cycle after the reset ends starts at the next edge, waits until the DSP
  side is idle, and is then served normally, with its own data.
Both resets
  The two resets meet when ``cfg_rst_n`` and ``rst_dsp_n`` are low together,
  or when one rises less than four ``cfg_clk`` cycles before the other
  falls. An access that a ``cfg_clk`` reset cuts is dropped, and software
  repeats it, when ``rst_dsp_n`` fell at least one ``cfg_clk`` cycle before
  the access started and stays low until it has been low together with
  ``cfg_rst_n`` for four ``cfg_clk`` cycles. Any other cut access whose
  ``cfg_clk`` reset meets a ``clk_dsp`` reset is either done once or
  dropped.
Power-up
  Both resets must be asserted together at power-up, for at least four
  ``cfg_clk`` cycles. The register port then comes up idle, since it drops
  whatever access its flops hold.
