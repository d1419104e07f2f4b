#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Run inside openroad's Python:
    openroad -python -no_splash -exit scripts/check_floorplan.py hte_channel build/hte_channel/results/3_place.odb
Every figure is printed. The exit status is 1 on any miss and 2 on a missing input.
"""
import json
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]

# Targets
# The routed utilization is expected from the scan-sized area at floorplan and the growth to the routed database
# that the signed-off partition showed (flow/scripts/outline.tcl).
PARTITION_UTILIZATION = (0.56, 0.60)
PARTITION_GROWTH = 1.141
PARTITION_DIE_AREA = (12800.0, 14800.0)
TOP_DIE_AREA = (92000.0, 100000.0)
PLACED_UTILIZATION_MAX = 0.70
TOP_UTILIZATION_MAX = 0.52
BLOCK_RATIO = 5.0
PARTITION_GAP_MAX = 12.0
MACRO_KEEP_OUT = 2.0
STORE_PIN_CHANNEL = 6.0
LAYERS = {"hte_channel": ("M5", "M6"), "hte_top": ("M7", "M9")}
SCAN_CHAINS = {
    "hte_channel": {"rclk_a": [0, 1], "rclk_b": [2, 3], "core_clk": [4, 5, 6, 7]},
    "hte_top": {"core_clk": [32, 33, 34], "ring_clk": [35]},
}
TOP_EDGES = [
    (r"^ch(\d)_(phy_|rclk_)", "south", {"M5", "M7"}),
    (r"^ch(\d)_mc_", "north", {"M5", "M7"}),
    (r"^ring_in_", "west", {"M4"}),
    (r"^ring_out_", "east", {"M4"}),
    (r"^core_clk$", "south", {"M5", "M7"}),
    (r"^(ring_clk|scan_clk|scan_en|test_mode|core_rst_n|ring_rst_n|scan_in|scan_out)", "north", {"M5", "M7"}),
]
PARTITION_ORIENT = {"u_channel0": "MY", "u_channel1": "MY", "u_channel2": "R0", "u_channel3": "R0"}
STORE_STACK_HEIGHT = 94.0
# One row-grid step between the stacked stores (flow/hte_top/floorplan.tcl)
STORE_STACK_GAP = 2.16
CHANNEL_EDGES = [
    (r"^(phy_|rclk_)", "south", {"M3", "M5"}),
    (r"^mc_", "north", {"M3", "M5"}),
    (r"^(trn_|reg_|scan_|core_|test_mode)", "west", {"M4"}),
]

failures = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        failures.append(text)


def missing(path):
    print(f"MISSING  {path}")
    sys.exit(2)


def settings(level):
    """The level's flow settings, as plain 'set NAME VALUE' lines."""
    path = f"flow/{level}/settings.tcl"
    if not os.path.isfile(path):
        missing(path)
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def pin_layers(bterm):
    layers = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
    return layers



