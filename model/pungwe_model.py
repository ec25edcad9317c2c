# Pungwe-NNE reference model

from dataclasses import dataclass

HYPOTHESES = 64
TILES = 4
SPLIT_NODES = 255
BUCKETS = 256
BUCKET_POINTS = 4
LEAF_LIMIT = 4

BEST_START = 2**34 - 1
A_MAX = 2047
SCORE_MAX = 2**24 - 1
SUM_MAX = 2**32 - 1
TRUNC_RESET = 0x038400
EMPTY_CODE = 0x8000

SENSOR_LSB_M = 1.0 / 256
MAP_LSB_M = 1.0 / 64
ROTATION_ONE = 1 << 16

# fill address map, partition select in bits 15:12
FILL_TRANSFORM = 4
FILL_TOP = 5
REGION_SPLIT = 0
REGION_LEAF_A = 1
REGION_LEAF_B = 2
REGION_STACK_0 = 3
REGION_STACK_1 = 4


# field helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


# sensor points

def pack_point(x, y, z, last=False):
    word = to_unsigned(x, 18)
    word |= to_unsigned(y, 18) << 18
    word |= to_unsigned(z, 18) << 36
    word |= int(bool(last)) << 54
    return word


def unpack_point(word):
    x = to_signed(word, 18)
    y = to_signed(word >> 18, 18)
    z = to_signed(word >> 36, 18)
    last = bool((word >> 54) & 1)
    return x, y, z, last


def point_from_metres(position, last=False):
    coords = [saturate(round(c / SENSOR_LSB_M), -(1 << 17), (1 << 17) - 1) for c in position]
    return pack_point(*coords, last=last)


# poses

@dataclass
class Pose:
    rotation: list          # 3 x 3 signed Q2.16
    translation: list       # 3 signed, 1/256 m


def pose_from_float(rotation, translation_m):
    entries = [[saturate(round(rotation[i][j] * ROTATION_ONE), -(1 << 17), (1 << 17) - 1)
                for j in range(3)] for i in range(3)]
    translation = [saturate(round(t / SENSOR_LSB_M), -(1 << 23), (1 << 23) - 1)
                   for t in translation_m]
    return Pose(entries, translation)


def pack_pose(pose):
    word = 0
    for i in range(3):
        for j in range(3):
            k = 3 * i + j
            word |= to_unsigned(pose.rotation[i][j], 18) << (18 * k)
    for i in range(3):
        word |= to_unsigned(pose.translation[i], 24) << (162 + 24 * i)
    return word


def unpack_pose(word):
    rotation = [[to_signed(word >> (18 * (3 * i + j)), 18) for j in range(3)] for i in range(3)]
    translation = [to_signed(word >> (162 + 24 * i), 24) for i in range(3)]
    return Pose(rotation, translation)


# transform

@dataclass
class Query:
    x: int
    y: int
    z: int
    hypothesis: int
    parity: int
    last: bool
    outside: bool

    @property
    def coords(self):
        return (self.x, self.y, self.z)

    @property
    def tile(self):
        return 2 * int(self.y < 0) + int(self.x < 0)


def transform(pose, point):
    coords = []
    outside = False
    for i in range(3):
        total = pose.translation[i] * 65536
        for j in range(3):
            total += pose.rotation[i][j] * point[j]
        value = (total + 131072) >> 18
        clamped = saturate(value, -32768, 32767)
        outside |= clamped != value
        coords.append(clamped)
    return coords, outside


def pack_query(query):
    word = to_unsigned(query.x, 16)
    word |= to_unsigned(query.y, 16) << 16
    word |= to_unsigned(query.z, 16) << 32
    word |= (query.hypothesis & 63) << 48
    word |= (query.parity & 1) << 54
    word |= int(query.last) << 55
    word |= int(query.outside) << 56
    return word


def unpack_query(word):
    return Query(to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16),
                 (word >> 48) & 63, (word >> 54) & 1, bool((word >> 55) & 1),
                 bool((word >> 56) & 1))


def make_queries(poses, point_words):
    """Queries in the order the transform sends them, with each group's points."""
    queries = []
    groups = []
    parity = 0
    group = []

    # close a group at four points or at a segment's last point
    def send(group, parity):
        ends_segment = unpack_point(group[-1])[3]
        for h in range(HYPOTHESES):
            for position, word in enumerate(group):
                x, y, z, _ = unpack_point(word)
                coords, outside = transform(poses[h], (x, y, z))
                last = ends_segment and h == HYPOTHESES - 1 and position == len(group) - 1
                queries.append(Query(*coords, h, parity, last, outside))
        groups.append(list(group))

    for word in point_words:
        group.append(word)
        last = unpack_point(word)[3]
        if len(group) == 4 or last:
            send(group, parity)
            group = []
        if last:
            parity ^= 1
    if group:
        send(group, parity)
    return queries


# split nodes and leaf points

