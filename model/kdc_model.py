#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# kdc_model.py  reference model of the kd-tree clusterer
# ------------------------------------------------------------------------------

import argparse
import random
import sys

import numpy as np

SLOTS      = 2048
LEAF_SLOTS = 4
WORD_SLOTS = 64
LOCAL_HEAP = 32


# ------------------------------------------------------------------------------
# Points and case files
# ------------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_point(x, y, z, index):
    return ((index & 0xFFFF) << 48) | ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_point(word):
    return (signed16(word), signed16(word >> 16), signed16(word >> 32), (word >> 48) & 0xFFFF)


def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_cases(path):
    """Every case of a file; a series holds several, ended by a zero word."""
    words = read_hex_words(path)
    cases = []
    start = 0
    while start < len(words) and words[start] != 0:
        header = words[start]
        count = header >> 48
        case = {
            "radius":   (header >> 32) & 0xFFFF,
            "min_size": (header >> 16) & 0xFFFF,
            "clusters": header & 0xFFFF,
            "points":   [unpack_point(word) for word in words[start + 1:start + 1 + count]],
            "expected": [],
        }
        for word in words[start + 1 + count:start + 1 + 2 * count]:
            case["expected"].append(((word >> 16) & 0xFFFF, word & 0xFFFF))
        cases.append(case)
        start += 1 + 2 * count
    return cases


def read_case(path):
    return read_cases(path)[0]


# ------------------------------------------------------------------------------
# Tree build
# ------------------------------------------------------------------------------

def tree_depth(count):
    depth = 0
    while count > LEAF_SLOTS << depth:
        depth += 1
    return depth


class Tree:
    """Leaf-aligned kd-tree of one sector, as the builder leaves it in a point set."""

    def __init__(self, points):
        self.points = points
        self.count = len(points)
        assert 1 <= self.count <= SLOTS
        self.depth = tree_depth(self.count)
        self.split = {}
        self.leaf_size = []
        self.slot_point = [-1] * SLOTS
        self.build()

    def rank_bound(self, depth, position):
        return (position * self.count) >> depth

    def build(self):
        # Ties go by (coordinate, current position); the partition keeps the
        # relative order of each side, so current position is well defined.
        order = list(range(self.count))
        for depth in range(self.depth):
            axis = depth % 3
            for position in range(1 << depth):
                low = self.rank_bound(depth, position)
                high = self.rank_bound(depth, position + 1)
                middle = self.rank_bound(depth + 1, 2 * position + 1)
                segment = order[low:high]
                ranked = sorted(range(len(segment)), key=lambda i: (self.points[segment[i]][axis], i))
                left_flag = [False] * len(segment)
                for i in ranked[:middle - low]:
                    left_flag[i] = True
                left = [segment[i] for i in range(len(segment)) if left_flag[i]]
                right = [segment[i] for i in range(len(segment)) if not left_flag[i]]
                heap = (1 << depth) + position
                self.split[heap] = max(self.points[p][axis] for p in left)
                order[low:high] = left + right

        for leaf in range(1 << self.depth):
            low = self.rank_bound(self.depth, leaf)
            high = self.rank_bound(self.depth, leaf + 1)
            size = high - low
            assert 1 <= size <= LEAF_SLOTS
            self.leaf_size.append(size)
            for offset in range(size):
                self.slot_point[LEAF_SLOTS * leaf + offset] = order[low + offset]

    def node_word(self, heap):
        word = self.split[heap] & 0xFFFF
        if heap >= 1 << (self.depth - 1):
            leaf = 2 * heap - (1 << self.depth)
            word |= (self.leaf_size[leaf] - 1) << 16
            word |= (self.leaf_size[leaf + 1] - 1) << 18
        return word

    def valid_slots(self):
        return [slot for slot in range(SLOTS) if self.slot_point[slot] >= 0]

    # --------------------------------------------------------------------------
    # Radius query
    # --------------------------------------------------------------------------

    def walk(self, query, radius):
        """Depth-first walk, left child first; returns the visit trace."""
        trace = []
        stack = [1]
        while stack:
            heap = stack.pop()
            if heap >= 1 << self.depth:
                leaf = heap - (1 << self.depth)
                trace.append(("leaf", leaf))
                continue
            trace.append(("node", heap))
            axis = (heap.bit_length() - 1) % 3
            split = self.split[heap]
            go_left = query[axis] - radius <= split
            go_right = query[axis] + radius >= split
            if go_right:
                stack.append(2 * heap + 1)
            if go_left:
                stack.append(2 * heap)
        return trace

    def query(self, slot, radius):
        """Hit slots of the query of one slot, and the walk trace with per-leaf hits."""
        query = self.points[self.slot_point[slot]]
        hits = []
        trace = []
        for kind, value in self.walk(query, radius):
            if kind == "node":
                trace.append((kind, value, None))
                continue
            leaf_hits = []
            for offset in range(self.leaf_size[value]):
                other = LEAF_SLOTS * value + offset
                if is_hit(query, self.points[self.slot_point[other]], radius):
                    leaf_hits.append(other)
            hits.extend(leaf_hits)
            trace.append((kind, value, leaf_hits))
        return hits, trace


