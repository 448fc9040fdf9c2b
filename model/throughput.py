#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# throughput.py  cycle model of the expander and builder
# ------------------------------------------------------------------------------

import argparse
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kdc_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# ------------------------------------------------------------------------------
# Machine parameters
# ------------------------------------------------------------------------------

DEFAULTS = {
    "lanes":            8,
    "contexts":         4,
    "banks":            4,
    "local_cycles":     1,     # node visit from the level 0..4 copy
    "node_cycles":      5,     # request to next address through a node bank
    "point_latency":    4,     # grant to data at the lane (SRAM, channel and arrival registers)
    "test_latency":     3,     # distance pipeline
    "visit_latency":    2,     # test-and-set to pushed slots
    "push_rate":        2,     # pushed slots written into the frontier per cycle
    "frontier_latency": 1,
    "fetch_latency":    4,     # query point fetch, grant to issue
    "done_latency":     2,     # completion detection
    "seed_latency":     3,     # seed search, plus one per full bitmap word skipped
    "open_clusters":    1,
    "lookahead":        1,
    "lookahead_max":    16,    # contexts on look-ahead at once
    "table_entries":    4,
    "table_words":      4,
    "label_outstanding": 4,
    "copy_cycles":      36,    # level copy at the swap
    "swap_cycles":      4,
    "input_rate":       1,
    "radix_overhead":   8,     # per radix pass: pipeline fill and two-level prefix
    "partition_overhead": 6,
    "engine_limit":     64,
    "engine_rate":      2,     # ranks per cycle in the register engine
    "engine_latency":   4,     # per engine level
}


# ------------------------------------------------------------------------------
# Builder
# ------------------------------------------------------------------------------

def build_cycles(count, params):
    """Radix select and partition of the large nodes, then the register engine."""
    depth = model.tree_depth(count)
    large = 0
    engine = []
    nodes = [(0, 0)]
    while nodes:
        level, position = nodes.pop()
        size = (((position + 1) * count) >> level) - ((position * count) >> level)
        if size <= params["engine_limit"] or level == depth:
            engine.append((level, size))
            continue
        large += 2 * (math.ceil(size / 8) + params["radix_overhead"])
        large += math.ceil(size / 4) + params["partition_overhead"]
        nodes.append((level + 1, 2 * position + 1))
        nodes.append((level + 1, 2 * position))

    # register engine: loading and storing one subtree overlap the compute of another
    engine_cycles = 0
    for level, size in engine:
        levels = depth - level
        compute = levels * (math.ceil(size / params["engine_rate"]) + params["engine_latency"])
        move = math.ceil(size / 8) + math.ceil(4 * (1 << levels) / 8)
        engine_cycles += max(compute, move)
    level, size = engine[-1]
    engine_cycles += math.ceil(size / 8) + math.ceil(4 * (1 << (depth - level)) / 8)
    return large + engine_cycles, large, engine_cycles


# ------------------------------------------------------------------------------
# Query programs
# ------------------------------------------------------------------------------

def query_programs(tree, radius):
    """Per slot: walk steps, hit words and counts, shared by normal and look-ahead queries."""
    programs = {}
    for slot in tree.valid_slots():
        hits, trace = tree.query(slot, radius)
        steps = []
        leaves = [value for kind, value, _ in trace if kind == "leaf"]
        last_of_word = set()
        for number, leaf in enumerate(leaves):
            if number + 1 == len(leaves) or leaves[number + 1] >> 4 != leaf >> 4:
                last_of_word.add(leaf)
        for kind, value, leaf_hits in trace:
            if kind == "node":
                steps.append(("local", 0) if value < model.LOCAL_HEAP else ("node", value & 3))
            else:
                size = tree.leaf_size[value]
                words = [2 * value] if size <= 2 else [2 * value, 2 * value + 1]
                steps.append(("leaf", (value, words, size, value in last_of_word)))
        words = collections.OrderedDict()
        for hit in hits:
            words.setdefault(hit >> 6, 0)
            words[hit >> 6] |= 1 << (hit & 63)
        programs[slot] = (steps, list(words.items()))
    return programs


# ------------------------------------------------------------------------------
# Expander cycle model
# ------------------------------------------------------------------------------

