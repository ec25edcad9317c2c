# Final layout target check
import argparse
import os
import re
import sys
import tempfile

from openroad import Design, Tech

# Targets by level
LIMITS = {
    "search_tile": {"utilization_pct": 52.0, "slvt_pct": 35.0, "hold_area_pct": 8.0},
    "pose_transform": {"utilization_pct": 55.0, "slvt_pct": 35.0, "hold_area_pct": 8.0},
    "pungwe_nne": {"channel_um": 12.0, "slvt_pct": 35.0, "hold_area_pct": 8.0},
}
# Timing targets of each revision's constraints
# Revision B, the automotive stepping, raises the hold uncertainty and tightens the transition on signal nets.
REVISIONS = {
    "A": {"hold_uncertainty_ps": 5.0, "max_transition_ps": 150.0},
    "B": {"hold_uncertainty_ps": 10.0, "max_transition_ps": 110.0},
}
PARTITION_MASTERS = {"search_tile": 4, "pose_transform": 1}
# Partition outlines are sized in steps of 2.16 um, the pitch common to the 0.27 um rows and the 0.048 um M4 tracks.
OUTLINE_STEP_UM = 2.16
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Hold buffers
# repair_timing -hold names its buffers hold<N>, and later repairs may resize them to plain buffers.
# The HB delay cells are kept out of every other repair, so each one is a hold buffer whatever its name.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_DELAY_CELL = re.compile(r"HB\d+xp67_ASAP7_75t_")
BUFFER_MASTER = re.compile(r"(BUFx|HB)\d")

parser = argparse.ArgumentParser(usage="openroad -python scripts/check_targets.py DATABASE [--revision R SDC ...]")
parser.add_argument("database")
parser.add_argument("--revision", choices=sorted(REVISIONS))
parser.add_argument("sdc", nargs="*", help="each mode's constraints")
arguments = parser.parse_args()
if bool(arguments.revision) != bool(arguments.sdc):
    sys.exit("check_targets: --revision and the mode constraints go together")

# Keep the Tech object alive for the whole run, because the database is freed with it.
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = block.getName()
failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def um2(area):
    return area / (dbu * dbu)


