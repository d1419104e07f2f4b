hte_channel to GDS and its first full sign-off
=============================================

This run took the stitched partition of the present RTL (commit 88e87f7)
through clock trees, global and detailed routing, fill and GDS with
``make -f flow/backend.mk LEVEL=hte_channel finish views`` at 8 threads, and
then ran ``signoff`` in full on it, both modes and all three corners. It is the
layout whose views the top reads. Figures are from the logs under
``build/backend/hte_channel`` and ``build/signoff/hte_channel``.

What changed in the flow
------------------------

- ``scan_en`` reached the earlier trees as one net of 10,045 pins, because
  ``buffer_ports`` skips an input under case analysis and the resizer leaves a
  constant net alone. The clock tree stage now frees ``scan_en`` and the scan
  inputs (the committed SDC still holds them for sign-off), gives each scan
  control port a buffer beside its pin, and lets ``repair_design`` build the
  fanout tree: 188 buffers, and the port buffer drives 39 pins. With the
  enable free, hold repair also sees each chain's QN-to-SI hop in the
  functional clocks.
- The back-end stages read the kit, SRAM and partition views at SS and FF
  from one script (``flow/scripts/load_corners.tcl``), so the same stages
  serve the top.
- The partition's views for the top (abstract LEF, netlist, and Liberty at
  SS, TT and FF) are written from ``6_final.odb``, one view a session, with
  extracted parasitics and propagated clocks
  (``flow/scripts/views.tcl``). Their clock-tree arcs now carry the tree's
  insertion, which the top's tree builder balances against.

Clock trees
-----------

The tree step's own report (placement parasitics, BUFx2 driving each port)
gave ``core_clk`` 246.1 to 317.5 ps at SS. ``scripts/report_clocks.tcl`` on
the routed layout, with extracted parasitics and no driving cell on the
clock ports, gives the register arrivals below. The 71 ps that earlier records
gave for ``core_clk`` counted the training clock gate's own clock pin, which
``report_clock_latency`` lists with the registers. The registers alone spread
by 30 ps at the tree step.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Early to late at SS (ps)
     - Skew (ps)
     - Target
   * - ``core_clk``
     - 5,776
     - 155.6 to 199.2
     - 43.6
     - 350 ps insertion, 60 ps skew
   * - ``rclk_a``
     - 2,140
     - 82.3 to 110.4
     - 28.1
     - 350 ps, 80 ps
   * - ``rclk_b``
     - 2,140
     - 83.3 to 107.1
     - 23.9
     - 350 ps, 80 ps

Routing
-------

Global route ended without overflow (M2 55%, M3 60%, M4 31%, M5 39%, M6 6%
of their tracks). The flow's slack there was -3.5 ps setup and -2.8 ps hold at
SS. Detailed routing took 68 minutes at 8 threads and ended with no
violation. The design area is 7,494 um2, 64.6% of the core, against the
planned 58% (56 to 60%); it was 59.4% after placement, and the tree, the scan
enable's fanout tree and the read inputs' delay chains add the rest.

PHY read capture
----------------

``make -f flow/backend.mk capture-check`` on ``6_final.odb`` with extracted
parasitics (slack in ps, window 45 to 395 ps):

.. list-table::
   :header-rows: 1

   * - View
     - Group
     - Corner
     - Setup
     - Hold
   * - mean
     - a
     - SS
     - 18.0
     - 166.1
   * - mean
     - b
     - SS
     - 39.3
     - 175.3
   * - mean
     - a, b
     - FF
     - 237.3, 237.1
     - 88.4, 100.2
   * - pin
     - a
     - SS, FF
     - 184.5, 342.0
     - 28.3, 1.1
   * - pin
     - b
     - SS, FF
     - 192.8, 333.8
     - 48.6, 19.8

Both views pass at both corners, so the item is closed. The margin left is
small: 1.1 ps of hold in the pin view of group a at FF.

Per-channel report
------------------

``scripts/report_channel.sh`` on the routed layout: the write-pointer bus
spread is 20.0 ps at SS and 9.1 ps at FF (at most 120 ps), and the read
latency from the netlist count is 8.15 cycles (at most 9).

Sign-off
--------

``signoff run signoff/hte_channel.toml --record`` ran twice on this layout.
The first run ended ``SIGNOFF FAIL``: every check passed except ``slack``,
and the checks whose pending rows no longer had anything under them failed
for the rows (rtl, structure, routing, power, ir, lvs, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions, record). With those rows
removed and the shift constraints changed as below, the second run ended
``SIGNOFF OPEN``: 25 checks passed and ``slack`` is open. Its main figures are
in ``runs/signoff.csv``, which ``signoff run --record`` writes: power 38.5 mW
at TT on the workload run, wire length 363,928 um, 42,802 timed endpoints,
static drop 0.65% (VSS) and 0.57% (VDD).

The slack misses of the first run, which stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Worst path
     - Endpoints
   * - setup, func, SS
     - -7.2 ps
     - ``trn_pattern[162]`` to ``phy_wr_data_b[162]``
     - 12
   * - hold, func, SS / TT / FF
     - -4.5 / -1.7 / -3.9 ps
     - ``trn_pattern[243]`` to ``pattern[243]``
     - 7 / 3 / 13
   * - hold, shift, SS / TT
     - -35.3 / -35.9 ps
     - ``scan_in[4]`` to the SI pin of ``u_regs.request_data[2]``
     - 210 / 393
   * - hold, shift, FF
     - -46.0 ps
     - ``u_buffer_a.entry_data[1613]`` to the D pin of ``u_buffer_a.rd_data[93]``
     - 1,269

The functional misses are on the pattern bus from the top, whose input
budget is the full 500 ps share, and they are within 8 ps. In shift mode
most endpoints are D pins of scan flops, which shift mode does not sample:
the kit's Liberty leaves one setup and one hold check on D without a
condition on SE. The shift constraints now disable those checks, and a
rerun of slack, sdc, constrained and exceptions on the same layout left 3, 4
and 5 shift-mode hold endpoints at SS, TT and FF, all from a scan input to the
first flop of its chain. The scan inputs' hold misses come
from the tester's budget, which counts from the mean arrival at the
registers, while the first flop of a chain is clocked late; the flow does not
read the shift constraints, so nothing repairs them yet.

The DRC deck ran on 36 of the die's 132 windows (``signoff``'s sampling),
and 14,605 markers in 13 rules that stock blocks also break were not judged.
The bench and gate-level simulation pass on the routed netlist (24 of 24).
Mutant survivors 23 and 96 are the ones listed in the README.

Timing ECO
----------

``flow/scripts/eco.tcl`` repairs the routed layout on extracted parasitics,
one mode a session (OpenSTA cannot replace an input delay that has a
reference pin, so the functional and shift constraints cannot be read one
after the other), and routes again only the nets of cells that changed or
moved. Its functional pass took the flow's own figures from +28.2 ps setup
and -31.2 ps hold to +7.2 ps and +5.0 ps, with 67 cells changed and 131 nets
to route again. The incremental global route reported congestion, which the
stage now lets the detailed router resolve, but the detailed route then
counted 679,499 violations at 30% of its first pass and was stopped. The stage
is therefore not in the chain to GDS (``make -f flow/backend.mk eco`` runs it
alone), and the sign-off figures above are from the layout without it.
