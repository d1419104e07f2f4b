Tenth top: a second ECO round that sizes cells on extracted wires
==================================================================

The ninth top (``runs/clean_rebuild.rst``) ended its functional ECO at -47.8
ps of setup and 26 slew pins, because the ECO buffered a crossing wire against
its estimated length and the router then laid a longer one. The tenth top is
the ninth with a second ECO round on the first round's routed and extracted
wires, which sizes cells and adds none on the data paths.

What changed
------------

- ``flow/scripts/eco.tcl`` has a third mode, ``size``. It reads the routed
  database and its SPEF and the functional SDC, then:

  - lowers the slew limit for the session by ``ECO_SLEW_MARGIN`` (20 ps, so
    300 ps against the kit's 320 ps) and sizes up the driver of every pin over
    it, one drive strength at a time within its function and threshold
    voltage, until the pin is clear or the largest size is in;
  - runs ``repair_timing -setup`` with a margin of ``ECO_SETUP_MARGIN`` (25
    ps) and without buffering, cloning or buffer removal, so only sizing,
    threshold swaps and pin swaps;
  - adds hold buffers where the faster cells leave hold short;
  - then, as in the other modes, legalizes the changed cells with the others
    locked and routes again only their nets.

  A cell whose master changes keeps the parasitics that the SPEF gave its
  nets while the repair runs (a probe script on the ninth top, not kept: the crossing net
  ``net20777`` kept 30.286 fF of wire after its driver went from BUFx2 to
  BUFx12f, and the load pin's slew fell from 330.8 ps to 231.5 ps), so the
  repair works on routed wires, not on an estimate.
- ``flow/backend.mk`` has the stage ``eco-size`` (``5_5_eco_size.odb``),
  which extracts the first round's database and runs the size round on it;
  ``FINISH_FROM=eco-size`` takes it to GDS, and ``make backend-top`` now does.
- The 25 ps setup margin leaves room for the partition's port path behind its
  pin, which the flat run times and the hierarchical one does not (21 ps on
  the ninth top's worst bit, ``runs/clean_rebuild.rst``, Flat timing).
- ``make signoff`` runs the partition's ``signoff`` beside the top's back end
  and the own checks on the routed layout beside the top's ``signoff``.

Runs
----

Because ``eco.tcl`` changed, the content-keyed stages ran both levels' first
ECO round again on the build folder of ``runs/clean_rebuild.rst``:

- ``make backend-channel``: the partition's ECO ran again (5 threads, 49
  min) and wrote a database identical to the one before, byte for byte: its
  ``finish`` and every view stage were up to date afterwards.
- The top's first round ran again (5 threads, 63 min with its extraction) and
  gave the ninth top's lines: 75 slew violations, 47 buffers, 39 cells
  resized, 5 hold buffers, +5.2 and +5.1 ps after repair, 87 cells and 201
  nets, detailed route 2,470, 274, 222, 1, 1 and 0 violations, and -47.8 ps
  and +3.6 ps after its route. (An earlier version of
  ``runs/clean_rebuild.rst`` gave the first pass as 641 violations; the logs
  of both runs read 2,470, and that record is corrected.)

Then the size round (5 threads, 63 min)::

   ECO start, size mode
   worst slack max -47.8
   worst slack min 3.6
   [INFO FLW-0088] 133 sizing steps on the drivers of pins within 20 ps of the slew limit
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 141 endpoints with setup violations.
   [INFO RSZ-0051] Resized 76 instances: 16 up, 0 up match, 0 down, 60 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   after repair
   worst slack max 25.2
   worst slack min 5.8
   [INFO FLW-0090] 139 cells new, resized or moved; 321 nets to route again

(141 endpoints are those under the 25 ps margin.) Its detailed route
converged: 3,701, 206, 145, 5, 3 and 0 violations, 57.7 min, of which the
first two passes, which re-check the whole top, took 25.5 and 26.1 min. The
extraction after it::

   after the ECO's route
   worst slack max 14.7
   worst slack min 5.9

The repair's +25.2 ps became +14.7 ps once the resized cells' nets were routed
again, so routing again between the same pins cost up to 10.5 ps; the first
round lost 53.0 ps the same way. ``finish`` and the views followed (7 min).
From the first round to the views the top took 2 h 15 min.

Routed crossing net of the ninth top's worst path: the driver ``wire20778``
went from BUFx2 to BUFx3 (L) in the slew loop, and ``wire20062`` after it to
the SLVT BUFx12f.

Sign-off
--------

``make signoff`` ran once on this build folder (every back-end stage up to
date, 60 min). Its partition run ended ``SIGNOFF PASS`` with 27 checks and the
figures of ``runs/clean_rebuild.rst`` (setup +16.2 ps, hold +5.9 ps). Its top
run was not valid: the target started the top's ``signoff`` beside the
partition's, and the top's ``levels`` check failed (``no run of its own has
judged this GDS``) and its ``power`` check counted the partition from Liberty
alone (59.83 mW in all, against 225.35 mW with the partition's own 41.38
mW), because the partition's run had emptied its folder. The target now
starts the top's ``signoff`` only after the partition's has ended, and the
top was signed off again on its own (12 threads, 37 min, recorded in
``runs/signoff.csv``)::

   SIGNOFF FAIL hte_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock, placement, size, structure, grid, design, equiv, parasitics, corners, bench,
         crossings, coverage, power, routing, macros, gatesim, ir, lvs, rtl, drc, mutants,
         clocks, exceptions, constrained, sdc, levels, goals
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst place10736/A 0.3523 ns (at most 0.32), wire20222/A 0.3257 ns (at most 0.32)
         fail slew/func/TT: 2 pins over; worst place10736/A 0.3237 ns (at most 0.32), wire20222/A 0.3221 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst wire20222/A 0.3227 ns (at most 0.32)
         (the same in shift)
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row hte_top:slack: remove the row

Setup and hold are met at every corner in both modes: +14.7 ps of setup at SS
and +5.9 ps of hold, 27,361 endpoints timed. The only failure is the pending
row that the run no longer needs; it and ``project:hte_top:budgets`` (the
pattern bus into the partitions, which the top's timing through the views
judges) were removed from ``signoff/pending``, and a run of the two checks
alone then gave ``SIGNOFF PARTIAL ... 1 passed; open: electrical``
(``--only slack,electrical``). Cell area 5,523.4 um2 (5,519.9 on the ninth
top), wire 806,510 um, static IR drop as before.

Own checks
----------

``make signoff`` ran the own checks on the routed layout beside the top's
sign-off (``build/logs/own-checks-layout.log``):

- scan shift through all 36 chains over 1,874 cycles, ``SCAN PASS`` (the
  same run with chain 0 one flop too long: ``SCAN FAIL``);
- four-state reset, ``XPROP PASS`` (without reset: ``XPROP FAIL``);
- the partition's channel report, ``PASS`` at SS (Gray spread 8.8 ps, 8.15
  cycles) and FF (4.4 ps);
- clocks (``scripts/report_clocks.tcl``, routed, extracted, SS): the
  partition's share 60.3 ps against 60 ps, ``FAIL`` as before; across both
  levels 93.6 ps with credit and 450.1 ps of insertion, ``PASS``;
- floorplan figures: top utilization 52.4% (20,104 of 38,376 um2), SLVT
  share 6.7%, channels 10.368 um, outline 5.0000:1, all ``PASS``.

Flat timing (``make flat-timing``, both sign-off netlists with sign-off's
SPEF)::

   mode   corner check      WNS ps       TNS ps  violators  verdict worst endpoint
   func   SS     setup       -10.7        -69.6         11  FAIL    u_channel3/u_pattern_queue.word[1][258]$_DFFE_PP_/D
   func   SS     hold         20.4          0.0          0  PASS    u_sequencer.trn_cmp_start[3]$_SDFF_PN0_/SI
   func   FF     setup       201.2          0.0          0  PASS    u_channel3/u_write_level_b.words[1]$_SDFFCE_PP0P_/D
   func   FF     hold          5.9          0.0          0  PASS    g_channel[0].u_writeback.beats_a[4]$_DFFE_PP_/SI
   shift  SS     setup      3365.1          0.0          0  PASS    u_channel2/phy_wr_data_a[263]$_DFF_P_/SI
   shift  SS     hold         24.4          0.0          0  PASS    u_channel0/u_capture_a.data[76]$_DFF_P_/SI
   shift  FF     setup      3619.0          0.0          0  PASS    scan_out[29]
   shift  FF     hold          5.6          0.0          0  PASS    u_channel3/u_capture_a.data[197]$_DFF_P_/SI

The flat setup miss fell from -69.0 ps on 90 endpoints to -10.7 ps on 11,
still on the pattern bus, now into ch3's pattern queue. The 25 ps margin
covered the ninth top's worst bit, but not every bit: flat and hierarchical
figures differ by more than 25 ps on some bits into ch3. The share of each
cause named in ``runs/clean_rebuild.rst`` was not measured.

The views of both levels were collected again (``scripts/collect_views.sh``)
and ``scripts/check_views.sh`` passed, 12 of 12 (every worst slack of the
views within 2.0 ps of sign-off); ``make report-channels`` wrote
``runs/hte_top_channels.rst`` again with the ninth top's figures (Gray
spread 8.8 ps at SS and 4.4 ps at FF, buffer paths 284.4 ps, 8.15 cycles),
since the size round did not touch the read paths. The picture
``runs/hte_top_routed.png`` is drawn from this top's ``6_final.odb``.

