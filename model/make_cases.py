#!/usr/bin/env python3
# Test case generator

import math
import shutil
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import pungwe_model as model
import synthetic_map as synthetic

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TILE_QUERIES = 128


def log(message):
    print(f"make_cases: {message}", flush=True)


def write_hex(path, words, digits):
    limit = 1 << (4 * digits)
    lines = []
    for word in words:
        if word < 0 or word >= limit:
            raise ValueError(f"{path.name}: {word:#x} does not fit {digits} digits")
        lines.append(f"{word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def fill_words(beats):
    return [(address << 64) | data for address, data in beats]


# top-level cases

class TopCase:
    def __init__(self, name, purpose, poses, point_words, images, trunc=model.TRUNC_RESET,
                 extra_fill=(), slots=False):
        self.name = name
        self.purpose = purpose
        self.points = point_words
        self.trunc = trunc
        self.run = model.run_top(poses, point_words, images, trunc)
        self.fill = model.top_fill_beats(images, poses) + list(extra_fill)
        self.slots = slots
        self.notes = []

    @property
    def scores(self):
        return [score for _, sums in self.run.segments for score in sums]

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True)
        meta = [len(self.fill), len(self.points), len(self.scores), self.trunc,
                len(self.run.segments)]
        write_hex(folder / "meta.hex", meta, 8)
        write_hex(folder / "fill.hex", fill_words(self.fill), 20)
        write_hex(folder / "points.hex", self.points, 16)
        write_hex(folder / "scores.hex", self.scores, 8)
        if self.slots:
            slots = [0 if r is None else r.slots for r in self.run.results]
            write_hex(folder / "slots.hex", slots, 8)
        log(f"{self.name}: {len(self.points)} points, {len(self.run.segments)} segments, "
            f"{len(self.fill)} fill beats")


def memory_test_fill(seed):
    """Stack RAM and likelihood table words that no result may depend on."""
    generator = np.random.default_rng(seed)
    beats = []
    for tile in range(model.TILES):
        for region in (model.REGION_STACK_0, model.REGION_STACK_1):
            for word in range(64):
                data = int(generator.integers(0, 1 << 28))
                beats.append(((tile << 12) | (region << 9) | word, data))
    for word in range(64):
        data = int(generator.integers(0, 1 << 63)) | (int(generator.integers(0, 2)) << 63)
        beats.append(((model.FILL_TOP << 12) | word, data))
    return beats


# tile-level cases

class TileCase:
    def __init__(self, name, purpose, image, coords):
        self.name = name
        self.purpose = purpose
        self.image = image
        if len(coords) > TILE_QUERIES:
            raise ValueError(f"{name}: {len(coords)} queries")
        self.queries = [model.Query(*c, i % model.HYPOTHESES, i // model.HYPOTHESES, False, False)
                        for i, c in enumerate(coords)]
        self.results = [model.search(image, c) for c in coords]
        self.notes = []

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True)
        fill = [(address << 64) | data for address, data in self.image.fill_beats()]
        write_hex(folder / "fill.hex", fill, 20)
        write_hex(folder / "queries.hex", [model.pack_query(q) for q in self.queries], 16)
        results = [model.pack_result(q.hypothesis, q.parity, r.score)
                   for q, r in zip(self.queries, self.results)]
        write_hex(folder / "results.hex", results, 8)
        write_hex(folder / "slots.hex", [r.slots for r in self.results], 8)
        slots = [r.slots for r in self.results]
        log(f"{self.name}: {len(self.queries)} queries, {sum(slots) / len(slots):.2f} slots "
            "per query")


# transform-level cases

class TransformCase:
    def __init__(self, name, purpose, poses, point_words):
        self.name = name
        self.purpose = purpose
        self.poses = poses
        self.points = point_words
        self.queries = model.make_queries(poses, point_words)
        self.notes = []

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True)
        fill = [(address << 64) | data for address, data in model.pose_fill_beats(self.poses)]
        write_hex(folder / "fill.hex", fill, 20)
        write_hex(folder / "points.hex", self.points, 16)
        write_hex(folder / "queries.hex", [model.pack_query(q) for q in self.queries], 16)
        outside = sum(q.outside for q in self.queries)
        log(f"{self.name}: {len(self.points)} points, {len(self.queries)} queries, "
            f"{outside} outside the map")


# case builders

def backtrack_points(scene, images, poses, count=8):
    """Scan points ranked by hypotheses whose winner lies below a split node taken from the stack."""
    candidates = synthetic.strided_scan(scene, 128, seed=21)
    ranked = []
    for index, point in enumerate(candidates):
        word = model.point_from_metres(point)
        hits = 0
        for pose in poses:
            coords, outside = model.transform(pose, model.unpack_point(word)[:3])
            if outside:
                continue
            found = model.search(images[model.Query(*coords, 0, 0, False, False).tile], coords)
            hits += found.winner_leaf > 0 and found.winner_via_split
        ranked.append((-hits, index))
    chosen = sorted(index for _, index in sorted(ranked)[:count])
    return [candidates[i] for i in chosen]


def backtrack_notes(case):
    searched = [r for r in case.run.results if r is not None]
    later = sum(r.winner_leaf > 0 for r in searched)
    via_split = sum(r.winner_leaf > 0 and r.winner_via_split for r in searched)
    return [f"In {later} of its {len(searched)} queries the first leaf is not the winner, and in "
            f"{via_split} the winner lies below a split node taken from the stack."]


def floor_notes(case):
    found = case.run.results[0]
    query = case.run.queries[0]
    distance_m = math.sqrt(found.best) * model.MAP_LSB_M
    return [f"For hypothesis 0 the spot's query is at ({query.x}, {query.y}, {query.z}), its "
            f"nearest map point is {distance_m:.3f} m away and its point-to-plane score is "
            f"{found.score}, against a TRUNC of {case.trunc}."]


def winner_plane_distance(tile_points, coords, found):
    """Signed e of the point that set a search's best distance."""
    positions, normals = tile_points
    offsets = np.array(coords, dtype=np.int64) - positions
    for index in np.nonzero((offsets * offsets).sum(axis=1) == found.best)[0]:
        e = int((normals[index] * offsets[index]).sum())
        if min(e * e, model.SCORE_MAX) == found.score:
            return e
    raise RuntimeError(f"no winner for query {coords}")


