run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_synthesis,hte_channel,synthesis,,,,,,5859.7,41045
first_synthesis_depth4,hte_channel,synthesis,,,,,,5141.9,36383
first_synthesis,hte_top,synthesis,,,,,,3113.7,28880
channel_placement_a,hte_channel,global placement,-0.181,-60.158,,,,6822,
channel_placement_a,hte_channel,detailed placement,-0.083,-29.376,,,,6835.3,43995
channel_placement_b,hte_channel,global placement,-0.127,-51.694,,,,6782,
channel_placement_b,hte_channel,detailed placement,-0.047,-11.183,,,,6792.5,44319
channel_registered_start,hte_channel,global placement,0.014,0,,,,,
channel_registered_start,hte_channel,detailed placement,0.011,0,,,,,
channel_placement_d,hte_channel,global placement,0.001,0,,,,6782.8,44172
channel_placement_d,hte_channel,detailed placement,0.010,0,,,,6782.8,44172
top_placement_a,hte_top,global placement,-0.063,-13.851,,,,,
top_placement_a,hte_top,detailed placement,0.000,0,,,,,
top_placement_b,hte_top,global placement,-0.040,-13.104,,,,4902.4,49117
top_placement_b,hte_top,detailed placement,0.000,0,,,,4921.2,49181
read_latency_stage,hte_channel,synthesis,,,,,,5934.0,41729
read_latency_stage,hte_channel,global placement,0.005,0,,,,,
read_latency_stage,hte_channel,detailed placement,0.005,0,,,,6835,
read_latency_stage,hte_top,global placement,-0.027,-2.521,,,,,
read_latency_stage,hte_top,detailed placement,0.000,0,,,,67591,
channel_backend,hte_channel,clock tree,-0.0604,-0.1799,0.0022,,,7258,47301
channel_backend,hte_channel,global route,-0.0672,-0.0817,-0.0009,0,,7255,47276
channel_backend,hte_channel,detailed route first pass (stopped),,,,,17701,,
phase_request_register,hte_channel,synthesis,,,,,,5915.5,41640
phase_request_register,hte_channel,global placement,0.021,0,,,,,
phase_request_register,hte_channel,detailed placement,0.021,0,,,,6817,
phase_request_register,hte_top,global placement,-0.041,-1.009,,,,,
phase_request_register,hte_top,detailed placement,0.000,0,,,,67589,
channel_routed,hte_channel,clock tree,-0.0007,-0.0010,-0.0010,,,7489,
channel_routed,hte_channel,global route,-0.0035,-0.0044,-0.0028,0,,7494,47668
channel_routed,hte_channel,detailed route,,,,,0,7494,47668
top_routed,hte_top,clock tree,0.0044,0,-0.0131,,,67634,
top_routed,hte_top,global route 2 iterations (port buffers kept),,,,394036,,,
top_routed,hte_top,global route 2 iterations (port buffers out),,,,102015,,,
channel_routed,hte_channel,sign-off (OPEN),-0.0072,,-0.0387,,0,7445.6,
top_routed,hte_top,global route 10 iterations (M6 open over partitions),,,,348,,,
top_routed,hte_top,global route 10 iterations (M6 and M7 at 0.10),,,,217,,,
top_routed,hte_top,clock tree (register tree balanced),-0.0062,,-0.0771,,,,
top_routed,hte_top,global route,-0.0379,,-0.0586,0,,,
top_routed,hte_top,detailed route after 9 passes (not ended),,,,,1,,
channel_signed_off,hte_channel,global route,-0.0049,,0.0073,0,,7585,
channel_signed_off,hte_channel,detailed route,,,,,0,7585,
channel_signed_off,hte_channel,sign-off (PASS),0.0030,,0.0030,,0,7535.9,
top_first_signoff,hte_top,detailed route (49 passes),,,,,1,,
top_first_signoff,hte_top,sign-off on the fill of the detailed route (FAIL),-0.0914,-14.51,-0.0423,,1,,
top_rebuild,hte_top,global route (repaired),-0.0501,-0.5906,-0.0233,0,,67971,
top_rebuild,hte_top,detailed route (49 passes),,,,,1,67971,
top_rebuild,hte_top,sign-off --only on the fill of the detailed route (OPEN items),-0.0595,-3.231,-0.0406,,1,,
top_rebuild,hte_top,full sign-off on the fill of the detailed route (FAIL),-0.0595,-3.231,-0.1689,,1,,
top_balanced,hte_top,tree (repaired),-0.0244,-1.1253,0.0089,,,67458,
top_balanced,hte_top,global route (before repair; stopped in repair),-0.1796,,-0.0503,0,,,
top_balanced,hte_top,global route (repaired; setup gate 150 ps),-0.1242,-116.1034,0.0051,0,,67642,
top_balanced,hte_top,detailed route (clean),,,,,0,67642,
top_balanced,hte_top,full sign-off on the flow's fill of the detailed route (verdict not read),-0.1766,,-0.1944,,,,
top_grt_balance,hte_top,global route (clock balanced on its parasitics; repaired),-0.1088,-76.4385,0.0112,0,,67639,
top_grt_balance,hte_top,detailed route (clean),,,,,0,67639,
top_grt_balance,hte_top,full sign-off on the flow's fill of the detailed route (OPEN items),-0.1507,-131,-0.2628,,0,,
channel_new_outline_A,hte_channel,global route (repaired),0.0143,,0.0043,0,,,
channel_new_outline_A,hte_channel,full sign-off (FAIL: sdc on the 30 ps minimum; shift hold at FF),0.01349,,-0.002136,,0,8167.9,52952
channel_new_outline_B,hte_channel,global route (repaired),0.0075,,0.0104,0,,,
channel_new_outline_B,hte_channel,detailed route (clean),,,,,0,8319,54415
top_new_outline,hte_top,placement (ideal clocks),0.0147,0,,,,,
top_new_outline,hte_top,tree stage (repaired),-0.0558,-0.1867,0.0092,,,,
top_new_outline,hte_top,global route (stopped with congestion),,,,122,,,
channel_new_outline_B,hte_channel,full sign-off (SIGNOFF PASS),0.003059,,0.002457,,0,8263.9,54415
top_grt_experiment_base,hte_top,global route (10 iterations; 0.25 M2-M5; 0.05 M6-M7),,,,92,,,
top_grt_experiment_adjust,hte_top,global route (10 iterations; 0.15 M2-M5; 0 M6-M7),,,,0,,,
channel_structure_1,hte_channel,global route (repaired),0.0120,,0.0111,0,,,
channel_structure_1,hte_channel,full sign-off (SIGNOFF FAIL: netlist names; shift hold),0.015276,,-0.002164,,0,8227.1,
top_structure_1,hte_top,placement (ideal clocks),0.0301,0,,,,,
top_structure_1,hte_top,tree stage (repaired),-0.0527,-0.1383,0.0098,,,,
top_structure_1,hte_top,global route (before repair; repair stopped on RSZ-3006),-0.1612,,-0.0038,0,,,
channel_structure_2,hte_channel,global route (repaired),0.0121,,0.0111,0,,,
channel_structure_2,hte_channel,functional ECO (71 routing violations left),0.0165,,0.0058,,71,8286,
channel_structure_2,hte_channel,full sign-off (SIGNOFF PASS),0.016178,,0.005859,,0,8230.8,
top_structure_2,hte_top,tree stage (repaired),0.0064,,0.0098,,,,
top_structure_2,hte_top,global route (repaired),-0.0096,,0.0105,0,,,
top_structure_2,hte_top,detailed route (stopped: 13806 violations at the stores' pin edge),,,,,13806,,
top_structure_3,hte_top,placement (ideal clocks),0.0079,0,,,,,
top_structure_3,hte_top,tree stage (repaired),0.0052,,0.0097,,,,
top_structure_3,hte_top,global route (repaired; detailed route not started),-0.4841,-21.2408,0.0119,0,,,
top_fence_1,hte_top,global placement (stopped: GPL-0304 with fences),,,,,,,
top_fence_2,hte_top,detailed placement (stopped: RSZ-0025 with fences),,,,,,,
top_structure_4,hte_top,placement (ideal clocks; repair kept out of the band and strip),0.0300,0,,,,,
top_structure_4,hte_top,tree stage (repaired),0.0054,,0.0097,,,,
top_structure_4,hte_top,global route (repaired),-0.0284,-0.0611,0.0023,0,,,
top_structure_4,hte_top,detailed route,,,,,0,,
top_structure_4,hte_top,sign-off (SIGNOFF FAIL: slack electrical clocks macros),-0.0582,-0.893,-0.0066,,0,97498.5,43850
top_structure_4_eco,hte_top,functional ECO repair (before its detailed route),-0.0426,,0.0051,,,,
top_structure_5,hte_top,tree stage (registers grouped by the macros beside them),0.0056,,0.0092,,,,
top_structure_5,hte_top,global route (repaired),0.0087,,0.0100,0,,,
top_structure_5,hte_top,detailed route (stopped to make room for the sixth top),,,,,,,
top_structure_6,hte_top,placement (ideal clocks; routed partition views; slew margin 20%),0.0180,0,,,,,
top_structure_6,hte_top,tree stage (repaired),0.0056,,0.0097,,,,
top_structure_6,hte_top,global route (repaired),-0.0400,-0.0400,0.0081,0,,,
top_structure_6,hte_top,detailed route,,,,,0,,
top_structure_7,hte_top,placement (ideal clocks; partition inputs at 80 ps; scan ports by their partitions),0.0127,0,,,,,
top_structure_7,hte_top,tree stage (repaired),0.0057,,0.0094,,,,
top_structure_7,hte_top,global route (repaired; stopped before detailed routing),-0.2275,,0.0012,0,,,
top_structure_8,hte_top,placement (ideal clocks; partition inputs at 80 ps; M6 straps as pins only),0.0090,0,,,,,
top_structure_8,hte_top,tree stage (repaired),0.0054,,0.0098,,,,
top_structure_8,hte_top,global route (repaired),0.0037,,-0.0013,0,,,
top_structure_8,hte_top,detailed route,,,,,0,,
top_structure_8,hte_top,sign-off (SS setup; FF hold),-0.0445,-0.2584,-0.0020,,,,
clean_rebuild,hte_channel,global route (repaired; empty build folder),0.0121,,0.0111,0,,,
clean_rebuild,hte_channel,sign-off (SIGNOFF PASS),0.016178,,0.005859,,0,8230.8,
top_structure_9,hte_top,placement (ideal clocks; eighth top rebuilt from an empty build folder),0.0090,0,,,,,
top_structure_9,hte_top,tree stage (repaired),0.0054,,0.0098,,,,
top_structure_9,hte_top,global route (repaired),0.0037,,-0.0013,0,,,
top_structure_9,hte_top,detailed route,,,,,0,,
top_structure_9_eco,hte_top,functional ECO repair (estimated wires),0.0052,,0.0051,,,,
top_structure_9_eco,hte_top,functional ECO detailed route (extracted),-0.0478,,0.0036,,0,,
top_structure_9_eco,hte_top,sign-off (SIGNOFF OPEN: slack electrical),-0.0478,-0.0872,0.0036,,0,5519.9,
top_structure_10,hte_channel,sign-off again (SIGNOFF PASS; ECO stage ran again and wrote an identical database),0.016178,,0.005859,,0,8230.8,
top_structure_10,hte_top,first ECO round again (the ninth top's lines),-0.0478,,0.0036,,0,,
top_structure_10,hte_top,size ECO repair (extracted wires),0.0252,,0.0058,,,,
top_structure_10,hte_top,size ECO detailed route (extracted),0.0147,,0.0059,,0,,
top_structure_10,hte_top,sign-off (SIGNOFF FAIL: pending slack row to remove; electrical open),0.014748,0,0.005901,,0,5523.4,
pin_capture,hte_channel,tree (repair after the tree; pin-timed read inputs),0.0042,,0.0020,,,,
pin_capture,hte_channel,global route (after repair),0.0134,0,0.0112,0,,,
pin_capture,hte_channel,detailed route,,,,,0,8272,
pin_capture,hte_channel,first ECO round detailed route (extracted),-0.0090,,0.0051,,88,,
pin_capture,hte_channel,sign-off of the first round (SIGNOFF FAIL: setup only),-0.00917,-0.02217,0.005175,,0,8218.7,
pin_capture,hte_channel,second ECO round detailed route (extracted),0.0045,,0.0037,,0,,
pin_capture,hte_channel,sign-off (SIGNOFF PASS),0.004368,0,0.003659,,0,8219.2,46422
top_pin_capture,hte_top,tree stage after repair (estimated),0.0024,,0.0097,,,,
top_pin_capture,hte_top,global route after repair (estimated),0.0151,,-0.0008,0,,,
top_pin_capture,hte_top,detailed route (extracted),-0.0527,,-0.0008,,0,,
top_pin_capture,hte_top,first ECO round after repair (estimated),0.0054,,0.0056,,,,
top_pin_capture,hte_top,first ECO round detailed route (extracted),-0.2248,,0.0059,,0,,
top_pin_capture,hte_top,size round after repair (estimated),0.0042,,0.0059,,,,
top_pin_capture,hte_top,size round detailed route (extracted),-0.0284,-0.0369,0.0059,,0,,
top_pin_capture,hte_top,sign-off slack and electrical on the size round (SIGNOFF FAIL: setup; slew open),-0.028362,-0.03685,0.002192,,,,
top_pin_capture,hte_top,threshold-voltage round (same wires),-0.0158,-0.0158,0.0059,,,,
top_pin_capture,hte_top,sign-off on the threshold-voltage round (SIGNOFF FAIL: setup; slew open on 29 pins),-0.015847,-0.01585,0.002192,,0,5581.3,
top_pin_capture,hte_top,flat timing func SS (setup) and shift FF (hold),-0.0419,-0.1444,-0.0473,,,,
top_strip_steering,hte_top,first ECO round again with strip and band held (extracted),-0.2191,,0.0059,,0,,
top_strip_steering,hte_top,size round (extracted),-0.0316,,0.0059,,0,,
top_strip_steering,hte_top,threshold-voltage round (same wires; 25 slew pins at SS),-0.0191,,0.0059,,,,
top_crossing_views,hte_top,sign-off slack and electrical of the eleventh top with the partition views of 71e0113 (shift hold -0.0465 at FF; slew open on 29 pins),-0.042709,-0.0581,-0.046484,,,,
top_crossing_views,hte_top,global route of the eleventh top's placement with M6 at -1.0 (no repair),,,,0,,,
top_crossing_views,hte_top,twelfth top tree stage after repair (estimated),0.0046,0.0,0.0095,,,,
top_crossing_views,hte_top,twelfth top global route after repair (estimated),0.0157,,0.0115,0,,,
top_crossing_views,hte_top,twelfth top detailed route with M6 at -1.0 (stopped in its eighth pass; 912 violations after the seventh),,,,,912,,
top_crossing_views,hte_top,twelfth top global route with the M6 regions and strips at a fifth (before repair; the session ended in the repair),-0.0374,,-0.0004,0,,,
top_crossing_layout,hte_top,twelfth top tree stage after repair (estimated),0.0046,,0.0095,,,,
top_crossing_layout,hte_top,twelfth top global route after repair (estimated),0.0092,,0.0085,0,,,
top_crossing_layout,hte_top,trial top global route after repair (estimated),0.0142,,0.0094,0,,,
top_crossing_layout,hte_top,trial top detailed route (extracted),-0.0685,,0.0049,,0,79093,
top_crossing_layout,hte_top,trial top first ECO round (extracted; its detailed route stalled),-0.0434,,0.0054,,190,,
top_crossing_layout,hte_top,twelfth top detailed route (extracted),-0.0813,,-0.0003,,0,79200,
