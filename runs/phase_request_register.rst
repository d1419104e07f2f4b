Training phase request registered at the partition pin
======================================================

After the clock trees of the partition the flow found the training clock gate's
enable 67.2 ps late (see the back-end record). ``trn_phase`` comes from the
sequencer at the top with a 500 ps input budget, and went through four gates
into the enable of ``u_training_clock_gate``, whose clock arrives about 176 ps
before the reference register's. ``hte_channel`` now registers the request at
the pin on the free-running ``core_clk`` (``phase_request``), and both the gate
enable and the training control take it from that flop. The partition raises
``mc_trn_busy`` two cycles after ``trn_phase`` leaves 0, one more than before,
and the interface specification says so. The partition's unit bench checks
that handshake to the cycle, so its checks now allow the extra cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sweep cycles, one channel and four
     - 17,795 and 35,597
     - 17,797 and 35,602
   * - partition cells at synthesis
     - 41,729
     - 41,640
   * - partition WNS, global and detailed placement (ps)
     - +4.9, +5.0
     - +21.4, +20.5
   * - top WNS, global and detailed placement (ps)
     - -27.0, +0.1
     - -40.8, +0.2
   * - ``hte_channel`` mutants
     - 29 of 30, 17 of 20
     - passed again (``signoff --only mutants``)

The partition's worst path is now ``mc_trn_ack`` into the write-level control
at 20.5 ps. The top's global placement stays inside the placer's spread seen
before (-27 to -63 ps), and repair closes it. Worst slack by path at the top
after placement, from ``flow/scripts/report_paths.tcl`` (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - ch0
     - ch1
     - ch2
     - ch3
   * - ``trn_advance`` into the engines
     - 10.7
     - 137.4
     - 83.6
     - 8.1
   * - pattern into the partition
     - 62.3
     - 146.0
     - 32.5
     - 7.9

All twelve bench runs pass on both levels. The clock trees and routing were
not run again on this netlist, so whether the gate enable now meets at the
tree is not checked yet. The pictures in ``runs/`` were drawn again from these
placements.
