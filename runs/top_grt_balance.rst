hte_top with core_clk balanced again on the global route
========================================================

The balanced top (``runs/top_balanced.rst``) balanced its ``core_clk`` tree on
placement estimates at the tree stage, and once routed its skew across both
levels came back from 126.6 ps to 193.2 ps, with ch0's partition pin now the
latest. This run balances the tree a second time in the global-route stage,
on the global route's own parasitics and ahead of repair, and takes the top
through detailed routing again.

Figures are from the logs under ``build/backend/hte_top`` unless another
source is named. The build folder was empty at the start: the partition was
built again from the committed files (``runs/channel_signed_off.rst``,
Rebuilt on a new machine), then ``make stitch-top NUM_CORES=6`` and
``make -f flow/backend.mk LEVEL=hte_top
PLACED=build/hte_top/results/3_stitch.odb
CHANNEL_VIEWS=build/backend/hte_channel NUM_CORES=8 route`` with the flow of
commit 809fdef.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - ``flow/scripts/route.tcl`` calls a level hook,
       ``level_after_global_route``, after the first global route and before
       repair
     - the top's tree needs balancing on routed wires, which exist only from
       this stage on
   * - the top's hook (``flow/hte_top/backend.tcl``) runs
       ``balance_block_clocks`` and ``delay_early_clock_cells`` again inside an
       incremental global route, timing on ``estimate_parasitics
       -global_routing`` (``clock_parasitics``, ``flow/scripts/sram_clocks.tcl``)
     - the tree stage's balance held on placement estimates (126.6 ps) but
       not once routed (193.2 ps with extracted wires)

The tree stage still balances on placement estimates as before, and the
partition's stages do not call the hook.

Reproduced stages
-----------------

Every stage before the hook gave the balanced top's figures: the tree stage
ended at -24.4 ps of setup and +8.9 ps of hold, and the global route had no
overflow, 982,298 um of wire, and -179.6 ps and -50.3 ps before the hook.

Balance on the global route
---------------------------

.. list-table::
   :header-rows: 1

   * - core_clk at SS, global-route parasitics
     - before the hook
     - after the hook
   * - partition pins
     - 280.4 to 342.8 ps
     - 336.6 to 352.8 ps (6 delay buffers)
   * - top sinks (registers and SRAMs, 4,075)
     - 552.2 to 651.0 ps
     - 633.2 to 685.7 ps (112 delay buffers)

The partition's own tree spans 238.7 to 311.4 ps from its pin (SS,
extracted; ``runs/channel_signed_off.rst``), so on these estimates the
partitions' registers lie between about 575 and 664 ps and the top's
between 633 and 686 ps: about 111 ps of skew across both levels, against
193.2 ps on the balanced top's final database, and about 686 ps of insertion
against 653.8 ps. Balancing to the latest sink cannot lower the insertion;
the 600 ps target needs shorter trees.

The delays make the top's registers later, so the paths that they launch
into the partitions lost slack before repair (-222.3 ps, against -179.6 ps),
and hold gained (-14.1 ps, against -50.3 ps). After repair:

.. list-table::
   :header-rows: 1

   * - After repair, SS
     - balanced top
     - this run
   * - worst setup slack
     - -124.2 ps
     - -108.8 ps
   * - setup TNS
     - -116,103.4 ps
     - -76,438.5 ps
   * - worst hold slack
     - +5.1 ps
     - +11.2 ps
   * - hold buffers
     - 943
     - 316
   * - design area
     - 67,642 um2
     - 67,639 um2

``scripts/report_setup_groups.tcl`` on the stage's database (a new global
route of it, worst -108.8 ps) counts 1,814 endpoints short of setup at SS,
against 1,960:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - balanced top
     - this run
   * - ``u_channel3/trn_advance``
     - 1,244
     - 1,240
   * - ``u_sequencer.channel_engine[]``
     - 252
     - 334
   * - ``g_engine[].u_engine.word[]``
     - (in others)
     - 89
   * - ``u_channel3/trn_cnt_valid`` and ``u_channel0/trn_cnt_valid``
     - 342
     - 80

The misses moved from the write-back beats to the partitions' ``trn_pattern``
pins, which the top's registers now launch later, and the training loop's
advance is unchanged: the balance does not mend it, and the loop still needs
an RTL change or a new split of its budgets (``project:hte_top:budgets``).

A first run of the hook, on the top placed against the partition's tree-stage
views (``build/backend-early``), stopped in ``insert_buffer`` with signal 8
in the detailed placer (``dpl::Opendp::pointOffMacro``), because the stage
had not yet set up the detailed placer; the hook now runs
``detailed_placement`` before its first buffer.

Detailed route
--------------

The detailed route took 42 minutes at 8 threads (84 minutes at 11 for the
balanced top) and ended clean; ``make ... finish`` filled it and streamed the
GDS::

   violations per pass: 15242, 1917, 1648, 30, 5, 5, 0
   Total wire length = 903324 um.
   Total number of vias = 454952.
   Design area 67639 um^2 75% utilization.

.. image:: hte_top_routed.png
   :alt: hte_top after detailed routing, clock balanced on the global route
   :width: 640

(``scripts/layout_picture.py`` on ``5_2_route.odb``.)

