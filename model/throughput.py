#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# throughput.py  cycle model of the expander and builder
# ------------------------------------------------------------------------------

import argparse
import collections
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kdc_model as model
from seed_spread import KINDS, RADIUS, curve, design_leaf, design_word, neighbours, connected, \
    reverse, tests_per_query

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# ------------------------------------------------------------------------------
# Machine parameters
# ------------------------------------------------------------------------------

DEFAULTS = {
    "lanes":              4,
    "contexts":           4,
    "banks":              4,
    "xbar_latency":       4,     # grant to response at the requester, node and point crossbars
    "node_visit":         5,     # split of a node below level 5 after the split of its parent
    "leaf_overlap":       1,     # next leaf requested before the words of the last have returned
    "test_latency":       3,     # distance pipeline, test register to collect
    "refill_cycles":      3,     # stack SRAM read of the next top entry
    "point_buffer":       6,     # point words reserved per lane
    "visited_latency":    4,     # operation accepted to result
    "visited_results":    8,     # operations in flight and results waiting
    "issue_depth":        4,     # fetched query points waiting for a lane
    "tags":               32,
    "claims":             1,     # seed claims in flight
    "seed_groups":        0,     # passes over untouched words, 16-slot groups and leaves
    "seed_order":         0,     # 1 for the dispatcher's order: spread words, reversed groups, leaves, bits
    "claim_rule":         0,     # 1 for the dispatcher's idle test: a lane ready, one point queued, no pop
    "merge_queue":        8,
    "merge_filter":       0,     # pairs of the query's own root dropped before the queue
    "completion_checks":  0,     # tags checked for completion per cycle, 0 for every tag
    "member_sum_cycles":  1,     # completion to event, adder tree or serial sum
    "label_words":        2,     # member log words read ahead of the label unit
    "label_filter":       0,     # empty log words dropped ahead of the label stage
    "label_reuse":        0,     # last complete log word kept for the next event
    "label_outstanding":  8,
    "label_stream":       0,     # labels of the one open cluster sent from the log before it completes
    "retire":             0,     # idle absorbed tags freed after an owner sweep: 1 one kept use a tag,
                                 # 2 any number, 3 one kept range a tag, extended under the same root,
                                 # 4 as 3 while no use of the tag with members has been released since,
                                 # 5 as 4 for the tag's latest record, with retire_records records a tag
    "retire_records":     2,     # kept records a tag with retire=5
    "label_early":        0,     # 1 sends the kept records of an open cluster of at least the minimum
                                 # size while the label unit is idle, and the rest at its completion
    "retire_free":        1,     # a sweep starts while fewer tags than this are free
    "retire_words":       0,     # 1 sweeps only the words that the tag has written
    "pop_cycles":         2,     # frontier word read for a pop
    "log_cycles":         5,     # member log word from the frontier SRAM
    "log_tail_cycles":    2,     # member log word from the tail buffer
    "pop_policy":         0,     # 0 head of the queue, 1 newest entry of the tail buffer first
    "pop_age":            0,     # head first once it has waited this many cycles since its push, 0 never
    "pop_share":          0,     # head first after this many newest pops in a row, 0 never
    "copy_cycles":        38,    # level copy before the first claim
    "swap_cycles":        4,
    "input_rate":         1,
    "build_cycles":       20112,
}

ALL_ONES = (1 << 64) - 1


# ------------------------------------------------------------------------------
# Query programs
# ------------------------------------------------------------------------------

LOCAL, REMOTE, LEAF = 0, 1, 2


def query_program(tree, slot, radius):
    """Walk steps of one query as the lane runs them, and its hit words."""
    query = tree.points[tree.slot_point[slot]]
    depth = tree.depth
    steps = []
    hits = []

    # the top entry stays in flops, the rest of the stack is in the SRAM
    stack = [1]
    top_valid = False
    below = 0
    while stack:
        heap = stack.pop()
        if heap >= 1 << depth:
            leaf = heap - (1 << depth)
            size = tree.leaf_size[leaf]
            refill = not top_valid and below > 0
            if refill:
                below -= 1
                top_valid = True
            if top_valid:
                top_valid = False
            words = []
            for half in range(2 if size > 2 else 1):
                tested = []
                for offset in range(2 * half, min(size, 2 * half + 2)):
                    other = model.LEAF_SLOTS * leaf + offset
                    hit = model.is_hit(query, tree.points[tree.slot_point[other]], radius)
                    tested.append((other, hit))
                    if hit:
                        hits.append(other)
                words.append(tested)
            steps.append((LEAF, words, refill))
            continue
        steps.append((LOCAL, 0) if heap < model.LOCAL_HEAP else (REMOTE, heap & 3))
        axis = (heap.bit_length() - 1) % 3
        split = tree.split[heap]
        go_left = query[axis] - radius <= split
        go_right = query[axis] + radius >= split
        if go_left and go_right:
            if top_valid:
                below += 1
            top_valid = True
        if go_right:
            stack.append(2 * heap + 1)
        if go_left:
            stack.append(2 * heap)
    words = collections.OrderedDict()
    for hit in hits:
        words.setdefault(hit >> 6, 0)
        words[hit >> 6] |= 1 << (hit & 63)
    return steps, list(words.items())


def query_programs(tree, radius):
    return {slot: query_program(tree, slot, radius) for slot in tree.valid_slots()}


# ------------------------------------------------------------------------------
# Seed order of the dispatcher
# ------------------------------------------------------------------------------

WORD_ORDER = [(design_word(order), design_leaf(order)) for order in range(32)]
GROUP_ORDER = [reverse(number, 7) for number in range(128)]


# ------------------------------------------------------------------------------
# Expander cycle model
# ------------------------------------------------------------------------------

IDLE, STEP, WAIT, CLAIM, DONE = range(5)
FREE, OPEN, HELD = range(3)


class Context:
    __slots__ = ("number", "state", "at", "steps", "pc", "slot", "tag", "leaf_free", "pending", "open_words",
                 "unanswered", "flush_ok", "gather_word", "gather_mask", "issued", "refill_at")

    def __init__(self, number):
        self.number = number
        self.state = IDLE
        self.at = 0
        self.pending = None
        self.open_words = 0
        self.unanswered = 0
        self.leaf_free = 0
        self.flush_ok = False


class Lane:
    def __init__(self, contexts):
        self.contexts = [Context(number) for number in range(contexts)]
        self.step_last = contexts - 1
        self.point_last = contexts - 1
        self.node_queue = collections.deque()     # [arbitration cycle, context, bank]
        self.node_waiting = collections.deque()   # (arbitration cycle, context) behind a full queue
        self.node_response = {}                   # cycle -> context
        self.point_queue = collections.deque()    # [ready, context, word, tested]
        self.reserved = 0
        self.buffer = collections.deque()         # [ready, context, tested]
        self.buffer_part = 0
        self.tests = collections.deque()          # [cycle, context, slot, hit, last]
        self.hit = None                           # [valid from, word, mask, last, tag]

    def request_node(self, context, at):
        if len(self.node_queue) < 2 and not self.node_waiting:
            self.node_queue.append([at, context, context.steps[context.pc][1]])
        else:
            self.node_waiting.append((at, context))


class HitWord:
    __slots__ = ("tag", "pushes", "pairs")

    def __init__(self, tag, pushes, pairs):
        self.tag = tag
        self.pushes = pushes
        self.pairs = pairs


class Event:
    __slots__ = ("mask", "first", "low", "high", "members", "ready", "labels", "returned", "scanned", "slots",
                 "root", "streaming", "read_end", "scan_end", "ranges", "early", "final", "pending", "scan")

    def __init__(self, mask, first, low, high, members, ready):
        self.mask = mask
        self.first = first
        self.low = low
        self.high = high
        self.members = members
        self.ready = ready
        self.labels = 0
        self.returned = 0
        self.scanned = False
        self.slots = []
        self.root = -1
        self.streaming = False
        self.read_end = low
        self.scan_end = low
        self.ranges = []
        self.early = False                       # records sent while the cluster is open
        self.final = False                       # the cluster has completed
        self.pending = collections.deque()       # records still to be read: [tag, first, last, members, sent]
        self.scan = None                         # pass over the log: [records, last position, next word]


