Darningneedle-HTE interface specification
=========================================

Darningneedle-HTE sits between the HBM4 PHY and the memory controller and
serves four channels. Each channel has a partition (``hte_channel``) that
takes the read data of its two strobe groups from the PHY and hands deskewed
words to the controller, and the top (``hte_top``) adds the training
sequencer, the pattern engines, the eye maps and the register ring node. The
rules given here are complete enough to build a testbench from. The sizes and
margins behind them are derived in the design plan.

Conventions
-----------

All times are in core clock cycles (``core_clk``, 1.2 GHz, 0.833 ns) unless
stated otherwise. A *transfer* on a valid/ready pair happens at a rising edge
of the port's clock at which both signals are high. "Cycle *c*" means the
clock period that ends with rising edge *c*. Resets are active low. A lane is
8 bits wide, and lane *l* of a 304-bit or 288-bit word occupies bits
``[8l+7:8l]``. Bit 0 of a lane byte is the first bit in time.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used for
   * - ``core_clk``
     - 0.833 ns
     - memory PLL
     - everything on the controller side, training, registers
   * - ``rclk_a``, ``rclk_b`` (``chC_rclk_a``, ``chC_rclk_b`` at the top)
     - 0.833 ns
     - PHY, divided from the read strobe
     - capture and elastic buffer write side of one strobe group
   * - ``ring_clk``
     - 4.0 ns
     - ring
     - the ring side of the ring node
   * - ``scan_clk``
     - 5.0 ns
     - tester
     - all registers while ``test_mode`` is high

``rclk_a`` and ``rclk_b`` have the frequency of ``core_clk`` and a phase that
drifts slowly against it and against each other, within the limits given in
Read path. ``ring_clk`` is asynchronous to all other clocks.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each clock domain that uses it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Effect while asserted
   * - ``core_rst_n``
     - all ``core_clk`` logic at both levels
     - ``mc_wr_ready``, ``mc_rd_valid`` and ``phy_wr_valid_g`` are low from
       the moment it falls. Registers return to their reset values, the
       readers stop, and sweeps and write leveling are abandoned. Ring
       requests to any address are answered with status ERROR (Ring). Words
       of reads outstanding when it falls may be lost or may still be offered
       after release.
   * - ``ring_rst_n``
     - ring side of the ring node
     - ``ring_out_valid`` is low from the moment it falls, and packets in
       the node are lost. An access whose request has already reached the
       core side may still be carried out there, but its response is lost.
   * - ``rclk_a_rst_n``, ``rclk_b_rst_n`` (per partition)
     - write side of one strobe group
     - The capture register and write pointer are cleared. On the core side
       the readers of both groups stop, words of both groups are dropped,
       ``mc_rd_valid`` is low after the word already in the north output
       register, ``STATUS.GRP_RESET_g`` is set, and a sweep or write leveling
       on the channel ends with an error (Requests that meet). The write path
       is not affected.

``core_rst_n`` and the ``rclk_g_rst_n`` of a channel are independent. While a
group's write side is in reset its ``rclk`` may stop or glitch. After release,
both readers restart by the start rule of the elastic buffer and deskew
realigns, and the first words after release can therefore be lost. The ring
side of the ring node sees a core reset that lasts at least two ``ring_clk``
cycles. A shorter one can pass unseen (Requests that meet).

No port accepts or offers a transfer while the logic behind it is in reset.
``mc_rd_valid`` rises no earlier than the third ``core_clk`` edge after
``core_rst_n`` rises. ``mc_wr_ready`` rises at the third or fourth
``core_clk`` edge after ``core_rst_n`` rises, unless training owns the write
path. A write offered in the first cycle after release is therefore not
accepted.

Partition ports
---------------

Each partition handles two strobe groups, ``a`` and ``b``. In the tables, *g*
stands for ``a`` or ``b``.

