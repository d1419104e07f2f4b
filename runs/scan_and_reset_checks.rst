Scan chains and the four-state reset check
==========================================

Chains of the partition
-----------------------

``flow/scripts/stitch.tcl`` stitches the chains of ``hte_channel`` after
detailed placement, from the plan that the scan swap writes
(``2_scan_chains.json``). Each clock root's flops are cut into vertical slabs,
one a chain, and each slab is walked row by row in alternate directions from
the end nearer the chain's scan input. A chain never ends on the first stage of
a synchronizer. The scan output is driven through a BUFx2 beside the last flop
in place of the tie cell that synthesis left on the port. Legalization moved
cells by 2.9 um in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock root
     - Flops each
   * - 0 and 1
     - ``rclk_a``
     - 1,069
   * - 2 and 3
     - ``rclk_b``
     - 1,069
   * - 4 to 7
     - ``core_clk``
     - 1,442, 1,442, 1,442, 1,441

``scripts/check_scan_shift.sh`` writes the netlist of the stitched database,
simulates it in Icarus with the kit's cell models in shift mode (``test_mode``
and ``scan_en`` high, 200 MHz ``scan_clk``), and drives random bits into every
chain for the longest chain plus 200 cycles. ``scripts/scan_trace_check.py``
then expects each bit back after the planned length, inverted once for each QN
stage. On the run-d placement every chain passed::

   with chain 0 one flop too long: SCAN FAIL 1 chains
   SCAN PASS 8 chains over 1642 cycles

The first line is the bad case, with chain 0 taken as one flop longer than
planned, which the checker must reject. A first version of the bench that
simulated 3,200 cycles twice took 21 minutes; one run of 1,642 cycles takes
about 5 minutes.

The top's own chains are stitched the same way (``make stitch-top``): three
on ``core_clk`` with 1,355, 1,354 and 1,354 flops and one on ``ring_clk``
with 260. ``make check-scan-top`` simulates the stitched top netlist with the
four stitched partition netlists and the SRAM models, 36 chains in all, and
passed on the placement of the top's run b and the partition's run d::

   with chain 0 one flop too long: SCAN FAIL 1 chains
   SCAN PASS 36 chains over 1642 cycles

That run takes about 40 minutes in Icarus, so it is not part of the test
command. Hold in shift mode on the stitched chains is not checked yet and is
repaired with the clock trees.

Four-state reset check
----------------------

``scripts/check_reset_x.sh`` simulates both synthesized netlists together in
Icarus (four partitions and the top, with the SRAM models), with every input
at a known value, all resets held for 40 ns and the clocks running. In the 64
core cycles after release no control output (valids, readies, training
handshake, write-leveling steps, delay taps, ``ring_out_valid``) is unknown.
The same run without reset must fail, and does::

   without reset: XPROP FAIL 64 cycles with an unknown control output
   XPROP PASS

It takes about 100 s. The data outputs are not checked, because they may carry
unknown values from uninitialized SRAM words while their valid is low.