Slew
----

The three slew pins left at SS are on nets whose driver the size round changed
and whose wires were then laid again:

- ``place10736/A`` (0.352 ns): the slew loop sized its driver ``wire20765``
  from BUFx2 to BUFx3 (L) against the extracted 29.5 fF, and the net routed
  again carries 33.7 fF.
- ``wire20222/A`` (0.326 ns): its driver ``wire20223`` went from BUFx16f to
  BUFx24, the largest buffer, and the pin stays over, because the wire's own
  resistance sets its slew (38.6 fF of wire, 0.336 ns on the ninth top).
- ``place12770/A`` (0.321 ns): its driver ``place12771`` went from BUFx3 to
  BUFx4 (L) against 38.2 fF; the net routed again carries 33.9 fF and its
  slew still rose past the limit, so the new route's resistance, not its
  capacitance, grew.

So sizing against the extracted wire does not hold either when the resized
cell's net is laid again; and a net whose slew is set by its own wire needs a
repeater, which this round does not add by design. What the next round needs:
a repeater on a net that no size clears, and a margin that covers the length
that routing again adds (14% on ``net20764``), or keeping the wire of a net
whose driver changes only in size.

The flat miss and the worst slew pin are one net: the hierarchical path into
``u_channel3/trn_pattern[258]`` (tenth top's database with its extraction,
SS, +15.0 ps) runs through ``wire20765`` (BUFx3 driving 34.2 fF) into
``place10736``, whose 0.352 ns input slew gives it 177.9 ps of delay; the
partition's view times its pin at ideal input slew, while the flat run carries
that slew on into the partition (-10.7 ps at the queue's register).

Experiment: a third round that also adds repeaters
--------------------------------------------------

On a copy of the flow (not kept), the size round ran a third time on the
tenth top's database and its extraction, with a 40 ps slew margin and
``repair_design`` after the sizing loop, so that a net that no size clears
gets a repeater::

   [INFO FLW-0088] 191 sizing steps on the drivers of pins within 40 ps of the slew limit
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 22 nets.
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO FLW-0090] 111 cells new, resized or moved; 228 nets to route again
   detailed route: 3,417, 107, 90, 1, 1, 0 violations
   after the ECO's route
   worst slack max 1.2
   worst slack min 6.5

