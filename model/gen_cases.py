#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py  sector cases for the testbench
# ------------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kdc_model as model
from seed_spread import curve

COMMAND = "python3 model/gen_cases.py"

WORKLOAD_RADIUS  = 50
WORKLOAD_MINIMUM = 3
TARGET_TESTS     = 32.0


def clamp(value):
    return max(-32768, min(32767, int(round(value))))


def far_from(point, others, distance):
    for other in others:
        if all(abs(point[axis] - other[axis]) <= distance for axis in range(3)):
            if sum((point[axis] - other[axis]) ** 2 for axis in range(3)) <= distance * distance:
                return False
    return True


# ------------------------------------------------------------------------------
# Workload sector
# ------------------------------------------------------------------------------

def object_sizes(rng, count, total):
    while True:
        sizes = [int(20 * math.exp(rng.uniform(0, math.log(20)))) for _ in range(count)]
        scale = total / sum(sizes)
        sizes = [max(20, min(400, round(size * scale))) for size in sizes]
        sizes[-1] += total - sum(sizes)
        if 20 <= sizes[-1] <= 400:
            return sizes


def face_grid(rng, spacing, origin, first, second, length, height):
    """Jittered scan grid over one rectangular face."""
    points = []
    steps_first = max(1, round(length / spacing))
    steps_second = max(1, round(height / spacing))
    for i in range(steps_first):
        for j in range(steps_second):
            u = (i + 0.5 + rng.uniform(-0.2, 0.2)) * spacing
            v = (j + 0.5 + rng.uniform(-0.2, 0.2)) * spacing
            points.append(tuple(origin[axis] + first[axis] * u + second[axis] * v for axis in range(3)))
    return points


def surface_points(rng, size, spacing, kind, origin):
    """Points on the visible faces of one object at a random heading."""
    area = size * spacing * spacing
    if kind == "car":
        height = min(150.0, math.sqrt(area / 4))
        length = (-1.4 * height + math.sqrt((1.4 * height) ** 2 + 1.6 * area)) / 0.8
        width = 0.4 * length
        points = face_grid(rng, spacing, (0, 0, 20), (1, 0, 0), (0, 0, 1), length, height)
        points += face_grid(rng, spacing, (0, 0, 20), (0, 1, 0), (0, 0, 1), width, height)
        points += face_grid(rng, spacing, (0, 0, 20 + height), (1, 0, 0), (0, 1, 0), length, width)
    else:
        height = {"person": 170.0, "pole": 400.0, "wall": 250.0}[kind]
        points = face_grid(rng, spacing, (0, 0, 0), (0, 1, 0), (0, 0, 1), area / height, height)
    rng.shuffle(points)
    while len(points) < size:
        base = rng.choice(points)
        points.append((base[0] + rng.uniform(-spacing, spacing) / 2, base[1] + rng.uniform(-spacing, spacing) / 2, base[2]))
    points = points[:size]

    heading = rng.uniform(0.2, 1.4)
    cosine, sine = math.cos(heading), math.sin(heading)
    turned = []
    for u, v, w in points:
        turned.append((u * cosine - v * sine + rng.uniform(-2, 2), u * sine + v * cosine + rng.uniform(-2, 2),
                       w + rng.uniform(-2, 2)))
    low_x = min(point[0] for point in turned)
    low_y = min(point[1] for point in turned)
    moved = [(x - low_x + origin[0], y - low_y + origin[1], z) for x, y, z in turned]
    extent = (max(point[0] for point in moved) - origin[0], max(point[1] for point in moved) - origin[1])
    return moved, extent


