hte_channel clock trees, routing and first full sign-off
=======================================================

This run took the placed partition (detailed placement at +10.4 ps) through
the clock trees and global routing with ``make -f flow/backend.mk`` (4
threads). The flow repairs at SS and FF in one session, with
``constraints/hte_channel.func.sdc`` read again once the tree is built and
``constraints/hte_channel.capture.sdc`` on top of it. Detailed routing was
started and stopped after its first pass, so the first full sign-off ran on the
globally routed layout with fill and GDS. What that leaves unjudged is listed at
the end.

Clock trees
-----------

Each clock enters through its test mux, and the mux output is the root of its
tree. Placement had pulled the muxes toward ``scan_clk`` and ``test_mode`` on
the inner edge, so the root of ``rclk_b`` sat 48 um west of its pin. The tree
step puts each mux on the row beside its pin, but ``clock_tree_synthesis``
moves it again, into its tree. The roots ended at (27.1, 31.1) um for
``rclk_a``, (64.1, 31.1) um for ``rclk_b`` and (50.1, 62.6) um for
``core_clk``, and the pin reaches its mux over an unbuffered wire of about
31 um. The rclk trees are therefore not rooted at their pins yet. Fixing the
muxes in place before the tree is the next thing to try. The muxes were
AO21x1 and took 85 ps at SS to drive the root buffer. As AO21x2 in SLVT they
take 25 to 36 ps.

The tree uses BUFx4 to BUFx16f in SLVT, with clock wires estimated on M5 and
routed on M4 to M6. Latency at the register clock pins, min to max, in ps, at
global route:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - FF
     - Target
   * - ``core_clk``
     - 4,678 + 1,095 behind the training gate
     - 255 to 326 (71 skew)
     - 152 to 206 (54 skew)
     - 350 insertion, 60 skew
   * - ``rclk_a``
     - 2,140
     - 131 to 175 (44 skew)
     - 80 to 114 (34 skew)
     - 350 insertion, 80 skew
   * - ``rclk_b``
     - 2,140
     - 153 to 201 (48 skew)
     - 93 to 129 (36 skew)
     - 350 insertion, 80 skew

Both rclk trees are within their targets. ``core_clk`` meets its insertion
share but not its 60 ps skew share. The tree builder hangs the training clock
gate on the root and delays the register tree by two buffers to match the
gated branch, and the two branches still differ.

Read capture in both views
--------------------------

We chose a data delay that tracks the tree. ``constraints/hte_channel.capture.sdc``
adds a second clock on each rclk port with the PHY window counted from the pin
edge, and hold repair then pads every read input until it passes in that view
too. The file is for the flow only. Sign-off keeps the mean-arrival view, and
``scripts/check_rclk_capture.tcl`` checks both.

The delay has to land in a window. Hold in the pin view needs about one tree
insertion less 40 ps on each input, and setup in the mean view allows about
390 ps at SS. The tree is SLVT, but the delay cells that hold repair picks are
RVT, and they slow down more from FF to SS (2.1 times for HB4xp67, 1.6 for the
tree). A chain that just passes hold at FF is therefore long at SS, and group b
with its later tree has the least room. Four runs of the tree step show this:

.. list-table::
   :header-rows: 1

   * - Run
     - Delay cells allowed
     - Hold cells
     - Area (um2, util.)
     - Mean view, worst setup at SS
     - Pin view, worst hold at FF
   * - 1
     - BUFx2
     - 9,163 BUFx2
     - 7,719 (68%)
     - not checked
     - not checked
   * - 2
     - HB1 to HB4 RVT
     - 3,102 HB4xp67
     - 7,369 (64%)
     - -43.3 (a)
     - +16.8 (b)
   * - 3
     - HB1 to HB4 SLVT
     - 6,972 BUFx2
     - 7,560 (66%)
     - +3.4 (b)
     - +12.3 (b)
   * - 4
     - HB RVT and SLVT, then a setup pass
     - 2,019 HB4xp67
     - 7,258 (64%)
     - -15.1 (b)
     - +9.9 (b)