South edge (PHY)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rclk_g``
     - in
     - 1
     - --
     - recovered clock of group *g*
   * - ``rclk_g_rst_n``
     - in
     - 1
     - async
     - write-side reset of group *g*, from the PHY
   * - ``phy_rd_data_g``
     - in
     - 304
     - ``rclk_g``
     - read data, 38 physical lanes (0 to 31 DQ, 32 to 35 ECC, 36 and 37
       spare)
   * - ``phy_rd_valid_g``
     - in
     - 1
     - ``rclk_g``
     - read data valid
   * - ``phy_wr_data_g``
     - out
     - 304
     - ``core_clk``
     - write data, 38 physical lanes
   * - ``phy_wr_valid_g``
     - out
     - 1
     - ``core_clk``
     - write data valid
   * - ``phy_dly_tap_g``
     - out
     - 6
     - ``core_clk``
     - read delay tap code for the group
   * - ``phy_wl_step_g``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse that moves the write strobe phase one step
   * - ``phy_wl_up_g``
     - out
     - 1
     - ``core_clk``
     - direction of the step, valid with ``phy_wl_step_g`` (1 = later)

Read data is valid 60 to 380 ps after the ``rclk_g`` edge that launches it,
and is captured on the next rising edge of ``rclk_g``. The PHY presents one
word per ``rclk_g`` cycle at most.

The PHY applies a new ``phy_dly_tap_g`` within 8 core cycles of the change.
Read data in that interval may be wrong. The sweep's settle time (16 cycles by
default) covers this bound plus the pipeline from the pins to the compare.

