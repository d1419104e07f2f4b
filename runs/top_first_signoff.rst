hte_top detailed route, first GDS and first full sign-off run
=============================================================

The top was routed in detail from the global route of ``runs/top_routed.rst``
(same database, same scripts) with ``make -f flow/backend.mk LEVEL=hte_top
NUM_CORES=8 route``. Fill and GDS were then made from that detailed route
without the timing ECO, and ``signoff`` ran in full on them. Figures are from
the logs under ``build/backend/hte_top``, from the project's own checks on the
routed database, and from the sign-off run named below.

The layout picture ``runs/hte_top_routed.png`` is drawn by
``scripts/layout_picture.py`` (``make pictures``) from ``5_2_route.odb``.

Detailed route
--------------

The router took 2 hours 23 minutes at 8 threads and stopped after its 49
passes with one violation left, on the same spot as in the first attempt::

   [INFO DRT-0199]   Number of violations = 14812.   (pass 0, 36 min)
   [INFO DRT-0199]   Number of violations = 2102.    (pass 1, 44 min)
   [INFO DRT-0199]   Number of violations = 1559.    (pass 2, 17 min)
   [INFO DRT-0199]   Number of violations = 52.      (pass 3, 9 min)
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.       (pass 6, then 42 more passes)

   violation type: Metal Spacing
     srcs: inst:g_engine\[0\].u_store.u_macro net:g_engine\[1\].u_engine.store_data\[0\]
     bbox = (319.6800, 61.9200) - (319.7160, 61.9680) on Layer M4

The marker lies between a data net of the second pattern store and the pin
edge of the first store, where the two stores stand one above the other. The
router's later passes only moved it. The ECO stage now routes the nets of its
input's violations again, together with the nets that it touches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - wire length
     - 901,027 um
   * - vias
     - 473,037
   * - utilization outside the partitions (``report_floorplan.py``)
     - 46.9% against 52% (miss)
   * - SLVT share
     - 7.3%
   * - outline, channels
     - 4.965:1, 10.368 um

Timing in the flow after detailed route
---------------------------------------

The ECO stage's first start read the routed top, extracted it with OpenRCX
and timed it with the partition's views::

   ECO start, func mode
   worst slack max 28.2
   worst slack min -151.2
   [INFO RSZ-0046] Found 4017 endpoints with hold violations.

Sign-off's run on the same wires (below) gives setup -91.4 ps, and hold
-42.3 ps on 85 endpoints, so the stage was stopped after 40 minutes of hold
repair. ``extract_parasitics`` alone does not put the extracted wires into
timing. The test mux at the root of ``core_clk`` drove 4.5 fF (its pins only)
in the ECO session and 17.6 fF in sign-off's extraction, and each BUFx16f of
the tree took about 11 ps instead of 20 to 30 ps. Read back as SPEF, the same
extraction gives sign-off's loads. The hold misses on 4,017 partition pins
also came from the SDC, because its port budgets take the clocks' mean
arrival when it is read, and it was read before any wires.

Three other scripts extracted the same way and so timed without wires:
``scripts/report_clocks.tcl``, ``scripts/report_channel.tcl`` and
``flow/scripts/views.tcl``, which writes the partition's Liberty views. All
four now write the extraction to SPEF and read it back, as
``scripts/check_rclk_capture.tcl`` already did, and the ECO stage reads the
SDC after its parasitics. The partition's views, written again from the same
routed partition, differ from the ones that this top was built on:

.. list-table::
   :header-rows: 1

   * - Arc of the partition view
     - without wires
     - with wires
   * - ``mc_rd_valid`` clock to output, SS
     - 359.6 ps
     - 491.1 ps
   * - ``trn_tap_load`` hold, SS
     - 105.2 ps
     - 124.0 ps
   * - ``trn_tap_load`` hold, FF
     - 74.3 ps
     - 97.3 ps
   * - ``trn_tap_load`` setup, SS
     - -30.0 ps
     - -48.8 ps

The top's trees, repair and sign-off run below all used the views without
wires, which understate the partition's insertion and output delays. The top
must be built again on the new views, from its tree onwards. The LEF and
netlist views are unchanged. The partition's own checks were run again with
wires (its sign-off run never used these scripts):

