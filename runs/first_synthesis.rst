First synthesis
===============

Both levels were synthesized in ORFS at the WC corner with the settings in
``flow/hte_channel/config.mk`` and ``flow/hte_top/config.mk``: no adder map,
no ABC pass inside Yosys's ``synth`` (``-noabc``), the ABC speed script, and
LVT, RVT and SLVT cells with LVT named first. DFFHQx4 and DFFLQx4 are barred,
so every register maps to DFFHQNx1 and has an SDFHx1 twin for the scan stage.
At the top the four partitions are black boxes and the ten SRAMs come from
their Liberty views.

To see what the smaller elastic buffer saves, the partition was synthesized a
second time from the same RTL with ``DEPTH`` set to 4 as a top-level parameter,
in a scratch work area under ``build/flow``.

.. list-table::
   :header-rows: 1

   * - Level
     - DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
   * - hte_channel
     - 6
     - 41,045
     - 10,052
     - 5,860
     - 11.1%
   * - hte_channel
     - 4
     - 36,383
     - 8,816
     - 5,142
     - 10.5%
   * - hte_top
     - 6
     - 28,880
     - 4,326
     - 3,114 (without SRAMs)
     - 21.0%

Lines from the partition's ``synth_stat.txt``::

      41045 5.86E+03 cells
         10    3.791   DFFASRHQNx1_ASAP7_75t_L
      10042 2.93E+03   DFFHQNx1_ASAP7_75t_L
     Chip area for module '\hte_channel': 5859.716580

The ten DFFASRHQNx1 are the reset synchronizers, which stay off the chains.
Every other register is a DFFHQNx1, so the swap to scan flops finds a twin for
each. ``DEPTH`` 4 saves 4,662 cells, 1,236 registers and 12% of the area.

The partition has 41,045 cells against the plan's estimate of about 23,000,
and the top 28,880 against the 26,000 of its limits file (the count includes
the 14 black boxes and about 6,000 buffers and inverters from ABC). The
partition's floorplan grows with it: counted as scan flops, its cells take
6,592 um2, and at 58% the outline comes to 101.95 x 116.64 um instead of the
planned 80 x 94 um. The block then follows at 689.5 x 138.2 um.

The first try of the top stopped in ORFS's ``synth`` target, which builds an
odb and needs a LEF for ``hte_channel`` (ORD-2013). The flow now asks ORFS only
for ``1_2_yosys.v``.

Not checked here: equivalence of the netlists, and timing at synthesis.
