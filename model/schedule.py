# Cycle schedule of the tiles and the feed side

import argparse
import sys
from collections import deque

BLOCKS = 8
PORTS = 32
SNAPSHOTS = 12
LAYERS = 8
PLAN = [2820, 3012, 3076, 3012, 2820, 2500, 2052, 1476]

# Limits of the specification at N = 1
INTERVAL_LIMIT = 3600
OCCUPANCY_LIMIT = 3400

# MAC cell: operand register, two multiplier stages, combine, accumulate (irc_tile_mac_cell.sv)
MAC_LATENCY = 5
# Post lane: shift, round, combine, narrow, round, saturate registers (irc_tile_post_lane.sv)
NARROW_LATENCY = 6
# Post lane: shift, round and combine registers ahead of the magnitude output (irc_tile_post_lane.sv)
SCAN_DEPTH = 3
# Engine: block shift register after the gathered magnitudes (irc_tile_engine.sv, POST_SCAN_WAIT)
SHIFT_PICK = 1
# Engine: two narrowing lanes, one entry each per cycle (irc_tile_engine.sv)
LANES = 2
# Reciprocal square root: lookup and four two-stage multiplies, start to done (irc_tile_rsqrt.sv)
RSQRT_LATENCY = 15
# Bank port: request to the tile's input register (irc_tile_bank_port.sv READ_LATENCY)
BANK_READ_LATENCY = 4
# Bank wrapper: SRAM and data register, then the sequencer's root register (irc_bank.sv, irc_group_sequencer.sv)
FEEDER_READ_LATENCY = 3
# Bank wrapper: feeder request queue depth (irc_bank.sv)
FEEDER_QUEUE = 2
# Residual feeder: returned words held ahead of the root
FEEDER_BUFFER = 4
# Root register to the tile's buffer: repeater, tile input register, buffer (irc_feed_repeater.sv, irc_tile.sv)
FEED_LATENCY = 3
# Tile credit register, repeater credit register, sequencer count (irc_tile.sv, irc_feed_repeater.sv)
FEED_CREDIT_LATENCY = 3
# Out register to the next tile's in register; the hop from tile 3 to 4 adds the spine register (irc_pivot_register.sv)
CHAIN_HOP = [1, 1, 1, 2, 1, 1, 1]
# Credit register, upstream credit input register, count (irc_tile_chain.sv), plus the spine register on hop 3 to 4
CHAIN_CREDIT = [3, 3, 3, 4, 3, 3, 3]
# Tile sol_ register, weight output beat register (irc_tile.sv, irc_weight_output.sv)
RESULT_LATENCY = 2
# Weight output credit register, tile input register (irc_weight_output.sv, irc_tile.sv)
RESULT_CREDIT_LATENCY = 2
# Weight output port register after the beat register (irc_weight_output.sv)
WEIGHT_LATENCY = 1

# Buffers per slot in every tile; the revision deepens the feed buffer
FEED_BUFFER = 8
PLAN_FEED_BUFFER = 8
REVISION_FEED_BUFFER = 16
RECEIVE_BUFFER = 8

# Words of one group on the feed bus
SNAP_WORDS = SNAPSHOTS // 2
CHAN_WORDS = 16
WBLK_WORDS = 17
WCOL_WORDS = 2

# L(I,J) blocks that a tile holds for its back chain updates, per slot
OPERAND_BLOCKS = 2

# Operation ranks within a group, the most urgent first
RANKS = {"diag": 0, "elim": 1, "upd": 2, "ftri": 3, "btri": 3, "fupd": 4, "bupd": 4, "cov": 5}
PHASES = ["covariance", "pivot", "diagonal", "forward", "back"]


# Per-tile work of the plan

def block_entries(j):
    return sum(PORTS - c for c in range(4 * j, 4 * j + 4))


def mac_counts(j):
    entries = block_entries(j)

    # Count the covariance and the pivot block updates
    covariance = SNAPSHOTS * entries
    pivots = 4 * j * entries

    # Count the diagonal block: column scaling plus the in-block updates
    scaling = entries
    updates = sum(PORTS - later for c in range(4 * j, 4 * j + 4) for later in range(c + 1, 4 * j + 4))

    # Count the solves: chain updates of 4 rows by 8 columns by 4, then row scales and eliminations
    triangle = 4 * LAYERS + 6 * LAYERS
    forward = j * 4 * LAYERS * 4 + triangle
    back = (BLOCKS - 1 - j) * 4 * LAYERS * 4 + triangle
    return {"covariance": covariance, "pivots": pivots, "diagonal": scaling + updates,
            "forward": forward, "back": back}


def plan_mismatches():
    return [j for j in range(BLOCKS) if sum(mac_counts(j).values()) != PLAN[j]]


# Accumulator sets of one tile

class Accumulators:
    def __init__(self, covariance, column, shared):
        self.free = {"covariance": covariance, "column": column, "shared": shared}

    def take(self, pool, count):
        # Take covariance only from its own set, columns from theirs and then the shared set
        if pool == "covariance":
            if self.free["covariance"] >= count:
                self.free["covariance"] -= count
                return [("covariance", count)]
            return None
        if pool == "column" and self.free["column"] >= count:
            self.free["column"] -= count
            return [("column", count)]
        if self.free["shared"] >= count:
            self.free["shared"] -= count
            return [("shared", count)]
        return None

    def give(self, parts):
        for pool, count in parts:
            self.free[pool] += count


class Step:
    __slots__ = ("counts", "entries", "remaining", "kind", "narrow", "deps", "events", "phase", "done", "publish",
                 "word")

    def __init__(self, counts, kind, narrow, phase, deps=(), events=(), publish=None, word=None, entries=None):
        self.counts = list(counts)
        self.entries = list(entries) if entries is not None else list(range(len(self.counts)))
        self.remaining = sum(self.counts)
        self.kind = kind
        self.narrow = narrow
        self.deps = list(deps)
        self.events = list(events)
        self.phase = phase
        self.done = None
        self.publish = publish
        self.word = word