North edge (memory controller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mc_rd_data``
     - out
     - 576
     - {group b logical lanes 35..0, group a logical lanes 35..0}
   * - ``mc_rd_valid``
     - out
     - 1
     - read word valid
   * - ``mc_rd_ready``
     - in
     - 1
     - must be held high by the controller (see below)
   * - ``mc_wr_data``
     - in
     - 576
     - {group b logical lanes 35..0, group a logical lanes 35..0}
   * - ``mc_wr_valid``
     - in
     - 1
     - write word valid
   * - ``mc_wr_ready``
     - out
     - 1
     - write word accepted when high together with ``mc_wr_valid``
   * - ``mc_trn_busy``
     - out
     - 1
     - training asks for the channel
   * - ``mc_trn_write``
     - out
     - 1
     - with ``mc_trn_busy``: 1 for the write phase, 0 for the read phase and
       for write leveling
   * - ``mc_trn_ack``
     - in
     - 1
     - the controller has handed the channel to training (registered at the
       pin)

All north ports are on ``core_clk``. Logical lanes 0 to 31 are DQ and 32 to
35 are ECC. The spare lanes do not appear on this edge.

Inner short edge
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - scan clock, shift enable, static test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chains 0 and 1 on ``rclk_a``, 2 and 3 on ``rclk_b``, 4 to 7 on
       ``core_clk``
   * - ``trn_phase``
     - in
     - 2
     - training request (0 none, 1 write phase, 2 read phase, 3 write
       leveling)
   * - ``trn_words``
     - in
     - 7
     - pattern length *N*, 1 to 64, held while ``trn_phase`` is not 0
   * - ``trn_granted``
     - out
     - 1
     - high while the channel is handed to training, which is
       ``mc_trn_ack`` as seen (Training) from the rise of ``mc_trn_busy``
       until the hand-off ends
   * - ``trn_done``
     - out
     - 1
     - the requested phase has finished its work, which is *N* words
       accepted in the write phase and both groups finished in write
       leveling. Not used in the read phase. Held until ``trn_phase``
       returns to 0.
   * - ``trn_error``
     - out
     - 1
     - a group reset, or a realignment in the read phase, ended the phase.
       Held until ``trn_phase`` returns to 0.
   * - ``trn_pattern``
     - in
     - 304
     - word of the pattern engine that serves the channel, loaded into the
       partition's pattern queue at the second edge after each edge that
       sets ``trn_advance``
   * - ``trn_advance``
     - out
     - 1
     - one pulse from a flop for each pattern word the partition asks for.
       The engine registers it and steps at the edge after, and the word that
       the engine holds while its advance register is high is therefore the
       one loaded.
   * - ``trn_tap``, ``trn_tap_load``
     - in
     - 6, 1
     - sweep tap code for both groups, taken when ``trn_tap_load`` is high
   * - ``trn_cmp_pairs``
     - in
     - 9
     - pairs to compare per tap, 1 to 256
   * - ``trn_cmp_start``
     - in
     - 1
     - one-cycle pulse that clears the counters and starts a compare of the
       next ``trn_cmp_pairs`` valid pairs, counted from the second edge after
       the pulse (the partition registers it at the pin). A pulse during the
       count beats takes effect after the last beat.
   * - ``trn_cnt_valid``
     - out
     - 1
     - count beat valid. Each compare window is followed by 10 consecutive
       beats.
   * - ``trn_cnt_a``, ``trn_cnt_b``
     - out
     - 32, 32
     - count beat *k* holds the counts of lanes 4k to 4k+3, lane 4k+j in
       bits ``[8j+7:8j]``. Lanes above 37 read 0.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - register bus request, with ``reg_req`` a one-cycle pulse
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - one-cycle pulse with the read data, 1 to 4 cycles after ``reg_req``

Top ports
---------

Each south and north port of a partition appears at the top as ``chC_`` plus
its name, for C = 0 to 3 (for example ``ch2_phy_rd_data_a``,
``ch0_mc_wr_valid``, ``ch3_rclk_b``, ``ch1_rclk_a_rst_n``). The inner short
edge ports of the partitions are internal. The shared ports are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset for the whole block
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - scan clock, shift enable, static test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - bits 8C to 8C+7 carry the chains of channel C, bits 32 to 34 the
       top's ``core_clk`` chains and bit 35 its ``ring_clk`` chain
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring input, west edge, ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring output, east edge, ``ring_clk``

Read path
---------

Each group writes one entry of 304 data bits and the valid bit into its elastic
buffer in each ``rclk_g`` cycle. The buffer holds ``DEPTH`` entries, a
partition parameter of 4 or 6 that is 6 in the block. The read side runs in
``core_clk``. Once both groups' write pointers have been seen, both readers
start in the same core cycle at a distance that puts the true residency of an
entry at two to three cycles. Each reader then reads one entry per cycle. When
phase wander moves the residency out of that band, the reader slips one entry
(skips or repeats) at the next entry whose valid bit is 0, to avoid cutting a
burst. Wander of up to one core cycle either way (half a cycle at ``DEPTH`` 4,
where wander past it can return a wrong word before the overrun is seen)
between idle entries is absorbed without loss. Once the residency leaves about
1.15 to 4.15 cycles, which takes between one and two cycles of wander, the
reader sets ``STATUS.OVERRUN_g`` (the writer has come too close from behind) or
``STATUS.UNDERRUN_g`` (the reader has caught up with the writer), and recentres
at the next invalid entry. Words in between can be lost or repeated.

Deskew pairs the *n*-th valid word of group a with the *n*-th valid word of
group b. The group that arrives first waits in a queue of two words. A pair
leaves when both halves are present. The PHY captures the two halves of a beat
less than two core cycles apart. A larger skew overflows the deskew queue, and
words are lost. After a restart of the readers, an overrun or underrun, or a
queue overflow, deskew drops all words and clears both queues until both groups
have shown an invalid entry in the same cycle for four consecutive cycles, and
then resumes pairing. The count starts in the cycle after the event and starts
again at any valid entry. A queue overflows when a word of one group arrives
while two words of that group already wait and the other group offers none in
that cycle. ``STATUS.REALIGN`` is set when deskew enters realignment for any
reason but the first start of the readers after ``core_rst_n``. Both halves of
each pair therefore come from the same beat once a realignment has completed. A
realignment during the read phase of a sweep ends the sweep with an error,
because the engine steps only on pairs. Note that a single word lost without
any buffer event keeps the pairs one beat apart until a queue overflows or an
overrun or underrun is seen.

Read lane repair maps the 38 physical lanes of each group onto its 36 logical
lanes. Logical lane *i* is the *i*-th physical lane, counting from 0, that is
not marked failed in ``REPAIR_g``. With no lane marked, logical lane *i* is
physical lane *i*. The pair then goes to ``mc_rd_data`` through the north
output register.

Latency. The read latency of a word is the time from the ``rclk_g`` edge that
loads it into the capture register to the ``core_clk`` edge that loads it
into the north output register (after which it is on ``mc_rd_data``),
counted in core periods from the earlier of the two halves' capture edges. It
is at most 9 cycles at any phase within the wander tolerance. The controller
samples ``mc_rd_data`` at the next edge.

Backpressure. The read port cannot stall. The controller must hold
``mc_rd_ready`` high. A word offered while ``mc_rd_ready`` is low is dropped
at that edge, ``DROP_COUNT`` counts it (saturating at 65535) and
``STATUS.RD_DROP`` is set. The next word follows normally.

While ``mc_trn_ack`` is seen high (Training) ``mc_rd_valid`` stays low, and
the words go only to training or are discarded.

Write path
----------

``mc_wr_ready`` is high when the partition is out of reset and training does
not own the write path (Training). A word accepted at edge *k* is steered onto
the physical lanes and appears on ``phy_wr_data_g``, with ``phy_wr_valid_g``
high, for the one cycle after edge *k*\ +1. Write lane repair is the inverse
of read repair. The *i*-th physical lane not marked failed carries logical
lane *i*, and the other physical lanes carry 0. Each group uses its
``REPAIR_g``. ``phy_wr_valid_g`` is low in each cycle that carries no
accepted word.

Training
--------

Training owns a channel for a read-eye sweep or for write leveling. The
sequencer at the top runs both, one phase after another, and asks the
partition for each phase by ``trn_phase``.

Handshake with the controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition registers ``mc_trn_ack`` at its pin and acts on the value
sampled at edge *k* from edge *k* + 1 on. We say that an acknowledge first
sampled high at edge *k* is seen at edge *k* + 1, and one first sampled low at
edge *j* is seen low at edge *j* + 1.

#. The partition raises ``mc_trn_busy`` (with ``mc_trn_write`` for the write
   phase) two cycles after ``trn_phase`` leaves 0 at its pin, because the
   request is registered at the pin. Ordinary reads and writes continue until
   the acknowledge is seen.