class Context:
    __slots__ = ("lane", "busy", "lookahead", "slot", "steps", "pc", "ready", "node_bank", "leaf",
                 "leaf_words", "words_out", "done_at", "last_test", "issued", "cluster")

    def __init__(self, lane):
        self.lane = lane
        self.busy = False
        self.done_at = -1


class Expander:
    def __init__(self, tree, radius, params):
        self.tree = tree
        self.params = params
        self.programs = query_programs(tree, radius)
        self.visited = [point < 0 for point in tree.slot_point]
        self.lanes = params["lanes"]
        self.contexts = [[Context(lane) for _ in range(params["contexts"])] for lane in range(self.lanes)]
        self.stats = collections.Counter()
        self.output = []

    def run(self, limit=2000000):
        params = self.params
        banks = params["banks"]
        lanes = self.lanes
        visited = self.visited
        programs = self.programs
        stats = self.stats

        lane_out = [collections.deque() for _ in range(lanes)]
        lane_port = [None] * lanes
        lane_rr_test = [0] * lanes
        lane_rr_port = [0] * lanes
        lane_rr_node = [0] * lanes
        node_rr = [0] * banks
        point_rr = [0] * banks
        visit_rr = 0

        dispatcher_ops = collections.deque()
        pushed_pending = collections.deque()
        frontier = collections.deque()
        fetch_queue = collections.deque()
        fetch_inflight = collections.deque()
        issue_queue = collections.deque()
        reserved = 0
        lookahead_active = 0
        table = {}
        lookahead_pending = set()
        lookahead_ptr = 0

        label_queue = collections.deque()
        label_current = None
        label_fetch = collections.deque()
        label_data = collections.deque()
        labels_out = 0
        label_total = self.tree.count

        # open clusters: union-find over cluster numbers, work counted per root
        parent = {}
        work = {}
        members = {}
        owner = [-1] * model.SLOTS
        open_roots = set()
        closing = []

        def find(cluster):
            while parent[cluster] != cluster:
                parent[cluster] = parent[parent[cluster]]
                cluster = parent[cluster]
            return cluster

        def add_work(cluster, amount):
            work[find(cluster)] += amount

        search_at = params["seed_latency"]
        seed_ptr = 0
        seeds_left = True
        next_cluster = 0
        cycle = 0

        def free_contexts():
            return sum(1 for lane in self.contexts for context in lane if not context.busy)

        while cycle < limit:
            # seed search
            if search_at is not None and cycle >= search_at:
                search_at = None
                while seed_ptr < model.SLOTS and visited[seed_ptr]:
                    seed_ptr += 1
                if seed_ptr >= model.SLOTS:
                    seeds_left = False
                else:
                    seed = seed_ptr
                    cluster = next_cluster
                    next_cluster += 1
                    parent[cluster] = cluster
                    members[cluster] = []
                    work[cluster] = 0
                    open_roots.add(cluster)
                    stats["clusters"] += 1
                    for slot in [slot for slot in table if slot <= seed]:
                        entry = table.pop(slot)
                        if slot == seed and not entry[1]:
                            stats["seed_from_table"] += 1
                            for word, mask in entry[0]:
                                dispatcher_ops.append(("table", word, mask, seed, cluster))
                                work[cluster] += 1
                            break
                    else:
                        dispatcher_ops.append(("seed", seed >> 6, 1 << (seed & 63), seed, cluster))
                        work[cluster] += 1
                    # the seed is claimed at once so that the next search passes it
                    visited[seed] = True
                    owner[seed] = cluster
                    members[cluster].append(seed)
                    if seed in table:
                        del table[seed]
                    lookahead_ptr = max(lookahead_ptr, seed + 1)
                    if len(open_roots) < params["open_clusters"]:
                        search_at = cycle + params["seed_latency"]

            # walkers
            for lane in range(lanes):
                for context in self.contexts[lane]:
                    if not context.busy or context.node_bank is not None or cycle < context.ready:
                        continue
                    if context.pc == len(context.steps):
                        if context.leaf is None and context.done_at < 0:
                            context.done_at = cycle + params["test_latency"]
                        continue
                    kind, value = context.steps[context.pc]
                    if kind == "local":
                        context.pc += 1
                        context.ready = cycle + params["local_cycles"]
                    elif kind == "node":
                        context.node_bank = value
                        stats["node_reads"] += 1
                    else:
                        if context.leaf is not None:
                            continue
                        leaf, words, size, last = value
                        context.leaf = [leaf, size, last, len(words), -1]
                        context.leaf_words = list(words)
                        stats["word_reads"] += len(words)
                        context.pc += 1
                        context.ready = cycle + 1

            # node bank arbitration
            node_requests = [[] for _ in range(banks)]
            for lane in range(lanes):
                contexts = self.contexts[lane]
                count = len(contexts)
                for offset in range(count):
                    context = contexts[(lane_rr_node[lane] + offset) % count]
                    if context.busy and context.node_bank is not None:
                        node_requests[context.node_bank].append((lane, context))
                        break
            for bank in range(banks):
                requests = node_requests[bank]
                if not requests:
                    continue
                requests.sort(key=lambda item: (item[0] - node_rr[bank]) % lanes)
                lane, context = requests[0]
                node_rr[bank] = (lane + 1) % lanes
                lane_rr_node[lane] = (self.contexts[lane].index(context) + 1) % len(self.contexts[lane])
                context.node_bank = None
                context.pc += 1
                context.ready = cycle + params["node_cycles"]

            # point bank arbitration: lanes, dispatcher, label unit
            point_requests = [[] for _ in range(banks)]
            for lane in range(lanes):
                if lane_port[lane] is None:
                    contexts = self.contexts[lane]
                    count = len(contexts)
                    for offset in range(count):
                        context = contexts[(lane_rr_port[lane] + offset) % count]
                        if context.busy and context.leaf_words:
                            lane_port[lane] = (context, context.leaf_words.pop(0))
                            lane_rr_port[lane] = (contexts.index(context) + 1) % count
                            break
                if lane_port[lane] is not None:
                    point_requests[lane_port[lane][1] & 3].append(lane)
            if fetch_queue:
                point_requests[(fetch_queue[0][0] >> 1) & 3].append(lanes)
            if label_fetch:
                point_requests[(label_fetch[0] >> 1) & 3].append(lanes + 1)
            for bank in range(banks):
                requests = point_requests[bank]
                if not requests:
                    continue
                stats["bank_busy"] += 1
                requests.sort(key=lambda requester: (requester - point_rr[bank]) % (lanes + 2))
                requester = requests[0]
                point_rr[bank] = (requester + 1) % (lanes + 2)
                stats["bank_conflicts"] += len(requests) - 1
                if requester < lanes:
                    context, word = lane_port[requester]
                    lane_port[requester] = None
                    context.leaf[3] -= 1
                    context.leaf[4] = max(context.leaf[4], cycle + params["point_latency"])
                elif requester == lanes:
                    slot, lookahead, cluster = fetch_queue.popleft()
                    fetch_inflight.append((cycle + params["fetch_latency"], slot, lookahead, cluster))
                    stats["fetch_reads"] += 1
                else:
                    label_fetch.popleft()
                    label_data.append(cycle + params["point_latency"])
                    stats["label_reads"] += 1

            # distance tests, one per lane
            for lane in range(lanes):
                contexts = self.contexts[lane]
                count = len(contexts)
                for offset in range(count):
                    context = contexts[(lane_rr_test[lane] + offset) % count]
                    leaf = context.leaf if context.busy else None
                    if leaf is None or leaf[3] > 0 or leaf[4] > cycle:
                        continue
                    lane_rr_test[lane] = (lane_rr_test[lane] + offset + 1) % count
                    leaf[1] -= 1
                    stats["tests_lookahead" if context.lookahead else "tests"] += 1
                    if leaf[1] == 0:
                        context.leaf = None
                        if leaf[2] and not context.lookahead:
                            word = leaf[0] >> 4
                            for hit_word, mask in context.words_out:
                                if hit_word == word:
                                    lane_out[lane].append((cycle + params["test_latency"], hit_word, mask,
                                                           context.cluster))
                                    add_work(context.cluster, 1)
                        if context.pc == len(context.steps):
                            context.done_at = cycle + params["test_latency"]
                    break

            # retire finished queries
            for lane in range(lanes):
                for context in self.contexts[lane]:
                    if context.busy and context.done_at >= 0 and cycle >= context.done_at:
                        context.busy = False
                        context.done_at = -1
                        if context.lookahead:
                            lookahead_active -= 1
                            lookahead_pending.discard(context.slot)
                            words = context.words_out
                            if len(words) == 1 and words[0][1] == 1 << (context.slot & 63):
                                dispatcher_ops.append(("isolate", words[0][0], words[0][1], context.slot, None))
                            elif not visited[context.slot] and len(table) < params["table_entries"]:
                                table[context.slot] = (words[:params["table_words"]], len(words) > params["table_words"])
                                stats["table_entries"] += 1
                                if len(words) > params["table_words"]:
                                    stats["table_incomplete"] += 1
                            else:
                                stats["lookahead_dropped"] += 1
                        else:
                            add_work(context.cluster, -1)
                            stats["query_cycles"] += cycle - context.issued

            # visited test-and-set, one per cycle
            operation = None
            if dispatcher_ops:
                operation = dispatcher_ops.popleft()
            else:
                for offset in range(lanes):
                    lane = (visit_rr + offset) % lanes
                    if lane_out[lane] and lane_out[lane][0][0] <= cycle:
                        _, word, mask, cluster = lane_out[lane].popleft()
                        operation = ("push", word, mask, None, cluster)
                        visit_rr = (lane + 1) % lanes
                        break
            if operation is not None:
                kind, word, mask, slot, cluster = operation
                stats["visited_ops"] += 1
                base = word << 6
                pushed = []
                bits = mask
                root = find(cluster) if cluster is not None else None
                while bits:
                    low = bits & -bits
                    position = base + low.bit_length() - 1
                    bits ^= low
                    if not visited[position]:
                        visited[position] = True
                        pushed.append(position)
                        if position in table:
                            del table[position]
                    elif root is not None and owner[position] >= 0:
                        other = find(owner[position])
                        if other != root and other in open_roots:
                            # clusters that touch are merged
                            stats["merges"] += 1
                            parent[other] = root
                            work[root] += work.pop(other)
                            members[root].extend(members.pop(other))
                            open_roots.discard(other)
                if kind == "isolate":
                    if pushed:
                        stats["isolated_by_lookahead"] += 1
                        label_queue.append((cycle + params["visit_latency"], pushed))
                else:
                    if kind in ("seed", "table") and slot in pushed:
                        pushed.remove(slot)
                    if kind == "seed":
                        pushed.insert(0, slot)
                    for position in pushed:
                        owner[position] = root
                    members[root].extend(position for position in pushed if position != slot)
                    work[root] += len(pushed) - 1
                    pushed_pending.append((cycle + params["visit_latency"], pushed, root))

            # frontier writes
            budget = params["push_rate"]
            while budget and pushed_pending and pushed_pending[0][0] <= cycle:
                _, slots, cluster = pushed_pending[0]
                while budget and slots:
                    frontier.append((cycle + params["frontier_latency"], slots.pop(0), cluster))
                    budget -= 1
                if not slots:
                    pushed_pending.popleft()

            # dispatcher: pop, look-ahead, issue
            free = free_contexts()
            if frontier and frontier[0][0] <= cycle and free - reserved > 0:
                _, slot, cluster = frontier.popleft()
                fetch_queue.append((slot, False, cluster))
                reserved += 1
                stats["queries"] += 1
            elif (params["lookahead"] and not frontier and not pushed_pending and free - reserved > 0
                  and lookahead_active < params["lookahead_max"] and lookahead_ptr < model.SLOTS
                  and len(fetch_queue) < 2):
                word_end = (lookahead_ptr | 63) + 1
                while lookahead_ptr < word_end and (visited[lookahead_ptr] or lookahead_ptr in lookahead_pending):
                    lookahead_ptr += 1
                if lookahead_ptr < word_end:
                    slot = lookahead_ptr
                    lookahead_ptr += 1
                    lookahead_pending.add(slot)
                    fetch_queue.append((slot, True, None))
                    reserved += 1
                    lookahead_active += 1
                    stats["lookahead_queries"] += 1

            if fetch_inflight and fetch_inflight[0][0] <= cycle:
                _, slot, lookahead, cluster = fetch_inflight.popleft()
                issue_queue.append((slot, lookahead, cluster))
            if issue_queue:
                slot, lookahead, cluster = issue_queue[0]
                best = None
                for lane in range(lanes):
                    idle = [context for context in self.contexts[lane] if not context.busy]
                    if idle and (best is None or len(idle) > best[0]):
                        best = (len(idle), idle[0])
                if best is not None:
                    issue_queue.popleft()
                    reserved -= 1
                    context = best[1]
                    steps, words = programs[slot]
                    context.busy = True
                    context.lookahead = lookahead
                    context.cluster = cluster
                    context.slot = slot
                    context.steps = steps
                    context.pc = 0
                    context.ready = cycle + 1
                    context.node_bank = None
                    context.leaf = None
                    context.leaf_words = []
                    context.words_out = words
                    context.done_at = -1
                    context.issued = cycle

            # cluster completion
            for root in list(open_roots):
                if work[root] == 0:
                    open_roots.discard(root)
                    closing.append((cycle + params["done_latency"], root))
            while closing and closing[0][0] <= cycle:
                _, root = closing.pop(0)
                label_queue.append((cycle, members.pop(root)))
                if search_at is None and seeds_left:
                    probe = seed_ptr
                    while probe < model.SLOTS and visited[probe]:
                        probe += 1
                    search_at = cycle + params["seed_latency"] + (probe >> 6) - (seed_ptr >> 6)

            # label unit
            if label_current is None and label_queue and label_queue[0][0] <= cycle:
                _, cluster_slots = label_queue.popleft()
                label_current = list(cluster_slots)
                self.output.append(sorted(cluster_slots))
            if label_current and len(label_fetch) + len(label_data) < params["label_outstanding"]:
                label_fetch.append(label_current.pop(0))
            if label_data and label_data[0] <= cycle:
                label_data.popleft()
                labels_out += 1
            if label_current is not None and not label_current and not label_fetch and not label_data:
                label_current = None

            cycle += 1
            if labels_out == label_total:
                break

        stats["cycles"] = cycle
        return cycle


