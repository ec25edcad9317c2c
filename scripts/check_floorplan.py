# Floorplan and scan check
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["DESIGN"]
halo = float(os.environ["MACRO_HALO"])
top_layer = os.environ["TOP_LAYER"]
failures = []
passes = 0

# utilization at the final layout, per the specification's floorplan
UTILIZATION = {"search_tile": 52.0, "pose_transform": 55.0}
# repair, the clock tree and hold buffers still add cells after placement
PLACED_UTILIZATION_BELOW = 12.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 35.0
CLOCK_OFF_MIDDLE_UM = 2.0


def um(value):
    return value / dbu


def check(name, ok, detail):
    global passes
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if ok:
        passes += 1
    else:
        failures.append(name)


def instances(pattern, master=None):
    return [inst for inst in block.getInsts()
            if fnmatch.fnmatch(inst.getName(), pattern)
            and (master is None or fnmatch.fnmatch(inst.getMaster().getName(), master))]


def one(pattern, master):
    found = instances(pattern, master)
    if len(found) != 1:
        check(f"macro {pattern}", False, f"{len(found)} instances of {master}")
        return None
    return found[0]


def pin_box(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        return None
    return bterm.getBPins()[0].getBBox()


def pin_edge(box):
    """The die edge that a pin lies on, by a polygon-aware test on the outline."""
    cx = (box.xMin() + box.xMax()) // 2
    cy = (box.yMin() + box.yMax()) // 2
    for edge, start, end in outline_edges():
        if start[0] == end[0] and abs(cx - start[0]) <= box.dx() and min(start[1], end[1]) <= cy <= max(start[1], end[1]):
            return edge
        if start[1] == end[1] and abs(cy - start[1]) <= box.dy() and min(start[0], end[0]) <= cx <= max(start[0], end[0]):
            return edge
    return "inside"


def outline_edges():
    """Name each edge of the die outline by the side that it faces."""
    polygon = block.getDieAreaPolygon()
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))
    edges = []
    for start, end in zip(points, points[1:] + points[:1]):
        dx, dy = end[0] - start[0], end[1] - start[1]
        if area < 0:
            dx, dy = -dx, -dy
        if dy == 0:
            side = "south" if dx > 0 else "north"
        else:
            side = "east" if dy > 0 else "west"
        edges.append((side, start, end))
    return edges


def signal_pins():
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_pins(rules, default_edge):
    misplaced = 0
    for bterm in signal_pins():
        name = bterm.getName()
        box = pin_box(name)
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatch(name, pattern)), default_edge)
        if box is None:
            print(f"  {name} is not placed")
            misplaced += 1
            continue
        edge = pin_edge(box)
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if edge != expected or layer_number(layer) > layer_number(top_layer):
            print(f"  {name} on the {edge} edge on {layer}, expected the {expected} edge at or below {top_layer}")
            misplaced += 1
    check("pin sides", misplaced == 0, f"{misplaced} of {len(signal_pins())} signal pins misplaced")


def layer_number(name):
    return int(name.lstrip("M"))


def check_clock_middle(clock, edge_low, edge_high, vertical):
    box = pin_box(clock)
    if box is None:
        check(f"clock pin {clock}", False, "not placed")
        return
    center = (box.yMin() + box.yMax()) / 2 if vertical else (box.xMin() + box.xMax()) / 2
    middle = (edge_low + edge_high) / 2
    check(f"clock pin {clock}", abs(center - middle) <= CLOCK_OFF_MIDDLE_UM * dbu,
          f"{um(center - middle):+.2f} um from the middle of its edge")


def check_orientation(inst, expected):
    if inst is None:
        return
    orient = inst.getOrient()
    check(f"orientation {inst.getName()}", orient == expected, f"{orient}, expected {expected}")


def check_keepouts():
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    margin = int(halo * dbu) - 1
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if (cell.xMax() > box.xMin() - margin and cell.xMin() < box.xMax() + margin
                    and cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin):
                intruders += 1
                if intruders <= 5:
                    print(f"  {inst.getName()} within {halo} um of {macro.getName()}")
    check("keep-outs", intruders == 0, f"{intruders} cells within the {halo} um halo of {len(macros)} macros")