#. The controller stops issuing ordinary commands, waits until no read is
   outstanding and no write is on offer, and raises ``mc_trn_ack``. It raises
   ``mc_trn_ack`` only while ``mc_trn_busy`` is high. With the acknowledge
   seen at edge *k* + 1, a read can still transfer at edge *k* + 1 and none
   after it. In the write phase the writes accepted from edge *k* + 1 on
   carry pattern words (Write phase). In the read phase and in write leveling
   a write can still be accepted at edge *k* + 1, and after it
   ``mc_wr_ready`` is low. Training owns the write path in this way until
   the acknowledge is seen low.
#. When the phase's work is finished the partition drops ``mc_trn_busy``, and
   ``mc_trn_ack`` stays high until then. The controller stops issuing training
   commands and drops ``mc_trn_ack`` no earlier than its read latency plus 9
   cycles after its last training read command, its read latency being the
   time from a read command to the ``rclk_g`` edge that loads the word into
   the capture register. All training words have then reached the north
   output register before the acknowledge is seen low. The controller does not
   count training returns, because they are not offered on ``mc_rd_valid``.
   A write phase has no training reads, and its acknowledge may fall as soon
   as ``mc_trn_busy`` has fallen.
#. From the fall of ``mc_trn_busy`` until ``mc_trn_ack`` is seen low, read
   words are discarded and ``mc_wr_ready`` is low. Both ports carry ordinary
   traffic again from the edge after the one at which ``mc_trn_ack`` is seen
   low.

``mc_trn_busy`` does not rise again until ``mc_trn_ack`` has been seen low.
An acknowledge that is high outside a hand-off, such as one kept high across
a core reset, likewise keeps ``mc_rd_valid`` low and holds off the next
phase.

Write phase
~~~~~~~~~~~

A write accepted at edge *k*, the first edge that samples the acknowledge high,
is still an ordinary write, because the acknowledge is not seen until edge
*k* + 1. The controller therefore offers its first pattern write no earlier
than the cycle after edge *k*. After edge *k*, ``mc_wr_ready`` is low until the
partition holds the first three pattern words (design plan, Advance loop). The
partition asks for them as soon as ``mc_trn_busy`` rises. With *s* the first
edge that samples ``mc_trn_busy`` high, the first pattern write can be accepted
at edge *s* + 5 or at edge *k* + 1, whichever is later. From then on
``mc_wr_ready`` stays high, and the controller writes the *N*-word pattern
region, in order from word 0. The data of each accepted write is replaced by
the next pattern word. The ``phy_wr_data_g`` of both groups carry the same
304-bit word on all 38 physical lanes with the normal write latency, bypassing
write repair. Writes may be accepted back to back or with gaps of any length.
The controller's ``mc_wr_data`` is ignored. After *N* accepted writes
``mc_wr_ready`` falls and stays low until ``mc_trn_ack`` is seen low, and
``trn_done`` rises so that the sequencer ends the phase.