# ------------------------------------------------------------------------------
# Sectors
# ------------------------------------------------------------------------------

def breadth_levels(tree, programs):
    """Breadth-first levels of clusters of two or more points: summed, and the deepest."""
    visited = [point < 0 for point in tree.slot_point]
    levels = 0
    deepest = 0
    for seed in range(model.SLOTS):
        if visited[seed]:
            continue
        visited[seed] = True
        layer = [seed]
        depth = 0
        while layer:
            depth += 1
            following = []
            for slot in layer:
                for word, mask in programs[slot][1]:
                    for bit in range(64):
                        if mask >> bit & 1 and not visited[(word << 6) + bit]:
                            visited[(word << 6) + bit] = True
                            following.append((word << 6) + bit)
            layer = following
        if depth > 1:
            levels += depth
            deepest = max(deepest, depth)
    return levels, deepest


def expand_sector(points, radius, params):
    tree = model.Tree(points[:model.SLOTS])
    expander = Expander(tree, radius, params)
    cycles = expander.run()
    assert expander.stats["cycles"] < 2000000, "expander did not finish"
    reference = sorted(sorted(members) for members in model.cluster_tree(tree, radius))
    assert sorted(expander.output) == reference, "cycle model clusters differ from the reference model"
    stats = expander.stats
    stats["points"] = tree.count
    stats["levels"], stats["deepest"] = breadth_levels(tree, expander.programs)
    return cycles, stats