def check_utilization():
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY()
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.isPlaced()
                    and not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = UTILIZATION[level]
    check("utilization", target - PLACED_UTILIZATION_BELOW <= utilization <= target,
          f"{utilization:.1f}% of {um(um(core_area - macro_area)):.0f} um2 free core, "
          f"target {target}% at the final layout, placed within {PLACED_UTILIZATION_BELOW} points below it")


def check_slvt():
    flavours = [re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName()) for inst in block.getInsts()
                if not inst.getMaster().getName().startswith("TAPCELL")]
    cells = [match.group(1) for match in flavours if match]
    share = 100.0 * cells.count("SL") / len(cells)
    check("SLVT share", share <= SLVT_MAX_PCT, f"{share:.1f}% of {len(cells)} cells, at most {SLVT_MAX_PCT}%")


REPEATER = re.compile(r"(BUF|INV|HB\d|CKINV)")
CLEARED_FLOP = re.compile(r"DFFASRHQN")


def scan_multiplexer(inst):
    """The AO22 that the layout puts on a cleared flop's D pin, or None."""
    net = inst.findITerm("D").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("AO22"):
        return drivers[0].getInst()
    return None


def through_buffers(net, macro_pins=None):
    """The scan inputs and ports that a net reaches directly or through buffers and inverters."""
    scan_inputs, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.isOutputSignal():
                continue
            if master.isBlock() and macro_pins is not None:
                macro_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif master.getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif master.getName().startswith("AO22") and iterm.getMTerm().getName() == "B1":
                output = inst.findITerm("Y").getNet()
                loads = output.getITerms() if output is not None else []
                scan_inputs.extend(load.getInst() for load in loads if load.getMTerm().getName() == "D"
                                   and CLEARED_FLOP.match(load.getInst().getMaster().getName()))
            elif REPEATER.match(master.getName()):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return scan_inputs, ports