class Operation:
    __slots__ = ("name", "group", "rank", "serial", "steps", "parts", "finish", "on_finish", "port")

    def __init__(self, name, group, steps, on_finish, port=None):
        self.name = name
        self.group = group
        self.rank = RANKS[name]
        self.serial = 0
        self.steps = steps
        self.parts = None
        self.finish = None
        self.on_finish = on_finish
        self.port = port

    def open_phase(self):
        for step in self.steps:
            if step.done is None:
                return step.phase
        return self.steps[-1].phase


# Operation shapes

def row_elimination_steps(phase, first_deps=()):
    # Scale column c, then update the later columns by it, narrowing after each step
    steps = []
    previous = list(first_deps)
    for c in range(4):
        scale = Step([1], "row", 1, phase, previous, [("rm", c)], entries=[c])
        steps.append(scale)
        previous = [scale]
        if c < 3:
            update = Step([1] * (3 - c), "row", 3 - c, phase, previous, [("L", c)], entries=range(c + 1, 4))
            steps.append(update)
            previous = [update]
    return steps


def triangle_steps(phase, back):
    # Row scale then elimination of the rows still open, each renormalized over the column
    steps = []
    previous = []
    order = [3, 2, 1, 0] if back else [0, 1, 2, 3]
    for position, c in enumerate(order):
        scale = Step([1], "column", 4, phase, previous, [("rm", c), ("done",)], entries=[c])
        steps.append(scale)
        previous = [scale]
        if position < 3:
            rows = range(c) if back else range(c + 1, 4)
            update = Step([1] * (3 - position), "column", 4, phase, previous, [("done",)], entries=rows)
            steps.append(update)
            previous = [update]
    return steps


def diagonal_steps():
    # Factor the 4x4 block column by column; the next pivot's rsqrt follows its update
    steps = []
    previous = []
    for c in range(4):
        root = Step([], "rsqrt", 0, "diagonal", previous, publish=("rm", c))
        scale = Step([1] * (4 - c), "row", 4 - c, "diagonal", [root], publish=("L", c))
        steps.extend([root, scale])
        previous = [scale]
        later = [(r, k) for k in range(c + 1, 4) for r in range(k, 4)]
        if later:
            update = Step([1] * len(later), "row", len(later), "diagonal", [scale])
            steps.append(update)
            previous = [update]
    return steps


# State of one group in one tile

class GroupState:
    def __init__(self, tile, group):
        j = tile.index
        self.group = group
        self.tile = tile
        self.rows = {}
        for i in range(4 * j, PORTS):
            self.rows[i] = {"cov": False, "applied": 0, "busy": False, "bank": None, "read": None,
                            "reading": False, "final": False}
        self.events = {}
        self.diag_open = False
        self.resident = {}
        self.chan = [0] * LAYERS
        self.forward_applied = [0] * LAYERS
        self.forward_busy = [False] * LAYERS
        self.y_done = [False] * LAYERS
        self.back_applied = [0] * LAYERS
        self.back_busy = [False] * LAYERS
        self.w_done = [False] * LAYERS
        self.next_result = 0
        self.next_send_row = 4 * j + 4
        self.eliminated = set()
        self.y_queue = deque()
        self.loads = {}
        self.load_uses = {}
        self.relay_queue = deque()
        self.occupancy = {phase: 0.0 for phase in PHASES}
        self.waiting = 0.0
        self.issued = 0

    def cols(self, i):
        return min(i - 4 * self.tile.index + 1, 4)


