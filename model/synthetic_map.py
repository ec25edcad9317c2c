# Synthetic room map and lidar scans

import math

import numpy as np

import pungwe_model as model

OVERLAP_M = 2.0
VOXEL_M = 0.5
SAMPLE_M = 0.1
SENSOR_NOISE_M = 0.01
MAP_NOISE_M = 0.01

ROOM_X_M = 11.0
ROOM_Y_M = 9.0
WALL_HEIGHT_M = 3.5

# floor spot with its nearest map points on a ring 0.6 m away
FLOOR_SPOT_M = (5.5, 4.5)
FLOOR_GAP_M = 0.6
FLOOR_RING = 8

TRUE_YAW_DEG = 12.0
TRUE_ROLL_DEG = 0.5
TRUE_PITCH_DEG = -0.3
TRUE_POSITION_M = (0.35, -0.25, 1.8)


class Rectangle:
    """A bounded plane: centre, two half-edge vectors and the outward normal."""

    def __init__(self, centre, half_u, half_v, normal):
        self.centre = np.array(centre, dtype=float)
        self.half_u = np.array(half_u, dtype=float)
        self.half_v = np.array(half_v, dtype=float)
        normal = np.array(normal, dtype=float)
        self.normal = normal / np.linalg.norm(normal)

    def intersect(self, origin, direction):
        facing = self.normal @ direction
        if abs(facing) < 1e-12:
            return None
        distance = self.normal @ (self.centre - origin) / facing
        if distance <= 1e-9:
            return None
        offset = origin + distance * direction - self.centre
        if abs(offset @ self.half_u) > self.half_u @ self.half_u + 1e-9:
            return None
        if abs(offset @ self.half_v) > self.half_v @ self.half_v + 1e-9:
            return None
        return distance

    def samples(self, spacing):
        steps_u = max(1, int(round(2 * np.linalg.norm(self.half_u) / spacing)))
        steps_v = max(1, int(round(2 * np.linalg.norm(self.half_v) / spacing)))
        fractions_u = (np.arange(steps_u + 1) / steps_u) * 2 - 1
        fractions_v = (np.arange(steps_v + 1) / steps_v) * 2 - 1
        grid_u, grid_v = np.meshgrid(fractions_u, fractions_v, indexing="ij")
        points = (self.centre + grid_u.reshape(-1, 1) * self.half_u
                  + grid_v.reshape(-1, 1) * self.half_v)
        return points


def box(centre_x, centre_y, size_x, size_y, height):
    """Top and four sides of a box standing on the floor."""
    hx, hy, hz = size_x / 2, size_y / 2, height / 2
    return [
        Rectangle((centre_x, centre_y, height), (hx, 0, 0), (0, hy, 0), (0, 0, 1)),
        Rectangle((centre_x + hx, centre_y, hz), (0, hy, 0), (0, 0, hz), (1, 0, 0)),
        Rectangle((centre_x - hx, centre_y, hz), (0, hy, 0), (0, 0, hz), (-1, 0, 0)),
        Rectangle((centre_x, centre_y + hy, hz), (hx, 0, 0), (0, 0, hz), (0, 1, 0)),
        Rectangle((centre_x, centre_y - hy, hz), (hx, 0, 0), (0, 0, hz), (0, -1, 0)),
    ]


def build_scene():
    hz = WALL_HEIGHT_M / 2
    scene = [
        Rectangle((0, 0, 0), (ROOM_X_M, 0, 0), (0, ROOM_Y_M, 0), (0, 0, 1)),
        Rectangle((ROOM_X_M, 0, hz), (0, ROOM_Y_M, 0), (0, 0, hz), (-1, 0, 0)),
        Rectangle((-ROOM_X_M, 0, hz), (0, ROOM_Y_M, 0), (0, 0, hz), (1, 0, 0)),
        Rectangle((0, ROOM_Y_M, hz), (ROOM_X_M, 0, 0), (0, 0, hz), (0, -1, 0)),
        Rectangle((0, -ROOM_Y_M, hz), (ROOM_X_M, 0, 0), (0, 0, hz), (0, 1, 0)),
    ]

    # boxes
    scene += box(3.5, 2.0, 1.2, 0.8, 1.0)
    scene += box(-5.0, 4.0, 2.0, 1.0, 1.5)
    scene += box(-3.0, -5.5, 1.0, 1.0, 0.8)
    scene += box(6.5, -4.0, 1.5, 2.0, 1.2)

    # pillars, floor to wall height
    for x, y in ((-7.5, -2.0), (8.0, 6.0), (2.0, -7.0), (-2.0, 6.5)):
        scene += box(x, y, 0.4, 0.4, WALL_HEIGHT_M)[1:]

    # ramp rising 20 degrees towards +y
    slope = math.radians(20.0)
    half_length = 1.5
    scene.append(Rectangle((-6.0, -6.0, half_length * math.sin(slope)),
                           (1.0, 0, 0),
                           (0, half_length * math.cos(slope), half_length * math.sin(slope)),
                           (0, -math.sin(slope), math.cos(slope))))
    return scene