class Expander:
    def __init__(self, tree, radius, params, min_size=0):
        self.tree = tree
        self.min_size = min_size
        self.params = params
        self.programs = query_programs(tree, radius)
        self.stats = collections.Counter()
        self.output = []

    def run(self, limit=400000):
        p = self.params
        lanes_count = p["lanes"]
        xbar = p["xbar_latency"]
        node_offset = p["node_visit"] - xbar
        assert node_offset >= 1, "a node visit needs the crossbar and one split cycle"
        lanes = [Lane(p["contexts"]) for _ in range(lanes_count)]
        programs = self.programs
        stats = self.stats
        count = self.tree.count
        visited = [point < 0 for point in self.tree.slot_point]
        full = [all(visited[(word << 6):(word << 6) + 64]) for word in range(32)]

        # owner field, with a generation per tag use to check that no stale owner is ever met
        owner = [-1] * model.SLOTS
        owner_use = [0] * model.SLOTS

        # merge table, counts per tag
        tags = p["tags"]
        tag_state = [FREE] * tags
        tag_root = list(range(tags))
        tag_use = [0] * tags
        outstanding = [0] * tags
        members = [0] * tags
        log_first = [-1] * tags
        log_last = [-1] * tags
        merge_queue = collections.deque()        # [ready, query tag, other tags of the present vector, hit word]
        pair_count = [0] * tags                  # pairs naming the tag, queued or in the commit stage
        check_pointer = 0

        # retired uses of tags, kept on their root: [tag, first, last, members]
        retired = [[] for _ in range(tags)]
        foreign = [False] * tags                 # a use of the tag with members was released after its kept range
        sweep = None                             # [tag, next word, cycle of the last sweep write]
        sweep_words = [0] * tags                 # words that hold the tag's owners, with retire_words
        assert not (p["retire"] and p["label_stream"]), "retire and label_stream exclude each other"

        def resolve(word):
            outstanding[word.tag] -= 1

        # bitmap pipeline
        command = None                           # [ready, kind, word, mask, extra]
        capture = None
        decode = None
        results = collections.deque()            # [ready, kind, word, bits, old, extra]
        extract = collections.deque()            # [cycle, slot, tag, hit word]
        extract_free_at = 0

        # frontier: tail buffer, queue and member log in one single-port macro
        frontier = []                            # [visible, slot, tag]
        done = []                                # popped ahead of the head from the tail buffer
        undone = 0
        head = 0
        newest_run = 0
        pop_wait_peak = 0
        write_queue = collections.deque()
        written = [False] * 256
        pop_reg = None
        pop_word = -1
        pop_word_at = -1
        fetch = None
        issue_queue = collections.deque()        # [ready, slot, tag]
        ready_seen = []
        lane_previous = lanes_count - 1

        # seed search
        search = {"word": 0, "bits": None, "probing": False, "index": 0}
        spread = [64, 16, 4][:p["seed_groups"]] if not p["seed_order"] else []
        search_words = 64 if p["seed_order"] else 32
        depth = self.tree.depth
        leaf_count = 1 << min(depth, 9)
        leaf_mask = 15 if depth >= 4 else leaf_count - 1
        group_touched = [False] * 128
        picking = bool(p["seed_order"])
        pick = None
        pick_dirty = True

        def next_pick():
            for word, leaf in WORD_ORDER:
                if 16 * word < leaf_count and not any(group_touched[4 * word:4 * word + 4]):
                    return (word << 6) | ((leaf & leaf_mask) << 2)
            for group in GROUP_ORDER:
                if 4 * group < leaf_count and not group_touched[group]:
                    return group << 4
            return None

        def searched():
            return search["word"] & 31 if search["word"] < search_words else -1
        assert not (p["seed_order"] and p["seed_groups"]), "seed_order replaces seed_groups"
        assert len(spread) == p["seed_groups"], "seed_groups is 0 to 3"
        touched = {size: [False] * (model.SLOTS // size) for size in spread}
        claims_in_flight = 0

        # label unit
        events = []
        completed = 0
        reader_event = 0
        last_log_word = -1
        label_words = collections.deque()        # [ready, event, first position, end position]
        consumer_event = 0
        consumer_matches = None
        label_fetch = None
        label_pending = 0
        label_returns = collections.deque()      # [cycle, event, slot]
        labels_out = 0
        released = 0
        stream = None
        stream_size = max(1, self.min_size)
        early = None                             # event of the open cluster whose records are being sent
        # A record extended after its labels have left would lose the entries of its extension.
        assert not p["label_early"] or p["retire"] in (1, 2), "label_early needs retire=1 or 2"
        frontier_end = 1 << 30
        tags_peak = 0
        held_peak = 0

        point_rr = [lanes_count + 1] * 4
        node_rr = [lanes_count - 1] * 4
        hit_previous = lanes_count - 1

        cycle = p["copy_cycles"]
        while cycle < limit:
            t = cycle

            # ------------------------------------------------------------------
            # Crossbars: one grant per bank, round-robin
            # ------------------------------------------------------------------
            node_requests = [[] for _ in range(4)]
            for number, lane in enumerate(lanes):
                if lane.node_queue and lane.node_queue[0][0] <= t:
                    node_requests[lane.node_queue[0][2]].append(number)
            for bank in range(4):
                requesters = node_requests[bank]
                if not requesters:
                    continue
                number = min(requesters, key=lambda r: (r - node_rr[bank] - 1) % lanes_count)
                node_rr[bank] = number
                lane = lanes[number]
                _, context, _ = lane.node_queue.popleft()
                lane.node_response[t + xbar] = context
                stats["node_reads"] += 1

            point_requests = [[] for _ in range(4)]
            for number, lane in enumerate(lanes):
                if lane.point_queue and lane.point_queue[0][0] <= t:
                    point_requests[lane.point_queue[0][2] & 3].append(number)
            if fetch is not None and fetch[0] <= t:
                point_requests[(fetch[1] >> 1) & 3].append(lanes_count)
            if label_fetch is not None and label_fetch[0] <= t:
                point_requests[(label_fetch[1] >> 1) & 3].append(lanes_count + 1)
            for bank in range(4):
                requesters = point_requests[bank]
                if not requesters:
                    continue
                stats["bank_busy"] += 1
                stats["bank_conflicts"] += len(requesters) - 1
                number = min(requesters, key=lambda r: (r - point_rr[bank] - 1) % (lanes_count + 2))
                point_rr[bank] = number
                if number < lanes_count:
                    lane = lanes[number]
                    _, context, word, tested = lane.point_queue.popleft()
                    lane.buffer.append([t + xbar + 1, context, tested])
                    context.leaf_free = max(context.leaf_free, t + xbar + 1)
                    context.unanswered -= 1
                    stats["word_reads"] += 1
                elif number == lanes_count:
                    issue_queue.append([t + xbar + 1, fetch[1], fetch[2]])
                    fetch = None
                    stats["fetch_reads"] += 1
                else:
                    label_returns.append([t + xbar + 1, label_fetch[2], label_fetch[1]])
                    label_fetch = None
                    label_pending += 1
                    stats["label_reads"] += 1

            # ------------------------------------------------------------------
            # Lanes
            # ------------------------------------------------------------------
            for number, lane in enumerate(lanes):
                contexts = lane.contexts

                # select: a node response first, else a local step
                chosen = lane.node_response.pop(t, None)
                if chosen is None:
                    width = len(contexts)
                    for offset in range(1, width + 1):
                        candidate = contexts[(lane.step_last + offset) % width]
                        if candidate.state == STEP and candidate.at <= t:
                            chosen = candidate
                            lane.step_last = candidate.number
                            break
                if chosen is not None:
                    # split stage in the next cycle decides the next node
                    chosen.pc += 1
                    kind = chosen.steps[chosen.pc][0]
                    if kind == LOCAL:
                        chosen.state = STEP
                        chosen.at = t + 2
                    elif kind == REMOTE:
                        chosen.state = WAIT
                        lane.request_node(chosen, t + node_offset)
                    else:
                        chosen.state = CLAIM
                        chosen.at = t + 2
                if lane.node_waiting and lane.node_waiting[0][0] <= t + 1 and len(lane.node_queue) < 2:
                    at, waiting = lane.node_waiting.popleft()
                    lane.node_queue.append([max(at, t + 1), waiting, waiting.steps[waiting.pc][1]])

                # leaf claims, one leaf in flight per context unless leaves overlap
                for context in contexts:
                    if context.state != CLAIM or context.at > t:
                        continue
                    _, words, refill = context.steps[context.pc]
                    if refill:
                        if context.refill_at < 0:
                            context.refill_at = t + p["refill_cycles"]
                        if context.refill_at > t:
                            continue
                    if context.pending is not None:
                        continue
                    if not p["leaf_overlap"] and (context.leaf_free > t or context.unanswered):
                        continue
                    context.refill_at = -1
                    context.pending = [[t + 1, tested] for tested in words]
                    context.pc += 1
                    if context.pc == len(context.steps):
                        context.state = DONE
                    else:
                        kind = context.steps[context.pc][0]
                        if kind == LOCAL:
                            context.state = STEP
                            context.at = t + 1
                        elif kind == REMOTE:
                            context.state = WAIT
                            lane.request_node(context, t + node_offset)
                        else:
                            context.state = CLAIM
                            context.at = t + 1

                # point word requests, one a cycle while the buffer has room
                if len(lane.point_queue) < 2 and lane.reserved < p["point_buffer"]:
                    width = len(contexts)
                    for offset in range(1, width + 1):
                        context = contexts[(lane.point_last + offset) % width]
                        if context.pending and context.pending[0][0] <= t:
                            _, tested = context.pending.pop(0)
                            word = tested[0][0] >> 1
                            lane.point_queue.append([t + 1, context, word, tested])
                            lane.reserved += 1
                            context.open_words += 1
                            context.unanswered += 1
                            if not context.pending:
                                context.pending = None
                            lane.point_last = context.number
                            break

                for context in contexts:
                    context.flush_ok = (context.state == DONE and context.open_words == 0
                                        and context.pending is None)
                    if context.state != IDLE:
                        stats["context_busy"] += 1

                # distance test, one slot a cycle, held while a hit word cannot leave
                hold = False
                if lane.tests and lane.tests[0][0] == t:
                    _, context, slot, hit, last = lane.tests[0]
                    if hit and context.gather_word >= 0 and context.gather_word != slot >> 6 and lane.hit is not None:
                        hold = True
                if hold:
                    for item in lane.tests:
                        item[0] += 1
                    for item in lane.buffer:
                        item[0] = max(item[0], t + 1)
                    stats["lane_hold"] += 1
                emit = False
                if not hold and lane.tests and lane.tests[0][0] == t:
                    _, context, slot, hit, last = lane.tests.popleft()
                    if hit:
                        if context.gather_word >= 0 and context.gather_word != slot >> 6:
                            lane.hit = [t + 1, context.gather_word, context.gather_mask, False, context.tag]
                            outstanding[context.tag] += 1
                            emit = True
                            context.gather_word = slot >> 6
                            context.gather_mask = 1 << (slot & 63)
                        elif context.gather_word >= 0:
                            context.gather_mask |= 1 << (slot & 63)
                        else:
                            context.gather_word = slot >> 6
                            context.gather_mask = 1 << (slot & 63)
                    if last:
                        context.open_words -= 1
                if not hold and lane.buffer and lane.buffer[0][0] <= t:
                    item = lane.buffer[0]
                    context, tested = item[1], item[2]
                    slot, hit = tested[lane.buffer_part]
                    last = lane.buffer_part + 1 == len(tested)
                    lane.tests.append([t + p["test_latency"] + 1, context, slot, hit, last])
                    stats["tests"] += 1
                    if last:
                        lane.buffer.popleft()
                        lane.buffer_part = 0
                        lane.reserved -= 1
                    else:
                        lane.buffer_part += 1

                # query end: walk done and every word tested; the last word carries the entry's count
                if not emit and lane.hit is None:
                    for context in contexts:
                        if context.flush_ok:
                            lane.hit = [t + 1, context.gather_word, context.gather_mask, True, context.tag]
                            context.state = IDLE
                            context.at = t + 1
                            stats["query_cycles"] += t + 3 - context.issued
                            break

            # ------------------------------------------------------------------
            # Bitmap results
            # ------------------------------------------------------------------
            if results and results[0][0] <= t:
                _, kind, word, bits, old, extra = results[0]
                take = True
                if kind == "hit":
                    take = (not bits or extract_free_at <= t) and \
                        (not extra["pairs"] or len(merge_queue) < p["merge_queue"])
                elif kind == "claim":
                    take = extract_free_at <= t
                if take:
                    results.popleft()
                    if (old | extra["mask"]) == ALL_ONES:
                        full[word] = True
                    if word == searched() and search["bits"] is not None:
                        search["bits"] |= old | extra["mask"]
                    if kind == "probe":
                        if word == searched() and search["probing"]:
                            search["bits"] = old
                        search["probing"] = False
                    elif kind == "claim":
                        tag = extra["tag"]
                        claims_in_flight -= 1
                        if bits:
                            # the pushed entry takes over the claim's count
                            extract.append([t + 2, (word << 6) + bits.bit_length() - 1, tag, None])
                            extract_free_at = t + 2
                        else:
                            outstanding[tag] -= 1
                            tag_state[tag] = FREE
                            stats["claims_failed"] += 1
                    else:
                        tag = extra["tag"]
                        slots = [(word << 6) + bit for bit in range(64) if bits >> bit & 1]
                        record = HitWord(tag, len(slots), len(extra["pairs"]))
                        outstanding[tag] += len(slots)
                        for number, slot in enumerate(slots):
                            extract.append([t + 2 + number, slot, tag, record])
                        if slots:
                            extract_free_at = t + len(slots) + 1
                        if extra["pairs"]:
                            merge_queue.append([t + 1, tag, list(extra["pairs"]), record])
                        for other in extra["pairs"]:
                            pair_count[tag] += 1
                            pair_count[other] += 1
                        stats["merge_pairs"] += len(extra["pairs"])
                        if not slots and not extra["pairs"]:
                            resolve(record)

            # ------------------------------------------------------------------
            # Operation port: dispatcher commands first, then hit words
            # ------------------------------------------------------------------
            op_ready = len(results) < p["visited_results"]

            def apply(kind, word, mask, extra):
                stats["visited_ops"] += 1
                extra["applied"] = t
                base = word << 6
                old = 0
                for bit in range(64):
                    if visited[base + bit]:
                        old |= 1 << bit
                extra["mask"] = mask
                if kind == "probe":
                    bits = 0
                else:
                    tag = extra["tag"]
                    bits = mask & ~old
                    if kind == "hit":
                        # merge check against the owners of the slots already marked
                        present = set()
                        clash = mask & old
                        while clash:
                            low = clash & -clash
                            clash ^= low
                            slot = base + low.bit_length() - 1
                            other = owner[slot]
                            if other < 0 or other == tag:
                                continue
                            assert tag_state[other] == OPEN and owner_use[slot] == tag_use[other], \
                                "a query met a slot of a closed cluster"
                            present.add(other)
                        pairs = sorted(present)
                        if p["merge_filter"]:
                            kept = [other for other in pairs if tag_root[other] != tag_root[tag]]
                            stats["pairs_filtered"] += len(pairs) - len(kept)
                            pairs = kept
                        extra["pairs"] = pairs
                    for size, flags in touched.items():
                        for bit in range(0, 64, size):
                            if bits >> bit & ((1 << size) - 1):
                                flags[(base + bit) // size] = True
                    for bit in range(64):
                        if bits >> bit & 1:
                            visited[base + bit] = True
                            owner[base + bit] = tag
                            owner_use[base + bit] = tag_use[tag]
                            sweep_words[tag] |= 1 << word
                results.append([t + p["visited_latency"], kind, word, bits, old, extra])

            command_go = False
            if command is not None and command[0] <= t and op_ready:
                apply(*command[1:])
                command = None
                command_go = True

            port_used = command_go
            if decode is not None and decode[0] <= t and not command_go and op_ready:
                _, word, mask, last, tag = decode
                apply("hit", word, mask, {"tag": tag})
                decode = None
                port_used = True

            # owner sweep of a retiring tag on a free cycle of the port: its owners take its root
            while sweep is not None and sweep[1] < 32 and p["retire_words"] and not sweep_words[sweep[0]] >> sweep[1] & 1:
                sweep[1] += 1
            if sweep is not None and sweep[1] < 32 and not port_used:
                retiring = sweep[0]
                into = tag_root[retiring]
                base = sweep[1] << 6
                for slot in range(base, base + 64):
                    if owner[slot] == retiring:
                        owner[slot] = into
                        owner_use[slot] = tag_use[into]
                        sweep_words[into] |= 1 << sweep[1]
                sweep[1] += 1
                sweep[2] = t
                stats["sweep_ops"] += 1
            if decode is None and capture is not None and capture[0] <= t:
                decode = [t + 1] + capture[1:]
                capture = None
            if capture is None:
                for offset in range(1, lanes_count + 1):
                    number = (hit_previous + offset) % lanes_count
                    lane = lanes[number]
                    if lane.hit is not None and lane.hit[0] <= t:
                        capture = [t + 1] + lane.hit[1:]
                        lane.hit = None
                        hit_previous = number
                        break

            # ------------------------------------------------------------------
            # Merge commit stage: one pair a cycle, roots read from the current table
            # ------------------------------------------------------------------
            if merge_queue and merge_queue[0][0] <= t:
                _, first, others, record = merge_queue[0]
                other = others.pop(0)
                if not others:
                    merge_queue.popleft()
                assert tag_state[other] == OPEN, "a merge names a closed cluster"
                keep = tag_root[first]
                absorbed = tag_root[other]
                if keep == absorbed:
                    stats["pairs_skipped"] += 1
                else:
                    stats["pairs_committed"] += 1
                    for tag in range(tags):
                        if tag_state[tag] == OPEN and tag_root[tag] == absorbed:
                            tag_root[tag] = keep
                    retired[keep] += retired[absorbed]
                    retired[absorbed] = []
                    if early is not None and early.root == absorbed:
                        early.root = keep
                pair_count[first] -= 1
                pair_count[other] -= 1
                record.pairs -= 1
                if record.pairs == 0 and record.pushes == 0:
                    resolve(record)
                stats["merge_busy"] += 1

            # ------------------------------------------------------------------
            # Frontier: one entry into the tail buffer a cycle
            # ------------------------------------------------------------------
            if extract and extract[0][0] <= t:
                _, slot, tag, record = extract.popleft()
                position = len(frontier)
                frontier.append([t + 1, slot, tag])
                done.append(False)
                undone += 1
                if p["seed_order"]:
                    group_touched[slot >> 4] = True
                    pick_dirty = True
                members[tag] += 1
                if log_first[tag] < 0:
                    log_first[tag] = position
                log_last[tag] = position
                if position % 8 == 7:
                    write_queue.append(position >> 3)
                if record is not None:
                    record.pushes -= 1
                    if record.pushes == 0 and record.pairs == 0:
                        resolve(record)

            # pop: the head entry from the tail buffer, the pop register or a word read, or with
            # pop_policy 1 the newest undone entry of the tail buffer, which is then marked done
            tail_word = len(frontier) >> 3
            pop_request = -1
            head_word = head >> 3
            head_here = head < len(frontier) and frontier[head][0] <= t and \
                (head_word == tail_word or (pop_word == head_word and pop_word_at <= t))

            # With newest pops the head reads its next word while the pop register is full,
            # because it must pass done entries on its own.
            if head < len(frontier) and frontier[head][0] <= t and not head_here \
                    and pop_word != head_word and written[head_word] and (pop_reg is None or p["pop_policy"]):
                pop_request = head_word
            head_moved = False
            if pop_reg is None:
                head_ready = head_here and not done[head]
                newest = -1
                if p["pop_policy"]:
                    for position in range(len(frontier) - 1, max(head, tail_word << 3) - 1, -1):
                        if not done[position] and frontier[position][0] <= t:
                            newest = position
                            break
                take = newest
                if head_ready and (newest < 0 or newest == head
                                   or (p["pop_age"] and t - frontier[head][0] >= p["pop_age"])
                                   or (p["pop_share"] and newest_run >= p["pop_share"])):
                    take = head
                if take >= 0:
                    pop_reg = [t + 1, frontier[take][1], frontier[take][2]]
                    undone -= 1
                    pop_wait_peak = max(pop_wait_peak, t - frontier[take][0])
                    stats["pop_wait"] += t - frontier[take][0]
                    if take == head:
                        head += 1
                        head_moved = True
                        newest_run = 0
                    else:
                        done[take] = True
                        stats["pops_newest"] += 1
                        if head_ready:
                            newest_run += 1

            # the head passes one done entry a cycle once its word is at hand
            if not head_moved and head_here and done[head]:
                head += 1
                stats["head_skips"] += 1

            # member log word for the label unit, read ahead of the scan
            log_request = -1
            log_read = None
            if reader_event < len(events) and len(label_words) < p["label_words"]:
                event = events[reader_event]
                word = event.read_end >> 3
                visible = len(frontier) - (1 if frontier and frontier[-1][0] > t else 0)
                ranged = event.early and (event.scan is not None or bool(event.pending) or not event.final)
                if ranged and event.scan is None and event.pending:
                    # one pass over the log reads every record that is waiting
                    items = list(event.pending)
                    event.pending.clear()
                    event.scan = [items, max(item[2] for item in items), min(item[1] for item in items) >> 3]
                    stats["early_passes"] += 1
                if ranged:
                    word = None if event.scan is None else event.scan[2]
                if ranged and word is None:
                    stats["early_waits"] += 1
                elif ranged and word == tail_word:
                    log_read = (t + p["log_tail_cycles"], word)
                    stats["log_tail_reads"] += 1
                elif ranged:
                    assert written[word], "a record lies in an unwritten word"
                    log_request = word
                elif event.streaming and event.read_end >= visible:
                    stats["stream_waits"] += 1
                elif word == tail_word:
                    log_read = (t + p["log_tail_cycles"], word)
                    stats["log_tail_reads"] += 1
                elif p["label_reuse"] and word == last_log_word:
                    log_read = (t + 1, word)
                    stats["log_reused"] += 1
                elif written[word]:
                    log_request = word

            # single port: tail word writes, then pop reads, then log reads
            if write_queue:
                written[write_queue.popleft()] = True
                stats["port_writes"] += 1
            elif pop_request >= 0:
                pop_word = pop_request
                pop_word_at = t + p["pop_cycles"]
                stats["port_pops"] += 1
            elif log_request >= 0:
                log_read = (t + p["log_cycles"], log_request)
                stats["port_logs"] += 1
            if log_read is not None:
                if written[log_read[1]]:
                    last_log_word = log_read[1]
                event = events[reader_event]
                end = (log_read[1] + 1) << 3
                if event.scan is not None:
                    # one word of a pass: the entries inside a record of the pass
                    items, high, word = event.scan
                    label_words.append([log_read[0], event, word << 3, min(end, high + 1), items])
                    event.scan[2] += 1
                    if event.scan[2] << 3 > high:
                        event.scan = None
                    log_read = None
                elif event.streaming:
                    # the scan cannot pass the tail, so a part of the tail word is read again later
                    end = min(end, len(frontier) - (1 if frontier[-1][0] > t else 0))
                    stats["stream_reads"] += 1
                if log_read is not None:
                    label_words.append([log_read[0], event, event.read_end, end, None])
                    event.read_end = end
                    if not event.streaming and end > event.high:
                        reader_event += 1

            # ------------------------------------------------------------------
            # Dispatcher: pop to query point fetch, seed claims
            # ------------------------------------------------------------------
            fetch_load_ok = fetch is None and len(issue_queue) < p["issue_depth"]
            if pop_reg is not None and pop_reg[0] <= t and fetch_load_ok:
                fetch = [t + 1, pop_reg[1], pop_reg[2]]
                stats["queries"] += 1
                pop_reg = None

            idle = sum(1 for lane in lanes for context in lane.contexts
                       if context.state == IDLE and context.at <= t)
            coming = (len(issue_queue) + (fetch is not None) + (pop_reg is not None) + undone
                      + len(extract) + claims_in_flight)
            want_claim = idle > coming and undone == 0
            if p["claim_rule"]:
                want_claim = bool(ready_seen) and len(issue_queue) + (fetch is not None) <= 1 and pop_reg is None

            # seed search: untouched groups first when enabled, then the lowest unmarked slot
            candidate = None
            if command is None and picking:
                if pick_dirty:
                    pick = next_pick()
                    pick_dirty = False
                if pick is None:
                    picking = False
                else:
                    candidate = (pick >> 6, 1 << (pick & 63))
            if command is None and spread:
                size = spread[0]
                flags = touched[size]
                while search["index"] < len(flags) and (flags[search["index"]] or full[search["index"] * size >> 6]):
                    search["index"] += 1
                if search["index"] == len(flags):
                    spread.pop(0)
                    search["index"] = 0
                else:
                    slot = search["index"] * size
                    candidate = (slot >> 6, 1 << (slot & 63))
            elif command is None and not picking:
                # slot order; the dispatcher's order passes first over leaves with four clear bits
                if search["bits"] is None:
                    while search["word"] < search_words and full[search["word"] & 31]:
                        search["word"] += 1
                    if search["word"] < search_words and not search["probing"]:
                        command = [t + 1, "probe", search["word"] & 31, 0, {}]
                        search["probing"] = True
                        stats["probes"] += 1
                else:
                    bits = search["bits"]
                    found = -1
                    if search["word"] < search_words - 32:
                        for leaf in range(16):
                            if not (bits >> (4 * leaf)) & 15:
                                found = 4 * leaf
                                break
                    elif bits != ALL_ONES:
                        clear = ~bits & ALL_ONES
                        found = (clear & -clear).bit_length() - 1
                    if found < 0:
                        search["word"] += 1
                        search["bits"] = None
                    else:
                        candidate = (search["word"] & 31, 1 << found)

            # claim by test-and-set with a free tag
            if candidate is not None and want_claim and claims_in_flight < p["claims"]:
                if FREE in tag_state:
                    word, mask = candidate
                    tag = tag_state.index(FREE)
                    tag_state[tag] = OPEN
                    tag_root[tag] = tag
                    tag_use[tag] += 1
                    sweep_words[tag] = 0
                    outstanding[tag] = 1
                    members[tag] = 0
                    log_first[tag] = -1
                    log_last[tag] = -1
                    claims_in_flight += 1
                    if p["seed_order"]:
                        group_touched[((word << 6) + mask.bit_length() - 1) >> 4] = True
                        pick_dirty = True
                        if not picking:
                            search["bits"] |= mask
                    elif spread:
                        slot = (word << 6) + mask.bit_length() - 1
                        for other, other_flags in touched.items():
                            other_flags[slot // other] = True
                    else:
                        search["bits"] |= mask
                    command = [t + 1, "claim", word, mask, {"tag": tag}]
                    stats["claims"] += 1
                else:
                    stats["tag_stall"] += 1

            # ------------------------------------------------------------------
            # Completion: every tag of a root idle and no pair naming one queued
            # ------------------------------------------------------------------
            busy = [False] * tags
            paired = [False] * tags
            for tag in range(tags):
                if tag_state[tag] == OPEN:
                    assert tag_root[tag_root[tag]] == tag_root[tag], "a tag's root is not a root"
                    busy[tag_root[tag]] |= outstanding[tag] > 0
                    paired[tag_root[tag]] |= pair_count[tag] > 0
            width = tags if p["completion_checks"] == 0 else p["completion_checks"]
            for offset in range(width):
                candidate = (check_pointer + offset) % tags
                if tag_state[candidate] != OPEN or tag_root[candidate] != candidate or busy[candidate]:
                    continue
                if paired[candidate]:
                    stats["completion_held_by_pair"] += 1
                    continue
                group = [tag for tag in range(tags) if tag_state[tag] == OPEN and tag_root[tag] == candidate]
                for tag in group:
                    tag_state[tag] = HELD
                first = {tag: log_first[tag] for tag in group}
                ranges = retired[candidate]
                retired[candidate] = []
                if sweep is not None and sweep[0] in group:
                    sweep = None
                    stats["sweeps_cancelled"] += 1
                if early is not None and candidate == early.root:
                    # the rest of a cluster whose records have been sent: its tags and unsent records
                    rest = [item for item in ranges if len(item) == 4]
                    early.mask = first
                    early.first = first
                    early.low = min(list(first.values()) + [item[1] for item in rest])
                    early.high = max([log_last[tag] for tag in group] + [item[2] for item in rest])
                    early.members = sum(members[tag] for tag in group) + sum(item[3] for item in ranges)
                    early.ranges = ranges
                    early.read_end = early.low
                    early.scan_end = early.low
                    early.final = True
                    early = None
                elif stream is not None:
                    # the streamed cluster completes; its scan ends at its last entry
                    assert candidate == stream.root and len(group) == tags, "a cluster completed during a stream"
                    stream.mask = first
                    stream.first = first
                    stream.high = max(log_last[tag] for tag in group)
                    stream.members = sum(members[tag] for tag in group)
                    stream.streaming = False
                    assert events[reader_event] is stream, "the stream is not the last event"
                    if stream.read_end > stream.high:
                        reader_event += 1
                    stream = None
                else:
                    events.append(Event(first, first,
                                        min(list(first.values()) + [item[1] for item in ranges]),
                                        max([log_last[tag] for tag in group] + [item[2] for item in ranges]),
                                        sum(members[tag] for tag in group) + sum(item[3] for item in ranges),
                                        t + p["member_sum_cycles"]))
                    events[-1].ranges = ranges
                completed += 1
                check_pointer = (candidate + 1) % tags
                break
            else:
                check_pointer = (check_pointer + width) % tags

            # retirement: with no tag free and seeds left, an idle absorbed tag is swept and freed
            if p["retire"] and sweep is None and tag_state.count(FREE) < p["retire_free"] \
                    and (picking or search["word"] < search_words):
                def kept_uses(tag):
                    uses = [item for root in range(tags) for item in retired[root] if item[0] == tag]
                    return uses + [item for event in events[released:] for item in event.ranges if item[0] == tag]

                def extendable(tag):
                    uses = kept_uses(tag)
                    latest = max(uses, key=lambda item: item[2]) if uses else None
                    return latest is not None and not foreign[tag] and len(latest) == 4 \
                        and any(item is latest for item in retired[tag_root[tag]])

                for tag in range(tags):
                    if tag_state[tag] == OPEN and tag_root[tag] != tag and outstanding[tag] == 0 \
                            and pair_count[tag] == 0 \
                            and not (p["retire"] == 5 and not extendable(tag)
                                     and len(kept_uses(tag)) >= p["retire_records"]) \
                            and not (p["retire"] in (1, 3, 4) and any(item[0] == tag for root in range(tags)
                                                                    if p["retire"] == 1 or root != tag_root[tag]
                                                                    for item in retired[root])) \
                            and not (p["retire"] == 4 and foreign[tag]) \
                            and not (p["retire"] in (1, 3, 4) and any(item[0] == tag for event in events[released:]
                                                                    for item in event.ranges)):
                        assert not retired[tag], "an absorbed tag keeps retired uses"
                        sweep = [tag, 0, -1]
                        stats["sweeps"] += 1
                        break
            if sweep is not None and sweep[1] == 32 and pair_count[sweep[0]] == 0 \
                    and all(item[5].get("applied", t) > sweep[2] for item in results):
                retiring = sweep[0]
                assert outstanding[retiring] == 0 and tag_state[retiring] == OPEN, "a retiring tag became busy"
                kept = [item for item in retired[tag_root[retiring]] if item[0] == retiring]
                if p["retire"] == 5:
                    uses = [item for root in range(tags) for item in retired[root] if item[0] == retiring] + \
                        [item for event in events[released:] for item in event.ranges if item[0] == retiring]
                    latest = max(uses, key=lambda item: item[2]) if uses else None
                    if latest is not None and not foreign[retiring] and len(latest) == 4 \
                            and any(item is latest for item in kept):
                        kept = [latest]
                    elif members[retiring]:
                        kept = []
                        foreign[retiring] = False
                if members[retiring] and kept and p["retire"] in (3, 4, 5):
                    # a second use under the same root extends the tag's kept range
                    assert len(kept) == 1, "a tag keeps two uses under one root"
                    kept[0][2] = log_last[retiring]
                    kept[0][3] += members[retiring]
                elif members[retiring]:
                    retired[tag_root[retiring]].append([retiring, log_first[retiring], log_last[retiring],
                                                        members[retiring]])
                tag_state[retiring] = FREE
                tag_root[retiring] = retiring
                sweep = None
                stats["retired"] += 1

            # early labels: with the label unit idle, the records of an open cluster that has reached
            # the minimum size are sent, and then every record that joins it until it completes
            if p["label_early"] and early is None and consumer_event == len(events) \
                    and reader_event == len(events) and not label_words:
                for root in range(tags):
                    if tag_state[root] == OPEN and tag_root[root] == root and retired[root] \
                            and sum(item[3] for item in retired[root]) >= stream_size:
                        early = Event({}, {}, 0, -1, 0, t + 1)
                        early.early = True
                        early.root = root
                        events.append(early)
                        stats["early_streams"] += 1
                        break
            if early is not None:
                for item in retired[early.root]:
                    if len(item) == 4:
                        item.append(True)
                        early.pending.append(item)

            # label stream: the only open cluster holds every tag and its ID is known
            if p["label_stream"] and stream is None and consumer_event == len(events) \
                    and reader_event == len(events) and tag_state.count(OPEN) == tags \
                    and tag_root.count(tag_root[0]) == tags and sum(members) >= stream_size:
                low = min(log_first[tag] for tag in range(tags) if log_first[tag] >= 0)
                stream = Event(dict.fromkeys(range(tags)), None, low, frontier_end, 0, t + p["member_sum_cycles"])
                stream.root = tag_root[0]
                stream.streaming = True
                events.append(stream)
                stats["streams"] += 1
                stats["stream_start"] = t

            in_use = sum(1 for state in tag_state if state != FREE)
            held = sum(1 for state in tag_state if state == HELD)
            tags_peak = max(tags_peak, in_use)
            stats["tag_cycles_open"] += in_use - held
            stats["tag_cycles_held"] += held
            stats["root_cycles"] += sum(1 for tag in range(tags) if tag_state[tag] == OPEN and tag_root[tag] == tag)
            held_peak = max(held_peak, held)

            # ------------------------------------------------------------------
            # Issue to the lane chosen from last cycle's ready
            # ------------------------------------------------------------------
            issued_lane = -1
            if issue_queue and issue_queue[0][0] <= t and ready_seen:
                choice = min(ready_seen, key=lambda number: (number - lane_previous - 1) % lanes_count)
                lane = lanes[choice]
                for context in lane.contexts:
                    if context.state == IDLE and context.at <= t:
                        _, slot, tag = issue_queue.popleft()
                        steps, _ = programs[slot]
                        context.state = STEP if steps[0][0] != LEAF else CLAIM
                        context.at = t + 1
                        context.steps = steps
                        context.pc = 0
                        context.slot = slot
                        context.tag = tag
                        context.leaf_free = 0
                        context.unanswered = 0
                        context.pending = None
                        context.open_words = 0
                        context.gather_word = -1
                        context.gather_mask = 0
                        context.issued = t
                        context.refill_at = -1
                        issued_lane = choice
                        lane_previous = choice
                        break
            ready_seen = [number for number, lane in enumerate(lanes) if number != issued_lane
                          and any(context.state == IDLE and context.at <= t for context in lane.contexts)]

            # ------------------------------------------------------------------
            # Label unit: log words of one event at a time, one label a cycle
            # ------------------------------------------------------------------
            def release(event):
                nonlocal released
                assert event is events[released], "clusters leave out of completion order"
                released += 1
                self.output.append(sorted(event.slots))
                for item in getattr(event, "ranges", []):
                    foreign[item[0]] = False
                for tag in event.mask:
                    tag_state[tag] = FREE
                    if members[tag] and (any(item[0] == tag for root in range(tags) for item in retired[root])
                                         or any(item[0] == tag for later in events[released:]
                                                for item in getattr(later, "ranges", []))):
                        foreign[tag] = True

            while label_returns and label_returns[0][0] <= t:
                _, event, slot = label_returns.popleft()
                assert event is events[released], "labels of two clusters interleave"
                labels_out += 1
                label_pending -= 1
                event.returned += 1
                if event.scanned and event.returned == event.labels:
                    release(event)
            if labels_out == count:
                stats["head_lag"] = len(frontier) - head
                break

            if consumer_event < len(events) and events[consumer_event].ready <= t:
                stats["label_busy"] += 1
            sent = False
            while consumer_event < len(events) and events[consumer_event].ready <= t:
                event = events[consumer_event]
                if consumer_matches is None and not event.streaming and event.scan_end > event.high \
                        and not (event.early and not event.final) and not (label_words and label_words[0][1] is event
                                                                            and label_words[0][4] is not None):
                    # the completion came after the scan had reached the last entry
                    assert event.labels == event.members, "member log and member count differ"
                    event.scanned = True
                    consumer_event += 1
                    if event.returned == event.labels:
                        release(event)
                    continue
                if consumer_matches is None:
                    if not label_words or label_words[0][0] > t:
                        break
                    _, _, start, end, record_tag = label_words[0]
                    first = log_first if event.first is None else event.first
                    consumer_matches = []
                    if record_tag is not None:
                        for position in range(start, end):
                            _, slot, tag = frontier[position]
                            if any(item[0] == tag and item[1] <= position <= item[2] for item in record_tag):
                                consumer_matches.append(slot)
                    else:
                        for position in range(max(start, event.low), min(end, event.high + 1)):
                            _, slot, tag = frontier[position]
                            if tag in event.mask and 0 <= first[tag] <= position:
                                consumer_matches.append(slot)
                            elif any(item[0] == tag and item[1] <= position <= item[2] and len(item) == 4
                                     for item in event.ranges):
                                consumer_matches.append(slot)
                    if not consumer_matches:
                        stats["label_empty_words"] += 1
                if consumer_matches:
                    if sent or label_fetch is not None or label_pending >= p["label_outstanding"]:
                        break

                    # The newest member's label waits for a later member or the completion, so that the
                    # sector's last label can still carry lbl_last.
                    if event.streaming and event.labels + 1 >= sum(members):
                        break
                    slot = consumer_matches.pop(0)
                    label_fetch = [t + 1, slot, event]
                    event.slots.append(slot)
                    event.labels += 1
                    sent = True
                if consumer_matches:
                    break

                # word done; a filter stage ahead of the sender drops empty words without a cycle
                _, _, _, end, record_tag = label_words.popleft()
                consumer_matches = None
                if record_tag is not None:
                    if not p["label_filter"]:
                        break
                    continue
                event.scan_end = end
                if not event.streaming and end > event.high:
                    assert event.labels == event.members, "member log and member count differ"
                    event.scanned = True
                    consumer_event += 1
                    if event.returned == event.labels:
                        release(event)
                if not p["label_filter"]:
                    break
            cycle += 1

        stats["cycles"] = cycle
        stats["tags_peak"] = tags_peak
        stats["held_peak"] = held_peak
        stats["pop_wait_peak"] = pop_wait_peak
        stats["clusters"] = completed
        assert labels_out == count, "expander did not finish"
        assert all(state == FREE for state in tag_state), "a tag is still in use after the last label"
        assert all(value == 0 for value in outstanding), "an outstanding count is left after the last label"
        return cycle


# ------------------------------------------------------------------------------
# Sectors
# ------------------------------------------------------------------------------

BUILDS = (20112, 17500)
GOAL = 21200
AIM = 20100
LATENCY_AIM = 125


def expand_sector(points, radius, params, min_size=0):
    tree = model.Tree(points[:model.SLOTS])
    expander = Expander(tree, radius, params, min_size)
    cycles = expander.run()
    reference = sorted(sorted(members) for members in model.cluster_tree(tree, radius))
    assert sorted(expander.output) == reference, "cycle model clusters differ from the reference model"
    stats = expander.stats
    stats["points"] = tree.count
    return cycles, stats


def expand_case(job):
    path, params = job
    outcomes = []
    for case in model.read_cases(path):
        points = case["points"][:model.SLOTS]
        cycles, stats = expand_sector(points, case["radius"], params, case["min_size"])
        outcomes.append((cycles, dict(stats), len(points)))
    return outcomes


def expand_case_checked(job):
    """Outcomes of a case file, or the first failed check of the model."""
    try:
        return expand_case(job), None
    except AssertionError as failure:
        return [], str(failure)


def case_table(paths, variants, workers):
    """Expansion of every case file under each variant, with the model's checks."""
    jobs = [(path, params) for _, params in variants for path in paths]
    if workers > 1:
        with multiprocessing.Pool(workers) as pool:
            outcomes = pool.map(expand_case_checked, jobs, chunksize=1)
    else:
        outcomes = [expand_case_checked(job) for job in jobs]
    header = ["case", "sectors", "tests/query"]
    for label, _ in variants:
        header += [f"{label}.expansion", f"{label}.E+C", f"{label}.wait_peak", f"{label}.head_lag",
                   f"{label}.check"]
    print("  ".join(header))
    for number, path in enumerate(paths):
        name = os.path.splitext(os.path.basename(path))[0]
        line = [name]
        for index, (_, params) in enumerate(variants):
            sectors, failure = outcomes[index * len(paths) + number]
            if index == 0:
                tests = sum(stats["tests"] for _, stats, _ in sectors)
                queries = max(1, sum(stats["queries"] for _, stats, _ in sectors))
                line += [str(len(sectors)), f"{tests / queries:.1f}" if sectors else "-"]
            if failure is not None:
                line += ["-", "-", "-", "-", f"FAIL:{failure.replace(' ', '_')}"]
                continue
            expansion = sum(cycles for cycles, _, _ in sectors) / len(sectors)
            peak = max(stats["pop_wait_peak"] for _, stats, _ in sectors)
            lag = max(stats["head_lag"] for _, stats, _ in sectors)
            line += [figure(expansion), figure(expansion + params["swap_cycles"]), figure(peak), str(lag), "pass"]
        print("  ".join(line))
        sys.stdout.flush()


def family_sector(job):
    """Expansion of one generated line-like sector of one cluster, or None when it is not one."""
    seed, number, variants = job
    rng = random.Random(seed * 100003 + number)
    kind = KINDS[number % len(KINDS)]
    points = curve(rng, kind)
    random.Random(5).shuffle(points)
    if not connected(neighbours(points)):
        return None
    tests = tests_per_query(points)
    if tests > 32:
        return None
    with_index = [tuple(point) + (index,) for index, point in enumerate(points)]
    cycles = []
    for params in variants:
        try:
            cycles.append(expand_sector(with_index, RADIUS, params)[0] + params["swap_cycles"])
        except AssertionError as failure:
            cycles.append(f"FAIL:{failure}")
    return number, kind, tests, cycles


def family_table(seed, count, variants, workers):
    """Expansion of generated line-like sectors of one cluster each under each variant."""
    jobs = [(seed, number, [params for _, params in variants]) for number in range(count)]
    with multiprocessing.Pool(workers) as pool:
        outcomes = [outcome for outcome in pool.map(family_sector, jobs, chunksize=1) if outcome is not None]
    print("  ".join(["sector", "kind", "tests/query"] + [label for label, _ in variants]))
    for number, kind, tests, cycles in outcomes:
        print("  ".join([str(number), kind, f"{tests:.1f}"] +
                        [figure(value) if isinstance(value, int) else value.replace(" ", "_") for value in cycles]))
    for index, (label, _) in enumerate(variants):
        values = [cycles[index] for _, _, _, cycles in outcomes]
        numbers = [value for value in values if isinstance(value, int)]
        over = sum(1 for value in numbers if value > GOAL)
        print(f"{label}: {len(numbers)} of {len(values)} sectors ran, mean {figure(sum(numbers) / max(1, len(numbers)))}, "
              f"most {figure(max(numbers, default=0))}, {over} over {figure(GOAL)}")


def sector_period(expansions, counts, params, build):
    """Steady-state cycles between last labels of consecutive sectors."""
    periods = []
    for number in range(len(expansions)):
        following = (number + 1) % len(expansions)
        fill = -(-counts[following] // params["input_rate"]) + build
        periods.append(max(expansions[number], fill) + params["swap_cycles"])
    return sum(periods) / len(periods)


def summarize(outcomes, params):
    expansions = [cycles for cycles, _, _ in outcomes]
    counts = [count for _, _, count in outcomes]
    total = collections.Counter()
    for _, stats, _ in outcomes:
        total.update({key: value for key, value in stats.items() if not key.endswith("_peak")})
    sectors = len(outcomes)
    cycles = sum(expansions)
    queries = max(1, total["queries"])
    row = collections.defaultdict(float, {key: value / sectors for key, value in total.items()})
    row.update({
        "sectors": sectors,
        "expansion": cycles / sectors,
        "periods": [sector_period(expansions, counts, params, build) for build in BUILDS],
        "latency": total["query_cycles"] / queries,
        "bank_use": total["bank_busy"] / (params["banks"] * cycles),
        "context_use": total["context_busy"] / (params["lanes"] * params["contexts"] * cycles),
        "open_tags": total["tag_cycles_open"] / cycles,
        "held_tags": total["tag_cycles_held"] / cycles,
        "open_roots": total["root_cycles"] / cycles,
        "tags_peak": max(stats["tags_peak"] for _, stats, _ in outcomes),
        "held_peak": max(stats["held_peak"] for _, stats, _ in outcomes),
        "pop_wait_peak": max(stats["pop_wait_peak"] for _, stats, _ in outcomes),
        "pop_wait": total["pop_wait"] / queries,
        "tests_per_query": total["tests"] / queries,
        "word_reads_per_test": total["word_reads"] / max(1, total["tests"]),
    })
    row["period"] = row["periods"][0]
    row["latency_floor"] = row["queries"] * row["latency"] / (params["lanes"] * params["contexts"])
    row["test_floor"] = row["tests"] / params["lanes"]
    row["bank_floor"] = row["bank_busy"] / params["banks"]
    row["port"] = row["port_writes"] + row["port_pops"] + row["port_logs"]
    return row


def run_all(requests, workers):
    """Runs every (key, paths, params) request, case files in parallel."""
    jobs = [(path, params) for _, paths, params in requests for path in paths]
    if workers > 1:
        with multiprocessing.Pool(workers) as pool:
            outcomes = pool.map(expand_case, jobs, chunksize=1)
    else:
        outcomes = [expand_case(job) for job in jobs]
    rows = {}
    position = 0
    for key, paths, params in requests:
        sectors = [outcome for outcomes_of_file in outcomes[position:position + len(paths)]
                   for outcome in outcomes_of_file]
        rows[key] = summarize(sectors, params)
        position += len(paths)
    return rows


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

def rst_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + list(body)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def figure(value):
    return f"{value:,.0f}"


def percent(value):
    return f"{100 * value:.0f}%"


def change(value, base):
    return f"{value - base:+,.0f}"


SEARCH_NAMES = {0: "slot order", 3: "group-first"}


def write_record(path, results, plan, params, sizes, checked, command):
    text = []
    add = text.append

    def paragraph(*lines):
        text.extend(lines)
        add("")

    def section(title):
        add(title)
        add("-" * len(title))
        add("")

    design = plan["design"]
    proposal = plan["proposal"]
    base = results[("main", "design", 4, "workload")]
    best = results[("main", "proposal", 4, "workload")]

    add(f".. generated by {command}; do not edit")
    add("")
    add("=" * 20)
    add("Throughput model run")
    add("=" * 20)
    add("")
    paragraph("The cycle model follows the revised expander with merging clusters. Up to T clusters are open",
              "at once, each under a tag. When a context would otherwise idle and no frontier entry is ready,",
              "the seed search claims an unmarked slot by test-and-set with a free tag. An owner field is",
              "written and read in the bitmap operation pipeline, every hit word is checked against the",
              "owners of its slots already marked, and the tag pairs found pass one a cycle through a single",
              "commit stage, while the hit word keeps its count. Outstanding and member counts are kept per",
              "tag. A complete cluster holds its tags until its last label has left. The label unit scans the",
              "tagged member log between the cluster's first and last entry, eight entries a word, and fetches",
              "each index from the point set. Tail word writes, pops and log reads share the frontier macro's",
              "single port in that order of priority. The lanes split a node below level 5 five cycles after",
              "its parent and request the next leaf before the words of the last have returned.")
    paragraph("The model was run on the four workload sectors and the two stress sectors of tests/cases at",
              "four lanes and, for reference, at eight. Every run checks that the clusters leaving the label",
              "unit equal those of the reference model. It also asserts in every cycle that each open tag's",
              "root is a root, at every merge check and commit that no owner met belongs to a closed cluster,",
              "and at the end of each sector that every tag is free and every count is zero.")

    section("1. Result")
    paragraph("The sector period is the larger of expansion (level copy to last label) and of input with the",
              "next sector's build, plus the set change. It is given for the present builder (20,112 cycles",
              "for 2,048 points in its unit bench) and for the revised builder's aim of 17,500. Two seed",
              f"searches are listed: the lowest unmarked slot in slot order at T = {design['tags']}, and the",
              f"group-first search of section 6 at T = {proposal['tags']}. The workload rows are the mean of",
              "workload_0 to workload_3. The figures per sector are listed below.")
    body = []
    for name in ("design", "proposal"):
        for lanes in (4, 8):
            for sector in ("workload", "isolated", "fence"):
                row = results[("main", name, lanes, sector)]
                body.append((sector, str(lanes), SEARCH_NAMES[plan[name]["seed_groups"]], str(plan[name]["tags"]),
                             figure(row["periods"][0]), figure(row["periods"][1]), figure(row["expansion"]),
                             f"{row['latency']:.0f}", percent(row["bank_use"])))
    text.extend(rst_table(("Sector", "Lanes", "Seed search", "T", "Period, build 20,112", "Period, build 17,500",
                           "Expansion", "Query latency", "Bank use"), body))
    add("")
    paragraph("Query latency is the mean over every query from its dispatch to a lane to the decode of its",
              "last hit word. Bank use is the share of point bank cycles with a grant during expansion.")
    paragraph("The counters per sector are listed below. Pairs are the merge pairs through the commit stage,",
              "committed when their roots differed and skipped when they were equal. Tags at peak counts",
              "open and held tags together. Port cycles are those of the frontier macro.")
    body = []
    for name in ("design", "proposal"):
        for lanes in (4, 8):
            for sector in ("workload", "isolated", "fence"):
                row = results[("main", name, lanes, sector)]
                body.append((sector, str(lanes), SEARCH_NAMES[plan[name]["seed_groups"]],
                             figure(row["pairs_committed"]), figure(row["pairs_skipped"]), figure(row["claims"]),
                             figure(row["claims_failed"]), str(row["tags_peak"]), str(row["held_peak"]),
                             figure(row["label_busy"]), figure(row["port_writes"]), figure(row["port_pops"]),
                             figure(row["port_logs"])))
    text.extend(rst_table(("Sector", "Lanes", "Seed search", "Pairs committed", "Pairs skipped", "Claims",
                           "Failed claims", "Tags at peak", "Held at peak", "Label unit busy", "Port writes",
                           "Port pops", "Port log reads"), body))
    add("")
    fill = {build: 2048 + build + params["swap_cycles"] for build in BUILDS}
    verdict = "meets" if best["expansion"] <= AIM else "misses"
    paragraph(f"With the seed search in slot order the workload expands in {figure(base['expansion'])} cycles at",
              f"four lanes and T = {design['tags']}, which misses the aim of {figure(AIM)} cycles and the goal of",
              f"{figure(GOAL)}. The group-first search expands it in {figure(best['expansion'])} cycles at",
              f"T = {proposal['tags']}, which {verdict} the aim. Mean query latency is {base['latency']:.0f} and",
              f"{best['latency']:.0f} cycles, against the aim of about {LATENCY_AIM}.")
    paragraph(f"Input and build alone take {figure(fill[BUILDS[0]])} cycles per period with the present builder,",
              f"set change included, so that builder sets the period above the goal whatever the expansion.",
              f"With the revised builder's aim they take {figure(fill[BUILDS[1]])} cycles, which is inside the aim,",
              f"and the period is then {figure(best['periods'][1])} cycles with the group-first search and",
              f"{figure(base['periods'][1])} with the search in slot order.")

    section("2. Binding resources")
    paragraph("Each resource's cycles per workload sector at four lanes are listed below with the expansion.",
              "The latency floor is 2,048 queries times the mean query latency over the 16 contexts. The test",
              "floor is the distance tests over the lanes at one test a cycle each.")
    rows = [("Expansion", "expansion"), ("Latency floor, 2,048 x L / 16", "latency_floor"),
            ("Tests over four lanes", "test_floor"), ("Point bank cycles over four banks", "bank_floor"),
            ("Label unit busy", "label_busy"), ("Frontier port", "port"), ("Merge commit stage", "merge_busy"),
            ("Cycles a claim waited for a free tag", "tag_stall")]
    body = [(label, figure(base[key]), figure(best[key])) for label, key in rows]
    body.append(("Open tags, mean", f"{base['open_tags']:.1f}", f"{best['open_tags']:.1f}"))
    body.append(("Open clusters (roots), mean", f"{base['open_roots']:.1f}", f"{best['open_roots']:.1f}"))
    body.append(("Held tags, mean", f"{base['held_tags']:.1f}", f"{best['held_tags']:.1f}"))
    body.append(("Contexts busy", percent(base["context_use"]), percent(best["context_use"])))
    text.extend(rst_table(("Resource", f"Slot order, T = {design['tags']}", f"Group-first, T = {proposal['tags']}"),
                          body))
    add("")
    paragraph("With the seed search in slot order the tags bind. The lowest unmarked slot nearly always lies",
              "next to slots that a growing cluster has just marked, so most claims open a second tag inside",
              f"an object already being expanded and merge into it later. On average {base['open_tags']:.1f} tags",
              f"are open for only {base['open_roots']:.1f} clusters, and a claim waits for a free tag in",
              f"{figure(base['tag_stall'])} cycles of the sector. Contexts are then busy",
              f"{percent(base['context_use'])} of the time.")
    paragraph("With the group-first search the tags no longer bind and the contexts are busy",
              f"{percent(best['context_use'])} of the time. The expansion then sits about",
              f"{figure(best['expansion'] - best['latency_floor'])} cycles above the latency floor, which covers",
              "the start of the sector, the cycles in which claims wait for a tag and the labels of the last",
              "clusters. The label unit, the frontier port, the"
              "merge commit stage and the point banks all have more than 40% margin.")
    paragraph("Query latency grows with load, because the four contexts of a lane share its test unit. A",
              f"workload query has {base['tests_per_query']:.1f} tests, so four busy contexts keep a query at",
              f"least {4 * base['tests_per_query']:.0f} cycles whatever the walk takes. The latency aim of",
              f"about {LATENCY_AIM} cycles is therefore the test-bound case, and the measured",
              f"{best['latency']:.0f} cycles at {percent(best['context_use'])} busy contexts shows that part",
              "of each query still waits on its walk while the test unit is idle.")

    section("3. Query latency")
    paragraph("The lane was run with the node visit and the leaf overlap of the first design and of the",
              f"revised one, at four lanes with the seed search in slot order and T = {design['tags']}. The",
              "figures per workload sector are listed below.")
    body = []
    for visit, overlap in ((6, 0), (5, 0), (6, 1), (5, 1)):
        row = results[("lane", visit, overlap)]
        body.append((str(visit), "yes" if overlap else "no", f"{row['latency']:.0f}", figure(row["expansion"]),
                     percent(row["context_use"])))
    text.extend(rst_table(("Node visit", "Leaf overlap", "Query latency", "Expansion", "Contexts busy"), body))
    add("")
    old = results[("lane", 6, 0)]
    paragraph(f"With the first design's lane the model gives {old['latency']:.0f} cycles, against about 155 in",
              "the expander bench of the one-cluster design, whose lanes this model follows cycle by cycle.",
              "The shorter node visit and the leaf overlap each take about 9 cycles off a query.")

    section("4. Tag count")
    paragraph("T was swept at four lanes on the workload with both seed searches. Period is given with the",
              "revised builder's aim of 17,500 cycles. The figures per sector are listed below.")
    body = []
    for groups in (0, 3):
        for tags in (4, 8, 16, 32):
            row = results[("tags", groups, tags)]
            body.append((SEARCH_NAMES[groups], str(tags), figure(row["expansion"]), figure(row["periods"][1]),
                         f"{row['latency']:.0f}", figure(row["claims"]), f"{row['open_tags']:.1f}",
                         f"{row['open_roots']:.1f}", figure(row["tag_stall"])))
    text.extend(rst_table(("Seed search", "T", "Expansion", "Period", "Query latency", "Claims", "Open tags",
                           "Open clusters", "Waits for a tag"), body))
    add("")
    paragraph("The fence sector has one cluster of 2,048 points whose members spread over the whole member",
              "log. It was run at T = 16 and 32 with both searches, with the results listed below.")
    body = []
    for groups in (0, 3):
        for tags in (16, 32):
            row = results[("fence", groups, tags)]
            body.append((SEARCH_NAMES[groups], str(tags), figure(row["expansion"]), f"{row['latency']:.0f}",
                         str(row["tags_peak"]), figure(row["pairs_committed"]), figure(row["pairs_skipped"]),
                         figure(row["port_logs"])))
    text.extend(rst_table(("Seed search", "T", "Expansion", "Query latency", "Tags at peak", "Pairs committed",
                           "Pairs skipped", "Port log reads"), body))
    add("")
    isolated = results[("main", "proposal", 4, "isolated")]
    paragraph(f"The isolated sector takes {figure(isolated['expansion'])} cycles at T = {proposal['tags']}, because each",
              "point holds its tag from the claim through its query and its label, so the tags bind there.",
              "It has no goal and stays under the period that input and build set.")
    paragraph("The fence is bound by its own queries, which visit both children wherever the fence's points",
              "share a split coordinate, not by the tags. A tagged entry of 11 + log2(T) bits fits eight to a",
              "128-bit word up to T = 32, so 2,048 entries fit the frontier at every T of the sweep.")

    section("5. Design choices")
    paragraph("The choices that the design leaves open were each changed alone from the two base points of",
              "section 1, with the results per workload sector listed below.")
    body = []
    for label, key in plan["choice_order"]:
        first = results[("choice", "design", key)]
        second = results[("choice", "proposal", key)]
        body.append((label, figure(first["expansion"]), change(first["expansion"], base["expansion"]),
                     figure(second["expansion"]), change(second["expansion"], best["expansion"])))
    text.extend(rst_table(("Choice", f"Slot order, T = {design['tags']}", "Change",
                           f"Group-first, T = {proposal['tags']}", "Change"), body))
    add("")
    paragraph("Any change to the order of claims moves the expansion by up to about 250 cycles either way,",
              "so smaller differences in the table are not significant on their own. With the search in slot",
              "order more claims in flight only open more tags inside the same objects and lengthen the",
              "sector, while the group-first search gains a little from them. Checking one tag a cycle for",
              "completion instead of every tag costs nothing measurable. A serial member sum of T cycles",
              "holds every completed cluster's tags longer, which costs most where the tags bind. The label",
              "unit must read ahead by at least two log words: with one word each read's 5-cycle latency",
              "falls on the labels, and the held tags wait for them. Dropping pairs of the query's own root",
              "before the queue removes most skipped pairs but changes the expansion little, because the",
              "commit stage is rarely busy.")

    section("6. Group-first seed search")
    paragraph("The seed search can avoid the neighbourhood of growing clusters with a touched flag per group",
              "of slots, set by every operation that marks a slot of the group. It first claims the lowest",
              "slot of each untouched word, then of each untouched group of 16 slots, then of each untouched",
              "leaf, and only then the lowest unmarked slot as before. In a sector of 64 points or more the",
              "lowest slot of a group is valid, because every leaf holds at least one point and the leaves",
              "fill whole words, so these claims need no probe. In a smaller sector a claim of an invalid",
              "slot fails and frees its tag. The flags"
              "take 32, 128 and 512 flops for the three levels. The levels were added one at a time, with",
              "the results per workload sector listed below.")
    body = []
    for tags in (16, 32):
        for groups in (0, 1, 2, 3):
            row = results[("tags", groups, tags)] if groups in (0, 3) else results[("groups", groups, tags)]
            body.append((str(tags), ("none", "words", "words, 16 slots", "words, 16 slots, leaves")[groups],
                         figure(row["expansion"]), f"{row['latency']:.0f}", figure(row["claims"]),
                         f"{row['open_tags']:.1f}", f"{row['open_roots']:.1f}"))
    text.extend(rst_table(("T", "Untouched groups first", "Expansion", "Query latency", "Claims", "Open tags",
                           "Open clusters"), body))
    add("")
    eight = results[("main", "proposal", 8, "workload")]
    paragraph("Seeds spread over untouched groups start clusters in separate objects, so fewer claims are",
              "needed and each tag serves a cluster of its own. The search is a change of the seed rule,",
              f"not of the tag count. At T = {proposal['tags']} it keeps the owner field at",
              f"{2048 * (proposal['tags'].bit_length() - 1):,} flops, against {2048 * 5:,} at T = 32. At eight",
              f"lanes it gives {figure(eight['expansion'])} cycles of expansion.")

    section("7. Build and sector period")
    paragraph("The period of a workload sector at four lanes is listed below for the two builds. Input takes",
              "2,048 cycles and the set change 4.")
    body = []
    for number, build in enumerate(BUILDS):
        body.append((figure(build), figure(2048 + build + params["swap_cycles"]), figure(base["periods"][number]),
                     figure(best["periods"][number])))
    text.extend(rst_table(("Build", "Input, build and set change", f"Period, slot order, T = {design['tags']}",
                           f"Period, group-first, T = {proposal['tags']}"), body))
    add("")
    paragraph(f"For the period to meet the goal of {figure(GOAL)} cycles the build of 2,048 points must end",
              f"within {figure(GOAL - 2048 - params['swap_cycles'])} cycles, and within",
              f"{figure(AIM - 2048 - params['swap_cycles'])} for the aim of {figure(AIM)}.")

    section("8. What the model simplifies")
    for line in (
            "- A node request is taken into the lane's queue when the split stage writes it, and the level",
            "  copy is a fixed 38 cycles.",
            "- Bitmap operations take their result when accepted. The design reads the word one cycle",
            "  later, which only matters for two operations on one word in consecutive cycles.",
            "- The merge check reads the owners at the operation's acceptance. The queue holds the present",
            "  vectors of hit words, and the commit stage takes one pair a cycle from its head.",
            "- Completion is found the cycle after the last count falls, and a completion event is taken",
            "  by the label unit after the member sum. One completion is found per cycle.",
            "- The label port is always ready, the bitmap clear for the next sector costs nothing, and",
            "  builder node writes do not delay lane node reads.",
            "- The build is a fixed number of cycles for every sector size."):
        add(line)
    add("")

    section("9. Word reads per test")
    paragraph("Word reads per distance test over every query of sectors of other sizes are listed below.")
    text.extend(rst_table(("N", "Word reads/test"), [(str(count), f"{value:.3f}") for count, value in sizes]))
    add("")

    section("10. Other cases")
    paragraph("Every other case of tests/cases, the series file's sectors included, was run with both seed",
              "searches. The clusters leaving the label unit equal the reference model's in every sector,",
              "as listed below. The comparison and the closed-cluster assertion were each seen to fail on",
              "the workload with a copy of the model whose label unit dropped a member, and whose commit",
              "stage skipped every pair.")
    text.extend(rst_table(("Seed search", "T", "Files", "Sectors"),
                          [(SEARCH_NAMES[plan[name]["seed_groups"]], str(plan[name]["tags"]), str(files),
                            str(sectors)) for name, (files, sectors) in checked.items()]))
    add("")

    section("11. Parameters")
    paragraph("The model ran with these parameters unless a table says otherwise. The group-first rows use",
              f"seed_groups = {proposal['seed_groups']} and tags = {proposal['tags']}.")
    text.extend(rst_table(("Parameter", "Value"), [(key, str(value)) for key, value in params.items()]))
    add("")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="cycle model of the clusterer")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--record", default=os.path.join(ROOT, "runs", "model_throughput.rst"))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--quick", action="store_true", help="workload only, no record")
    parser.add_argument("--jobs", type=int, default=min(6, os.cpu_count() or 1))
    parser.add_argument("--table", metavar="CASE,...",
                        help="expansion of the named case files (shapes, others or all for sets), no record")
    parser.add_argument("--variant", action="append", default=[], metavar="LABEL:NAME=VALUE,...",
                        help="a column of --table with these parameters changed")
    parser.add_argument("--family", metavar="SEED:COUNT",
                        help="generated line-like sectors of one cluster (model/seed_spread.py), no record")
    arguments = parser.parse_args()
    params = dict(DEFAULTS)

    def assign(target, item):
        name, value = item.split("=")
        if name not in target:
            parser.error(f"unknown parameter {name}")
        target[name] = int(value)

    for item in arguments.set:
        assign(params, item)

    if arguments.table or arguments.family:
        variants = []
        for item in arguments.variant or ["model:"]:
            label, _, changes = item.partition(":")
            varied_params = dict(params)
            for change in filter(None, changes.split(",")):
                assign(varied_params, change)
            variants.append((label, varied_params))
    if arguments.family:
        seed, _, count = arguments.family.partition(":")
        family_table(int(seed), int(count), variants, arguments.jobs)
        return 0

    if arguments.table:
        names = sorted(name[:-4] for name in os.listdir(arguments.cases) if name.endswith(".hex"))
        sets = {"all": names, "shapes": [name for name in names if name.startswith("shape_")],
                "others": [name for name in names if not name.startswith(("workload_", "stress_", "shape_"))]}
        chosen = []
        for name in arguments.table.split(","):
            chosen += sets.get(name, [name])
        case_table([os.path.join(arguments.cases, name + ".hex") for name in chosen], variants, arguments.jobs)
        return 0

    case = lambda name: os.path.join(arguments.cases, name + ".hex")
    workload = [case(f"workload_{number}") for number in range(4)]
    sectors = {"workload": workload, "isolated": [case("stress_isolated")], "fence": [case("stress_fence")]}

    def varied(**changes):
        result = dict(params)
        result.update(changes)
        return result

    if arguments.quick:
        row = run_all([("quick", workload, params)], arguments.jobs)["quick"]
        print(f"FIGURE workload_expansion_cycles {row['expansion']:.0f}")
        print(f"FIGURE workload_sector_cycles {row['period']:.0f}")
        print(f"  query latency {row['latency']:.0f} bank use {percent(row['bank_use'])} "
              f"claims {row['claims']:.0f} waits for a tag {row['tag_stall']:.0f}")
        return 0

    plan = {
        "design": varied(),
        "proposal": varied(tags=16, seed_groups=3),
        "choice_order": [("2 claims in flight", "claims=2"), ("4 claims in flight", "claims=4"),
                         ("completion check of one tag a cycle", "completion_checks=1"),
                         ("serial member sum, T cycles", "member_sum_cycles=T"),
                         ("label read-ahead of 1 word", "label_words=1"),
                         ("label read-ahead of 4 words", "label_words=4"),
                         ("label filter stage, read-ahead of 4", "label_filter=1,label_words=4"),
                         ("same, and last log word kept", "label_filter=1,label_words=4,label_reuse=1"),
                         ("pairs of the own root dropped", "merge_filter=1")],
    }
    requests = []
    for name in ("design", "proposal"):
        for lanes in (4, 8):
            for sector, paths in sectors.items():
                requests.append((("main", name, lanes, sector), paths, dict(plan[name], lanes=lanes)))
        for _, key in plan["choice_order"]:
            changes = {}
            for item in key.split(","):
                field, value = item.split("=")
                changes[field] = plan[name]["tags"] if value == "T" else int(value)
            requests.append((("choice", name, key), workload, dict(plan[name], **changes)))
    for visit, overlap in ((6, 0), (5, 0), (6, 1), (5, 1)):
        requests.append((("lane", visit, overlap), workload, varied(node_visit=visit, leaf_overlap=overlap)))
    for groups in (0, 3):
        for tags in (4, 8, 16, 32):
            requests.append((("tags", groups, tags), workload, varied(tags=tags, seed_groups=groups)))
        for tags in (16, 32):
            requests.append((("fence", groups, tags), sectors["fence"], varied(tags=tags, seed_groups=groups)))
    for groups in (1, 2):
        for tags in (16, 32):
            requests.append((("groups", groups, tags), workload, varied(tags=tags, seed_groups=groups)))
    others = sorted(os.path.join(arguments.cases, name) for name in os.listdir(arguments.cases)
                    if name.endswith(".hex") and not name.startswith(("workload_", "stress_")))
    for name in ("design", "proposal"):
        requests.append((("others", name), others, plan[name]))

    results = run_all(requests, arguments.jobs)
    checked = {name: (len(others), results[("others", name)]["sectors"]) for name in ("design", "proposal")}

    for lanes in (4, 8):
        suffix = "" if lanes == params["lanes"] else f"_lanes{lanes}"
        for sector in sectors:
            row = results[("main", "design", lanes, sector)]
            print(f"FIGURE {sector}_sector_cycles{suffix} {row['period']:.0f}")
            print(f"FIGURE {sector}_expansion_cycles{suffix} {row['expansion']:.0f}")
    for groups in (0, 3):
        for tags in (4, 8, 16, 32):
            row = results[("tags", groups, tags)]
            print(f"  seed search {SEARCH_NAMES[groups]} T {tags}: expansion {row['expansion']:.0f} "
                  f"latency {row['latency']:.0f}")
    if results[("main", "design", 4, "workload")]["period"] > GOAL:
        print(f"WORKLOAD ABOVE {GOAL} CYCLES")

    sizes = []
    for count in (2048, 2047, 2000, 1800):
        path = case("workload_0") if count == 2048 else case(f"r7_size_{count}")
        loaded = model.read_case(path)
        sizes.append((count, static_reads_per_test(loaded["points"], loaded["radius"])))
    command = "python3 model/throughput.py" + "".join(f" --set {item}" for item in arguments.set)
    write_record(arguments.record, results, plan, params, sizes, checked, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
