First placement of hte_channel
==============================

The partition was taken from the synthesized netlist through floorplan, pins,
power grid, scan swap, global placement, repair and detailed placement
(``make place-channel``), with ``constraints/hte_channel.func.sdc``, ideal
clocks, the SS libraries, 5% OCV and 25 ps of setup uncertainty. Hold is not
repaired before the clock tree and was not looked at.

The outline is 101.952 x 116.640 um. With all 10,042 registers swapped for
SDFHx1 the floorplan utilization is 58.1%, and 59.5% once placed. The 42,832
placed cells (without taps) are 6.7% SLVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - a
     - global placement
     - -181.4
     - -60.16
     - 688
   * - a
     - detailed placement
     - -83.0
     - -29.38
     - 659
   * - b
     - global placement
     - -126.7
     - -51.69
     - 617
   * - b
     - detailed placement
     - -46.6
     - -11.18
     - 521

Run a used the RTL before the elastic buffer was reworked, run b the current
one. In both, every failing endpoint is a lane counter in ``u_compare_a`` or
``u_compare_b``, and every failing path starts at an input port of the inner
edge. The counters themselves have room: from a register, the worst path into
them has 201 ps of slack. The worst path of run b::

   500.0  500.0 ^ input external delay
    10.3  510.3 ^ trn_cmp_start (in)
    18.3  528.6 ^ input1265/Y (BUFx12f_ASAP7_75t_SL)
    45.8  616.3 v _64325_/Y (AND3x4_ASAP7_75t_SL)
    41.6  657.9 v place4255/Y (BUFx12f_ASAP7_75t_SL)
    44.0  701.8 v place4251/Y (BUFx12f_ASAP7_75t_SL)
    22.2  831.9 v _66855_/Y (OR2x2_ASAP7_75t_SL)
           832.0   data arrival time
           785.4   data required time
           -46.6   slack (VIOLATED)

The cause is in the RTL. ``trn_cmp_start`` arrives 500 ps into the cycle
(the partition budget for ``trn_*``), and ``hte_channel_training`` turns it,
without a register, into ``window_begin`` and so into ``compare_clear`` of all
608 counters. The 280 ps that are left cannot carry a fan-out of 608 through
the counters' next-state logic. In run a, ``trn_phase`` did the same and was
the worst (-83 ps); in run b it has 6.6 ps to spare. Registering
``trn_cmp_start`` at the partition pin fixes it, and the sequencer's settle
time absorbs the extra cycle. A smaller input budget would also do, but the
pulse crosses up to 350 um at the top.

The other interface paths of run b, as worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``trn_pattern`` to the PHY write registers
     - 74.4
   * - ``trn_advance`` from ``u_deskew.out_valid``
     - 146.5
   * - counters to ``trn_cnt_*``
     - 143.0
   * - ``mc_*`` inputs
     - 43.1
   * - to ``mc_*`` outputs
     - 69.3
   * - ``phy_rd_data`` to the capture registers
     - 327.0

``scripts/check_floorplan.py`` passes on run b. Given the floorplan database,
which has no pins and no scan flops yet, it fails as it should::

   MISS  2892 unplaced pins ['core_clk', 'core_rst_n', 'mc_rd_data[0]', ...]
   MISS  10042 flops without a scan twin ['core_ready$_DFF_P_', ...]
   MISS  0 scan flops, 10042 in the chain plan, 0 unplanned, 10042 gone
   check_floorplan: 3 misses

Not done yet: stitching the chains, the clock tree, routing, hold, and the
shift mode.
