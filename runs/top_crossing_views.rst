Crossing wires and partition views: why the top missed, and the mend
=====================================================================

The eleventh top (``runs/top_pin_capture.rst``) missed setup by 15.8 ps in
its sign-off, had 29 slew misses, and flat timing missed functional setup by
41.9 ps and shift hold by 47.3 ps at FF. This record traces both the layout
misses and the gap between hierarchical sign-off and flat timing, and shows
the mend of each on the eleventh top's own databases. A new top laid out with
both mends follows at the end.

Hierarchical sign-off against flat timing
-----------------------------------------

Read on the eleventh top's sign-off netlists, SPEF and SDC (the sign-off run
of commit fbe68e1 and ``scripts/report_flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off (old views)
     - Flat
     - Cause
   * - ``g_engine[1].u_engine.word[8]`` to ch3 ``trn_pattern[8]``, func SS
       setup
     - -15.8 ps at the pin
     - -41.9 ps at ``u_pattern_queue.word[2][8]``
     - the view's margin at the pin was -35.3 ps, flat -8.3 ps: 19.0 ps of
       internal variation (5% on 175.1 ps of data path and 203.1 ps of tree
       behind the pin) and about 8 ps of slew (29.6 ps at the pin)
   * - top scan feed to ch3 ``scan_in[6]``, shift FF hold
     - no path: the view had no check on ``scan_in``
     - -47.3 ps at ``phy_wr_data_b[91]`` (8 endpoints)
     - the views were written from the functional SDC, which holds
       ``scan_en`` and ``scan_in`` at 0, so ``scan_clk`` was no clock of
       the view

On the partition's routed database at SS, ``write_timing_model`` gave the same
margins with and without the SDC's derates (``trn_pattern[8]`` setup on the
falling edge -35.26 ps either way), so it sets derates aside. Input slew does
reach it: over all inputs the setup margins grew by 8.1 ps on average at
30 ps and by 23.6 ps at 80 ps, and the hold margins fell by 10.0 ps and
27.3 ps.

The views now carry each check as a table over the pin's slew with the
internal variation, and both modes' arcs under ``test_mode`` conditions
(``doc/partition_budgets.rst``, Input slew and internal variation, Shift
mode). For each corner: 6,168 check edges of 1,559 inputs in the functional
model and 32 (the eight scan inputs) in the shift model became tables, 1,242
shift arcs were added, and the three reset inputs, which have no input delay
in the SDC, kept their scalar margins.

Sign-off of the eleventh top with the new views
-----------------------------------------------

``signoff run signoff/hte_top.toml --only slack,electrical`` on the eleventh
top's databases with the new partition views (no new layout; 6 min a check at
3 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Old views (sign-off of record)
     - New views
     - Flat
   * - setup func SS
     - -15.8 ps, 1 endpoint
     - -42.7 ps, 7 endpoints, same path
     - -41.9 ps, 9 endpoints
   * - hold shift SS
     - met
     - -3.1 ps, 2 endpoints (``scan_in[24]`` to ch3 ``scan_in[0]``)
     - -11.1 ps, 3 endpoints
   * - hold shift TT
     - met
     - -33.3 ps, 7 endpoints
     - not run (flat timing runs SS and FF)
   * - hold shift FF
     - met (+2.2 ps worst in both modes)
     - -46.5 ps, 8 endpoints (``scan_in[30]`` to ch3 ``scan_in[6]``)
     - -47.3 ps, 8 endpoints
   * - hold func, every corner
     - met
     - met (+5.9 ps at FF)
     - met
   * - slew over 0.32 ns
     - 29 pins at SS
     - 29 pins at SS, the same; no partition pin over its 80 ps limit
     - (not a flat check)

The func arcs are off in shift and the shift arcs in func: on the same
databases, a path search to ch3's ``trn_pattern[8]`` and ``mc_wr_data[3]``
finds one path in func and none in shift, and to ``scan_in[0]`` none in func
and one in shift.

The scan inputs' budgets count from a register near the mean clock arrival,
which sign-off picks among the top's own registers and flat timing among all
of them. At FF the two arrive together (sign-off
``g_engine[0].u_engine.slot[0][113]`` at 332.3 ps, flat
``u_channel1/write_data[247]`` at 333.4 ps); at SS the flat one
(``u_channel1/u_deskew.tail_b[135]``, 549.6 ps) comes 4.5 ps before sign-off's
(``g_engine[0].u_engine.word[90]``, 554.1 ps), most of the 8.0 ps between the
two figures there.

