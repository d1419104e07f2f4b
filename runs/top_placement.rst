First placement of hte_top
==========================

The top was taken from its synthesized netlist through floorplan, pins, power
grid, scan swap, global placement, repair and detailed placement (``make
place-top NUM_CORES=8``), with the four partitions as blocks from the views of
``hte_channel`` run d (abstract LEF and SS Liberty). Timing is the SS corner
with ``constraints/hte_top.func.sdc``, 5% OCV, 25 ps of setup uncertainty, 10%
on the SRAMs' typical views and ideal clocks, on 4,323 SDFHx1 scan flops and
the three clock gates of the engines and of the sequencer and write-back.
Figures through the partitions rest on their abstract views and those through
the SRAMs on typical-only models, so they are estimates.

Floorplan
---------

The outline follows from both first syntheses (``flow/scripts/outline.tcl``)
and comes out at 689.472 x 138.240 um, as in the plan. The partitions take
58% (101.952 x 116.640 um each, in one row 4.32 um above the south edge), and
the macro row sets the width: eight eye maps in facing pairs, 8 um apart with
their pins toward each other, and the two pattern stores stacked at R0 with
their pins toward the engines. ch0 and ch1 are mirrored (MY) so that every
inner edge faces the centre, and the channels between ch0 and ch1 and between
ch2 and ch3 are 10.368 um wide. Each of the 9,596 partition ports of the top
sits straight over or under its partition pin, and the ring ports sit on M4
at the west and east ends of the north strip.

.. list-table::
   :header-rows: 1

   * - Object
     - x (um)
     - Orientation
   * - ``u_channel0``, ``u_channel1``
     - 1.752, 114.072
     - MY
   * - eye maps of ch0 and ch1
     - 224.640 to 311.008
     - MY, R0 in each pair
   * - engines (placed cells)
     - 311 to 340
     -
   * - pattern stores
     - 340.416
     - R0
   * - eye maps of ch2 and ch3
     - 378.432 to 464.800
     - MY, R0 in each pair
   * - ``u_channel2``, ``u_channel3``
     - 473.472, 585.792
     - R0

The top's own cells and SRAMs fill 41.9% of the area outside the partitions
after placement (38.7% with scan-sized cells at the floorplan), below the 52%
target. The outline at 52% would be 639 um wide, but the macro row needs
215 um beside the four partitions and two channels, so the row sets the width.
``scripts/check_floorplan.py`` passes on the placed database.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - a
     - global placement
     - -63.5
     - -13.85
     -
   * - a
     - detailed placement
     - +0.4
     - 0
     - 0
   * - b
     - global placement
     - -40.1
     - -13.10
     - 928
   * - b
     - after ``repair_design``
     - -12.3
     - -0.22
     - 56
   * - b
     - detailed placement
     - +0.3
     - 0
     - 0

Run a placed the ring ports on M4 and M6 in turn, and run b on M4 alone, as
the plan has them. Nothing else changed, so the 23 ps between the two global
placements is the spread of the placer itself and not an effect of the pins.

Every failing path at global placement is the advance loop. ``trn_advance``
of the far partitions runs about 230 um from the inner edge of ch0 (or ch3)
through the north strip to the engines, and global placement leaves that wire
unbuffered. The worst path of run b, ch0 into engine 0::

   264.7  264.7 v u_channel0/trn_advance (hte_channel)
   156.2  421.0 v place20595/Y (BUFx3_ASAP7_75t_L)
    51.9  510.5 v _32253_/Y (AO221x1_ASAP7_75t_SL)
    87.5  717.0 ^ place18273/Y (BUFx10_ASAP7_75t_L)
    17.7  812.6 ^ _34615_/Y (NAND2x1_ASAP7_75t_R)
          772.5   data required time
          -40.1   slack (VIOLATED)

The partition drives 33.8 fF of wire, which costs it 39 ps over its own
clock-to-output, and the first buffer another 156 ps on the slow edge. The
repair puts a BUFx16f at the pin, after which the loop meets with 0.3 ps::

   225.9  225.9 v u_channel0/trn_advance (hte_channel)
    41.7  267.6 v wire20800/Y (BUFx16f_ASAP7_75t_R)
   119.6  387.2 v place20595/Y (BUFx6f_ASAP7_75t_SL)
    51.0  479.6 v _32253_/Y (AO221x2_ASAP7_75t_SL)
    49.6  596.2 v place18252/Y (BUFx10_ASAP7_75t_L)
   118.2  714.4 v _32581_/Y (OA211x2_ASAP7_75t_R)
     9.6  784.5 v _32584_/Y (INVx1_ASAP7_75t_SL)
          784.9   data required time
            0.3   slack (MET)

The wire with its two repeaters takes 161 ps and the steering, fan-out and
step select 397 ps, against the plan's estimates of 140 ps and about 450 ps.
The clocks are still ideal, so the 100 ps of skew that the plan allows across
the levels is not in these figures yet.

Worst slack at detailed placement by path, from ``flow/scripts/report_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - Path
     - ch0
     - ch1
     - ch2
     - ch3
   * - ``trn_advance`` into the engines (ps)
     - 0.3
     - 118.7
     - 82.4
     - 5.7
   * - pattern into the partition (ps)
     - 92.2
     - 121.7
     - 72.8
     - 33.3

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - counts from the partitions into the sequencer
     - 83.2
   * - registers into the eye-map SRAMs
     - 44.9
   * - pattern store outputs into the registers
     - 105.5
   * - ring ports into the ring node
     - 1230.5

The pattern paths across the strip meet at the top but break the partition's
budget. The worst, into ch3, reaches ``trn_pattern[134]`` at 621.5 ps, where
the partition constraints allow 500 ps::

    78.9   78.9 v u_sequencer.channel_engine[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    48.3  211.3 v place18944/Y (BUFx24_ASAP7_75t_L)
   118.2  388.5 v place18929/Y (BUFx2_ASAP7_75t_L)
    80.8  497.4 ^ _30083_/Y (OA21x2_ASAP7_75t_R)
    38.9  586.9 ^ place17500/Y (BUFx5_ASAP7_75t_L)
          621.5 ^ u_channel3/trn_pattern[134] (hte_channel)
         -153.3   library setup time
           33.3   slack (MET)

The steering select of ch3 fans out to the 304 bits of its mux, and that tree
takes 310 ps. The flat path passes only because the partition's own path from
the pin is 153 ps long, where its budget allows 308 ps.

The advance does the same in the other direction. The partition budget leaves
the top 500 ps from the pin, and the top spends 582 ps (559 ps of path and
23 ps of setup), which the partition pays for by delivering ``trn_advance``
at 226 ps instead of the 308 ps it may take. Both loops close flat on the
partition's spare time. Neither level's sign-off compares the two, so this
stays open until the budgets or the steering change.

What was not done
-----------------

Hold, the clock trees, global routing (the congestion of the north strip is
the plan's open question), the scan chains, the shift mode and IR drop were
not looked at. pdngen dropped 109 M4 to M5 via pairs over the eye-map rails
(PDN-0195), and whether the SRAM rails are still joined well enough is left to
the drop analysis. ``runs/hte_top_placed.png`` is run b (partitions blue,
SRAMs orange, flops light green, other cells dark green, pins red).
