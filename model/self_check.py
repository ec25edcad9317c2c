#!/usr/bin/env python3
# Reference model self-check

import argparse
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import pungwe_model as model
import synthetic_map as synthetic

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"self_check: {'pass' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failures += not passed


def subtree_points(image, node):
    if node >= 256:
        return [p for p in image.buckets[node - 256] if p is not None]
    return subtree_points(image, 2 * node) + subtree_points(image, 2 * node + 1)


def split_violations(image):
    violations = 0
    for node in range(1, model.SPLIT_NODES + 1):
        axis = image.axis[node]
        split = image.split[node]
        left = [(p.x, p.y, p.z)[axis] for p in subtree_points(image, 2 * node)]
        right = [(p.x, p.y, p.z)[axis] for p in subtree_points(image, 2 * node + 1)]
        violations += any(v > split for v in left) or any(v < split for v in right)
    return violations


def nearest_brute_force(points, coords):
    offsets = points - np.array(coords, dtype=np.int64)
    return int((offsets * offsets).sum(axis=1).min())


def main():
    parser = argparse.ArgumentParser(description="Reference model self-check")
    parser.add_argument("--corrupt", action="store_true",
                        help="move tile 0's root split to show that the checks fail")
    parser.add_argument("--queries", type=int, default=1000)
    arguments = parser.parse_args()
    checker = Checker()

    # build the map and the workload
    print("self_check: building the map and the workload", flush=True)
    scene, images, _ = synthetic.standard_map()
    if arguments.corrupt:
        words = list(images[0].split_words)
        root = (words[0] >> 32) & 0xFFFFFFFF
        moved = model.pack_split((root >> 16) & 3, model.to_signed(root, 16) + 2000)
        words[0] = moved << 32
        images[0] = model.TileImage(words, images[0].leaf_a_words, images[0].leaf_b_words)
    poses = synthetic.hypotheses()
    run = model.run_top(poses, synthetic.point_words(synthetic.workload_points(scene)), images)

    # check the stored trees
    for tile, image in enumerate(images):
        count = split_violations(image)
        checker.check(f"tile {tile} splits", count == 0, f"{count} split nodes out of order")

        rebuilt = model.TileImage([0] * 128, [0] * 256, [0] * 256)
        for address, data in image.fill_beats():
            region, offset = address >> 9, address & 0x1FF
            if region == model.REGION_SPLIT:
                rebuilt.split_words[offset] = data
            else:
                words = rebuilt.leaf_a_words if region == model.REGION_LEAF_A else rebuilt.leaf_b_words
                words[offset >> 1] |= data << (64 * (offset & 1))
        rebuilt.decode()
        same = rebuilt.split == image.split and rebuilt.axis == image.axis and \
            rebuilt.buckets == image.buckets
        checker.check(f"tile {tile} fill image", same, "decoded again from its fill beats")

    # compare unlimited searches with brute force
    generator = np.random.default_rng(5)
    mismatches = 0
    limited = 0
    exact_differs = 0
    total = 0
    for tile, image in enumerate(images):
        points = np.array([(p.x, p.y, p.z) for p in image.points()], dtype=np.int64)
        sign_x = -1 if tile & 1 else 1
        sign_y = -1 if tile & 2 else 1
        queries = [(int(sign_x * generator.integers(0, 800)), int(sign_y * generator.integers(0, 650)),
                    int(generator.integers(-20, 260))) for _ in range(arguments.queries)]
        queries += [q.coords for q in run.queries if q.tile == tile and not q.outside][:arguments.queries]
        for coords in queries:
            found = model.search(image, coords)
            unlimited = model.search(image, coords, leaf_limit=10**6)
            exact = model.search(image, coords, exact_min=True)
            mismatches += unlimited.best != nearest_brute_force(points, coords)
            limited += found.best != unlimited.best
            exact_differs += (exact.best, exact.score) != (found.best, found.score)
            total += 1
    checker.check("unlimited search", mismatches == 0,
                  f"{mismatches} of {total} queries differ from brute force")
    checker.check("four-leaf limit", limited > 0,
                  f"{limited} of {total} queries end before the nearest point")
    checker.check("exact minimum", exact_differs == 0,
                  f"{exact_differs} of {total} results change with the exact minimum")

    # check the distance code over its whole range
    codes = [model.distance_code(v) for v in range(model.A_MAX + 1)]
    decoded = [model.decode_distance(c) for c in codes]
    ordered = all(low <= high for low, high in zip(codes, codes[1:]))
    rounded_down = all(d <= v and model.distance_code(d) == c
                       for v, (c, d) in enumerate(zip(codes, decoded)))
    checker.check("distance code", max(codes) < 256 and ordered and rounded_down,
                  f"codes 0 to {max(codes)}, {'in' if ordered else 'out of'} order, largest "
                  f"rounding {max(v - d for v, d in enumerate(decoded))}")

    # compare the transform with floating point
    worst = 0.0
    words = synthetic.point_words(synthetic.workload_points(scene))
    for word in words[:16]:
        point = np.array(model.unpack_point(word)[:3], dtype=float) * model.SENSOR_LSB_M
        for pose in poses:
            rotation = np.array(pose.rotation, dtype=float) / model.ROTATION_ONE
            translation = np.array(pose.translation, dtype=float) * model.SENSOR_LSB_M
            expected = (rotation @ point + translation) / model.MAP_LSB_M
            coords, _ = model.transform(pose, model.unpack_point(word)[:3])
            worst = max(worst, float(np.abs(np.array(coords) - expected).max()))
    checker.check("transform", worst <= 0.5, f"largest error {worst:.3f} LSB against floating point")

    # check the case files against their meta words
    cases = sorted(p.parent for p in CASES.glob("*/meta.hex"))
    bad = []
    for folder in cases:
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        lengths = [len((folder / name).read_text().split())
                   for name in ("fill.hex", "points.hex", "scores.hex")]
        if lengths != meta[:3] or meta[2] != 64 * meta[4]:
            bad.append(folder.name)
    checker.check("case files", bool(cases) and not bad,
                  f"{len(cases)} top-level cases, {len(bad)} inconsistent {bad}")

    if checker.failures:
        print(f"self_check: {checker.failures} checks failed", flush=True)
        sys.exit(1)
    print("self_check: all checks passed", flush=True)


if __name__ == "__main__":
    main()
