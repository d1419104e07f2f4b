Global route of the top on the derived outline
==============================================

The first top on the derived outline stopped at global route with 122 units
of overflow after 50 congestion iterations (``runs/top_new_outline.rst``).
We measured the global router's capacity over the partitions and SRAMs on
that run's failed database, then routed its tree-stage database again in
sessions of our own (10 congestion iterations, congestion allowed, 4
threads), changing one thing at a time.

Capacity over a partition
-------------------------

The global router halves the capacity of a layer above a macro's
obstruction where the layer's default via is wide against its pitch (its
transition layers). Over a partition M1 to M5 are blocked whole, so M6 keeps
about 4 of its 9 tracks a gcell row, and at each row of the partition's M6
supply pins (one pair every 5.4 um) M6 and M7 are taken entirely. The
failed database shows it on every gcell row over ch2 (usage over capacity,
mean of the row)::

   M6 row 7.98 um    7.0 / 9      one net on M6 in the row at x 505 um
   M6 row 49.59 um   9.0 / 9      a supply pin row, no net
   M7 row 10.83 um   8.9 / 8.9    a supply pin row, nothing drawn on M7 but the straps

The same pattern is on the routed top of the previous outline, so neither
the new power grid nor the port buffers caused it. Wires between the centre
and the outer partitions (481 cross ch1 and 481 cross ch2) then spill into
the band, the strip and the gaps of the macro row, and the overflow sits
where they must turn: 45 gcells of M5 in one column over ch1's group-0 eye
map SRAM (x 302 um, y 30 to 111 um), about 20 of M7 on the first supply pin
row of ch1 and ch2 (y 5.7 um), and 4 of M6 at the pattern store's pin edge.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after 10 iterations
     - Note
   * - none (0.25 on M2 to M5, 0.05 on M6 and M7)
     - 92 (M5 63, M7 19)
     - 279 s
   * - the partition's M6 obstruction taken out of its view
     - 92
     - the supply pins alone block the same rows
   * - the partition's M5 as drawn shapes (8,355) in place of one blockage
     - 94
     - M5 resources over the die unchanged (816,875 against 816,912), so the
       router still blocked M5 over the whole partition
   * - without the partition grid's M7 straps, or without M8
     - same row pattern (initial route only)
     -
   * - the other global router (``-use_cugr``)
     - 28,505 units of wire overflow
     -
   * - 0.15 on M2 to M5, 0 on M6 and M7
     - 0
     - 143 s

The layer adjustments leave room for pin access in standard-cell areas. At
the top most of the core is partitions and SRAMs, where the router already
halves the layers above, and the remaining corridors are what the crossing
wires need, so the top now uses 0.15 and 0 (``flow/hte_top/backend.tcl``).
Every experiment ran on the tree stage of the previous build (stock tree,
partition views of build A). With the new adjustments the global route of
each of the three tops that followed, on the designed clock structure, had
no overflow after its first pass (``runs/structure_builds.rst``). What the
lower adjustment costs in detailed routing is not yet known, since none of
those tops finished its detailed route for other causes.