Read phase
~~~~~~~~~~

The engine restarts at word 0 before the phase begins. While ``mc_trn_ack``
is high the controller streams reads of the region in order from word 0,
wrapping after word *N*-1, back to back or with gaps of any length, until
``mc_trn_busy`` falls. Each valid deskewed pair that enters the north
output register from the edge at which the acknowledge is seen consumes the
next pattern word. The expected word thus follows the data through all taps
and through the settle time. Gaps only lengthen the sweep. Read repair is set
to identity during the read phase, and the two spare lanes of each group are
compared too.

For each tap the sequencer loads the tap on both groups, waits the settle time
counted in core cycles, and pulses ``trn_cmp_start``. The partition clears its
38 counters per group and compares the next ``trn_cmp_pairs`` valid pairs.
Each lane's counter adds one for each pair in which the lane's byte differs
from the expected byte, and saturates at 255. For errors that depend on the
data, the counts repeat from tap to tap only when the pairs per tap are a
multiple of *N*. When the window closes, the partition sends the 10 count
beats of both groups and the sequencer loads the next tap. The next settle
time therefore overlaps the read-out.

Write leveling
~~~~~~~~~~~~~~

Write leveling uses the same handshake with ``mc_trn_write`` low. The
controller places the DRAM in write-leveling mode before raising
``mc_trn_ack``, and the PHY then returns the DRAM's strobe samples as read
data. The samples come back for reads that the controller keeps issuing while
``mc_trn_ack`` is high, as in the read phase, and the controller drops
``mc_trn_ack`` by the same rule. Each group runs separately:

#. Take 16 valid words from the group's elastic buffer read side. A word
   votes 1 when at least 17 of its 32 DQ lanes (physical lanes 0 to 31, before
   repair) have bit 0 set. The sample is 1 when at least 9 of the 16 votes
   are 1.
#. If the first sample is 1, step down (``phy_wl_up_g`` low) until a sample
   is 0. Then step up until a sample is 1. The edge is the first step position
   at which the sample is 1 after a 0.
#. After each ``phy_wl_step_g`` pulse, wait 16 cycles and drop the words that
   arrived in that time before sampling again.
#. Give up with ``WL_STATUS_g.ERROR`` when the sample after the 64th step
   still has not found the edge.