def workload_sector(seed, count=2048, density=1.0, radius=WORKLOAD_RADIUS):
    """About 20 compact objects, one wall and 5% isolated points."""
    rng = random.Random(seed)
    isolated = round(count * 0.05)
    wall = round(count * 150 / 2048)
    objects = round(20 * count / 2048)
    sizes = object_sizes(rng, objects, count - isolated - wall)
    spacing = 25.0 / density

    placed = []
    points = []
    for size in sizes:
        kind = rng.choice(("car", "car", "pole", "person"))
        for _ in range(1000):
            origin = (rng.uniform(300, 5000), rng.uniform(-3000, 2600))
            cloud, extent = surface_points(rng, size, spacing, kind, origin)
            box = (origin[0] - 3 * radius, origin[1] - 3 * radius,
                   origin[0] + extent[0] + 3 * radius, origin[1] + extent[1] + 3 * radius)
            if all(box[2] < other[0] or other[2] < box[0] or box[3] < other[1] or other[3] < box[1] for other in placed):
                placed.append(box)
                points.extend(cloud)
                break
        else:
            raise RuntimeError("no room for an object")

    length = wall * spacing * spacing / 250.0
    for _ in range(1000):
        origin = (rng.uniform(5200, 5600), rng.uniform(-3000, 2600 - length))
        cloud, extent = surface_points(rng, wall, spacing, "wall", origin)
        box = (origin[0] - 3 * radius, origin[1] - 3 * radius,
               origin[0] + extent[0] + 3 * radius, origin[1] + extent[1] + 3 * radius)
        if all(box[2] < other[0] or other[2] < box[0] or box[3] < other[1] or other[3] < box[1] for other in placed):
            break
    points.extend(cloud)

    points = [(clamp(x), clamp(y), clamp(z)) for x, y, z in points]
    while len(points) < count:
        candidate = (clamp(rng.uniform(300, 6000)), clamp(rng.uniform(-3000, 3000)), clamp(rng.uniform(0, 300)))
        if far_from(candidate, points, radius):
            points.append(candidate)

    rng.shuffle(points)
    return [(x, y, z, position) for position, (x, y, z) in enumerate(points)]


def tests_per_query(points, radius):
    tree = model.Tree(points[:model.SLOTS])
    tests = 0
    for slot in tree.valid_slots():
        _, trace = tree.query(slot, radius)
        tests += sum(tree.leaf_size[value] for kind, value, _ in trace if kind == "leaf")
    return tests / tree.count


def calibrated_density(seed, count=2048):
    """Density factor that gives about 32 distance tests per query."""
    low, high = 0.2, 5.0
    for _ in range(8):
        middle = math.sqrt(low * high)
        if tests_per_query(workload_sector(seed, count=count, density=middle), WORKLOAD_RADIUS) < TARGET_TESTS:
            low = middle
        else:
            high = middle
    return math.sqrt(low * high)


# ------------------------------------------------------------------------------
# Stress and directed sectors
# ------------------------------------------------------------------------------

