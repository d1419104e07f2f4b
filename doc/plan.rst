Darningneedle-HTE design plan
=============================

Darningneedle-HTE sits between the HBM4 PHY and the memory controller and
serves four channels. The pins run at 9.6 Gb/s and the PHY deserializes 8:1,
so each strobe group delivers one 304-bit word per 1.2 GHz cycle of its
recovered clock. For each pseudo-channel the block captures that word on the
recovered clock, moves it into ``core_clk`` through an elastic buffer, pairs it
with the other pseudo-channel of the channel, steers out failed lanes and
hands a 576-bit word to the controller. On the write side it steers the
controller's 576-bit words onto the 2 x 38 physical lanes. Two shared pattern
engines, a training sequencer and per-lane error counters run read-eye sweeps
and write leveling, and the counts land in eight eye-map SRAMs that the
register ring reads. Four channels move 2,048 DQ bits per cycle, which is
2.46 Tb/s of read data.

The port, register and protocol rules are in the Darningneedle-HTE interface
specification, and this plan does not repeat them. The sizes here are planned
figures, derived from counts and the kit's data, and the first synthesis
replaces them.

Design
------

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed as
     - Cells (planned)
   * - channel partition
     - ``hte_channel``
     - ``u_channel0`` to ``u_channel3`` in ``hte_top``
     - about 41,000 each (23,000 before the first synthesis)
   * - top
     - ``hte_top``
     - the block
     - about 29,000 plus 10 SRAM macros (13,000 before the first synthesis)

Each level is hardened and signed off as a separate design. A partition is
tested where it stands, by the top-level testbench. A short bench of the
partition alone (``tb/hte_channel_tb.sv``) adds what no top port shows: the
count beats of lanes above 37, which the top's write-back drops, and
``trn_granted`` after a core reset in a training phase. Its runs count in the
partition's sign-off, but not at a release, where only the top-level bench
counts.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Period
     - Enters at
     - Relation
   * - ``core_clk``
     - 0.833 ns
     - top port, partition port
     - reference, from the memory PLL
   * - ``rclk_a``, ``rclk_b`` (``ch0_rclk_a`` to ``ch3_rclk_b`` at the top)
     - 0.833 ns
     - partition ports
     - divided by the PHY from the read strobe, same frequency as ``core_clk``
       with drifting phase, asynchronous to all other clocks
   * - ``ring_clk``
     - 4.0 ns
     - top port
     - asynchronous
   * - ``scan_clk``
     - 5.0 ns
     - top port, partition port
     - ``shift`` mode only

There are two modes, ``func`` and ``shift``. In ``shift`` all registers run
on ``scan_clk``, and sign-off holds ``test_mode`` and ``scan_en`` high by case
analysis. No generated clocks are needed. Sign-off corners are the kit's SS
(0.63 V, 100 C), TT and FF with 5% OCV, and setup is judged at SS, hold at SS
and FF.

Resets
~~~~~~

Resets are active low. Each is asserted asynchronously and released through a
two-stage ``hte_reset_sync`` in each clock domain of each level that uses it.
The reset synchronizers are the only non-scan flops, and ``test_mode``
bypasses them. All other flops reset synchronously or not at all, because the
kit's scan flops have no asynchronous reset.

A synchronously reset flop keeps its value until the next edge. To avoid a
transfer in the cycle in which reset arrives, each transfer-control output
(``mc_wr_ready``, ``mc_rd_valid``, ``phy_wr_valid_g``, ``ring_out_valid``) is
gated at the port by the asynchronously asserted reset of its domain. No port
therefore accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Effect when asserted alone
   * - ``core_rst_n``
     - ``core_clk`` logic at both levels, with one synchronizer at the top and
       one in each partition
     - Drops ``mc_wr_ready``, ``mc_rd_valid`` and ``phy_wr_valid_g`` at once.
       Registers return to their reset values, the readers stop and deskew
       clears, and sweeps and write leveling are abandoned with their engines
       freed. The ring node answers requests with status ERROR. The rclk write
       sides keep running, and after release the readers restart by the start
       rule.
   * - ``ring_rst_n``
     - ring side of the ring node, common to the whole ring
     - Drops ``ring_out_valid`` at once and loses the packets held in the
       node. An access already passed to ``core_clk`` completes there and its
       response is lost. The ring master sends nothing in the first three
       ``ring_clk`` cycles after release.
   * - ``rclk_a_rst_n``, ``rclk_b_rst_n``
     - write side of one group in one partition, asserted by the PHY when it
       relocks that strobe divider
     - Clears the capture register and the write pointer. A second
       ``hte_reset_sync`` carries the reset into ``core_clk``. Its output
       falls at once and gates ``mc_rd_valid`` low in the same cycle. Both
       readers stop, words of both groups are dropped, ``STATUS.GRP_RESET_g``
       is set, and a sweep or write leveling on the channel ends with an error
       and frees its engine. After release both readers restart by the start
       rule and deskew realigns.

The core-side copy of a group reset is asserted at once because the buffer
holds stale entries that are still marked valid. Were it to go through the
synchronizer lag, the reader would pass a few of them to deskew.

Channel partition
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - capture
     - ``hte_capture``
     - ``rclk_g``
     - 304 data flops and a valid flop per group, beside the PHY pins
   * - elastic buffer
     - ``hte_elastic_buffer``
     - ``rclk_g`` write, ``core_clk`` read
     - ``DEPTH`` entries of 305 bits, Gray write pointer into ``core_clk``
       through ``hte_sync``
   * - deskew
     - ``hte_deskew``
     - ``core_clk``
     - pairs the n-th valid word of group a with the n-th of group b, with a
       two-word queue per group
   * - read lane repair
     - ``hte_lane_repair``
     - ``core_clk``
     - 38 physical to 36 logical lanes per group, identity plus spares during
       a sweep
   * - write lane repair
     - ``hte_lane_repair``
     - ``core_clk``
     - 36 logical to 38 physical lanes, registered beside the PHY
   * - lane compare
     - ``hte_lane_compare``
     - ``core_clk``, gated
     - 8-bit compare and saturating count by one per physical lane in one
       cycle, 38 counters per group
   * - write leveling
     - ``hte_write_level``
     - ``core_clk``, gated
     - phase-step control per group, voting on DQ taken from the buffer read
       side
   * - training control
     - ``hte_channel_training``
     - ``core_clk``
     - controller handshake, ``trn_advance``, compare window and count beats
   * - partition registers
     - ``hte_channel_regs``
     - ``core_clk``
     - repair maps, tap codes and status on the register bus from the top

