Design review
=============

The design plan was reviewed before design work, with only the requirements
and the plan to hand. Concrete cases were worked through it step by step, and
the cases in which it failed are kept here with their fixes. A serious case
breaks function, timing or the floorplan, and a minor one is a gap or an
inconsistency. The design plan and the interface specification carry the
fixes. Tests are runs of the top-level testbench, named by their ``+test=``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The reader started at a synchronized distance of ``DEPTH``/2, but the
       synchronized pointer is 2 to 3 cycles stale. At ``DEPTH`` 4 the true
       distance was 4 or 5 and the first read returned the next lap's word,
       still marked valid. A one-cycle start spread plus ±1 cycle of wander
       does not fit in 4 entries.
     - serious
     - Start at a distance that gives a true residency of 2 to 3 cycles.
       ``DEPTH`` 6 is planned (±1 cycle), and ``DEPTH`` 4 holds ±0.5. The
       latency is recomputed.
     - ``start_phase`` (start phase stepped across a whole cycle, first word
       out is word 0 with nothing lost or repeated, wander of +1 and -1 cycle,
       and beyond it with overrun and underrun reported)
   * - DR-2
     - With one deskew register, group a at the low end of its residency and
       group b two cycles higher in a back-to-back stream, words n and n+1 of
       a both leave before word n of b, and one of them is lost.
     - serious
     - Both readers start in the same cycle, and each group has a two-word
       queue.
     - ``deskew`` (the two rclks of one channel at opposite residency limits,
       back to back)
   * - DR-3
     - The PHY asserts ``rclk_a_rst_n`` mid-burst. The reader keeps reading
       stale entries marked valid, deskew pairs them with live group b words,
       and at release the write pointer jumps to 0, which is not a Gray step.
     - serious
     - The group reset enters ``core_clk``. While either group is in reset
       both readers stop, words are dropped, ``mc_rd_valid`` is held low,
       status is set, and a running sweep ends with an error and frees its
       engine. After release the readers restart by the start rule.
     - ``group_reset`` (mid-burst and mid-sweep, with a read in the first
       cycle after release)
   * - DR-4
     - A functional read issued one cycle before ``mc_trn_busy`` rises
       returns first. It is masked and counted as pattern word 0, all compares
       are one word off and the eye map shows no eye. At the end, training
       words in flight reach the controller as read data.
     - serious
     - The controller acknowledges with ``mc_trn_ack``, and ``mc_trn_write``
       names the phase. Counting starts at the acknowledge, and words are
       discarded until it falls.
     - ``handoff`` (functional reads outstanding when a sweep starts, training
       reads in flight when it ends)
   * - DR-5
     - With the store address taken from the engine state, the registered read
       loads the word addressed a cycle earlier. Back-to-back pairs compare
       against the previous word, or the first pair after a gap against the
       next one.
     - serious
     - The engine keeps prefetched words in registers and the advance only
       selects among them. The store address is off the advance path.
     - ``user_pattern`` (user-pattern sweep with read gaps of each length from
       1 to N, an open eye counts zero)
   * - DR-6
     - The write path maps 36 logical lanes onto 38, and physical lanes 36
       and 37 therefore hold nothing and count 255 at each tap. With lane 7
       repaired the region is written shifted and 31 lanes fail.
     - serious
     - In the write phase the engine words go straight to the 38 physical
       lanes, bypassing write steering. The read compare uses identity
       steering plus spares.
     - ``repair`` (sweep with a lane repaired, the spares and all good lanes
       show an eye)
   * - DR-7
     - ``core_rst_n`` falls between edges during a write. ``mc_wr_ready`` is a
       synchronously reset flop and stays high, and the controller counts a
       write that the reset discards. The same holds for ``mc_rd_valid``,
       ``phy_wr_valid_g`` and ``ring_out_valid``.
     - serious
     - Each transfer-control output is gated at the port by the
       asynchronously asserted reset of its domain.
     - ``resets`` (each reset alone, asserted between edges in mid-transfer)
   * - DR-8
     - About 6,100 flops at ``DEPTH`` 4 (2,221 um2 as SDFHx1) left 0.046 um2
       for each other cell in a 60 x 86 um partition at 58%. With the fixes
       above the count is about 9,000 flops.
     - serious
     - Size from the flop count (about 4,400 um2 of cells, partitions about
       80 x 94 um, block about 560 x 112 um) and set the outline from the
       first synthesis.
     - first synthesis of both levels (``runs/first_synthesis.rst``) and the
       design plan (First synthesis)
   * - DR-9
     - The rows of the latency table did not add up.
     - minor
     - Restated as 8 cycles at ``DEPTH`` 6.
     - ``workload`` (``FIGURE read_latency_cycles``), ``start_phase``
   * - DR-10
     - Two stacked pattern stores need 93.6 um, more than an 86 um core.
     - minor
     - Stacked only in a core at least 94 um tall, otherwise side by side.
     - floorplan check in CI (macro placement against the core height)
   * - DR-11
     - Sign-off holds port registers within 30 ps of their clock's mean
       arrival, tighter than the 100 ps and 80 ps skew targets.
     - minor
     - Port registers are budgeted at ±30 ps and balanced as a group.
     - sign-off clock check on port registers, both levels
   * - DR-12
     - ``mc_rd_ready`` low with a word valid would lose the word silently.
     - minor
     - The controller must hold it high. A dropped word is counted in
       ``DROP_COUNT`` and flagged in ``STATUS.RD_DROP``.
     - ``drops``
   * - DR-13
     - Write-leveling feedback sampled from rclk-domain DQ would be an
       unlisted crossing.
     - minor
     - Feedback is taken from the buffer read side in ``core_clk``.
     - sign-off clock-domain crossing check, ``write_level``
   * - DR-14
     - Packets that arrive while the ring node is still in reset are lost,
       because the ring has no ready.
     - minor
     - ``ring_rst_n`` is common to the ring, and the master sends nothing for
       three ring cycles after release.
     - ``resets`` (``ring_rst_n`` alone), ``ring``
   * - DR-15
     - A 12-cycle settle left the PHY one or two cycles to apply a tap.
     - minor
     - Default settle 16 cycles, with the PHY tap update bounded at 8 cycles
       in the interface specification.
     - ``sweep`` (PHY model applies each tap up to 8 cycles late)
   * - DR-16
     - With two stores and a free choice of engine, a channel could be
       compared against the pattern of the other store.
     - minor
     - User-pattern writes go to both stores, and a sweep names its pattern
       source.
     - ``user_pattern``, ``ring`` (user-pattern sweeps on both engines after
       a pattern write)

