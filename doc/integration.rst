Darningneedle-HTE integration notes
===================================

Darningneedle-HTE takes the read data of four HBM4 channels from the PHY,
carries each strobe group from its recovered clock into ``core_clk``, deskews
and repairs it and hands 576-bit words to the memory controller. It also
steers the controller's writes onto the PHY lanes and runs read-eye sweeps and
write leveling, whose results are read over the register ring. An accelerator
places 64 of these blocks on its PHY beachfront, one for every four channels.
What each port does is specified in the Darningneedle-HTE interface
specification, and the sizes, floorplan and clocking are derived in the design
plan. Here we describe what the chip has to provide around the block.

Placement and abutment
----------------------

The block is placed unrotated (R0), with its long edges along the beachfront.
The PHY abuts the south edge and the memory controller the north edge. The
four channel partitions stand in one row along the south edge, ch0 and ch1
west of the centre and ch2 and ch3 east of it. The PHY and controller pins of
a channel lie directly below and above its partition. The shared logic, the
eye maps and the pattern stores fill the centre.

Neighbouring blocks abut west to east. The register ring enters on the west
edge and leaves on the east edge, on the same layer and at the same heights.
The ``ring_out`` pins of one block therefore meet the ``ring_in`` pins of the
next by abutment. The first block of a row takes the ring from the ring master
and the last one returns it. The outline, the partition positions and the strip
and band sizes are given in the design plan (Floorplan).

The block uses all metal layers up to M9, with signals on M2 to M7 and the
power grid on M8 and M9. No chip wire can therefore cross the block.

Pin map
~~~~~~~

