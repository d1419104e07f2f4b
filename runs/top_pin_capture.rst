Eleventh top: the present RTL and partition, through its ECO rounds
===================================================================

The top laid out again on the present RTL (review cases DR-23 to DR-26) and
on the partition of ``runs/pin_capture_layout.rst``, with ``make
backend-top`` (8 threads, the ECO rounds at 8 too). The build folder kept the
placement, tree and global-route databases of the first attempt, which was
stopped in detailed route; this run started again from global route, at
commit 6486b3b for the stages up to the size round. It is not signed off.

Tree and global route
---------------------

From the first attempt's logs (same databases):

- tree stage: setup -113.6 ps and hold -43.3 ps before repair; 3,896 hold
  endpoints, 4,027 hold buffers (the worst on the SRAMs' ``wd_in`` pins);
  +2.4 ps setup and +9.7 ps hold after repair;
- global route: no overflow, 900,691 um; -82.5 ps setup and -7.7 ps hold
  before repair, 304 buffers for slew in 229 nets and 342 hold buffers,
  +15.1 ps setup and -0.8 ps hold after repair. The PHY read inputs at the
  top's pins had +234.5 ps of setup at SS (``ch1_phy_rd_data_a[220]``).

Detailed route
--------------

The detailed route ended with no violation in 1 h 46 min (17,824 violations
after the first pass, then 149, 33, 9 and 0). The earlier tops routed in
about 51 min. Design area 79,259 um2 at 81% of the standard-cell rows that
the router counts. The first ECO round read its extraction at::

   ECO start, func mode
   worst slack max -52.7
   worst slack min -0.8

First ECO round
---------------

The round repaired 142 slew violations with 89 buffers (``repair_design``),
then setup (57 cells resized, 50 of them by threshold voltage) and hold (11
hold buffers), and left +5.4 ps of setup and +5.6 ps of hold on estimated
wires for the 342 nets that it routed again. Its detailed route converged
(3,713, 291, 213, 16, 14 and 0 violations), and the extraction after it
gave::

   after the ECO's route
   worst slack max -224.8
   worst slack min 5.9

The worst paths, read with ``openroad`` on the round's database and its own
extraction (a look, not a check of the project), all run from engine 1's
word registers into ``u_channel3/trn_pattern`` (-224.8, -185.8 and -120.6 ps
for bits 37, 18 and 20). On bit 37 the stage ``wire16183`` (BUFx16f, at
x = 460.6 um, between ch1 and ch2) drives 79.8 fF into ``wire21245``, a
BUFx3 that the round's ``repair_design`` added at x = 581.0 um beside ch3's
west edge, and that stage takes 314.5 ps. The net between them,
``net16182``, crosses ch2. It carried 25.4 fF in the detailed route's
extraction and 79.2 fF in the round's (the same net name in both SPEFs), so
routing it again after the split tripled its wire. The size round's first
slew report lists the buffers that the round added at the top of the
misses: ``wire21245/A`` 638 ps, ``wire20853/A`` 627 ps, ``wire21249/A`` 621
ps, against the 320 ps limit.

This is the failure that the ninth top showed on one net
(``runs/clean_rebuild.rst``): the first round buffers a crossing wire against
its estimate, and the new net is then routed far longer than the estimate.
Here it hit many nets of the pattern bus into ch3. Which layers the rerouted
net took was not read (the session had no wire-shape iterator at hand), so
whether it went round ch2 on low metal, as ``runs/clean_rebuild.rst`` saw
for the top's crossing wires, is not shown.

Size round
----------

The size round (``ECO_MODE=size``) read the first round's extraction, made
410 sizing steps on the drivers of pins within 20 ps of the slew limit,
resized 261 cells for setup (112 up, 149 by threshold voltage) and added one
hold buffer::

   after repair
   worst slack max 4.2
   worst slack min 5.9
   [INFO FLW-0090] 297 cells new, resized or moved; 648 nets to route again

Its detailed route converged (6,160, 540, 327, 68, 2, 2 and 0 violations;
84 min of the round's 90), and its extraction gave::

   after the ECO's route
   worst slack max -28.4
   worst slack min 5.9

So the size round recovered most of the first round's loss, and routing
again lost 32.6 ps of what it had repaired on the extracted wires.
``finish`` and the views then ran from this round, since the run had
started before the threshold-voltage round was added to the flow.

Sign-off's timing checks on the size round
------------------------------------------

``signoff run signoff/hte_top.toml --only slack,electrical`` (6 threads, not
recorded) on the ``6_final.odb`` finished from the size round::

   FAIL  slack        38 of 39 items passed, 166 s
           fail setup/func/SS: -0.028362 ns (at least 0), g_engine[1].u_engine.word[8]$_SDFFE_PP0P_/QN to u_channel3/trn_pattern[8]; 3 of 16471 endpoints miss, by 0.03685 ns in all
   OPEN  electrical   7 of 13 items passed, 167 s
           fail slew/func/SS: 33 pins over; worst place12273/A 0.5322 ns (at most 0.32), wire21245/A 0.505 ns (at most 0.32)
   figures: period_ns=0.833 setup_slack_ns=-0.028362 hold_slack_ns=0.002192

Hold is met at every corner in both modes (+2.2 ps worst). The slew misses
are 33 pins at SS, 28 at TT and 26 at FF; ``wire21245/A`` is the first
round's repeater on ``net16182`` above.

Threshold-voltage round
-----------------------

``make -f flow/backend.mk ... eco-vt`` then ran the new round on the size
round's database and its own extraction (8 threads, about 10 min)::

   VT ECO start
   worst slack max -28.4
   worst slack min 5.9
   [INFO FLW-0120] slew pass 0: 39 drivers of pins within 10 ps of the limit, 33 swapped
   [INFO FLW-0120] slew pass 1: 33 drivers of pins within 10 ps of the limit, 13 swapped
   [INFO FLW-0121] setup pass 0: 12 endpoints within 25 ps, 11 cells swapped
   ...
   [INFO FLW-0123] 47 cells swapped ({L to SL} 29 {R to SL} 15 {R to L} 3); 62 swaps kept, 0 undone for hold
   after the VT ECO
   worst slack max -15.8
   worst slack min 5.9
   [INFO FLW-0124] 29 pins over 320 ps of slew at SS

It took setup from -28.4 to -15.8 ps with hold unchanged and the wires as
they were, and the pins over the slew limit at SS from 33 to 29. The misses
left are set by their wires: ``wire21245/A`` stays at 0.505 ns with its
driver at SLVT. ``make backend-top`` then ran ``finish``, the GDS and the views from this
round.

Sign-off
--------

The full run on the layout finished from the threshold-voltage round, at
commit fbe68e1 (``make -f flow/backend.mk LEVEL=hte_top ... NUM_CORES=10
signoff``, recorded into ``runs/signoff.csv``; 90 min beside the next ECO
run), ended::

   FAIL  slack        38 of 39 items passed, 432 s
           fail setup/func/SS: -0.015847 ns (at least 0), g_engine[1].u_engine.word[8]$_SDFFE_PP0P_/QN to u_channel3/trn_pattern[8]; 1 of 16471 endpoints miss, by 0.01585 ns in all
   OPEN  electrical   7 of 13 items passed, 433 s
           fail slew/func/SS: 29 pins over; worst place12273/A 0.52 ns (at most 0.32), wire21245/A 0.505 ns (at most 0.32)
   ...
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  lvs          7 of 7 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 3730 s
   PASS  drc          3 of 3 items passed, 4058 s
   PASS  clocks       13 of 13 items passed, 5361 s
   ...
   SIGNOFF FAIL hte_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

So setup misses by 15.8 ps at SS on one bit of the pattern bus into ch3 (TT
+139.1 ps, FF +222.4 ps), and slew is over the 0.32 ns limit on 29 pins at
SS, 28 at TT and 26 at FF, in both modes. Every other item passed: hold at
every corner in both modes (worst +2.2 ps, shift at FF, ``scan_in[34]``;
+5.9 ps in the functional mode at FF), the PHY read inputs timed from the
rclk pin among them (DR-26), and static IR drop 1.14% (VDD) and 1.31% (VSS)
against 2%. The bench, coverage and mutant figures are those of the present
RTL (read latency 6.40 cycles, four-channel sweep 35,605 cycles).

Own checks, views and per-channel table
---------------------------------------

Run on this layout and the sign-off run above, from the commands of ``make
own-checks`` and ``make views`` (the make targets would first have run the
partition's ECO stages again, whose key the next commit changed):

- flat timing (``make flat-timing``, both levels' sign-off netlists and
  SPEF): functional mode at SS setup -41.9 ps on 9 endpoints (TNS -144.4 ps)
  into ``u_channel3/u_pattern_queue.word[2][8]``, the same bus whose pin
  misses 15.8 ps in hierarchical sign-off; hold +18.9 ps at SS; functional
  FF setup +193.5 ps and hold +5.6 ps; shift mode setup met, hold -11.1 ps
  at SS on 3 endpoints and -47.3 ps at FF on 8 (TNS -259.6 ps), all scan
  inputs of ch3's flops (``u_channel3/phy_wr_data_b[91]``,
  ``u_channel3/u_capture_a.data[105]``), where hierarchical sign-off meets
  hold; the tenth top had met hold in both modes flat;
- scan shift through all 36 chains over 1,874 cycles, and the four-state
  reset run: pass;
- clocks (``scripts/report_clocks.tcl``, SS, extracted): ``core_clk`` across
  both levels 97.4 ps of skew with derates and credit (63.2 ps without
  derates), 457.5 ps of insertion, against 100 ps and 600 ps; the top's own
  registers 78.6 ps;
- floorplan figures (``scripts/report_floorplan.py``): utilization 52.5%
  (20,162 of 38,376 um2), SLVT 8.2% of cells, channels 10.368 um, outline
  5:1; all pass;
- hand-off views (``scripts/collect_views.sh``) and their check
  (``scripts/check_views.sh``): every worst slack within the record
  tolerance of sign-off;
- per-channel table (``make report-channels``, ``runs/hte_top_channels.rst``):
  Gray spread 26.7 ps at SS and 11.3 ps at FF worst of the eight groups,
  buffer paths 287.6 ps at SS against 700 ps, netlist latency 8.15 cycles and
  bench latency 4.97 to 6.40 cycles, every group passing.

Picture
-------

``runs/hte_top_eleventh_routed.png`` is drawn by ``scripts/layout_picture.py``
(1200 px) from this top's ``6_final.odb`` finished from the
threshold-voltage round: partitions blue (ch0 and ch1 left, ch2 and ch3
right), SRAMs orange, cells green, port buffers red. ``wire16183`` stands at
the west edge of ch2 and ``wire21245`` in the channel between ch2 and ch3, so
``net16182`` runs the width of ch2.

.. image:: hte_top_eleventh_routed.png
   :alt: eleventh top routed, finished from the threshold-voltage round
   :width: 640

Why the crossing wires are long
-------------------------------

Read with ``openroad`` on this top's databases (looks, not checks of the
project). After the detailed route, 133 pins were over their slew limit on
the extracted wires, 50 of them on nets with a route guide inside a
partition's outline. The worst were ch3's own pattern pins, whose limit is
the 80 ps of the partition's view: ``u_channel3/trn_pattern[19]`` at 612 ps,
driven by a BUFx16f at ch2's west edge. Its net ran 60 um of M2, 103 um of
M3, 22 um of M4, 45 um of M6 and 73 um of M7 for 129 um of distance: its
global-route guides go down at the driver to the strip under the partitions
(y below 4.32 um), east along it on M2 and M4, up over ch2 on M6 and M7 in a
staircase, back into the strip, and up the 10 um channel between ch2 and ch3
on M3 to the pin at y = 59 um. Over a partition only M6 carries a horizontal
wire (its obstructions cover M1 to M5), against M2, M4 and M6 in the strip,
and the bus leaves a few microns of height at ch2's west edge. In the global
route of ``4_cts.odb`` M6 has 1.42 million track-gcells of room and M7 2.24
million, though both have a 64 nm pitch and so the same room on an empty die (2.7 million).

Of the 29 pins over the slew limit at sign-off, 21 were over it after the
detailed route already (16 of those on nets across ch2) and 6 are inputs of
repeaters that the first ECO round added on the pattern bus into ch3.

Routing four of those nets again alone, after a buffer at ch3's pin, gave
straight guides across ch2 on M6 (117 to 124 um of M6); routed again among
the first ECO round's 342 nets, they wander as above.

ECO rounds again with the strip and band held
---------------------------------------------

One fix was tried from the detailed route, as a change to
``flow/scripts/eco.tcl`` (commit 1f2f365, taken out again at commit 0a47c86): before each round's incremental global route, the
horizontal layers under a partition's obstructions (M2 and M4) kept 20% of
their room in its strip and its band (``set_global_routing_region_adjustment``),
so that the nets that a round routes again would cross on M6. The three
rounds ran again from ``5_2_route.odb`` beside the sign-off above (8
threads), with the same repair (89 buffers, 57 cells resized, 11 hold
buffers in the first round)::

   round             after repair    after its route    slew pins at SS
   first (func)      +5.4 ps          -219.1 ps          -
   size              +10.2 ps         -31.6 ps           -
   threshold (vt)    -                -19.1 ps           25

against -224.8, -28.4 and -15.8 ps and 29 pins without it. ``net16182``
left the strip (9 um of M2 and 3 um of M3) but crossed ch2 with 248 um of
M7 and 102 um of M6, from x = 460.6 um to x = 581.0 um: held out of the strip, the
crossing nets wander up and down over the partition instead. There was no
gain, so the change was taken out; its run was stopped in ``views`` and the
build folder holds the eleventh top as signed off above.

Not done in this record
-----------------------

The worst flat shift-mode hold path at FF (``REPORT_PATHS=1``, a look) runs
from ``scan_in[30]``, whose input delay the shift SDC takes from the clock
arrival of a register in ch1 (333.4 ps), through the top's port buffer into
ch3's first chain flop (data at 462.1 ps). That flop's ``scan_clk``
arrives at 506.0 ps, 172.6 ps after the reference, because the top's wire to ch3's ``scan_clk`` pin crosses ch2 and
its stage ``wire20871`` alone takes 144.0 ps: the same crossing wiring as the
setup and slew misses.

The make targets of the own checks and views were not used, since they
would first have run the partition's ECO stages again; the commands were
run as the targets give them, on this layout. 