def rotation_matrix(yaw_deg, pitch_deg, roll_deg):
    yaw, pitch, roll = (math.radians(a) for a in (yaw_deg, pitch_deg, roll_deg))
    rz = np.array([[math.cos(yaw), -math.sin(yaw), 0], [math.sin(yaw), math.cos(yaw), 0], [0, 0, 1]])
    ry = np.array([[math.cos(pitch), 0, math.sin(pitch)], [0, 1, 0], [-math.sin(pitch), 0, math.cos(pitch)]])
    rx = np.array([[1, 0, 0], [0, math.cos(roll), -math.sin(roll)], [0, math.sin(roll), math.cos(roll)]])
    return rz @ ry @ rx


def true_pose():
    return rotation_matrix(TRUE_YAW_DEG, TRUE_PITCH_DEG, TRUE_ROLL_DEG), np.array(TRUE_POSITION_M)


# map

def map_points(scene, seed=1):
    """Voxel-downsampled surface samples with normals, in map LSB."""
    generator = np.random.default_rng(seed)
    positions = []
    normals = []
    for surface in scene:
        samples = surface.samples(SAMPLE_M)
        positions.append(samples)
        normals.append(np.tile(surface.normal, (len(samples), 1)))
    positions = np.concatenate(positions)
    normals = np.concatenate(normals)
    positions = positions + generator.normal(0, MAP_NOISE_M, positions.shape)

    # keep the sample nearest each voxel centre
    keys = np.floor(positions / VOXEL_M).astype(np.int64)
    centre_offset = np.linalg.norm(positions - (keys + 0.5) * VOXEL_M, axis=1)
    chosen = {}
    for index in np.argsort(centre_offset, kind="stable"):
        chosen.setdefault(tuple(keys[index]), index)
    kept = sorted(chosen.values())
    positions = positions[kept]
    normals = normals[kept]

    # clear the floor spot and ring it with points at the gap distance
    spot = np.array(FLOOR_SPOT_M)
    clear = np.linalg.norm(positions[:, :2] - spot, axis=1) > FLOOR_GAP_M + VOXEL_M / 2
    positions = positions[clear]
    normals = normals[clear]
    angles = np.arange(FLOOR_RING) * 2 * math.pi / FLOOR_RING
    ring = np.stack([spot[0] + FLOOR_GAP_M * np.cos(angles),
                     spot[1] + FLOOR_GAP_M * np.sin(angles), np.zeros(FLOOR_RING)], axis=1)
    positions = np.concatenate([positions, ring])
    normals = np.concatenate([normals, np.tile([0.0, 0.0, 1.0], (FLOOR_RING, 1))])

    lsb = np.round(positions / model.MAP_LSB_M).astype(int)
    codes = [model.normal_code(n) for n in normals]
    forced = set(range(len(lsb) - FLOOR_RING, len(lsb)))
    return [tuple(int(c) for c in p) for p in lsb], codes, forced


def quadrant_members(coords, tile, margin_lsb):
    members = []
    for index, (x, y, _) in enumerate(coords):
        inside_x = x >= -margin_lsb if tile in (0, 2) else x < margin_lsb
        inside_y = y >= -margin_lsb if tile in (0, 1) else y < margin_lsb
        if inside_x and inside_y:
            members.append(index)
    return members


def build_tile_images(coords, codes, forced, seed=2):
    """One overlapping submap per quadrant, subsampled to a tile's 1024 points."""
    generator = np.random.default_rng(seed)
    margin = round(OVERLAP_M / model.MAP_LSB_M)
    capacity = model.BUCKETS * model.BUCKET_POINTS
    images = []
    counts = []
    for tile in range(model.TILES):
        members = quadrant_members(coords, tile, margin)
        must = [m for m in members if m in forced]
        rest = [m for m in members if m not in forced]
        if len(members) > capacity:
            picked = generator.choice(len(rest), capacity - len(must), replace=False)
            rest = [rest[i] for i in sorted(picked)]
        members = sorted(must + rest)
        counts.append(len(members))
        images.append(model.build_tile_image([coords[m] for m in members],
                                             [codes[m] for m in members]))
    return images, counts


# hypotheses