Each south and north port of a partition appears at the top as ``chC_`` plus
its name (C = 0 to 3, g = ``a`` or ``b``). Its top pin is placed directly
below or above the partition pin, on the same layer. The block has 9,741 signal
pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - south
     - ``chC_phy_rd_data_g``, ``chC_phy_wr_data_g``
     - 4,864
     - M5
     - under each partition, the read and write bits of a lane side by side,
       and group a on the half of the partition nearer the centre
   * - south
     - ``chC_rclk_g``, ``chC_rclk_g_rst_n``, ``chC_phy_rd_valid_g``,
       ``chC_phy_wr_valid_g``, ``chC_phy_dly_tap_g``,
       ``chC_phy_wl_step_g``, ``chC_phy_wl_up_g``
     - 96
     - M5
     - in the middle of their group's lanes
   * - south
     - ``core_clk``
     - 1
     - M5
     - middle of the edge
   * - north
     - ``chC_mc_rd_data``, ``chC_mc_wr_data``
     - 4,608
     - M5
     - over each partition, read and write bits interleaved, group a's logical
       lanes on the half nearer the centre
   * - north
     - ``chC_mc_rd_valid``, ``chC_mc_rd_ready``, ``chC_mc_wr_valid``,
       ``chC_mc_wr_ready``, ``chC_mc_trn_busy``, ``chC_mc_trn_write``,
       ``chC_mc_trn_ack``
     - 28
     - M5
     - middle of each partition's span
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in[35:32]``, ``scan_out[35:32]``
       (the top's own chains)
     - 14
     - M5
     - within 20 um of the middle of the edge
   * - north
     - ``scan_in[8C+7:8C]``, ``scan_out[8C+7:8C]`` (the chains of chC)
     - 64
     - M5
     - above chC's inner edge: the channel between ch0 and ch1 for ch0, the
       channel between ch2 and ch3 for ch3, the first 10 um of the centre
       beside ch1 and ch2
   * - west
     - ``ring_in_valid``, ``ring_in_data[31:0]``
     - 33
     - M4
     - beside the strip above the partitions
   * - east
     - ``ring_out_valid``, ``ring_out_data[31:0]``
     - 33
     - M4
     - the same heights as ``ring_in``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Source and relation
   * - ``core_clk``
     - 0.833 ns
     - south edge, middle
     - memory PLL, the reference for the controller and PHY write ports
   * - ``chC_rclk_a``, ``chC_rclk_b``
     - 0.833 ns
     - south edge, middle of the group's lanes
     - PHY, divided from the read strobe, same frequency as ``core_clk`` with
       a phase that drifts against it and against the other rclks (limits
       below and under PHY)
   * - ``ring_clk``
     - 4.0 ns
     - north edge, middle
     - ring, asynchronous to all other clocks
   * - ``scan_clk``
     - 5.0 ns
     - north edge, middle
     - tester, used only while ``test_mode`` is high

Inside the block ``core_clk`` runs from its south pin to two branch points and
on to the four partitions, and each level has a separate tree behind a test
mux. The targets across both levels are 100 ps of skew and 600 ps of insertion
from the pin. The last routed top measured 97.4 ps and 457.5 ps at SS
(``runs/top_pin_capture.rst``). All port budgets below count from the
mean arrival of the clock at the block's registers, except the PHY read
window, which counts from the rclk pin. The chip's tree must
therefore clock the controller's and the PHY's ``core_clk`` registers at that
mean arrival, which means that the block's pin sees each edge one block
insertion earlier than they do.

Each rclk has a tree in its partition (targets 80 ps of skew and at most 350 ps
of insertion from the partition pin). The top gives each rclk the same buffer
as its read data, so that both see the same delay from the block pin. The chip
routes each rclk together with its group's read data, because the read budget
is a relation between the two at the block's pins. A group's phase may wander
by up to one core cycle either way (half a cycle at ``DEPTH`` 4, where wander
past it can return a wrong word before the overrun is seen) between idle words
without loss. Wander that the buffer can no longer absorb is flagged as an
overrun or underrun, and the block recentres (the interface specification,
Read path).

Resets
------

All resets are active low, asserted asynchronously and released through
synchronizers inside the block. At power-up all of them are held low while the
clocks start, and they may then be released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - What the chip provides
   * - ``core_rst_n``
     - all ``core_clk`` logic of the block
     - Held low for at least two ``ring_clk`` cycles, so that the ring node
       sees it. ``mc_wr_ready`` rises at the third or fourth ``core_clk``
       edge after release, unless training owns the write path, and
       ``mc_rd_valid`` no earlier than the third.
   * - ``ring_rst_n``
     - ring side of the ring node
     - Common to the whole ring. The ring master sends nothing in the first
       three ``ring_clk`` cycles after release.
   * - ``chC_rclk_g_rst_n``
     - write side of one strobe group
     - Asserted by the PHY while it relocks that group's strobe divider.

During a relock ``chC_rclk_g`` may stop or glitch. The block clears the group's
capture register and write pointer. On the core side both groups of that
channel stop, the word already on ``mc_rd_data`` is the last one offered,
``STATUS.GRP_RESET_g`` is set, and a sweep or write leveling on the channel
ends with an error. The write path and the other three channels carry on. With
both rclks of the channel running, both readers start again at most 10 core
cycles after the last group reset of the channel is released, and deskew
resumes pairing once neither group has delivered a word for four cycles in a
row. Reads outstanding at the relock, or issued before the readers restart, are
lost. The controller reissues them, and a read stream without a gap is not
delivered until it pauses.

Port budgets
------------

The budgets are the specification's and are met at the block's pins. Each
input is driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 4 fF,
with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV, at SS, TT and
FF. The last column shows what each partition is signed off to, which is the
top's budget plus what the top spends on its port buffer and wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - At the block's pins
     - At the partition's pins
   * - ``chC_phy_rd_data_g``, ``chC_phy_rd_valid_g`` (in)
     - ``chC_rclk_g``
     - valid 60 to 380 ps after the rclk edge
     - 45 to 395 ps (15 ps of rclk and data mismatch either way)
   * - ``chC_phy_wr_data_g``, ``chC_phy_wr_valid_g``, ``chC_phy_dly_tap_g``,
       ``chC_phy_wl_step_g``, ``chC_phy_wl_up_g`` (out)
     - ``core_clk``
     - output delay 0 to 330 ps
     - 0 to 370 ps
   * - ``chC_mc_rd_ready``, ``chC_mc_wr_data``, ``chC_mc_wr_valid``,
       ``chC_mc_trn_ack`` (in)
     - ``core_clk``
     - input delay 0 to 330 ps
     - 0 to 375 ps
   * - ``chC_mc_rd_data``, ``chC_mc_rd_valid``, ``chC_mc_wr_ready``,
       ``chC_mc_trn_busy``, ``chC_mc_trn_write`` (out)
     - ``core_clk``
     - output delay 0 to 375 ps
     - 0 to 420 ps
   * - ``ring_in_valid``, ``ring_in_data`` (in)
     - ``ring_clk``
     - input delay 0 to 2.0 ns
     -
   * - ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - output delay 0 to 2.0 ns
     -
   * - all inputs and outputs, shift mode
     - ``scan_clk``
     - 0 to 1.0 ns each way
     - 0 to 1.4 ns
   * - ``scan_out`` (functional mode)
     - the clock of its chain
     - output delay 100 ps, not sampled
     -
   * - resets
     - none
     - asynchronous
     -

``test_mode`` and ``scan_en`` are static in each mode. In functional mode
``test_mode``, ``scan_en`` and all ``scan_in`` bits are held low.

PHY
---

The PHY delivers at most one word per ``rclk_g`` cycle on each group, and each
read returns a word on both groups of the channel, because deskew pairs the
*n*-th word of group a with the *n*-th of group b. The PHY captures the two
halves of a beat less than two core cycles apart. A larger skew overflows the
deskew queue, and words are lost. The PHY must take each word that
``phy_wr_valid_g`` marks, because the write port has no ready. The block raises
the valids of both groups together. The PHY applies a new ``phy_dly_tap_g``
within 8 core cycles and moves the write strobe one step on each
``phy_wl_step_g`` pulse, in the direction of ``phy_wl_up_g``.

Memory controller
-----------------

The controller owns the north edge of each channel. Its obligations are:

- Hold ``mc_rd_ready`` high. The read port cannot stall, and a word offered
  while ``mc_rd_ready`` is low is dropped and counted in ``DROP_COUNT``.
- Set the read-latency register for 9 core cycles through the block, counted
  from the ``rclk_g`` edge that loads a word into the capture register to the
  ``core_clk`` edge that loads it into the north output register, and sample
  the word one edge later. ``mc_rd_valid`` marks each word, and most arrive
  earlier. The workload run measured at most 5.18 cycles
  (``runs/read_latency_stage.rst``), and the netlist's worst case is 8.15
  (``runs/hand_off_reports.rst``).

A training phase is handed over as follows. The rules, edge by edge, are in
the interface specification (Training).

#. The block raises ``mc_trn_busy``, with ``mc_trn_write`` for the write
   phase. Ordinary reads and writes are still served.
#. The controller stops issuing ordinary commands, lets all outstanding reads
   return and all writes on offer be accepted, and raises ``mc_trn_ack``. It
   raises it only while ``mc_trn_busy`` is high.
#. Write phase. From the cycle after it raises ``mc_trn_ack`` the controller
   offers the *N* writes of the pattern region, word 0 first. A write offered
   at the edge that first samples the acknowledge would still be taken as an
   ordinary write. ``mc_wr_ready`` stays low after the acknowledge is seen
   until the block holds its first three pattern words, and from then on the
   writes may come back to back or with gaps. The block replaces the data of
   each accepted write with the next pattern word. After the *N*-th write
   ``mc_wr_ready`` falls and ``mc_trn_busy`` falls.
#. Read phase. The controller streams reads of the region from word 0,
   wrapping after word *N* - 1, back to back or with gaps, until
   ``mc_trn_busy`` falls. None of these words is offered on ``mc_rd_valid``.
#. Write leveling. The controller puts the DRAM in write-leveling mode before
   it raises ``mc_trn_ack``. It keeps reads going, as in the read phase, for
   the strobe samples to reach the block.
#. ``mc_trn_ack`` stays high until ``mc_trn_busy`` has fallen. After a read
   phase or write leveling it falls no earlier than the controller's
   command-to-capture read latency plus 9 cycles after its last training read
   command, by which time all training words have reached the block. After a
   write phase it may fall at once.
#. The block gives the channel back once it sees the acknowledge low, and
   ``mc_trn_busy`` does not rise again before that. A core reset drops
   ``mc_trn_busy``. After a read phase or write leveling the controller then
   keeps ``mc_trn_ack`` high by the same drain rule, so that the training
   words still in flight are discarded. After a write phase it may drop it at
   once. Ordinary writes are accepted meanwhile, and ordinary reads are
   offered again once the acknowledge is seen low.

Ring
----

The register ring carries 32-bit beats on ``ring_clk`` with a valid bit and no
backpressure. A packet is three consecutive beats, and each block forwards
beats addressed to other blocks from ``ring_in`` to ``ring_out`` in three
``ring_clk`` cycles. A request with hop count 0 is taken by the block that
receives it, and each block passes on a request with a higher count after
decrementing it. Hop count *n* therefore names the (*n* + 1)-th block
downstream of the master. The ring master and the ring around it must do the
following.

- Run ``ring_clk`` at 250 MHz and meet the 2.0 ns budgets of the ring ports
  between abutted blocks and at both ends of the row. The budgets assume that
  ``ring_clk`` reaches the registers of neighbouring blocks at the same time,
  and any skew between blocks comes out of them.
- Accept all beats that come back, because the ring cannot be held off.
- Keep one request outstanding to a block at a time. A second request is
  answered at once with BUSY (ERROR while the block's core side is in reset),
  and a third one sent while that answer is still pending gets no response.
- Leave gaps in the traffic. A block sends its response only after three
  ``ring_clk`` cycles in a row in which no beat to forward enters it. On a
  ring that is kept full, no block can respond.
- Allow for a long wait. A read of a pattern store while both engines run
  user-pattern sweeps is answered when the first of them ends, about 17,800
  core cycles (15 us) with the default sweep settings.
- Send nothing in the first three ``ring_clk`` cycles after ``ring_rst_n``
  rises, and treat a request that was in flight during a ring reset as lost.

Power
-----

The block has one supply, VDD at 0.70 V against VSS. The latest sign-off power
figure is 211.0 mW for the whole block at TT with the activity of the bench's
workload run, in which all four channels read at full rate. It comes from the
full sign-off run of the top recorded in ``runs/signoff.csv`` and described in
``runs/top_grt_balance.rst`` (Sign-off), on the RTL of commit 88e87f7. That
is 0.30 A on each rail. Each partition takes 38.8 mW of it (55 mA), from the
partition's run in ``runs/channel_signed_off.rst``, and the ten SRAMs are
counted at an assumed 19 mW. The registered training loop of commit 2a49322
adds about 920 flops to each partition, and the next run will read somewhat
higher.

The top's grid has M1 and M2 rails along the rows, M5 straps outside the
partitions that land on the SRAMs' M4 rails, M6 and M7 straps, and M8 and M9
for power alone. Each partition takes its supply from the top's straps above
through its M6 straps, which are its supply pins. The package bumps land on M9.
VDD and VSS bump columns alternate. The bumps of one rail stand 50 um apart in
both directions, and the columns of the two rails 25 um apart. Where the bumps
sit on the outline, and the straps and pad model under them, are given in the
design plan (Power) and in the power sources of ``signoff/hte_top.toml``. A
chip bump grid that does not land there needs a separate IR analysis.

The static drop is limited to 3% a rail and split between the levels as the
table shows. The top's drop is worst at the partitions' terminals, and the top
grid is sized for the partitions' current (design plan, Power).

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - partition, from its M6 pins
     - 1%
     - 0.53%
     - 0.70%
     - ``runs/channel_new_outline.rst`` (build B, signed off)
   * - top
     - 2%
     - 0.68%
     - 0.87%
     - ``runs/top_power_grid.rst`` (the resized grid on the previous
       outline's routed top; an estimate until the top of the derived
       outline is signed off)

Test
----

The block has full scan, with one mode, shift. ``test_mode`` is static and
high for the whole test. It switches all clock roots to ``scan_clk`` and
bypasses the reset synchronizers, which are the only flops outside the chains.
``scan_en`` is high while the chains shift. It makes all scan flops take their
scan input and opens the training logic's clock gates. The tester keeps all
resets released and ``core_clk``, ``ring_clk`` and the rclks low while it
shifts, and ``scan_clk`` runs at 200 MHz.

Only shift is timed by sign-off. Capture cycles, with ``scan_en`` low under
``test_mode``, are not a signed-off mode. The RTL ties ``scan_out`` to 0
because the chains are stitched in the layout. Only the hand-off netlist shows
them.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock root
     - Flops per chain
   * - 8C, 8C + 1
     - partition C
     - ``rclk_a``
     - 1,069
   * - 8C + 2, 8C + 3
     - partition C
     - ``rclk_b``
     - 1,069
   * - 8C + 4 to 8C + 7
     - partition C
     - ``core_clk``
     - 1,442 (1,441 on the last)
   * - 32 to 34
     - top
     - ``core_clk``
     - 1,355, 1,354, 1,354
   * - 35
     - top
     - ``ring_clk``
     - 260

The lengths are those of the stitched chains recorded in
``runs/scan_and_reset_checks.rst``, before the registered training loop. Its
pattern queue puts about 920 more ``core_clk`` flops in each partition, and the
partition's ``core_clk`` chains grow to about 1,670 flops (estimate) once they
are stitched again. The longest chain shifts in 7.2 us at 200 MHz today and
will take about 8.4 us. One shift-mode item is open on the last routed top
(the eleventh): hold from the top's scan inputs into ch3's first scan flops
misses by up to 46.5 ps at FF, because ch3's ``scan_clk`` comes late over a
wire routed around ch2 (``runs/top_crossing_views.rst``). Its port registers'
spread on ``scan_clk`` and its output hold pass sign-off.

The SRAMs have no built-in self-test and are outside the chains. The pattern
stores can be written and read over the ring, and the eye maps can be read.

Estimates
---------

The SRAMs (``fakeram_256x128`` for the eye maps, ``fakeram7_64x256`` for the
pattern stores) come with a typical-only Liberty view. Sign-off times them at
all corners with 10% of derate each way. The following figures are therefore
estimates:

- The timing at SS and FF of all paths into and out of the ten SRAMs (the
  engines' store reads, the eye-map write-back and the ring's reads of both
  kinds), and the hold buffers on the SRAM inputs.
- The SRAMs' share of the block's power, taken as 2.0 mW for each eye map and
  1.5 mW for each pattern store, and with it the power figure and the static
  drop above.

The port budgets do not rest on these views, because no path of a port budget
passes through an SRAM.

Timing views
------------

The Liberty views that ``make views`` hands off for each level hold the arcs
of both modes, each under its ``test_mode`` value, so that case analysis on
``test_mode`` picks the functional or the shift arcs. Each input check is a
table over the input pin's slew, and includes the 5% variation of the level's
own paths; clock-to-output arcs do not, and the chip's derates apply to them.