Runs 1 and 2 also repaired with the platform's clock wire estimate, because
the timing setup that was sourced again after the tree read ``setRC.tcl``
once more. From run 3 on, only the constraints are read again. In run 3 the
repair ignored the SLVT hold buffers and used BUFx2. We continued with run 4
for its 5,000 fewer cells. Its mean-view misses are single bits of group b
where legalization lengthened a chain, and the setup pass at global route took
them to -4.8 ps.

``scripts/check_rclk_capture.tcl`` now extracts a routed database, uses the
global routes where there are some, and otherwise the placement with the
flow's clock wire estimate. It failed on run 2 and passed on run 3::

   view  group corner     setup      hold  worst hold endpoint
   mean  b     ss           3.4     196.8  u_capture_b.data[3]$_DFF_P_/D
   pin   b     ff         326.1      12.3  u_capture_b.data[3]$_DFF_P_/D
   PASS rclk capture

On the global-route database of run 4 it fails by 2.6 ps in the mean view::

   view  group corner     setup      hold  worst hold endpoint
   mean  a     ss          55.8     170.1  u_capture_a.valid$_SDFF_PN0_/D
   mean  b     ss          -2.6     180.6  u_capture_b.data[254]$_DFF_P_/D
   pin   a     ff         348.8      12.3  u_capture_a.valid$_SDFF_PN0_/D
   pin   b     ff         339.5       3.2  u_capture_b.data[105]$_DFF_P_/D
   FAIL rclk capture: 1 misses
     mean b ss setup -2.6 ps at u_capture_b.data[28]$_DFF_P_/D

So R-2 is not closed. The pin view now passes at SS and FF in both groups,
and the mean view of group b is a few ps short at SS. Two ways remain, and
they can be combined. The delay can be put on the 610 inputs by script, with
SLVT buffers like the tree's, so that it scales from FF to SS as the tree does
and no longer depends on which cell the repair picks. The ``rclk_b`` tree can
also be brought down to the insertion of ``rclk_a``, which arrives about
20 ps earlier, and that widens the window of group b by as much.

Training clock gate
-------------------

One setup path cannot be repaired in the layout. ``trn_phase`` comes in 500 ps
after the reference register's edge and reaches the enable of
``u_training_clock_gate`` through four gates. The gate is clocked next to the
root, 176 ps before that register at SS, and needs 71 ps of setup. Repair had
already made the four gates SLVT and upsized them (global route, SS)::

   305.2 ^ write_data[192]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   805.2 ^ input external delay
   827.3 ^ trn_phase[0] (in)
   933.3 ^ u_training_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   962.1 ^ u_training_clock_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
   866.1   data required time
   -67.2   slack (VIOLATED)

That leaves 61 ps for the pin and the enable logic. With ideal clocks at
placement the gate and the reference edge coincide, which is why the path did
not show there. Moving the gate later in the tree would drag its 1,095
registers with it, so the fix belongs in the RTL: the enable must come from a
register in the partition, as was done for ``trn_cmp_start``.

Routing
-------

Global routing with a 0.25 adjustment on M2 to M6 ended without overflow.
M3 carries the most, at 61% of its derated tracks. After repair at global
route the worst setup slack was -67.2 ps (the clock gate), the worst hold
slack -0.9 ps, and 46,886 nets were routed over 408 mm of wire. Detailed
routing starts only when setup and hold are both within 10% of the period at
global route, so that a path that only the RTL can mend does not hold the
layout back.

Detailed routing did not get far enough. Pin access alone took 11 minutes,
and the first pass took 72 minutes and left 17,701 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     98      0     47      0     13      0
   EOL                  0    568      0    211      0     40      0      0      0      0
   Metal Spacing      276    313      0    830      0     35      0     18      0      0
   Recheck             36   4850      0   3281      0    748      0    391      0    118
   Short                0   1152     51    418     16     36      7     30      3     15
   eolKeepOut           0   3255      0    646      0    195      0      4      0      0

