Twelfth top: the crossing-net routing laid out
==============================================

The global-route settings for the nets that cross a partition (DR-28,
``runs/top_crossing_views.rst``) had been tried in global route only. This
record follows them through the detailed route and the first ECO rounds. The
build folder was empty at the start (a new machine), so both levels were
built again from committed files with ``make backend-top`` at commit 8748238,
whose flow differs from commit c97e703 in comments only.

Partition, built again
----------------------

``make backend-top`` first ran the partition's stages (8 threads). They gave
the figures of the partition of record (``runs/pin_capture_layout.rst``):
detailed route 17,961 violations after the first pass and none after the
eighth; functional ECO round -9.0 ps of setup once routed; size round +4.5 ps
setup and +3.7 ps hold once routed (the record's sign-off: +4.4 ps and
+3.7 ps). The partition's views were then written from this layout, one
corner and one mode a session, as before. The partition's sign-off was not
run again on it.

Twelfth top, tree and global route
----------------------------------

The top's placement (7 minutes at 4 threads) and tree stage gave the same
figures as the twelfth top's first start at commit c97e703: ring_clk's
registers delayed from 150.0 to 429.4 ps against 419.6 ps for core_clk's
(13 delay buffers), +4.6 ps setup and +9.5 ps hold after the tree's repair.
Global route (``5_1_grt``) had no overflow and 882,964 um of wire, -37.4 ps
setup and -0.4 ps hold before repair, and after repair (90 buffers in 77
nets for slew, 448 hold buffers)::

   [INFO FLW-0030] worst setup slack 9.2 ps, worst hold slack 8.5 ps

The router again set some edges of the regions' end gcells to 65,535 tracks
(GRT-0113, over 1,000 messages).

Trial top: the detailed route with the settings
-----------------------------------------------

To see whether the detailed route converges with the regions and strips
before the twelfth top reached it, a trial top was laid out beside the
partition's back end in a build folder of its own, placed on the placed
partition's views (``TOP_CHANNEL_VIEWS=build/hte_channel/results``) and run
at 6 threads. Its placement differs from the twelfth top's, and its partition
views have no shift arcs, so its timing figures are not the twelfth top's
and its shift figures mean nothing.

- Global route: no overflow, 895,407 um of wire, -93.4 ps setup before
  repair and +14.2 ps setup, +9.4 ps hold after it.
- Detailed route: 18,985 violations after the first pass, then 2,812,
  2,051, 266, 113, 27, 10, 9, 9 and 0, in 1 h 14 min at 6 threads, where
  the first try of the M6 doubling alone stalled at 912.
- Routed lengths (a look with ``openroad`` on the routed database, not a
  check of the project): of the 509 nets across ch2, 12 are longer than 1.3
  times the span of their pins, and 2 of the 509 across ch1; the worst is
  1.37 times (``net8085``, 215.9 um of its 302.2 um on M6). On the eleventh
  top 126 and 121 nets were routed 1.3 to 2.7 times their span.
- Routed timing at SS, as the first ECO round read its extraction: setup
  -68.5 ps and hold +4.9 ps. The 26 worst endpoints all lie inside the
  register block (``u_registers.access_address`` into
  ``u_registers.acknowledge_data``), none on a crossing net. The round
  found 48 slew violations where the eleventh top's had 142, and changed 54
  cells and 129 nets.
- The first ECO round's detailed route did not converge. Its passes went
  1,172, 203, 1,736, 409, 388, 200 and 190, then stayed at 190; in a later
  pass the router stopped on a pin without access point
  (``g_engine[1].u_engine.word[270]`` SI, DRT-1231), the round took the
  wires of 135 nets round it off as it does for that error, and the second
  attempt stayed at 190 through every pass. 115 of the 190 are spacing
  violations between a clock net with the tree's non-default rule and a
  supply rail on M1 or M2, and 44 more involve a clock net; they lie all
  over the top's centre (x 240 to 460 um). The round's extraction read
  -43.4 ps of setup. The rerouted clock nets' wires differ from the
  detailed route's, though the round resized no clock cell, so the router
  ripped them up round other violations.

