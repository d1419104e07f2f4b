Both levels from an empty build folder, with the top's functional ECO
======================================================================

Every run below started from an empty ``build/``, from committed files only,
at commit 4bb3d13 (the flow of commit 7474e1b, changed since only in comments
and in the top now going to GDS from its functional ECO). It is the ninth top
of ``runs/structure_builds.rst``. Commands::

   make -j2 backend-channel      # stopped: make's jobserver ran views before finish
   make backend-channel          # partition to GDS and views (8 threads, ECO at 5)
   make backend-top              # top placed, to GDS through its functional ECO, and views
   make -f flow/backend.mk LEVEL=hte_channel OUT=build/backend/hte_channel \
        SIGNOFF_OUT=build/signoff/hte_channel NUM_CORES=6 signoff

``make -j2`` is not usable for the back end: the sub-make inherits the job
slots and runs ``finish`` and ``views`` side by side, so the views stage stops
on a missing ``6_final.odb`` (``stage: missing input``). The serial command
then went on from the stages already built.

Partition
---------

The partition reproduced the build of record stage for stage: global route
+12.1 ps setup and +11.1 ps hold, 755 delay cells at hold endpoints, detailed
route with no violation, and a functional ECO that buffered one net::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [ERROR DRT-1231] Pin u_buffer_b.entry_data\[1497\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0099] attempt 1: 1 pins without access point; wires of 104 nets of 57 cells around them come off
   [INFO DRT-0199]   Number of violations = 596.
   ...
   [INFO DRT-0199]   Number of violations = 71.

As before, the ECO's detailed route stays at 71 violations from its fourth
pass to its last, so it does not converge; sign-off's DRC and routing checks
judge the result and pass it. Wall time from the empty folder to the
partition's views: 6 min to the stitched placement (4 threads), then 1 h 51
min for the back end, of which the ECO took 49 min (its detailed route re-checks
the whole partition, 9 min for its first pass).

``scripts/report_clocks.tcl`` and ``scripts/report_floorplan.py`` on the
partition's ``6_final.odb`` gave the figures of the build of record to the
tenth of a picosecond: ``core_clk`` 192.8 to 260.9 ps, 60.3 ps of skew with
derates and credit against the 60 ps share (FAIL by 0.3 ps, 42.0 ps without
derates), rclk_a 43.3 ps and 170.7 ps, rclk_b 49.0 ps and 169.5 ps,
utilization 58.1%, SLVT 9.8%.

Its ``signoff`` run (6 threads, 24 min 34 s) ended::

   SIGNOFF PASS hte_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.016178 hold_slack_ns=0.005859 ... power_mw=41.38 ...

with every figure equal to those already in ``runs/signoff.csv``, which its
``--record`` left unchanged.

Top
---

The top also reproduced the eighth top to the stage: placement +9.00 ps,
tree stage +5.4 ps setup and +9.8 ps hold, global route -89.0 ps before
repair and +3.7 ps setup, -1.3 ps hold after it, and a detailed route (8
threads, 51 min) that ended with no violation. ``make backend-top`` took
2 h 21 min in all, placement to views.

Its functional ECO (``flow/scripts/eco.tcl``, 5 threads) read the routed
layout's SPEF and found the eighth top's sign-off misses::

   worst slack max -44.5
   worst slack min -2.0
   [INFO RSZ-0034] Found 75 slew violations.
   [INFO RSZ-0038] Inserted 47 buffers in 75 nets.
   [INFO RSZ-0094] Found 32 endpoints with setup violations.
   [INFO RSZ-0051] Resized 39 instances: 4 up, 0 up match, 0 down, 35 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   after repair
   worst slack max 5.2
   worst slack min 5.1
   [INFO FLW-0090] 87 cells new, resized or moved; 201 nets to route again

Its detailed route converged: 2,470 violations at the end of the first pass
(22 min, which re-checks the whole top), then 274, 222, 1, 1 and 0, with no
pin left without access. The layout's extraction after that route gave::

   after the ECO's route
   worst slack max -47.8
   worst slack min 3.6

Hold is met, but setup is lost again on the same class of path: the pattern
bus from ``g_engine[0]`` into ch0, now at ``trn_pattern[243]``. The repair
buffered that net for slew with a BUFx2 (L) at the west side of the centre,
which it sized against an estimated straight wire; routed, the BUFx2 drives
32.5 fF at 162.7 ps of slew and the stage after it takes 165.5 ps. The ECO's
repair estimates each net it makes or changes from placement, while the
crossing nets route with climbs to the strip (next section), so one ECO round
on a crossing net does not hold. Not tried in this build: a second round on
the ECO's own extraction, or sizing every driver of a crossing net against its
routed length.