Second round
------------

These cases were worked through the plan after the fixes above. Each of them
failed as described, and all are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Deskew pairs by count and does not realign. After one lost word, from a
       group reset or an underrun at the start of a burst, deskew pairs halves
       of two different beats from then on.
     - serious
     - After a restart, an overrun or underrun, or a queue overflow, deskew
       drops words and clears both queues until both groups have been invalid
       together for four cycles, and then resumes pairing.
     - ``deskew`` (a group reset in a continuous stream, realignment once
       traffic pauses), ``start_phase`` (underrun)
   * - R-2
     - The PHY read inputs are timed from the mean register clock, which hides
       the 350 ps insertion of the rclk tree. Data changes 60 to 380 ps after
       the pin edge, and a capture flop clocked 350 ps after that edge misses
       hold by about 290 ps while the mean-arrival view of sign-off passes.
     - serious
     - The inputs are timed from the rclk pin with the propagated tree at
       both levels, in the functional constraints that every repair stage
       and sign-off read, and hold repair puts a delay on each input that
       tracks the tree (design plan, Capture timing).
     - sign-off's ``slack`` check of both levels at SS, TT and FF (DR-26)
   * - R-3
     - The controller cannot tell when the training reads have finished,
       because ``mc_rd_valid`` is masked during training.
     - serious
     - The controller drops ``mc_trn_ack`` no earlier than its read latency
       plus 9 cycles after its last training read command, and does not count
       training returns.
     - ``handoff`` (acknowledge dropped at the earliest allowed cycle, no
       training word offered on ``mc_rd_valid``)
   * - R-4
     - Nothing aligned the training write data with the write commands of the
       controller.
     - serious
     - In the write phase each accepted write carries one engine word with the
       normal write latency, and the engine steps once per transfer. DR-18
       later closed the write path until three pattern words are held.
     - ``sweep`` (the controller model counts N pattern writes, and an open
       eye counts zero)
   * - R-5
     - A ring write to a pattern store could wait for a whole user-pattern
       sweep, and the ring has no way to be held off.
     - minor
     - While a user-pattern sweep runs on either engine, a pattern write is
       refused at once with BUSY and neither store changes. Otherwise both
       stores are written in the same cycle.
     - ``user_pattern`` (pattern writes refused during the sweep), ``ring``