``WL_STATUS_g.OFFSET`` gives the position as the signed number of steps from
the position at the start. ``WL_STATUS_g.DONE`` is set when the group finds
its edge or gives up, and ``WL_STATUS_g.ERROR`` with it when it gave up, or
when a group reset ended the phase before it found its edge. A group that had
found its edge keeps its result. ``trn_done`` rises when both groups have
finished or failed. A group that gives up does not set
``SWEEP_STATUS.ERROR_C``, which is set only when a group reset, or a
realignment in the read phase, ended the phase.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sweep or write leveling requested for a channel whose ``BUSY_C`` is
       set (a sweep or write leveling waiting, running or being released)
     - Ignored for that channel, whichever kind either request is. The other
       channels named in the same write start normally.
   * - write leveling requested for one channel while others sweep
     - It starts at once, because it needs no engine.
   * - two or more channels waiting for an engine, whether they started in the
       same cycle or not
     - A free engine goes to the lowest-numbered waiting channel, engine 0
       first when both are free. One engine is granted per cycle, and the
       next waiting channel takes the other free engine one cycle later. A
       freed engine goes to the next waiting channel one cycle after it is
       freed.
   * - ``SWEEP_CFG`` or ``SWEEP_TAPS`` written while sweeps wait or run
     - Only sweeps whose start is accepted after the write use the new
       values.
   * - a group in reset while the partition takes a phase request or while
       ``mc_trn_busy`` is high (a sweep or write leveling asked for during a
       group reset, or a group reset during a phase)
     - The phase ends at once with an error. ``STATUS.TRN_ERROR`` and
       ``SWEEP_STATUS.ERROR_C`` are set and the engine is freed. The eye map
       keeps the taps already written, and a tap whose counts were already
       being sent is completed. A sweep still waiting for an engine is
       requested from the partition only once it has one. A group reset that
       falls entirely in a time when ``mc_trn_busy`` is low and no request is
       taken (while a sweep waits for an engine, between its two phases, or
       in its final hand-off) does not end the sweep, and only
       ``STATUS.GRP_RESET_g`` records it.
   * - ``core_rst_n`` during training
     - Everything stops, and no ``DONE_C`` is set for the abandoned work. The
       controller sees ``mc_trn_busy`` low. After a write phase it may drop
       ``mc_trn_ack`` at once. After a read phase or write leveling it drops
       it by the rule of the hand-off (Handshake with the controller, step 3),
       because the words of training reads still in flight are discarded only
       while the acknowledge is seen high. The reset also ends the hand-off
       of the channel to training. ``trn_granted`` stays low, and
       ``mc_wr_ready`` rises as after any core reset, even while that
       ``mc_trn_ack`` is still high.
   * - ring write of pattern slice 7 while a user-pattern sweep holds an
       engine, from its grant until the engine is freed (when its ``BUSY_C``
       clears, or earlier after an error)
     - Refused at once with status BUSY, and neither store changes. A PRBS
       sweep, or a user-pattern sweep still waiting for an engine, does not
       refuse the write, and a user-pattern sweep uses what the stores hold
       when it is granted its engine.
   * - ring read of a pattern store against the engines' reads
     - The engines do not wait. The read is served from a store that no
       user-pattern sweep is reading (store 0 when both are free). If both
       are in use, it waits until one of them frees its engine and answers
       with status WAITED.
   * - ring read of an eye map against the sweep's write-back to it
     - The write-back goes first. A ring read that meets it waits for the
       next cycle without a write-back and answers with status WAITED. A
       ring read sees the addressed word as it stood before or after its
       write-back, and which one is free. A tap that the sweep has not
       reached yet reads its old counts.
   * - ``TAP_g`` written during a sweep
     - ``TAP_g`` takes the value at once and reads it back, but
       ``phy_dly_tap_g`` carries the sweep's tap from the first tap load of
       the read phase until ``mc_trn_ack`` is seen low at its end, and
       ``TAP_g`` after that.
   * - ``REPAIR_g`` written during a sweep
     - ``REPAIR_g`` takes the value at once. The sweep does not use it,
       because the read phase compares with identity steering and pattern
       writes bypass write repair. The new value applies to the ordinary
       traffic around and after the sweep.
   * - ring read of a register while the hardware updates it
     - The read returns the register as it stood at one ``core_clk`` edge,
       before or after the update, and which one is free. A status bit that
       an event sets in the cycle in which a one is written to it stays set.
       ``GRP_RESET_g`` and ``TRN_ERROR`` are set again in each cycle while
       their cause lasts, and a clear takes effect only after the cause has
       ended. A ``DROP_COUNT`` write in the cycle of a drop leaves 1.
       Software waits for ``DONE_C`` rather than for ``BUSY_C`` to clear,
       because of the cycle between the two (Top registers).
   * - ``core_rst_n`` during a ring access
     - The response is ERROR, or the status of the access when the core
       side answered before the ring side saw the reset. In either case a
       write may have been carried out before the reset. The reset then
       returns the registers to their reset values, but the pattern stores
       and eye maps keep what was written. A reset shorter than two
       ``ring_clk`` cycles can pass unseen by the ring side, which then has
       the access carried out after the reset.
   * - ring request while the ring node's previous request is still in
       progress
     - This cannot happen while the ring master keeps one request
       outstanding. If it does happen, the new request changes nothing and
       is answered with status BUSY (ERROR while the core side is in reset)
       without waiting for the first. A third request that arrives while
       that answer waits gets no response.
   * - ``mc_rd_ready`` low with a word due
     - The word is dropped and counted (Read path).

Pattern sources
---------------

An engine gives one 304-bit word per step, for lanes 0 to 37, and wraps to
word 0 after word *N*-1.

