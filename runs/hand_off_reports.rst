Hand-off reports on the present databases
=========================================

The hand-off reports are four scripts. Each prints its figures with a verdict
against the specification's target and exits non-zero on a miss, or on a
missing database, file or section.

.. list-table::
   :header-rows: 1

   * - Report
     - Command
   * - Gray pointer spread and read latency
     - ``scripts/report_channel.sh [hte_channel|hte_top] [DATABASE]``
   * - clock skew and insertion
     - ``REPORT_DB=... openroad -no_splash -exit scripts/report_clocks.tcl``
   * - utilization, channels, SLVT share, outline
     - ``openroad -python -no_splash -exit scripts/report_floorplan.py LEVEL DATABASE``
   * - flat timing across the hierarchy
     - ``scripts/report_flat_timing.sh`` (``TOP_SPEF``, ``CHANNEL_SPEF`` once routed)

The channel report and the flat timing run one session a corner. At the top,
the channel report and the flat timing read the top netlist with the partition
netlist linked into each ``u_channel``, because the top database holds only
the partition's abstract. That view has no wires. No run used more than 3 threads.

Read latency
------------

The channel report traces the read path in the netlist. It follows
``u_capture_g.data[0]`` to the buffer entries and the read register, and
from the read register it follows the word through deskew and read repair to
``mc_rd_data``. It counts ``DEPTH`` and the synchronizer stages from the flops
of ``u_buffer_g``, and then adds the residency as the design plan derives it
(Elastic buffer, Start rule and Wander tolerance). On every database it
finds 9.15 cycles, where the bound is 9::

   channel      group  arrivals ps             spread   DEPTH stages cap>entry  resid to north  latency
   hte_channel  a      172.4 195.5 174.9         23.1       6      3        1   4.15        4   9.15
   hte_channel  b      197.3 225.5 196.8         28.7       6      3        1   4.15        4   9.15
   hte_channel  spread 28.7 ps (at most 120), read latency 9.15 cycles (at most 9)   FAIL

The plan (Read latency) counts one cycle for deskew select and lane steering
into the north output register. The netlist has two stages on the direct
path, ``u_deskew.out_data_g`` and then ``mc_rd_data``. A word that waits two
cycles in the deskew queue goes through ``tail_g`` and ``head_g`` first, which
makes 4 stages from the read register.

.. list-table::
   :header-rows: 1

   * - Step (cycles)
     - Plan
     - Netlist
   * - capture register to buffer entry
     - 1
     - 1
   * - residency (start band 3.15, wander 1)
     - 4.15
     - 4.15
   * - deskew queue wait
     - 2
     - 2
   * - read register to the north output register
     - 1
     - 2
   * - total
     - 8.15
     - 9.15

Like the plan's table, the figure adds the worst residency to the worst queue
wait. The testbench measures the latency of each word under drifting phase
(``bench_read_latency_cycles``), and that run was not part of this work. The
next step is to settle the extra cycle. Either the deskew stage register goes,
or the plan shows that the worst residency and the full queue wait cannot meet
in one word.

