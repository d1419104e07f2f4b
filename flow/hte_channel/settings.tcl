# hte_channel stage settings

# Views
set macro_views {}
set block_views {}

# Floorplan
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
# South and north pins use M5 alone: a mirrored copy can be put on the top's
# tracks for one vertical pitch, not for M3 and M5 at once.
set edge_layers_vertical {M5}
set edge_layers_horizontal {M4}

# Power grid
set supply_pin_layer M6

# Scan: scan_in and scan_out bits of each clock root's chains
set scan_chains {rclk_a {0 1} rclk_b {2 3} core_clk {4 5 6 7}}

# Routing
# Signals stay below M6, which carries the supply straps and the top's east-west wires over the partition.
set min_routing_layer M2
set max_routing_layer M5
set clock_routing_layers M4-M5
set abstract_open_layers {M6}
# Its M6 shapes are the supply straps, which the abstract gives as pins, so M6 carries no obstruction
# (flow/scripts/abstract.tcl, drop_pin_obstructions)
set abstract_pin_layers {M6}

# Placement
# Repair may fill the core up to 80%
set repair_utilization 80
set place_density 0.80
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* SDFL* DHL* DLL*}

# Input slew budget of this level's timing views (flow/scripts/views.tcl): late paths are written at it, and
# every data input carries it as max_transition for the level above (design plan, Partition port budgets)
set view_input_slew_ps 80
