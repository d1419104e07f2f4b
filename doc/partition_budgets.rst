Partition port budgets
======================

Each ``hte_channel`` is signed off separately and needs budgets at its ports.
We take them from the top's budgets and add the delay that the top spends
between its port and the partition pin. On the PHY and controller edges that
is one port buffer and a short wire. On the inner short edge, where the
partition talks to logic at the top, it is that logic and the repeaters in the
north strip.

Both levels drive each input with a ``BUFx2_ASAP7_75t_R``, load each output
with 4 fF and count budgets from the mean clock arrival at the registers. The
PHY read inputs are the exception, since the PHY launches them from the
``rclk_g`` edge at the pin, and both levels count their window from that pin.
The driving cell cancels between the levels.

Clock alignment
---------------

The top balances ``core_clk`` so that the partition's registers see the same
mean arrival as the top's registers, which is the 100 ps skew target across
the levels. A ``core_clk`` budget therefore moves from one level to the other
with only the top's buffer and wire added.

An ``rclk`` has no registers at the top. It crosses the south band to the
partition pin through a buffer, as its read data does, and the two delays
cancel except for their mismatch. Within one corner we allow 15 ps either way
for it (one buffer type, loads within a factor of two).

Derivation
----------

The buffer figures assume a ``BUFx2_ASAP7_75t_R`` with 2 to 4 fF on its
output, which takes about 12 ps at FF and 36 ps at SS, plus 3 to 5 um of wire
in the south band or about 15 um up the north strip. We round them up. For an
output the top's delay is added to the output delay as well, because it comes
out of the time left to the partition.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Top budget (ps)
     - Top buffer and wire (ps)
     - Partition budget (ps)
   * - ``phy_rd_data_g``, ``phy_rd_valid_g`` (in)
     - ``rclk_g``
     - 60 to 380
     - -15 to +15, data against ``rclk_g``
     - 45 to 395
   * - ``phy_wr_data_g``, ``phy_wr_valid_g``, ``phy_dly_tap_g``,
       ``phy_wl_step_g``, ``phy_wl_up_g`` (out)
     - ``core_clk``
     - 0 to 330
     - 40
     - 0 to 370
   * - ``mc_rd_ready``, ``mc_wr_data``, ``mc_wr_valid``, ``mc_trn_ack`` (in)
     - ``core_clk``
     - 0 to 330
     - 15 to 45
     - 0 to 375
   * - ``mc_rd_data``, ``mc_rd_valid``, ``mc_wr_ready``, ``mc_trn_busy``,
       ``mc_trn_write`` (out)
     - ``core_clk``
     - 0 to 375
     - 45
     - 0 to 420
   * - ``trn_pattern`` (in)
     - ``core_clk``
     - none (the far end is a top register)
     - 550, 66% of the cycle
     - 0 to 550
   * - ``trn_advance`` (out)
     - ``core_clk``
     - none (the far end is a top register)
     - 650, 78% of the cycle
     - 0 to 650
   * - other ``trn_*``, ``reg_*`` (in)
     - ``core_clk``
     - none (the far end is a top register)
     - 500, 60% of the cycle
     - 0 to 500
   * - other ``trn_*``, ``reg_*`` (out)
     - ``core_clk``
     - none (the far end is a top register)
     - 500, 60% of the cycle
     - 0 to 500
   * - all ports except clocks, resets and mode pins, shift mode
     - ``scan_clk``
     - 0 to 1000
     - up to 400
     - 0 to 1400

Sign-off holds every partition input to a minimum of 0. We keep that minimum
for the ``core_clk`` inputs and take no credit for the top's buffer there. The
partition fixes its hold by itself, and the top keeps its few ps as margin.

The training and register bus runs between registers at both levels in one
``core_clk`` cycle. Because the top pays for clock to output, its logic and up
to about 350 um of repeated wire in the strip, we give it 60% of the 833 ps
cycle. That leaves the partition 833 - 500 - 25 = 308 ps for a flop, a little
logic and the pin buffer on its side.

In shift mode the tester's budget at the top ports is 1.0 ns each way, a fifth
of the ``scan_clk`` period. The longest route from a shared top port to a
partition pin runs along the strip and down a channel, and we allow 400 ps for
it at SS. Every partition port gets that worst case, 1.4 ns.