The deskew stage register was then taken off the north path (see the record
of that change). On the partition placed again from the new RTL the report
gives 8.15 cycles at SS and FF::

   hte_channel  a      179.1 203.3 182.4         24.2       6      3        1   4.15        3   8.15
   hte_channel  b      192.8 225.2 197.8         32.4       6      3        1   4.15        3   8.15

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Database
     - SS
     - FF
     - Target
     - Verdict
   * - pointer spread, group a and b
     - ``hte_channel/results/3_place.odb``, ideal clocks
     - 23.1, 28.7 ps
     - 9.8, 10.3 ps
     - 120 ps
     - pass
   * - pointer spread, group a and b
     - ``backend/hte_channel/4_cts.odb``, propagated
     - 22.5, 30.2 ps
     - 9.5, 12.1 ps
     - 120 ps
     - pass
   * - pointer spread, each ``u_channel``
     - placed top and partition netlists, no wires
     - 20.0 ps
     - 9.1 ps
     - 120 ps
     - pass
   * - read latency, every channel
     - all of the above (before the deskew change)
     - 9.15
     - 9.15
     - 9 cycles
     - fail
   * - read latency
     - ``hte_channel/results/3_place.odb`` after the deskew change
     - 8.15
     - 8.15
     - 9 cycles
     - pass
   * - ``core_clk`` in the partition
     - ``backend/hte_channel/4_cts.odb``
     - 316.6 ps, skew 69.5 ps
     -
     - 350 ps, 60 ps (the plan's share)
     - fail
   * - ``rclk_a``
     - ``backend/hte_channel/4_cts.odb``
     - 165.5 ps, skew 39.1 ps
     -
     - 350 ps, 80 ps
     - pass
   * - ``rclk_b``
     - ``backend/hte_channel/4_cts.odb``
     - 190.4 ps, skew 43.1 ps
     -
     - 350 ps, 80 ps
     - pass
   * - partition utilization
     - ``hte_channel/results/3_place.odb``
     - 59.4%
     -
     - 58% (56 to 60%)
     - pass
   * - partition utilization
     - ``backend/hte_channel/4_cts.odb``
     - 63.5%
     -
     - 58% (56 to 60%)
     - fail
   * - partition SLVT share
     - ``3_place.odb``, ``4_cts.odb``
     - 5.2%, 7.1%
     -
     - 32%
     - pass
   * - top utilization, SLVT share
     - ``hte_top/results/3_place.odb`` after the deskew change
     - 46.1%, 4.7%
     -
     - 52% (50 to 54%), 32%
     - fail, pass
   * - channels 0|1 and 2|3
     - ``hte_top/results/3_place.odb``
     - 10.368 um
     -
     - 12 um
     - pass
   * - outline ratio
     - ``hte_top/results/3_place.odb``
     - 4.987
     -
     - 5 (4.9 to 5.1)
     - pass

The skew of ``core_clk`` is the latest late arrival less the earliest early
one, as ``report_clock_latency`` gives it, so it contains the 5% OCV spread
of a 300 ps tree. The late arrivals alone spread by 30.2 ps. The same tree
figures come out of ``backend/hte_channel/5_1_grt.odb``. The utilization
rises from 59.4% to 63.5% with the tree and the hold buffers of CTS repair.

Flat timing
-----------

The flat timing ran on two pairs of netlists, first the synthesized ones
(``results/1_2_yosys.v`` of both levels) and then netlists written with
``write_verilog`` from ``hte_top/results/3_place.odb`` and
``hte_channel/results/3_place.odb`` into ``build/reports/netlists``. Both runs
have ideal clocks and no parasitics, and the report says so::

   hte_top flat, mode func, corner FF, ideal clocks
   parasitics none (no routed SPEF yet, wires not counted)
   func   FF     hold        -17.1     -10727.8       1373  FAIL    g_engine[1].u_store.u_macro/wd_in[253]

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, synthesized (ps)
     - Hold WNS, TNS, synthesized (ps)
     - Setup WNS, placed (ps)
     - Hold WNS, TNS, placed (ps)
   * - func SS
     - 195.7
     - -12.4, -29,072
     - 174.5
     - 18.3, 0
   * - func FF
     - 309.7
     - -15.2, -49,922
     - 308.3
     - -17.1, -10,728
   * - shift SS
     - 3,643.1
     - -12.4, -59,344
     - 3,511.0
     - 18.3, 0
   * - shift FF
     - 3,780.5
     - -15.2, -74,121
     - 3,718.5
     - -17.1, -2,137

The synthesized netlists have no scan chains and no placement buffering, so
their hold and shift figures mean little. On the placed netlists setup passes
everywhere and hold passes at SS. Every FF hold miss in ``func`` ends at an
SRAM input (1,027 at the eye maps, 346 at the pattern stores), and the 346 in
``shift`` are the pattern store inputs. Placement repairs setup only, and the
plan (Memories) already asks for hold buffers on the macro inputs at all
corners, which are still to come at the top.

Bad inputs
----------

``tests/reports/run_cases.sh`` gives each report a bad input and passes only
if every report stops on it with its own message. It passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Message
   * - ``channel_cut_pointer``
     - placed partition with ``stage[0]`` of group a's synchronizer cut from
       its write-pointer bit
     - ``u_buffer_a.write_pointer[0]$_SDFF_PN0_ reaches 0 first-stage flops,
       not one``
   * - ``clocks_before_tree``
     - placed partition, before CTS
     - ``no clock tree on core_clk: its 5773 sinks hang on muxes and clock
       gates``
   * - ``floorplan_wide_channel``
     - placed top with ``u_channel1`` moved 4 um east (channel 14.368 um)
     - ``1 of 5 figures miss their target``
   * - ``flat_unlinked_partition``
     - top netlist with a partition netlist that holds no ``hte_channel``
     - ``u_channel0 is linked as a leaf cell, not the partition netlist``

Run with a build folder that holds no databases, all four cases are reported
as misses and the script exits 1.

Not measured
------------

- There is no routed database, so no figure uses extracted parasitics and the
  flat timing ran without SPEF.
- The top has no clock tree. ``report_clocks.tcl`` stops on
  ``hte_top/results/3_place.odb`` with ``no clock tree on core_clk``, so
  ``core_clk`` across both levels (100 ps, 600 ps) is not measured. Its
  top-level branch, which adds the partition's own insertion to the arrival at
  each ``u_channel`` clock pin, has not yet run on a tree.
- At the top, the pointer spread comes from netlists without wires. Since the
  partitions are placed as one hardened block, the placed partition figures
  apply to every channel.