def sector_period(expansions, builds, counts, params):
    """Steady-state cycles between last labels of consecutive sectors."""
    periods = []
    for number in range(len(expansions)):
        following = (number + 1) % len(expansions)
        fill = math.ceil(counts[following] / params["input_rate"]) + builds[following]
        periods.append(max(expansions[number] + params["copy_cycles"], fill) + params["swap_cycles"])
    return sum(periods) / len(periods), periods


def describe(name, cases, params):
    expansions = []
    builds = []
    counts = []
    total = collections.Counter()
    for path in cases:
        case = model.read_case(path)
        points = case["points"][:model.SLOTS]
        cycles, stats = expand_sector(points, case["radius"], params)
        expansions.append(cycles)
        builds.append(build_cycles(len(points), params)[0])
        counts.append(len(points))
        total.update(stats)
    mean, periods = sector_period(expansions, builds, counts, params)
    queries = max(1, total["queries"])
    all_queries = max(1, total["queries"] + total["lookahead_queries"])
    all_tests = max(1, total["tests"] + total["tests_lookahead"])
    sectors = len(cases)
    return {
        "name": name,
        "sector_cycles": mean,
        "expansion_cycles": sum(expansions) / sectors,
        "build_cycles": sum(builds) / sectors,
        "periods": periods,
        "node_reads_per_query": total["node_reads"] / all_queries,
        "word_reads_per_test": total["word_reads"] / all_tests,
        "visited_ops": total["visited_ops"] / sectors,
        "tests_per_query": total["tests"] / queries,
        "queries": total["queries"] / sectors,
        "lookahead_queries": total["lookahead_queries"] / sectors,
        "isolated_by_lookahead": total["isolated_by_lookahead"] / sectors,
        "seed_from_table": total["seed_from_table"] / sectors,
        "table_incomplete": total["table_incomplete"] / sectors,
        "clusters": total["clusters"] / sectors,
        "bank_use": total["bank_busy"] / (params["banks"] * sum(expansions)),
        "levels": total["levels"] / sectors,
        "deepest": total["deepest"] / sectors,
        "query_latency": total["query_cycles"] / queries,
        "stats": total,
    }