The top's sign-off times the partitions through their Liberty views and
therefore shows any budget that the top's layout does not keep.

The pattern loop is registered at both ends of the partition (design plan,
Advance loop). Because ``trn_advance`` leaves from a flop, the top gets 650 ps
for the wire across the die, the advance OR and the engine's register.
``trn_pattern`` enters the flops of the pattern queue through their load
select, and the top gets 550 ps for the engine's register, the steering mux
and the wire. With 650 ps on ``trn_pattern`` the window closed inside the
partition. The queue's flops sit on the late side of the partition's tree,
and with the 5% derates on both clock paths the same pin was left 15.0 ps of
setup and -16.8 ps of hold at global route, which left repair no room to add
the hold delay. Before this change the first placed top spent 621.5 ps on the
``trn_pattern`` pins of ch3 and 582 ps from the ch0 ``trn_advance`` pin, and
the signed-off top missed setup by 150.7 ps on the advance.

Input slew and internal variation
---------------------------------

The top's sign-off times each partition through its Liberty view, which holds
one setup and one hold margin for each data input against its clock pin.
``write_timing_model`` takes that margin at zero input slew and without the
SDC's derates, so the view left out the slew that the top delivers at the pin
and the 5% of on-chip variation on the partition's own data path and clock
tree. On the eleventh top's worst pattern bit into ch3, 175 ps of data path
and 203 ps of tree behind the pin, that made the view 26 ps better than flat
timing: 19 ps of variation and 8 ps of slew at 30 ps.

Each check of the view is therefore a table over the input pin's slew, at 5,
20, 40, 80, 160 and 320 ps (``flow/scripts/views.tcl``, ``write_check_offsets``,
and ``flow/scripts/merge_views.py``). Each input is timed from its clock at the
pin with the derates and at each slew, and again as the model sees it, and the
difference is added to the model's margin. The top's timing then reads the
margin at the slew that its own wire gives the pin. With these views the
eleventh top's pattern bit reads -42.7 ps in the hierarchical timing against
-41.9 ps flat.

Every data input still carries a ``max_transition`` of 80 ps
(``view_input_slew_ps`` in the partition's settings; clock inputs keep their
trees' slew), which the top's repair holds each pin to and its sign-off checks
with the other slew limits. The sixth top's sign-off had 0.50 ns at ch3's
``trn_pattern[7]``, where the wire from the last repeater crosses ch2.

Shift mode
----------

The functional SDC holds ``scan_en`` and the scan inputs at 0, so a view
written from it has no check on ``scan_in`` and no clock on ``scan_clk``. The
top's shift-mode sign-off then timed nothing from the top's chain feed into a
partition's first scan flop: on the eleventh top flat timing missed hold there
by 47.3 ps at FF (ch3's ``scan_clk`` came 172.6 ps late over a stage that
crossed ch2), while the hierarchical timing found no such path.

Each corner's view is therefore written in both modes, each in a session of
its own, and merged: the shift model's arcs, on ``scan_clk``, carry the
condition ``test_mode`` and the functional arcs ``!test_mode``, so that the
top's case analysis picks the arcs of its mode. ``scan_clk`` is a clock pin of
the view, with its tree's insertion.

With these views the eleventh top's sign-off finds the hold misses at ch3's
scan inputs that flat timing shows: -46.5 ps at FF against -47.3 ps flat. The
scan inputs' budgets count from a register near the mean clock arrival, which
sign-off picks among the top's own registers and flat timing among all of
them; at SS the flat one came 4.5 ps earlier on the eleventh top, and flat
timing holds the scan inputs to it. Both must pass.

Read capture against the pin edge
---------------------------------

The capture flops see the ``rclk_g`` pin edge one tree insertion later, about
170 ps at SS. The earliest data, 45 ps after the pin edge, would therefore
reach a capture flop well before the edge that launched it, and the flop
would take the new word a cycle early. Both functional SDCs time the read
inputs on ``rclk_g`` itself, without the mean-arrival reference, so the tree's
insertion counts against hold in the flow's repair after the tree, at global
route and in both ECO rounds, and in sign-off at SS, TT and FF. Hold repair
puts a delay on each of the 305 inputs of a group. Setup has the insertion in
hand, because the data must arrive by 395 ps plus that delay within one period
after the edge that the flop sees late.