PRBS. Each lane has a separate PRBS15 generator, polynomial x^15 + x^14 + 1,
with state ``s[14:0]``. One shift computes ``b = s[14] ^ s[13]`` and sets
``s = {s[13:0], b}``, and ``b`` is the output bit. A word takes eight shifts
per lane, and the first bit produced is bit 0 of the lane byte. Word 0 starts
from the seed of lane *l*, which is ``15'h7fff ^ (421 * l)``. Wrapping to word
0 reloads the seeds.

User pattern. Word *k* is entry *k* of the pattern store. An entry holds 32
DQ lanes, lane *l* in bits ``[8l+7:8l]`` of the 256-bit entry. Lanes 32 to 37
of the word repeat DQ lanes 0 to 5.

Eye maps
--------

There is one eye map per pseudo-channel. Map *m* = 2C + g belongs to group a of
channel C for g = 0 and to group b for g = 1. Address ``{tap[5:0], w[1:0]}``
holds, for w = 0, 1, 2, the counts of lanes 16w to 16w+15, lane 16w+j in bits
``[8j+7:8j]`` of the 128-bit word. Word 2 holds lanes 32 to 37 in its low 48
bits and 0 above. Word 3 of each tap is not written. A sweep writes the taps
from ``SWEEP_TAPS.FIRST`` up to ``SWEEP_TAPS.LAST`` and leaves the others as
they were. With FIRST above LAST the sweep wraps from tap 63 to tap 0. Ring
slice *s* of an eye-map word is its bits ``[32s+31:32s]``. Words not written
since power-up, including word 3 of each tap, are undefined.

Ring
----

The ring carries 32-bit beats on ``ring_clk`` with a valid bit and no
backpressure. A packet is three consecutive beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0 (header)
     - 31
     - 1 for a response, 0 for a request
   * -
     - 30
     - 1 for a write, 0 for a read
   * -
     - 29:28
     - response status (0 OK, 1 WAITED, 2 BUSY, 3 ERROR), 0 in a request
   * -
     - 27:24
     - tag, returned unchanged
   * -
     - 23:16
     - hop count
   * -
     - 15:0
     - 0
   * - 1
     - 31:0
     - register address (word address)
   * - 2
     - 31:0
     - write data, or in a response the read data (0 for a write or an
       error)

A node forwards a request with a hop count above 0 after decrementing it, and
takes a request with hop count 0 for itself. Responses pass through unchanged.
Forwarded beats leave ``ring_out`` three ``ring_clk`` cycles after they enter
``ring_in``. A node sends its response as a new packet in the first cycle in
which no forwarded beat is in flight through it, which is the third of three
``ring_clk`` cycles in a row in which no beat to forward enters it. The ring
master keeps one request outstanding at a time and sends nothing in the first
three cycles after ``ring_rst_n`` rises.

A response copies the request's write bit, tag and address, carries hop
count 0, and carries read data only for a read answered OK or WAITED (0
otherwise).

Status BUSY means that nothing was changed and the request may be sent again.
Status ERROR means an address outside the map, a write to a read-only
register or an eye map, or a request while the core side is in reset as the
ring side sees it, which lasts up to about three ``ring_clk`` cycles after
``core_rst_n`` rises, and up to about five when a request was up across the
release, since the core side then waits for the ring side to drop it. Any address that the register map does not name is
outside the map, among them top offsets ``0x07`` to ``0xff``, partition
offsets ``0x03`` and ``0x0a`` to ``0xff``, ``0x0100`` to ``0x0fff``,
``0x1400`` to ``0x1fff``, ``0x2200`` to ``0x3fff``, and ``0x6000`` and
above. Reads of a write-only register return 0 with status OK.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Space
   * - ``0x0000`` to ``0x00ff``
     - top registers
   * - ``0x1000 + 0x100 * C + r``, r = 0 to 63
     - partition registers of channel C
   * - ``0x2000 + 8 * e + s``, e = 0 to 63, s = 0 to 7
     - pattern store entry e, 32-bit slice s (bits ``[32s+31:32s]``)
   * - ``0x4000 + 0x400 * m + 4 * a + s``, m = 0 to 7, a = 0 to 255, s = 0 to 3
     - eye map m, address a, 32-bit slice s (read only)