class Tile:
    def __init__(self, sim, index):
        self.sim = sim
        self.index = index
        self.accumulators = Accumulators(*sim.accumulator_sets)
        self.ops = []
        self.serial = 0
        self.lane_busy = set()
        self.rsqrt_free = 0
        self.states = {}
        self.slot_group = [None, None]
        self.feed = [deque(), deque()]
        self.receive = [deque(), deque()]
        self.allowance = [0, 0]
        self.free_slots = [RECEIVE_BUFFER, RECEIVE_BUFFER]
        self.down = [0, 0]
        self.result_credits = 0
        self.result_group = None
        self.relay_credit = 1
        self.write_queue = deque()
        self.read_queue = deque()
        self.feeder_queue = deque()
        self.yield_seen = False
        self.bank_tile_cycles = 0
        self.bank_feeder_cycles = 0
        self.in_register = {}

    # Lanes and the rsqrt unit

    def reserve_lanes(self, ready, entries):
        cycles = -(-entries // LANES)
        cycle = ready
        last = ready
        while cycles:
            if cycle not in self.lane_busy:
                self.lane_busy.add(cycle)
                last = cycle
                cycles -= 1
            cycle += 1
        return last

    def step_done_time(self, step, last_issue):
        if step.kind == "none":
            return last_issue + 1
        if step.kind == "row":
            return self.reserve_lanes(last_issue + MAC_LATENCY, step.narrow) + NARROW_LATENCY
        if step.kind == "column":
            return self.reserve_lanes(last_issue + MAC_LATENCY + SHIFT_PICK, step.narrow) + NARROW_LATENCY
        scanned = self.reserve_lanes(last_issue + MAC_LATENCY, step.narrow) + SCAN_DEPTH + SHIFT_PICK
        return self.reserve_lanes(scanned, step.narrow) + NARROW_LATENCY

    # Opening and closing operations

    def open(self, operation, pool, count):
        parts = self.accumulators.take(pool, count)
        if parts is None:
            return False
        operation.parts = parts
        self.serial += 1
        operation.serial = self.serial
        self.ops.append(operation)
        return True

    def close(self, operation):
        self.accumulators.give(operation.parts)
        self.ops.remove(operation)
        operation.on_finish()

    # Bank requests

    def read_rows(self, words, callback):
        self.read_queue.append([words, callback])

    def write_rows(self, words, callback=None):
        self.write_queue.append([words, callback])

    def bank_cycle(self, now):
        blocked = self.yield_seen and now % 4 == 3
        used = False
        if not blocked and self.write_queue:
            entry = self.write_queue[0]
            entry[0] -= 1
            used = True
            if entry[0] == 0:
                self.write_queue.popleft()
                if entry[1]:
                    entry[1](now + 1)
        elif not blocked and self.read_queue:
            entry = self.read_queue[0]
            entry[0] -= 1
            used = True
            if entry[0] == 0:
                self.read_queue.popleft()
                self.sim.at(now + BANK_READ_LATENCY, entry[1])
        if used:
            self.bank_tile_cycles += 1
        elif self.feeder_queue:
            request = self.feeder_queue.popleft()
            self.bank_feeder_cycles += 1
            if request[0] == "read":
                self.sim.at(now + FEEDER_READ_LATENCY - 1, request[1])
            else:
                request[1]()
        self.yield_seen = bool(self.feeder_queue)


class Simulation:
    def __init__(self, cells, groups, accumulator_sets=(8, 8, 16), column_relay=False, limit_cycles=400000, log=True):
        self.cells = cells
        self.column_relay = column_relay
        self.column_relays = deque()
        self.relayed = {}
        self.load_peak = [0] * BLOCKS
        self.groups = groups
        self.accumulator_sets = accumulator_sets
        self.limit_cycles = limit_cycles
        self.log = log
        self.now = 0
        self.timeline = {}
        self.tiles = [Tile(self, j) for j in range(BLOCKS)]
        self.feed_credits = [[FEED_BUFFER, FEED_BUFFER] for _ in range(BLOCKS)]
        self.feed_peak = [0, 0]
        self.admitted = 0
        self.stream = None
        self.staged = {}
        self.staging_busy_until = 0
        self.feeder_words = deque()
        self.feeder_outstanding = 0
        self.feeder_next = None
        self.relays = deque()
        self.expected = (0, BLOCKS - 1)
        self.collected = 0
        self.noise_time = {}
        self.done_time = {}
        self.result_beats = {}
        self.resident_peak = [0] * BLOCKS
        self.receive_peak = [0] * BLOCKS
        self.slot_free = [True, True]
        self.trace = {}
        self.feeder_bank = None
        self.grant(0, BLOCKS - 1)
        self.stage(0, 0)
        self.stage(1, 0)

    def mark(self, group, name):
        self.trace.setdefault(group, {}).setdefault(name, self.now)

    def at(self, time, callback):
        self.timeline.setdefault(time, []).append(callback)

    # Residual staging of a group in every bank

    def stage(self, group, start):
        start = max(start, self.staging_busy_until)
        self.staging_busy_until = start + 16 * SNAP_WORDS
        pending = {"count": BLOCKS * 4 * SNAP_WORDS}

        def written():
            pending["count"] -= 1
            if pending["count"] == 0:
                self.staged[group] = self.now

        for pair in range(SNAP_WORDS):
            def push(pair=pair):
                for tile in self.tiles:
                    for _ in range(4):
                        tile.feeder_backlog_push(("write", written))
            self.at(start + 16 * (pair + 1), push)

    # Weight output

    def grant(self, group, block):
        self.expected = (group, block)
        self.collected = 0

        def deliver():
            tile = self.tiles[block]
            tile.result_credits = LAYERS
            tile.result_group = group
        self.at(self.now + RESULT_CREDIT_LATENCY, deliver)

    def result_beat(self, group, block, column):
        assert self.expected == (group, block), (self.expected, group, block)
        self.collected += 1
        self.result_beats[group] = self.now + WEIGHT_LATENCY
        if self.collected < LAYERS:
            return
        self.mark(group, f"w{block} collected")
        if block > 0:
            if not self.column_relay:
                self.relays.append((group, block))
            self.grant(group, block - 1)
            return
        self.done_time[group] = self.now + WEIGHT_LATENCY
        self.slot_free[group % 2] = True
        if self.log:
            latency = self.done_time[group] - self.noise_time[group]
            print(f"  group {group:2d} done at cycle {self.done_time[group]:6d}, latency {latency}")
        if group + 1 < self.groups:
            self.grant(group + 1, BLOCKS - 1)

    def relay_beat(self, group, block, column):
        self.column_relays.append((group, block, column))

    def relay_window(self, group, block):
        # Relay block I only once block I+2 has left whole, so a tile holds at most two L(I,J) blocks
        if block + OPERAND_BLOCKS > BLOCKS - 1:
            return True
        return self.relayed.get((group, block + OPERAND_BLOCKS), 0) == LAYERS

    # Feed root

    def send_word(self, word, tiles):
        slot = word[1] % 2
        for j in tiles:
            self.feed_credits[j][slot] -= 1

        def arrive():
            for k in tiles:
                buffer = self.tiles[k].feed[slot]
                buffer.append(list(word) + [False])
                self.feed_peak[slot] = max(self.feed_peak[slot], len(buffer))
        self.at(self.now + FEED_LATENCY, arrive)

    def credits_ok(self, tiles, slot):
        return all(self.feed_credits[j][slot] > 0 for j in tiles)

    def feed_root(self):
        now = self.now

        # Relay a held weight column first, whole
        if self.column_relays:
            group, block, column = self.column_relays[0]
            slot = group % 2
            tiles = range(block)
            if self.credits_ok(tiles, slot):
                self.send_word(("WCOL", group, block, 2 * column + self.relay_word), tiles)
                self.relay_word += 1
                if self.relay_word == WCOL_WORDS:
                    self.column_relays.popleft()
                    self.relayed[(group, block)] = self.relayed.get((group, block), 0) + 1
                    self.relay_word = 0
                    source = self.tiles[block]

                    def give():
                        source.relay_credit += 1
                    self.at(now + RESULT_CREDIT_LATENCY, give)
                return

        # Relay a held weight block first
        if self.relays:
            group, block = self.relays[0]
            slot = group % 2
            tiles = range(block)
            if self.credits_ok(tiles, slot):
                word = self.relay_word
                self.send_word(("WBLK", group, block, word), tiles)
                self.relay_word += 1
                if self.relay_word == WBLK_WORDS:
                    self.relays.popleft()
                    self.relay_word = 0
                return

        # Admit the next group once its slot is free and its samples are staged
        if self.stream is None:
            group = self.admitted
            if group < self.groups and self.slot_free[group % 2] and group in self.staged:
                self.slot_free[group % 2] = False
                self.stream = {"group": group, "phase": "NOISE", "index": 0}
                self.admitted += 1
                for tile in self.tiles:
                    tile.states[group] = GroupState(tile, group)
                    tile.slot_group[group % 2] = group
                self.feeder_next = (0, 0)
            else:
                return
        stream = self.stream
        group = stream["group"]
        slot = group % 2
        everyone = range(BLOCKS)
        if stream["phase"] == "NOISE":
            if self.credits_ok(everyone, slot):
                self.noise_time[group] = now
                self.send_word(("NOISE", group, 0, 0), everyone)
                stream["phase"] = "SNAP"
            return
        if stream["phase"] == "SNAP":
            if self.feeder_words and self.feeder_words[0][0] <= now:
                _, port, word = self.feeder_words[0]
                tiles = range(port // 4 + 1)
                if self.credits_ok(tiles, slot):
                    self.feeder_words.popleft()
                    self.send_word(("SNAP", group, port, word), tiles)
                    if port == PORTS - 1 and word == SNAP_WORDS - 1:
                        stream["phase"] = "CHAN"
                        stream["index"] = 0
                        self.mark(group, "snap end")
                        if group + 2 < self.groups:
                            self.stage(group + 2, now)
            return
        if stream["phase"] == "CHAN":
            j = stream["index"] // CHAN_WORDS
            if self.credits_ok([j], slot):
                self.send_word(("CHAN", group, j, stream["index"] % CHAN_WORDS), [j])
                stream["index"] += 1
                if stream["index"] == BLOCKS * CHAN_WORDS:
                    stream["phase"] = "START"
            return
        if self.credits_ok(everyone, slot):
            self.send_word(("START", group, 0, 0), everyone)
            self.mark(group, "start")
            self.stream = None

    def feeder_reads(self):
        # Read the staged words port by port, one bank at a time, while the buffer has room
        if self.feeder_next is None or self.stream is None:
            return
        port, word = self.feeder_next
        bank = port // 4
        tile = self.tiles[bank]
        if self.feeder_outstanding + len(self.feeder_words) >= FEEDER_BUFFER:
            return
        if self.feeder_outstanding and self.feeder_bank != bank:
            return
        if len(tile.feeder_queue) >= FEEDER_QUEUE:
            return
        self.feeder_outstanding += 1
        self.feeder_bank = bank

        def returned(port=port, word=word):
            self.feeder_outstanding -= 1
            self.feeder_words.append((self.now + 1, port, word))
        tile.feeder_queue.append(("read", returned))
        word += 1
        if word == SNAP_WORDS:
            word = 0
            port += 1
        self.feeder_next = (port, word) if port < PORTS else None

    # Main loop

    def run(self):
        for tile in self.tiles:
            tile.feeder_backlog = deque()
            tile.feeder_backlog_push = tile.feeder_backlog.append
        self.relay_word = 0
        while len(self.done_time) < self.groups:
            now = self.now
            if now > self.limit_cycles or now - max(self.done_time.values(), default=0) > 30000:
                raise RuntimeError(f"no progress: {len(self.done_time)} of {self.groups} groups by cycle {now}")
            for callback in self.timeline.pop(now, []):
                callback()

            # Move staging writes into the bank queues ahead of reads
            for tile in self.tiles:
                while tile.feeder_backlog and len(tile.feeder_queue) < FEEDER_QUEUE:
                    tile.feeder_queue.appendleft(tile.feeder_backlog.popleft())
            self.feeder_reads()
            self.feed_root()
            for tile in self.tiles:
                engine_cycle(self, tile)
            self.now += 1
        return self.report()

    def report(self):
        finished = sorted(self.done_time)
        # Leave out the first groups, which fill the slots, and the last, which has no successor
        first = max(1, self.groups // 3) if self.groups > 2 else 0
        steady = [g for g in finished if first <= g < max(first + 1, self.groups - 1)]
        intervals = [self.done_time[g] - self.done_time[g - 1] for g in steady if g > 0]
        interval = sum(intervals) / len(intervals) if intervals else float(self.done_time[0])
        latencies = [self.done_time[g] - self.noise_time[g] for g in steady]
        occupancy = []
        for tile in self.tiles:
            table = {phase: 0.0 for phase in PHASES}
            issued = 0
            waiting = 0
            for g in steady:
                state = tile.states[g]
                for phase in PHASES:
                    table[phase] += state.occupancy[phase] / len(steady)
                issued += state.issued / len(steady)
                waiting += state.waiting / len(steady)
            occupancy.append((table, issued, waiting))
        cycles = self.now

        # Split the latency of the last steady group at the end of its broadcast and at y(7)
        last = steady[-1]
        marks = self.trace[last]
        breakdown = (marks["snap end"] - self.noise_time[last], marks["y7 solved"] - marks["snap end"],
                     self.done_time[last] - marks["y7 solved"])
        return {
            "breakdown": breakdown,
            "cells": self.cells,
            "interval": interval,
            "interval_low": min(intervals, default=0),
            "interval_high": max(intervals, default=0),
            "latency": max(latencies),
            "latency_mean": sum(latencies) / len(latencies),
            "occupancy": occupancy,
            "bank": [(tile.bank_tile_cycles / cycles, tile.bank_feeder_cycles / cycles) for tile in self.tiles],
            "resident": self.resident_peak,
            "loads": self.load_peak,
            "receive": self.receive_peak,
            "feed": self.feed_peak,
            "accumulators": self.accumulator_sets,
            "cycles": cycles,
        }


# Engine of one tile in one cycle

def engine_cycle(sim, tile):
    now = sim.now
    j = tile.index

    # Take chain beats from the in register
    beat = tile.in_register.pop(now, None)
    if beat is not None:
        slot = beat[1] % 2
        tile.receive[slot].append(beat)

        # Keep L(J,K) in the resident store as its four rows arrive
        state = tile.states[beat[1]]
        if beat[0] == "row" and 4 * j <= beat[3] < 4 * j + 4:
            held = state.resident.setdefault(beat[2], {"diag": 0, "rows": 0, "y": 0})
            held["diag"] += 1
            sim.resident_peak[j] = max(sim.resident_peak[j], len(state.resident))
        sim.receive_peak[j] = max(sim.receive_peak[j], len(tile.receive[slot]))
        if j < BLOCKS - 1:
            forward_beat(sim, tile, beat, now + 1)

    for slot in (0, 1):
        group = tile.slot_group[slot]
        if group is None or group not in tile.states:
            continue
        state = tile.states[group]
        feed_head(sim, tile, state, slot)
        receive_head(sim, tile, state, slot)

    open_operations(sim, tile)
    issue(sim, tile)
    tile.bank_cycle(now)
    send_own(sim, tile, beat is not None)
    return_credit(sim, tile)
    send_result(sim, tile)


def forward_beat(sim, tile, beat, out_time):
    j = tile.index
    sim.at(out_time + CHAIN_HOP[j], lambda: arrive_beat(sim, sim.tiles[j + 1], beat))


def arrive_beat(sim, tile, beat):
    assert sim.now not in tile.in_register, "two beats meet in one in register"
    tile.in_register[sim.now] = beat


# Feed buffer

def feed_head(sim, tile, state, slot):
    buffer = tile.feed[slot]
    j = tile.index
    group = state.group

    # Drop consumed words from the head and return their credits
    while buffer and buffer[0][4]:
        buffer.popleft()
        returned_feed_credit(sim, j, slot)
    if not buffer:
        return
    kind, _, index, word, _ = buffer[0]
    if kind in ("NOISE", "START"):
        buffer[0][4] = True
        if kind == "NOISE":
            tile.allowance[slot] = sum(36 - 4 * k for k in range(j))
        return
    if kind == "CHAN":
        buffer[0][4] = True
        state.chan[word // 2] += 1
        return
    if kind == "WBLK" and word == 0:
        buffer[0][4] = True
        load_operands(sim, tile, state, index)
    if kind == "WCOL" and index not in state.loads and len(state.loads) < OPERAND_BLOCKS:
        load_operands(sim, tile, state, index)


def load_operands(sim, tile, state, block):
    # Read L(I,J) from the bank for the back chain updates with w(I)
    state.loads[block] = None
    state.load_uses[block] = 0
    sim.load_peak[tile.index] = max(sim.load_peak[tile.index], len(state.loads))

    def loaded():
        state.loads[block] = sim.now
    tile.read_rows(8, loaded)


def returned_feed_credit(sim, j, slot):
    def give():
        sim.feed_credits[j][slot] += 1
    sim.at(sim.now + FEED_CREDIT_LATENCY, give)


# Chain receive buffer

def receive_head(sim, tile, state, slot):
    buffer = tile.receive[slot]
    j = tile.index
    if not buffer:
        return
    kind, group, source, index = buffer[0][0], buffer[0][1], buffer[0][2], buffer[0][3]

    # Drop rows above this tile's block column
    if kind == "row" and index < 4 * j:
        pop_beat(tile, slot)
        return

    # Prefetch the bank rows of the next two beats
    for position in range(min(2, len(buffer))):
        entry = buffer[position]
        if entry[0] == "row" and entry[3] >= 4 * j + 4:
            row = state.rows[entry[3]]
            if row["applied"] == entry[2] and row["cov"] and not row["busy"] and row["bank"] is not None \
                    and row["bank"] <= sim.now and not row["reading"] and row["read"] is None:
                row["reading"] = True

                def fetched(row=row):
                    row["read"] = sim.now
                    row["reading"] = False
                tile.read_rows(2, fetched)


def pop_beat(tile, slot):
    tile.receive[slot].popleft()
    tile.free_slots[slot] += 1


def release_resident(state, source, field):
    held = state.resident[source]
    held[field] += 1
    rows_needed = PORTS - 4 * state.tile.index - 4
    if held["rows"] == rows_needed and held["y"] == LAYERS:
        del state.resident[source]


# Candidate operations

def open_operations(sim, tile):
    candidates = []
    for slot in (0, 1):
        group = tile.slot_group[slot]
        if group is None or group not in tile.states:
            continue
        state = tile.states[group]
        candidates.extend(candidate_operations(sim, tile, state, slot))
    candidates.sort(key=lambda item: (item[0], item[1]))
    for _, _, pool, count, build in candidates:
        if tile.accumulators.free[pool] < count and (pool == "covariance" or tile.accumulators.free["shared"] < count):
            continue
        operation, commit = build()
        if tile.open(operation, pool, count):
            commit()


def candidate_operations(sim, tile, state, slot):
    now = sim.now
    j = tile.index
    group = state.group
    found = []
    feed = [entry for entry in tile.feed[slot] if not entry[4]][:2]

    # Covariance row when its port's first word is near the head
    for entry in feed:
        if entry[0] == "SNAP" and entry[3] == 0:
            port = entry[2]
            if not any(op.name == "cov" and op.group == group and op.port == port for op in tile.ops):
                found.append((group, RANKS["cov"], "covariance", 4, lambda port=port: build_covariance(sim, tile, state, slot, port)))
            break

    # Back chain update when both words of a column are at the head
    relay = len(feed) == 2 and feed[0][0] == "WBLK" and feed[0][3] % 2 == 1 and feed[1][0] == "WBLK"
    relay = relay or (len(feed) == 2 and feed[0][0] == "WCOL" and feed[0][3] % 2 == 0 and feed[1][0] == "WCOL")
    if relay:
        block = feed[0][2]
        column = (feed[0][3] - 1) // 2 if feed[0][0] == "WBLK" else feed[0][3] // 2
        if state.loads.get(block) is not None and state.loads[block] <= now and state.y_done[column] \
                and not state.back_busy[column] and state.back_applied[column] == BLOCKS - 1 - block:
            found.append((group, RANKS["bupd"], "column", 4,
                          lambda block=block, column=column, first=feed[0], second=feed[1]:
                          build_back_update(sim, tile, state, block, column, first, second)))

    # Pivot or forward chain update from the receive head
    buffer = tile.receive[slot]
    if buffer:
        beat = buffer[0]
        kind, _, source, index = beat[0], beat[1], beat[2], beat[3]
        if kind == "row" and index >= 4 * j:
            row = state.rows[index]
            ready = row["cov"] and not row["busy"] and row["applied"] == source
            if index >= 4 * j + 4:
                ready = ready and row["read"] is not None and row["read"] <= now
            if ready:
                found.append((group, RANKS["upd"], "shared", 4,
                              lambda source=source, index=index: build_update(sim, tile, state, slot, source, index)))
        if kind == "y":
            column = index
            held = state.resident.get(source)
            if state.chan[column] == 2 and not state.forward_busy[column] and state.forward_applied[column] == source \
                    and held is not None and held["diag"] == 4:
                found.append((group, RANKS["fupd"], "column", 4,
                              lambda source=source, column=column: build_forward_update(sim, tile, state, slot, source, column)))

    # Diagonal block once its four rows are final
    if not state.diag_open and all(state.rows[i]["final"] and not state.rows[i]["busy"] for i in range(4 * j, 4 * j + 4)):
        found.append((group, RANKS["diag"], "shared", 8, lambda: build_diagonal(sim, tile, state, slot)))

    # Row eliminations waiting in the bank
    if ("rm", 0) in state.events and state.events[("rm", 0)] <= now:
        for i in range(4 * j + 4, PORTS):
            row = state.rows[i]
            if row["final"] and not row["busy"] and i not in state.eliminated and row["bank"] is not None \
                    and row["bank"] <= now:
                if row["read"] is None and not row["reading"]:
                    row["reading"] = True

                    def fetched(row=row):
                        row["read"] = sim.now
                        row["reading"] = False
                    tile.read_rows(2, fetched)
                if row["read"] is not None and row["read"] <= now:
                    found.append((group, RANKS["elim"], "shared", 4,
                                  lambda i=i: build_elimination(sim, tile, state, slot, i)))
                break

    # Triangles of the solves
    if ("done",) in state.events and state.events[("done",)] <= now:
        for column in range(LAYERS):
            if not state.forward_busy[column] and not state.y_done[column] and state.forward_applied[column] == j \
                    and state.chan[column] == 2:
                found.append((group, RANKS["ftri"], "column", 4,
                              lambda column=column: build_triangle(sim, tile, state, slot, column, back=False)))
                break
        for column in range(LAYERS):
            if state.y_done[column] and not state.back_busy[column] and not state.w_done[column] \
                    and state.back_applied[column] == BLOCKS - 1 - j:
                found.append((group, RANKS["btri"], "column", 4,
                              lambda column=column: build_triangle(sim, tile, state, slot, column, back=True)))
                break
    return found


# Operation builders: each returns the operation and the commit run once it has accumulators

def build_covariance(sim, tile, state, slot, port):
    j = tile.index
    cols = state.cols(port)
    steps = []
    previous = []
    for word in range(SNAP_WORDS):
        last = word == SNAP_WORDS - 1
        step = Step([2] * cols, "row" if last else "none", cols if last else 0, "covariance", previous, word=word)
        steps.append(step)
        previous = [step]

    def finish():
        row = state.rows[port]
        row["cov"] = True
        if port < 4 * j + 4:
            row["final"] = j == 0
            return
        if j == 0:
            row["final"] = True

        def written(time):
            row["bank"] = time
        tile.write_rows(2, written)

    operation = Operation("cov", state.group, steps, finish, port)
    return operation, lambda: None


def build_update(sim, tile, state, slot, source, index):
    j = tile.index
    row = state.rows[index]
    cols = state.cols(index)
    later = index >= 4 * j + 4
    last = source == j - 1
    merged = later and last and ("rm", 0) in state.events and state.events[("rm", 0)] <= sim.now
    update = Step([4] * cols, "row", cols, "pivot")
    steps = [update]
    if merged:
        steps += row_elimination_steps("diagonal", [update])

    def finish():
        row["busy"] = False
        row["applied"] += 1
        row["read"] = None
        if later:
            release_resident(state, source, "rows")
        if merged:
            finish_elimination(sim, tile, state, index)
            return
        if not later:
            row["final"] = last
            return
        row["bank"] = None

        def written(time):
            row["bank"] = time
            row["final"] = last
        tile.write_rows(2, written)

    def commit():
        row["busy"] = True
        pop_beat(tile, slot)

    operation = Operation("upd", state.group, steps, finish)
    return operation, commit


def build_diagonal(sim, tile, state, slot):
    steps = diagonal_steps()

    def finish():
        state.events[("done",)] = sim.now
        sim.mark(state.group, f"diag{tile.index}")

    def commit():
        state.diag_open = True

    return Operation("diag", state.group, steps, finish), commit


def build_elimination(sim, tile, state, slot, index):
    row = state.rows[index]
    steps = row_elimination_steps("diagonal")

    def finish():
        row["busy"] = False
        row["read"] = None
        finish_elimination(sim, tile, state, index)

    def commit():
        row["busy"] = True

    return Operation("elim", state.group, steps, finish), commit


def finish_elimination(sim, tile, state, index):
    state.eliminated.add(index)
    if index == PORTS - 1:
        sim.mark(state.group, f"row31 of {tile.index}")
    tile.write_rows(2)


def build_forward_update(sim, tile, state, slot, source, column):
    steps = [Step([4, 4, 4, 4], "chain", 4, "forward")]

    def finish():
        state.forward_busy[column] = False
        state.forward_applied[column] += 1
        release_resident(state, source, "y")

    def commit():
        state.forward_busy[column] = True
        pop_beat(tile, slot)

    return Operation("fupd", state.group, steps, finish), commit


def build_back_update(sim, tile, state, block, column, first, second):
    steps = [Step([4, 4, 4, 4], "chain", 4, "back")]

    def finish():
        state.back_busy[column] = False
        state.back_applied[column] += 1
        state.load_uses[block] += 1
        if state.load_uses[block] == LAYERS:
            del state.loads[block]

    def commit():
        state.back_busy[column] = True
        first[4] = True
        second[4] = True

    return Operation("bupd", state.group, steps, finish), commit


def build_triangle(sim, tile, state, slot, column, back):
    steps = triangle_steps("back" if back else "forward", back)
    busy = state.back_busy if back else state.forward_busy

    def finish():
        busy[column] = False
        if back:
            state.w_done[column] = True
            if sim.column_relay and tile.index > 0:
                state.relay_queue.append(column)
            if all(state.w_done):
                sim.mark(state.group, f"w{tile.index} solved")
        else:
            state.y_done[column] = True
            if all(state.y_done):
                sim.mark(state.group, f"y{tile.index} solved")
            if tile.index < BLOCKS - 1:
                state.y_queue.append(column)

    def commit():
        busy[column] = True

    return Operation("btri" if back else "ftri", state.group, steps, finish), commit


# Issue of products

def step_ready(tile, operation, step, now):
    if step.done is not None or step.remaining == 0 and step.kind != "rsqrt":
        return False
    for dep in step.deps:
        if dep.done is None or dep.done > now:
            return False
    state = tile.states[operation.group]
    for key in step.events:
        if key not in state.events or state.events[key] > now:
            return False
    if step.word is not None:
        slot = operation.group % 2
        waiting = [entry for entry in tile.feed[slot] if not entry[4]][:2]
        if not any(entry[0] == "SNAP" and entry[2] == operation.port and entry[3] == step.word for entry in waiting):
            return False
    return True


def issue(sim, tile):
    now = sim.now
    slots = sim.cells
    busy_cells = set()
    issued = []
    tile.ops.sort(key=lambda op: (op.group, op.rank, op.serial))
    for operation in list(tile.ops):
        if operation.finish is not None:
            continue
        for step in operation.steps:
            if step.done is not None:
                continue
            if step.kind == "rsqrt":
                if step_ready(tile, operation, step, now) and tile.rsqrt_free <= now:
                    tile.rsqrt_free = now + RSQRT_LATENCY
                    finish_step(tile, operation, step, now + RSQRT_LATENCY)
                continue
            if slots == 0 or not step_ready(tile, operation, step, now):
                continue
            # Issue one product per entry, each in the cell that holds its accumulator
            for position, count in enumerate(step.counts):
                if slots == 0:
                    break
                cell = (operation.serial + step.entries[position]) % sim.cells
                if count and cell not in busy_cells:
                    busy_cells.add(cell)
                    step.counts[position] -= 1
                    step.remaining -= 1
                    slots -= 1
                    issued.append((operation.group, step.phase))
            if step.remaining == 0:
                finish_step(tile, operation, step, tile.step_done_time(step, now))
                if step.word is not None:
                    consume_word(tile, operation, step)

    # Count occupancy: issue cycles, else cycles in which operations hold accumulators
    if issued:
        share = 1.0 / len(issued)
        for group, phase in issued:
            state = tile.states[group]
            state.occupancy[phase] += share
        for group in {group for group, _ in issued}:
            tile.states[group].issued += sum(1 for g, _ in issued if g == group) / sim.cells
    elif tile.ops:
        # Split a cycle without issue between dependency stalls and waits for feed words
        stalled = [operation for operation in tile.ops if not waits_for_word(tile, operation, now)]
        if stalled:
            share = 1.0 / len(stalled)
            for operation in stalled:
                tile.states[operation.group].occupancy[operation.open_phase()] += share
        else:
            share = 1.0 / len(tile.ops)
            for operation in tile.ops:
                tile.states[operation.group].waiting += share


def waits_for_word(tile, operation, now):
    if operation.name != "cov" or operation.finish is not None:
        return False
    for step in operation.steps:
        if step.done is None:
            return all(dep.done is not None and dep.done <= now for dep in step.deps)
    return False


def consume_word(tile, operation, step):
    slot = operation.group % 2
    for entry in tile.feed[slot]:
        if not entry[4] and entry[0] == "SNAP" and entry[2] == operation.port and entry[3] == step.word:
            entry[4] = True
            return


def finish_step(tile, operation, step, done):
    step.done = done
    if step.publish is not None:
        tile.states[operation.group].events[step.publish] = done
    if all(s.done is not None for s in operation.steps):
        operation.finish = max(s.done for s in operation.steps)
        tile.sim.at(operation.finish, lambda: tile.close(operation))


# Chain sends and credits

def send_own(sim, tile, forwarded):
    j = tile.index
    if j == BLOCKS - 1 or forwarded:
        return
    for slot in (0, 1):
        group = tile.slot_group[slot]
        if group is None or group not in tile.states or tile.down[slot] == 0:
            continue
        state = tile.states[group]
        beat = None
        if state.next_send_row < PORTS and state.next_send_row in state.eliminated:
            beat = ["row", group, j, state.next_send_row]
            state.next_send_row += 1
        elif state.next_send_row == PORTS and state.y_queue:
            beat = ["y", group, j, state.y_queue.popleft()]
        if beat is None:
            continue
        tile.down[slot] -= 1
        target = sim.tiles[j + 1]
        sim.at(sim.now + 1 + CHAIN_HOP[j], lambda beat=beat: arrive_beat(sim, target, beat))
        return


def return_credit(sim, tile):
    j = tile.index
    if j == 0:
        return
    for slot in (0, 1):
        if tile.allowance[slot] == 0 or tile.free_slots[slot] == 0:
            continue
        if j < BLOCKS - 1 and tile.down[slot] == 0:
            continue
        tile.allowance[slot] -= 1
        tile.free_slots[slot] -= 1
        if j < BLOCKS - 1:
            tile.down[slot] -= 1
        upstream = sim.tiles[j - 1]

        def give(slot=slot):
            upstream.down[slot] += 1
        sim.at(sim.now + CHAIN_CREDIT[j - 1], give)
        return


def send_result(sim, tile):
    j = tile.index

    # Send a finished column for relay once the weight output's window admits its block
    if tile.relay_credit:
        for group in sorted(g for g in tile.slot_group if g is not None and g in tile.states):
            state = tile.states[group]
            if state.relay_queue and sim.relay_window(group, j):
                column = state.relay_queue.popleft()
                tile.relay_credit -= 1
                sim.at(sim.now + RESULT_LATENCY, lambda group=group, column=column: sim.relay_beat(group, j, column))
                return

    group = tile.result_group
    if group is None or tile.result_credits == 0 or group not in tile.states:
        return
    state = tile.states[group]
    column = state.next_result
    if column < LAYERS and state.w_done[column]:
        state.next_result += 1
        tile.result_credits -= 1
        if state.next_result == LAYERS:
            tile.result_group = None
        sim.at(sim.now + RESULT_LATENCY, lambda: sim.result_beat(group, j, column))


# Report

def run(cells, groups, accumulator_sets=(8, 8, 16), column_relay=False, feed_buffer=8, log=True):
    global FEED_BUFFER
    FEED_BUFFER = feed_buffer
    if log:
        structure = "column relay" if column_relay else "block relay"
        print(f"simulating N = {cells}, {groups} groups, accumulators {accumulator_sets}, {structure}, "
              f"feed buffer {feed_buffer} words a slot")
    simulation = Simulation(cells, groups, accumulator_sets, column_relay, log=log)
    result = simulation.run()
    result["structure"] = "column relay" if column_relay else "block relay"
    result["feed_buffer"] = feed_buffer
    return result


def busiest(result):
    return max(sum(entry[0].values()) for entry in result["occupancy"])


def print_result(result):
    cells = result["cells"]
    print(f"N = {cells}, {result['structure']}, feed buffer {result['feed_buffer']}: "
          f"interval {result['interval']:.0f} cycles (from {result['interval_low']} to {result['interval_high']}), "
          f"interval*N {result['interval'] * cells:.0f}, latency {result['latency']} cycles "
          f"(mean {result['latency_mean']:.0f})")
    print(f"{'tile':>4} " + " ".join(f"{phase[:10]:>10}" for phase in PHASES)
          + f" {'total':>7} {'issue':>7} {'wait':>5} {'bank':>6} {'feeder':>6} {'store':>5} {'recv':>4} {'L(I,J)':>6}")
    for j in range(BLOCKS):
        table, issued, waiting = result["occupancy"][j]
        total = sum(table.values())
        bank, feeder = result["bank"][j]
        print(f"{j:>4} " + " ".join(f"{table[phase]:>10.0f}" for phase in PHASES)
              + f" {total:>7.0f} {issued:>7.0f} {waiting:>5.0f} {100 * bank:>5.1f}% {100 * feeder:>5.1f}% "
              f"{result['resident'][j]:>5} {result['receive'][j]:>4} {result['loads'][j]:>6}")
    print(f"feed buffer peak per slot: {result['feed']}")
    covariance, factorization, back = result["breakdown"]
    print(f"latency of one group: covariance broadcast {covariance}, factorization and forward to y(7) "
          f"{factorization}, back chain {back}")
    print()


def self_test():
    # Run a short workload and return the failures found
    failures = []
    mismatches = plan_mismatches()
    if mismatches:
        failures.append(f"plan MAC table differs at tiles {mismatches}")
    for cells in (1, 3):
        print(f"schedule self-test: N = {cells}, 4 groups")
        try:
            result = run(cells, 4, column_relay=True, feed_buffer=REVISION_FEED_BUFFER, log=False)
        except RuntimeError as error:
            failures.append(f"N = {cells}: {error}")
            continue
        for j in range(BLOCKS):
            issued = result["occupancy"][j][1] * cells
            if abs(issued - PLAN[j]) > 0.5:
                failures.append(f"N = {cells}: tile {j} issued {issued:.0f} products, plan {PLAN[j]}")
        if max(result["feed"]) > FEED_BUFFER or max(result["receive"]) > RECEIVE_BUFFER:
            failures.append(f"N = {cells}: a buffer overflowed")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cycle schedule of the second-revision throughput structure")
    parser.add_argument("--cells", type=int, nargs="*", default=[1, 2, 3], help="MAC cells per tile")
    parser.add_argument("--groups", type=int, default=16, help="groups sent back to back")
    parser.add_argument("--relay", choices=["block", "column", "both"], default="both",
                        help="weight relay: whole blocks (plan) or each column (revision)")
    parser.add_argument("--feed-buffer", type=int, default=None,
                        help=f"feed buffer words per slot (default {PLAN_FEED_BUFFER} with the block relay, "
                             f"{REVISION_FEED_BUFFER} with the column relay)")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless N = 1 with the column relay (or --relay) meets the specification's limits")
    parser.add_argument("--self-test", action="store_true", help="run the short self-test only")
    arguments = parser.parse_args()

    if arguments.self_test:
        failures = self_test()
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"schedule self-test: {'PASS' if not failures else 'FAIL'}")
        return 1 if failures else 0

    mismatches = plan_mismatches()
    print(f"plan MAC table: {BLOCKS - len(mismatches)} of {BLOCKS} tiles match")

    # Run the requested structures, or only the revision's N = 1 for the check
    relays = {"block": [False], "column": [True], "both": [False, True]}[arguments.relay]
    cells_list = arguments.cells
    if arguments.check:
        relays = [True] if arguments.relay == "both" else relays
        cells_list = [1]
    results = []
    for cells in cells_list:
        for relay in relays:
            depth = arguments.feed_buffer or (REVISION_FEED_BUFFER if relay else PLAN_FEED_BUFFER)
            result = run(cells, arguments.groups, column_relay=relay, feed_buffer=depth)
            print_result(result)
            results.append(result)

    print("summary")
    print(f"{'structure':>13} {'feed':>4} {'N':>2} {'interval':>8} {'x N':>6} {'latency':>7} {'mean':>5} "
          f"{'busiest':>7}")
    for result in results:
        print(f"{result['structure']:>13} {result['feed_buffer']:>4} {result['cells']:>2} {result['interval']:>8.0f} "
              f"{result['interval'] * result['cells']:>6.0f} {result['latency']:>7} {result['latency_mean']:>5.0f} "
              f"{busiest(result):>7.0f}")
    if not arguments.check:
        return 0

    # Hold N = 1 to the limits
    failures = list(mismatches)
    for result in results:
        checks = [
            (f"interval {result['interval']:.0f} <= {INTERVAL_LIMIT}", result["interval"] <= INTERVAL_LIMIT),
            (f"busiest tile occupancy {busiest(result):.0f} <= {OCCUPANCY_LIMIT}", busiest(result) <= OCCUPANCY_LIMIT),
            (f"latency {result['latency']} <= 2 intervals of the limit, {2 * INTERVAL_LIMIT} "
             f"({result['latency'] / result['interval']:.2f} measured intervals)",
             result["latency"] <= 2 * INTERVAL_LIMIT),
        ]
        for text, passed in checks:
            print(f"{'PASS' if passed else 'FAIL'} {result['structure']}, feed buffer {result['feed_buffer']}: {text}")
            if not passed:
                failures.append(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