We stopped it early in the second pass and ran sign-off on the global-route
database instead, so that the classes of violation that do not depend on the
wires were known first. Most real markers are on M2 and M3 (end-of-line keep-out,
shorts, spacing). The router also warned about ``scan_en``, which still
drives all 10,045 scan flops as one net, and a 102-pin net. Before the next
attempt ``scan_en`` needs a buffer tree. The functional constraints hold the
pin at 0 by case analysis, and repair left the net as it was.

Sign-off on the globally routed layout
--------------------------------------

Fill and the GDS were made from the global-route database in a scratch folder
(``OUT=build/backend/hte_channel/unrouted``) and ``signoff run`` was given that
folder with ``-D results=...``. The layout checks that need wires then fail
for that reason alone (``routing`` and ``lvs`` find every net open), and the
timing group cannot run (``extraction found no routed net``). The other
checks judge the same netlist, placement and grid as a routed layout would.
The run took 28 minutes and ended ``SIGNOFF FAIL`` with 12 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       crossings, placement, grid, drc
     - pass
     - drc ran on 36 of 132 windows of a layout without signal wires, so it
       judged cells, taps, fill and the grid only
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
       corners, power, ir
     - error
     - ``extraction found no routed net``
   * - routing, lvs
     - fail
     - 46,861 of 46,886 signal nets open, because nothing is detail-routed
   * - rtl
     - fail
     - 48 of 1,308 outputs (``trn_cnt_a[8]`` on) and 700 of 8,937 registers
       (``north_valid``, ``mc_rd_data``) differ from the RTL
   * - structure
     - fail
     - 24 constant outputs (``reg_rdata[16]`` to ``[31]`` and, by count,
       ``scan_out``) and 25 unread inputs (``reg_wdata[15]`` to ``[31]`` and
       ``scan_in``)
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ``hte_channel``

The ``rtl`` failure comes from the start point and not from this flow. The
placement we started from was synthesized before the deskew stage register was
moved off the north path, and ``equiv`` shows that the final netlist still
equals that synthesis. The scan part of ``structure`` is also from the start
point, whose chains were not stitched yet. The ``reg_rdata`` and
``reg_wdata`` bits are unused by the partition's registers and need either an
``[[allow]]`` entry with its reason or a narrower bus.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
   * - detailed placement
     - +10.4
     - 0
     - not repaired
     -
     - 6,783
   * - clock tree (run 4)
     - -60.4
     - -179.9
     - +2.2
     -
     - 7,258
   * - global route
     - -67.2
     - -81.7
     - -0.9
     - 0
     - 7,255

At global route the flow's own timing (both corners in one session, global-route
parasitics) had 8 setup misses at SS with a TNS of -81.7 ps, one hold miss of
-0.9 ps at SS, and nothing at FF.

Not done or not checked
-----------------------

- Detailed routing did not finish, so there is no routed database, no DRC
  count of the routed layout, no extracted timing and no power or IR figure.
- Sign-off judged no timing at all. The slack, skew and port-register figures
  above are the flow's, on global-route parasitics, and the 30 ps port-register
  rule of the clocks check was not measured.
- The roots of the rclk trees are not at their pins (see Clock trees).
- ``core_clk`` skew is 71 ps at SS against its 60 ps share.
- R-2: the capture check fails by 2.6 ps in the mean view of group b at
  global route.
- The training clock gate misses setup by about 67 ps, which needs an RTL
  change.
- ``scan_en`` is one unbuffered net of 10,045 pins, and the shift mode was not
  timed.
- The start point predates the RTL change of the deskew stage and the chain
  stitching. The next run starts from the stitched database
  (``3_stitch.odb``), which is now the default of ``flow/backend.mk``.