def static_reads_per_test(points, radius):
    """Word reads per test of every query of a sector, from the walk alone."""
    tree = model.Tree(points[:model.SLOTS])
    reads = 0
    tests = 0
    for slot in tree.valid_slots():
        _, trace = tree.query(slot, radius)
        for kind, value, _ in trace:
            if kind == "leaf":
                size = tree.leaf_size[value]
                tests += size
                reads += 1 if size <= 2 else 2
    return reads / tests


# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------

def write_record(path, rows, sizes, variants, params, command):
    lines = []
    lines.append(f".. generated by {command}; do not edit")
    lines.append("")
    lines.append("=" * 40)
    lines.append("Throughput model run")
    lines.append("=" * 40)
    lines.append("")
    lines.append("1. Result")
    lines.append("---------")
    lines.append("")
    lines.append("The cycle model of the expander and the builder was run on the four workload sectors and on the")
    lines.append("two stress sectors of tests/cases, with the machine parameters listed in section 3. Each sector")
    lines.append("period is the larger of expansion with the level copy and of input with the next build, plus the")
    lines.append("swap. The table gives the figures per sector.")
    lines.append("")
    header = ("Sector", "sector_cycles", "expansion", "build", "node reads/query", "word reads/test",
              "visited ops", "tests/query", "queries", "look-ahead", "bank use")
    body = []
    for row in rows:
        body.append((row["name"], f"{row['sector_cycles']:.0f}", f"{row['expansion_cycles']:.0f}",
                     f"{row['build_cycles']:.0f}", f"{row['node_reads_per_query']:.2f}",
                     f"{row['word_reads_per_test']:.3f}", f"{row['visited_ops']:.0f}",
                     f"{row['tests_per_query']:.1f}", f"{row['queries']:.0f}", f"{row['lookahead_queries']:.0f}",
                     f"{100 * row['bank_use']:.0f}%"))
    lines.extend(rst_table(header, body))
    lines.append("")
    workload = rows[0]
    verdict = "meets" if workload["sector_cycles"] <= 13000 else "misses"
    lines.append(f"The workload {verdict} the goal of 13,000 cycles per sector with look-ahead "
                 f"({workload['sector_cycles']:.0f} cycles).")
    lines.append("")
    lines.append("Expansion with one open cluster is bound by latency, not by the banks. Each breadth-first level")
    lines.append("of a cluster waits for the queries of the level before it, so the time grows with the summed")
    lines.append("levels of all clusters of two or more points, and even unlimited open clusters wait for the")
    lines.append("deepest cluster's levels. The table below gives the levels and the mean latency of a normal")
    lines.append("query, issue to retirement. Their product exceeds the expansion time, because the first queries")
    lines.append("of a level start before the last of the level before it end, but it has the same order.")
    lines.append("")
    lines.extend(rst_table(("Sector", "summed levels", "deepest cluster", "query latency", "summed x latency",
                            "expansion"),
                           [(row["name"], f"{row['levels']:.0f}", f"{row['deepest']:.0f}",
                             f"{row['query_latency']:.0f}", f"{row['levels'] * row['query_latency']:.0f}",
                             f"{row['expansion_cycles']:.0f}")
                            for row in rows]))
    lines.append("")
    if variants:
        lines.append("The workload was also run with single parameters changed, as listed below.")
        lines.append("")
        lines.extend(rst_table(("Change", "sector_cycles", "expansion", "query latency", "bank use"),
                               [(change, f"{row['sector_cycles']:.0f}", f"{row['expansion_cycles']:.0f}",
                                 f"{row['query_latency']:.0f}", f"{100 * row['bank_use']:.0f}%")
                                for change, row in variants]))
        lines.append("")
        lines.append("Open clusters above one are modelled with an owner per slot and a merge, free of cost, when a")
        lines.append("query of one open cluster hits a point that another has claimed. A new seed is searched")
        lines.append("whenever fewer than that many clusters are open.")
        lines.append("")
    lines.append("2. Word reads per test")
    lines.append("----------------------")
    lines.append("")
    lines.append("Word reads per distance test over every query of workload sectors of other sizes are listed below.")
    lines.append("")
    lines.extend(rst_table(("N", "word reads/test", "build cycles"),
                           [(str(count), f"{value:.3f}", str(build)) for count, value, build in sizes]))
    lines.append("")
    lines.append("3. Parameters")
    lines.append("-------------")
    lines.append("")
    lines.append("The model ran with these parameters.")
    lines.append("")
    lines.extend(rst_table(("Parameter", "Value"), [(key, str(value)) for key, value in params.items()]))
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def rst_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + list(body)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    for row in body:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="cycle model of the clusterer")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--record", default=os.path.join(ROOT, "runs", "model_throughput.rst"))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--quick", action="store_true", help="workload only, no record")
    arguments = parser.parse_args()
    params = dict(DEFAULTS)
    for item in arguments.set:
        name, value = item.split("=")
        params[name] = int(value)

    case = lambda name: os.path.join(arguments.cases, name + ".hex")
    groups = [("workload", [case(f"workload_{number}") for number in range(4)])]
    if not arguments.quick:
        groups += [("isolated", [case("stress_isolated")]), ("fence", [case("stress_fence")])]
    rows = []
    for name, paths in groups:
        row = describe(name, paths, params)
        rows.append(row)
        print(f"FIGURE {name}_sector_cycles {row['sector_cycles']:.0f}")
        print(f"FIGURE {name}_expansion_cycles {row['expansion_cycles']:.0f}")
        print(f"FIGURE {name}_build_cycles {row['build_cycles']:.0f}")
        print(f"FIGURE {name}_node_reads_per_query {row['node_reads_per_query']:.2f}")
        print(f"FIGURE {name}_word_reads_per_test {row['word_reads_per_test']:.3f}")
        print(f"FIGURE {name}_visited_ops {row['visited_ops']:.0f}")
        print(f"FIGURE {name}_tests_per_query {row['tests_per_query']:.1f}")
        print(f"  {name}: queries {row['queries']:.0f} look-ahead {row['lookahead_queries']:.0f} "
              f"isolated by look-ahead {row['isolated_by_lookahead']:.0f} seeds from table {row['seed_from_table']:.0f} "
              f"incomplete {row['table_incomplete']:.0f} clusters {row['clusters']:.0f} "
              f"bank use {100 * row['bank_use']:.0f}% breadth levels {row['levels']:.0f} "
              f"query latency {row['query_latency']:.0f} periods {row['periods']}")
    if rows[0]["sector_cycles"] > 13000:
        print("WORKLOAD ABOVE 13000 CYCLES WITH LOOK-AHEAD")
    if arguments.quick:
        return 0

    sizes = []
    for count in (2048, 2047, 2000, 1800):
        path = case("workload_0") if count == 2048 else case(f"r7_size_{count}")
        loaded = model.read_case(path)
        value = static_reads_per_test(loaded["points"], loaded["radius"])
        build = build_cycles(count, params)[0]
        sizes.append((count, value, build))
        print(f"FIGURE word_reads_per_test_{count} {value:.3f}")
        print(f"FIGURE build_cycles_{count} {build}")
    variants = []
    for change in ("lookahead=0", "node_cycles=3", "local_cycles=2", "open_clusters=2", "open_clusters=4",
                   "open_clusters=8", "open_clusters=16", "open_clusters=32"):
        name, value = change.split("=")
        varied = dict(params)
        varied[name] = int(value)
        row = describe("workload", groups[0][1], varied)
        variants.append((change, row))
        print(f"  workload with {change}: sector_cycles {row['sector_cycles']:.0f}")
    command = "python3 model/throughput.py" + "".join(f" --set {item}" for item in arguments.set)
    write_record(arguments.record, rows, sizes, variants, params, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