Review of the revision after the first full pass
------------------------------------------------

The revised plan (registered training loop, outline from measured areas, port
buffers, clock distribution and power grid) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - At ``DEPTH`` 4 the reader sees the residency in one-cycle steps with
       edges at about 2.15, 3.15 and 4.15 cycles, and an entry is rewritten
       from about 4.1 cycles. Group b starts at 3.05 and drifts 1.07 cycles
       later. At 4.12 the reader returns the word from four beats later,
       marked valid, and nothing is flagged until 4.15.
     - serious
     - ``DEPTH`` stays 6, where the overrun is raised at 4.15 against a window
       that ends at 6.1. The design plan records why 4 was not taken (Wander
       tolerance and ``DEPTH``).
     - ``start_phase`` (both groups past the ±1 cycle tolerance, with no
       wrong word at the north port and an overrun or underrun reported)
   * - DR-18
     - With the loop registered and no queue, writes accepted at edges k and
       k+1 both take word 0, because the first advance has not yet brought
       word 1. The DRAM holds 0, 0, 1, ... and each read compare is one word
       off.
     - serious
     - A three-word pattern queue is added to the partition. It is preloaded
       when ``mc_trn_busy`` rises and flushed while it is low, which covers
       each phase boundary, the end of a sweep, an abort and a reset of either
       domain (design plan, Advance loop).
     - ``trn_back_to_back``, ``trn_gaps`` (read gaps of 1 to 3 cycles, an
       open eye counts zero), ``trn_abort`` (a sweep aborted in each phase and
       restarted), ``trn_resets``, the model's loop tests
       (``tests/test_model.py``), the partition testbench
   * - DR-19
     - The ``core_clk`` skew budgets left out the 5% derates. One partition
       pin spread 33 ps by itself, and padding ch1 and ch2 to ch0 made ch0 set
       the insertion at 654 ps against 600 ps.
     - serious
     - Skew judged with the derates and common-path credit, and both trees
       shortened so that the balance comes from the structure (design plan,
       ``core_clk`` distribution).
     - ``scripts/report_clocks.tcl`` across both levels at SS with extracted
       wires, with and without derates
   * - DR-20
     - A buffer on each read input at the top uses up the PHY read window
       that the partition was signed off on, and ``ch2_mc_trn_ack`` missed by
       24 to 54 ps at the top without one.
     - serious
     - Each rclk gets the same buffer as its read data beside it, the other
       budgets give the top its buffer and wire, and ``mc_trn_ack`` is
       registered at the partition pin.
     - the partition's sign-off on its budgets, the top's sign-off with all
       ports buffered, ``trn_handshake``
   * - DR-21
     - The outline was derived before the queue and the port buffers. The
       queue puts a partition sized at 58% at about 61.5%, and the port
       buffers put the top at about 53.9%.
     - serious
     - The outline is derived from the measured routed areas with both in
       the netlist (design plan, Derivation), and the die areas are held by
       the sign-off goals.
     - ``scripts/report_floorplan.py`` on the routed levels (utilization,
       outline ratio, channel widths), the CI floorplan check
   * - DR-22
     - The plan quoted its sweep margins from an estimate (17,616 and 35,252
       cycles) rather than from the testbench (17,797 and 35,602).
     - minor
     - The margins are taken from the testbench, and the registered loop may
       add only start-up cycles per phase.
     - ``sweep`` (``FIGURE sweep_cycles`` and ``FIGURE sweep_all_cycles``
       against the sign-off goals)