def plane_distance_items(tile, e):
    """Pairs of set bits of |e| and the top bit of e*e, by tile and sign, for 1024 <= |e| < 4096."""
    magnitude = abs(e)
    if magnitude < 1024 or magnitude >= 4096:
        return set()
    bits = [k for k in range(12) if (magnitude >> k) & 1]
    items = {(tile, e < 0, "pair", i, j) for n, i in enumerate(bits) for j in bits[n:]}
    items.add((tile, e < 0, "top", (e * e).bit_length()))
    return items


def large_distance_points(images, poses):
    """Groups of four points 1.3 to 4.1 m above or below the floor, one per quadrant.

    Each place in a group takes the grid point of its quadrant whose winners
    add the most new plane distance items, and groups are added until one adds
    none, so every tile squares large e of both signs with every pair of bits.
    """
    tile_points = []
    for image in images:
        points = image.points()
        tile_points.append((np.array([(p.x, p.y, p.z) for p in points], dtype=np.int64),
                            np.array([p.normal for p in points], dtype=np.int64)))

    # score every grid point under every hypothesis
    candidates = {}
    for quadrant in range(model.TILES):
        sign_x = -1 if quadrant & 1 else 1
        sign_y = -1 if quadrant & 2 else 1
        candidates[quadrant] = []
        for x in (1.5, 4.0, 6.5, 9.0):
            for y in (1.5, 3.5, 5.5, 7.5):
                for z in (-4.1, -3.4, -2.7, -2.0, -1.3, 2.0, 2.7, 3.4, 4.1):
                    point = synthetic.sensor_point_at((sign_x * x, sign_y * y, z))
                    word = model.point_from_metres(point, last=True)
                    run = model.run_top(poses, [word], images, model.SCORE_MAX)
                    items = set()
                    for query, found in zip(run.queries, run.results):
                        if found is not None:
                            e = winner_plane_distance(tile_points[query.tile], query.coords, found)
                            items |= plane_distance_items(query.tile, e)
                    candidates[quadrant].append((point, items))

    # add groups while they show something new
    covered = set()
    chosen = []
    while True:
        group = []
        gained = 0
        for quadrant in (0, 1, 3, 2):
            gains = [len(items - covered) for _, items in candidates[quadrant]]
            point, items = candidates[quadrant].pop(gains.index(max(gains)))
            gained += len(items - covered)
            covered |= items
            group.append(point)
        if gained == 0:
            break
        chosen += group
    return chosen, tile_points


def transform_points():
    """Rounding ties, map edges and partial groups for the transform's own test."""
    raw = [
        (0, 0, 0), (2, -2, 6), (-6, 1, -1), (5, -5, 3),
        (131069, -131069, 100), (131070, -131071, -100), (-131072, 131071, 0), (131071, 0, -131072),
        (25600, -12800, 460), (-2560, 7680, -256), (1000, 2000, 3000), (-70000, 65000, 120000),
        (12345, -54321, 999), (-1, -1, -1),
    ]
    lengths = [1, 3, 4, 6]
    ends = set(np.cumsum(lengths) - 1)
    return [model.pack_point(*p, last=i in ends) for i, p in enumerate(raw)]


def transform_poses():
    base = synthetic.hypotheses()
    identity = [[model.ROTATION_ONE if i == j else 0 for j in range(3)] for i in range(3)]
    turn = [[0, -model.ROTATION_ONE, 0], [model.ROTATION_ONE, 0, 0], [0, 0, model.ROTATION_ONE]]
    largest = (1 << 17) - 1
    smallest = -(1 << 17)
    special = [
        model.Pose(identity, [0, 0, 0]),
        model.Pose(identity, [384, -576, 192]),
        model.Pose(turn, [0, 0, 0]),
        model.Pose(identity, [-8, 8, -1]),
        model.Pose([[smallest] * 3 for _ in range(3)], [-(1 << 23)] * 3),
        model.Pose([[largest] * 3 for _ in range(3)], [(1 << 23) - 1] * 3),
        model.Pose([[smallest, largest, 0], [0, smallest, largest], [largest, 0, smallest]],
                   [1, -1, 0]),
    ]
    return special + base[len(special):]


def sparse_tile(seed=31):
    """A tile with 40 points, z splits coded 3 and buckets left empty."""
    generator = np.random.default_rng(seed)
    coords = [tuple(int(v) for v in generator.integers(-3000, 3000, 3)) for _ in range(38)]
    normals = [tuple(int(v) for v in generator.integers(-15, 16, 3)) for _ in range(38)]
    coords += [(-32768, -32768, -32768), (32767, -32768, 32767)]
    normals += [(15, 15, 15), (-15, 0, 15)]
    image = model.build_tile_image(coords, normals, z_axis_code=3)

    # pick queries that accept nothing, near ones and far corners
    candidates = [tuple(int(v) for v in generator.integers(-4000, 4000, 3)) for _ in range(2000)]
    empty = [c for c in candidates if not model.search(image, c).accepted][:16]
    near = [tuple(model.saturate(v + step, -32768, 32767) for v, step in zip(c, (7, -3, 1)))
            for c in coords]
    corners = [(sx, sy, sz) for sx in (-32768, 32767) for sy in (-32768, 32767)
               for sz in (-32768, 32767)]
    rest = candidates[:TILE_QUERIES - len(empty) - len(near) - len(corners)]
    return image, empty + near + corners + rest, len(empty)