def pack_split(axis, split):
    return to_unsigned(split, 16) | ((axis & 3) << 16)


def pack_leaf_point(x, y, z, normal):
    word = to_unsigned(x, 16) | (to_unsigned(y, 16) << 16) | (to_unsigned(z, 16) << 32)
    for i, component in enumerate(normal):
        word |= to_unsigned(component, 5) << (48 + 5 * i)
    return word


def empty_leaf_point():
    return EMPTY_CODE << 48


def normal_code(unit_normal):
    return tuple(saturate(round(15 * c), -15, 15) for c in unit_normal)


@dataclass
class LeafPoint:
    x: int
    y: int
    z: int
    normal: tuple


def decode_leaf_point(word):
    if (word >> 63) & 1:
        return None
    normal = tuple(to_signed(word >> (48 + 5 * i), 5) for i in range(3))
    return LeafPoint(to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16),
                     normal)


class TileImage:
    """Split-node and leaf RAM contents of one tile, searched as stored."""

    def __init__(self, split_words, leaf_a_words, leaf_b_words):
        self.split_words = list(split_words)
        self.leaf_a_words = list(leaf_a_words)
        self.leaf_b_words = list(leaf_b_words)
        self.decode()

    def decode(self):
        self.axis = [0] * (SPLIT_NODES + 1)
        self.split = [0] * (SPLIT_NODES + 1)
        for n in range(1, SPLIT_NODES + 1):
            half = (self.split_words[n // 2] >> (32 * (n % 2))) & 0xFFFFFFFF
            self.axis[n] = min((half >> 16) & 3, 2)
            self.split[n] = to_signed(half, 16)
        self.buckets = []
        for b in range(BUCKETS):
            words = [self.leaf_a_words[b] & (2**64 - 1), self.leaf_a_words[b] >> 64,
                     self.leaf_b_words[b] & (2**64 - 1), self.leaf_b_words[b] >> 64]
            self.buckets.append([decode_leaf_point(w) for w in words])

    def fill_beats(self):
        """Tile fill beats as (12-bit address, 64-bit data), in sending order."""
        beats = []
        for word in range(128):
            beats.append(((REGION_SPLIT << 9) | word, self.split_words[word]))
        for region, words in ((REGION_LEAF_A, self.leaf_a_words), (REGION_LEAF_B, self.leaf_b_words)):
            for word in range(BUCKETS):
                for beat in range(2):
                    data = (words[word] >> (64 * beat)) & (2**64 - 1)
                    beats.append(((region << 9) | (word << 1) | beat, data))
        return beats

    def points(self):
        return [p for bucket in self.buckets for p in bucket if p is not None]


# tree build

def build_tile_image(coords, normals, z_axis_code=2):
    """Complete k-d tree of depth 8 over at most 1024 points.

    Each split takes the axis of largest extent and the median, with the lower
    half left (node 2n) and the upper half right (node 2n + 1), so left <= split
    <= right on that axis.
    """
    if len(coords) > BUCKETS * BUCKET_POINTS:
        raise ValueError(f"{len(coords)} points do not fit one tile")
    split_words = [0] * 128
    buckets = [[] for _ in range(BUCKETS)]

    # split a node's points, recursing down to the buckets
    def place(node, members):
        if node >= 256:
            buckets[node - 256] = members
            return
        if members:
            extents = [max(coords[m][a] for m in members) - min(coords[m][a] for m in members)
                       for a in range(3)]
            axis = extents.index(max(extents))
            ordered = sorted(members, key=lambda m: (coords[m][axis], m))
            half = len(ordered) // 2
            split = coords[ordered[half]][axis]
            left, right = ordered[:half], ordered[half:]
        else:
            axis, split, left, right = 0, 0, [], []
        code = z_axis_code if axis == 2 else axis
        split_words[node // 2] |= pack_split(code, split) << (32 * (node % 2))
        place(2 * node, left)
        place(2 * node + 1, right)

    place(1, list(range(len(coords))))

    # pack the buckets, empty slots last
    leaf_a = []
    leaf_b = []
    for members in buckets:
        words = [pack_leaf_point(*coords[m], normals[m]) for m in members]
        words += [empty_leaf_point()] * (BUCKET_POINTS - len(words))
        leaf_a.append(words[0] | (words[1] << 64))
        leaf_b.append(words[2] | (words[3] << 64))
    return TileImage(split_words, leaf_a, leaf_b)


# search

@dataclass
class SearchResult:
    score: int
    accepted: bool
    best: int
    descends: int = 0
    leaves: int = 0
    pops: int = 0
    winner_leaf: int = -1            # leaf visit (0 = first) that set the final best
    winner_via_split: bool = False   # that visit came below an entry taken at a split node

    @property
    def slots(self):
        return self.descends + self.leaves + self.pops

    @property
    def slots_two_lanes(self):
        return self.descends + 2 * self.leaves + self.pops


def distance_code(value):
    if value < 32:
        return value
    exponent = value.bit_length() - 5
    return 32 * exponent + (value >> exponent)


def decode_distance(code):
    return (code % 32) << (code // 32)


def search(image, coords, leaf_limit=LEAF_LIMIT, exact_min=False, second_decode=None):
    """One context's search, operation by operation.

    Stack entries are (node, a, below code). exact_min replaces min_a by the
    exact smallest a over the stack RAM entries, and second_decode replaces the
    decoding of E2's below after a pop, both for comparing slot counts only.
    """
    q = coords
    result = SearchResult(SCORE_MAX, False, BEST_START)
    best = BEST_START
    best_e = 0
    cache = None
    stack = []
    min_a = A_MAX
    node = 1
    via_split = False

    def bound():
        if exact_min:
            return min(a for _, a, _ in stack)
        return min_a

    # restore min_a from the below field of the entry now on top of the rest
    def restore(entry, decode):
        nonlocal min_a
        min_a = decode(entry[2]) if stack else A_MAX

    while True:
        if node < 256:
            result.descends += 1
            axis = image.axis[node]
            diff = q[axis] - image.split[node]
            near, far = (2 * node + 1, 2 * node) if diff >= 0 else (2 * node, 2 * node + 1)
            a = min(abs(diff), A_MAX)
            if a * a < best:
                if cache is not None:
                    below = distance_code(min_a)
                    min_a = min(min_a, cache[1]) if stack else cache[1]
                    stack.append((cache[0], cache[1], below))
                cache = (far, a)
            node = near
            continue

        # leaf visit
        bucket = node - 256
        result.leaves += 1
        winner = None
        for point in image.buckets[bucket]:
            if point is None:
                continue
            dx, dy, dz = q[0] - point.x, q[1] - point.y, q[2] - point.z
            dist = dx * dx + dy * dy + dz * dz
            if winner is None or dist < winner[0]:
                e = point.normal[0] * dx + point.normal[1] * dy + point.normal[2] * dz
                winner = (dist, e)
        if winner is not None and winner[0] < best:
            best, best_e = winner
            result.accepted = True
            result.winner_leaf = result.leaves - 1
            result.winner_via_split = via_split

        # decide the next operation
        if result.leaves >= leaf_limit:
            break
        if cache is not None and cache[1] * cache[1] < best:
            node, cache = cache[0], None
            via_split = node < 256
            continue
        cache = None
        if not stack or bound() * bound() >= best:
            break

        # pop two entries until one lies inside the radius
        taken = None
        while True:
            result.pops += 1
            first = stack[-1]
            second = stack[-2] if len(stack) >= 2 else None
            if first[1] * first[1] < best:
                stack.pop()
                taken = first
            elif second is not None and second[1] * second[1] < best:
                del stack[-2:]
                taken = second
            else:
                del stack[-2:]
            if taken is first or second is None:
                restore(first, decode_distance)
            else:
                restore(second, second_decode or decode_distance)
            if taken is not None or not stack or bound() * bound() >= best:
                break
        if taken is None:
            break
        node = taken[0]
        via_split = node < 256

    result.best = best
    if result.accepted:
        result.score = min(best_e * best_e, SCORE_MAX)
    return result


# result word

def pack_result(hypothesis, parity, score):
    return (hypothesis & 63) | ((parity & 1) << 6) | ((score & SCORE_MAX) << 7)


# top

@dataclass
class TopRun:
    queries: list
    results: list            # SearchResult or None (outside the map), per query
    segments: list           # (parity, 64 scores)


def run_top(poses, point_words, images, trunc=TRUNC_RESET, leaf_limit=LEAF_LIMIT):
    queries = make_queries(poses, point_words)
    results = []
    segments = []
    sums = [0] * HYPOTHESES
    for query in queries:
        if query.outside:
            results.append(None)
            value = trunc
        else:
            found = search(images[query.tile], query.coords, leaf_limit)
            results.append(found)
            value = min(found.score, trunc)
        sums[query.hypothesis] = min(sums[query.hypothesis] + value, SUM_MAX)
        if query.last:
            segments.append((query.parity, sums))
            sums = [0] * HYPOTHESES
    return TopRun(queries, results, segments)


# fill image

def pose_fill_beats(poses):
    """Pose-table beats as (12-bit address, 64-bit data)."""
    beats = []
    for word, pose in enumerate(poses):
        packed = pack_pose(pose)
        for beat in range(4):
            beats.append(((word << 2) | beat, (packed >> (64 * beat)) & (2**64 - 1)))
    return beats


def top_fill_beats(images, poses):
    """Beats of the whole block as (16-bit address, 64-bit data)."""
    beats = []
    for tile, image in enumerate(images):
        beats += [((tile << 12) | address, data) for address, data in image.fill_beats()]
    beats += [((FILL_TRANSFORM << 12) | address, data) for address, data in pose_fill_beats(poses)]
    return beats