Own checks
----------

On ``6_final.odb`` of both levels, and for flat timing on the full sign-off
run's netlists and SPEF (``build/signoff/hte_top``, ``build/signoff/hte_channel``):

.. list-table::
   :header-rows: 1

   * - Script
     - balanced top
     - this run
   * - ``scripts/check_scan_shift.sh``
     - ``SCAN PASS``, 36 chains
     - ``SCAN PASS``, 36 chains over 1,643 cycles; the bad-input case (chain
       0 one flop too long) fails
   * - ``scripts/report_clocks.tcl``, top registers
     - 460.6 to 647.7 ps (187.1 ps)
     - 529.9 to 670.2 ps (140.3 ps)
   * - partition pins
     - 226.4 to 342.4 ps
     - 282.0 to 370.5 ps (latest ch0 369.6, ch1 325.3, ch2 321.5, ch3
       370.5 ps)
   * - ``core_clk`` across both levels
     - 193.2 ps skew, 653.8 ps insertion
     - 161.2 ps skew, 681.9 ps insertion (fails against 100 ps and 600 ps)
   * - ``scripts/report_floorplan.py``
     - 46.2%, SLVT 11.8%
     - utilization 46.2% (fails against 52%), SLVT 13.4%, channels 10.368
       um, outline 4.965:1
   * - flat timing, func SS
     - setup -260.9 ps (3,204), hold -46.4 ps (6)
     - setup -242.6 ps (3,549; worst into ``u_channel2/phy_wr_data_b[27]``),
       hold -10.4 ps (4)
   * - flat timing, func FF
     - hold -39.7 ps (528)
     - setup +105.7 ps, hold -29.7 ps (620; worst
       ``u_channel3/write_data[485]``)
   * - flat timing, shift
     - SS hold -155.9 ps at ``scan_out[35]``
     - hold -153.8 ps at SS (5) and -115.8 ps at FF (16), at ``scan_out[35]``

The partition's own tree is unchanged: 238.7 to 311.4 ps (72.7 ps against
its 60 ps share), and rclk 53.9 and 55.8 ps of skew.

The balance on global-route parasitics took 32 ps off the skew across both
levels, far less than the estimates promised (about 111 ps): once routed in
detail, the pins of ch1 and ch2 came out about 15 ps earlier than their
global-route estimate and those of ch0 and ch3 18 to 27 ps later, so the
pins spread over about 45 ps again, and the top's registers spread over
140.3 ps against 52.5 ps on the estimate. The
insertion rose by 28 ps, since every sink was delayed to the latest.

Sign-off
--------

``make -f flow/backend.mk LEVEL=hte_top CHANNEL_VIEWS=build/backend/hte_channel
NUM_CORES=8 signoff`` ran ``signoff`` in full on the flow's ``6_final``,
both modes at SS, TT and FF, with ``--record`` (51 minutes; the shift-mode
audit is no longer the longest check)::

   SIGNOFF OPEN hte_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss stands under a row of ``signoff/pending``; drc, lvs, equiv,
gatesim, mutants, routing, sdc, exceptions and constrained pass. The run
rewrote the top's rows in ``runs/signoff.csv`` (setup -150.7 ps, hold
-262.8 ps, 211.0 mW).

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - rebuilt top (3df11be)
     - this run
   * - setup, func SS
     - -59.5 ps, 247 endpoints
     - -150.7 ps, 2,253 endpoints (``u_channel3/trn_advance`` to
       ``g_engine[0].u_engine.word[279]``)
   * - hold, func FF
     - -40.6 ps, 14 endpoints (scan hops)
     - -12.6 ps, 583 endpoints (``ch3_mc_wr_data[485]`` to the partition
       pin)
   * - output hold, ``scan_out[35]``, shift SS
     - -168.9 ps, 7 of 37
     - -262.8 ps, 34 of 37
   * - slew over 320 ps, SS
     - 144 pins
     - 99 pins
   * - ports without a buffer
     - 7,468
     - 9,048
   * - port skew on scan_clk, shift SS
     - 301.6 ps
     - 400 ps
   * - static drop VDD, VSS
     - 2.34%, 2.43%
     - 2.34%, 2.43%
   * - routing
     - one M4 spacing violation
     - clean

The training loop is now the top's one large setup miss, as at global route,
and only the RTL mends it. The second balance made the top's registers later,
which the shift-mode outputs pay for: the ring node's output registers on
``scan_clk`` stay at 276 ps while the mean of the port registers rose to 676
ps, and ``scan_out[35]`` misses hold by 262.8 ps. The port hold misses at FF
are the ports into ch3's write data, wired straight to the partition pins.

Weaknesses
----------

- The balance on global-route parasitics gained 32 ps of skew, not the 80
  ps that its estimate showed; the partition pins moved by 15 to 27 ps
  between global and detailed route.
- Every sink is delayed to the latest, so the insertion across both levels
  rose to 681.9 ps; the 600 ps target needs a shorter tree at the top.
- ``balance_block_clocks`` adds a whole BUFx4 (about 44 ps at SS) at a time,
  so a partition pin can end up to 14 ps past its target.
- The scan_clk port registers are not balanced with the rest of the top's
  sinks in shift mode.
