# hte_top back-end settings

# Clock trees: each root port reaches its tree through a test mux. The read clocks
# pass straight to the partitions, whose pins are their only sinks.
set clock_roots {core_clk ring_clk}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Partition views: the placement stages read the placed partition's; the back end
# reads those of the routed partition, from the folder that CHANNEL_VIEWS names.
if {[info exists ::env(CHANNEL_VIEWS)]} {
  set block_views [list [list $::env(CHANNEL_VIEWS)/hte_channel.lef $::env(CHANNEL_VIEWS)/hte_channel_$corner.lib]]
}