Cases found in the laid-out design
----------------------------------

These cases were found in the design after its first layouts. Each was
mended in the RTL, the constraints, the partition's views or the flow; the
last column names the test or run that covers it, and says where that run is
still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - A ring write met by ``core_rst_n`` held two ring cycles or more was
       answered ERROR and still carried out after the reset (a request raised
       during the reset stayed up across the release), or was handed over and
       answered OK when its beats arrived while the ring side saw the reset.
     - serious
     - The core side reports ready only once it has seen the request low
       after its reset, and takes requests only while ready. The ring node
       answers ERROR for any access that saw the core side not ready from
       its header on, without raising the request.
     - ``ring_core_reset`` (ten placements of the reset against a write,
       among them ``SWEEP_START`` and ``WL_START``)
   * - DR-24
     - After a ring reset, a new request got the answer of an access that
       the core side was still working on (a pattern-store read waiting for
       an engine), and the new write was lost.
     - serious
     - The core side drops an access whose request falls before it is
       answered, without raising the acknowledge.
     - ``ring_reset_lost``
   * - DR-25
     - A write leveling that ended before its search started (taken during
       a group reset, or a group reset before the acknowledge) left
       ``WL_STATUS_g`` with the previous run's result.
     - serious
     - Such a phase aborts both groups' leveling, which clears the offset
       and sets DONE and ERROR.
     - partition testbench ``level_abort``
   * - DR-26
     - The PHY read inputs were signed off from the mean register clock,
       and the functional ECO, which read only those constraints, could
       remove the data delay that hold needs against the rclk pin.
     - serious
     - Both functional SDCs time the read inputs from the rclk pin, so the
       ECO rounds and sign-off see the same hold as the tree stage.
     - sign-off's ``slack`` check of both levels at SS, TT and FF: hold
       met on the read inputs at both (runs/pin_capture_layout.rst,
       runs/top_pin_capture.rst)
   * - DR-27
     - The partition's timing views took each input check at zero slew and
       without the partition's own 5% variation, and were written from the
       functional SDC alone, so the top's sign-off read the pattern bus into
       ch3 26 ps better than flat timing and timed nothing from the top's
       scan feed into a partition's first scan flop (flat: -47.3 ps of hold
       at FF on the eleventh top).
     - serious
     - Each view is written in both modes and merged, the arcs of each mode
       under its ``test_mode`` value, and each check is a table over the
       pin's slew with the internal variation measured in the partition.
     - ``tests/test_merge_views.py``; sign-off of the eleventh top with the
       new views: -42.7 ps setup against -41.9 ps flat, -46.5 ps shift hold
       at FF against -47.3 ps (runs/top_crossing_views.rst)
   * - DR-28
     - The top's global route counted M6 over each partition at half its
       tracks, so a quarter of the nets that cross a partition were routed
       1.3 to 2.7 times their span through M2 and M3 beside it, and their
       slew and delay made the eleventh top's setup, slew and shift hold
       misses.
     - serious
     - Wherever a stage adjusts a range with M6, the top doubles M6 and
       halves it again by region outside the partitions, which gives M6
       back the halved share over them alone, and keeps a fifth of M2 and
       M4 in the strips under and over the partitions, so that the crossing
       nets take M6.
     - global route of the twelfth top's placement with it: no overflow, M6
       beside the pattern stores as in the stock route, 40 of the 509 nets
       across ch2 crossing on M2 (153 before), all 509 across ch1 within
       1.3 times their span (runs/top_crossing_views.rst); a trial top's
       detailed route with it converged, with 14 of the 1,018 nets across
       ch1 and ch2 longer than 1.3 times their span
       (runs/top_crossing_layout.rst); the twelfth top's sign-off ``slack``
       and ``electrical`` checks and flat timing (open)