def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def check_top(block, um, um2, cells, macros, core_area, legal):
    """Partitions, SRAM row, keep-outs, top utilization and top pins."""
    partitions = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "hte_channel"}
    check(sorted(partitions) == sorted(PARTITION_ORIENT), f"partitions {sorted(partitions)}")
    for name, orient in PARTITION_ORIENT.items():
        if name in partitions:
            check(partitions[name].getOrient() == orient,
                  f"{name} {partitions[name].getOrient()}, planned {orient}")
    if len(partitions) == 4:
        boxes = [box_of(partitions[name]) for name in sorted(partitions)]
        check(len({box[1] for box in boxes}) == 1 and um(boxes[0][1] - block.getCoreArea().yMin()) < 5.0,
              f"partitions in one row on the south edge, at y = {um(boxes[0][1]):.3f} um")
        gaps = [um(boxes[1][0] - boxes[0][2]), um(boxes[3][0] - boxes[2][2])]
        check(all(0 < gap <= PARTITION_GAP_MAX for gap in gaps),
              f"channels ch0|ch1 and ch2|ch3 {gaps[0]:.3f} and {gaps[1]:.3f} um, at most {PARTITION_GAP_MAX}")
        centre = (boxes[1][2], boxes[2][0])
    else:
        centre = (block.getCoreArea().xMin(), block.getCoreArea().xMax())

    # Eye maps: each channel's pair faces across a pin channel, pins on the
    # left edge, so group 0 is mirrored and stands west of group 1
    eye_maps = {}
    stores = []
    for inst in macros:
        name = inst.getName().replace("\\", "")
        match = re.match(r"g_channel\[(\d)\]\.g_group\[(\d)\]", name)
        if inst.getMaster().getName() == "fakeram_256x128" and match:
            eye_maps[(int(match.group(1)), int(match.group(2)))] = inst
        elif inst.getMaster().getName() == "fakeram7_64x256":
            stores.append(inst)
    check(len(eye_maps) == 8 and len(stores) == 2, f"{len(eye_maps)} eye maps and {len(stores)} pattern stores")
    for channel in range(4):
        if (channel, 0) not in eye_maps or (channel, 1) not in eye_maps:
            continue
        west, east = eye_maps[(channel, 0)], eye_maps[(channel, 1)]
        gap = um(box_of(east)[0] - box_of(west)[2])
        check(west.getOrient() == "MY" and east.getOrient() == "R0" and gap >= 2 * MACRO_KEEP_OUT
              and box_of(west)[1] == box_of(east)[1],
              f"eye maps of ch{channel} {west.getOrient()} and {east.getOrient()}, facing across {gap:.2f} um")
    sram = list(eye_maps.values()) + stores
    check(all(centre[0] < box_of(inst)[0] and box_of(inst)[2] < centre[1] for inst in sram),
          "SRAMs between the partitions")
    # The stores' pins are on their west edge as drawn, which faces the engines
    check(all(inst.getOrient() == "R0" for inst in stores),
          f"pattern stores {sorted(str(inst.getOrient()) for inst in stores)}, planned R0 with pins toward the engines")
    # The stores' pin edge needs a channel for the engines' wires
    for store in stores:
        x0, y0, x1, y1 = box_of(store)
        west_edges = [box_of(inst)[2] for inst in sram if inst is not store and box_of(inst)[2] <= x0
                      and box_of(inst)[1] < y1 and y0 < box_of(inst)[3]]
        channel = um(x0 - max(west_edges)) if west_edges else um(x0 - centre[0])
        check(channel >= STORE_PIN_CHANNEL,
              f"pattern store {store.getName()} faces a pin channel of {channel:.2f} um (at least {STORE_PIN_CHANNEL} um)")
    if len(stores) == 2:
        lower, upper = sorted(stores, key=lambda inst: box_of(inst)[1])
        core_height = um(block.getCoreArea().dy())
        stacked = box_of(lower)[0] == box_of(upper)[0] and 0 <= um(box_of(upper)[1] - box_of(lower)[3]) <= STORE_STACK_GAP
        side_by_side = box_of(lower)[1] == box_of(upper)[1]
        planned = "stacked" if core_height >= STORE_STACK_HEIGHT else "side by side"
        check(stacked if planned == "stacked" else side_by_side,
              f"pattern stores {'stacked' if stacked else 'side by side' if side_by_side else 'apart'}, "
              f"planned {planned} in a core {core_height:.1f} um tall")

    # Keep-outs: no cell within the halo of a macro, once cells are legal
    placed = cells if legal else []
    if not legal:
        print("      keep-outs are judged on the detailed placement only")
    keep_out = int(MACRO_KEEP_OUT * block.getDbUnitsPerMicron())
    intruders = []
    for inst in placed:
        if inst.getPlacementStatus() == "NONE":
            continue
        x0, y0, x1, y1 = box_of(inst)
        for macro in macros:
            mx0, my0, mx1, my1 = box_of(macro)
            if x0 < mx1 + keep_out and mx0 - keep_out < x1 and y0 < my1 + keep_out and my0 - keep_out < y1:
                intruders.append(inst.getName())
                break
    check(not intruders, f"{len(intruders)} cells inside a macro's {MACRO_KEEP_OUT} um keep-out {intruders[:5]}")

    # Utilization of the top's own area: its cells and SRAMs over the core without the partitions
    own_area = core_area - sum(um2((box[2] - box[0]) * (box[3] - box[1]))
                               for box in (box_of(inst) for inst in partitions.values()))
    used = sum(um2(inst.getMaster().getWidth() * inst.getMaster().getHeight()) for inst in cells + sram)
    check(used / own_area <= TOP_UTILIZATION_MAX,
          f"top utilization {used / own_area:.3f} of {own_area:.0f} um2 outside the partitions, at most {TOP_UTILIZATION_MAX}")

    # Pins: by edge, and a channel's PHY and controller pins over that channel
    misplaced = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            unplaced.append(bterm.getName())
            continue
        for pattern, side, layers in TOP_EDGES:
            match = re.match(pattern, bterm.getName())
            if match:
                ok = edge_of(block, bterm) == side and pin_layers(bterm) <= layers
                if ok and pattern.startswith("^ch"):
                    partition = partitions.get(f"u_channel{match.group(1)}")
                    box = bterm.getBBox()
                    ok = partition is not None and box_of(partition)[0] <= box.xMin() and box.xMax() <= box_of(partition)[2]
                if not ok:
                    misplaced.append(bterm.getName())
                break
        else:
            misplaced.append(bterm.getName())
    check(not unplaced, f"{len(unplaced)} unplaced pins {unplaced[:5]}")
    check(not misplaced, f"{len(misplaced)} pins off their edge, layer or channel {misplaced[:5]}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py LEVEL DATABASE")
    level, path = sys.argv[1], sys.argv[2]
    if level not in LAYERS:
        sys.exit(f"unknown level {level}")
    for required in [path] + [os.path.join(PLATFORM, lef) for lef in LEFS]:
        if not os.path.isfile(required):
            missing(required)
    flow = settings(level)
    results = os.path.dirname(path)
    plan_path = os.path.join(results, "2_scan_chains.json")
    if not os.path.isfile(plan_path):
        missing(plan_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    um = lambda value: value / micron
    um2 = lambda value: value / micron / micron

    # Outline and utilization
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = um2(core.area())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cell_area = sum(um2(inst.getMaster().getWidth() * inst.getMaster().getHeight()) for inst in cells)
    print(f"      die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, core {core_area:.1f} um2, "
          f"{len(cells)} cells of {cell_area:.1f} um2, {len(macros)} macros")
    if level == "hte_channel":
        scan_path = os.path.join(results, "2_scan.odb")
        if not os.path.isfile(scan_path):
            missing(scan_path)
        scan_db = odb.dbDatabase.create()
        odb.read_db(scan_db, scan_path)
        scan_block = scan_db.getChip().getBlock()
        scan_area = sum(um2(inst.getMaster().getWidth() * inst.getMaster().getHeight())
                        for inst in scan_block.getInsts() if not inst.getMaster().isBlock())
        low, high = PARTITION_UTILIZATION
        expected = scan_area * PARTITION_GROWTH / core_area
        check(low <= expected <= high,
              f"expected routed utilization {expected:.3f} ({scan_area:.0f} um2 with scan flops x {PARTITION_GROWTH}), planned 0.58")
        die_area = um2(die.area())
        check(PARTITION_DIE_AREA[0] <= die_area <= PARTITION_DIE_AREA[1],
              f"die area {die_area:.0f} um2, {PARTITION_DIE_AREA[0]:.0f} to {PARTITION_DIE_AREA[1]:.0f}")
        check(cell_area / core_area <= PLACED_UTILIZATION_MAX,
              f"placed utilization {cell_area / core_area:.3f}, at most {PLACED_UTILIZATION_MAX}")
    else:
        ratio = die.dx() / die.dy()
        check(die.dx() == BLOCK_RATIO * die.dy(), f"outline ratio {ratio:.4f}, planned exactly 5:1")
        die_area = um2(die.area())
        check(TOP_DIE_AREA[0] <= die_area <= TOP_DIE_AREA[1],
              f"die area {die_area:.0f} um2, {TOP_DIE_AREA[0]:.0f} to {TOP_DIE_AREA[1]:.0f}")
        check_top(block, um, um2, cells, macros, core_area, os.path.basename(path) == "3_place.odb")

    # Routing layers
    top_layer, supply_layer = LAYERS[level]
    check(flow.get("max_routing_layer") == top_layer,
          f"signal routing up to {flow.get('max_routing_layer')}, planned {top_layer}")
    check(flow.get("supply_pin_layer") == supply_layer,
          f"supply pins on {flow.get('supply_pin_layer')}, planned {supply_layer}")
    top_number = int(top_layer[1:])
    high_pins = [bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 and any(int(layer[1:]) > top_number for layer in pin_layers(bterm) if layer.startswith("M"))]
    check(not high_pins, f"{len(high_pins)} signal pins above {top_layer}")

    # Pin sides
    if level == "hte_channel":
        misplaced = []
        unplaced = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
                unplaced.append(bterm.getName())
                continue
            for pattern, side, layers in CHANNEL_EDGES:
                if re.match(pattern, bterm.getName()):
                    if edge_of(block, bterm) != side or not pin_layers(bterm) <= layers:
                        misplaced.append(bterm.getName())
                    break
            else:
                misplaced.append(bterm.getName())
        check(not unplaced, f"{len(unplaced)} unplaced pins {unplaced[:5]}")
        check(not misplaced, f"{len(misplaced)} pins off their edge or layer {misplaced[:5]}")

    # Scan plan
    with open(plan_path) as handle:
        plan = json.load(handle)
    planned = {}
    for chain in plan["chains"]:
        planned.setdefault(chain["clock"], []).append(chain["index"])
    check(planned == SCAN_CHAINS[level], f"chains by clock {planned}, planned {SCAN_CHAINS[level]}")
    members = {name for names in plan["flops"].values() for name in names}
    sequential = {inst.getName(): inst.getMaster().getName() for inst in cells if inst.getMaster().isSequential()}
    scan_flops = {name for name, master in sequential.items() if master.startswith("SDF")}
    plain = sorted(name for name, master in sequential.items()
                   if not master.startswith(("SDF", "DFFASRHQN", "ICG")))
    check(not plain, f"{len(plain)} flops without a scan twin {plain[:5]}")
    check(scan_flops == members,
          f"{len(scan_flops)} scan flops, {len(members)} in the chain plan, "
          f"{len(scan_flops - members)} unplanned, {len(members - scan_flops)} gone")
    lengths = [chain["length"] for chain in plan["chains"]]
    print(f"      chain lengths {lengths}, {len(plan['crossing'])} crossing receivers kept off chain ends")

    if failures:
        print(f"check_floorplan: {len(failures)} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")


main()
