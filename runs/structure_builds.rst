Both levels with the designed core_clk structure
================================================

The tree stage now builds ``core_clk`` on the structure of
``flow/scripts/clock_structure.tcl`` at both levels (commit 9667df9), and the
top's global route uses the adjustments of ``runs/top_global_route.rst``. All
runs are in ``build/alt``: the partition from its placed database of build B
(``runs/channel_new_outline.rst``), the top placed again on that partition's
placed views.

First partition
---------------

The partition went to its views at 8 threads without trouble: no overflow
at global route (setup +12.0 ps, hold +11.1 ps after repair) and no violation
at the end of detailed routing. Its clock met the share for the
first time (``scripts/report_clocks.tcl``, SS, extracted)::

   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk (partition share)   6702    166.0    229.7    63.7    34.1     56.1    44.1     40.4    218.8   PASS
   rclk_a                       2140    137.0    181.4    44.4    19.4        -       -        -        -   PASS
   rclk_b                       2140    116.7    165.0    48.3    24.3        -       -        -        -   PASS

Build B read 245.2 to 321.0 ps and 63.5 ps with credit on the same report.

Its sign-off failed on two faults of the flow::

   ERROR rtl   yosys exited with 1: final.v:171619: ERROR: Cannot add cell `\core_clk_trunk_1' because a
               signal with the same name was already created
   FAIL  slack fail hold/shift/FF: -0.002164 ns (at least 0), scan_in[7] to phy_wr_data_b[229]$_DFF_P_/SI

The structure named each buffer's output net after the buffer, which Verilog
does not allow, so every check that reads the netlist stopped (rtl,
structure, crossings, equiv, gatesim, power, ir) and the two trunk nets had
no parasitics. The nets now take a ``_net`` suffix, and so do the ring delay
nets at the top. The hold miss comes from the reference of the scan inputs.
Sign-off counts them in shift from scan_clk's mean arrival over every
register, which the rclk trees (about 150 ps) pull about 15 ps before
``core_clk``'s mean, while the flow repaired them from ``core_clk``'s mean.
The flow now takes its minimum from the difference of the two means.
Setup at sign-off was +15.3 ps.

First top
---------

The top placed with +30.1 ps of setup. The structure put the four partition
pins within 2.3 ps of each other (187.3 to 189.6 ps late) and padded the
top's branches to mid-ranges of 414.9 to 431.9 ps. The tree stage missed
setup by 52.7 ps on functional chain ends (``u_channel0/scan_out[3]`` to
``scan_out[3]``: 347.5 ps inside the partition, then 202.2 ps on one
repeater across ch1, where no repeater can stand). Nobody samples scan_out
in the functional mode, so its output delay there was set to 0 for the
second and third tops, and the chain end kept the whole cycle. That change was taken back: sign-off's sdc check
requires at least 100 ps outside on every output (``output_delay/func:
scan_out[0] ... [0, 0] ns as written at SS (min at most 0, max at least
0.1)``), so the chain ends of ch0 and ch3 must meet 100 ps outside in the
layout.

The global route had no overflow, as the experiments showed. Repair after it
stopped::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_engine\[1\].u_clock_gate.u_cell/ENA' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net g_engine\[1\].u_clock_gate.enable

The structure had fixed its clock gates as dont-touch. They are now only
fixed in place.

Second partition
----------------

With both faults mended the partition was built again from its placed
database (flow of commit 95573eb). The scan inputs were held from 23.5 to
31.0 ps before ``core_clk``'s mean arrival (FLW-0146), and the global route
repaired to +12.1 ps of setup and +11.1 ps of hold. Its sign-off passed
slack in every mode and corner (33 of 33, shift hold at FF included), and
failed electrical::

   fail slew/func/SS: 11 pins over; worst _49501_/A2 0.3334 ns (at most 0.32)

Nine of the pins hang on one net of 52 loads (``net4509``, a ``BUFx10``
placed by repair), which detailed routing took past the limit. The bench
check failed as well, because the sign-off run read a bench that was being
edited at the time; its result is not counted. The clock came out later
than in the first build, with one leaf of the training clock tree at
52.7 ps (``clkbuf_leaf_60_training_clock``)::

   core_clk (partition share)   6702    192.6    260.8    68.2    35.4     60.4    45.7     42.1    248.4   FAIL

The partition now goes to GDS from the functional ECO on its routed database
(``make backend-channel`` sets ``FINISH_FROM=eco-func``). The ECO found one
slew violation in its own view of the extracted wires and buffered it::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO FLW-0090] 1 cells new, resized or moved; 2 nets to route again
   [ERROR DRT-1231] Pin u_buffer_b.entry_data\[1497\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0099] attempt 1: 1 pins without access point; wires of 104 nets of 57 cells around them come off

The stage's retry took the wires of the 104 nets around that pin off and
routed them again. Detailed routing went from 596 violations to 71 after the
fourth pass and kept 71 to its last, so the ECO did not converge; the
stage writes its database regardless, and sign-off's DRC judges the
result.
The partition's LEF view was unchanged by the ECO and its Liberty views
changed, so the top was built again on them.

Second top: the pattern stores' pins
------------------------------------

On the second partition's views the top's tree stage met timing (setup
+6.4 ps, hold +9.8 ps), and its global route had no overflow and repaired to
setup -9.6 ps and hold +10.5 ps. Detailed routing then stalled::

   [INFO DRT-0199]   Number of violations = 34280.
   [INFO DRT-0199]   Number of violations = 19886.
   [INFO DRT-0199]   Number of violations = 14588.
   [INFO DRT-0199]   Number of violations = 13895.
   [INFO DRT-0199]   Number of violations = 13806.

All but 34 of the 13,806 violations lay between x 330 and 334 um, at the
pin edge of the two pattern stores (``Metal Spacing`` and ``Short`` on the
store data nets against the eye map beside it). On the derived outline the
macro row had been drawn with halos between the eye-map pairs and between
the stores and the ch2 pair, and what was left put the stores' pin edge
0.03 um from the ch1 eye maps, so the engines' wires had no channel to reach
the stores' 776 pins. The GRT overflow of the first top at x 333 um (M6) had
the same cause.

The eye-map pairs and the stores meet at edges without pins, so the halos
between them are not needed. The floorplan now sets those edges 0.4 to
1.8 um apart, which leaves the stores' pin edge a channel of 7.8 um
(FLW-0148), close to the 8 um of the previous outline. The floorplan check
(``scripts/check_floorplan.py``) now holds that channel to at least 6 um and
failed on the old placement::

   MISS  pattern store g_engine\[0\].u_store.u_macro faces a pin channel of 0.03 um (at least 6.0 um)
   MISS  pattern store g_engine\[1\].u_store.u_macro faces a pin channel of 0.03 um (at least 6.0 um)

Its check of the stacked stores had also failed since the stores were set
one row-grid step apart, and it now allows that step.

Third top
---------

With the stores' channel open the top was placed again (+7.9 ps of setup
with ideal clocks, against +30.1 ps before) and its tree stage met timing (setup
+5.2 ps, hold +9.7 ps). The clock structure at that stage, on placement
estimates, with the partition's own tree from the signed-off partition
(``scripts/report_clocks.tcl``, SS)::

                                  with derates, ps                           without derates, ps
   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk top registers       4077    333.5    449.5   115.9    51.7     83.6    77.0     55.7    428.1   PASS
   u_channel0/core_clk pin         -    164.4    189.8
   u_channel3/core_clk pin         -    162.7    187.9
   core_clk both levels            -    333.5    450.6   117.1       -    110.6    78.1     75.0    429.2   FAIL

Insertion across both levels is 450.6 ps against 600 ps (681.9 ps on the
previous outline's routed top), and skew with credit is 110.6 ps against
100 ps (161.2 ps before). The four partition pins stand within 2.1 ps.

The global route had no overflow, but after repair setup stood at
-484.1 ps (TNS -21.2 ns, 60 endpoints), so the flow did not start detailed
routing::

   [INFO FLW-0030] worst setup slack -484.1 ps, worst hold slack 11.9 ps
   [ERROR FLW-0031] timing is not within -150.0 ps (setup) and -83.3 ps (hold), so detailed routing is not started

The worst paths start at ``u_channel3/reg_ack`` and other outputs of ch3's
inner edge and end at the register block in the centre. Their first
repeater, placed by repair in the band under ch2 (``wire14592`` at x 530,
y 1.35 um), drives a net that the global route laid along the band on M2
and M3 for 476 um to reach a point 70 um away, and the next buffer takes
715 ps. The second top, on the old macro row, had repaired to -9.6 ps at the
same stage, so the band's routing varies between runs rather than holding
these wires. The cure that follows is the one ``runs/top_new_outline.rst``
named: keep repair buffers out of the band and the strip over the
partitions, so that repair places the repeaters of wires that cross a
partition in the channels and the centre and the wire itself runs over the
partition on M6. Two quick attempts to fence the port buffers over each
partition in an exclusive region both failed at placement, and neither is in
the flow::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.
   [ERROR RSZ-0025] max utilization reached.

The first put the fences in at the pin stage, before global placement; the
second added them at the first legalization after it, where the resizer then
counted the fenced rows as used.

The signed-off partition (after the ECO), from ``scripts/report_floorplan.py``
and the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build B (stock tree)
     - With the structure
   * - setup, hold at sign-off
     - +3.1 ps, +2.5 ps
     - +16.2 ps, +5.9 ps
   * - ``core_clk`` insertion, skew with credit
     - 321.0 ps, 63.5 ps
     - 260.9 ps, 60.3 ps
   * - utilization on the routed database
     - 58.3%
     - 58.1%
   * - SLVT share
     - 9.6%
     - 9.8%
   * - IR drop VDD, VSS
     - 0.53%, 0.70%
     - 0.53%, 0.70%
   * - power at TT
     - 41.4 mW
     - 41.4 mW

Fourth top: repair kept out of the band and the strip
-----------------------------------------------------

Change (``flow/hte_top/settings.tcl``): after every legalization at the
top, each movable cell in the band or the strip over a partition that joins
anything but that partition, its port buffers and the cells beside them is
moved 3 um past the partition's edge on the side of its other pins, at their
mean height, and legalized again. On the third top's global-route database
this found 199 such cells (146 placement repeaters, 50 global-route
repeaters, 3 hold buffers) and left none after one round. The hold buffers of
the port paths (968 there) stay in the band.

The top was placed again with the change (``make stitch-top``, 4 threads)
and taken through the back end at 8 threads::

   [INFO FLW-0149] cells moved out of the band and the strip in 1 rounds, 0 left there
   placement:    worst slack max 30.05 (ps), 0 endpoints fail setup
   tree stage:   setup +5.4 ps, hold +9.7 ps
   global route: 0 overflow
   [INFO FLW-0030] worst setup slack -28.4 ps, worst hold slack 2.3 ps
   detailed route: [INFO DRT-0199]   Number of violations = 0.

Setup at global route went from -484.1 ps (third top) to -28.4 ps (TNS
-61.1 ps), and the worst paths are the functional chain ends of ch0 on
``rclk_b`` (``scan_out[2]``, ``scan_out[3]``): from the partition's pin at
ch0's inner edge to the north port in the centre the wire crosses ch1, and
three BUFx12f stages take 50, 148 and 140 ps.

Sign-off (``signoff run``, 6 threads, build ``build/alt``)::

   SIGNOFF FAIL hte_top (not signed off): 23 passed; failed: macros, ir, goals; open: slack, clocks, electrical

Routing, DRC, LVS, placement, power, crossings, equivalence, the bench and
the SDC checks passed; ``ir`` and ``goals`` failed only because their
pending rows no longer had anything to hold (drop 1.21%, die area in its
goal), and the rows are gone. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func SS
     - -58.2 ps, 55 endpoints, TNS -0.893 ns
     - ``g_engine[1]`` pattern word into ``u_channel3/trn_pattern``: the
       crossing over ch2 ends in a BUFx10 driving 50.5 fF, 160 ps of wire
       and 485 ps of slew at the pin
   * - slack, output setup func SS
     - -42.6 ps, 4 endpoints
     - ch0's functional chain ends into ``scan_out[2]`` and ``[3]``
   * - slack, hold shift SS
     - -6.6 ps, 1 endpoint
     - ``scan_in[35]`` into ``u_ring_node.a_data[28]/SI``
   * - electrical, slew
     - 327 pins over 0.32 ns at SS (87 at TT, 113 at FF)
     - ``test_mode``'s net, 0.59 ns: one port buffer to the four partitions
       and the clock muxes over 588 um, which the flow holds as a constant
       and the resizer therefore leaves alone; long nets of high fanout
       (``u_registers.access_address[0]``'s branch to 72 pins, 0.48 ns)
   * - clocks, slew TT
     - 65.6 ps against 60 ps, 26 pins
     - a leaf of the register block's clock
   * - macros, lef/hte_channel
     - 11 differences
     - the top was placed on the placed partition's abstract, whose
       obstructions on eleven layers end at 112.968 um, against 112.969 um in
       the routed partition's; the top's back end reads the routed views
       but the database keeps the first master

Fixes put in the flow for the next top, none of them built yet: the top is
placed on the routed partition's views (``Makefile``, ``place-top``), so the
partition's master in the top's database is the one handed off;
``test_mode`` is released from its case analysis for the tree stage's
repair at the top (``flow/scripts/scan_controls.tcl``); the functional ECO
does the same for its own repair and sizes up the tree cell of any register
clock pin over 80 ps at SS (``flow/scripts/eco.tcl``).

The functional ECO on the routed database (``ECO_REROUTE=nets``, 5
threads) repaired 211 nets for slew with 54 buffers and took setup from
-58.2 ps to -42.6 ps (the chain ends of ch0), with 112 cells new or changed
and 260 nets to route again::

   [INFO RSZ-0034] Found 215 slew violations.
   [INFO RSZ-0038] Inserted 54 buffers in 211 nets.
   after repair
   worst slack max -42.6
   worst slack min 5.1

Its detailed route was stopped in its first pass (1,204 violations at 30%):
together with the fifth top's detailed route it had filled the machine's
47 GB, and both had stalled. The ECO was not run again in this build.

Measured on the routed database with extracted wires (SS), the top's
utilization is 51.5% (19,749 of 38,376 um2, target 52% within 2 points) and
its SLVT share 6.8% (``scripts/report_floorplan.py``). The clocks across
both levels (``scripts/report_clocks.tcl``)::

                                  with derates, ps                           without derates, ps
   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk top registers       4077    356.6    489.0   132.4    68.6    111.9    90.3     79.7    465.7   FAIL
   u_channel0/core_clk pin         -    168.5    194.1
   u_channel3/core_clk pin         -    161.1    186.0
   core_clk both levels            -    353.8    489.0   135.2       -    129.0    93.3     90.2    465.7   FAIL

Routed, the top's own tree reads 465.7 ps late against 428.1 ps on the
global route's estimates, and skew with credit across both levels 129.0 ps
against 110.6 ps. At the global route the early and late ends of the top's
own registers were both leaves of one clock gate's tree (the write-back's),
from 379 ps to 428 ps late without derates: its group of registers ran from
x 253 to 318 um across three channels of the macro row and under and over
two eye maps, because the row's height was taken from the pattern stores,
which reach 6.5 um lower and 5.3 um higher than the eye maps, and its tap
stood at the group's corner.

Flat timing (``scripts/report_flat_timing.sh``, both signed-off netlists and
SPEF, func at SS) first read -781.6 ps: the top's pattern-steering
multicycle names the partitions' pattern pins with ``-to``, which in the
flat netlist are hierarchical pins, so the exception matched nothing
(Warning 1551) and the select paths were timed in one cycle. The script now
gives that exception again through those pins, and reads::

   func   SS     setup      -268.4     -26867.4        441  FAIL    u_channel3/u_pattern_queue.word[1][14]$_DFFE_PP_/D
   func   SS     hold         24.5          0.0          0  PASS    g_engine[0].u_engine.word[110]$_SDFFE_PP1P_/SI

The flat path is the hierarchical one (-58.2 ps) continued into ch3: the
crossing wire reaches the pin with 185 ps of slew, and the partition's own
hold buffer behind the pin (``hold6750``, HB4) then takes 496 ps. The
partition's timing view gives that pin a scalar setup constraint written with
ideal input slew, so hierarchical timing cannot see it. The partition's
pins need a transition limit in their view, which the top's repair then
holds; this is not done yet.

Fifth top: the top's register groups by the macros beside them
--------------------------------------------------------------

Change (``flow/scripts/clock_structure.tcl``): a register of the top counts
as in the macro row only within the height of the macro nearest to it in x,
so registers under and over the eye maps join the groups below and above
the row, and each channel of the row is a group of its own. From the fourth
top's placement (same ``3_stitch.odb``), at 8 threads::

   tree stage:   setup +5.6 ps, hold +9.2 ps
   global route: 0 overflow
   [INFO FLW-0030] worst setup slack 8.7 ps, worst hold slack 10.0 ps

The clocks on the global route's estimates (SS), against the fourth top's
at the same stage::

                                  with derates, ps                           without derates, ps
   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk top registers       4077    347.5    434.8    87.3    22.6     64.4    48.3     37.7    414.1   PASS
   core_clk both levels            -    347.5    450.6   103.1       -     96.7    63.4     60.3    429.2   PASS
   fourth top, both levels         -    333.5    450.6   117.1       -    110.6    78.1     75.0    429.2   FAIL

The top's own registers' late spread fell from 51.7 ps to 22.6 ps, and skew
with credit across both levels from 110.6 ps to 96.7 ps. The fourth top lost
18.4 ps of that figure between its global route and its routed database, so
the fifth top's routed figure decides whether the target holds.

Its detailed route was stopped to make room for the sixth top, which
carries the same grouping with the other fixes.

Sixth top: every fix of the fourth top's sign-off
-------------------------------------------------

Changes, all in the flow: the top placed on the routed partition's views
(``Makefile``, so the partition's master in the top's database is the one
handed off); the register groups of the fifth top; ``test_mode`` released
from its case analysis for the tree stage's repair at the top; repair at the
top aiming 20% under the slew limit (``repair_slew_margin``); the ring
chain's scan input timed from ``ring_clk`` (the first attempt gave the port
two input delays with reference pins, which OpenSTA refuses, and each scan
input now gets one clock). Placement at 4 threads, the back end at 8::

   placement:    worst slack max 17.95 (ps), 0 endpoints fail setup
   [INFO FLW-0146] scan inputs held from -0.0 ps before their clock's mean arrival, 1 of them on a clock other than core_clk
   tree stage:   setup +5.6 ps, hold +9.7 ps
   global route: 0 overflow
   [INFO FLW-0030] worst setup slack -40.0 ps, worst hold slack 8.1 ps
   detailed route: [INFO DRT-0199]   Number of violations = 0.   (45 min)

The one endpoint over at global route is again ch0's chain end into
``scan_out[2]``: after the partition's 315.7 ps to its pin, the wire crosses
ch1 (149.0 ps) and then runs from the centre's west edge to the north port
(152.6 ps). The scan ports stand at the middle of the north edge; those of
ch0 and ch3 belong nearer their partitions.

Routed, with extracted wires (SS)::

                                  with derates, ps                           without derates, ps
   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk top registers       4077    363.8    452.4    88.6    30.1     69.4    47.9     40.3    430.8   PASS
   u_channel0/core_clk pin         -    161.9    186.8
   u_channel3/core_clk pin         -    158.9    183.7
   core_clk both levels            -    351.7    452.4   100.7       -     94.5    60.7     57.5    430.8   PASS

Skew with credit across both levels is 94.5 ps against 100 ps and
insertion 452.4 ps against 600 ps (129.0 ps and 489.0 ps on the fourth top,
routed). The top's own registers spread 30.1 ps late (68.6 ps before).
Utilization is 51.8% (19,879 of 38,376 um2) and the SLVT share 6.8%.

Its ``signoff`` run (8 threads) had not finished when this record was
written (the checks still running, among them clocks, DRC, sdc and mutants,
were not recorded). Of those that had ended::

   PASS  placement, structure, crossings, grid, design, equiv, parasitics, corners,
         coverage, bench, lvs, power, gatesim, routing, rtl, ir
   OPEN  slack        37 of 39 items passed
         fail setup/func/SS: -0.052497 ns, g_engine[1].u_engine.word[7]$_SDFFE_PP0P_/QN to u_channel3/trn_pattern[7]; 30 of 16465 endpoints miss
         fail output_setup/func/SS: -0.066954 ns, u_channel0/scan_out[2] to scan_out[2]; 1 of 4893 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 109 pins over; worst wire14696/A 0.3897 ns (at most 0.32)
   FAIL  macros       15 of 16 items passed
         fail pending/*: nothing fails under the pending row hte_top:macros: remove the row

The partition's abstract now matches (the row is removed), hold is met in
both modes at every corner, and slew misses fell from 327 pins to 109. What
remains is the wires that cross a partition: the pattern bus into ch3
(-52.5 ps, 30 endpoints) and ch0's chain end to the north port
(-67.0 ps), and the repeaters of such wires, whose input slew reaches
0.39 ns. Those need the partitions' pin transition limit and scan ports
nearer ch0 and ch3.

Seventh top: partition input slew budget and scan ports by their partitions
---------------------------------------------------------------------------

Changes: every data input of the partition's timing views carries a
``max_transition`` of 80 ps (``flow/scripts/views.tcl``; design plan,
Partition port budgets, Input slew), and each partition's scan ports stand on
the north edge above its inner edge (``flow/hte_top/pins.tcl``). The sixth
top's routed layout, timed with its sign-off extraction on the new views, had
1,163 partition pins over 80 ps and 487 over the 0.32 ns limit, up to 1.11 ns
at ``u_channel3/scan_in[7]``: no limit applied at a partition pin, so neither
repair nor sign-off saw them. The first placement stopped on
``[ERROR RSZ-0025] max utilization reached`` (placement repaired timing at
80%, which counts the partitions and SRAMs); it now uses the top's 95%.
Placement at 4 threads, the back end at 8::

   placement:    worst slack max 12.71 (ps), 0 endpoints fail setup
   tree stage:   worst slack max 5.7, worst slack min 9.4
   global route: worst slack max -111.0 before repair
                 [INFO RSZ-0034] Found 286 slew violations.
                 [INFO RSZ-0038] Inserted 378 buffers in 285 nets.
                 repair_timing from -510.275 to -236.748 (ps), 677 endpoints
   [INFO FLW-0030] worst setup slack -227.5 ps, worst hold slack 1.2 ps
   [ERROR FLW-0031] timing is not within -150.0 ps (setup) and -83.3 ps (hold), so detailed routing is not started

ch0's chain ends now meet with room (``scan_out[0..3]`` +105.0 to +189.4 ps
at global route, -40.0 ps on the sixth top). The slew repair after global
routing, however, took the worst path from -111.0 ps to -510.3 ps. The
worst paths cross ch2 between the centre and ch3 (``u_channel3/trn_cnt_valid``
into ``u_sequencer.engine_channels[1]``, -227.5 ps, with 414.8 ps on one
BUFx16f stage; ``core_rst_n`` into ch3, 633.4 ps on one stage). Their
crossing nets, made by the repair and routed incrementally, hold no M6 in
their guides (``route.guide``): ``net19876`` and ``net16162`` run up the
channel, along the strip on M2 and M3 and down again (bounding box up to
y = 137.4 um). On the sixth top the same crossing went round through the
band on M2 (y 0 to 1.7 um). Over all nets the guides still hold 26.8 mm of
M6 over ch1 and 26.1 mm over ch2, so M6 over a partition is open to the
router; which crossings it takes round the partition on M2, where no repeater
may stand, is not understood.

Reading the global router's source suggested that it merges a block's
obstructions on one layer into one rectangle, which would have blocked M6 over
each partition. The source read was an older version: the resource counts of
the eighth top show that the partition's M6 obstructions cost 14,130 of
1,422,254 M6 resources, about their own rows. The partition's abstract now
gives no obstruction on M6, its straps standing as the VDD and VSS pins that it
already carries (``drop_pin_obstructions`` in ``flow/scripts/abstract.tcl``,
which stops the flow on an obstruction that the pins do not cover;
``tests/flow/run_checks.sh`` case ``uncovered_obstruction``). The eighth top
carries it; the change is kept for the capacity, not as the cause's fix.

Eighth top: the seventh's changes on the abstract without M6 obstructions
-------------------------------------------------------------------------

The partition's views are those of the seventh top (every data input at
80 ps) with the abstract's M6 obstructions dropped; the partition's layout
and timing are unchanged. Placement at 4 threads, the back end at 8::

   placement:    [INFO RSZ-0034] Found 158 slew violations.  worst slack max 9.00 (ps), 0 endpoints fail setup
   tree stage:   worst slack max 5.4, worst slack min 9.8
   global route: 0 overflow, 1,422,254 M6 resources (1,408,124 on the seventh top)
                 worst slack max -89.0 before repair
                 [INFO RSZ-0034] Found 264 slew violations.
                 [INFO RSZ-0038] Inserted 356 buffers in 263 nets.
                 repair_timing from -157.150 to +15.154 (ps), 519 endpoints
   [INFO FLW-0030] worst setup slack 3.7 ps, worst hold slack -1.3 ps

The slew repair again costs the worst path (-89.0 ps to -157.2 ps, into
ch0's pattern pins), but far less than on the seventh top, and timing repair
then closes it. The crossing of ``u_channel3/trn_cnt_valid`` still goes round
ch2 through the band on M2 (``net20234``: 132.2 um of M2, 16.5 um of M6,
y from 0.57 um); it is repeated by BUFx16f cells at both channel edges. M6
guides over ch1 and ch2: 30.2 mm and 30.4 mm (26.8 mm and 26.1 mm on the
seventh top).

Detailed routing (8 threads, 60 min) ended with ``[INFO DRT-0199] Number of
violations = 0.`` The eighth top went to GDS from its detailed route, with
no ECO. Routed, with extracted wires (SS, ``scripts/report_clocks.tcl``)::

                                  with derates, ps                           without derates, ps
   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk top registers       4077    360.5    449.3    88.8    29.2     69.0    48.4     40.1    427.9   PASS
   u_channel0/core_clk pin         -    159.4    184.1
   u_channel3/core_clk pin         -    157.6    182.3
   core_clk both levels            -    350.4    449.8    99.4       -     93.1    59.6     56.3    428.4   PASS

``scripts/report_floorplan.py`` on the routed database: utilization 52.4%
(20,096 of 38,376 um2), SLVT share 6.5%, channels 10.368 um, outline 5:1,
all PASS.

Its ``signoff`` run (12 threads, 46 min, recorded in ``runs/signoff.csv``)::

   SIGNOFF FAIL hte_top (not signed off): 26 passed; failed: clocks; open: slack, electrical
   PASS  lock, size, structure, crossings, design, equiv, parasitics, corners, placement,
         grid, bench, power, macros, coverage, gatesim, rtl, ir, routing, lvs, mutants,
         drc, exceptions, constrained, sdc, levels, goals
   FAIL  clocks       13 of 14 items passed
         fail pending/*: nothing fails under the pending row hte_top:clocks: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 71 pins over; worst u_channel3/trn_pattern[218] 0.3834 ns (at most 0.08)
   OPEN  slack        36 of 39 items passed
         fail setup/func/SS: -0.044504 ns, g_engine[0].u_engine.word[159]$_SDFFE_PP0P_/QN to u_channel0/trn_pattern[159]; 22 of 16465 endpoints miss
         fail hold/func/FF: -0.002035 ns, g_channel[1].u_writeback.beats_a[52]$_DFFE_PP_/QN to g_channel[1].g_group[0].u_eyemap.u_macro/wd_in[52]; 2 of 16451 endpoints miss
         fail hold/shift/FF: the same path

The clocks check itself passed (the fourth top's clock-pin slew at TT is met),
and its only failure is the pending row that no longer fails, which is now
removed; with it the verdict is ``SIGNOFF OPEN`` on slack and electrical.
Against the sixth top: output setup now passes (ch0's chain ends, -67.0 ps
before), setup is -44.5 ps (-52.5 ps), and slew misses fall from 109 pins to
71. Of the 71, 64 are repeater inputs over 0.32 ns on wires that go round a
partition and 7 are partition inputs over their 80 ps budget: five of ch3's
pattern pins (0.26 to 0.38 ns) and ``test_mode`` at ch0 and ch3. On the
sixth top's layout 1,163 partition inputs had been over 80 ps. The worst
setup path is the pattern bus from ``g_engine[0]`` across ch1 into ch0: 636
ps from the engine's clock pin to the pin, against the 550 ps that the budget
gives the top, 145.5 ps of it on one BUFx16f stage that drives 43.8 fF; the
slew at ch0's pin is 27 ps. The two hold misses at FF are 2.0 ps at an eye
map's write-data input.

What is left for the scripted ECO on the routed database (not run for lack of
time in this session): the 71 slew pins and the 22 setup endpoints, which are
the classes that the functional ECO repairs, and the FF hold at the SRAM
input. The wires that go round a partition on M2 remain the cause of most of
them.

Ninth top
---------

The eighth top rebuilt from an empty build folder, going to GDS from its
functional ECO, with its sign-off and flat timing, is recorded in
``runs/clean_rebuild.rst``.