def hypotheses(seed=3, yaw_deg=1.5, tilt_deg=0.5, shift_m=0.25, lift_m=0.05):
    """Hypothesis 0 is the true pose, the others small perturbations of it."""
    generator = np.random.default_rng(seed)
    rotations = []
    for h in range(model.HYPOTHESES):
        if h == 0:
            offsets = np.zeros(6)
        else:
            offsets = np.concatenate([
                generator.uniform(-yaw_deg, yaw_deg, 1),
                generator.uniform(-tilt_deg, tilt_deg, 2),
                generator.uniform(-shift_m, shift_m, 2),
                generator.uniform(-lift_m, lift_m, 1)])
        rotation = rotation_matrix(TRUE_YAW_DEG + offsets[0], TRUE_PITCH_DEG + offsets[1],
                                   TRUE_ROLL_DEG + offsets[2])
        position = np.array(TRUE_POSITION_M) + offsets[3:]
        rotations.append(model.pose_from_float(rotation, position))
    return rotations


def far_hypotheses(offset_m=150.0):
    """Poses shifted far along each axis, for points beyond the map edge."""
    rotation, position = true_pose()
    poses = []
    for h in range(model.HYPOTHESES):
        signs = [((h >> k) & 1) * 2 - 1 for k in range(3)]
        scale = (h >> 3) / 7
        shift = np.array(signs) * offset_m * scale
        poses.append(model.pose_from_float(rotation, position + shift))
    return poses


# scans

ELEVATIONS_DEG = (-28.0, -20.0, -14.0, -9.0, -5.0, -2.0, 0.0, 3.0, 6.0)


def cast(scene, origin, direction):
    nearest = None
    for surface in scene:
        distance = surface.intersect(origin, direction)
        if distance is not None and (nearest is None or distance < nearest):
            nearest = distance
    return nearest


def sensor_point(scene, world_azimuth_deg, elevation_deg, generator):
    """Sensor-frame point of the first return along a beam, or None."""
    rotation, position = true_pose()
    azimuth = math.radians(world_azimuth_deg)
    elevation = math.radians(elevation_deg)
    direction = np.array([math.cos(azimuth) * math.cos(elevation),
                          math.sin(azimuth) * math.cos(elevation), math.sin(elevation)])
    distance = cast(scene, position, direction)
    if distance is None:
        return None
    hit = position + (distance + generator.normal(0, SENSOR_NOISE_M)) * direction
    return rotation.T @ (hit - position)


def sensor_point_at(world_point):
    rotation, position = true_pose()
    return rotation.T @ (np.array(world_point, dtype=float) - position)


def strided_scan(scene, count, seed, one_quadrant=False):
    """Points in strided azimuth order, each group of four a quarter turn apart.

    A beam is kept only if its return lies in the quadrant its place in the
    group asks for under the true pose, as a preprocessor that knows the prior
    pose would order them. With one_quadrant every return lies in tile 0's.
    """
    generator = np.random.default_rng(seed)
    rotation, position = true_pose()
    groups = (count + 3) // 4
    points = []
    for i in range(count):
        group, member = divmod(i, 4)
        quarter = 0 if one_quadrant else member
        wanted = (0, 1, 3, 2)[quarter]
        if one_quadrant:
            azimuth = 12.0 + 66.0 * ((i * 37) % count) / count
        else:
            azimuth = 3.0 + group * 84.0 / groups + quarter * 90.0
        point = None
        while point is None:
            elevation = generator.choice(ELEVATIONS_DEG)
            candidate = sensor_point(scene, azimuth + generator.uniform(-1.0, 1.0),
                                     elevation, generator)
            if candidate is None:
                continue
            world = rotation @ candidate + position
            if 2 * int(world[1] < 0) + int(world[0] < 0) == wanted:
                point = candidate
        points.append(point)
    return points


def point_words(points_m, segment_lengths=None):
    """Sensor point words, with the last flag at the end of each segment."""
    lengths = segment_lengths or [len(points_m)]
    ends = set(np.cumsum(lengths) - 1)
    return [model.point_from_metres(p, last=i in ends) for i, p in enumerate(points_m)]


# standard map and workload

WORKLOAD_SEED = 11
ONE_QUADRANT_SEED = 12


def standard_map():
    """Scene, tile images and submap point counts shared by every case."""
    scene = build_scene()
    coords, codes, forced = map_points(scene)
    images, counts = build_tile_images(coords, codes, forced)
    return scene, images, counts


def workload_points(scene, one_quadrant=False):
    seed = ONE_QUADRANT_SEED if one_quadrant else WORKLOAD_SEED
    return strided_scan(scene, 128, seed, one_quadrant=one_quadrant)
