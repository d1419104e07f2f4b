hte_channel with trn_cmp_start registered
=========================================

The last placement of the partition missed by 46.6 ps because
``trn_cmp_start`` came in 500 ps into the cycle and cleared all 608 lane
counters without a register. The RTL now takes it into ``cmp_start_seen`` at
the pin, and the flow was rerun unchanged from synthesis to detailed placement
(``make place-channel NUM_CORES=8``, 6 min 55 s).

Synthesis gives 41,140 cells (5,875 um2), 95 more than before, and the
outline stays at 101.952 x 116.640 um (58.2% with scan flops). Repair found
nothing to do, and the placement is at 59.4%.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - b (start unregistered)
     - detailed placement
     - -46.6
     - -11.18
     - 521
   * - c (start registered)
     - global placement
     - +13.5
     - 0
     - 0
   * - c
     - detailed placement
     - +10.7
     - 0
     - 0

The start now has 219.6 ps to spare into its register, and the worst path of
the partition is a training phase input into the write-level control::

   Startpoint: trn_phase[1] (input port clocked by core_clk)
   Endpoint: u_training.mc_trn_write$_SDFFE_PN0P_
   ...
                             10.7   slack (MET)

Worst slack of the interface paths at detailed placement, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``trn_phase`` into the training and write-level control
     - 10.7
   * - ``mc_trn_ack`` into ``u_write_level_b``
     - 28.7
   * - reset synchronizer to ``mc_rd_valid``
     - 60.1
   * - ``trn_pattern`` to the PHY write registers
     - 102.1
   * - ``u_deskew.out_valid`` to ``trn_advance``
     - 144.8
   * - counters to ``trn_cnt_*``
     - 150.0
   * - ``compare_shift`` into the lane counters
     - 172.2
   * - ``trn_cmp_start`` into ``cmp_start_seen``
     - 219.6
   * - ``phy_rd_valid_b`` into the capture registers
     - 308.0

``scripts/check_floorplan.py`` passes on this database (10,043 scan flops,
chains of 1,069 and 1,442 flops). Hold, the clock tree and the shift mode were
not looked at.