Data flows north, from the PHY on the south edge to the controller on the
north edge. The deskewed pair goes through the read steering straight into
the north output register, with no stage register between deskew and
steering. During a sweep the read steering is set to identity, and the two
spare lanes of each group ride beside the north output register in a 16-bit
side register. A 608-bit compare register on the training clock takes all 38
physical lanes of both groups one cycle later, on the edge that loads the
expected word. Write-leveling votes are
taken from the buffer read side, in ``core_clk``, and write leveling adds no
clock crossing.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - pattern engines (2)
     - ``hte_pattern_engine``
     - one 304-bit expected word per step, per-lane PRBS15 or the user
       pattern, wrapping after N words
   * - pattern steering
     - ``hte_pattern_steer``
     - engine to channel for the pattern bus, channel to engine for the
       advance
   * - training sequencer
     - ``hte_sequencer``
     - sweep and write-leveling control per channel, gives a free engine to
       the lowest waiting channel
   * - eye-map write-back
     - ``hte_eyemap_writeback``
     - assembles count beats into 128-bit words and writes the eye maps
   * - ring node and registers
     - ``hte_ring_node``, ``hte_registers``
     - ring side in ``ring_clk``, request and acknowledge handshake into the
       registers in ``core_clk``
   * - memory wrappers
     - ``hte_eyemap_ram``, ``hte_pattern_ram``
     - one per macro

Clocking
--------

Roots, muxes and gates
~~~~~~~~~~~~~~~~~~~~~~

Each clock root has a test mux behind the wrapper ``hte_clock_mux``, selected
by the static ``test_mode``. In a partition there are three (``core_clk``,
``rclk_a``, ``rclk_b``), and at the top two (``core_clk`` for the top
registers, and ``ring_clk``). The raw ``core_clk`` goes to the partitions, and
the top mux serves only registers of the top level. With ``test_mode`` high
all trees carry ``scan_clk``, and shift uses the functional trees.

The training logic (lane compare, write leveling, engines, sequencer and
write-back) is clock-gated through ``hte_clock_gate``, an integrated clock gate
whose test enable is driven by ``scan_en``. The gates are open during shift,
and the flops behind them shift with the rest.

