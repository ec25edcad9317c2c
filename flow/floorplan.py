# Macro and pin placement
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["DESIGN"]


def um(value):
    return int(round(value * dbu))


def microns(value):
    return value / dbu


# Macro origins stay on the row grid and on the M4 pitch of the fakeram pins.
SITE = um(0.054)
MACRO_Y_GRID = um(2.16)
HALO = um(float(os.environ["MACRO_HALO"]))


def find_instance(pattern, master=None):
    found = [inst for inst in block.getInsts()
             if fnmatch.fnmatch(inst.getName(), pattern)
             and (master is None or inst.getMaster().getName() == master)]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one instance for {pattern} ({master}), found {len(found)}")
    return found[0]


def place_macro(inst, x, y, orient):
    x = (x // SITE) * SITE
    y = (y // MACRO_Y_GRID) * MACRO_Y_GRID
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()

    # Keep standard cells a halo away, which leaves the macro's pin edge free for routing
    odb.dbBlockage_create(block, box.xMin() - HALO, box.yMin() - HALO, box.xMax() + HALO, box.yMax() + HALO)
    print(f"placed {inst.getName()} ({inst.getMaster().getName()}) {orient} at "
          f"{microns(box.xMin()):.3f} {microns(box.yMin()):.3f} {microns(box.xMax()):.3f} {microns(box.yMax()):.3f}")
    return box


def cell_area(pattern):
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and fnmatch.fnmatch(inst.getName(), pattern):
            total += master.getWidth() * master.getHeight()
    return total


def pin_names(patterns):
    names = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns):
            names.append(bterm.getName())
    return sorted(names, key=bus_order)


def bus_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def place_pin(name, edge, layer, offset, edge_at=None):
    """Place a pin on an edge of the die, or on the outline edge at edge_at."""
    die = block.getDieArea()
    size = {"M4": (0.1, 0.024), "M5": (0.024, 0.1), "M6": (0.1, 0.032), "M7": (0.032, 0.1)}[layer]
    if edge in ("east", "west"):
        x = die.xMax() if edge == "east" else die.xMin()
        location = (x if edge_at is None else edge_at, offset)
    else:
        y = die.yMax() if edge == "north" else die.yMin()
        location = (offset, y if edge_at is None else edge_at)
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -placed_status "
        f"-location {{{microns(location[0]):.3f} {microns(location[1]):.3f}}} "
        f"-pin_size {{{size[0]} {size[1]}}}" + (" -force_to_die_boundary" if edge_at is None else ""))