def isolated_sector(rng, count=2048, radius=WORKLOAD_RADIUS):
    spacing = 3 * radius
    points = []
    for position in range(count):
        i, j, k = position % 16, (position // 16) % 16, position // 256
        jitter = lambda: rng.randint(-radius // 2, radius // 2)
        points.append((i * spacing + jitter() + 500, j * spacing + jitter() - 1200, k * spacing + jitter()))
    rng.shuffle(points)
    return [(x, y, z, position) for position, (x, y, z) in enumerate(points)]


def fence_sector(rng, count=2048):
    """One fence along y, four rows of posts 16 cm apart."""
    points = []
    for position in range(count):
        column, row = position // 4, position % 4
        points.append((1500 + rng.randint(-3, 3), -4096 + 16 * column + rng.randint(-2, 2), 30 + 40 * row + rng.randint(-2, 2)))
    rng.shuffle(points)
    return [(x, y, z, position) for position, (x, y, z) in enumerate(points)]


def chain_sector(rng):
    """Chain a-b-c and pairs among isolated points; a and c are out of range."""
    radius = 100
    points = [(1000, 1000, 100), (1090, 1000, 100), (1180, 1000, 100)]
    for offset in range(4):
        base = (2000 + 400 * offset, -500, 50)
        points.append(base)
        points.append((base[0] + 60, base[1] + 60, base[2]))
    while len(points) < 40:
        candidate = (rng.randint(-3000, 3000), rng.randint(-3000, 3000), rng.randint(0, 300))
        if far_from(candidate, points, radius):
            points.append(candidate)
    order = list(range(len(points)))
    rng.shuffle(order)
    return [points[i] + (position,) for position, i in enumerate(order)], radius, 3


def hot_slot_sector(rng):
    """Many points within reach of one slot, and many equal coordinates."""
    radius = 80
    hub = (0, 0, 100)
    points = [hub]
    while len(points) < 400:
        offset = [rng.uniform(-1, 1) for _ in range(3)]
        norm = math.sqrt(sum(value * value for value in offset))
        if 0 < norm <= 1:
            points.append(tuple(clamp(hub[axis] + offset[axis] * radius * 0.49) for axis in range(3)))
    for _ in range(300):
        points.append((3000, 3000, 50))
    for spoke in range(64):
        angle = 2 * math.pi * spoke / 64
        points.append((clamp(-3000 + 79 * math.cos(angle)), clamp(-3000 + 79 * math.sin(angle)), 100))
    points.append((-3000, -3000, 100))
    while len(points) < 1024:
        candidate = (rng.randint(-6000, 6000), rng.randint(-6000, 6000), rng.randint(0, 400))
        if far_from(candidate, points, radius):
            points.append(candidate)
    rng.shuffle(points)
    return [point + (position,) for position, point in enumerate(points)], radius, 3


def sizes_sector(rng, total):
    """Clusters of 5, 1 and 4 points; points beyond 2,048 would join two of them."""
    radius = 50
    five = [(1000 + 30 * i, 0, 100) for i in range(5)]
    single = [(1240, 0, 100)]
    four = [(1480 + 30 * i, 0, 100) for i in range(4)]
    points = five + single + four
    extra = [(1165, 0, 100), (1205, 0, 100)] if total > model.SLOTS else []
    filler = isolated_sector(rng, total - len(points) - len(extra), radius)
    body = [(x - 4000, y, z) for x, y, z, _ in filler] + points
    rng.shuffle(body)
    body = body + extra
    return [point + (position,) for position, point in enumerate(body)], radius, 3


def limits_sector(rng):
    """Coordinates at -32,768 and 32,767 with the largest radius."""
    radius = 4095
    low, high = -32768, 32767
    points = []
    for x in (low, high):
        for y in (low, high):
            for z in (low, high):
                points.append((x, y, z))
    points.append((high - radius, high, high))
    points.append((low + radius + 1, low, low))
    points.append((high, high - 2365, high - 2365))
    points.append((high - 2364, high, low + 2365))
    points.append((low + 2365, low + 2365, high - 2364))
    points.append((high - 2365, low, high))
    points.append((high - 2365 - 2365, low + 2364, high))
    points.append((high - 2365, low + 2365, low + 2365))
    points.append((high - 2364, low + 2364, low + 2364))
    for _ in range(40):
        points.append((low, low, low))
        points.append((high, high, high))
    for _ in range(100):
        points.append((rng.choice((low, high, rng.randint(low, high))), rng.choice((low, high, rng.randint(low, high))),
                       rng.choice((low, high, rng.randint(low, high)))))
    rng.shuffle(points)
    return [point + (position,) for position, point in enumerate(points)], radius, 2


def lookahead_sector(rng):
    """A point s just below the first three medians with four neighbours in other octants."""
    radius = 100
    reach = 55
    seed_point = (-1, -1, -1)
    neighbours = [(-1 + reach, -1 + reach, -1 + reach), (-1 + reach, -1 + reach, -1 - reach),
                  (-1 + reach, -1 - reach, -1 + reach), (-1 - reach, -1 + reach, -1 + reach)]
    octant = lambda point: tuple(value >= 0 for value in point)
    counts = {}
    for point in [seed_point] + neighbours:
        counts[octant(point)] = counts.get(octant(point), 0) + 1
    points = [seed_point] + neighbours
    spacing = 3 * radius
    for signs in [(a, b, c) for a in (False, True) for b in (False, True) for c in (False, True)]:
        need = 256 - counts.get(signs, 0)
        cells = [(i, j, k) for i in range(1, 12) for j in range(1, 12) for k in range(1, 12)]
        rng.shuffle(cells)
        for i, j, k in cells[:need]:
            point = tuple((cell * spacing + rng.randint(-radius // 2, radius // 2)) * (1 if sign else -1)
                          for cell, sign in zip((i, j, k), signs))
            points.append(point)
    rng.shuffle(points)
    return [point + (position,) for position, point in enumerate(points)], radius, 3


def equal_sector(rng):
    """Radius 0 with many equal coordinates."""
    points = []
    for group in range(60):
        spot = (rng.randint(-500, 500), rng.randint(-500, 500), rng.randint(0, 50))
        points.extend([spot] * rng.randint(1, 12))
    rng.shuffle(points)
    return [point + (position,) for position, point in enumerate(points)], 0, 2


def random_case(rng):
    count = rng.choice((rng.randint(1, 64), rng.randint(65, 2048), rng.randint(1500, 2050)))
    radius = rng.choice((rng.randint(0, 100), rng.randint(0, 4095)))
    min_size = rng.randint(0, 8)
    points = model.random_sector(rng, count, max(1, radius), rng.choice((500, 5000, 30000)),
                                 equal=rng.random() < 0.3, extreme=rng.random() < 0.3)
    return points, radius, min_size


# ------------------------------------------------------------------------------
# Merging clusters
# ------------------------------------------------------------------------------

def large_first_sector(rng, count=1024, large=300, radius=WORKLOAD_RADIUS):
    """A 300-point object in the lowest slots, then small clusters and isolated points."""
    pitch = 30
    grid = [(i, j, k) for i in range(7) for j in range(7) for k in range(7)]
    grid.sort(key=lambda cell: (sum((value - 3) ** 2 for value in cell), cell))
    body = [tuple(-20000 + pitch * cell[axis] + rng.randint(-3, 3) for axis in range(3)) for cell in grid[:large]]

    # small clusters of 1 to 4 points, one to a cell of a coarse lattice
    cells = [(i, j, k) for i in range(8) for j in range(8) for k in range(8)]
    rng.shuffle(cells)
    small = []
    for cell in cells:
        if len(small) >= count - large:
            break
        size = min(rng.choice((1, 1, 2, 3, 4)), count - large - len(small))
        group = [tuple(600 * cell[axis] + rng.randint(-20, 20) for axis in range(3))]
        while len(group) < size:
            base = rng.choice(group)
            step = inside_ball(rng, radius - 5)
            group.append(tuple(base[axis] + step[axis] for axis in range(3)))
        small.extend(group)
    if len(small) < count - large:
        raise RuntimeError("too few cells for the small clusters")
    points = body + small
    rng.shuffle(points)
    points = [point + (position,) for position, point in enumerate(points)]

    # the object must hold slot 0, where the first seed is claimed
    tree = model.Tree(points)
    if points[tree.slot_point[0]][:3] not in set(body):
        raise RuntimeError("the large object does not hold slot 0")
    return points, radius, WORKLOAD_MINIMUM


def diagonal_chain(rng, count, step, radius, jitter):
    """Points along the space diagonal, so that slot order follows the chain."""
    points = []
    for member in range(count):
        points.append(tuple(-3000 + member * step + rng.randint(-jitter, jitter) for _ in range(3)))
    order = list(range(count))
    rng.shuffle(order)
    indices = rng.sample(range(0x10000), count)
    return [points[i] + (indices[position],) for position, i in enumerate(order)]


# Each chain reaches two or three members either way, so a query in the middle
# hits slots of two earlier seeds that have already met.
CHAIN_SHAPES = [(64, 10, 40, 1, 2), (64, 10, 55, 1, 3), (64, 10, 20, 0, 2), (96, 9, 34, 1, 3),
                (128, 8, 30, 1, 2), (128, 8, 44, 1, 4), (64, 12, 45, 2, 0), (192, 10, 40, 1, 3)]


def chain_cases(rng):
    cases = []
    for count, step, radius, jitter, min_size in CHAIN_SHAPES:
        points = diagonal_chain(rng, count, step, radius, jitter)
        leaf_sizes, crossing = leaf_statistics(points, radius)
        cases.append((points, radius, min_size, leaf_sizes, crossing))
    return cases


def near_pair_sector(rng, radius=WORKLOAD_RADIUS):
    """Sixty-two isolated points and a pair within reach in slots 1 and 2.

    The search claims slots 0, 16, 32, 48 and then the lowest slot of each
    other leaf, 16 claims in all, before the lowest clear slots 1 and 2."""
    pitch = 400
    lattice = [(i, j, k) for k in range(4) for j in range(4) for i in range(4)]
    points = [tuple(pitch * cell[axis] + rng.randint(-10, 10) for axis in range(3)) for cell in lattice]
    first = (0, 200, 200)
    second = (0, 230, 220)
    corner = [point for point in points if point[0] < pitch // 2 and point[1] < 3 * pitch // 2 and point[2] < 3 * pitch // 2]
    spare = [point for point in corner if point[1] < pitch // 2 and point[2] < pitch // 2][0]
    other = [point for point in corner if point[1] > pitch // 2 and point[2] > pitch // 2][0]
    rest = [point for point in points if point not in corner]
    rng.shuffle(rest)
    ordered = [spare, first, second, other] + rest[:60]
    points = [point + (position,) for position, point in enumerate(ordered)]
    tree = model.Tree(points)
    if [tree.slot_point[slot] for slot in range(4)] != [0, 1, 2, 3]:
        raise RuntimeError("the near pair is not in slots 1 and 2")
    indices = rng.sample(range(0x10000), len(points))
    return [point[:3] + (indices[position],) for position, point in enumerate(points)], radius, 2


# ------------------------------------------------------------------------------
# Long thin shapes
# ------------------------------------------------------------------------------

def toward_zero(value, divisor):
    quotient = abs(value) // divisor
    return quotient if value >= 0 else -quotient


def line_points(count):
    """Point k at x = y = (40k - 30,000) / 2 and z = (40k - 30,000) / 3, about 31 cm apart."""
    points = []
    for k in range(count):
        offset = 40 * k - 30000
        points.append((toward_zero(offset, 2), toward_zero(offset, 2), toward_zero(offset, 3)))
    return points


def straight_points(rng, start, heading, climb, count, spacing=30, jitter=3):
    """Curb or rail along a heading in the x-y plane, rising by `climb` per cm."""
    points = []
    for member in range(count):
        run = member * spacing
        points.append((clamp(start[0] + run * math.cos(heading) + rng.randint(-jitter, jitter)),
                       clamp(start[1] + run * math.sin(heading) + rng.randint(-jitter, jitter)),
                       clamp(start[2] + run * climb + rng.randint(-jitter, jitter))))
    return points


def zigzag_points(rng, count, leg, heading, spacing=30, jitter=3):
    """Guard rail folded every `leg` points, turning by twice `heading`."""
    x, y, z = -25000.0, -8000.0, -100.0
    points = []
    for member in range(count):
        turn = heading if (member // leg) % 2 == 0 else -heading
        x += spacing * math.cos(turn)
        y += spacing * math.sin(turn)
        z += spacing * 0.04
        points.append((clamp(x + rng.randint(-jitter, jitter)), clamp(y + rng.randint(-jitter, jitter)),
                       clamp(z + rng.randint(-jitter, jitter))))
    return points


def ring_points(rng, count, tilt, spacing=30, jitter=3):
    """Closed ring on ground that rises by `tilt` along x."""
    reach = count * spacing / (2 * math.pi)
    points = []
    for member in range(count):
        angle = 2 * math.pi * member / count
        x, y = reach * math.cos(angle), reach * math.sin(angle)
        points.append((clamp(x + rng.randint(-jitter, jitter)), clamp(y + rng.randint(-jitter, jitter)),
                       clamp(tilt * x - 150 + rng.randint(-jitter, jitter))))
    return points


def switchback_points(rng, count, legs, radius, heading, start=(-20000, -20000, -500), spacing=30, climb=0.02,
                      jitter=3):
    """Guard rail of `legs` straight runs joined by U-turns of `radius`, turning left and right in turn."""
    length = (count * spacing - (legs - 1) * math.pi * radius) / legs
    straight = int(length // spacing)
    arc = max(1, int(radius * math.pi // spacing))
    turns = []
    for leg in range(legs):
        turns += [0.0] * straight
        if leg < legs - 1:
            turns += [math.pi / arc if leg % 2 == 0 else -math.pi / arc] * arc

    # Whole steps leave the path a few points short, so it turns about at the
    # end and runs back along its last leg, still climbing.
    if len(turns) < count:
        turns += [math.pi] + [0.0] * (count - len(turns) - 1)

    x, y, z = (float(value) for value in start)
    angle = math.radians(heading)
    points = []
    for turn in turns[:count]:
        angle += turn
        x += spacing * math.cos(angle)
        y += spacing * math.sin(angle)
        z += spacing * climb
        points.append((clamp(x + rng.randint(-jitter, jitter)), clamp(y + rng.randint(-jitter, jitter)),
                       clamp(z + rng.randint(-jitter, jitter))))
    return points


def helix_points(rng, count, radius, rise, spacing=30, jitter=3):
    """Helix about a vertical axis, rising by `rise` per turn, points `spacing` apart along the arc."""
    points = []
    for member in range(1, count + 1):
        angle = spacing * member / radius
        points.append((clamp(round(radius * math.cos(angle)) + 3000 + rng.randint(-jitter, jitter)),
                       clamp(round(radius * math.sin(angle)) - 5000 + rng.randint(-jitter, jitter)),
                       clamp(round(rise * angle / (2 * math.pi)) - 10000 + rng.randint(-jitter, jitter))))
    return points


def shape_sector(rng, points, sizes):
    """Points in a random order, each indexed by its position; `sizes` are the accepted clusters."""
    rng.shuffle(points)
    points = [point + (position,) for position, point in enumerate(points)]
    result = model.run_sector(points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM)
    found = sorted((len(members) for members in result["clusters"] if len(members) >= WORKLOAD_MINIMUM), reverse=True)
    if found[:len(sizes)] != sizes:
        raise RuntimeError(f"shape has clusters of {found[:len(sizes)]}, expected {sizes}")
    tests = tests_per_query(points, WORKLOAD_RADIUS)
    if tests > TARGET_TESTS:
        raise RuntimeError(f"shape takes {tests:.1f} tests per query, above {TARGET_TESTS}")
    return points, tests


# ------------------------------------------------------------------------------
# Series of small and odd sizes
# ------------------------------------------------------------------------------

SERIES_SIZES   = list(range(1, 141)) + [141, 192, 255, 256, 257, 383, 385, 511, 513, 700]
SERIES_RADII   = [0, 4095, 1, 2, 7, 24, 50, 50, 63, 100, 128, 255, 600, 1500]
SERIES_MINIMUM = [1, 2, 3, 0, 3, 4, 2, 6, 3, 1]


def exact_steps(radius, limit=24):
    """Integer vectors of length exactly `radius`, axis ones first."""
    steps = [(radius, 0, 0), (0, radius, 0), (0, 0, radius)]
    for a in range(0, radius):
        rest = radius * radius - a * a
        b = max(a, 1)
        while b * b <= rest // 2 and len(steps) < limit:
            c = math.isqrt(rest - b * b)
            if c * c == rest - b * b and c >= b:
                steps.append((a, b, c))
                steps.append((c, a, b))
            b += 1
        if len(steps) >= limit:
            break
    return steps


def signed(rng, step):
    order = list(step)
    rng.shuffle(order)
    return tuple(value if rng.random() < 0.5 else -value for value in order)


def inside_ball(rng, radius):
    while True:
        step = tuple(rng.randint(-radius, radius) for _ in range(3))
        if sum(value * value for value in step) <= radius * radius:
            return step


def series_structure(rng, radius, steps, remaining):
    """One group of points around the origin: clump, grid at r, chain, twins or a lone point."""
    kind = rng.choice(("lone", "lone", "clump", "clump", "grid", "chain", "twins"))
    if radius == 0 and kind != "lone":
        kind = "twins"
    size = min(remaining, {"lone": 1, "clump": rng.randint(2, 16), "grid": rng.randint(3, 6),
                           "chain": rng.randint(2, 4), "twins": rng.randint(2, 6)}[kind])
    points = [(0, 0, 0)]
    while len(points) < size:
        if kind == "twins":
            base = points[0]
            step = (0, 0, 0)
        elif kind == "grid":
            base = rng.choice(points)
            step = signed(rng, (radius, 0, 0))
        elif kind == "chain":
            base = points[-1]
            step = signed(rng, rng.choice(steps)) if rng.random() < 0.5 else inside_ball(rng, radius)
        else:
            base = rng.choice(points)
            step = signed(rng, rng.choice(steps)) if rng.random() < 0.3 else inside_ball(rng, radius)
        candidate = tuple(base[axis] + step[axis] for axis in range(3))
        if kind != "grid" or candidate not in points:
            points.append(candidate)

    # a point just out of reach: r + 1 on one axis, or r on one axis and 1 on another
    if kind in ("clump", "chain", "grid") and rng.random() < 0.4:
        miss = signed(rng, rng.choice(((radius + 1, 0, 0), (radius, 1, 0))))
        base = rng.choice(points)
        candidate = tuple(base[axis] + miss[axis] for axis in range(3))
        if all(not model.is_hit(candidate, point, radius) for point in points):
            points.append(candidate)
    return points[:remaining]


def series_sector(rng, count, radius, min_size):
    """Groups packed close together, so that leaf splits cut through them."""
    steps = exact_steps(max(radius, 1))
    reach = max(radius, 2)
    groups = max(1, count // 3)
    side = min(60000, int(reach * (4 + 5 * groups ** (1 / 3))))
    low = max(-32768, min(-side // 2, 32767 - side))
    points = []
    while len(points) < count:
        group = series_structure(rng, radius, steps, count - len(points))
        for _ in range(30):
            anchor = tuple(rng.randint(low, low + side) for _ in range(3))
            moved = [tuple(clamp(anchor[axis] + point[axis]) for axis in range(3)) for point in group]
            if all(far_from(point, points, 2 * reach) for point in moved[:1]):
                break
        points.extend(moved)
    order = list(range(count))
    rng.shuffle(order)
    indices = rng.sample(range(0x10000), count)
    return [points[i] + (indices[position],) for position, i in enumerate(order)]


def leaf_statistics(points, radius):
    """Leaf sizes and the number of neighbour pairs that lie in different leaves."""
    tree = model.Tree(points)
    leaf_of = {}
    for slot in tree.valid_slots():
        leaf_of[tree.slot_point[slot]] = slot // model.LEAF_SLOTS
    crossing = 0
    for first in range(len(points)):
        for second in range(first + 1, len(points)):
            if leaf_of[first] != leaf_of[second] and model.is_hit(points[first], points[second], radius):
                crossing += 1
    return sorted(set(tree.leaf_size)), crossing


def series_cases(rng):
    """Every size from 1 to 140 and sizes near 64, 128 and 256 times 1 to 4 up to 700."""
    sizes = list(SERIES_SIZES)
    rng.shuffle(sizes)
    cases = []
    for number, count in enumerate(sizes):
        radius = SERIES_RADII[number % len(SERIES_RADII)]
        min_size = SERIES_MINIMUM[number % len(SERIES_MINIMUM)]
        for attempt in range(20):
            points = series_sector(rng, count, radius, min_size)
            leaf_sizes, crossing = leaf_statistics(points, radius)
            equal_leaves = count % (1 << model.tree_depth(count)) == 0
            if (len(leaf_sizes) > 1 or equal_leaves) and (crossing > 0 or count < 5):
                break
        else:
            raise RuntimeError(f"no sector of {count} points with neighbours across leaves")
        cases.append((points, radius, min_size, leaf_sizes, crossing))
    return cases


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_sector_words(handle, points, radius, min_size, result):
    header = (len(points) << 48) | (radius << 32) | (min_size << 16) | result["accepted"]
    handle.write(f"{header:016x}\n")
    for x, y, z, index in points:
        handle.write(f"{model.pack_point(x, y, z, index):016x}\n")
    for position, (_, _, _, index) in enumerate(points):
        handle.write(f"{(result['groups'][position] << 16) | index:016x}\n")


def write_case(directory, name, points, radius, min_size, description, index_lines):
    result = model.run_sector(points, radius, min_size)
    path = os.path.join(directory, name + ".hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}; do not edit\n")
        handle.write(f"// {name}: {description}\n")
        handle.write(f"// N {len(points)} radius {radius} min_size {min_size} accepted {result['accepted']}\n")
        write_sector_words(handle, points, radius, min_size, result)
    index_lines.append(f"{name + '.hex':28s} {len(points):5d} {radius:5d} {min_size:4d} {result['accepted']:5d}  {description}")
    print(f"wrote {path}: N={len(points)} r={radius} min={min_size} accepted={result['accepted']} "
          f"clusters={len(result['clusters'])}")


def write_series(directory, name, cases, description, index_lines):
    path = os.path.join(directory, name + ".hex")
    total = 0
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}; do not edit\n")
        handle.write(f"// {name}: {description}, sectors one after another, ended by a zero word\n")
        for number, (points, radius, min_size, leaf_sizes, crossing) in enumerate(cases):
            result = model.run_sector(points, radius, min_size)
            sizes = " ".join(str(size) for size in leaf_sizes)
            handle.write(f"// sector {number}: N {len(points)} radius {radius} min_size {min_size} "
                         f"accepted {result['accepted']} leaf sizes {sizes}, {crossing} neighbour pairs across leaves\n")
            write_sector_words(handle, points, radius, min_size, result)
            total += len(points)
        handle.write(f"{0:016x}\n")
    index_lines.append(f"{name + '.hex':28s} {total:5d}     -    -     -  {len(cases)} sectors: {description}")
    print(f"wrote {path}: {len(cases)} sectors, {total} points")


def main():
    parser = argparse.ArgumentParser(description="write the sector cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    directory = os.path.normpath(arguments.out)
    os.makedirs(directory, exist_ok=True)
    index_lines = []

    density = calibrated_density(1000)
    print(f"workload density factor {density:.4f}")
    for number in range(4):
        points = workload_sector(1000 + number, density=density)
        write_case(directory, f"workload_{number}", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
                   f"throughput workload, seed {1000 + number}, {tests_per_query(points, WORKLOAD_RADIUS):.1f} tests per query",
                   index_lines)

    rng = random.Random(2000)
    write_case(directory, "stress_isolated", isolated_sector(rng), WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               "every point isolated", index_lines)
    write_case(directory, "stress_fence", fence_sector(rng), WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               "one long fence, a single cluster", index_lines)

    for count in (2047, 2000, 1800):
        points = workload_sector(1100 + count, count=count, density=density)
        write_case(directory, f"r7_size_{count}", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
                   f"workload of {count} points, leaf sizes below 4", index_lines)

    rng = random.Random(3000)
    write_case(directory, "r2_chain", *chain_sector(rng), "chain a-b-c at minimum size 3, pairs below it", index_lines)
    write_case(directory, "r3_hot_slot", *hot_slot_sector(rng), "many queries hitting one slot, equal coordinates",
               index_lines)
    write_case(directory, "r13_sizes", *sizes_sector(rng, 10), "clusters of 5, 1 and 4 at minimum size 3", index_lines)
    write_case(directory, "r13_overflow", *sizes_sector(rng, 2050),
               "2,050 points, the last two dropped, clusters of 5, 1 and 4", index_lines)
    write_case(directory, "r14_limits", *limits_sector(rng), "coordinates at -32,768 and 32,767, radius 4,095",
               index_lines)
    write_case(directory, "lookahead_five_words", *lookahead_sector(rng),
               "point beside the x, y and z medians with four neighbours in four other words", index_lines)
    write_case(directory, "radius_zero_equal", *equal_sector(rng), "radius 0, many equal coordinates", index_lines)

    for number in range(6):
        points, radius, min_size = random_case(rng)
        write_case(directory, f"random_{number}", points, radius, min_size, "random size, radius and minimum size",
                   index_lines)

    rng = random.Random(4000)
    write_series(directory, "series_small", series_cases(rng),
                 "every size from 1 to 140, then 141, 192, 255 to 257, 383, 385, 511, 513 and 700", index_lines)

    rng = random.Random(5000)
    write_case(directory, "v1_large_first", *large_first_sector(rng),
               "300-point object in the lowest slots, then small clusters and isolated points", index_lines)
    write_series(directory, "v5_chains", chain_cases(rng),
                 "chains along the space diagonal, each query reaching two to four members either way", index_lines)
    write_case(directory, "v2_near_pair", *near_pair_sector(rng),
               "62 isolated points and a pair within reach in slots 1 and 2", index_lines)

    # thin shapes, one cluster or a few long ones
    rng = random.Random(6000)
    points, tests = shape_sector(rng, line_points(2048), [2048])
    write_case(directory, "shape_line", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"line of 2,048 points about 31 cm apart, {tests:.1f} tests per query", index_lines)
    objects = workload_sector(6100, count=848, density=calibrated_density(6100, count=848))
    points, tests = shape_sector(rng, line_points(1200) + [point[:3] for point in objects], [1200])
    write_case(directory, "shape_line_objects", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"1,200 points of the line beside 848 of workload objects, {tests:.1f} tests per query",
               index_lines)
    lines = straight_points(rng, (-20000, -600, -180), 0.35, 0.02, 683)
    lines += straight_points(rng, (-20000, 600, -170), 0.35, 0.02, 683)
    lines += straight_points(rng, (-20000, 1400, 60), 0.35, 0.02, 682)
    points, tests = shape_sector(rng, lines, [683, 683, 682])
    write_case(directory, "shape_rails", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"two curbs and a rail on a 2% grade, {tests:.1f} tests per query", index_lines)
    points, tests = shape_sector(rng, zigzag_points(rng, 2048, 32, 0.6), [2048])
    write_case(directory, "shape_zigzag", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"guard rail folded every 32 points, {tests:.1f} tests per query", index_lines)
    points, tests = shape_sector(rng, ring_points(rng, 2048, 0.05), [2048])
    write_case(directory, "shape_ring", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"ring of 98 m radius on a 5% slope, {tests:.1f} tests per query", index_lines)

    # workload-like sectors whose builds leave the least room
    for count, first_seed in ((2047, 1200), (2000, 1300)):
        for number in range(4):
            points = workload_sector(first_seed + number, count=count, density=density)
            write_case(directory, f"build_{count}_{number}", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
                       f"workload of {count} points, seed {first_seed + number}, "
                       f"{tests_per_query(points, WORKLOAD_RADIUS):.1f} tests per query", index_lines)

    # switchback rail, its legs 364 cm apart
    points, tests = shape_sector(random.Random(5), switchback_points(random.Random(1), 2048, 6, 182, 345.3), [2048])
    write_case(directory, "shape_switchback", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"switchback rail, six legs joined by U-turns, {tests:.1f} tests per query", index_lines)

    # helix of the generated line-like family (seed 11, sector 82 of model/throughput.py --family)
    helix = curve(random.Random(11 * 100003 + 82), "helix")
    points, tests = shape_sector(random.Random(5), helix, [2048])
    write_case(directory, "shape_helix", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
               f"helix of the generated line-like family, {tests:.1f} tests per query", index_lines)

    # helices of one cluster, each in four arrival orders
    rng = random.Random(7000)
    for turn_radius, rise in ((300, 100), (800, 160)):
        helix = helix_points(rng, 2048, turn_radius, rise)
        for number in range(4):
            points, tests = shape_sector(rng, list(helix), [2048])
            write_case(directory, f"shape_helix_{turn_radius}_{number}", points, WORKLOAD_RADIUS, WORKLOAD_MINIMUM,
                       f"helix of {turn_radius} cm radius rising {rise} cm a turn, order {number}, "
                       f"{tests:.1f} tests per query", index_lines)

    with open(os.path.join(directory, "index.txt"), "w") as handle:
        handle.write(f"// generated by {COMMAND}; do not edit\n")
        handle.write(f"// {'file':25s} {'N':>5s} {'r':>5s} {'min':>4s} {'acc':>5s}  description\n")
        for line in index_lines:
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