Global route: M6 over the partitions
------------------------------------

The global router's resource table on the eleventh top gave M6 1,422,254
track-gcells against M7's 2,240,710, with the same 64 nm pitch. The router
treats M6 as a transition layer (the default M5-M6 via is wider than 0.8 of
M6's pitch) and halves its capacity in every gcell over a macro's M5
obstruction, which covers each partition whole. No M5-M6 via can land there.
About 134 M6 tracks per 10 um of height are free over a partition between its
supply straps; the router counted 67.

Wire over span of every net with pins on both sides of ch2 (509 nets) or ch1
(509), from the eleventh top's detailed route (``5_2_route.odb``):

.. list-table::
   :header-rows: 1

   * - Wire / span
     - ch2
     - ch1
   * - under 1.1
     - 230
     - 234
   * - 1.1 to 1.3
     - 153
     - 154
   * - 1.3 to 1.6
     - 82
     - 114
   * - over 1.6 (worst 2.70)
     - 44
     - 7

The long ones start at repeaters at ch2's west edge (x 461 um) and end at
ch3's pins or at cells in the ch2-ch3 gap, and run through M2 and M3 beside
the partitions: ``net16181`` 342 um for 127 um (49 um M2, 51 um M3, 138 um
M7), ``net4113`` (ch3's ``scan_clk``, stage ``wire20871``) 243 um for 120 um
with 90 um of M2 and 71 um of M3. Their west ends spread evenly over the
height (35 to 50 nets in each 10 um, 70 at 110 to 120 um).

Global route alone (pin access, then ``global_route`` with 50 congestion
iterations), on the eleventh top's ``4_cts.odb``, guide length over span of
the same nets:

.. list-table::
   :header-rows: 1

   * - Setting
     - M6 track-gcells
     - Overflow
     - Wire
     - ch2 nets over 1.3 / over 1.6
   * - stock (M2-M5 0.15, M6-M7 0)
     - 1,422,254
     - resolved after 9 extra iterations
     - 900,691 um
     - (route above: 126 / 44)
   * - M6 at -1.0
     - 2,844,508
     - none
     - 863,996 um
     - 0 / 0 (worst 1.32, the rest vertical M5 in the gaps)
   * - region adjustment 0.5 on M6 over the centre, no negative one
     - 3,660,569
     - (not routed)
     -
     -
   * - M6 at -1.0 and 0.5 on the seven regions outside the partitions
     - 8,188,501
     - (stopped)
     -
     -
   * - partition abstract with M5 drawn (8,265 shapes), top M5 blockage
       over the partitions (from DEF, without pin access)
     - 1,718,521
     - 10 extra iterations
     - 946,890 um
     - 336 / 234 (stock from the same DEF: 202 / 85)
   * - ``-use_cugr``
     - (not reported)
     - 10,738 (9,730 nets)
     - 928,283 um
     - 18 / 0

A top-level M5 obstruction over the centre left M6 at 1,422,254: only a
macro's obstruction halves the layer above. With M6 at -1.0 the router moved
84,000 track-gcells of demand onto M6 (426,993 to 510,878; M2 239,927 to
195,928, M4 233,201 to 193,438), counted against twice M6's tracks outside
the partitions as well. The top's settings now set M6's adjustment to 2a - 1
wherever a stage adjusts a range with M6 (``flow/hte_top/backend.tcl``).

Twelfth top
-----------

``make backend-top`` at commit c6c0bd5: both mends, the present RTL and
partition layout, the partition's views rewritten (``make -f flow/backend.mk
LEVEL=hte_channel views``, the same LEF), placement at 4 threads and the back
end at 8.

- placement: +13.1 ps of setup after detailed placement;
- tree stage: -48.2 ps setup and -40.2 ps hold before repair, +4.6 ps and
  +9.5 ps after;
- global route with M6 at -1.0: no overflow, 866,062 um; +15.7 ps setup and
  +11.5 ps hold after repair. Every net across ch2 (509) and ch1 (509) is
  within 1.3 times its span in its guides (304 and 283 under 1.1).

Two nets that the functional repair buffers with small cells cross a partition
and reach a partition's ``scan_clk`` in shift: ch3's from a ``BUFx2`` at
(429.5, 16.5) um over about 125 um of M6 and 36 um of M2, and ch0's from a
``BUFx2`` at (336.2, 16.5) um over 214 um of M6. ``scan_clk`` is no clock in
the functional SDC that the flow repairs to, so the shift ECO round times and
repairs what follows from them.

Its detailed route did not converge, and it was stopped in the router's
eighth pass, 2 h 16 min after it started (this route shared the machine
with the trial below for its first 50 min):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations, twelfth top (M6 at -1.0)
     - 17,204
     - 2,934
     - 2,565
     - 1,027
     - 942
     - 940
     - 912
   * - violations, eleventh top
     - 17,824
     - 2,624
     - 2,072
     - 149
     - 33
     - 35
     - 9

After the sixth pass all 879 violations lay in the centre at x 330 to 350 um
and y 20 to 90 um, beside the pattern stores' pins: 567 on M6 (421 shorts
after the fourth pass), 142 on M5 and 93 on V5, between the engines' store
data nets. The doubled M6 counts twice its tracks outside the partitions as
well. Global route alone on the same database (guides on M6 in gcells whose
centre lies in x 320 to 360 um, y 15 to 95 um):