def is_hit(query, point, radius):
    dx = point[0] - query[0]
    dy = point[1] - query[1]
    dz = point[2] - query[2]
    if abs(dx) > radius or abs(dy) > radius or abs(dz) > radius:
        return False
    return dx * dx + dy * dy + dz * dz <= radius * radius


# ------------------------------------------------------------------------------
# Clustering
# ------------------------------------------------------------------------------

def cluster_tree(tree, radius):
    """Breadth-first flood fill seeded at the lowest unvisited valid slot."""
    visited = [slot_point < 0 for slot_point in tree.slot_point]
    clusters = []
    seed = 0
    while True:
        while seed < SLOTS and visited[seed]:
            seed += 1
        if seed == SLOTS:
            break
        visited[seed] = True
        members = [seed]
        head = 0
        while head < len(members):
            hits, _ = tree.query(members[head], radius)
            head += 1
            for slot in hits:
                if not visited[slot]:
                    visited[slot] = True
                    members.append(slot)
        clusters.append(members)
    return clusters


def cluster_brute(points, radius):
    """Connected components of the within-radius graph, by brute force."""
    coords = np.array([point[:3] for point in points], dtype=np.int64)
    delta = np.abs(coords[:, None, :] - coords[None, :, :])
    inside = np.all(delta <= radius, axis=2)
    inside &= (delta * delta).sum(axis=2) <= radius * radius
    component = np.full(len(points), -1, dtype=np.int64)
    groups = []
    for start in range(len(points)):
        if component[start] >= 0:
            continue
        component[start] = start
        members = [start]
        head = 0
        while head < len(members):
            neighbours = np.nonzero(inside[members[head]] & (component < 0))[0]
            component[neighbours] = start
            members.extend(int(n) for n in neighbours)
            head += 1
        groups.append(sorted(members))
    return groups


def accepted(size, min_size):
    return min_size <= 1 or size >= min_size


# ------------------------------------------------------------------------------
# Sector
# ------------------------------------------------------------------------------

def run_sector(points, radius, min_size, check=True):
    """Cluster one sector; returns labels in output order and expected groups."""
    kept = points[:SLOTS]
    tree = Tree(kept)
    clusters = cluster_tree(tree, radius)
    positions = [sorted(tree.slot_point[slot] for slot in members) for members in clusters]

    if check:
        brute = cluster_brute(kept, radius)
        if sorted(positions) != sorted(brute):
            raise AssertionError("tree and brute-force clusters differ")

    labels = []
    next_id = 1
    for members in clusters:
        cluster_id = 0
        if accepted(len(members), min_size):
            cluster_id = next_id
            next_id += 1
        for slot in members:
            labels.append((cluster_id, kept[tree.slot_point[slot]][3]))

    groups = [0xFFFF] * len(points)
    for members in positions:
        group = members[0] + 1 if accepted(len(members), min_size) else 0
        for position in members:
            groups[position] = group
    return {"tree": tree, "clusters": clusters, "labels": labels,
            "groups": groups, "accepted": next_id - 1}