.. list-table::
   :header-rows: 1

   * - Check on the routed partition
     - without wires
     - with wires
     - Target
   * - ``core_clk``, SS
     - 155.6 to 197.4 ps (41.8 ps skew)
     - 238.7 to 311.4 ps (72.7 ps skew, miss)
     - 350 ps, skew 60 ps
   * - ``rclk_a``, SS
     - 83.3 to 110.4 ps
     - 121.7 to 175.6 ps (53.9 ps skew)
     - 350 ps, skew 80 ps
   * - ``rclk_b``, SS
     - 82.4 to 109.2 ps
     - 113.3 to 169.1 ps (55.8 ps skew)
     - 350 ps, skew 80 ps
   * - Gray pointer spread
     - 9.1 ps at FF
     - 18.0 ps at FF, 42.3 ps at SS
     - 120 ps
   * - read latency
     - 8.15 cycles
     - 8.15 cycles
     - 9 cycles

Fill and GDS
------------

``flow/scripts/finish.tcl`` filled the detailed route (526,492 filler cells)
with ``FINISH_SOURCE`` naming ``5_2_route.odb``, into
``build/backend/hte_top-noeco``, and the flow's ``gds`` target streamed it
with the partition's GDS. The SRAM cells are empty in the GDS, as before.

Sign-off run
------------

``signoff run signoff/hte_top.toml -j 4 -D results=build/backend/hte_top-noeco
-D channel_views=build/backend/hte_channel --out build/signoff/hte_top-noeco``
ran every check on this GDS and database, both modes at SS, TT and FF, and
ended ``SIGNOFF FAIL``. The
partitions were timed by their views as given, which were still the views
without wires. The lines below are from its log::

   FAIL  crossings    6 of 7 items passed, 157 s
           fail unlisted/func: 64 crossings with no [[crossing]] entry: u_channel0.reg_rdata[31] (asynchronous) to u_registers.acknowledge_data[31] (core_clk), ...
   FAIL  electrical   6 of 13 items passed, 1401 s
           fail slew/func/SS: 235 pins over; worst _31168_/A 0.728 ns (at most 0.32), test_mode_port_buffer23014/Y 0.688 ns (at most 0.32)
           fail port_buffers: 7280 ports meet logic with no buffer or pad between: ch0_mc_rd_data[0], ...
   FAIL  slack        33 of 39 items passed, 1401 s
           fail setup/func/SS: -0.09144 ns (at least 0), u_sequencer.channel_engine[3]$_DFFE_PP_/QN to u_channel3/trn_pattern[48]; 892 of 16461 endpoints miss, by 14.51 ns in all
           fail hold/func/FF: -0.042313 ns (at least 0), g_channel[3].u_writeback.beats_b[126]$_DFFE_PP_/QN to g_channel[3].g_group[1].u_eyemap.u_macro/wd_in[126]; 85 of 16447 endpoints miss, by 0.7629 ns in all
           fail output_hold/shift/SS: -0.16871 ns (at least 0), u_ring_node.request_data[11]$_DFFE_PP_/QN to scan_out[35]; 7 of 37 endpoints miss, by 0.2193 ns in all
           fail hold/shift/FF: -0.042313 ns (at least 0), g_channel[3].u_writeback.beats_b[126]$_DFFE_PP_/QN to g_channel[3].g_group[1].u_eyemap.u_macro/wd_in[126]; 29 of 5960 endpoints miss, by 0.3892 ns in all
   FAIL  routing      5 of 6 items passed, 2525 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: g_engine[1].u_engine.store_data[0] and inst:g_engine[0].u_store.u_macro at 319.698 61.944 um
   FAIL  ir           0 of 2 items passed, 2651 s
           fail drop/VDD: 4.6137 % (at most 2), 32.3 mV at u_channel2 (505.44, 60.297)
           fail drop/VSS: 7.0407 % (at most 2), 49.3 mV at u_channel0 (54.456, 59.913)

   ERROR sdc          0 of 1 items passed, 5043 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log
   PASS  mutants      2 of 2 items passed, 7695 s
   PASS  drc          3 of 3 items passed, 7757 s
           note: the deck ran on 191 of the die's 952 windows; --seed draws others
           note: 109854 markers lie in 18 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hte_top: run once with --record, and commit it
   SIGNOFF FAIL hte_top (not signed off): 20 passed; failed: crossings, routing, ir, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, faults