def track(value, offset, pitch):
    return offset + ((value - offset) // pitch) * pitch


def place_edge_pins(groups, edge, layer, low, high, clock, edge_at=None):
    """Spread pin groups over [low, high] of an edge on layer tracks, with the clock pin at the middle."""
    offset, pitch = {"M4": (um(0.012), um(0.048)), "M5": (um(0.012), um(0.048)),
                     "M6": (um(0.016), um(0.064)), "M7": (um(0.016), um(0.064))}[layer]
    slots = []
    for group in groups:
        slots.extend(group + [None])
    slots.pop()
    if clock:
        slots.insert(len(slots) // 2, clock)
    step = ((high - low) // pitch // (len(slots) + 1)) * pitch
    if step < 2 * pitch:
        sys.exit(f"floorplan: {len(slots)} pins do not fit on the {edge} edge")
    start = track((low + high) // 2, offset, pitch) - (len(slots) // 2) * step
    for index, name in enumerate(slots):
        if name:
            place_pin(name, edge, layer, start + index * step, edge_at)
    count = sum(1 for name in slots if name)
    print(f"placed {count} pins on the {edge} edge ({layer}), {microns(step):.3f} um apart")


def floorplan_tile():
    die = block.getCoreArea()

    # Face the leaf RAMs across the lanes
    leaf_a = find_instance("*u_leaf_ram_a*", "fakeram_256x128")
    leaf_b = find_instance("*u_leaf_ram_b*", "fakeram_256x128")
    # Give the lanes their share of the free core as a column between the leaf RAMs
    leaf_width = leaf_a.getMaster().getWidth()
    lane_area = cell_area("*u_leaf_unit/*")
    free_area = die.dx() * die.dy() - sum((inst.getMaster().getWidth() + 2 * HALO) * (inst.getMaster().getHeight() + 2 * HALO)
                                          for inst in block.getInsts() if inst.getMaster().isBlock())
    lane_width = int(free_area * lane_area / cell_area("*") / die.dy())
    print(f"lanes: {lane_area / cell_area('*'):.0%} of the cell area, {microns(lane_width):.1f} um between the leaf RAMs")
    place_macro(leaf_a, die.xMin(), die.yMin(), "MY")
    box_b = place_macro(leaf_b, die.xMin() + leaf_width + 2 * HALO + lane_width, die.yMin(), "R0")

    # Stack the split-node and stack RAMs east of the lanes, pins toward the context logic
    column = box_b.xMax() + 2 * HALO
    split = find_instance("*u_split_ram*", "fakeram7_128x64")
    box = place_macro(split, column, die.yMin(), "MY")
    for pattern in ("*u_stack_ram0*", "*u_stack_ram1*"):
        stack = find_instance(pattern, "fakeram7_64x28")
        box = place_macro(stack, column, box.yMax() + 2 * HALO + MACRO_Y_GRID - 1, "MY")

    # Put the link pins on the east edge
    groups = [pin_names(["query_*"]), pin_names(["result_*"]), pin_names(["fill_*"]),
              pin_names(["rst_n", "scan_*", "test_mode"])]
    place_edge_pins(groups, "east", "M4", die.yMin(), die.yMax(), "clk")


def floorplan_transform():
    die = block.getCoreArea()

    # Put the pose RAM on the west edge, north of the point pins, with its pins toward the datapath
    pose = find_instance("*u_pose_ram*", "fakeram7_64x256")
    height = pose.getMaster().getHeight()
    place_macro(pose, die.xMin(), die.yMax() - height - MACRO_Y_GRID, "MY")

    # Put the points on the west edge below the RAM
    place_edge_pins([pin_names(["point_*"])], "west", "M4", die.yMin(), die.yMax() - height - 2 * MACRO_Y_GRID,
                    None)

    # Put the query and fill links on the east edge
    groups = [pin_names(["query_*"]), pin_names(["fill_*"]), pin_names(["rst_n", "scan_*", "test_mode"])]
    place_edge_pins(groups, "east", "M4", die.yMin(), die.yMax(), "clk")


def align_to_partition(partition, patterns, layer):
    """Put top pins on the west edge exactly where the partition that abuts it there has its own pins."""
    master = partition.getMaster()
    box = partition.getBBox()
    count = 0
    for name in pin_names(patterns):
        mterm = master.findMTerm(name)
        if mterm is None:
            sys.exit(f"floorplan: {master.getName()} has no pin {name}")
        pin = mterm.getBBox()
        place_pin(name, "west", layer, box.yMin() + (pin.yMin() + pin.yMax()) // 2)
        count += 1
    print(f"placed {count} pins facing {partition.getName()}")


def obstruct_edge_bands(partition):
    """Obstruct M1 to M5 over the bands of a partition's outline that its abstract leaves open.

    A partition routes to M5, and its abstract obstructs M1 to M5 only over the box of its own shapes,
    which stops short of the outline by up to 2.16 um. The top's global router ran long nets along those
    bands on M2 and M3 (140 um across a tile, at up to 314 ps of slew), where no repeater can stand.
    Closed, they leave a crossing of a partition to M6 and M7, as the plan has it.
    """
    master = partition.getMaster()
    width, height = master.getWidth(), master.getHeight()
    layers = ["M1", "M2", "M3", "M4", "M5"]
    covered = {}
    for obstruction in master.getObstructions():
        name = obstruction.getTechLayer().getName() if obstruction.getTechLayer() else None
        if name in layers:
            box = obstruction
            covered.setdefault(name, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pins = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    orient = partition.getOrient()
    if orient not in ("R0", "MY"):
        sys.exit(f"floorplan: {partition.getName()} is placed {orient}, and only R0 and MY are mapped")
    origin = partition.getBBox()
    count = 0
    for name in layers:
        boxes = covered.get(name, [])
        if len(boxes) != 1:
            sys.exit(f"floorplan: {master.getName()} has {len(boxes)} obstructions on {name}, not one")
        x0, y0, x1, y1 = boxes[0]
        bands = [(0, 0, x0, height), (x1, 0, width, height), (x0, 0, x1, y0), (x0, y1, x1, height)]
        for band in bands:
            if band[2] <= band[0] or band[3] <= band[1]:
                continue
            for pin in pins:
                if pin[0] < band[2] and pin[2] > band[0] and pin[1] < band[3] and pin[3] > band[1]:
                    sys.exit(f"floorplan: a pin of {master.getName()} lies in its open band {band}")
            bx0, by0, bx1, by1 = band
            if orient == "MY":
                bx0, bx1 = width - bx1, width - bx0
            odb.dbObstruction_create(block, block.getTech().findLayer(name),
                                     origin.xMin() + bx0, origin.yMin() + by0, origin.xMin() + bx1, origin.yMin() + by1)
            count += 1
    print(f"obstructed {count} edge bands of {partition.getName()} on M1 to M5")


def floorplan_top():
    die = block.getDieArea()
    channel = um(float(os.environ["CHANNEL_UM"]))
    transform = find_instance("u_transform", "pose_transform")
    tiles = [find_instance(f"u_tile{index}", "search_tile") for index in range(4)]
    tile_width = tiles[0].getMaster().getWidth()
    row = max(tiles[0].getMaster().getHeight(), transform.getMaster().getHeight())
    north = row + channel

    # Place the south row: transform, tiles 2 and 3, then the hub
    # Tiles keep their link pins on the east edge, so each faces a channel or the hub.
    # The transform stands a port strip east of the west edge: the points' port buffers need sites
    # between the pins and the transform, whose own point pins face the west edge.
    strip = um(float(os.environ["PORT_STRIP_UM"]))
    transform_box = place_macro(transform, die.xMin() + strip, die.yMin(), "R0")
    tile2 = place_macro(tiles[2], transform_box.xMax() + channel, die.yMin(), "R0")
    tile3 = place_macro(tiles[3], tile2.xMax() + channel, die.yMin(), "R0")

    # Place the north row, tile 1 mirrored so that both pin edges face the channel between them
    tile0 = place_macro(tiles[0], die.xMin(), north, "R0")
    place_macro(tiles[1], tile0.xMax() + channel, north, "MY")

    # Close the partitions' edge bands to the top's lower layers
    for partition in [transform] + tiles:
        obstruct_edge_bands(partition)

    # Put the likelihood table at the hub's east edge, pins toward the hub logic
    table = find_instance("*u_likelihood_ram*", "fakeregfile_64x64")
    table_master = table.getMaster()
    core = block.getCoreArea()
    place_macro(table, core.xMax() - table_master.getWidth(), core.yMin() + MACRO_Y_GRID, "R0")

    # Bring the points in on the west edge, level with the transform's own point pins
    align_to_partition(transform, ["point_*"], "M4")

    # Put clocks, resets and test at the foot of the transform-to-tile-2 channel
    place_edge_pins([pin_names(["rst_n", "test_mode", "scan_enable"]), pin_names(["scan_in*", "scan_out*"])],
                    "south", "M5", transform_box.xMax(), tile2.xMin(), "clk")

    # Put the fabric port and AHB-Lite under the hub
    place_edge_pins([pin_names(["fill_*"]), pin_names(["ahb_*"]), pin_names(["fabric_rst_n"])],
                    "south", "M5", tile3.xMax(), die.xMax(), "fabric_clk")

    # Send the scores out on the notch's inner edge, above the hub
    place_edge_pins([pin_names(["score_*"])], "north", "M5", tile3.xMax(), die.xMax(), None, edge_at=north)



if level == "search_tile":
    floorplan_tile()
elif level == "pose_transform":
    floorplan_transform()
elif level == "pungwe_nne":
    floorplan_top()
else:
    sys.exit(f"floorplan: no floorplan for {level}")

design.writeDb(sys.argv[2])