def through_ports(net):
    """The input ports that drive a net directly or through buffers and inverters."""
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return [bterm.getName()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return []
        inst = drivers[0].getInst()
        if not (REPEATER.match(inst.getMaster().getName())):
            return []
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
        if net is None:
            return []
    return []


def follow_chain(index):
    """Walk a chain from scan_in[index] to scan_out[index] and return its flops."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops = []
    seen = set()
    while net is not None:
        scan_inputs, ports = through_buffers(net)
        if f"scan_out[{index}]" in ports and not scan_inputs:
            return flops, True
        if len(scan_inputs) != 1 or scan_inputs[0].getId() in seen:
            return flops, False
        flop = scan_inputs[0]
        seen.add(flop.getId())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
    return flops, False


def check_chains(expected):
    skip = os.environ.get("SCAN_SKIP", "").split()
    cleared = {inst.getId(): scan_multiplexer(inst) for inst in block.getInsts()
               if CLEARED_FLOP.match(inst.getMaster().getName()) and scan_multiplexer(inst) is not None}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName()) and inst.getId() not in cleared
             and not any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in skip)]
    check("scan swap", not plain, f"{len(plain)} flops left without scan" + (f", such as {plain[0]}" if plain else ""))
    scan_flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    scan_flops.update(cleared)
    on_chains = set()
    lengths = []
    for index in expected:
        flops, complete = follow_chain(index)
        lengths.append(len(flops))
        check(f"chain {index}", complete and flops, f"{len(flops)} flops, {'ends' if complete else 'does not end'} at scan_out[{index}]")
        on_chains.update(inst.getId() for inst in flops)
        enables = [cleared[inst.getId()].findITerm("B2") if inst.getId() in cleared else inst.findITerm("SE")
                   for inst in flops]
        enabled = [iterm for iterm in enables if iterm.getNet() is not None
                   and "scan_enable" in through_ports(iterm.getNet())]
        check(f"chain {index} enable", flops and len(enabled) == len(flops), f"{len(enabled)} of {len(flops)} flops shift on scan_enable")
    check("chain coverage", scan_flops == on_chains, f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")


def check_partition_chains():
    """Chains 0 to 9 run through the tiles and the transform, two each, in that order."""
    owners = [f"u_tile{index}" for index in range(4)] + ["u_transform"]
    wrong = 0
    for chain in range(10):
        owner, local = owners[chain // 2], chain % 2
        reached = []
        through_buffers(block.findBTerm(f"scan_in[{chain}]").getNet(), reached)
        partition = block.findInst(owner)
        out_net = partition.findITerm(f"scan_out[{local}]").getNet() if partition else None
        ports = through_buffers(out_net)[1] if out_net is not None else []
        if f"{owner}/scan_in[{local}]" not in reached or f"scan_out[{chain}]" not in ports:
            print(f"  chain {chain} does not pass through {owner} scan_in[{local}] and scan_out[{local}]")
            wrong += 1
    check("partition chains", wrong == 0, f"{10 - wrong} of 10 chains pass through their partition")


def check_layers(max_signal_layer, supply_layer):
    check("routing layer setting", top_layer == max_signal_layer, f"TOP_LAYER {top_layer}, expected {max_signal_layer}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        check(f"supply pins {name}", layers == {supply_layer}, f"on {sorted(layers)}, expected {supply_layer}")


def check_tile():
    die = block.getCoreArea()
    leaf_a = one("*u_leaf_ram_a*", "fakeram_256x128")
    leaf_b = one("*u_leaf_ram_b*", "fakeram_256x128")
    check_orientation(leaf_a, "MY")
    check_orientation(leaf_b, "R0")
    if leaf_a and leaf_b:
        check("leaf RAM A on the west core edge", leaf_a.getBBox().xMin() == die.xMin(),
              f"at x {um(leaf_a.getBBox().xMin()):.2f} um")
        check("leaf RAMs face across the lanes", leaf_b.getBBox().xMin() > leaf_a.getBBox().xMax() + 10 * dbu,
              f"{um(leaf_b.getBBox().xMin() - leaf_a.getBBox().xMax()):.1f} um of lanes between them")
    for pattern, master in (("*u_split_ram*", "fakeram7_128x64"), ("*u_stack_ram0*", "fakeram7_64x28"),
                            ("*u_stack_ram1*", "fakeram7_64x28")):
        inst = one(pattern, master)
        check_orientation(inst, "MY")
        if inst and leaf_b:
            check(f"{pattern.strip('*')} east of the lanes", inst.getBBox().xMin() >= leaf_b.getBBox().xMax(),
                  f"at x {um(inst.getBBox().xMin()):.2f} um")
    check_pins([], "east")
    check_clock_middle("clk", die.yMin(), die.yMax(), True)
    check_keepouts()
    check_utilization()
    check_slvt()
    check_chains([0, 1])
    check_layers("M5", "M5")


def check_transform():
    die = block.getCoreArea()
    pose = one("*u_pose_ram*", "fakeram7_64x256")
    check_orientation(pose, "MY")
    if pose:
        check("pose RAM on the west core edge", pose.getBBox().xMin() == die.xMin(), f"at x {um(pose.getBBox().xMin()):.2f} um")
    check_pins([("point_*", "west")], "east")
    check_clock_middle("clk", die.yMin(), die.yMax(), True)
    check_keepouts()
    check_utilization()
    check_slvt()
    check_chains([0, 1])
    check_layers("M5", "M5")


def check_top():
    tiles = [one(f"*u_tile{index}", "search_tile") for index in range(4)]
    for index, tile in enumerate(tiles):
        check_orientation(tile, "MY" if index == 1 else "R0")
    check_orientation(one("*u_transform", "pose_transform"), "R0")
    check_pins([("point_*", "west"), ("score_*", "north")], "south")
    check_keepouts()
    partitions = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()
                         and inst.getMaster().getName() in ("search_tile", "pose_transform")),
                        key=lambda box: (box.yMin(), box.xMin()))
    widest = 0
    for left, right in zip(partitions, partitions[1:]):
        if left.yMin() == right.yMin():
            widest = max(widest, right.xMin() - left.xMax())
    rows = sorted({box.yMin() for box in partitions})
    for low, high in zip(rows, rows[1:]):
        gap = high - max(box.yMax() for box in partitions if box.yMin() == low)
        widest = max(widest, gap)
    check("channels", 0 < widest <= CHANNEL_MAX_UM * dbu, f"widest channel {um(widest):.2f} um")
    check_slvt()
    check_chains([10, 11])
    check_partition_chains()
    check_layers("M7", "M7")


print(f"Checking {level} in {sys.argv[1]}")
if level == "search_tile":
    check_tile()
elif level == "pose_transform":
    check_transform()
elif level == "pungwe_nne":
    check_top()
else:
    check("level", False, f"no rules for {level}")

print(f"{passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