The run took 2 hours 15 minutes at 4 threads, on a machine that was running
other jobs too. These passed: lock, size, structure, design, placement,
equiv, grid, coverage, power, lvs, parasitics, corners, bench, rtl, macros,
gatesim, mutants (27 of 30 and 19 of 20, survivors 13, 19, 28 and 98), drc
(on 191 of 952 windows), levels and goals. The checks sdc, exceptions, clocks
and constrained share one timing audit per mode and corner; the one of the
shift mode at SS had written nothing after 60 minutes and was stopped, so
those four gave no result. ``signoff/hte_top.toml`` now sets
``patience = 3``. The drc windows were not run beyond the 191 that
``signoff`` drew.

What each miss needs:

- crossings: bits 16 to 31 of each partition's ``reg_rdata`` are constant 0
  (its registers are 16 bits), so the partition's view gives them no clock.
  They are now a ``static`` crossing with that reason in
  ``signoff/hte_top.toml``, and a run of ``--only crossings`` on the same
  layout then passed 8 of 8 items.
- setup on ``trn_pattern``: the last 300 um into ``ch3`` carry a 0.73 ns slew
  from one BUFx16f with no repeater (242 ps of wire), so the bus needs
  repeaters over the partitions on M6, or a split of its budget.
- hold at the eye-map SRAM inputs: the SRAMs' clock buffers stand beside the
  SRAM pins, driven over about 130 um from the centre of the register tree.
- ``scan_out[35]`` hold in shift: the ring chain's end misses its output hold
  by 168.7 ps at SS; the path was not read yet.
- slew and port buffers: the tree stage takes out the buffers between a top
  port and a partition pin (``runs/top_routed.rst``); sign-off wants a buffer
  at every port, so they must come back, placed at their ports.
- IR drop: the top's grid feeds the partitions from M7 down to their M6
  straps; the worst points lie inside ``ch0`` and ``ch2``.
- sdc, exceptions, clocks and constrained: a run with the longer time-out.
- record: a recorded run, once the top is rebuilt on the corrected views.

The project's own checks on the routed top
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - ``scripts/check_scan_shift.sh`` on the filled top and partition
     - 36 chains shift over 1,643 cycles (and the bad input, chain 0 one flop
       too long, fails)
     - every chain
   * - ``scripts/report_flat_timing.sh``, both netlists and sign-off's SPEF
       of each corner, propagated clocks
     - func SS setup -242.7 ps (2,894 endpoints), hold +19.6 ps; func FF
       setup +57.6 ps, hold -42.3 ps (37 endpoints, SRAM inputs); shift SS
       hold -192.1 ps and shift FF hold -151.4 ps, both at ``scan_out[35]``
     - 0
   * - ``scripts/report_clocks.tcl`` on ``5_2_route.odb``, SS
     - top registers 282.1 to 706.9 ps, partition pins 331.7 to 455.4 ps,
       484.7 ps of skew and 766.8 ps of insertion across both levels
     - 100 ps, 600 ps
   * - ``scripts/report_floorplan.py``
     - utilization 46.9% (miss), SLVT 7.3%, channels 10.368 um, 4.965:1
     - 52%, at most 32%, at most 12 um, 5:1

The first scan shift on the routed top failed chains 32 to 34 (133 to 141
bits wrong) while the partitions' chains passed. The kit's cell models have
no delays, so behind the top's gated and ungated branches a flop a few
buffers deeper took its neighbour's new value in the same edge. The check
now gives every register output of the models 50 ps, and all 36 chains
pass.

Flat timing needed two changes to serve a routed top: it now reads the SPEF
of each corner and propagates the clocks, and it bounds the partitions' own
``rclk`` to ``core_clk`` crossings as the partition's SDC does (without them
the elastic buffers' reads missed hold by 483 ps). Its setup at SS is 151 ps
worse than sign-off's, and its worst endpoint is another one
(``g_engine[0].u_engine.word[87]``). Sign-off timed the partitions by the
views written without wires, which is the likely cause; the two sets of paths
were not compared. Its func FF hold matches sign-off's (-42.3 ps).

Hand-off views
--------------

The top's views (abstract LEF, netlist, Liberty at SS, TT and FF) were
written from the filled top with the flow's ``views`` target into
``build/backend/hte_top-noeco``, one session each (about 3 minutes a
corner). ``scripts/collect_views.sh`` then gathered both levels' GDS, LEF,
Liberty, netlist, sign-off SPEF and SDC into ``build/views`` (350 MB for the
partition, 486 MB for the top), reading this build through a folder of links
in place of ``build/backend`` and ``build/signoff``. ``make views`` itself
was not run, because its chain builds the top through the ECO stage, which
has not run to its end. The top's Liberty views carry the timing of this
unsigned top.