core_clk distribution
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` is balanced across both levels to 100 ps of skew and 600 ps of
insertion from the top pin. It enters in the middle of the south edge. The
top drives it along the south band to two branch points, each midway between
the clock pins of a partition pair, and from each branch point to the two
pins. With the clock pins at the same height on the inner short edges, the
four paths have equal length. This is the tree of equal path lengths described
in VLSI Based Multiprocessor Communications Networks (Appendix I, Section 6.0,
Clock Distribution). Equal lengths remove the wire mismatch, and the skew that
remains comes from buffer and wire variation.

The structure is placed by ``flow/scripts/clock_structure.tcl`` in the tree
stage, before the tree builder, which then builds only below its taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Part
     - Built as
   * - top
     - partition branches
     - a root buffer beside the port in the band, trunks west and east along
       the band to the two branch points, and from each branch point a
       sub-branch along the band and up the channel to a buffer beside each
       partition pin, all four of equal length and buffer count
   * - top
     - own tree
     - the top mux beside the port drives a trunk to the centre of the
       top's registers, where the ungated tap and the three clock gates
       stand; each fans out over equal buffer counts to one tap for each
       group of sinks (below and above the macro row, each channel between
       macros, and the SRAM clock pins of each channel); a register counts as
       in the row only within the height of the macro nearest to it in x, so
       that registers under and over the eye maps join the groups below and
       above the row (fifth top of ``runs/structure_builds.rst``)
   * - partition
     - trunk
     - the mux beside the clock pin drives a trunk to the centre of the
       registers, where the ungated tap and the training clock gate stand
       side by side on the same net
   * - both
     - balance
     - after the tree builder, a branch that is early by more than half a
       pad gets a ``BUFx4`` pad at its tap, and the rest is trimmed by the
       tap's size; at the top the partitions count as one branch, at their
       pins plus the insertion of their Liberty view
   * - both
     - fixing
     - every cell and net of the structure is then fixed and kept from
       repair, so later legalization, repair and routing leave it as built

The structure's buffers carry most of the delay, and each of its nets is a
short wire of two or three pins, so routing moves its arrivals little. The
four partition paths are mirror images, and a change of wire delay falls on
all four alike (``runs/clock_structure.rst``).

.. list-table::
   :header-rows: 1

   * - Share
     - Insertion
     - Skew
   * - top pin to each partition clock pin
     - 250 ps
     - 20 ps between the four pins
   * - partition pin to its registers
     - 350 ps
     - 60 ps within the partition
   * - top pin to the top-level registers (through the top mux)
     - 600 ps
     - within 20 ps of the partition mean
   * - total
     - 600 ps
     - 100 ps

rclk trees
~~~~~~~~~~

Each ``rclk_g`` pin sits in the middle of its group's pin span on the south
edge, and the tree is rooted there. It drives the capture register and the
buffer's write side, about 2,150 flops in the south part of the partition. The
target is 80 ps of skew and at most 350 ps of insertion from the pin. The two
rclk trees share rows with ``core_clk`` but not sinks.

Port registers
~~~~~~~~~~~~~~

The capture registers, the PHY write output registers and the north output
registers are port registers. Sign-off requires each to be clocked within
30 ps of the mean arrival of its clock at all corners, which is tighter than
the 100 ps and 80 ps skew targets. CTS therefore balances each of these sets
as a group to the mean arrival of its tree.

Capture timing
~~~~~~~~~~~~~~

The PHY read window counts from the ``rclk_g`` pin with the propagated tree,
at SS, TT and FF, in every repair stage of the flow and in sign-off. The data
changes 60 to 380 ps after the pin edge and is next captured one period
(833 ps) later. It is therefore stable from 380 ps to 893 ps. A capture flop
clocked 350 ps after the pin edge samples at 1,183 ps and, without delay on
its input, misses hold by about 290 ps. For hold, the capture clock may arrive
no later than the data path from the pin plus about 50 ps (60 ps less the 8 ps
hold uncertainty and the flop's hold time).

We put a delay on each of the 305 inputs of a group rather than shorten the
tree, because a short tree must still keep the capture flops within 30 ps of
its mean arrival. Hold repair after the tree places the delay against the real
insertion at SS and FF, and the later repairs keep it, because they read the
same constraints. Setup keeps the insertion in hand.

Elastic buffer
--------------

The buffer is a mesochronous receiver in the sense of the mesochronous
clocking scheme in Analysis and Design of Networks-on-Chip Under High Process
Variation (Chapter 2, Network on Chip Aspects, Section 2.2.1.1 B, Mesochronous
Clocking Scheme). Writer and reader run at the same frequency with an unknown
and slowly drifting phase, and the buffer only has to place each read at a
safe distance from its write. Both pointers advance on each cycle of their
clock, and each entry carries its valid bit.

Residency window
~~~~~~~~~~~~~~~~

We call residency the time from the rclk edge that writes an entry to the
``core_clk`` edge that loads it into the read register, in core cycles. It is
measured at the flops and includes the insertion of both trees. An entry
can be read from about 0.9 cycle after its write (0.7 ns of maximum data path
plus setup) until about 0.1 cycle after it is rewritten, ``DEPTH`` cycles
later, when the new value reaches the read register by the shortest path.

Start rule
~~~~~~~~~~

The write pointer reaches the reader through a three-stage ``hte_sync`` (see
Synchronizers for the stage count). The first stage takes a pointer change at
the first edge at least about 0.15 cycle after the write (pointer
clock-to-output, wire and setup), so the pointer that the reader sees at an
edge is 2.15 to 3.15 cycles old. Once the pointers of both groups have been
seen, both readers start in the same core cycle, each at the entry that gives a
residency of 2.15 to 3.15 cycles. With the three stages and the entry chosen in
the cycle before the read, that is one entry past the newest entry seen
written. Each further register between the synchronizer and the read moves the
start one entry later. The reader does not wait on the pointer after the start,
so the synchronizer lag costs no latency.

Wander tolerance and DEPTH
~~~~~~~~~~~~~~~~~~~~~~~~~~

Phase wander moves the residency away from its start value. The buffer must
absorb wander of one core cycle either way between idle entries. The table
checks the start band plus wander against the window.

.. list-table::
   :header-rows: 1

   * - ``DEPTH``
     - Window (cycles)
     - Wander held
     - Residency range
     - Margin below, above
   * - 4
     - 0.9 to 4.1
     - ±1
     - 1.15 to 4.15
     - 0.25, fails by 0.05
   * - 4
     - 0.9 to 4.1
     - ±0.5
     - 1.65 to 3.65
     - 0.75, 0.45
   * - 6
     - 0.9 to 6.1
     - ±1
     - 1.15 to 4.15
     - 0.25, 1.95

``DEPTH`` 6 is the planned value. ``DEPTH`` 5 would also hold ±1, but
``DEPTH`` must be even because the pointers use a cyclic Gray code. Each step
of such a code flips one bit and so the parity of the word, and it takes an
even number of steps to return to the start. ``DEPTH`` 4, the only other
accepted value, holds ±0.5 cycle. At ``DEPTH`` 6 the pointer is a 3-bit Gray
code of length 6.

Note that the lower margin is set by the start band and the 0.7 ns data path,
not by ``DEPTH``. It is 0.25 cycle (about 210 ps) at full wander.

``DEPTH`` 4 would bring the partition nearer its planned size (first
synthesis: 36,383 cells at 4 against 41,045 at 6), but at 4 wander past the
tolerance can return a wrong word before the overrun is seen. The reader sees
the residency only in one-cycle steps of the synchronized pointer, with edges
at about 2.15, 3.15 and 4.15 cycles, and at ``DEPTH`` 4 an entry is rewritten
from about 4.1 cycles. Take group b started at 3.05 cycles and drifting
1.07 cycles later in a long burst. At 4.12 cycles the reader returns the word
written four beats later, marked valid, and nothing is flagged until the step
at 4.15. Flagging the whole step instead would report a legal start at
3.10 cycles with 0.1 cycle of wander. At ``DEPTH`` 6 the overrun is raised at
4.15 cycles against a window that ends at 6.1, so no wrong word is read. The
bench's start-phase run pushes both groups past the ±1 cycle tolerance and
checks that no wrong word reaches the north port and that the overrun or
underrun is reported.

In the bench's workload run every group of the four channels wanders up to
0.85 cycle either way on its own course, for the latency table and the
throughput and latency figures, and the sweep run times the four-channel sweep
under the same kind of wander held to 0.45 cycle either way, because a read
phase streams back to back and the whole swing must then stay within one cycle.
The start-phase run drives every group of every channel 2.2 to 2.5 cycles past
its start, once each way, and checks that no wrong word reaches the north port.

Worked timeline
~~~~~~~~~~~~~~~

In this example core edges fall on whole numbers. Group a writes entry k at
k + 0.40, and group b writes entry k at k + 0.95. The change of group b comes
0.05 cycle before the next core edge, less than the 0.15 cycle that the first
stage needs.

.. list-table::
   :header-rows: 1

   * - Time (cycles)
     - Group a
     - Group b
   * - 0.40
     - writes entry 0
     -
   * - 0.95
     -
     - writes entry 0
   * - 1
     - first stage takes pointer 1
     - change lands inside the setup window and is missed
   * - 2
     -
     - first stage takes pointer 1
   * - 3
     - third stage shows entry 0 written
     -
   * - 4
     - shows entries 0 and 1 written
     - shows entry 0 written, and both groups qualify
   * - 5
     - reads entry 2, written at 2.40, residency 2.60
     - reads entry 1, written at 1.95, residency 3.05

From edge 5 each reader takes one entry per cycle. Suppose a burst starts with
beat 0 in entry 7 of group a (captured at 6.40, written at 7.40) and entry 6
of group b (written at 6.95). Both halves reach their read registers at edge
10, pair without waiting, and are in the north output register at edge 11.
The read latency of beat 0 is set by its group b half, captured at 5.95, and
is 11 - 5.95 = 5.05 cycles.

If group b then drifts one cycle earlier over a long burst, its residency
grows from 3.05 to 4.05. At ``DEPTH`` 6 that is still 2 cycles inside the
window. At ``DEPTH`` 4 the entry is rewritten 4 cycles after its write, and
the read would come 0.05 cycle (about 40 ps) before the next lap's word
reaches the read register. That is less than the variation of the two clock
trees, and a late read returns the next lap's word, still marked valid.

Slips, overrun and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side keeps watching the synchronized write pointer. When the
residency leaves its band, the reader slips one entry (skips or repeats) at
the next entry whose valid bit is 0, and a burst is not cut. Wander beyond
the tolerance is seen from the pointers and reported as an overrun or
underrun, and the reader recentres at the next invalid entry. Both are
detected on the read side from the write pointer alone, so the read pointer
does not cross into ``rclk_g``.

Deskew and realignment
~~~~~~~~~~~~~~~~~~~~~~

Deskew pairs words by count. The halves of a beat can leave their buffers up
to two cycles apart, for example with group a at the low end of its residency
and group b two cycles higher. The earlier half waits in its two-word queue.
Counting alone cannot recover from a lost word, since one word dropped in one
group (by a group reset, or an underrun at a burst start) would pair halves of
two different beats from then on. After a restart of the readers, an overrun,
an underrun or a queue overflow, deskew therefore drops words and clears both
queues until both groups have been invalid together for four cycles, and then
resumes pairing. Because traffic pauses between bursts, pairing restarts on a
beat boundary.

Read latency
------------

The bound is 9 core cycles from the rclk edge that loads a word into the
capture register to the ``core_clk`` edge that loads it into the north output
register. It is fixed by the read-latency register in the controller, and the
buffer cannot absorb wire delay. Worst case at ``DEPTH`` 6:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - capture register to buffer entry
     - 1
   * - residency, start band at most 3 plus 1 of wander
     - 4
   * - wait of the earlier half in the deskew queue
     - 2
   * - deskew select and lane steering into the north output register
     - 1
   * - total
     - 8

The first stage's sampling offset adds about 0.15 cycle to the residency, so
the worst word takes about 8.15 cycles and the margin to the bound is
0.85 cycle. A deskew wait of more than two cycles would need a third place in
the queue, so it is an overflow, and deskew realigns as described above. At
``DEPTH`` 4 the wander is half a cycle and the worst case is about
7.65 cycles.

Training
--------

The handshake with the controller, the write and read phases and write
leveling are specified in the interface specification (Training). This section
gives their timing.

Advance loop
~~~~~~~~~~~~

The engine steps once per consumed pattern word: once per accepted write in
the write phase and once per valid deskewed pair in the read phase, so the
expected word follows the data through each tap, settle time included. The
partition and the engines are up to about 350 um apart. With one cycle for
the whole loop, the first full pass missed by about 150 ps at the top: the
partition spent 479 ps from its clock pin to ``trn_advance`` and the top about
609 ps of wire, steering and fan-out to the 1,216 engine registers.

The loop is therefore registered at every crossing:

- ``trn_advance`` leaves the partition from a flop;
- the engine registers the steered advance before it selects the next word;
- the pattern bus enters the partition into the pattern queue's flops;
- the steering select ``channel_engine`` is a sequencer register that is
  loaded only when an engine is granted, before the write phase starts.

The engine now runs ahead of the partition by the round trip, and the
partition keeps the words in flight in a pattern queue. A word consumed in
cycle *c* sends an advance in cycle *c* + 1, the engine's advance register is
set in cycle *c* + 2 and the engine steps at the next edge, at which the
partition loads the word that the engine held in cycle *c* + 2. That word can
be consumed from cycle *c* + 3. Three more words can be consumed in cycles
*c* to *c* + 2 before it arrives, so the queue holds three words (912 flops).
The present pattern register (the compare's expected word) is loaded from the
head of the queue and is not one of its places. The queue's flops are the
loop's pin registers, so they run on the free-running ``core_clk`` with the
other port registers, not on the gated training clock, whose tree reached them
about 60 ps after the mean arrival at the first placement.

The partition sends an advance for every consumed word and knows, one cycle
after each advance, that the next edge brings a word, so the bus needs no
valid bit. Each advance releases exactly one word, and the queue never holds
more than three.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Partition
     - Engine
   * - *c*
     - consumes the head word (a write accepted, or a valid pair)
     -
   * - *c* + 1
     - ``trn_advance`` high
     -
   * - *c* + 2
     - word arrives at the next edge
     - advance register high; holds word *w*
   * - *c* + 3
     - word *w* usable
     - holds word *w* + 1

Preload and flush. The engine restarts at word 0 before each phase, and the
partition asks for words 0 to 2 with three advances in the second to fourth
cycles after ``mc_trn_busy`` rises, so the queue is full five edges into the
phase. Once ``mc_trn_ack`` is seen, the write path stays
closed until all three have arrived, so the first pattern write already finds
word 0 at the head. The first training read returns after the DRAM's read
latency, which is far longer than the preload. While ``mc_trn_busy`` is low
the queue is empty, no word is loaded and no advance is issued (the advance of
a word consumed in the cycle that busy falls still leaves one cycle later), so the queue is
flushed at each phase boundary, at the end of a sweep, after an abort, after a
core reset and when a group reset ends a phase. The engine restarts for the
next phase, so a word of one phase is never used in the next.

Without the preload the registered loop repeats a word. The engine steps once
per accepted write, and with writes accepted at edges *k* and *k* + 1, the
second write would load before the first advance has brought word 1, so it
would take word 0 again.

Gaps. A gap in the writes or in the read stream only stops the advances. The
queue fills up to three words and the engine waits, so a gap of any length
leaves the expected word in step with the data. The bench runs the read stream
with gaps of every length from 1 to 3 cycles and with back-to-back writes and
reads, and an open eye counts zero in each case.

Sweep time. The preload overlaps the handshake, so it adds no cycle to the
write phase. The write path opens one cycle after ``mc_trn_ack`` rises,
because the acknowledge is registered at the pin, and the read stream is
taken one cycle later for the same reason. No cycle is added per tap.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 833
   * - setup uncertainty
     - 25
   * - ``core_clk`` skew across both levels
     - 100
   * - flop clock-to-output and setup at SS
     - 121
   * - left for wire and logic
     - 587
   * - 350 um of repeated wire on M4 to M6 at SS (estimate, about 0.4 ps/um)
     - 140
   * - left for the 2:1 steering mux and the queue's load mux, or for the
       advance OR and the engine's advance register
     - about 450

Both buses now end at a register on each side, and the engine's advance
register drives the 1,216 select loads inside the engine. Repeaters for both
buses sit in the north strip and the channels.

Steering select. ``channel_engine`` is loaded when the channel is granted an
engine, and the partition loads no pattern word until ``mc_trn_busy`` rises,
which is at least four cycles later (the sequencer's restart and ready states,
``trn_phase`` and its pin register). The paths from ``channel_engine`` through
the steering to the partition's pattern pins are therefore given two cycles,
and the unit bench asserts that ``channel_engine`` never changes less than
three cycles before a pattern word is loaded.

Sweep time
~~~~~~~~~~

A read-eye sweep of one channel writes an N-word pattern region (N = 64) and
then, for each of 64 taps, loads the tap, waits the settle time (16 cycles by
default), compares 256 valid pairs and starts the next tap one cycle later.
The 10 count beats of a tap are read out while the next tap settles. The
settle time covers the PHY's bound of 8 cycles to apply a tap plus the
pipeline from the pins to the compare.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - write phase data (N words)
     - 64
   * - 64 taps of 16 + 256 + 1
     - 17,472
   * - write-phase handshake, both edges (acknowledge within 8 cycles each
       way, plus register stages)
     - about 20
   * - read-phase handshake
     - about 10
   * - first read data beyond the first settle (20 DRAM + 8 read path, less
       16 of settle)
     - about 12
   * - drain after the last training read (read latency 20 + 9)
     - about 30
   * - sequencer and count stages
     - about 8
   * - one channel
     - 17,616

Four channels share two engines. Channels 0 and 1 start together, and each
engine then takes channel 2 or 3. Four channels take 2 x 17,616 plus about
20 cycles of engine hand-over, 35,252 cycles in all. The bench measures
17,798 and 35,604 cycles with the registered loop (17,797 and 35,602 before
it: the acknowledge's pin register adds a cycle to each phase), so the margins
to the targets of 18,000 and 36,000 cycles are 1.1%.

Memories
--------

All ten SRAMs sit at the top, each behind a wrapper. Both kinds are
single-port.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Organisation
   * - eye map, one per pseudo-channel (map m = 2C + g)
     - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - address {tap[5:0], w[1:0]}, word w holds lanes 16w to 16w + 15 at
       8 bits, word 2 holds lanes 32 to 37, word 3 unused
   * - user pattern store, one per engine
     - 2
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 64 entries of 32 DQ lanes at 8 bits, lanes 32 to 37 of a word repeat
       lanes 0 to 5

An eye map holds 64 taps x 38 lanes x 8 bits, which fills three 128-bit words
per tap. The sweep traffic has priority at both kinds of memory. An engine
read goes before a ring access to its store, and a sweep write-back before a
ring read of its eye map, while the ring access waits for a free cycle. The
two pattern stores must hold the same pattern, because the sequencer gives any
free engine to any channel. A ring write to the pattern therefore goes to both
stores in the same cycle, and it is refused with BUSY rather than held while a
user-pattern sweep runs on either engine. The outcome of each case is given in
the interface specification (Requests that meet).

The macros have typical-only Liberty. Their timing figures are estimates and
carry a 10% derate, which makes the read 0.218 ns x 1.1 = 0.24 ns after the
clock, with 0.055 ns of setup and hold. The hold requirement needs buffers on
the macro inputs at all corners. Each macro has all its pins on one edge, on
M4, and each pin edge faces a channel of about 8 um.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - block
     - 704.700 x 140.940, exactly 5:1 (13,050 sites by 522 rows),
       99,320 um2
     - PHY on the south edge, controller on the north edge
   * - partitions
     - 114.048 x 129.600 each (14,781 um2)
     - one row along the south edge, ch0 and ch1 west of the centre, ch2 and
       ch3 east
   * - north strip
     - 704.7 x 5.94 (22 rows, 14 of them outside the partitions' 2 um halo)
     - north port buffers, ring port buffers, repeaters of the centre; over
       a partition only the cells of that partition's port paths (the flow
       moves any other cell to the channel beside it after each
       legalization)
   * - south band
     - 704.7 x 3.24 (12 rows, 4 of them under the partitions outside their
       halo)
     - south port buffers, the rclk buffers; over a partition only the
       cells of that partition's port paths, as in the strip
   * - centre
     - 224.64 x 129.6
     - eye maps, pattern stores, engines, sequencer, write-back, ring node,
       registers
   * - channels between ch0 and ch1, and between ch2 and ch3
     - 10.368 wide
     - top wires to the inner edges of ch0 and ch3

Derivation
~~~~~~~~~~

The outline is derived from measured areas, because the trees, repair and
hold buffers add much more than the first sizing allowed. On the signed-off
partition of the previous outline the placed cells, taps, trees, buffers and
hold cells took 7,584 um2 after routing, 1.141 times the 6,647.9 um2 of the
scan-sized synthesized cells. The top's own cells took 5,022 um2 after
routing, 1.466 times its 3,426.2 um2.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - scan-sized synthesized cells, pattern queue in (um2)
     - 7,309.3
     - 3,409.0
   * - expected after routing (growth 1.141 and 1.466)
     - 8,339
     - 4,998
   * - port buffers (9,741 ports, one BUFx2 of 0.0729 um2 each)
     -
     - 710
   * - SRAMs
     -
     - 14,348
   * - used area
     - 8,339
     - 20,056
   * - core at the target
     - 14,259 (111.888 x 127.44) at 58.5%
     - 38,376 outside the partitions at 52.3%
   * - outline
     - 114.048 x 129.600 = 14,781 um2
     - 704.700 x 140.940 = 99,320 um2

The partition sits on a grid of 1.728 x 2.16 um, so that mirrored copies stay
on the tracks, and its height is the block's less the band, the strip and the
top's 1.08 um margins. The block is then the smallest 5:1 outline on the row
grid whose core outside the partitions holds the top at 52%. The centre between
ch1 and ch2 is 224.64 um wide, and 4 um are kept between each partition and
the row's halo. The four eye-map pairs (41.44 um each with their 8 um pin
channels) and the stacked pattern stores (33.25 um) take 199 um. The pairs,
and the stores against the ch2 pair, meet at edges without pins 0.4 to
1.8 um apart, so that the stores' pin edge faces a 7.8 um channel for the
engines' wires. With halos between them that channel had shrunk to 0.03 um,
and the top's detailed route stalled there (``runs/structure_builds.rst``).
The pattern queue took 661 um2 of
synthesized area (912 flops and their load and head selects), against the
150 to 300 um2 planned, which is why both outlines sit near the top of their
ranges. The flow prints the expected utilization of both levels at floorplan
(``flow/scripts/outline.tcl``), and the CI floorplan check holds the partition's
to 56% to 60%.

A partition routes its signals on M2 to M5 and uses M6 only for its supply
straps. Its abstract blocks M1 to M5 whole and gives the M6 straps as its VDD
and VSS pins with no obstruction on M6, so the top routes east-west over a
partition on M6 between the partition's straps (M7 is vertical, and M8 and M9
carry power). Wires to ch0 and ch3 are meant to run over ch1 and ch2 and
reach the inner edge
down the channel. The engines sit in the middle of the centre, which keeps
both pattern fan-outs to about 250 um.

The global route does not yet do so for every wire. On the seventh and
eighth tops the M6 guides over ch1 and ch2 came to 26 to 30 mm each, yet the
worst crossing nets into ch3 went round the partition on M2, through the band
(eighth top) or up the channel and along the strip (seventh top), where no
repeater may stand (``runs/structure_builds.rst``). Why the router prefers
that path is open.

Placement and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has its PHY pins on its south edge, its controller pins on its
north edge, and its training, register bus, clock and scan pins on the short
edge that faces the centre. Inside, the capture flops and write output
registers sit along the south edge with the rclk roots in the middle of each
group's pin span. The buffers stand above them, and the read output, compare
and counter registers run along the north edge next to the pattern pins.

.. list-table::
   :header-rows: 1

   * - Object
     - Placement
     - Orientation
   * - ch0, ch1
     - west of the centre
     - MY, inner edge to the east
   * - ch2, ch3
     - east of the centre
     - R0, inner edge to the west
   * - eye maps 0 to 3 (ch0, ch1)
     - west part of the centre, in two pairs
     - west member of a pair MY, east member R0, pins facing across a shared
       channel
   * - eye maps 4 to 7 (ch2, ch3)
     - east part of the centre, in two pairs
     - as for maps 0 to 3
   * - pattern stores
     - stacked in one column beside the engines
     - pins toward the engines

The macros have their pins on the west edge as drawn, so MY turns them east.
Stacked, the two stores take 2 x 46.8 = 93.6 um and need a core at least
94 um tall. In a shorter core they stand side by side and the centre grows
by 33 um. The eye-map row is four pairs of 2 x 16.72 um plus an 8 um
channel each, 166 um, and with the store column and its channel the macro row
is about 210 um.

Pin edges
~~~~~~~~~

We plan two tracks per pin. Pins on the short edges of a partition use M4
(48 nm pitch), and pins on the long edges use M3 (36 nm) and M5 (48 nm), which
give 1,944 places along 80 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Places
   * - partition south (PHY)
     - ``phy_*``, ``rclk_g``, ``rclk_g_rst_n`` for both groups
     - 1,240
     - 1,944 (M3, M5)
   * - partition north (controller)
     - ``mc_*``
     - 1,159
     - 1,944 (M3, M5)
   * - partition inner short edge
     - clock, reset, scan, ``trn_*``, ``reg_*``
     - 494
     - 979 (M4)
   * - top north
     - four partitions' ``mc_*``, ``ring_clk``, resets, scan and test
     - about 4,710
     - over each partition's span, M5 and M7
   * - top south
     - four partitions' PHY ports, ``core_clk``
     - about 4,960
     - over each partition's span, M5 and M7
   * - top west, east
     - ``ring_in_*`` and ``ring_out_*``
     - 33 each
     - M4

A group's 620 PHY pins take one half of the partition's south edge, with
``rclk_g`` in the middle of that half.

Channels and strip
~~~~~~~~~~~~~~~~~~

A 12 um channel offers 333 vertical tracks on M3, 250 on M5 and 187 on M7,
770 in all. The 494 inner-edge wires of ch0 use 64% of them, and 12 um is
enough.

The north strip is the tight spot. West of the centre it carries the 494 wires
of ch0 and the 33 of ``ring_in``, about 527 in all, and the east half the same
for ch3. A 15 um strip offers 312 horizontal tracks on M4 and 234 on M6, 546
in all, and the buses would use 97% of them. At 70% use they need about 21 um
of horizontal tracks (36.5 per um on M4 and M6), shared between the strip and
the band. The first global route of the top is the check. If it overflows, the
strip and band grow by about 6 um, and at 5:1 the outline becomes about
590 x 118 um with the partitions unchanged and the top at about 42%
utilization. The outline is fixed at RTL freeze, and this must be settled
before then.

The first global route of the top overflowed (``runs/top_routed.rst``). Once
the top's buffers on the partitions' PHY ports were taken out, 102,015 units
of overflow remained on M2, M4 and M6, horizontal over ``ch1`` and ``ch2``:
the wires to the inner edges of ``ch0`` and ``ch3`` did not fit the strip and
the band while the partitions blocked every layer up to M6. The partition
used 6% of its M6 tracks, so its signals now stay on M2 to M5 and the top
routes over it on M6 as described above. With M6 opened over the partitions
the same top placement routed globally with 348 units of overflow in 10
congestion iterations, all of it in the centre beside the pattern stores.
With the layer adjustment on M6 and M7 cut to 0.05 (the top reaches no pin
there), the top on the routed partition's views routed globally without
overflow, so the outline of 675.648 x 136.080 um with partitions of
105.408 x 114.480 um stands without a taller strip.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 88e87f7 on an outline of 675.648 x 136.080 um
(4.965:1) with partitions of 105.408 x 114.480 um. It was reopened for three
changes that the first full sign-off asked for: the registered training loop
with its pattern queue and the engine's advance register (the top's setup miss
of 150.7 ps on ``trn_advance``), ``mc_trn_ack`` registered at the partition pin
(the top's miss of 24 to 54 ps on ``ch2_mc_trn_ack``), and the outline derived
above. A check of the interface specification against the RTL also found that
a realignment in the read phase did not end the sweep with an error, as the
specification said, and that was mended in the same reopening. ``DEPTH`` stays
6 (Wander tolerance and ``DEPTH``).

The RTL is frozen again at commit f456189, on the outline of
704.700 x 140.940 um (exactly 5:1) with partitions of 114.048 x 129.600 um and
channels of 10.368 um. A later change to the RTL needs a reason from a report,
a review or a failing test, and the run record that follows it names that
reason.

Sizing
~~~~~~

The partition is sized from its flops. At ``DEPTH`` 6 they are:

.. list-table::
   :header-rows: 1

   * - Group of flops
     - Count
   * - capture (2 x 305)
     - 610
   * - buffers (2 x 6 x 305)
     - 3,660
   * - read registers (2 x 305)
     - 610
   * - deskew queues (2 x 2 x 304)
     - 1,216
   * - north output and compare (576 + 2 x 16)
     - 608
   * - pattern register
     - 304
   * - counters (2 x 38 x 8)
     - 608
   * - write path (576 in, 2 x 304 out)
     - 1,184
   * - pointers, synchronizers, control and registers
     - about 200
   * - total
     - about 9,000

As SDFHx1 scan flops (0.3645 um2) they take about 3,300 um2. About 14,000
other cells at an average of 0.08 um2 add 1,100 um2, which gives about
4,400 um2 of cells per partition. At 58% that is 7,590 um2, or 80.7 x 94 um.

The top has about 4,100 flops (two engines of about 1,400 each with PRBS state,
output register and prefetched words, write-back about 600, ring node and
registers about 500, sequencer about 200) and about 9,000 other cells, about
2,200 um2 in all. The macros take 8 x 1,404 + 2 x 1,556 = 14,348 um2. The block
area is the partitions plus the top cells and macros at 52%:

    4 x 7,590 + (2,200 + 14,348) / 0.52 = 62,183 um2

At 5:1 that is 557.6 x 111.5 um, rounded to 560 x 112 um. The top then runs at
16,548 / (62,720 - 30,360) = 51% against its 52% target.

First synthesis
~~~~~~~~~~~~~~~

The planned column follows from the counts above. The first synthesis of each
level fills the right-hand column, and the real outline is set from it with
partition area = cell area / 0.58, partition height = block height less strip
and band, and block area = partitions + (top cells + macros) / 0.52 at 5:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - First synthesis
   * - partition flops
     - 9,000
     - 10,053
   * - partition cells
     - 23,000
     - 41,140
   * - partition cell area (um2)
     - 4,400
     - 5,875
   * - partition area at 58% (um2)
     - 7,590
     - 11,892 (scan-sized cells)
   * - partition outline (um)
     - 80.7 x 94
     - 101.95 x 116.64
   * - top flops
     - 4,100
     - 4,327
   * - top cells
     - 13,000
     - 28,942
   * - top cell area (um2)
     - 2,200
     - 3,111
   * - macro area (um2)
     - 14,348
     - 14,348
   * - block area (um2)
     - 62,183
     - 95,290
   * - block outline at 5:1 (um)
     - 560 x 112
     - 689.5 x 138.2
   * - top utilization
     - 51%
     -

Both levels came out well above the estimate, and the planned sizes are
corrected to the measured ones. Nothing was padded or cut to get there. A
generic Yosys synthesis of the partition's units alone, without cell mapping,
shows where the gates go: 29,100 for the partition, of which the two elastic
buffers take 11,300, deskew 3,100, the two compare units 5,000 and the four
repair units 4,100. Each of the 2 x 6 buffer entries holds a 304-bit word
behind a load enable, and the enable muxes are a large part of the buffers.
The cell mapping for 1.2 GHz then adds the buffers and inverters of the ABC
speed script.

Clock gating of each buffer entry in place of the load enables would remove
most of the entry muxes. It is left as an option, because the entry clocks
would then need their own balancing against the capture flops.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Fed from
     - Static drop
   * - ``hte_channel``
     - M1 and M2 rails along the rows, M5 and M6 straps
     - supply pins on M6
     - 1% (7 mV at 0.7 V)
   * - ``hte_top``
     - M1 and M2 rails and M5 straps outside the partitions, M6 straps over
       the whole block (between the partition's own), M7 pairs every 5.4 um
       over the partitions and every 10.8 um elsewhere, M8 pairs of 1.7 um
       over each partition pin pair, four 2 um M9 straps under each bump
     - bump array on M9
     - 2% (14 mV at 0.7 V)

The drops of the two levels add, and the 3% limit per rail is split as 1%
inside a partition, measured from its M6 pins, and 2% at the top, from the
bumps to the partition pins and the top-level cells. Over the macros the M5
straps land on the macros' M4 supply stripes. The macros are given to
sign-off at 2.0 mW per ``fakeram_256x128`` and 1.5 mW per ``fakeram7_64x256``,
19 mW in all, and the cells at the activity of the workload run.

Most of the block's current is drawn by the partitions, about 55 mA a rail
each, through their M6 supply pins, and sign-off ties each pin to the
partition's terminal at its middle. The top's grid is therefore sized for that
path: an M7 pair of each rail every 5.4 um over each partition, one pair on
its centre line, with M6-M7 via arrays on every pin, and M8 pairs centred on
the partitions' pin pairs, so that a pin's current reaches M8 through about
1 um of M7. With M7 straps only every 10.8 um the current first ran several um
along 0.288 um M6, and the top dropped 2.34% (VDD) and 2.43% (VSS). With the
new grid on the same routed top it dropped 0.68% and 0.87%
(``runs/top_power_grid.rst``).

The package bumps are modelled as sign-off power sources on the M9 straps.
Columns of VDD and VSS bumps alternate every 25 um across the die, centred on
it, so each rail's bumps stand 50 um apart, in rows 50 um apart. Each 16 um
pad lands on four 2 um M9 straps of its rail, 2.4 and 7.0 um either side of
its centre, and sign-off feeds each strap at nine points under the pad.
``scripts/power_sources.py`` writes the sources into ``signoff/hte_top.toml``
from the die outline by the same rule that ``flow/hte_top/pdn.tcl`` uses.

Test
----

The design has full scan in ``shift`` mode. A chain stays in one clock domain
and does not end on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Flops per chain (planned)
   * - ``hte_channel``
     - 0, 1
     - ``rclk_a``
     - about 1,080
   * - ``hte_channel``
     - 2, 3
     - ``rclk_b``
     - about 1,080
   * - ``hte_channel``
     - 4 to 7
     - ``core_clk``
     - about 1,180
   * - ``hte_top``
     - 32 to 34
     - ``core_clk``
     - about 1,300
   * - ``hte_top``
     - 35
     - ``ring_clk``
     - about 200

At 200 MHz the longest chain shifts in about 6.5 us. The clock gates open
during shift through their test enable on ``scan_en``, and ``test_mode``
selects ``scan_clk`` at the root muxes and bypasses the reset synchronizers.

The testbench applies each reset alone, in mid-traffic, and makes an access in
the first cycle after it ends.

Synchronizers
-------------

All crossings go through ``hte_sync`` or ``hte_reset_sync``. The elastic
buffer data is not synchronized. It is read only inside its residency window,
and its path into ``core_clk`` is held to 0.7 ns. A Gray pointer changes one
bit per step. A sample taken during a change gives the old or the new
pointer, and the pointer bits are held to 120 ps of bit-to-bit spread, well
inside the 833 ps between steps.

Failure rate
~~~~~~~~~~~~

A synchronizer fails when its first stage goes metastable and has not settled
by the time the next stage samples it. This is the synchronization failure
described in Analysis and Design of Networks-on-Chip Under High Process
Variation (Chapter 2, Network on Chip Aspects, Section 2.2.1.3, Synchronization
Failure and Metastability). We estimate the mean time between failures with
the usual formula

.. math::

   \mathrm{MTBF} = \frac{e^{t_r / \tau}}{T_w \, f_{clk} \, f_{data}}

where t_r is the settling time, tau the resolution time constant, T_w the
aperture, f_clk the sampling clock and f_data the rate of changes at the
input. Each stage after the first adds one period less the clock-to-output
and setup time to t_r.

The kit has no metastability data, so tau and T_w are estimates and not
characterized values. We derive them from the SS Liberty (0.63 V, 100 C,
20 ps slews, 1.44 fF load).

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock to output
     - Setup
     - Window in the Liberty
     - tau (estimate)
     - T_w (estimate)
   * - SDFHx1 (``hte_sync``)
     - 85 ps
     - 36 ps
     - 39 ps (setup 36, hold 3)
     - 21 ps
     - 40 ps
   * - DFFASRHQNx1 (``hte_reset_sync``)
     - 95 ps
     - 25 ps
     - 22 ps (recovery -15, removal 37)
     - 24 ps
     - 40 ps

The clock-to-output path crosses about four gate stages, and we take tau as
one of them, a quarter of the clock-to-output delay. At 0.63 V the
cross-coupled pair is biased near threshold at its balance point, which makes
tau close to a full stage delay rather than a fraction of it. T_w is the
flop's timing window (setup and hold, or recovery and removal for a reset
release), rounded up to 40 ps for both flops. Both choices are on the
pessimistic side.

Stages
~~~~~~

We aim for at least 1,000 years for the 64 blocks of an accelerator. With two
stages into a 1.2 GHz clock, t_r = 833 - 85 - 36 = 712 ps. A Gray pointer bus
changes every cycle, so f_data = 1.2 GHz, and the estimate gives one failure in
about 0.3 years per bus. An accelerator has 64 blocks of 8 such buses, 512 in
all, and would see a failure every few hours. Because the figure depends
exponentially on tau, two stages would reach 1,000 years for those 512 buses
only if tau were below about 14.7 ps. We therefore give ``hte_sync`` three
stages when its destination is ``core_clk``, which doubles t_r to
1,424 ps and stays above 1,000 years for any tau below about 29 ps. Into
``ring_clk`` two stages are enough. The third stage adds one cycle of lag, and
the start rule already counts it.

Reset releases are rare events. We count one release per second, which we take
to be well above the rate of resets and strobe-divider relocks, and keep two
stages.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Per block
     - Into
     - Stages
     - t_r (ps)
     - f_data
     - MTBF each
   * - write pointer, Gray, per group
     - 8
     - ``core_clk``
     - 3
     - 1,424
     - 1.2 GHz
     - 1.5 x 10^14 years
   * - ring request
     - 1
     - ``core_clk``
     - 3
     - 1,424
     - 83 MHz (one request per three beats at most)
     - 2 x 10^15 years
   * - ring acknowledge
     - 1
     - ``ring_clk``
     - 2
     - 3,879
     - 83 MHz
     - above 10^60 years
   * - core ready (core side out of reset)
     - 1
     - ``ring_clk``
     - 2
     - 3,879
     - 1 Hz
     - above 10^60 years
   * - group reset release, in its rclk
     - 8
     - ``rclk_g``
     - 2
     - 713
     - 1 Hz
     - 5 x 10^6 years
   * - group reset release, core copy
     - 8
     - ``core_clk``
     - 2
     - 713
     - 1 Hz
     - 5 x 10^6 years
   * - ``core_rst_n`` release
     - 5
     - ``core_clk``
     - 2
     - 713
     - 1 Hz
     - 5 x 10^6 years
   * - ``ring_rst_n`` release
     - 1
     - ``ring_clk``
     - 2
     - 3,880
     - 1 Hz
     - above 10^60 years

The reset synchronizers dominate. The 21 of them in 1.2 GHz clocks give
about 250,000 years per block and about 3,900 years for the 64 blocks of an
accelerator. A reset release fails with a
probability of about 6 x 10^-15 each time, and the figure scales directly
with the release rate.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - PHY read inputs
     - valid 60 to 380 ps after the rclk edge, met in the mean-clock view and
       from the ``rclk_g`` port with the propagated tree at SS and FF
   * - PHY outputs
     - 330 ps output delay to ``core_clk``
   * - controller side
     - 330 ps input delay, 375 ps output delay
   * - ring
     - 2.0 ns input and output delay on ``ring_clk``
   * - uncertainty
     - 25 ps setup, 8 ps hold, 5% OCV
   * - buffer data into ``core_clk``
     - 0.7 ns maximum delay
   * - Gray pointers
     - 0.7 ns maximum delay, 120 ps bit-to-bit spread
   * - ``core_clk``
     - 100 ps skew across both levels, 600 ps insertion
   * - each rclk
     - 80 ps skew, at most 350 ps insertion from the partition pin
   * - port registers (capture, PHY write, north output)
     - within 30 ps of the mean arrival of their clock at all corners
   * - training loop
     - ``trn_advance`` and the pattern bus, one cycle each across up to about
       350 um
   * - read latency
     - 9 cycles (8.15 planned)
   * - cells
     - partition about 41,000, top about 29,000, about 193,000 in all (the
       estimate of 23,000, 13,000 and 105,000 corrected at the first synthesis)
   * - SLVT
     - at most 32% of cells
   * - utilization
     - partitions 58%, top 52%
   * - routing layers
     - partitions M1 to M6 (signals on M2 to M5, M6 for the supply straps and
       the top's wires over the partition), top M1 to M7, M8 and M9 for power
   * - static IR drop
     - 1% in a partition, 2% at the top
   * - sweep time
     - under 18,000 cycles for one channel, under 36,000 for four

References
----------

- Analysis and Design of Networks-on-Chip Under High Process Variation,
  Chapter 2, Network on Chip Aspects. Section 2.2.1.1 B (Mesochronous Clocking
  Scheme) and Section 2.2.1.3 (Synchronization Failure and Metastability).
- VLSI Based Multiprocessor Communications Networks, annual progress report,
  Appendix I (Asynchronous and Clocked Control Structures for VLSI Based
  Interconnection Networks), Section 6.0 (Clock Distribution).
