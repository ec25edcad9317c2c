#!/usr/bin/env python3
# Segment throughput estimate

import argparse
import math
import statistics
import sys
from collections import defaultdict, deque
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import pungwe_model as model
import synthetic_map as synthetic

LINK_LATENCY = 2
CREDIT_LATENCY = 2
ROUTER_DEPTH = 4
RESULT_DEPTH = 2
TRANSFORM_LATENCY = 4
ROTATION = 8
SCORE_LATENCY = 3


def log(message):
    print(f"throughput: {message}", flush=True)


def simulate(queries, slots, queue_depth):
    """Cycles from the first point taken to the last score taken, for one segment.

    Points arrive one a cycle. A group is sent from the cycle after its last
    point, hypothesis-major, at most one query a cycle. A query holds its
    context for its slot count. The context puts the result in its own result
    register and takes a new query in its next slot, or waits in its slots
    while the register is still full.
    """
    count = len(queries)

    # group readiness from point arrival
    ready = []
    points_seen = 0
    index = 0
    while index < count:
        members = 0
        while index + members < count and queries[index + members].hypothesis == 0 \
                and members < 4:
            members += 1
        points_seen += members
        ready += [points_seen + TRANSFORM_LATENCY] * (members * model.HYPOTHESES)
        index += members * model.HYPOTHESES

    transform_next = 0
    transform_credit = ROUTER_DEPTH
    router_buffer = deque()
    router_credit = [queue_depth] * model.TILES
    tile_queue = [deque() for _ in range(model.TILES)]
    search_end = [[None] * ROTATION for _ in range(model.TILES)]
    register_full = [[False] * ROTATION for _ in range(model.TILES)]
    result_credit = [RESULT_DEPTH] * model.TILES
    result_buffer = [deque() for _ in range(model.TILES)]
    outside_scores = deque()
    returns = defaultdict(list)
    merged = 0
    merge_turn = 0
    held_slots = 0
    cycle = 0

    while merged < count:
        # return credits due this cycle
        for kind, tile in returns.pop(cycle, []):
            if kind == "transform":
                transform_credit += 1
            elif kind == "query":
                router_credit[tile] += 1
            else:
                result_credit[tile] += 1

        # send one query from the transform
        if transform_next < count and transform_credit > 0 and ready[transform_next] <= cycle:
            router_buffer.append((cycle + LINK_LATENCY, transform_next))
            transform_credit -= 1
            transform_next += 1

        # route the oldest query
        if router_buffer and router_buffer[0][0] <= cycle:
            number = router_buffer[0][1]
            query = queries[number]
            if query.outside:
                outside_scores.append(cycle + 1)
                router_buffer.popleft()
                returns[cycle + CREDIT_LATENCY].append(("transform", 0))
            elif router_credit[query.tile] > 0:
                router_credit[query.tile] -= 1
                tile_queue[query.tile].append((cycle + LINK_LATENCY, number))
                router_buffer.popleft()
                returns[cycle + CREDIT_LATENCY].append(("transform", 0))

        context = cycle % ROTATION
        for tile in range(model.TILES):
            queue = tile_queue[tile]
            ends = search_end[tile]
            full = register_full[tile]

            # hand the ended search's result to the context's register
            if ends[context] is not None and ends[context] <= cycle:
                if full[context]:
                    held_slots += 1
                else:
                    full[context] = True
                    ends[context] = None

            # start a query in the owner's slot
            if ends[context] is None and queue and queue[0][0] <= cycle:
                _, number = queue.popleft()
                returns[cycle + CREDIT_LATENCY].append(("query", tile))
                ends[context] = cycle + ROTATION * slots[number]

            # send one result register, the current context first in rotation
            if result_credit[tile] > 0:
                for step in range(ROTATION):
                    chosen = (context + step) % ROTATION
                    if full[chosen]:
                        full[chosen] = False
                        result_credit[tile] -= 1
                        result_buffer[tile].append(cycle + LINK_LATENCY)
                        break

        # merge one result into the table, sources in rotation
        sources = [outside_scores] + result_buffer
        for step in range(len(sources)):
            source = (merge_turn + step) % len(sources)
            if sources[source] and sources[source][0] <= cycle:
                sources[source].popleft()
                if source > 0:
                    returns[cycle + CREDIT_LATENCY].append(("result", source - 1))
                merged += 1
                merge_turn = source + 1
                break

        cycle += 1

    last_score = cycle + SCORE_LATENCY + model.HYPOTHESES - 1
    return last_score, held_slots