def area_of(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def standard_cells():
    """Cells other than macros, partitions, fill and decap."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]


def logic_cells():
    """Standard cells other than taps, which carry no logic."""
    return [inst for inst in standard_cells() if inst.getMaster().getType() != "CORE_WELLTAP"]


def check_placed():
    instances = block.getInsts()
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    check("placement", not unplaced and len(instances) > 0,
          f"{len(unplaced)} of {len(instances)} instances unplaced"
          + (f", such as {unplaced[0]}" if unplaced else ""))


def inside_core(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(0, width) * max(0, height)


def check_utilization(target):
    core = block.getCoreArea()
    macro_area = sum(inside_core(inst.getBBox(), core) for inst in block.getInsts() if inst.getMaster().isBlock())
    free_area = core.dx() * core.dy() - macro_area
    cell_area = sum(area_of(inst) for inst in standard_cells())
    if free_area <= 0 or cell_area == 0:
        check("utilization", False, f"cannot measure: free core {um2(free_area):.1f} um2, cells {um2(cell_area):.1f} um2")
        return
    utilization = 100.0 * cell_area / free_area
    print(f"  cells {um2(cell_area):.1f} um2 (taps, buffers and clock tree included, fill and decap excluded)")
    print(f"  core {um2(core.dx() * core.dy()):.1f} um2 less macros {um2(macro_area):.1f} um2 leaves {um2(free_area):.1f} um2")

    # Set the floor of the band one outline step below the core
    # Below the floor a core one step shorter on its longer side would still hold the cells within the target,
    # so the outline is too big.
    step = int(round(OUTLINE_STEP_UM * dbu))
    floor = target * (free_area - step * min(core.dx(), core.dy())) / free_area
    check("utilization", floor <= utilization <= target,
          f"{utilization:.2f}%, target band {floor:.2f}% to {target:.1f}% (at most the target, and within one "
          f"{OUTLINE_STEP_UM} um outline step of it)")


def partitions():
    found = []
    counts = {master: 0 for master in PARTITION_MASTERS}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() and name in PARTITION_MASTERS:
            counts[name] += 1
            box = inst.getBBox()
            found.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found, counts


def open_length(span, blockers):
    """Length of the span that no blocker interval covers."""
    low, high = span
    length = 0
    for start, end in sorted(blockers) + [(high, high)]:
        if start > low:
            length += min(start, high) - low
        low = max(low, end)
        if low >= high:
            break
    return length


def facing(a, b, others):
    """The gap from a to b, east or north, and the length over which they see each other across it."""
    _, ax0, ay0, ax1, ay1 = a
    _, bx0, by0, bx1, by1 = b
    if bx0 >= ax1 and max(ay0, by0) < min(ay1, by1):
        span = (max(ay0, by0), min(ay1, by1))
        blockers = [(box[2], box[4]) for box in others if box[1] < bx0 and box[3] > ax1]
        return "east", bx0 - ax1, open_length(span, blockers)
    if by0 >= ay1 and max(ax0, bx0) < min(ax1, bx1):
        span = (max(ax0, bx0), min(ax1, bx1))
        blockers = [(box[1], box[3]) for box in others if box[2] < by0 and box[4] > ay1]
        return "north", by0 - ay1, open_length(span, blockers)
    return None, 0, 0


def check_channels(limit):
    boxes, counts = partitions()
    expected = ", ".join(f"{count} {master}" for master, count in PARTITION_MASTERS.items())
    check("partitions", counts == PARTITION_MASTERS,
          f"{', '.join(f'{count} {master}' for master, count in counts.items())}, expected {expected}")

    # Measure every gap across which two outlines face each other
    # A third outline may cover part of the gap, and the pair still counts where the rest stays open.
    limit_dbu = int(round(limit * dbu))
    gaps = []
    overlaps = 0
    for first, a in enumerate(boxes):
        for second, b in enumerate(boxes):
            if first == second:
                continue
            if first < second and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]:
                print(f"  {a[0]} overlaps {b[0]}")
                overlaps += 1
                continue
            others = [box for index, box in enumerate(boxes) if index not in (first, second)]
            side, gap, length = facing(a, b, others)
            if side and length > 0:
                gaps.append(gap)
                over = " (over the limit)" if gap > limit_dbu else ""
                print(f"  {b[0]} {side} of {a[0]}: {gap / dbu:.2f} um over {length / dbu:.2f} um{over}")
    if not gaps:
        check("channels", False, "cannot measure: no partition outlines face each other")
        return
    wide = sum(1 for gap in gaps if gap > limit_dbu)
    check("channels", wide == 0 and overlaps == 0,
          f"{len(gaps)} facing pairs, widest {max(gaps) / dbu:.2f} um, at most {limit} um, "
          f"{wide} over and {overlaps} overlapping")


def check_slvt(limit):
    cells = logic_cells()
    flavours = [VT_SUFFIX.search(inst.getMaster().getName()) for inst in cells]
    unknown = [inst.getMaster().getName() for inst, match in zip(cells, flavours) if match is None]
    if not cells or unknown:
        check("SLVT share", False, f"cannot measure: {len(cells)} logic cells, {len(unknown)} of no known flavour"
              + (f", such as {unknown[0]}" if unknown else ""))
        return
    slvt = sum(1 for match in flavours if match.group(1) == "SL")
    share = 100.0 * slvt / len(cells)
    check("SLVT share", share <= limit,
          f"{slvt} of {len(cells)} logic cells, {share:.2f}%, at most {limit}% (taps, fill and decap not counted)")


def check_hold(limit):
    cells = standard_cells()
    cell_area = sum(area_of(inst) for inst in cells)
    named = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    delay = [inst for inst in cells if HOLD_DELAY_CELL.match(inst.getMaster().getName())]
    hold = {inst.getName(): inst for inst in named + delay}

    # Stop on a cell named as a hold buffer that is no buffer, since the names then mean something else.
    strange = [inst.getName() for inst in named if not BUFFER_MASTER.match(inst.getMaster().getName())]
    if cell_area == 0 or strange:
        check("hold buffers", False, f"cannot measure: cell area {um2(cell_area):.1f} um2, {len(strange)} cells "
              f"named as hold buffers that are no buffer" + (f", such as {strange[0]}" if strange else ""))
        return
    hold_area = sum(area_of(inst) for inst in hold.values())
    share = 100.0 * hold_area / cell_area
    print(f"  {len(named)} named by hold repair, {len(delay)} HB delay cells, {len(hold)} together")
    check("hold buffers", share < limit,
          f"{len(hold)} buffers, {um2(hold_area):.1f} um2 of {um2(cell_area):.1f} um2 cell area, {share:.2f}%, "
          f"under {limit}%")


def sdc_figures(path):
    """The hold uncertainty of each clock and the design's max transition, as the timer reads them from one mode's file."""
    # Clear both figures first, so that a mode that leaves one out does not inherit the last mode's value.
    design.evalTclString("if {[llength [all_clocks]]} {unset_clock_uncertainty -hold [all_clocks]}")
    design.evalTclString("set_max_transition 1e9 [current_design]")
    design.evalTclString(f"read_sdc {path}")
    with tempfile.NamedTemporaryFile(suffix=".sdc") as written:
        design.evalTclString(f"write_sdc -no_timestamp {written.name}")
        text = open(written.name).read()
    clocks = design.evalTclString("join [lmap clock [all_clocks] {get_name $clock}]").split()
    hold = {clock: 0.0 for clock in clocks}
    for value, clock in re.findall(r"^set_clock_uncertainty -hold (\S+) (?:\[get_clocks \{)?([^\s}\]]+)", text, re.M):
        hold[clock] = float(value)
    transition = [float(value) for value in re.findall(r"^set_max_transition (\S+) \[current_design\]", text, re.M)]
    return hold, transition[-1] if transition and transition[-1] < 1e9 else None


def check_sdc(revision, paths):
    targets = REVISIONS[revision]
    for lib in os.environ.get("SLOW_LIBS", "").split() + os.environ.get("MACRO_LIBS", "").split():
        design.evalTclString(f"read_liberty {lib}")
    for path in paths:
        name = os.path.basename(path)
        if not os.path.exists(path):
            check(f"constraints {name}", False, "no such file")
            continue
        hold, transition = sdc_figures(path)
        least = min(hold.values()) if hold else 0.0
        values = ", ".join(f"{clock} {value:g} ps" for clock, value in hold.items()) or "no clock"
        check(f"hold uncertainty in {name}", bool(hold) and least >= targets["hold_uncertainty_ps"],
              f"{values}, at least {targets['hold_uncertainty_ps']:g} ps for revision {revision}")
        check(f"max transition in {name}", transition is not None and transition <= targets["max_transition_ps"],
              f"{'not set' if transition is None else f'{transition:g} ps'}, at most {targets['max_transition_ps']:g} ps "
              f"for revision {revision}")


print(f"Checking the layout targets of {level} in {arguments.database}")
if level not in LIMITS:
    check("level", False, f"no limits for {level}")
else:
    limits = LIMITS[level]
    check_placed()
    if "utilization_pct" in limits:
        check_utilization(limits["utilization_pct"])
    if "channel_um" in limits:
        check_channels(limits["channel_um"])
    check_slvt(limits["slvt_pct"])
    check_hold(limits["hold_area_pct"])
    if arguments.revision:
        check_sdc(arguments.revision, arguments.sdc)

print(f"Layout targets of {level}: {'FAIL, ' + ', '.join(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