Pattern store writes. Slices 0 to 6 of any entry are collected in one staging
register. It keeps its contents after use and is not reset, and a slice that
has not been written since power-up is therefore undefined. Writes to slices
0 to 6 are always accepted with status OK. A write to slice 7 writes the
staged slices and slice 7 to entry e of both stores, and only this write can
be refused with BUSY. Reads return the slice from the store.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x48544501``
   * - ``0x01``
     - ``SWEEP_START``
     - WO
     - [3:0] channels to sweep, [8] pattern source (0 PRBS, 1 user pattern)
   * - ``0x02``
     - ``SWEEP_CFG``
     - RW
     - [6:0] pattern length *N* (64), [15:8] settle cycles (16), [24:16]
       pairs per tap (256)
   * - ``0x03``
     - ``SWEEP_TAPS``
     - RW
     - [5:0] FIRST (0), [13:8] LAST (63)
   * - ``0x04``
     - ``SWEEP_STATUS``
     - RO, W1C
     - [3:0] BUSY_C (RO), [7:4] DONE_C (W1C), [11:8] ERROR_C (W1C), [13:12]
       engine busy (RO), all 0
   * - ``0x05``
     - ``WL_START``
     - WO
     - [3:0] channels to level
   * - ``0x06``
     - ``SCRATCH``
     - RW
     - [31:0] (0)

A sweep takes its settings from ``SWEEP_CFG`` and ``SWEEP_TAPS`` when its
``SWEEP_START`` write is accepted (Requests that meet). A length *N* of 0 or
above 64 runs as 64, and pairs per tap of 0 or above 256 run as 256. ``BUSY_C``
is set from the accepted start of a channel's sweep or write leveling until its
work has ended and the controller has let go of the channel, or until a group
reset, or a realignment in the read phase, has ended it with an error. The
channel then sets its ``DONE_C`` bit, one cycle after ``BUSY_C`` clears, and
after such an error also its ``ERROR_C`` bit.
Engine busy bit *e* is set while engine *e* serves a sweep. In all registers,
bits that the tables do not name read 0 and are ignored on write.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Fields (reset value)
   * - ``0x00``
     - ``STATUS``
     - W1C
     - [0] GRP_RESET_A, [1] GRP_RESET_B, [2] OVERRUN_A, [3] UNDERRUN_A, [4]
       OVERRUN_B, [5] UNDERRUN_B, [6] RD_DROP, [7] REALIGN, [8] TRN_ERROR,
       all 0
   * - ``0x01``
     - ``LIVE``
     - RO
     - [0] group a in reset, [1] group b in reset, [2] readers running, [3]
       ``mc_trn_busy``, [4] ``mc_trn_ack`` as seen
   * - ``0x02``
     - ``DROP_COUNT``
     - RO, any write clears
     - [15:0] (0)
   * - ``0x04``, ``0x05``
     - ``REPAIR_A``, ``REPAIR_B``
     - RW
     - [5:0] FAIL0 lane, [6] FAIL0 enable, [13:8] FAIL1 lane, [14] FAIL1
       enable (0). A lane number above 37 marks nothing, and equal numbers
       mark one lane (physical lane 37 then carries 0 on write).
   * - ``0x06``, ``0x07``
     - ``TAP_A``, ``TAP_B``
     - RW
     - [5:0] tap code (0), driven on ``phy_dly_tap_g`` outside sweeps
   * - ``0x08``, ``0x09``
     - ``WL_STATUS_A``, ``WL_STATUS_B``
     - RO
     - [0] DONE, [1] ERROR, [15:8] OFFSET (signed), all 0. Cleared when
       write leveling starts. OFFSET follows the position during the search.

Other addresses read 0, and writes to them are ignored inside the partition.
The top answers them with status ERROR. A ``REPAIR_g`` write applies to both
paths before its ring response is sent, and a word on its way through
meanwhile may be steered by either map. ``REPAIR_g`` is therefore changed only
while the channel carries no traffic.

Sweep time
----------

The sweep time of a channel is counted from the rise of its ``mc_trn_busy`` for
the write phase to the fall of its ``mc_trn_ack`` after the read phase. For
four channels it runs from the first such rise to the last such fall. With the
default settings, a controller that raises and drops ``mc_trn_ack`` within 8
cycles of the change of ``mc_trn_busy`` (at the end of the read phase, within 8
cycles of its drain time) and a DRAM read latency of 20 cycles, one channel
takes under 18,000 cycles and four channels under 36,000.
