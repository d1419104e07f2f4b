Deskew stage register taken out of the north path
=================================================

The per-channel latency report (``scripts/report_channel.sh``) counts the
register stages from the capture register to ``mc_rd_data`` in the netlist and
adds the worst residency of the plan. On the run-d partition it found one stage
more than the plan's latency table: the deskewed pair went through a 608-bit
stage register in ``hte_deskew`` and then through the read steering into the
north output register. With the worst residency of 4.15 cycles and the full
two-cycle deskew wait that made 9.15 cycles, over the 9-cycle bound.

The earlier group's wait and the later group's residency cannot both be worst
for the same half only if the skew between the groups is bounded, and the
specification bounds only the queue. So we removed the stage instead of
arguing the case. ``hte_deskew`` now gives the pair through its output mux,
and the north output register loads it through the steering. The training
loop keeps its timing: the advance still leaves from a register (``paired``,
the registered valid of the pair), and the compare now takes the word one
cycle after the north output register, from a 608-bit compare register on the
training clock that loads on the same edge as the expected word. The flop
count stays the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run d)
     - After
   * - worst latency, plan's accounting (cycles)
     - 9.15
     - 8.15
   * - ``FIGURE read_latency_cycles`` of the ``workload`` run
     - 6.18
     - 5.18
   * - sweep cycles, one channel and four
     - 17,795 and 35,597
     - 17,795 and 35,597
   * - partition cells at synthesis
     - 41,140
     - 41,729
   * - partition WNS, global and detailed placement (ps)
     - +0.6, +10.4
     - +4.9, +5.0
   * - top WNS, global and detailed placement (ps)
     - -40.1, +0.3
     - -27.0, +0.1

All twelve bench runs pass on both levels, and the mutants were run again on
the new RTL (``hte_top`` 27 of 30 and 18 of 20, ``hte_channel`` 29 of 30 and
17 of 20). The read-path unit bench now reports 6.99 cycles to the deskew
output at ``DEPTH`` 6 (7.99 before).

Worst slack by path after placement, from ``flow/scripts/report_paths.tcl``
(ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - partition, ``trn_phase`` into write leveling (worst)
     - 5.0
   * - partition, compare and count from the compare register
     - 354.1
   * - partition, compare and count from the pattern register
     - 314.5
   * - partition, ``mc_rd_data`` and the other controller outputs
     - 93.6
   * - top, ``trn_advance`` of ch0, ch1, ch2, ch3
     - 28.1, 147.4, 92.2, 1.6
   * - top, pattern into ch0, ch1, ch2, ch3
     - 70.5, 132.8, 0.1, 21.1

The top's global placement improved from -40.1 to -27.0 ps without a change at
the top, which is within the placer's spread seen between runs a and b. The
pictures in ``runs/`` were drawn again from these placements. Not rerun: the
scan shift simulation of the whole hierarchy, which passed on the previous
placement.
