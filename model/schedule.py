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

# Engine's choice register, then the MAC cell: operand register, two multiplier stages, combine,
# accumulate (irc_tile_engine.sv held_, irc_tile_mac_cell.sv)
MAC_LATENCY = 6
# Post lane: shift, round, combine, narrow, round, saturate registers (irc_tile_post_lane.sv)
NARROW_LATENCY = 6
# Post lane: shift, round and combine registers ahead of the magnitude output, then the engine's
# register of the gathered magnitudes (irc_tile_post_lane.sv, irc_tile_engine.sv scan_magnitude)
SCAN_DEPTH = 4
# Engine: the block shift is picked in the cycle that grants the lanes, and the job starts in the next
# (irc_tile_engine.sv CTX_GAIN)
SHIFT_PICK = 1
# Engine: two narrowing lanes, one entry each per cycle (irc_tile_engine.sv)
LANES = 2
# A lane job takes entries 0 and 1, then 2 and 3, in two cycles in a row, even when it has one or two
# entries (irc_tile_engine.sv job_pair)
LANE_CYCLES = 2
# A set takes its narrowed result into its registers a cycle after the result leaves the lanes, and its
# next step issues only then (irc_tile_engine.sv, the narrowed results)
RESULT_TAKE = 1
# Engine: an operation is chosen in one cycle, started in the next, and holds its set from the one after
# (irc_tile_engine.sv start_valid)
START_DELAY = 2
# Engine: a choice is made only every other cycle, so that it sees the state that the last start has set
# (irc_tile_engine.sv start_turn)
START_INTERVAL = 2
# Reciprocal square root: lookup and four two-stage multiplies, start to done (irc_tile_rsqrt.sv)
RSQRT_LATENCY = 15
# Bank port: request to the tile's input register, then the pair buffer (irc_tile_bank_port.sv)
BANK_READ_LATENCY = 5
# Engine: every operation but a covariance row takes its first pair of words into the set's registers
# in a cycle of its own, before its first product (irc_tile_engine.sv CTX_FETCH)
PAIR_FETCH = 1
# Bank wrapper: SRAM and data register, then the sequencer's root register (irc_bank.sv, irc_group_sequencer.sv)
FEEDER_READ_LATENCY = 3
# Bank wrapper: feeder request queue depth (irc_bank.sv)
FEEDER_QUEUE = 2
# Residual feeder: returned words held ahead of the root
FEEDER_BUFFER = 4
# Root register to the tile's input register, whose word is the head of an empty feed buffer (irc_tile.sv)
FEED_LATENCY = 1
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

# Buffers per slot in every tile
FEED_BUFFER = 16
RECEIVE_BUFFER = 8

# Words of one group on the feed bus
SNAP_WORDS = SNAPSHOTS // 2
CHAN_WORDS = 16
WCOL_WORDS = 2

# Bank words of one row, one solve column and one block L(J,K)
ROW_WORDS = 2
COLUMN_WORDS = 2
BLOCK_WORDS = 8

# A finished row or column stays in the lanes' output this many cycles before it must be read back
HOLD_CYCLES = 1

# Cycles without any move that count as a deadlock while a group is in the tiles
NO_PROGRESS_CYCLES = 3000

# Stall of the weight output starts this long after the chosen group's NOISE word
STALL_DELAY = 500

# Operation ranks within a group, the most urgent first
RANKS = {"diag": 0, "elim": 1, "upd": 2, "ftri": 3, "btri": 3, "fupd": 4, "bupd": 4, "cov": 5, "read": 6}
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
        self.size = {"covariance": covariance, "column": column, "shared": shared}
        self.free = dict(self.size)

    def take(self, pool, count):
        # Take covariance only from its own sets, columns from theirs and then the shared sets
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

    def can_take(self, pool, count):
        if pool == "covariance":
            return self.free["covariance"] >= count
        return self.free["shared"] >= count or pool == "column" and self.free["column"] >= count

    def give(self, parts):
        # A chained solve keeps its set, so check that no set is given back twice
        for pool, count in parts:
            self.free[pool] += count
            if self.free[pool] > self.size[pool]:
                raise RuntimeError(f"{pool} accumulators given back twice")

    def retake(self, parts):
        for pool, count in parts:
            self.free[pool] -= count


class Step:
    __slots__ = ("counts", "entries", "remaining", "kind", "narrow", "deps", "events", "phase", "done", "publish",
                 "word", "after", "ready", "by_term")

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
        self.after = None
        self.ready = None
        self.by_term = False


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