- The trial's shift round, which takes the wires of the first round's
  violating nets off and routes them again, was stopped in its first pass
  (477 violations at half the pass) when the machine ran short of memory
  beside the twelfth top's detailed route; the trial went no further.

Mend in the ECO round's route
-----------------------------

The router's later passes leave such violations alone, so an ECO round now
checks its own route's report (``flow/scripts/eco.tcl``): if violations are
left, the wires of their nets and of the signal nets of every cell within
1 um of each come off and the route runs again; if violations are still
left, every signal wire comes off and the route starts again on the guides,
as the first detailed route did, which converged on the trial top. What
remains goes to the next round's route and to sign-off, and the round
reports the count (FLW-0163). The report parser stops on a line that it does
not understand; it was run once on the trial's report (190 violations, 3,708
nets of them and round them) and once on a report with a line of garbage,
which stopped it. The control flow was run with the router stubbed (a
report with violations, a pin without access point, a report with
violations again, a clean report). No ECO round has run with it yet.

Twelfth top, detailed route
---------------------------

The twelfth top's detailed route (8 threads, 49 min) ended with no
violation: 17,352 violations after the first pass, then 2,083, 1,463, 121,
41, 19 and 0. Design area 79,200 um2 at 81% of the rows that the router
counts. Of the 509 nets across ch2, 16 are longer than 1.3 times the span of
their pins, the worst 1.47 times (``net20660``, 109.1 um of its 178.6 um on
M6), and none of the 509 across ch1 (the same look as on the trial top).

.. image:: hte_top_twelfth_routed.png
   :alt: the twelfth top after its detailed route: partitions blue, SRAMs orange, cells green, pins red
   :width: 640

The picture is drawn from the detailed route's database by
``scripts/layout_picture.py build/backend/hte_top/5_2_route.odb
runs/hte_top_twelfth_routed.png 1200``. The top's logic lies in the centre
round the SRAMs, so a pattern bit from an engine to ch0 or ch3 crosses ch1 or
ch2 whole.

The first ECO round read the routed top's extraction at::

   ECO start, func mode
   worst slack max -81.3
   worst slack min -0.3

and found 12 slew violations (142 on the eleventh top). Its repair left
+0.4 ps setup and +5.2 ps hold on estimated wires, with 147 cells new,
resized or moved and 395 nets to route again. The worst paths on the routed
top, read with ``openroad`` on its extraction (a look, not a check of the
project):

- ``u_registers.access_address[12]`` into the register block's
  ``acknowledge_data`` bits, -81.3 ps and 14 more endpoints to -31.0 ps,
  inside the top's register block; the trial top showed the same class.
- ``g_engine[1].u_engine.word[5]`` into ``u_channel3/trn_pattern[5]``,
  -66.4 ps (bit 7 -55.3 ps, ``g_engine[0]`` bit 224 -28.8 ps). The launching
  register's clock arrives at 442.4 ps (through the engine's clock gate and
  the balancing stages), the data path takes 673.6 ps, 82.7 ps of it the
  SDFHx1's clock-to-output into 7.2 fF, and the wire from the engine to ch3
  runs through five repeaters. The first repeater (``place13225``, BUFx5)
  drives 33.1 fF into four loads, and its stage to the OA21x2 ``_30262_``
  takes 172.2 ps; the stages into ``place11304`` and ``place11302`` take
  98.4 and 87.4 ps on 31.2 and 32.9 fF. The wire crosses ch2 on M6, so this
  path now misses by its length and its repeaters rather than a detour.
- ``u_sequencer.engine_channels[6]`` into ``g_engine[1].u_engine.word``
  bits, -36.6 ps and below.

The eleventh top's first round read -52.7 ps at its start, so the routing
mend did not by itself take the routed top's worst setup paths to zero; it
took away the detours and most of the slew misses, and whether the ECO
rounds now hold their repairs once routed is what remains to be seen.

State at the end of this record
-------------------------------

The twelfth top's first ECO round was routing when this record was written;
its later rounds, sign-off and flat timing have not run. The eleventh top stays the last finished layout.