def check_labels(labels, points, groups):
    """Membership check after renumbering, as the testbench does it."""
    position_of = {point[3]: position for position, point in enumerate(points)}
    assert len(labels) == min(len(points), SLOTS)
    seen = set()
    first = {}
    for cluster_id, index in labels:
        position = position_of[index]
        assert position not in seen
        seen.add(position)
        if cluster_id == 0:
            assert groups[position] == 0
        else:
            first.setdefault(cluster_id, groups[position])
            assert first[cluster_id] == groups[position] != 0


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def random_sector(rng, count, radius, spread, equal=False, extreme=False):
    indices = rng.sample(range(0x10000), count)
    points = []
    centres = [(rng.randint(-spread, spread), rng.randint(-spread, spread), rng.randint(-spread // 4, spread // 4))
               for _ in range(max(1, count // 40))]
    for position in range(count):
        if equal and rng.random() < 0.5:
            x, y, z = centres[position % len(centres)]
        elif extreme and rng.random() < 0.5:
            x, y, z = (rng.choice((-32768, 32767, -32768 + rng.randint(0, radius), 32767 - rng.randint(0, radius)))
                       for _ in range(3))
        else:
            cx, cy, cz = rng.choice(centres)
            width = max(1, radius * 3)
            x = cx + rng.randint(-width, width)
            y = cy + rng.randint(-width, width)
            z = cz + rng.randint(-width // 2, width // 2)
        clamp = lambda value: max(-32768, min(32767, value))
        points.append((clamp(x), clamp(y), clamp(z), indices[position]))
    return points


def selftest(count, seed):
    rng = random.Random(seed)
    sizes = list(range(1, 10)) + [2047, 2000, 1800, 2048, 2050, 5, 64, 65, 257, 1025, 1536]
    sizes += [rng.randint(1, 2100) for _ in range(max(0, count - len(sizes)))]
    for number, size in enumerate(sizes):
        radius = rng.choice((0, 1, 7, 50, 200, 4095, rng.randint(0, 4095)))
        min_size = rng.randint(0, 6)
        kind = number % 3
        if size in (2048, 2050) or number % 7 == 3:
            radius = 4095
        points = random_sector(rng, size, max(radius, 1), rng.choice((300, 3000, 30000)),
                               equal=kind == 1, extreme=kind == 2 or radius == 4095)
        result = run_sector(points, radius, min_size)
        tree = result["tree"]
        for heap, split in tree.split.items():
            assert -32768 <= split <= 32767
        occupied = sorted(slot for slot in range(SLOTS) if tree.slot_point[slot] >= 0)
        assert [slot >> 2 for slot in occupied] == sorted(slot >> 2 for slot in occupied)
        assert len(occupied) == min(size, SLOTS)
        check_labels(result["labels"], points, result["groups"])
        print(f"selftest {number:3d} N={size:5d} r={radius:5d} min={min_size} "
              f"clusters={len(result['clusters']):5d} accepted={result['accepted']:5d} ok")
    print(f"SELFTEST PASS {len(sizes)} sectors")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="kd-tree clusterer reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    labels = commands.add_parser("labels", help="print the labels of a case")
    labels.add_argument("case")
    check = commands.add_parser("check", help="check cases against the model")
    check.add_argument("cases", nargs="+")
    test = commands.add_parser("selftest", help="random sectors, tree against brute force")
    test.add_argument("--count", type=int, default=60)
    test.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        selftest(arguments.count, arguments.seed)
        return 0

    if arguments.command == "labels":
        case = read_case(arguments.case)
        result = run_sector(case["points"], case["radius"], case["min_size"])
        for cluster_id, index in result["labels"]:
            print(f"{cluster_id:04x}{index:04x}")
        print(f"// accepted clusters {result['accepted']}")
        return 0

    failures = 0
    for path in arguments.cases:
        cases = read_cases(path)
        good = len(cases) > 0
        for case in cases:
            result = run_sector(case["points"], case["radius"], case["min_size"])
            expected = [group for group, _ in case["expected"]]
            good &= expected == result["groups"] and case["clusters"] == result["accepted"]
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {path}" + (f" ({len(cases)} sectors)" if len(cases) > 1 else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