def stack_code_queries(image, seed=81):
    """Queries whose pops depend on the rounding of below, then queries beyond 32 m."""
    generator = np.random.default_rng(seed)
    rounded = []
    for _ in range(40000):
        coords = (int(generator.integers(-200, 800)), int(generator.integers(-200, 650)),
                  int(generator.integers(-100, 300)))
        if model.search(image, coords).slots != model.search(image, coords, exact_min=True).slots:
            rounded.append(coords)
        if len(rounded) == TILE_QUERIES // 2:
            break

    # place queries beyond the map's edge on each side in x and y
    far = []
    for axis in (0, 1):
        for sign in (1, -1):
            for _ in range(TILE_QUERIES // 8):
                coords = [int(generator.integers(0, 700)), int(generator.integers(0, 550)),
                          int(generator.integers(0, 200))]
                coords[axis] = sign * int(generator.integers(3000, 32768))
                far.append(tuple(coords))
    return rounded + far[:TILE_QUERIES - len(rounded)], len(rounded)


SENSOR_MIN = -(1 << 17)
SENSOR_MAX = (1 << 17) - 1
ROTATION_MIN = -(1 << 17)
ROTATION_MAX = (1 << 17) - 1
TRANSLATION_LIMIT = 1 << 23
ROUNDING_HALF = 1 << 17
FRACTION_BITS = 18
TRANSLATION_SHIFT = 16
RANGE_LENGTHS = (1, 2, 3, 4, 5, 6, 7, 8)


def corner_clusters(seed=91):
    """Clusters of sensor points in the outer quarter of the sensor range.

    Cluster c lies towards the corner that is negative on axis j where bit j of
    c is set, with its points within 1 m of a centre 384 to 511 m out on each
    axis. It holds c + 1 points, so its segment ends at each fill count of a
    group once across the eight clusters, and every cluster but the first ends
    with the corner itself. The other points have odd coordinates, so that a
    pose can be tuned to put any of them on a rounding tie.
    """
    generator = np.random.default_rng(seed)
    clusters = []
    for c, length in enumerate(RANGE_LENGTHS):
        signs = [-1 if (c >> j) & 1 else 1 for j in range(3)]
        corner = tuple(SENSOR_MIN if s < 0 else SENSOR_MAX for s in signs)
        centre = [s * int(generator.integers(384 * 256, 511 * 256)) for s in signs]
        inner = [tuple((v + int(generator.integers(-256, 256))) | 1 for v in centre)
                 for _ in range(max(1, length - 1))]
        clusters.append(inner + [corner] if length > 1 else inner)
    return clusters


def range_rotation(h, generator):
    """A rotation matrix for even h, else free entries over the whole Q2.16 range.

    Some free matrices have their diagonal at the smallest entry, others one
    entry of each row at the largest, and these entries are never tuned.
    """
    if h % 2 == 0:
        angles = (generator.uniform(-180, 180), generator.uniform(-90, 90),
                  generator.uniform(-180, 180))
        matrix = synthetic.rotation_matrix(*angles)
        rows = [[int(round(v * model.ROTATION_ONE)) for v in row] for row in matrix]
        return rows, [[False] * 3 for _ in range(3)]
    rows = [[int(v) for v in generator.integers(ROTATION_MIN, ROTATION_MAX + 1, 3)]
            for _ in range(3)]
    fixed = [[False] * 3 for _ in range(3)]
    for i in range(3):
        if h % 8 == 1:
            rows[i][i] = ROTATION_MIN
            fixed[i][i] = True
        if h % 8 == 5:
            rows[i][(i + 1) % 3] = ROTATION_MAX
            fixed[i][(i + 1) % 3] = True
    return rows, fixed


def factors_of_two(value):
    return (value & -value).bit_length() - 1 if value else TRANSLATION_SHIFT


def tune_row(row, fixed, point, wanted_sum):
    """Change a row's free entries by the least amount so that row . point
    equals wanted_sum modulo 2**16, which the translation then makes exact.
    One entry is solved for and the others are searched. A row with a held
    entry has one entry left to search, so it may move further.
    """
    reach = 4096 if any(fixed) else 64
    modulus = 1 << TRANSLATION_SHIFT
    residue = (wanted_sum - sum(r * p for r, p in zip(row, point))) % modulus
    free = [j for j in range(3) if not fixed[j]]
    if not free:
        return None
    solved = min(free, key=lambda j: factors_of_two(point[j]))
    twos = factors_of_two(point[solved])
    if twos >= TRANSLATION_SHIFT:
        return None

    # search the other free entries
    steps = []
    for j in range(3):
        if j in free and j != solved:
            steps.append(np.arange(max(-reach, ROTATION_MIN - row[j]),
                                   min(reach, ROTATION_MAX - row[j]) + 1, dtype=np.int64))
        else:
            steps.append(np.array([0], dtype=np.int64))
    grid = list(np.meshgrid(*steps, indexing="ij"))
    remainder = (residue - sum(d * p for d, p in zip(grid, point))) % modulus

    # solve the last entry modulo 2**(16 - twos), nearest zero
    period = 1 << (TRANSLATION_SHIFT - twos)
    inverse = pow((point[solved] >> twos) % period, -1, period)
    change = ((remainder >> twos) * inverse) % period
    change = np.where(change >= period // 2, change - period, change)
    low = max(-reach, ROTATION_MIN - row[solved])
    high = min(reach, ROTATION_MAX - row[solved])
    usable = (remainder % (1 << twos) == 0) & (change >= low) & (change <= high)
    if not usable.any():
        return None
    grid[solved] = change
    size = sum(np.abs(d) for d in grid)
    best = np.unravel_index(np.where(usable, size, np.iinfo(np.int64).max).argmin(), size.shape)
    return [entry + int(d[best]) for entry, d in zip(row, grid)]


def query_score(images, coords):
    query = model.Query(*coords, 0, 0, False, False)
    return model.search(images[query.tile], coords).score


def range_targets(images):
    """Map points with their unit normals in metres, to aim poses at."""
    targets = []
    for image in images:
        for point in image.points():
            normal = np.array(point.normal, dtype=float)
            targets.append((np.array([point.x, point.y, point.z]) * model.MAP_LSB_M,
                            normal / np.linalg.norm(normal)))
    return targets


def range_poses(images, clusters, seed=92, attempts=30):
    """Poses that carry one point of a corner cluster to a spot near the room's surfaces.

    Pose h serves cluster h mod 8. Its rows are tuned so that one point of the
    cluster has each sum S_i exactly on a rounding tie or one below it, and the
    spot is the one of several tries where a one-LSB rounding error would change
    the score on the most axes. Returns the poses and, per pose, the axes on
    which it would.
    """
    generator = np.random.default_rng(seed)
    targets = range_targets(images)
    poses = []
    sensitive = []
    covered = [0, 0, 0]
    for h in range(model.HYPOTHESES):
        cluster = clusters[h % len(clusters)]
        inner = cluster[:-1] if len(cluster) > 1 else cluster
        point = inner[(h // len(clusters)) % len(inner)]
        best = None
        for _ in range(attempts):
            rows, fixed = range_rotation(h, generator)

            # aim just off a map surface, on a tie or one below it per axis
            position, normal = targets[int(generator.integers(0, len(targets)))]
            spot = position + normal * generator.uniform(0.05, 0.6) \
                + generator.uniform(-0.2, 0.2, 3)
            centre = [int(round(v / model.MAP_LSB_M)) for v in spot]
            below = [bool(generator.integers(0, 2)) for _ in range(3)]
            sums = [(c << FRACTION_BITS) - ROUNDING_HALF - int(b) for c, b in zip(centre, below)]
            tuned = [tune_row(rows[i], fixed[i], point, sums[i]) for i in range(3)]
            if None in tuned:
                continue
            translation = [(s - sum(r * p for r, p in zip(row, point))) >> TRANSLATION_SHIFT
                           for s, row in zip(sums, tuned)]
            if any(abs(t) >= TRANSLATION_LIMIT for t in translation):
                continue
            pose = model.Pose(tuned, translation)

            # check the tie and find the axes where one LSB changes the score
            coords, outside = model.transform(pose, point)
            if outside or coords != [c - int(b) for c, b in zip(centre, below)]:
                raise RuntimeError(f"transform_range: pose {h} misses its tie")
            score = query_score(images, coords)
            axes = []
            for i in range(3):
                moved = list(coords)
                moved[i] += 1 if below[i] else -1
                if query_score(images, moved) != score:
                    axes.append(i)
            rank = (len(axes), sum(1 / (1 + covered[i]) for i in axes))
            if best is None or rank > best[0]:
                best = (rank, pose, axes)
            if len(axes) == 3:
                break
        if best is None or not best[2]:
            raise RuntimeError(f"transform_range: no sensitive spot for pose {h}")
        poses.append(best[1])
        sensitive.append(best[2])
        for i in best[2]:
            covered[i] += 1
    return poses, sensitive


def range_notes(case, poses, sensitive):
    axes = "xyz"
    counts = [sum(i in s for s in sensitive) for i in range(3)]
    flagged = sum(q.outside for q in case.run.queries)
    searched = [r for r in case.run.results if r is not None]
    exact = sum(r.score < model.SCORE_MAX for r in searched)
    translations = [t for pose in poses for t in pose.translation]
    return [f"Each pose puts one point of its cluster exactly on a rounding tie, or one LSB "
            f"below it, on every axis, so that a sum one LSB off rounds the other way. For "
            f"that point a one-LSB change would alter the score on "
            f"{', '.join(f'{axes[i]} in {counts[i]}' for i in range(3))} of the 64 poses. "
            f"Translations run from {min(translations)} to {max(translations)}. "
            f"{flagged} of its {len(case.run.queries)} queries are flagged outside the map, "
            f"and {exact} of the searched ones score below {model.SCORE_MAX}."]


def tile_queries(run, tile, count, select=None):
    picked = []
    for query, found in zip(run.queries, run.results):
        if found is None or query.tile != tile:
            continue
        if select is None or select(found):
            picked.append(query.coords)
        if len(picked) == count:
            break
    return picked


# lane extremes

COORDINATE_MIN = -(1 << 15)
COORDINATE_MAX = (1 << 15) - 1
QUAD_DEPTH = 6
IDENTITY = [[model.ROTATION_ONE if i == j else 0 for j in range(3)] for i in range(3)]
OUTSIDE_POSE = model.Pose(IDENTITY, [(1 << 23) - 1, 0, 0])


def near_tie_tests():
    """Pairs of points far apart on one axis whose squared distances differ by one or tie.

    The probe lies 65,535 from the query on the axis, or 32,767 the other way
    for x and y, so every bit of its magnitude is set (every bit but the top
    one for 32,767). The rival wins by one, or by the lower point number on a
    tie, so a lane that loses or gains any weight in its squared distance moves
    the winner. Normals are zero on the far axis, which keeps e small.
    """
    tests = []
    for axis in range(3):
        others = [a for a in range(3) if a != axis]
        for probe in range(4):
            for rival in range(4):
                if rival == probe:
                    continue
                near = COORDINATE_MAX if axis < 2 or (probe + rival) % 2 == 0 else COORDINATE_MIN
                far = COORDINATE_MIN if near > 0 else COORDINATE_MAX
                tests.append((axis, others, probe, rival, near, far))
        if axis < 2:
            for probe in range(4):
                tests.append((axis, others, probe, (probe + 1) % 4, 0, COORDINATE_MAX))
    return tests


def free_coordinates(index):
    """Coordinates of its own for each query, inside tile 0, for the axes a test leaves free."""
    return [1000 + 173 * index, 2000 + 151 * index, -5000 + 157 * index]


def extreme_queries():
    """Queries with the four slots of their home bucket, each slot a (point, normal) or None."""
    placed = []

    def add(query, slots):
        free = free_coordinates(len(placed))
        coords = tuple(free[a] if query[a] is None else query[a] for a in range(3))
        points = []
        for slot in slots:
            if slot is not None:
                slot = (tuple(coords[a] if slot[0][a] is None else slot[0][a] for a in range(3)),
                        slot[1])
            points.append(slot)
        placed.append((coords, points))
        return coords

    # squared distances at full magnitude
    for axis, (b, c), probe, rival, near, far in near_tie_tests():
        query = [None, None, None]
        query[axis] = near
        coords = add(query, [None] * 4)
        probe_point = list(coords)
        probe_point[axis] = far
        probe_point[b] -= 1
        rival_point = list(coords)
        rival_point[axis] = far
        if rival < probe:
            rival_point[c] -= 1
        probe_normal = [0, 0, 0]
        probe_normal[b] = 15
        rival_normal = [0, 0, 0]
        rival_normal[c] = 9
        placed[-1][1][probe] = (tuple(probe_point), tuple(probe_normal))
        placed[-1][1][rival] = (tuple(rival_point), tuple(rival_normal))

    # products at full magnitude, cancelled to a small e on a second axis
    for lane in range(4):
        slots = [None] * 4
        slots[lane] = ((COORDINATE_MIN, None, COORDINATE_MIN + 1000), (1, 0, -1))
        add([COORDINATE_MAX, None, COORDINATE_MAX], slots)
        slots = [None] * 4
        slots[lane] = ((None, COORDINATE_MIN, COORDINATE_MAX - 1000), (0, 1, 1))
        add([None, COORDINATE_MAX, COORDINATE_MIN], slots)

    # plane distances on both sides of the score's saturation
    for lane in range(4):
        sign = 1 if lane % 2 == 0 else -1
        coords = add([None, None, None], [None] * 4)
        placed[-1][1][lane] = ((coords[0], coords[1], coords[2] + sign * 273), (0, 0, 15))
        coords = add([None, None, None], [None] * 4)
        placed[-1][1][lane] = ((coords[0] + sign * (4096 + lane), coords[1], coords[2]), (1, 0, 0))
    add([None, None, None], [None] * 4)
    return placed


def quad_image(placed):
    """A tile image that sends each query to a quad of four buckets of its own.

    Nodes above depth 6 split the queries at a median, on the axis of largest
    extent that separates them. Below that, each query goes to the last bucket
    of its quad across planes at zero distance. The query's points fill that
    bucket and the rest of the quad stays empty, so its four leaf visits see
    only them.
    """
    split_words = [0] * 128
    home = {}

    def place(node, members):
        depth = node.bit_length() - 1
        if depth == 8:
            for m in members:
                home[m] = node - 256
            return
        axis, split, left, right = 0, 0, [], list(members)
        if depth < QUAD_DEPTH and len(members) > 1:
            extents = [max(placed[m][0][a] for m in members) - min(placed[m][0][a] for m in members)
                       for a in range(3)]
            for axis in sorted(range(3), key=lambda a: -extents[a]):
                ordered = sorted(members, key=lambda m: placed[m][0][axis])
                half = len(ordered) // 2
                if placed[ordered[half - 1]][0][axis] < placed[ordered[half]][0][axis]:
                    break
            else:
                raise RuntimeError("lane_extremes: two queries cannot be separated")
            split = placed[ordered[half]][0][axis]
            left, right = ordered[:half], ordered[half:]
        elif members:
            split = placed[members[0]][0][0]
        split_words[node // 2] |= model.pack_split(axis, split) << (32 * (node % 2))
        place(2 * node, left)
        place(2 * node + 1, right)

    place(1, list(range(len(placed))))

    # pack the home buckets, every other slot empty
    buckets = [[model.empty_leaf_point()] * 4 for _ in range(model.BUCKETS)]
    for m, bucket in home.items():
        for lane, slot in enumerate(placed[m][1]):
            if slot is not None:
                buckets[bucket][lane] = model.pack_leaf_point(*slot[0], slot[1])
    leaf_a = [words[0] | (words[1] << 64) for words in buckets]
    leaf_b = [words[2] | (words[3] << 64) for words in buckets]
    return model.TileImage(split_words, leaf_a, leaf_b)


def check_extremes(image, placed):
    """Check that each query's winner is the point its bucket was built for."""
    for coords, points in placed:
        winner = None
        for slot in points:
            if slot is None:
                continue
            d = [q - p for q, p in zip(coords, slot[0])]
            dist = sum(v * v for v in d)
            if winner is None or dist < winner[0]:
                winner = (dist, sum(n * v for n, v in zip(slot[1], d)))
        found = model.search(image, coords)
        if winner is None:
            wanted = (False, model.BEST_START, model.SCORE_MAX)
        else:
            wanted = (True, winner[0], min(winner[1] ** 2, model.SCORE_MAX))
        if (found.accepted, found.best, found.score) != wanted:
            raise RuntimeError(f"lane_extremes: query {coords} finds {found}, built for {wanted}")


def extreme_case(images):
    placed = extreme_queries()
    if len(placed) > model.HYPOTHESES or len(placed) > 1 << QUAD_DEPTH:
        raise RuntimeError(f"lane_extremes: {len(placed)} queries")
    image = quad_image(placed)
    check_extremes(image, placed)

    # one hypothesis per query, from a sensor point at the origin
    poses = [model.Pose(IDENTITY, [4 * c for c in coords]) for coords, _ in placed]
    poses += [OUTSIDE_POSE] * (model.HYPOTHESES - len(placed))
    case = TopCase("lane_extremes", "points up to 65,535 from their queries on each axis in "
                   "every lane, with squared distances that tie or differ by one, and plane "
                   "distances on both sides of the score's saturation, in tile 0's own image "
                   "under the largest TRUNC", poses, [model.pack_point(0, 0, 0, last=True)],
                   [image] + list(images[1:]), trunc=model.SCORE_MAX)
    if [q.tile for q in case.run.queries[:len(placed)]] != [0] * len(placed):
        raise RuntimeError("lane_extremes: a query misses tile 0")
    saturated = sum(r is not None and r.score == model.SCORE_MAX for r in case.run.results)
    ties = len(near_tie_tests())
    case.notes = [f"Hypotheses 0 to {len(placed) - 1} each search one query, and the others "
                  f"fall outside the map. Its tile 0 image has one bucket per query and leaves "
                  f"the rest of each query's quad of buckets empty. {ties} queries compare a "
                  f"probe and a rival point, 8 take their e from products of 65,535 and "
                  f"64,535 that cancel to 1,000, and {saturated} score {model.SCORE_MAX}."]
    return case


# search time of lone queries

EXACT_CODE = model.distance_code


def coarse_code(value):
    """A distance code that keeps a distance under 128 only to a multiple of 8."""
    if value < 128:
        return 96 + (value >> 3)
    return EXACT_CODE(value)


def slots_with_code(image, coords, code):
    # The model looks the code up at each push, so it is swapped for one search.
    model.distance_code = code
    try:
        return model.search(image, coords).slots
    finally:
        model.distance_code = EXACT_CODE


def lone_queries(image, seed=101, rounded_count=16, other_count=8):
    """Tile 0 queries whose slots depend on the low bits of small below codes, then
    queries of other slot counts."""
    generator = np.random.default_rng(seed)
    rounded = []
    others = []
    counts = set()
    for _ in range(20000):
        coords = (int(generator.integers(0, 800)), int(generator.integers(0, 650)),
                  int(generator.integers(-100, 300)))
        slots = model.search(image, coords).slots
        if len(rounded) < rounded_count and slots != slots_with_code(image, coords, coarse_code):
            rounded.append(coords)
            counts.add(slots)
        elif len(others) < other_count and slots not in counts:
            others.append(coords)
            counts.add(slots)
        if len(rounded) == rounded_count and len(others) == other_count:
            break
    return rounded, others


def cleared_bit(bit):
    """Decode E2's below with one bit of the bound cleared."""
    return lambda code: model.decode_distance(code) & ~(1 << bit)


def second_bound_queries(image, tile, seed, bits=range(9), attempts=20000):
    """Queries of one tile, one for each bit of the bound that a pop restores from E2,
    whose slots change when that bit is cleared."""
    generator = np.random.default_rng(seed)
    picked = {}
    for _ in range(attempts):
        x = int(generator.integers(0, 800))
        y = int(generator.integers(0, 650))
        z = int(generator.integers(-100, 300))
        coords = (-1 - x if tile % 2 else x, -1 - y if tile // 2 else y, z)
        slots = model.search(image, coords).slots
        for bit in bits:
            if bit in picked:
                continue
            if model.search(image, coords, second_decode=cleared_bit(bit)).slots != slots:
                picked[bit] = coords
                break
        if len(picked) == len(bits):
            break
    return picked


def lone_query_case(images):
    rounded, others = lone_queries(images[0])
    if not rounded:
        raise RuntimeError("lone_queries: no query that depends on the rounding of below")

    # add queries on the bound from E2 in every tile
    bounds = []
    covered = []
    for tile, image in enumerate(images):
        picked = second_bound_queries(image, tile, seed=111 + tile)
        if 7 not in picked:
            raise RuntimeError(f"lone_queries: no tile {tile} query that depends on bit 7 of E2's bound")
        bounds += [(tile, picked[bit]) for bit in sorted(picked)]
        covered.append(sorted(picked))

    # hypothesis 63 searches the point as it stands, every other one falls outside
    poses = [OUTSIDE_POSE] * (model.HYPOTHESES - 1) + [model.Pose(IDENTITY, [0, 0, 0])]
    queries = [(0, c) for c in rounded + others] + bounds
    points = [model.pack_point(*[4 * c for c in coords], last=True) for _, coords in queries]
    case = TopCase("lone_queries", "one-point segments in which only hypothesis 63 is searched, "
                   "in each tile, whose search times give slot counts (``slots.hex``)", poses,
                   points, images, slots=True)
    searched = [(q.tile, r.slots) for q, r in zip(case.run.queries, case.run.results)
                if r is not None]
    if [tile for tile, _ in searched] != [tile for tile, _ in queries]:
        raise RuntimeError("lone_queries: a segment does not search exactly one query in its tile")
    if all(c == covered[0] for c in covered):
        bits = f"bits {', '.join(str(b) for b in covered[0])} in every tile"
    else:
        bits = "; ".join(f"tile {t}, bits {', '.join(str(b) for b in c)}" for t, c in enumerate(covered))
    case.notes = [f"The first {len(rounded)} queries take a different number of slots when a "
                  f"``below`` distance under 128 is coded only to a multiple of 8. The next "
                  f"{len(others)} add other slot counts in tile 0. Each of the last "
                  f"{len(bounds)} takes a different number of slots when one bit of the bound "
                  f"that a pop restores from E2 is cleared ({bits}). The searches take "
                  f"{min(s for _, s in searched)} to {max(s for _, s in searched)} slots."]
    return case


# README

FORMATS = """\
File formats
------------

Every file holds one hexadecimal word per line for ``$readmemh``, with no
address marker or comment.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
     - First read by
   * - ``meta.hex``
     - 32 bits
     - [0] fill beats, [1] points, [2] expected scores, [3] TRUNC to program,
       [4] segments
     - top-level testbench
   * - ``fill.hex`` (top level)
     - 80 bits
     - ``{fill_addr[15:0], fill_data[63:0]}`` in sending order, the beats of a
       word lowest first
     - top-level testbench
   * - ``points.hex``
     - 64 bits
     - sensor point words in sending order, bit 54 on each segment's last point
     - top-level and transform testbenches
   * - ``scores.hex``
     - 32 bits
     - expected scores in leaving order, segment by segment, hypothesis 0 to 63
     - top-level testbench
   * - ``fill.hex`` (tile and transform)
     - 80 bits
     - ``{4'b0, fill_addr[11:0], fill_data[63:0]}`` for one partition
     - tile and transform testbenches
   * - ``queries.hex``
     - 64 bits
     - 57-bit queries, sent to the tile or expected from the transform in order
     - tile and transform testbenches
   * - ``results.hex``
     - 32 bits
     - ``{1'b0, score[23:0], parity, hypothesis[5:0]}`` expected per query, in
       query order
     - tile testbench
   * - ``slots.hex``
     - 32 bits
     - the model's slot count per query at four lanes, in query order for a
       tile case and in the transform's order for a top-level case, 0 for a
       query outside the map
     - tile and top-level testbenches

A tile case gives every query its own hypothesis and parity (query ``i`` has
hypothesis ``i mod 64`` and parity ``i / 64``), so the tile testbench can match
results that leave out of order. Tile queries never carry the last-of-segment
or outside-map bit.
"""


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def write_readme(top_cases, tile_cases, transform_cases, counts):
    text = ["Test cases", "==========", ""]
    text.append("These files are generated by ``model/make_cases.py`` from the reference "
                "model. Run ``python3 model/make_cases.py`` to rewrite the whole folder. The "
                "seeds are fixed, so a run reproduces every file exactly. Do not edit the "
                "files by hand.")
    text.append("")
    text.append("Map")
    text.append("---")
    text.append("")
    text.append("Every top-level case uses one map image. It is a synthetic room of 22 x 18 m "
                "around the map origin, with a floor, walls 3.5 m high, four boxes, four "
                "pillars and a ramp, sampled on a 0.5 m voxel grid. Each tile holds the points "
                f"of its quadrant extended by {synthetic.OVERLAP_M:.0f} m, subsampled to at "
                f"most 1,024 ({', '.join(str(c) for c in counts)} for tiles 0 to 3). The floor "
                f"around ({synthetic.FLOOR_SPOT_M[0]}, {synthetic.FLOOR_SPOT_M[1]}) m is "
                f"cleared to {synthetic.FLOOR_GAP_M} m, with one floor point at exactly that "
                "distance. The poses are 64 hypotheses within 1.5 degrees of yaw, 0.5 degrees "
                "of tilt and 0.25 m of the true pose, which is hypothesis 0, with the sensor "
                "1.8 m above the floor. A top-level ``fill.hex`` therefore differs between "
                "cases only where a case has its own poses or memory-test writes. The one "
                "exception is ``lane_extremes``, whose tile 0 image is built around its own "
                "queries.")
    text.append("")

    text.append("Top-level cases")
    text.append("---------------")
    text.append("")
    rows = [(f"``{c.name}``", len(c.points), len(c.run.segments), f"0x{c.trunc:06x}", c.purpose)
            for c in top_cases]
    text += table(rows, ("Case", "Points", "Segments", "TRUNC", "What it tests"))
    text.append("")
    for case in top_cases:
        for note in case.notes:
            text.append(f"``{case.name}``: {note}")
            text.append("")

    text.append("Tile cases")
    text.append("----------")
    text.append("")
    rows = [(f"``{c.name}``", len(c.queries),
             f"{sum(r.slots for r in c.results) / len(c.results):.2f}", c.purpose)
            for c in tile_cases]
    text += table(rows, ("Case", "Queries", "Slots per query", "What it tests"))
    text.append("")
    for case in tile_cases:
        for note in case.notes:
            text.append(f"``{case.name}``: {note}")
            text.append("")

    text.append("Transform cases")
    text.append("---------------")
    text.append("")
    rows = [(f"``{c.name}``", len(c.points), len(c.queries), c.purpose) for c in transform_cases]
    text += table(rows, ("Case", "Points", "Queries", "What it tests"))
    text.append("")
    for case in transform_cases:
        for note in case.notes:
            text.append(f"``{case.name}``: {note}")
            text.append("")

    text.append(FORMATS)
    (CASES / "README.rst").write_text("\n".join(text))


def main():
    log(f"rewriting {CASES}")
    if CASES.exists():
        shutil.rmtree(CASES)
    CASES.mkdir(parents=True)

    # build the shared map and poses
    scene, images, counts = synthetic.standard_map()
    poses = synthetic.hypotheses()
    log(f"map built, tile points {counts}")
    top_cases = []
    tile_cases = []
    transform_cases = []

    # write the quick and throughput cases first
    small_points = synthetic.point_words(synthetic.strided_scan(scene, 8, seed=41))
    small = TopCase("small", "eight points for quick runs, with a programmed TRUNC and "
                    "memory-test writes to every stack RAM and the likelihood table",
                    poses, small_points, images, trunc=0x010000, extra_fill=memory_test_fill(42))
    small.write()
    top_cases.append(small)

    workload = TopCase("workload", "the throughput workload, one 128-point segment in strided "
                       "azimuth order (``FIGURE segment_cycles``)",
                       poses, synthetic.point_words(synthetic.workload_points(scene)), images)
    workload.write()
    top_cases.append(workload)

    tile_small = TileCase("tile_small", "16 workload queries of tile 0", images[0],
                          tile_queries(workload.run, 0, 16))
    tile_small.write()
    tile_cases.append(tile_small)

    tile_workload = TileCase("tile_workload", "the first 128 workload queries of tile 2, the "
                             "busiest tile", images[2], tile_queries(workload.run, 2, TILE_QUERIES))
    tile_workload.write()
    tile_cases.append(tile_workload)

    transform_basic = TransformCase(
        "transform_basic", "identity, translation, quarter-turn and extreme poses against "
        "rounding ties, map edges and segments of 1, 3, 4 and 6 points",
        transform_poses(), transform_points())
    transform_basic.write()
    transform_cases.append(transform_basic)

    transform_workload = TransformCase("transform_workload", "the workload's poses and points",
                                       poses, workload.points)
    transform_workload.write()
    transform_cases.append(transform_workload)

    # write the directed top-level cases
    one_quadrant = TopCase("one_quadrant", "the worst case, 128 points in tile 0's quadrant "
                           "(``FIGURE quadrant_segment_cycles``)", poses,
                           synthetic.point_words(synthetic.workload_points(scene, True)), images)
    one_quadrant.write()
    top_cases.append(one_quadrant)

    backtrack = TopCase("backtrack", "nearest points that lie below a split node reached only "
                        "by backtracking", poses,
                        synthetic.point_words(backtrack_points(scene, images, poses)), images)
    backtrack.notes = backtrack_notes(backtrack)
    backtrack.write()
    top_cases.append(backtrack)

    spot = synthetic.sensor_point_at((*synthetic.FLOOR_SPOT_M, 0.0))
    floor_points = [spot] + synthetic.strided_scan(scene, 4, seed=51)[1:]
    floor = TopCase("floor_plane", "a floor point whose nearest map point is 0.6 m away, "
                    "scored near zero under a 0.5 m TRUNC", poses,
                    synthetic.point_words(floor_points), images, trunc=0x038400)
    floor.notes = floor_notes(floor)
    floor.write()
    top_cases.append(floor)

    lengths = [1, 126, 129]
    segment_points = synthetic.strided_scan(scene, sum(lengths), seed=61)
    segments = TopCase("segment_lengths", "segments of 1, 126 and 129 points back to back",
                       poses, synthetic.point_words(segment_points, lengths), images)
    segments.write()
    top_cases.append(segments)

    single_points = synthetic.strided_scan(scene, 6, seed=71)
    singles = TopCase("one_point_segments", "six one-point segments back to back", poses,
                      synthetic.point_words(single_points, [1] * 6), images)
    singles.write()
    top_cases.append(singles)

    far_points = [synthetic.sensor_point_at(p) for p in (
        (500.0, 3.0, 1.0), (-500.0, -3.0, 1.0), (2.0, 500.0, 1.0), (-2.0, -500.0, 1.0),
        (4.0, 3.0, 500.0), (4.0, 3.0, -500.0), (511.9, 3.0, 0.0), (3.0, 2.0, 0.0))]
    outside = TopCase("outside_map", "points beyond the map edge on each axis, under poses "
                      "shifted up to 150 m", synthetic.far_hypotheses(),
                      synthetic.point_words(far_points), images)
    flagged = sum(q.outside for q in outside.run.queries)
    outside.notes = [f"{flagged} of its {len(outside.run.queries)} queries are flagged outside "
                     "the map."]
    outside.write()
    top_cases.append(outside)

    bank_points = [synthetic.sensor_point_at((4.0, 3.0, 0.0)), np.array([0.0, 0.0, 511.0])]
    banks = TopCase("both_banks", "a one-point segment in tile 0, then a one-point segment "
                    "outside the map, so both banks of each hypothesis fill close together",
                    poses, synthetic.point_words(bank_points, [1, 1]), images)
    first = banks.run.queries[:64]
    second = banks.run.queries[64:]
    if not all(q.tile == 0 and not q.outside for q in first) or not all(q.outside for q in second):
        raise RuntimeError("both_banks: points do not fall where intended")
    banks.write()
    top_cases.append(banks)

    lifted, tile_points = large_distance_points(images, poses)
    groups = len(lifted) // 4
    lifted_points = lifted + [np.array([0.0, 0.0, 512.0])]
    large = TopCase("large_distances", "points 1.3 to 4.1 m off the floor, whose squared "
                    "point-to-plane distances reach the top bits of the 24-bit result, then one "
                    "point outside the map, under the largest TRUNC", poses,
                    synthetic.point_words(lifted_points, [4] * groups + [1]), images,
                    trunc=model.SCORE_MAX)
    searched = [(q, r) for q, r in zip(large.run.queries, large.run.results) if r is not None]
    distances = [winner_plane_distance(tile_points[q.tile], q.coords, r) for q, r in searched]
    upper = sum(r.score >= 1 << 22 for _, r in searched)
    saturated = sum(r.score == model.SCORE_MAX for _, r in searched)
    last_queries = large.run.queries[-model.HYPOTHESES:]
    if not all(q.outside for q in last_queries) or large.scores[-model.HYPOTHESES:] != \
            [model.SCORE_MAX] * model.HYPOTHESES:
        raise RuntimeError("large_distances: the last point is not scored as TRUNC outside the map")
    if len(searched) != 4 * groups * model.HYPOTHESES or max(large.scores) >= model.SUM_MAX:
        raise RuntimeError("large_distances: a query is outside the map or a score saturates")
    saturation = "none saturates" if saturated == 0 else f"{saturated} saturate"
    large.notes = [f"Its first {groups} segments of four points give {len(searched)} searched "
                   f"queries with e from {min(distances)} to {max(distances)}. In {upper} of "
                   f"them e*e is 2\\ :sup:`22` or more, and {saturation} at "
                   f"{model.SCORE_MAX}. The last segment is one point outside the map for every "
                   f"hypothesis, so each of its 64 scores is {model.SCORE_MAX} "
                   f"(0x{model.SCORE_MAX:08x})."]
    large.write()
    top_cases.append(large)

    clusters = corner_clusters()
    corner_poses, sensitive = range_poses(images, clusters)
    corner_points = [model.pack_point(*p, last=k == len(cluster) - 1)
                     for cluster in clusters for k, p in enumerate(cluster)]
    transform_range = TopCase("transform_range", "points 384 to 512 m out towards the eight "
                              "corners of the sensor range, and the corners themselves, in "
                              "segments of 1 to 8 points, under poses with rotation entries over "
                              "the whole Q2.16 range and translations that carry each cluster "
                              "into the room, with sums on rounding ties",
                              corner_poses, corner_points, images, trunc=model.SCORE_MAX)
    transform_range.notes = range_notes(transform_range, corner_poses, sensitive)
    transform_range.write()
    top_cases.append(transform_range)

    extremes = extreme_case(images)
    extremes.write()
    top_cases.append(extremes)

    lone = lone_query_case(images)
    lone.write()
    top_cases.append(lone)

    # write the directed tile cases
    def cut_short(query):
        return model.search(images[0], query, leaf_limit=10**6).best != \
            model.search(images[0], query).best

    def backtracked(found):
        return found.winner_leaf > 0 and found.winner_via_split

    short = [c for c in tile_queries(workload.run, 0, 10**6) if cut_short(c)][:TILE_QUERIES // 2]
    behind = [c for c in tile_queries(workload.run, 0, 10**6, backtracked) if c not in short]
    tile_backtrack = TileCase("tile_backtrack", "tile 0 queries cut short by the four-leaf "
                              "limit, then queries whose winner lies below a split node taken "
                              "from the stack", images[0],
                              short + behind[:TILE_QUERIES - len(short)])
    tile_backtrack.notes = [f"The first {len(short)} queries would find a nearer point without "
                            "the four-leaf limit."]
    tile_backtrack.write()
    tile_cases.append(tile_backtrack)

    coords, rounded = stack_code_queries(images[0])
    tile_stack = TileCase("tile_stack", "tile 0 queries whose pops depend on the rounded "
                          "``below`` code, then queries more than 32 m beyond the map in x "
                          "or y, whose plane distances saturate", images[0], coords)
    tile_stack.notes = [f"The first {rounded} queries take a different number of slots when "
                        "``min_a`` is replaced by the exact minimum."]
    if rounded == 0:
        raise RuntimeError("tile_stack: no query that depends on the rounded code")
    tile_stack.write()
    tile_cases.append(tile_stack)

    image, coords, empty = sparse_tile()
    tile_sparse = TileCase("tile_sparse", "a 40-point tree with empty buckets, z splits coded 3 "
                           "and points and queries at the map corners", image, coords)
    never = sum(not r.accepted for r in tile_sparse.results)
    saturated = sum(r.accepted and r.score == model.SCORE_MAX for r in tile_sparse.results)
    tile_sparse.notes = [f"{never} queries accept no point and {saturated} saturate the score "
                         f"at {model.SCORE_MAX}."]
    if empty == 0:
        raise RuntimeError("tile_sparse: no query that accepts nothing")
    tile_sparse.write()
    tile_cases.append(tile_sparse)

    write_readme(top_cases, tile_cases, transform_cases, counts)
    size = sum(f.stat().st_size for f in CASES.rglob("*") if f.is_file())
    log(f"wrote README.rst, {size / 1e6:.1f} MB in {CASES}")


if __name__ == "__main__":
    main()