Routed, with extracted wires (SS, ``scripts/report_clocks.tcl``)::

                                  with derates, ps                           without derates, ps
   clock                       sinks    early     late     l-e  spread credited     l-e credited     late
   core_clk top registers       4077    361.0    450.2    89.2    29.8     69.7    48.8     40.7    428.8   PASS
   core_clk both levels            -    350.3    450.2    99.9       -     93.7    60.0     56.9    428.8   PASS

``scripts/report_floorplan.py`` on the routed top: utilization 52.4% (20,101
of 38,376 um2), SLVT share 6.6%, channels 10.368 um, outline 5.0000:1, all
PASS. The picture ``runs/hte_top_routed.png`` is drawn from this database by
``scripts/layout_picture.py``.

Why crossing wires go round a partition
---------------------------------------

Read on the ninth top's global route (``5_1_grt.odb``, route guides by
layer; scripts not kept):

- ch0's pattern bus leaves the steering gates beside the centre at x = 243
  um and crosses ch1 on M6 (114 to 146 um of M6 a net, straight at its own
  height) into BUFx2 port-path cells in the ch0 | ch1 channel at x = 120 um.
  The drivers across ch1 are mostly BUFx3 (L); the failing
  ``trn_pattern[159]`` has two BUFx16f, and its crossing climbs to the strip
  (y up to 136.2 um) on 34 um of M3 and 17 um of M5 before its 116 um of M6.
- ch3's ``trn_pattern[218]`` goes round ch2 through the strip on 126 um of
  M2 and 49 um of M3, driven by one BUFx16f in the channel west of ch2.
- ch3's 493 signal pins on its inner edge are on M4 and evenly spread, 38 or
  39 in every 10 um from y = 10 to 130 um. M6 has 156 tracks in 10 um (pitch
  0.064 um), so the crossing bus asks for about a quarter of them.
- The global router counts 1,422,254 M6 resources with no reduction; at the
  end, M6 carries 30.1% of its resources and M2 28.8%, with no overflow
  (nine extra iterations removed the first pass's overflow).

One experiment, on a copy of the tree stage's database (``global_route``
alone, 3 threads): the band and the strip given a region adjustment of 0.9 on
M2 and M4, so that no cheap horizontal track remains round a partition.

=============================  ================  ==============================
figure                         as built          band and strip M2, M4 at 0.9
=============================  ================  ==============================
M2 guides, um                  238,415           204,991
M6 guides, um                  248,227           311,126
worst setup before repair, ps  -89.0             -134.4
worst hold before repair, ps   -10.7             -32.7
=============================  ================  ==============================

The closed band moved 63 mm of wire onto M6, but the crossings still went
round: ``trn_pattern[188]`` into ch3, straight across ch2 on 124 um of M6 as
built, rose to the top edge (y = 140.9 um) on 94 um of M3 and 79 um of M5 and
became the worst path (a BUFx3 driving it, 422 ps on one stage). So the
detours do not come from cheap M2 in the band and the strip: the router
takes the crossing nets off M6 over the partition during its overflow
iterations even though the bus needs a quarter of those tracks. What
removes M6 capacity over a partition in the router's own grid was not found;
the adjustment was not taken into the flow.

Top sign-off
------------

Its ``signoff`` run (12 threads, 35 min 17 s, recorded in
``runs/signoff.csv``)::

   SIGNOFF OPEN hte_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock, size, design, structure, equiv, parasitics, corners, placement, crossings, grid,
         bench, coverage, power, routing, gatesim, rtl, ir, lvs, macros, mutants, drc, clocks,
         exceptions, constrained, sdc, levels, goals
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 26 pins over; worst place10760/A 0.3568 ns (at most 0.32), wire19971/A 0.351 ns (at most 0.32)
         fail slew/func/TT: 6 pins over; worst wire19927/A 0.3428 ns (at most 0.32), wire20222/A 0.3302 ns (at most 0.32)
         fail slew/func/FF: 3 pins over; worst wire19927/A 0.3417 ns (at most 0.32), wire20222/A 0.3293 ns (at most 0.32)
         (the same in shift)
   OPEN  slack        38 of 39 items passed
         fail setup/func/SS: -0.047816 ns (at least 0), g_engine[0].u_engine.word[243]$_SDFFE_PP0P_/QN to u_channel0/trn_pattern[243]; 4 of 16465 endpoints miss, by 0.08721 ns in all