def slot_counts(run, images, **options):
    """Slot count per query at four lanes, zero for a query outside the map."""
    counts = []
    for query in run.queries:
        if query.outside:
            counts.append(0)
        else:
            counts.append(model.search(images[query.tile], query.coords, **options).slots)
    return counts


def build_workload(one_quadrant):
    scene, images, _ = synthetic.standard_map()
    points = synthetic.workload_points(scene, one_quadrant)
    words = synthetic.point_words(points)
    return images, model.run_top(synthetic.hypotheses(), words, images)


def tile_figures(run, counts):
    per_tile = [[] for _ in range(model.TILES)]
    for query, slots in zip(run.queries, counts):
        if not query.outside:
            per_tile[query.tile].append(slots)
    return per_tile


def report(name, one_quadrant, depths):
    log(f"building the {name} and searching its queries")
    images, run = build_workload(one_quadrant)
    searched = [f for f in run.results if f is not None]
    slots = [f.slots if f is not None else 0 for f in run.results]
    exact = slot_counts(run, images, exact_min=True)
    per_tile = tile_figures(run, slots)
    busiest = max(range(model.TILES), key=lambda t: sum(per_tile[t]))

    # slots per query
    average = statistics.mean(f.slots for f in searched)
    exact_average = statistics.mean(s for q, s in zip(run.queries, exact) if not q.outside)
    two_lanes = statistics.mean(f.slots_two_lanes for f in searched)
    log(f"{name}: {len(searched)} queries searched, {average:.2f} slots per query, "
        f"{exact_average:.2f} with the exact minimum, {two_lanes:.2f} at two lanes")
    for tile, counts in enumerate(per_tile):
        if counts:
            log(f"{name}: tile {tile} {len(counts)} queries, {statistics.mean(counts):.2f} "
                f"slots per query, {sum(counts):,} slots")
    log(f"{name}: busiest tile {busiest}, {sum(per_tile[busiest]):,} slots")

    # simulate the segment at each queue depth
    for depth in depths:
        cycles, held = simulate(run.queries, slots, depth)
        exact_cycles, exact_held = simulate(run.queries, exact, depth)
        log(f"{name}: QUEUE_DEPTH {depth} {cycles:,} cycles ({exact_cycles:,} with the exact "
            f"minimum), {held + exact_held} slots held by a full result register")


# draws of the Throughput section's workload

GOAL_CYCLES = 35000


def drawn_scene(seed):
    """A room that fits the Throughput section's description, with its objects placed by a seed.

    The floor and walls are the standard room's. Four boxes (0.8 to 2.0 m a side, 0.8 to 1.5 m
    high), four pillars (0.4 m square, floor to wall height) and a ramp (2 m wide, 3 m long,
    rising 20 degrees towards +y) stand at drawn places at least 0.5 m from the walls and 2 m
    from the sensor, and apart from each other.
    """
    generator = np.random.default_rng(seed)
    scene = synthetic.build_scene()[:5]
    placed = []

    def place(half_x, half_y):
        while True:
            x = generator.uniform(-synthetic.ROOM_X_M + 0.5 + half_x, synthetic.ROOM_X_M - 0.5 - half_x)
            y = generator.uniform(-synthetic.ROOM_Y_M + 0.5 + half_y, synthetic.ROOM_Y_M - 0.5 - half_y)
            sensor = synthetic.TRUE_POSITION_M
            if abs(x - sensor[0]) < 2.0 + half_x and abs(y - sensor[1]) < 2.0 + half_y:
                continue
            if any(abs(x - px) < half_x + hx + 0.3 and abs(y - py) < half_y + hy + 0.3
                   for px, py, hx, hy in placed):
                continue
            placed.append((x, y, half_x, half_y))
            return x, y

    for _ in range(4):
        size_x, size_y = generator.uniform(0.8, 2.0, 2)
        height = generator.uniform(0.8, 1.5)
        x, y = place(size_x / 2, size_y / 2)
        scene += synthetic.box(x, y, size_x, size_y, height)
    for _ in range(4):
        x, y = place(0.2, 0.2)
        scene += synthetic.box(x, y, 0.4, 0.4, synthetic.WALL_HEIGHT_M)[1:]
    slope = math.radians(20.0)
    half_length = 1.5
    x, y = place(1.0, half_length * math.cos(slope))
    scene.append(synthetic.Rectangle((x, y, half_length * math.sin(slope)), (1.0, 0, 0),
                                     (0, half_length * math.cos(slope), half_length * math.sin(slope)),
                                     (0, -math.sin(slope), math.cos(slope))))
    return scene