class Reads:
    # Reserved reads of one operation; a queued write can still push them back
    def __init__(self, group):
        self.group = group
        self.times = []

    def fetched(self, pair):
        return self.times[2 * pair + 1] + PAIR_FETCH

    def usable(self, pair):
        # A later pair is used from the pair buffer, once the first is in the set
        return max(self.times[2 * pair + 1], self.fetched(0))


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
            self.rows[i] = {"cov": False, "applied": 0, "busy": False, "bank": None, "final": False}
        self.events = {}
        self.diag_open = False
        self.store = {}
        self.chan = [0] * LAYERS
        self.column_bank = [None] * LAYERS
        self.forward_applied = [0] * LAYERS
        self.forward_busy = [False] * LAYERS
        self.y_done = [False] * LAYERS
        self.back_applied = [0] * LAYERS
        self.back_busy = [False] * LAYERS
        self.w_done = [False] * LAYERS
        self.w_finish = [None] * LAYERS
        self.fetched = {}
        self.next_result = 0
        self.next_send_row = 4 * j + 4
        self.row_out = {}
        self.y_queue = deque()
        self.send_queue = deque()
        self.relay_queue = deque()
        self.occupancy = {phase: 0.0 for phase in PHASES}
        self.waiting = 0.0
        self.issued = 0

    def cols(self, i):
        return min(i - 4 * self.tile.index + 1, 4)

    def stored(self, block, rows, now):
        # Rows of L(J,K) written to the slot's store by now
        times = self.store.get(block, [])
        return len(times) >= rows and all(time <= now for time in times[:rows])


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
        self.grant = [None, None]
        self.relay_credit = 1
        self.reserved = {}
        self.queue = []
        self.access_serial = 0
        self.feeder_queue = deque()
        self.feeder_backlog = deque()
        self.yield_seen = False
        self.bank_tile_cycles = 0
        self.bank_feeder_cycles = 0
        self.in_register = {}
        self.read_backs = []
        self.next_choice = 0

    def live_groups(self):
        return sorted(group for group in self.slot_group if group is not None and group in self.states)

    # Lanes and the rsqrt unit

    def reserve_lanes(self, ready, entries):
        # Give each job of up to four entries the first free cycles in a row, and return the last cycle
        cycle = ready
        for _ in range(-(-entries // (LANES * LANE_CYCLES))):
            while any(cycle + offset in self.lane_busy for offset in range(LANE_CYCLES)):
                cycle += 1
            for offset in range(LANE_CYCLES):
                self.lane_busy.add(cycle + offset)
            cycle += LANE_CYCLES
        return cycle - 1

    def step_done_time(self, step, last_issue):
        taken = NARROW_LATENCY + RESULT_TAKE
        if step.kind == "none":
            done = last_issue + 1
        elif step.kind == "row":
            done = self.reserve_lanes(last_issue + MAC_LATENCY, step.narrow) + taken
        elif step.kind == "column":
            done = self.reserve_lanes(last_issue + MAC_LATENCY + SHIFT_PICK, step.narrow) + taken
        else:
            scanned = self.reserve_lanes(last_issue + MAC_LATENCY, step.narrow) + SCAN_DEPTH + SHIFT_PICK
            done = self.reserve_lanes(scanned, step.narrow) + taken
        return done

    # Opening and closing operations

    def open(self, operation, parts):
        operation.parts = parts
        self.serial += 1
        operation.serial = self.serial
        self.ops.append(operation)

    def close(self, operation):
        self.accumulators.give(operation.parts)
        self.ops.remove(operation)
        operation.on_finish()

    # Bank port

    def reserve_reads(self, group, words):
        # Find where the reads would end if the younger group had reserved nothing
        now = self.sim.now
        count = sum(1 for cycle, (owner, _) in self.reserved.items() if cycle > now and owner.group <= group) + words
        cycle = now
        while count:
            cycle += 1
            if cycle % 4 != 3:
                count -= 1
        alone = cycle

        # Take the earliest free cycles but never the fourth of four, which a waiting feeder request may need
        reads = Reads(group)
        cycle = now + 1
        while len(reads.times) < words:
            if cycle % 4 != 3 and cycle not in self.reserved:
                self.reserved[cycle] = (reads, len(reads.times))
                reads.times.append(cycle + BANK_READ_LATENCY)
            cycle += 1
        self.sim.note_wait("reserved", reads.times[-1] - BANK_READ_LATENCY - alone)
        return reads

    def push_back(self, displaced, now):
        # Move a displaced read and the reserved reads right behind it on by one free cycle each
        cycle = now + 1
        while displaced is not None:
            if cycle % 4 != 3:
                displaced, self.reserved[cycle] = self.reserved.get(cycle), displaced
                reads, index = self.reserved[cycle]
                reads.times[index] = cycle + BANK_READ_LATENCY
            cycle += 1

    def read_back(self, group, words, callback):
        # A read-back of a finished row or column is chosen and started as an operation is, without a set
        self.read_backs.append((group, words, callback))

    def access(self, group, kind, words, callback=None):
        # Queue an access that takes free cycles, the older group's first
        self.access_serial += 1
        self.queue.append({"group": group, "serial": self.access_serial, "kind": kind, "words": words,
                           "callback": callback, "wait": 0})

    def bank_cycle(self, now):
        reserved = self.reserved.pop(now, None)
        blocked = self.yield_seen and now % 4 == 3

        # Queued writes of either group go ahead of every read, in the order queued, as in the bank port
        writes = [entry for entry in self.queue if entry["kind"] == "write"]
        if writes and not blocked:
            entry = min(writes, key=lambda item: item["serial"])
            if reserved is not None:
                self.push_back(reserved, now)
                reserved = None
        else:
            entry = None
        used = reserved is not None
        if used:
            for other in self.queue:
                if other["group"] < reserved[0].group:
                    other["wait"] += 1
        elif entry is None and not blocked and self.queue:
            entry = min(self.queue, key=lambda item: (item["group"], item["serial"]))
        if entry is not None:
            for other in self.queue:
                if other["group"] < entry["group"]:
                    other["wait"] += 1
            entry["words"] -= 1
            used = True
            if entry["words"] == 0:
                self.queue.remove(entry)
                self.sim.note_wait("queued", entry["wait"])
                if entry["callback"]:
                    latency = BANK_READ_LATENCY if entry["kind"] == "read" else 1
                    entry["callback"](now + latency)
        if used:
            self.bank_tile_cycles += 1
            self.sim.progress = now
        elif self.feeder_queue:
            request = self.feeder_queue.popleft()
            self.bank_feeder_cycles += 1
            self.sim.progress = now
            if request[0] == "read":
                self.sim.at(now + FEEDER_READ_LATENCY - 1, request[1])
            else:
                request[1]()
        self.yield_seen = bool(self.feeder_queue)


class Simulation:
    def __init__(self, cells, groups, accumulator_sets=(8, 8, 16), gap=0, stall=None, offer_credit="relay",
                 one_younger=True, log=True):
        self.cells = cells
        self.one_younger = one_younger
        self.groups = groups
        self.accumulator_sets = accumulator_sets
        self.gap = gap
        self.stall = stall
        self.stall_window = None
        self.offer_credit = offer_credit
        self.limit_cycles = 60000 + groups * (8000 + gap) + (stall[1] if stall else 0)
        self.log = log
        self.now = 0
        self.progress = 0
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
        self.feeder_bank = None
        self.offers = [deque() for _ in range(BLOCKS)]
        self.offer_peak = 0
        self.relay = None
        self.expected = None
        self.collected = 0
        self.out_buffer = deque()
        self.out_peak = 0
        self.noise_time = {}
        self.done_time = {}
        self.receive_peak = [0] * BLOCKS
        self.slot_free = [True, True]
        self.trace = {}
        self.waits = {"reserved": 0, "queued": 0}
        self.grant(0, BLOCKS - 1)
        self.stage(0, 0)
        self.stage(1, 0)

    def mark(self, group, name):
        self.trace.setdefault(group, {}).setdefault(name, self.now)

    def at(self, time, callback):
        self.timeline.setdefault(time, []).append(callback)

    def note_wait(self, kind, cycles):
        self.waits[kind] = max(self.waits[kind], cycles)

    def stalled(self):
        window = self.stall_window
        return window is not None and window[0] <= self.now < window[1]

    # Residual staging of a group in every bank

    def stage(self, group, start):
        # Space the inputs of successive groups by the idle gap
        if group > 0:
            start = max(start, self.staging_busy_until + self.gap)
        start = max(start, self.staging_busy_until)
        self.staging_busy_until = start + 16 * SNAP_WORDS
        pending = {"count": BLOCKS * 4 * SNAP_WORDS}

        def written():
            pending["count"] -= 1
            if pending["count"] == 0:
                self.staged[group] = self.now

        for pair in range(SNAP_WORDS):
            def push():
                for tile in self.tiles:
                    for _ in range(4):
                        tile.feeder_backlog.append(("write", written))
            self.at(start + 16 * (pair + 1), push)

    # Weight output

    def grant(self, group, block):
        self.expected = (group, block)
        self.collected = 0

        def deliver():
            self.tiles[block].grant[group % 2] = group
        self.at(self.now + RESULT_CREDIT_LATENCY, deliver)

    def result_beat(self, group, block, column):
        assert self.expected == (group, block), (self.expected, group, block)
        self.collected += 1
        self.out_buffer.append((group, block, column))
        self.out_peak = max(self.out_peak, len(self.out_buffer))
        if self.collected == LAYERS:
            self.mark(group, f"w{block} collected")

    def output_cycle(self):
        # Send one beat while wgt_ready is high
        now = self.now
        if not self.stalled() and self.out_buffer:
            group, block, column = self.out_buffer.popleft()
            self.progress = now
            if block == 0 and column == LAYERS - 1:
                self.done_time[group] = now + WEIGHT_LATENCY
                self.slot_free[group % 2] = True
                if self.log:
                    latency = self.done_time[group] - self.noise_time[group]
                    print(f"  group {group:2d} done at cycle {self.done_time[group]:6d}, latency {latency}")

        # Grant the next block once the last one has left the buffer
        if self.expected is not None and self.collected == LAYERS and not self.out_buffer:
            group, block = self.expected
            if block > 0:
                self.grant(group, block - 1)
            elif group + 1 < self.groups:
                self.grant(group + 1, BLOCKS - 1)
            else:
                self.expected = None

    def relay_beat(self, group, block, column):
        # Take the offer into the tile's register and return the relay credit at once
        self.offers[block].append((group, block, column))
        self.offer_peak = max(self.offer_peak, len(self.offers[block]))
        if self.offer_credit == "take":
            self.return_relay_credit(block)

    def return_relay_credit(self, block):
        source = self.tiles[block]

        def give():
            source.relay_credit += 1
        self.at(self.now + RESULT_CREDIT_LATENCY, give)

    # Feed root

    def send_word(self, word, tiles):
        slot = word[1] % 2
        for j in tiles:
            self.feed_credits[j][slot] -= 1
        self.progress = self.now

        def arrive():
            for k in tiles:
                buffer = self.tiles[k].feed[slot]
                buffer.append(list(word) + [False, False])
                self.feed_peak[slot] = max(self.feed_peak[slot], len(buffer))
        self.at(self.now + FEED_LATENCY, arrive)

    def credits_ok(self, tiles, slot, needed=1):
        return all(self.feed_credits[j][slot] >= needed for j in tiles)

    def feed_root(self):
        now = self.now

        # Send the second word of a relay right behind the first
        if self.relay is not None:
            group, block, column = self.relay
            self.send_word(("WCOL", group, block, 2 * column + 1), range(block))
            self.relay = None
            if self.offer_credit == "relay":
                self.return_relay_credit(block)
            return

        # Relay a held column first: the older group's, then the highest block's
        held = [register[0] for register in self.offers if register]
        if held:
            group, block, column = min(held, key=lambda entry: (entry[0], -entry[1]))
            if self.credits_ok(range(block), group % 2, WCOL_WORDS):
                self.offers[block].popleft()
                self.send_word(("WCOL", group, block, 2 * column), range(block))
                self.relay = (group, block, column)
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
                if self.stall is not None and self.stall[0] == group:
                    self.stall_window = (now + STALL_DELAY, now + STALL_DELAY + self.stall[1])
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
                    self.stream = None
            return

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

    def pending(self):
        # Work is pending while a group is in the tiles or a staged group waits for its slot
        if not all(self.slot_free) or self.out_buffer:
            return True
        return self.admitted < self.groups and self.admitted in self.staged

    def run(self):
        while len(self.done_time) < self.groups:
            now = self.now
            if now > self.limit_cycles:
                raise RuntimeError(f"no progress: {len(self.done_time)} of {self.groups} groups by cycle {now}")
            last = max(self.progress, self.stall_window[1] if self.stall_window else 0)
            if self.pending() and not self.stalled() and now - last > NO_PROGRESS_CYCLES:
                raise RuntimeError(f"no progress for {NO_PROGRESS_CYCLES} cycles at cycle {now}: "
                                   f"{len(self.done_time)} of {self.groups} groups done")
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
            self.output_cycle()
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
        order = sorted(self.done_time, key=lambda g: self.done_time[g])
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
            "receive": self.receive_peak,
            "feed": self.feed_peak,
            "offers": self.offer_peak,
            "out": self.out_peak,
            "waits": dict(self.waits),
            "in_order": order == sorted(order),
            "stall": self.stall_window,
            "done": dict(self.done_time),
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
        tile.receive[slot].append(list(beat))
        sim.receive_peak[j] = max(sim.receive_peak[j], len(tile.receive[slot]))
        sim.progress = now
        if j < BLOCKS - 1:
            forward_beat(sim, tile, beat, now + 1)

    for group in tile.live_groups():
        state = tile.states[group]
        slot = group % 2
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

    # Drop consumed words from the head and return their credits
    while buffer and buffer[0][4]:
        buffer.popleft()
        returned_feed_credit(sim, j, slot)
    if not buffer:
        return
    entry = buffer[0]
    kind, word = entry[0], entry[3]
    if kind == "NOISE":
        entry[4] = True
        tile.allowance[slot] = sum(36 - 4 * k for k in range(j))
        return

    # Write a CHAN word to the solve columns before it leaves the buffer
    if kind == "CHAN" and not entry[5]:
        entry[5] = True
        column = word // 2

        def written(time, entry=entry, column=column):
            entry[4] = True
            state.chan[column] += 1
            if state.chan[column] == COLUMN_WORDS:
                state.column_bank[column] = time
        tile.access(state.group, "write", 1, written)


def returned_feed_credit(sim, j, slot):
    def give():
        sim.feed_credits[j][slot] += 1
    sim.at(sim.now + FEED_CREDIT_LATENCY, give)


# Chain receive buffer

def receive_head(sim, tile, state, slot):
    buffer = tile.receive[slot]
    j = tile.index

    # Drop rows above this tile's block column
    while buffer and buffer[0][0] == "row" and buffer[0][3] < 4 * j:
        pop_beat(tile, slot)
    if not buffer:
        return
    beat = buffer[0]
    kind, source, index = beat[0], beat[2], beat[3]

    # Write a row of L(J,K) to its store before applying it
    if kind == "row" and index < 4 * j + 4 and len(beat) == 4:
        beat.append(True)
        times = state.store.setdefault(source, [])
        times.append(float("inf"))
        position = len(times) - 1

        def written(time, times=times, position=position):
            times[position] = time
        tile.access(state.group, "write", ROW_WORDS, written)


def pop_beat(tile, slot):
    tile.receive[slot].popleft()
    tile.free_slots[slot] += 1


# Candidate operations

def open_operations(sim, tile):
    now = sim.now
    if now < tile.next_choice:
        return
    candidates = []
    for group in tile.live_groups():
        state = tile.states[group]
        candidates.extend(candidate_operations(sim, tile, state, group % 2))
    for request in tile.read_backs:
        candidates.append((request[0], RANKS["read"], None, 0, request))
    candidates.sort(key=lambda item: (item[0], item[1]))
    for group, rank, pool, count, build in candidates:
        if pool is not None and not tile.accumulators.can_take(pool, count):
            continue

        # Hold the younger group to one operation's reads at a time, so the older one waits for at most those
        if sim.one_younger and rank != RANKS["cov"] and younger(sim, tile, group) \
                and any(reads.group == group for reads, _ in tile.reserved.values()):
            continue

        # Take the set now and start the operation, or queue the read-back, once the start is applied
        tile.next_choice = now + START_INTERVAL
        if pool is None:
            tile.read_backs.remove(build)
            sim.at(now + START_DELAY, lambda request=build: tile.access(request[0], "read", *request[1:]))
            return
        operation, commit = build()
        parts = tile.accumulators.take(pool, count)

        def start(operation=operation, parts=parts, commit=commit):
            tile.open(operation, parts)
            commit()
        sim.at(now + START_DELAY, start)
        return


def younger(sim, tile, group):
    return any(other < group and other not in sim.done_time for other in tile.live_groups())


def candidate_operations(sim, tile, state, slot):
    now = sim.now
    j = tile.index
    group = state.group
    found = []
    feed = [entry for entry in tile.feed[slot] if not entry[4]][:2]

    # Covariance row when its port's first word is at the head and no row of the group is still issuing.
    # The column store is shared, so the younger group's rows wait until the older group's last row is narrowed.
    issuing = any(op.name == "cov" and op.group == group and op.steps[-1].remaining for op in tile.ops)
    store_free = all(tile.states[other].rows[PORTS - 1]["cov"] for other in tile.live_groups() if other < group)
    if feed and feed[0][0] == "SNAP" and feed[0][3] == 0 and not issuing and store_free:
        port = feed[0][2]
        found.append((group, RANKS["cov"], "covariance", 4, lambda: build_covariance(sim, tile, state, port)))

    # Back chain update when both words of a column are at the head
    if len(feed) == 2 and feed[0][0] == "WCOL" and feed[0][3] % 2 == 0 and feed[1][0] == "WCOL":
        block = feed[0][2]
        column = feed[0][3] // 2
        bank = state.column_bank[column]
        panel = all(state.rows[i]["bank"] is not None and state.rows[i]["bank"] <= now
                    for i in range(4 * block, 4 * block + 4))
        if bank is not None and bank <= now and panel and state.y_done[column] and not state.back_busy[column] \
                and state.back_applied[column] == BLOCKS - 1 - block:
            found.append((group, RANKS["bupd"], "column", 4,
                          lambda block=block, column=column, first=feed[0], second=feed[1]:
                          build_back_update(sim, tile, state, block, column, first, second)))

    # Pivot or forward chain update from the receive head
    buffer = tile.receive[slot]
    if buffer:
        beat = buffer[0]
        kind, source, index = beat[0], beat[2], beat[3]
        if kind == "row" and index >= 4 * j:
            row = state.rows[index]
            needed = min(index - 4 * j, 4)
            ready = row["cov"] and not row["busy"] and row["applied"] == source and row["bank"] is not None \
                and row["bank"] <= now and state.stored(source, needed, now)
            if ready:
                found.append((group, RANKS["upd"], "shared", 4,
                              lambda source=source, index=index: build_update(sim, tile, state, slot, source, index)))
        if kind == "y":
            column = index
            bank = state.column_bank[column]
            if bank is not None and bank <= now and not state.forward_busy[column] \
                    and state.forward_applied[column] == source and state.stored(source, 4, now):
                found.append((group, RANKS["fupd"], "column", 4,
                              lambda source=source, column=column:
                              build_forward_update(sim, tile, state, slot, source, column)))

    # Diagonal block once its four rows are final and in the row panel
    if not state.diag_open and all(state.rows[i]["final"] and not state.rows[i]["busy"]
                                   and state.rows[i]["bank"] is not None and state.rows[i]["bank"] <= now
                                   for i in range(4 * j, 4 * j + 4)):
        found.append((group, RANKS["diag"], "shared", 8, lambda: build_diagonal(sim, tile, state)))

    # Row eliminations waiting in the bank, in index order
    if ("rm", 0) in state.events and state.events[("rm", 0)] <= now:
        for i in range(4 * j + 4, PORTS):
            row = state.rows[i]
            if row["final"] and not row["busy"] and i not in state.row_out and row["bank"] is not None \
                    and row["bank"] <= now:
                found.append((group, RANKS["elim"], "shared", 4,
                              lambda i=i: build_elimination(sim, tile, state, i)))
                break

    # Triangles of the solves
    if ("done",) in state.events and state.events[("done",)] <= now:
        for column in range(LAYERS):
            bank = state.column_bank[column]
            if not state.forward_busy[column] and not state.y_done[column] and state.forward_applied[column] == j \
                    and bank is not None and bank <= now:
                found.append((group, RANKS["ftri"], "column", 4,
                              lambda column=column: build_triangle(sim, tile, state, column, back=False)))
                break
        for column in range(LAYERS):
            bank = state.column_bank[column]
            if state.y_done[column] and not state.back_busy[column] and not state.w_done[column] \
                    and state.back_applied[column] == BLOCKS - 1 - j and bank is not None and bank <= now:
                found.append((group, RANKS["btri"], "column", 4,
                              lambda column=column: build_triangle(sim, tile, state, column, back=True)))
                break
    return found


# Operation builders: each returns the operation and the commit run once it has accumulators

def build_covariance(sim, tile, state, port):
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

        # Narrow the row into the row panel
        def written(time):
            row["bank"] = time
            row["final"] = j == 0
        tile.access(state.group, "write", ROW_WORDS, written)

    operation = Operation("cov", state.group, steps, finish, port)
    return operation, lambda: None


def build_update(sim, tile, state, slot, source, index):
    j = tile.index
    row = state.rows[index]
    cols = state.cols(index)
    later = index >= 4 * j + 4
    offset = index - 4 * j
    last = source == j - 1
    merged = later and last and ("rm", 0) in state.events and state.events[("rm", 0)] <= sim.now
    update = Step([4] * cols, "row", cols, "pivot")
    steps = [update]
    if merged:
        steps += row_elimination_steps("diagonal", [update])

    def finish():
        row["busy"] = False
        row["applied"] += 1
        if merged:
            finish_elimination(sim, tile, state, index)
            return
        row["bank"] = None

        # Write the updated row back to the row panel
        def written(time):
            row["bank"] = time
            row["final"] = last
        tile.access(state.group, "write", ROW_WORDS, written)

    def commit():
        row["busy"] = True
        pop_beat(tile, slot)

        # Reserve the row and L(J,K); entry c needs the row and row c of L(J,K). A diagonal row takes
        # its own row of L(J,K) from the beat, so it reads only the rows above it.
        if later:
            reads = tile.reserve_reads(state.group, ROW_WORDS + BLOCK_WORDS)
            update.ready = lambda c: reads.usable(c + 1)
        else:
            reads = tile.reserve_reads(state.group, ROW_WORDS + 2 * offset)
            update.ready = lambda c: reads.usable(c + 1) if c < offset else reads.fetched(0)

    operation = Operation("upd", state.group, steps, finish)
    return operation, commit


def build_diagonal(sim, tile, state):
    steps = diagonal_steps()

    def finish():
        state.events[("done",)] = sim.now
        sim.mark(state.group, f"diag{tile.index}")

    def commit():
        state.diag_open = True

        # Reserve the four rows: the first pivot needs row 0, the scales all of them
        reads = tile.reserve_reads(state.group, 4 * ROW_WORDS)
        steps[0].after = lambda: reads.fetched(0)
        steps[1].after = lambda: reads.fetched(3)

    return Operation("diag", state.group, steps, finish), commit


def build_elimination(sim, tile, state, index):
    row = state.rows[index]
    steps = row_elimination_steps("diagonal")

    def finish():
        row["busy"] = False
        finish_elimination(sim, tile, state, index)

    def commit():
        row["busy"] = True
        reads = tile.reserve_reads(state.group, ROW_WORDS)
        steps[0].after = lambda: reads.fetched(0)

    return Operation("elim", state.group, steps, finish), commit


def finish_elimination(sim, tile, state, index):
    # Write the finished row once and queue it for the chain
    row = state.rows[index]
    row["bank"] = None
    item = {"beat": ["row", state.group, tile.index, index], "finish": sim.now, "written": None,
            "credit": False, "data": None}
    state.row_out[index] = item
    if index == PORTS - 1:
        sim.mark(state.group, f"row31 of {tile.index}")

    def written(time):
        row["bank"] = time
        item["written"] = time
    tile.access(state.group, "write", ROW_WORDS, written)


def write_column(tile, state, column, then=None):
    # Write M back to the solve column; the next operation on it waits for the write
    state.column_bank[column] = None

    def written(time):
        state.column_bank[column] = time
        if then:
            then(time)
    tile.access(state.group, "write", COLUMN_WORDS, written)


def build_forward_update(sim, tile, state, slot, source, column):
    step = Step([4, 4, 4, 4], "chain", 4, "forward")

    def finish():
        state.forward_busy[column] = False
        state.forward_applied[column] += 1
        write_column(tile, state, column)
        if state.forward_applied[column] == tile.index and ("done",) in state.events \
                and state.events[("done",)] <= sim.now:
            chain_triangle(sim, tile, state, column, False, operation.parts)

    def commit():
        state.forward_busy[column] = True
        state.column_bank[column] = None
        pop_beat(tile, slot)

        # Reserve M, then L(J,K), row r's two words for entry r
        reads = tile.reserve_reads(state.group, COLUMN_WORDS + BLOCK_WORDS)
        step.ready = lambda r: reads.usable(r + 1)

    operation = Operation("fupd", state.group, [step], finish)
    return operation, commit


def build_back_update(sim, tile, state, block, column, first, second):
    step = Step([4, 4, 4, 4], "chain", 4, "back")

    def finish():
        state.back_busy[column] = False
        state.back_applied[column] += 1
        write_column(tile, state, column)
        if state.back_applied[column] == BLOCKS - 1 - tile.index:
            chain_triangle(sim, tile, state, column, True, operation.parts)

    def commit():
        state.back_busy[column] = True
        state.column_bank[column] = None
        first[4] = True
        second[4] = True

        # Reserve M, then L(I,J) from the row panel. Row m of L(I,J) gives every entry its product m,
        # so each entry's next product waits for the next row.
        reads = tile.reserve_reads(state.group, COLUMN_WORDS + BLOCK_WORDS)
        step.ready = lambda r: reads.usable(r + 1)
        step.by_term = True

    operation = Operation("bupd", state.group, [step], finish)
    return operation, commit


def build_triangle(sim, tile, state, column, back, chained=False):
    steps = triangle_steps("back" if back else "forward", back)
    busy = state.back_busy if back else state.forward_busy

    def finish():
        busy[column] = False
        if back:
            state.w_done[column] = True
            state.w_finish[column] = sim.now
            if tile.index > 0:
                state.relay_queue.append(column)
            if all(state.w_done):
                sim.mark(state.group, f"w{tile.index} solved")
            write_column(tile, state, column)
            return
        state.y_done[column] = True
        if all(state.y_done):
            sim.mark(state.group, f"y{tile.index} solved")
        if tile.index == BLOCKS - 1:
            write_column(tile, state, column)
            chain_triangle(sim, tile, state, column, True, operation.parts)
            return
        item = {"beat": ["y", state.group, tile.index, column], "finish": sim.now, "written": None,
                "credit": False, "data": None}
        state.y_queue.append(item)
        write_column(tile, state, column, lambda time: item.__setitem__("written", time))

    def commit():
        busy[column] = True
        if chained:
            return
        state.column_bank[column] = None
        reads = tile.reserve_reads(state.group, COLUMN_WORDS)
        steps[0].after = lambda: reads.fetched(0)

    operation = Operation("btri" if back else "ftri", state.group, steps, finish)
    return operation, commit


def chain_triangle(sim, tile, state, column, back, parts):
    # Go on into the column's triangle in the same set, with the column still in place and no reads
    operation, commit = build_triangle(sim, tile, state, column, back, chained=True)
    tile.accumulators.retake(parts)
    tile.open(operation, parts)
    commit()


# Issue of products

def step_ready(tile, operation, step, now):
    if step.done is not None or step.remaining == 0 and step.kind != "rsqrt":
        return False
    if step.after is not None and step.after() > now:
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
            # Issue one product per entry whose bank words are in, each in the cell that holds its accumulator
            for position, count in enumerate(step.counts):
                if slots == 0:
                    break
                if step.ready is not None and count:
                    pair = len(step.counts) - count if step.by_term else position
                    if step.ready(pair) > now:
                        continue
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
        sim.progress = now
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

def fill_send_queue(state):
    # Queue finished rows in index order, then the y columns
    while state.next_send_row < PORTS and state.next_send_row in state.row_out:
        state.send_queue.append(state.row_out[state.next_send_row])
        state.next_send_row += 1
    if state.next_send_row == PORTS:
        while state.y_queue:
            state.send_queue.append(state.y_queue.popleft())


def send_own(sim, tile, forwarded):
    j = tile.index
    if j == BLOCKS - 1:
        return
    now = sim.now
    sent = forwarded
    for group in tile.live_groups():
        slot = group % 2
        state = tile.states[group]
        fill_send_queue(state)
        queue = state.send_queue

        # Give a credit to the next two items; one that has left the lanes is read back from the bank
        for item in list(queue)[:2]:
            if item["credit"]:
                continue
            if tile.down[slot] == 0:
                break
            if now <= item["finish"] + HOLD_CYCLES:
                item["credit"] = True
                item["data"] = now
            elif item["written"] is not None and item["written"] <= now:
                item["credit"] = True
                tile.read_back(group, ROW_WORDS, lambda time, item=item: item.__setitem__("data", time))
            else:
                break
            tile.down[slot] -= 1

        # Send the head in a cycle without a forwarded beat
        if sent or not queue:
            continue
        head = queue[0]
        if head["credit"] and head["data"] is not None and head["data"] <= now:
            queue.popleft()
            sent = True
            target = sim.tiles[j + 1]
            beat = head["beat"]
            sim.progress = now
            sim.at(now + 1 + CHAIN_HOP[j], lambda beat=beat: arrive_beat(sim, target, beat))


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


def column_data(tile, state, column, kind, now):
    # A column is at hand in the cycle it leaves the lanes; later it is read back from the bank
    if now <= state.w_finish[column] + HOLD_CYCLES:
        return True
    key = (kind, column)
    time = state.fetched.get(key)
    if time is not None:
        return time <= now
    bank = state.column_bank[column]
    if key not in state.fetched and bank is not None and bank <= now:
        state.fetched[key] = None
        tile.read_back(state.group, COLUMN_WORDS, lambda t: state.fetched.__setitem__(key, t))
    return False


def send_result(sim, tile):
    j = tile.index
    now = sim.now

    # Offer the older group's next finished column while the relay credit is here
    offer = None
    if j > 0 and tile.relay_credit:
        for group in tile.live_groups():
            state = tile.states[group]
            if state.relay_queue:
                column = state.relay_queue[0]
                if column_data(tile, state, column, "offer", now):
                    offer = (state, column)
                break

    # Output beat of a granted block, column by column
    output = None
    for slot in (0, 1):
        group = tile.grant[slot]
        if group is None or group not in tile.states:
            continue
        state = tile.states[group]
        column = state.next_result

        # Read the next column back while this one goes
        if column + 1 < LAYERS and state.w_done[column + 1]:
            column_data(tile, state, column + 1, "output", now)
        if column < LAYERS and state.w_done[column] and column_data(tile, state, column, "output", now):
            output = (state, column, slot)
            break

    # Send the offer first when both are ready
    if offer is not None:
        state, column = offer
        state.relay_queue.popleft()
        tile.relay_credit -= 1
        group = state.group
        sim.at(now + RESULT_LATENCY, lambda: sim.relay_beat(group, j, column))
        return
    if output is not None:
        state, column, slot = output
        state.next_result += 1
        if state.next_result == LAYERS:
            tile.grant[slot] = None
        group = state.group
        sim.at(now + RESULT_LATENCY, lambda: sim.result_beat(group, j, column))


# Report

def run(cells, groups, accumulator_sets=(8, 8, 16), feed_buffer=16, gap=0, stall=None, offer_credit="relay",
        one_younger=True, log=True):
    global FEED_BUFFER
    FEED_BUFFER = feed_buffer
    if log:
        extra = f", idle gap {gap}" if gap else ""
        extra += f", output stalled {stall[1]} cycles at group {stall[0]}" if stall else ""
        print(f"simulating N = {cells}, {groups} groups, accumulators {accumulator_sets}, "
              f"feed buffer {feed_buffer} words a slot, relay credit on {offer_credit}, "
              f"{'one' if one_younger else 'any number of'} younger reservations{extra}")
    simulation = Simulation(cells, groups, accumulator_sets, gap, stall, offer_credit, one_younger, log=log)
    result = simulation.run()
    result["feed_buffer"] = feed_buffer
    result["offer_credit"] = offer_credit
    result["one_younger"] = one_younger
    return result


def busiest(result):
    return max(sum(entry[0].values()) for entry in result["occupancy"])


def print_result(result):
    cells = result["cells"]
    print(f"N = {cells}, feed buffer {result['feed_buffer']}, relay credit on {result['offer_credit']}: "
          f"interval {result['interval']:.0f} cycles (from {result['interval_low']} to {result['interval_high']}), "
          f"interval*N {result['interval'] * cells:.0f}, latency {result['latency']} cycles "
          f"(mean {result['latency_mean']:.0f})")
    print(f"{'tile':>4} " + " ".join(f"{phase[:10]:>10}" for phase in PHASES)
          + f" {'total':>7} {'issue':>7} {'wait':>5} {'bank':>6} {'feeder':>6} {'recv':>4}")
    for j in range(BLOCKS):
        table, issued, waiting = result["occupancy"][j]
        total = sum(table.values())
        bank, feeder = result["bank"][j]
        print(f"{j:>4} " + " ".join(f"{table[phase]:>10.0f}" for phase in PHASES)
              + f" {total:>7.0f} {issued:>7.0f} {waiting:>5.0f} {100 * bank:>5.1f}% {100 * feeder:>5.1f}% "
              f"{result['receive'][j]:>4}")
    print(f"feed buffer peak per slot: {result['feed']}; offer register peak: {result['offers']}; "
          f"weight output buffer peak: {result['out']}")
    print(f"worst wait of an older-group access for the younger group: reserved reads "
          f"{result['waits']['reserved']} cycles, queued accesses {result['waits']['queued']} cycles")
    covariance, factorization, back = result["breakdown"]
    print(f"latency of one group: covariance broadcast {covariance}, factorization and forward to y(7) "
          f"{factorization}, back chain {back}")
    print()


def robustness_failures(cells, groups, gap=0, stall=None, offer_credit="relay", log=False):
    # Run a gapped or stalled workload and check that every group leaves, in order
    try:
        result = run(cells, groups, gap=gap, stall=stall, offer_credit=offer_credit, log=log)
    except RuntimeError as error:
        return [f"N = {cells}, gap {gap}, stall {stall}: {error}"], None
    failures = []
    if not result["in_order"]:
        failures.append(f"N = {cells}, gap {gap}, stall {stall}: groups left out of order")
    return failures, result


def self_test():
    # Run short workloads and return the failures found
    failures = []
    mismatches = plan_mismatches()
    if mismatches:
        failures.append(f"plan MAC table differs at tiles {mismatches}")
    for cells, stall in ((1, None), (3, (1, 2000))):
        text = f", weight output stalled {stall[1]} cycles from group {stall[0]}" if stall else ""
        print(f"schedule self-test: N = {cells}, 3 groups{text}")
        found, result = robustness_failures(cells, 3, stall=stall)
        failures.extend(found)
        if result is None:
            continue
        for j in range(BLOCKS):
            issued = result["occupancy"][j][1] * cells
            if abs(issued - PLAN[j]) > 0.5:
                failures.append(f"N = {cells}: tile {j} issued {issued:.0f} products, plan {PLAN[j]}")
        if max(result["feed"]) > FEED_BUFFER or max(result["receive"]) > RECEIVE_BUFFER:
            failures.append(f"N = {cells}: a buffer overflowed")

        # Check that the stall held a group back
        if stall and not any(time >= result["stall"][1] for time in result["done"].values()):
            failures.append("stalled output: no group waited for the stall to end")

    # Separate the inputs by an idle gap longer than a group, so a grant precedes its NOISE word
    print("schedule self-test: N = 3, 2 groups, idle gap 5000 cycles")
    found, _ = robustness_failures(3, 2, gap=5000)
    failures.extend(found)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cycle schedule of the second-revision throughput structure")
    parser.add_argument("--cells", type=int, nargs="*", default=[1, 2, 3], help="MAC cells per tile")
    parser.add_argument("--groups", type=int, default=16, help="groups sent back to back")
    parser.add_argument("--feed-buffer", type=int, default=FEED_BUFFER, help="feed buffer words per slot")
    parser.add_argument("--offer-credit", choices=["take", "relay"], default="relay",
                        help="the weight output returns a relay credit when it takes the offer or when it relays it")
    parser.add_argument("--any-younger", action="store_true",
                        help="let the younger group start operations with reads while its earlier reads are reserved")
    parser.add_argument("--gap", type=int, default=0, help="idle cycles between the inputs of two groups")
    parser.add_argument("--stall", type=int, nargs=2, metavar=("GROUP", "CYCLES"), default=None,
                        help="hold wgt_ready low for CYCLES, from shortly after GROUP's NOISE word")
    parser.add_argument("--robustness", action="store_true",
                        help="run idle gaps of 0, 1, 2, 3 and 10000 cycles and a 20000-cycle output stall")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless N = 1 meets the specification's limits")
    parser.add_argument("--self-test", action="store_true", help="run the short self-test only")
    arguments = parser.parse_args()

    if arguments.self_test:
        failures = self_test()
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"schedule self-test: {'PASS' if not failures else 'FAIL'}")
        return 1 if failures else 0

    if arguments.robustness:
        failures = []
        for cells in arguments.cells:
            for gap in (0, 1, 2, 3, 10000):
                print(f"N = {cells}, 5 groups, idle gap {gap}")
                found, result = robustness_failures(cells, 5, gap=gap, offer_credit=arguments.offer_credit)
                failures.extend(found)
                if result is not None:
                    print(f"  done at {[result['done'][g] for g in sorted(result['done'])]}, "
                          f"{'in order' if result['in_order'] else 'OUT OF ORDER'}")
            print(f"N = {cells}, 6 groups, output stalled 20000 cycles from group 2")
            found, result = robustness_failures(cells, 6, stall=(2, 20000), offer_credit=arguments.offer_credit)
            failures.extend(found)
            if result is not None:
                print(f"  done at {[result['done'][g] for g in sorted(result['done'])]}, "
                      f"{'in order' if result['in_order'] else 'OUT OF ORDER'}, "
                      f"weight output buffer peak {result['out']}")
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"robustness: {'PASS' if not failures else 'FAIL'}")
        return 1 if failures else 0

    mismatches = plan_mismatches()
    print(f"plan MAC table: {BLOCKS - len(mismatches)} of {BLOCKS} tiles match")

    # Run the requested settings, or only N = 1 for the check
    cells_list = [1] if arguments.check else arguments.cells
    results = []
    for cells in cells_list:
        result = run(cells, arguments.groups, feed_buffer=arguments.feed_buffer, gap=arguments.gap,
                     stall=tuple(arguments.stall) if arguments.stall else None,
                     offer_credit=arguments.offer_credit, one_younger=not arguments.any_younger)
        print_result(result)
        results.append(result)

    print("summary")
    print(f"{'N':>2} {'interval':>8} {'x N':>6} {'latency':>7} {'mean':>5} {'busiest':>7} {'bank':>6} "
          f"{'feeder':>6} {'older wait':>10}")
    for result in results:
        bank = max(entry[0] for entry in result["bank"])
        feeder = max(entry[1] for entry in result["bank"])
        print(f"{result['cells']:>2} {result['interval']:>8.0f} {result['interval'] * result['cells']:>6.0f} "
              f"{result['latency']:>7} {result['latency_mean']:>5.0f} {busiest(result):>7.0f} "
              f"{100 * bank:>5.1f}% {100 * feeder:>5.1f}% {result['waits']['reserved']:>10}")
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
            print(f"{'PASS' if passed else 'FAIL'} feed buffer {result['feed_buffer']}: {text}")
            if not passed:
                failures.append(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