The four setup endpoints at SS: ``u_channel0/trn_pattern[243]`` from
``g_engine[0]`` (-47.8 ps), ``u_channel3/trn_pattern[27]`` (-30.9 ps) and
``[42]`` (-1.7 ps) from ``g_engine[1]``, and
``u_registers.acknowledge_data[0]`` from ``u_registers.access_address[10]``
(-6.8 ps). All 26 slew pins are repeater inputs (``place*``, ``wire*``); no
partition input is over its 80 ps budget. Against the eighth top: hold goes
from -2.0 ps at FF to met at every corner (+3.6 ps), slew misses from 71
pins to 26, setup endpoints from 22 to 4, and the worst setup from -44.5 ps
to -47.8 ps. Static IR drop is unchanged, 0.89% on VDD and 0.96% on VSS.

Flat timing
-----------

``scripts/report_flat_timing.sh`` on both sign-off netlists with sign-off's
SPEF of each level, each partition's SPEF read under its instance::

   mode   corner check      WNS ps       TNS ps  violators  verdict worst endpoint
   func   SS     setup       -69.0      -1054.6         90  FAIL    u_channel0/u_pattern_queue.word[2][243]$_DFFE_PP_/D
   func   SS     hold         20.0          0.0          0  PASS    u_sequencer.trn_cmp_start[3]$_SDFF_PN0_/SI
   func   FF     setup       200.7          0.0          0  PASS    u_channel3/u_write_level_b.words[1]$_SDFFCE_PP0P_/D
   func   FF     hold          3.6          0.0          0  PASS    u_sequencer.trn_tap_load[1]$_SDFF_PN0_/SI
   shift  SS     setup      3365.1          0.0          0  PASS    u_channel2/phy_wr_data_a[263]$_DFF_P_/SI
   shift  SS     hold         24.3          0.0          0  PASS    u_channel0/u_capture_a.data[76]$_DFF_P_/SI
   shift  FF     setup      3618.9          0.0          0  PASS    scan_out[29]
   shift  FF     hold          5.4          0.0          0  PASS    u_channel3/u_capture_a.data[197]$_DFF_P_/SI

The flat setup miss is the hierarchical one carried on into the partition:
the same bit of the pattern bus, ``trn_pattern[243]`` into ch0, ends at the
pattern queue's register behind the pin. The flat figure is 21 ps worse;
one cause is known: the view gives the pin one setup figure taken at ideal
input slew, while the flat run times the port path inside the partition with
the slew that the top delivers (Partition port budgets, Input
slew). The share of each cause in the 21 ps was not measured. The bit closes at both
levels only when the crossing wire is fast enough; no separate fix is owed to
the flat figure. Flat hold is met in both modes at both corners.

Per-channel report and views
----------------------------

``scripts/collect_views.sh`` gathered both levels' views into
``build/views`` and ``scripts/report_channels.sh`` timed every group flat
from the sign-off netlists and SPEF: Gray pointer spread at most 8.8 ps at SS
and 4.4 ps at FF (limit 120 ps), buffer paths at most 284.4 ps at SS (limit
700 ps), 8.15 cycles of latency from the netlist in every group, and the
bench's worst latency 5.57, 5.72, 5.40 and 5.58 cycles on ch0 to ch3. Its
table is committed as ``runs/hte_top_channels.rst``.

``scripts/check_views.sh build/views build/signoff`` (6 threads, 1 min 27 s)
read each level's views into ``sta``, the top linked on the partition's, and
found every worst setup and hold slack, both modes at SS, TT and FF, within
the record tolerance of the sign-off runs (``PASS check_views``, 12 of 12).
The views are built, not committed.

What is left on the top
-----------------------

Every miss is on a net that crosses a partition: setup on the pattern bus into
ch0 and ch3, and slew on repeaters whose wires go round. Both come back after
each repair because the wire that the repair sizes for is not the wire that
the router lays. Ways forward not yet tried: a second functional ECO round on
the first one's extraction; sizing every driver of a crossing net to its
routed length; a non-default rule of double width for the crossing nets (M6
is at 11.9 ohm/um in the platform's figures, M3 at 36.3 and M2 at 46.2);
finding what makes the router leave M6 over a partition.

The project's other own checks on the routed levels, run one by one as
``make own-checks`` lists them: scan shift through all 36 chains of the
routed top and partitions over 1,874 cycles (``SCAN PASS``; the same run with
chain 0 one flop too long fails, as it must), four-state reset (``XPROP
PASS``), the partition's channel report (``PASS report_channel``), clocks and
floorplan figures (above, PASS). Flat timing is the one that fails.