.. list-table::
   :header-rows: 1

   * - Setting
     - M6 guides there
     - Wire
     - Extra iterations
     - ch2 nets over 1.3 / over 1.6
   * - stock (M6 at 0)
     - 40,153
     - 900,622 um
     - 8
     -
   * - M6 at -1.0
     - 54,601
     - 867,369 um
     - 2
     - 0 / 0
   * - M6 at -1.0, 0.5 over the centre
     - 40,261
     - 886,247 um
     - 11
     - 35 / 7
   * - M6 at -1.0, 0.5 on the seven regions outside the partitions
     - 39,725
     - 885,444 um
     - 11
     - 33 / 4

No overflow remained in any. The region adjustment reduces M6 where it is set,
although the router's resource table reports M6 at 8,188,501 track-gcells with
it. The ch1 nets stay within 1.3 times their span with the regions; the worst
ch2 net is 1.73 (``net16228``: 117 um of M6 for its 124 um span, with 43 um of
M3 and 14 um of M2 at its ends). The top's settings now set the seven regions
with the doubling (commit a76d982), and the twelfth top was started again from
its tree stage with them: +16.3 ps setup and -0.6 ps hold after repair at
global route, 884,724 um, no overflow.

Its guides showed the next detour: 154 of the 509 nets across ch2 had more
than 30 um of M2, and 153 of those crossed ch2 on M2 in the strip under or
over it (less than 0.8 of their span on M6; ``net20653``, ch3's
``trn_pattern[31]``, went down to y = 2 um, 116 um along the strip on M2 and up
the ch2-ch3 gap on M3). M2 has four times M6's resistance (46 against 12 ohm
per um in the platform's figures). Region adjustments on M2 and M4 in the
eight strips, global route alone on the same database:

.. list-table::
   :header-rows: 1

   * - Strips
     - Wire
     - Nets with over 30 um of M2
     - Of those, crossing on M2
     - ch2 nets over 1.3 / over 1.6
   * - as the stock route
     - 884,724 um (with repair)
     - 154
     - 153
     - 49 / 9
   * - 0.8 (a fifth kept)
     - 885,886 um
     - 56
     - 40
     - 62 / 7
   * - 0.95
     - 887,907 um
     - 62
     - 46
     - 72 / 8

None overflowed. The nets that now have more M2 than before have it at their
ends in the centre, and cross on M6. The top's settings keep a fifth of M2 and
M4 in the strips (commit c97e703), and the twelfth top was started again from
its tree stage with them (tree stage as before, +4.6 ps and +9.5 ps after
repair). Its global route had no overflow, 882,964 um, and -37.4 ps setup and
-0.4 ps hold before repair; the session ended during that repair, so the
twelfth top has no routed database yet.

At the first and last gcells of each region the router computes some edges'
capacity below zero and sets them to 65,535 tracks instead (GRT-0113,
"Underflow in reduce": 343 edges with the M6 regions alone, 1,001 with the
strips as well, 932 in the twelfth top's route). That is where its resource
table's 8.2 million track-gcells of M6 come from. The census above shows the
routes following the regions; whether those edges draw wires that the
detailed route cannot place is open until the twelfth top is routed.

A trial of the global route with repair and the detailed route on the
eleventh top's ``4_cts.odb`` with the old views and M6 at -1.0 (8 threads,
outside the build) gave +8.9 ps setup and -2.5 ps hold at global route and
17,344 violations after the router's first pass; it was stopped there when
the twelfth top's own detailed route started.
