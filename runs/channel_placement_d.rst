hte_channel placement for the top (run d)
=========================================

Run d places the partition from the synthesis of run c (41,140 cells) with
the flow as the top now uses it. Every stage stops on its own checks
(constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies), the pins of the long edges sit on M5 alone so that a
mirrored copy stays on the top's tracks, and repair runs once more after
legalization. Timing is the SS corner with ``constraints/hte_channel.func.sdc``,
5% OCV, 25 ps of setup uncertainty and ideal clocks, on 10,043 SDFHx1 scan
flops and the clock gate of the training logic (``make place-channel
NUM_CORES=8``).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Utilization
   * - c
     - global placement
     - +13.5
     - 0
     - 0
     -
   * - c
     - detailed placement
     - +10.7
     - 0
     - 0
     - 59.4%
   * - d
     - global placement
     - +0.6
     - 0
     - 0
     - 59.4%
   * - d
     - detailed placement
     - +10.4
     - 0
     - 0
     - 59.4%

Global placement came out 13 ps worse than in run c, and the repair after it
took the difference back. The worst path is still a training phase input
into the write-level control, which the partition budget starts 500 ps into
the cycle::

   500.0  500.0 v input external delay
    12.7  512.7 v trn_phase[0] (in)
    31.2  543.8 v input1570/Y (BUFx2_ASAP7_75t_L)
    35.6  620.1 v place3821/Y (BUFx6f_ASAP7_75t_L)
    71.3  691.5 v _58957_/Y (AO21x1_ASAP7_75t_SL)
    19.4  775.0 v _68809_/Y (AND3x1_ASAP7_75t_SL)
          775.1   data arrival time
          785.5   data required time
           10.4   slack (MET)

The compare and count of one lane in one cycle, the risk named for the
partition, has room to spare. From the pattern register through the 8-bit
compare to the saturating counter::

   124.7  124.7 ^ pattern[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    69.1  193.9 v _68023_/Y (XOR2x2_ASAP7_75t_R)
    77.5  271.3 v _68027_/Y (OR4x1_ASAP7_75t_SL)
    93.7  365.0 v _68029_/Y (OA221x2_ASAP7_75t_SL)
    62.7  451.8 v _68054_/Y (XNOR2x2_ASAP7_75t_R)
    15.1  466.9 ^ _68055_/Y (OAI22x1_ASAP7_75t_SL)
          771.0   data required time
          304.0   slack (MET)

Worst slack by path group, from ``flow/scripts/report_paths.tcl`` on the
placed database:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``trn_phase`` into the write-level control
     - 10.4
   * - ``mc_trn_ack`` into the training control
     - 27.5
   * - to ``mc_*`` outputs
     - 73.8
   * - reset synchronizer to ``phy_wr_valid_b``
     - 89.8
   * - ``u_training.identity`` to ``trn_advance``
     - 91.4
   * - ``trn_pattern`` to the PHY write registers
     - 100.3
   * - counters to ``trn_cnt_*``
     - 150.2
   * - training control into the lane counters
     - 167.0
   * - ``trn_cmp_start`` into ``cmp_start_seen``
     - 215.0
   * - pattern register through compare into the counters
     - 304.0
   * - compare register through compare into the counters
     - 376.8
   * - ``phy_rd_valid_a`` into the capture register
     - 310.1

``trn_advance`` leaves the partition 216.6 ps after the clock, and the top
counts on it from there (see the top's placement record).

From the LEF and the SS, TT and FF views of this database (``make
abstract-channel``, one openroad session a corner), the clock-to-output of
``trn_advance`` is 209 ps at SS and 105 ps at FF at the smallest load, so the
fast view does not carry the slow delays.

``scripts/check_floorplan.py`` passes: 58.2% with scan flops at the floorplan,
59.4% placed, every pin on its edge and layer, chains of 1,069 flops for each
rclk and 1,441 or 1,442 for ``core_clk``, and 618 crossing receivers kept off
chain ends. ``runs/hte_channel_placed.png`` is this database (flops light
green, other cells dark green, pins red).

From an empty build folder, ``make ci-flow BUILD=build/flow-clean
NUM_CORES=8`` took 10 min 44 s: synthesis of the partition 1 min 18 s and of
the top 1 min, floorplan to scan swap 1 min 52 s, global placement 5 min 11 s
and repair with detailed placement 1 min 21 s. It gave the same slack as
above. ``make early`` then took 6 min 40 s at ``NUM_CORES=4``, 4 min 32 s
of it in the top's constraint checks, and passed on both levels (SIGNOFF
PARTIAL, the partition judged on this placed database).

Each flow check stopped openroad on its bad input once (``make
ci-flow-cases``)::

   ok    tests/cases/flow/timing.tcl unmatched.sdc: [ERROR FLW-0011] tests/cases/flow/unmatched.sdc: 1 constraints match nothing
   ok    tests/cases/flow/timing.tcl unconstrained.sdc: [ERROR FLW-0012] 1 unconstrained endpoints: trn_advance
   ok    tests/cases/flow/macro_outside.tcl hte_channel.func.sdc: [ERROR FLW-0016] 1 illegal macros: {misplaced_eye_map is outside the core}
   ok    tests/cases/flow/floating_supply.tcl hte_channel.func.sdc: [ERROR FLW-0014] 1 supply pins unconnected: _38483_/VDD
   ok    check_floorplan moved_pin: MISS  1 pins off their edge or layer ['trn_advance']

The unconstrained case first left the delay in place, because
``unset_output_delay`` removes only a delay of the clock that it names. With
the delay really gone, OpenSTA's ``check_setup`` did not list the port either.
The check now also traces every output and register data pin without a
required time back to its startpoints, and fails when a register or an input
port drives it.

Hold, the clock trees, the scan chains themselves, routing and the shift
mode were not looked at in this run.