The slew check on its extraction (``report_check_types -max_slew``, SS)
found 39 pins over 0.32 ns. The worst, ``wire20801/A`` at 0.394 ns, is now
driven by a BUFx2 that ``repair_design`` added behind ch3's ``reg_rdata[107]``
pin; 35 others, up to 0.391 ns, are gate inputs on ``net12876`` (66 pins),
whose driver the slew loop took from BUFx10 to BUFx16f and whose wires were
then laid again. Repeaters placed against estimated wires fail on this top as
they did in the first round, and a net of many pins laid again can come out
worse than before its driver grew, so the third round did not go into the
flow.

A second experiment, also on a copy (not kept): the size round as committed,
with a 40 ps slew margin, run a third time on the tenth top. It sized 191
steps, resized 6 cells, routed 204 nets again (2,596, 94, 84, 1, 1, 0
violations) and kept +18.5 ps of setup and +5.7 ps of hold, but its
extraction still had 4 pins over 0.32 ns at SS: ``place15340/A`` 0.337 ns,
``place12720/A`` 0.328 ns, ``wire20053/A`` 0.326 ns and ``wire20222/A`` 0.325
ns. The three pins of the tenth top other than ``wire20222/A`` cleared and
three others rose past the limit, so another round of sizing alone moves the
misses and does not remove them.