def draw_cycles(scene, images, scan_seed, hypothesis_seed, depth):
    """Cycles of one segment and the busiest tile's slots per query, for one draw."""
    points = synthetic.strided_scan(scene, 128, scan_seed)
    run = model.run_top(synthetic.hypotheses(seed=hypothesis_seed), synthetic.point_words(points), images)
    slots = [f.slots if f is not None else 0 for f in run.results]
    cycles, _ = simulate(run.queries, slots, depth)
    per_tile = tile_figures(run, slots)
    busiest = max(statistics.mean(counts) for counts in per_tile if counts)
    return cycles, busiest


def report_draws(name, figures):
    cycles = sorted(c for _, c, _ in figures)
    worst = max(figures, key=lambda f: f[1])
    over = sum(1 for c in cycles if c >= GOAL_CYCLES)
    log(f"{name}: {len(cycles)} draws, {cycles[0]:,} to {cycles[-1]:,} cycles, median "
        f"{statistics.median(cycles):,.0f}; {over} at {GOAL_CYCLES:,} or more; the largest is {worst[0]} "
        f"({worst[1]:,} cycles, busiest tile {worst[2]:.2f} slots per query)")


def draws(first, last, depth):
    """The segment over draws of the workload: scans and hypotheses in the standard room, then rooms."""
    scene, images, _ = synthetic.standard_map()
    figures = []
    for s in range(first, last + 1):
        cycles, busiest = draw_cycles(scene, images, s, s + 100, depth)
        figures.append((f"scan seed {s}, hypothesis seed {s + 100}", cycles, busiest))
        log(f"standard room, scan seed {s}, hypothesis seed {s + 100}: {cycles:,} cycles, "
            f"busiest tile {busiest:.2f} slots per query")
    report_draws(f"standard room, QUEUE_DEPTH {depth}", figures)

    room_figures = []
    for r in range(first, last + 1):
        room = drawn_scene(1000 + r)
        coords, codes, forced = synthetic.map_points(room)
        room_images, _ = synthetic.build_tile_images(coords, codes, forced)
        cycles, busiest = draw_cycles(room, room_images, r, r + 100, depth)
        room_figures.append((f"room seed {1000 + r}, scan seed {r}, hypothesis seed {r + 100}", cycles, busiest))
        log(f"room seed {1000 + r}, scan seed {r}, hypothesis seed {r + 100}: {cycles:,} cycles, "
            f"busiest tile {busiest:.2f} slots per query")
    report_draws(f"drawn rooms, QUEUE_DEPTH {depth}", room_figures)
    report_draws(f"all draws, QUEUE_DEPTH {depth}", figures + room_figures)


def write_draw_case(folder, draw):
    """The top-level workload case for one draw, as tests/cases/workload under a folder.

    A draw is S (the standard room, scan seed S, hypothesis seed S + 100) or room:S (room seed
    1000 + S as well). The top-level bench reads the case from tests/cases/workload under its
    working folder (tests/throughput/run_draws.sh).
    """
    import make_cases
    seed = int(draw.split(":")[-1])
    if draw.startswith("room:"):
        scene = drawn_scene(1000 + seed)
        coords, codes, forced = synthetic.map_points(scene)
        images, _ = synthetic.build_tile_images(coords, codes, forced)
    else:
        scene, images, _ = synthetic.standard_map()
    make_cases.CASES = Path(folder) / "tests" / "cases"
    make_cases.CASES.mkdir(parents=True, exist_ok=True)
    points = synthetic.point_words(synthetic.strided_scan(scene, 128, seed))
    case = make_cases.TopCase("workload", f"draw {draw}", synthetic.hypotheses(seed=seed + 100), points, images)
    case.write()
    slots = [f.slots if f is not None else 0 for f in case.run.results]
    cycles, _ = simulate(case.run.queries, slots, 32)
    log(f"draw {draw}: model {cycles:,} cycles at QUEUE_DEPTH 32")


def main():
    parser = argparse.ArgumentParser(description="Segment throughput estimate")
    parser.add_argument("--depths", default="8,16,32")
    parser.add_argument("--draws", metavar="FIRST-LAST",
                        help="instead, the segment at QUEUE_DEPTH 32 over draws FIRST to LAST of the workload")
    parser.add_argument("--write-case", nargs=2, metavar=("FOLDER", "DRAW"),
                        help="instead, write one draw's workload case under FOLDER (DRAW: S or room:S)")
    arguments = parser.parse_args()
    if arguments.write_case:
        write_draw_case(*arguments.write_case)
        return
    if arguments.draws:
        first, last = (int(v) for v in arguments.draws.split("-"))
        draws(first, last, 32)
        return
    depths = [int(d) for d in arguments.depths.split(",")]

    report("workload", False, depths)
    report("one quadrant", True, depths)


if __name__ == "__main__":
    main()
