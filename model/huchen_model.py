#!/usr/bin/env python3
# Huchen-GE reference model

import argparse
import random
import sys
from collections import deque

MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1
WINDOW = 512
HASH_BANK_RESET = (0x108421, 0x210842, 0x021084, 0x042108, 0x084210)
HASH_CH_RESET = (0x249249, 0x092492, 0x124924)

# Time is counted in ninths of a nanosecond, so both periods are integers.
CORE_PERIOD = 10
CH_PERIOD = 9

# Pipeline depths in clk_core cycles
LANE_DELAY = 3
REQUEST_STRIP = 3
REQUEST_CREDIT_DELAY = 3
RETURN_STRIP = 3
RETURN_CREDIT_DELAY = 3
PREFIX_CYCLES = 2
SCATTER_TAIL = 2

# Channel model and drain sizes, in clk_ch cycles and entries
CHANNEL_LATENCY = 24
FLAG_LOW_CYCLES = 16
ELEMENT_BUFFER = 32
PENDING_FIFO = 64
ELEMENT_FIFO = 8
MERGE_LIMIT = 5
HELD_DEPTH = 4
REQUEST_QUEUE = 16
LANE_QUEUE = 8
RETURN_QUEUE = 8
STORE_ENTRIES = 128

# Register stages that a shorter pipeline can drop, one cycle each
TRIMS = ("lane", "strip", "prefix", "tail", "return", "pending", "free")
CHOICES = ("part", "oldest", "head")


class ModelError(Exception):
    pass


def parity(value):
    return value.bit_count() & 1


def memory_word(byte_address):
    word = ((byte_address >> 3) + 0x9E3779B97F4A7C15) & MASK64
    word = ((word ^ (word >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    word = ((word ^ (word >> 27)) * 0x94D049BB133111EB) & MASK64
    return word ^ (word >> 31)


class Settings:
    def __init__(self, base=0, hash_bank=HASH_BANK_RESET, hash_ch=HASH_CH_RESET):
        self.base = base & MASK40 & ~7
        self.hash_bank = tuple(hash_bank)
        self.hash_ch = tuple(hash_ch)

    def map_index(self, index):
        address = (self.base + 8 * index) & MASK40
        granule = address >> 5
        row = granule >> 13
        bank = (granule >> 5) & 31
        channel = (granule >> 10) & 7
        for bit, mask in enumerate(self.hash_bank):
            bank ^= parity(row & mask) << bit
        for bit, mask in enumerate(self.hash_ch):
            channel ^= parity(row & mask) << bit
        return channel, row, bank, granule & 31, (address >> 3) & 3

    def byte_address(self, channel, local_address, element):
        # Undo the hash from the channel side, as the memory behind the controller sees it
        row = local_address >> 10
        bank = (local_address >> 5) & 31
        column = local_address & 31
        for bit, mask in enumerate(self.hash_bank):
            bank ^= parity(row & mask) << bit
        for bit, mask in enumerate(self.hash_ch):
            channel ^= parity(row & mask) << bit
        granule = (row << 13) | (channel << 10) | (bank << 5) | column
        return (granule << 5) | (element << 3)

    def expected(self, index):
        return memory_word((self.base + 8 * index) & MASK40)


class Host:
    def __init__(self, beats=None, rng=None):
        self.beats = deque(beats) if beats is not None else None
        self.rng = rng

    def offer(self):
        if self.beats is None:
            return [self.rng.getrandbits(32) for _ in range(8)]
        if self.beats:
            return self.beats[0]
        return None

    def taken(self):
        if self.beats is not None:
            self.beats.popleft()


class Stats:
    def __init__(self):
        self.reads = 0
        self.merged_entries = 0
        self.batches = 0
        self.batch_entries = 0
        self.bank_wait_cycles = 0
        self.drain_idle_cycles = 0
        self.drain_cycles = 0
        self.close_reasons = {"full": 0, "row": 0, "age": 0, "idle": 0}
        self.closed_waiting = 0
        self.closed_most = 0
        self.fresh_delays = {}


# Channel controller as the testbench models it, with ch_req_ready always 1
class Channel:
    def __init__(self, number, settings, errors):
        self.number = number
        self.settings = settings
        self.errors = errors
        self.low_until = [-1] * 32
        self.open_row = [None] * 32
        self.returns = deque()

    def flag(self, bank, cycle):
        return cycle > self.low_until[bank]

    def accept(self, request, cycle):
        address = request["address"]
        if parity(request["word"]) or request["word"] & 0xFFFFFFFF != address:
            self.errors.append(f"channel {self.number}: bad request word {request['word']:#014x}")
        bank = (address >> 5) & 31
        row = address >> 10
        if request["open"]:
            if not self.flag(bank, cycle):
                self.errors.append(f"channel {self.number}: open_row to bank {bank} with its flag low, cycle {cycle}")
            if self.open_row[bank] is not None:
                self.errors.append(f"channel {self.number}: open_row to bank {bank} with row still open")
            self.open_row[bank] = row
        elif self.open_row[bank] != row:
            self.errors.append(f"channel {self.number}: read of bank {bank} row {row:#x} not open")
        if request["close"]:
            self.open_row[bank] = None
            self.low_until[bank] = cycle + FLAG_LOW_CYCLES
        data = [memory_word(self.settings.byte_address(self.number, address, element)) for element in range(4)]
        self.returns.append((cycle + CHANNEL_LATENCY, data))


class Partition:
    def __init__(self, number, model):
        self.number = number
        self.model = model
        self.row_slots = model.row_slots
        self.parts = model.bucket_parts
        self.part_size = STORE_ENTRIES // self.parts
        self.stats = model.stats

        # north ports
        self.arriving = deque()
        self.request_queue = deque()
        self.out_credits = 0
        self.credit_arrivals = deque()

        # fill
        self.open_batch = []
        self.open_since = 0
        self.row_table = [[] for _ in range(32)]
        self.closed = deque()

        # scatter
        self.scatter_jobs = []
        self.read_free_at = 0
        self.part_owner_core = [True] * self.parts
        self.handoff_toggle = [0] * self.parts
        self.descriptor = [None] * self.parts
        self.release_sync = [[0, 0] for _ in range(self.parts)]
        self.release_seen = [0] * self.parts
        self.batch_number = 0

        # clk_ch side
        self.channel = Channel(number, model.settings, model.errors)
        self.ch_cycle = 0
        self.handoff_sync = [[0, 0] for _ in range(self.parts)]
        self.handoff_seen = [0] * self.parts
        self.release_toggle = [0] * self.parts
        self.halves = []
        self.busy = [False] * 32
        self.busy_close_at = [None] * 32
        self.chosen = None
        self.armed = None
        self.current = None
        self.read_data = None
        self.run = []
        self.run_first = False
        self.run_index = 0
        self.held = []
        self.gather_left = 0
        self.flag_seen = [True] * 32
        self.fresh = set()
        self.fresh_chosen = None
        self.rose_at = {}
        self.issue_queue = deque()
        self.request_register = None
        self.element_credits = ELEMENT_BUFFER
        self.pending = deque()
        self.element_buffer = deque()

        # element FIFO
        self.fifo = deque()
        self.fifo_write = 0
        self.fifo_read = 0
        self.write_sync = [0, 0]
        self.read_sync = [0, 0]

    # clk_core side

    def core_step(self, cycle):
        model = self.model

        # take requests and credits off the strip
        while self.arriving and self.arriving[0][0] <= cycle:
            self.request_queue.append(self.arriving.popleft()[1])
            if len(self.request_queue) > REQUEST_QUEUE:
                raise ModelError(f"partition {self.number}: request queue overflow")
        while self.credit_arrivals and self.credit_arrivals[0] <= cycle:
            self.credit_arrivals.popleft()
            self.out_credits += 1

        # send one element to the top
        visible = self.write_sync[1]
        self.write_sync[1] = self.write_sync[0]
        self.write_sync[0] = self.fifo_write
        if self.fifo_read < visible and self.out_credits > 0:
            element = self.fifo.popleft()
            self.fifo_read += 1
            self.out_credits -= 1
            model.top.return_strip[self.number].append((cycle + model.return_strip, element))

        # see releases of bucket-store parts
        for part in range(self.parts):
            sync = self.release_sync[part]
            visible = sync[1]
            sync[1] = sync[0]
            sync[0] = self.release_toggle[part]
            if visible != self.release_seen[part]:
                self.release_seen[part] = visible
                self.part_owner_core[part] = True

        # hand off scattered batches
        for job in [job for job in self.scatter_jobs if cycle >= job["handoff_at"]]:
            self.scatter_jobs.remove(job)
            part = job["parts"][0]
            self.descriptor[part] = job
            self.handoff_toggle[part] ^= 1

        # start the scatter of the oldest closed batch
        if self.closed and self.scatter_can_start(cycle):
            needed = -(-len(self.closed[0]) // self.part_size)
            free_parts = [part for part in range(self.parts) if self.part_owner_core[part]]
            if len(free_parts) >= needed:
                batch = self.closed.popleft()
                for part in free_parts[:needed]:
                    self.part_owner_core[part] = False
                self.start_scatter(batch, free_parts[:needed], cycle)

        # fill and close rules
        self.fill(cycle)

    # With overlap the prefix sum of the next batch runs under the staging reads of the last one.
    def scatter_can_start(self, cycle):
        if self.model.overlap:
            return self.read_free_at - cycle <= self.model.prefix_cycles
        return not self.scatter_jobs

    def start_scatter(self, batch, parts, cycle):
        model = self.model
        buckets = {}
        for slot, request in batch:
            buckets.setdefault((request[3], slot), []).append(request)
            model.mark(request[0], "scatter", cycle)
        length = len(batch)
        self.batch_number += 1
        read_start = max(cycle + model.prefix_cycles, self.read_free_at)
        self.read_free_at = read_start + length
        self.scatter_jobs.append({
            "parts": parts,
            "order": self.batch_number,
            "buckets": buckets,
            "length": length,
            "staging_free_at": read_start + length,
            "handoff_at": read_start + length + model.scatter_tail,
        })
        self.stats.batches += 1
        self.stats.batch_entries += length

    def scatter_idle(self, cycle):
        return self.scatter_can_start(cycle) and not self.closed and any(self.part_owner_core)

    def close_batch(self, reason, cycle):
        for slot, request in self.open_batch:
            self.model.mark(request[0], "closed", cycle)
        self.closed.append(self.open_batch)
        self.open_batch = []
        self.row_table = [[] for _ in range(32)]
        self.stats.close_reasons[reason] += 1

    # The window close is an upper bound: it sees the top's free count with no delay.
    def age_limit(self):
        if self.model.window_close and self.model.top.free < self.model.window_close:
            return 12
        return self.model.age_limit

    def fill(self, cycle):
        model = self.model
        batch_limit = 64 if model.span else min(64, self.part_size)
        if model.close_size:
            batch_limit = min(batch_limit, model.close_size)

        # With the closed-batch store full the open batch stays open and keeps filling.
        held = model.staging_ring and model.closed_limit and len(self.closed) >= model.closed_limit
        self.stats.closed_waiting += len(self.closed)
        self.stats.closed_most = max(self.stats.closed_most, len(self.closed))
        if self.open_batch and not held:
            if len(self.open_batch) >= batch_limit:
                self.close_batch("full", cycle)
            elif cycle - self.open_since >= self.age_limit():
                self.close_batch("age", cycle)
            elif self.scatter_idle(cycle):
                self.close_batch("idle", cycle)
        if not self.request_queue:
            return
        request = self.request_queue[0]
        row, bank = request[2], request[3]
        slots = self.row_table[bank]
        if row in slots:
            slot = slots.index(row)
        elif len(slots) < self.row_slots:
            slot = len(slots)
        else:
            if self.open_batch:
                if held:
                    return
                self.close_batch("row", cycle)
            slot = 0
        if len(self.open_batch) >= batch_limit:
            return
        reading = [job for job in self.scatter_jobs if cycle < job["staging_free_at"]]
        if model.staging_ring:
            # As a ring the staging buffer holds any number of batches in its 128 entries.
            used = len(self.open_batch) + sum(len(batch) for batch in self.closed) + sum(job["length"] for job in reading)
            if used >= STORE_ENTRIES:
                return
        elif not self.open_batch and len(self.closed) + len(reading) >= 2:
            return
        if not self.open_batch:
            self.open_since = cycle
        if slot == len(self.row_table[bank]):
            self.row_table[bank].append(row)
        self.open_batch.append((slot, request))
        self.request_queue.popleft()
        model.mark(request[0], "staging", cycle)
        self.model.top.request_credit_return(self.number, cycle + REQUEST_CREDIT_DELAY)

    # clk_ch side

    def core_time(self, cycle):
        return (self.model.phase[self.number] + cycle * CH_PERIOD) / CORE_PERIOD

    def mark_entries(self, entries, event, cycle):
        if self.model.trace is not None:
            for entry in entries:
                self.model.mark(entry[0], event, self.core_time(cycle))

    def ch_step(self):
        cycle = self.ch_cycle
        self.ch_cycle += 1
        channel = self.channel

        # accept the request register
        if self.request_register is not None:
            channel.accept(self.request_register, cycle)
            self.mark_entries(self.request_register["elements"], "channel", cycle)
            if self.request_register["close"]:
                self.busy_close_at[(self.request_register["address"] >> 5) & 31] = cycle
            self.request_register = None

        # take read data and split it into the element buffer
        while channel.returns and channel.returns[0][0] + self.model.pop_delay <= cycle:
            data = channel.returns.popleft()[1]
            if not self.pending:
                raise ModelError(f"partition {self.number}: read data without a pending entry")
            for seq, element in self.pending.popleft():
                self.element_buffer.append((seq, data[element]))
                self.model.mark(seq, "buffer", self.core_time(cycle))

        # move one element into the FIFO
        visible = self.read_sync[1]
        self.read_sync[1] = self.read_sync[0]
        self.read_sync[0] = self.fifo_read
        if self.element_buffer and self.fifo_write - visible < ELEMENT_FIFO:
            self.fifo.append(self.element_buffer.popleft())
            self.fifo_write += 1
            self.element_credits += 1
        if len(self.element_buffer) > ELEMENT_BUFFER:
            raise ModelError(f"partition {self.number}: element buffer overflow")

        # see hand-offs
        for part in range(self.parts):
            sync = self.handoff_sync[part]
            visible = sync[1]
            sync[1] = sync[0]
            sync[0] = self.handoff_toggle[part]
            if visible != self.handoff_seen[part]:
                self.handoff_seen[part] = visible
                job = self.descriptor[part]
                if self.model.choice == "part":
                    waiting = sorted(job["buckets"].items(), key=lambda item: (item[0][0], item[0][1]))
                else:
                    waiting = list(job["buckets"].items())
                for bucket, entries in waiting:
                    self.mark_entries(entries, "handoff", cycle)
                self.halves.append({"part": part, "parts": job["parts"], "order": job["order"], "waiting": waiting,
                                    "left": len(waiting), "ready_at": cycle + 1})
                self.halves.sort(key=lambda half: half["order"])

        # clear busy bits
        for bank in range(32):
            if self.busy[bank] and self.busy_close_at[bank] is not None:
                if not channel.flag(bank, cycle - 1) and cycle - 1 > self.busy_close_at[bank]:
                    self.busy[bank] = False
                    self.busy_close_at[bank] = None

        self.drain_step(cycle)

    def choose(self, cycle, fresh_only=False):
        candidates = self.halves if self.model.drain == "both" else self.halves[:1]
        blocked = None
        best = None
        armed_bank = self.armed["bank"] if self.armed is not None else None
        head = self.model.top.head
        window = self.model.window
        for half in candidates:
            if half["ready_at"] > cycle:
                continue
            for position, (bucket, entries) in enumerate(half["waiting"]):
                bank = bucket[0]
                if bank == armed_bank or (bank in self.fresh) != fresh_only:
                    continue
                if self.busy[bank] or not self.channel.flag(bank, cycle - 1):
                    if blocked is None:
                        blocked = (half, position)
                    continue
                if self.model.choice != "head":
                    best = (0, half, position)
                    break
                # The head choice is an upper bound: it sees the reorder head with no delay.
                distance = min((entry[0] - head) % window for entry in entries)
                if best is None or distance < best[0]:
                    best = (distance, half, position)
            if best is not None and self.model.choice != "head":
                break
        if best is not None:
            half, position = best[1], best[2]
            bucket, entries = half["waiting"].pop(position)
            self.busy[bucket[0]] = True
            self.busy_close_at[bucket[0]] = None
            self.mark_entries(entries, "chosen", cycle)
            self.fresh.discard(bucket[0])
            return {"half": half, "entries": entries, "index": 0, "fresh": fresh_only}
        if fresh_only:
            return None
        if blocked is not None:
            self.stats.bank_wait_cycles += 1
            if self.model.armed and self.armed is None:
                half, position = blocked
                bucket, entries = half["waiting"].pop(position)
                self.armed = {"half": half, "entries": entries, "index": 0, "bank": bucket[0], "read_at": cycle + 2}
        return None

    def bank_waits(self, bank, cycle):
        return any(half["ready_at"] <= cycle and any(bucket[0] == bank for bucket, _ in half["waiting"])
                   for half in self.halves)

    # Fresh banks first: a bank whose flag rises while a bucket of it waits is taken ahead of every
    # other bucket and preempts the bucket being read, which is held and read again from its first
    # entry not yet issued. Every bucket's first read leaves from its first entry, with the leading
    # entries of its granule, and its other entries are then read for the pending entry alone.
    def fresh_drain_step(self, cycle):
        stats = self.stats
        stats.drain_cycles += 1

        for bank in range(32):
            ready = self.channel.flag(bank, cycle - 1)
            if ready and not self.flag_seen[bank] and self.bank_waits(bank, cycle):
                self.fresh.add(bank)
                self.rose_at[bank] = cycle - 1
            self.flag_seen[bank] = ready

        # compare the entry read last cycle, or issue a first read straight from it
        data = self.read_data
        fresh_lead = data is not None and data[2] and data[0]["fresh"]
        if data is not None and (not self.issue_queue or fresh_lead):
            bucket, entry, first, last, index = data
            self.read_data = None
            if self.gather_left:
                self.gather_left -= 1
            elif first:
                entries = bucket["entries"]
                lead = [entries[0]]
                while len(lead) < min(MERGE_LIMIT, len(entries)) and entries[len(lead)][4] == entries[0][4]:
                    lead.append(entries[len(lead)])
                request = self.make_request(bucket, lead, first=True, close=len(lead) == len(entries))
                if fresh_lead:
                    self.issue_queue.appendleft(request)
                else:
                    self.issue_queue.append(request)
                self.gather_left = len(lead) - 1
            else:
                run = self.run
                if run and run[0][4] == entry[4] and len(run) < MERGE_LIMIT:
                    run.append(entry)
                else:
                    if run:
                        self.issue_queue.append(self.make_request(bucket, run, first=False, close=False))
                    self.run = [entry]
                    self.run_index = index
                if last:
                    self.issue_queue.append(self.make_request(bucket, self.run, first=False, close=True))
                    self.run = []

        # issue one request
        if self.issue_queue:
            request = self.issue_queue[0]
            if self.can_issue(request):
                self.issue_queue.popleft()
                self.issue(request)

        # hold the bucket being read for a fresh bank, at its first entry not yet issued
        current = self.current
        if (self.fresh_chosen is not None and current is not None and not self.gather_left
                and not (self.read_data is not None and self.read_data[2] and current["fresh"])
                and len(self.held) < HELD_DEPTH):
            if self.run:
                current["index"] = self.run_index
            elif self.read_data is not None:
                current["index"] = self.read_data[4]
            self.held.append(current)
            self.run = []
            self.read_data = None
            self.current = None

        # read the next entry of the current, a fresh, a held or the chosen bucket
        if self.read_data is None:
            if self.current is None:
                if self.fresh_chosen is not None:
                    self.current = self.fresh_chosen
                    self.fresh_chosen = None
                elif self.held:
                    self.current = self.held.pop()
                elif self.chosen is not None:
                    self.current = self.chosen
                    self.chosen = None
            bucket = self.current
            if bucket is not None:
                index = bucket["index"]
                entries = bucket["entries"]
                last = index + 1 == len(entries)
                self.read_data = (bucket, entries[index], index == 0, last, index)
                bucket["index"] = index + 1
                if last:
                    self.current = None
            elif not self.issue_queue:
                stats.drain_idle_cycles += 1

        # choose the next buckets, a fresh one apart
        if self.fresh_chosen is None and self.fresh:
            self.fresh_chosen = self.choose(cycle, fresh_only=True)
        if self.chosen is None:
            self.chosen = self.choose(cycle)

    def drain_step(self, cycle):
        if self.model.fresh:
            self.fresh_drain_step(cycle)
            return
        stats = self.stats
        stats.drain_cycles += 1

        stalled = bool(self.issue_queue)

        # compare the entry read last cycle with the open run
        if self.read_data is not None and not stalled:
            bucket, entry, first, last = self.read_data
            self.read_data = None
            run = self.run
            if run and run[0][4] == entry[4] and len(run) < MERGE_LIMIT:
                run.append(entry)
            else:
                if run:
                    self.issue_queue.append(self.make_request(bucket, run, first=self.run_first, close=False))
                    self.run_first = False
                self.run = [entry]
                if first:
                    self.run_first = True
            if last:
                self.issue_queue.append(self.make_request(bucket, self.run, first=self.run_first, close=True))
                self.run = []

        # issue one completed run
        if self.issue_queue:
            request = self.issue_queue[0]
            if self.can_issue(request):
                self.issue_queue.popleft()
                self.issue(request)

        # issue the armed bucket's prepared request as soon as its flag is seen
        elif self.model.preread and self.armed is not None and self.armed["read_at"] <= cycle:
            armed = self.armed
            bank = armed["bank"]
            entries = armed["entries"]
            single = len(entries) <= MERGE_LIMIT and all(entry[4] == entries[0][4] for entry in entries)
            if single and not self.busy[bank] and self.channel.flag(bank, cycle - 1):
                request = self.make_request(armed, entries, first=True, close=True)
                if self.can_issue(request):
                    self.busy[bank] = True
                    self.busy_close_at[bank] = None
                    self.mark_entries(entries, "chosen", cycle)
                    self.armed = None
                    self.issue(request)

        # read the next entry of the current, the armed or the chosen bucket
        if self.read_data is None:
            armed = self.armed
            if self.current is None and armed is not None and armed["read_at"] <= cycle:
                bank = armed["bank"]
                if not self.busy[bank] and self.channel.flag(bank, cycle - 1):
                    self.busy[bank] = True
                    self.busy_close_at[bank] = None
                    self.mark_entries(armed["entries"], "chosen", cycle)
                    self.current = armed
                    self.armed = None
            if self.current is None and self.chosen is not None:
                self.current = self.chosen
                self.chosen = None
            bucket = self.current
            if bucket is not None:
                index = bucket["index"]
                entries = bucket["entries"]
                last = index + 1 == len(entries)
                self.read_data = (bucket, entries[index], index == 0, last)
                bucket["index"] = index + 1
                if last:
                    self.current = None
            elif not self.issue_queue:
                stats.drain_idle_cycles += 1

        # choose the next bucket
        if self.chosen is None:
            self.chosen = self.choose(cycle)

    def can_issue(self, request):
        return self.element_credits >= len(request["elements"]) and len(self.pending) < PENDING_FIFO

    def issue(self, request):
        count = len(request["elements"])

        # count the cycles from a fresh bank's rising flag to its first request at the port
        bank = (request["address"] >> 5) & 31
        if request["open"] and bank in self.rose_at:
            delay = self.ch_cycle - self.rose_at.pop(bank)
            self.stats.fresh_delays[delay] = self.stats.fresh_delays.get(delay, 0) + 1
        self.element_credits -= count
        self.pending.append(request["elements"])
        self.request_register = request
        self.stats.reads += 1
        self.stats.merged_entries += count
        if request["close"]:
            half = request["half"]
            half["left"] -= 1
            if half["left"] == 0:
                self.halves.remove(half)
                for part in half["parts"]:
                    self.release_toggle[part] ^= 1

    def make_request(self, bucket, run, first, close):
        head = run[0]
        mask = 0
        for entry in run:
            mask |= 1 << entry[1]
        word = (int(close) << 46) | (int(first) << 45) | (mask << 41) | (head[0] << 32) | head[4]
        word |= parity(word) << 47
        return {
            "address": head[4],
            "open": first,
            "close": close,
            "mask": mask,
            "tag": head[0],
            "word": word,
            "elements": [(entry[0], entry[1]) for entry in run],
            "half": bucket["half"],
        }


class Top:
    def __init__(self, model):
        self.model = model
        self.host = model.host
        self.lane_pipe = deque()
        self.lanes = [deque() for _ in range(8)]
        self.lane_reserved = 0
        self.pointer = [0] * 8
        self.credits = [0] * 8
        self.credit_pipe = deque()
        self.return_strip = [deque() for _ in range(8)]
        self.return_queues = [deque() for _ in range(8)]
        self.return_pointer = [0] * 8
        self.window = model.window
        self.valid = [False] * self.window
        self.data = [0] * self.window
        self.free = self.window
        self.freed_next = 0
        self.next_seq = 0
        self.head = 0
        self.output = None
        self.read_pending = None
        self.beats_in = deque()
        self.age = 0

    def request_credit_return(self, partition, when):
        self.credit_pipe.append((when, partition))

    def step(self, cycle):
        model = self.model

        # deliver the output beat
        self.free += self.freed_next
        self.freed_next = 0
        if self.output is not None:
            model.deliver(self.output, cycle)
            self.output = None
            if not model.free_at_pop:
                self.freed_next += 8
        if self.read_pending is not None:
            self.output = self.read_pending
            self.read_pending = None

        # check the head row and read it
        head = self.head
        if all(self.valid[head:head + 8]):
            row = [self.data[seq] for seq in range(head, head + 8)]
            for seq in range(head, head + 8):
                self.valid[seq] = False
            self.read_pending = (head, row)
            self.head = (head + 8) % self.window
            model.popped(head, cycle)

            # A popped row can be rewritten at once, because its data has been read.
            if model.free_at_pop:
                self.freed_next += 8

        # write one element per reorder bank
        for partition, strip in enumerate(self.return_strip):
            while strip and strip[0][0] <= cycle:
                self.return_queues[partition].append(strip.popleft()[1])
                if len(self.return_queues[partition]) > RETURN_QUEUE:
                    raise ModelError(f"return queue {partition} overflow")
        for bank in range(8):
            start = self.return_pointer[bank]
            for offset in range(8):
                partition = (start + offset) % 8
                queue = self.return_queues[partition]
                found = None
                for position, element in enumerate(queue):
                    if element[0] & 7 == bank:
                        found = position
                        break
                if found is None:
                    continue
                seq, word = queue[found]
                del queue[found]
                if model.inject_error and model.injected is None and seq == 100:
                    word ^= 1
                    model.injected = seq
                self.data[seq] = word
                self.valid[seq] = True
                model.mark(seq, "reorder", cycle)
                self.return_pointer[bank] = (partition + 1) % 8
                model.partitions[partition].credit_arrivals.append(cycle + RETURN_CREDIT_DELAY)
                break

        # arbitrate the request crossbar
        while self.credit_pipe and self.credit_pipe[0][0] <= cycle:
            self.credits[self.credit_pipe.popleft()[1]] += 1
        for partition in range(8):
            if self.credits[partition] == 0:
                continue
            start = self.pointer[partition]
            for offset in range(8):
                lane = (start + offset) % 8
                queue = self.lanes[lane]
                found = None
                for position, entry in enumerate(queue):
                    if entry[0] == partition:
                        found = position
                        break
                if found is None:
                    continue
                request = queue[found][1]
                del queue[found]
                self.credits[partition] -= 1
                self.pointer[partition] = (lane + 1) % 8
                model.partitions[partition].arriving.append((cycle + model.request_strip + 1, request))
                break

        # move address results into the lane queues
        while self.lane_pipe and self.lane_pipe[0][0] <= cycle:
            entries = self.lane_pipe.popleft()[1]
            for lane, entry in enumerate(entries):
                self.lanes[lane].append(entry)
            self.lane_reserved -= 1

        # accept one beat
        beat = self.host.offer()
        lane_room = max(len(queue) for queue in self.lanes) + self.lane_reserved < LANE_QUEUE
        if beat is not None and model.enable and self.free >= 8 and lane_room:
            self.host.taken()
            self.free -= 8
            seq = self.next_seq
            self.next_seq = (seq + 8) % self.window
            settings = model.settings
            entries = []
            for lane, index in enumerate(beat):
                channel, row, bank, column, element = settings.map_index(index)
                local = (row << 10) | (bank << 5) | column
                entries.append((channel, (seq + lane, element, row, bank, local)))
            self.lane_pipe.append((cycle + model.lane_delay, entries))
            self.lane_reserved += 1
            model.accepted(seq, beat, cycle)


class Model:
    def __init__(self, seed, drain="both", row_slots=2, age_limit=14, bucket_parts=2, armed=False,
                 window=WINDOW, settings=None, beats=None, inject_error=False, choice="part", span=False,
                 overlap=False, close_size=0, trims=(), breakdown=False, staging_ring=False, preread=False,
                 closed_limit=1, window_close=0, fresh=False):
        self.rng = random.Random(seed)
        self.drain = drain
        self.row_slots = row_slots
        self.age_limit = age_limit
        self.bucket_parts = bucket_parts
        self.fresh = fresh
        self.armed = (armed or preread) and not fresh
        self.preread = preread and not fresh
        self.window = window
        self.choice = choice
        self.span = span
        self.overlap = overlap
        self.close_size = close_size
        self.staging_ring = staging_ring
        self.closed_limit = closed_limit
        self.window_close = window_close

        # pipeline depths, less the stages dropped
        for trim in trims:
            if trim not in TRIMS:
                raise ValueError(f"unknown trim {trim}")
        self.lane_delay = LANE_DELAY - ("lane" in trims)
        self.request_strip = REQUEST_STRIP - ("strip" in trims)
        self.prefix_cycles = PREFIX_CYCLES - ("prefix" in trims)
        self.scatter_tail = SCATTER_TAIL - ("tail" in trims)
        self.return_strip = RETURN_STRIP - ("return" in trims)
        self.pop_delay = 2 - ("pending" in trims)
        self.free_at_pop = "free" in trims

        # event times of the slowest element of each beat
        self.trace = {} if breakdown else None
        self.event_sums = {}
        self.traced_beats = 0
        self.settings = settings or Settings()
        self.inject_error = inject_error
        self.injected = None
        self.enable = True
        self.errors = []
        self.stats = Stats()
        self.host = Host(beats, self.rng)
        self.top = Top(self)
        self.partitions = [Partition(number, self) for number in range(8)]
        self.phase = [self.rng.randrange(1, CH_PERIOD) for _ in range(8)]
        self.outstanding = deque()
        self.delivered = 0
        self.checked = 0
        self.mismatches = 0
        self.window_start = 0
        self.window_beats = 0
        self.last_delivery = 0

        # credits start after the receivers' 8-cycle wait
        for number in range(8):
            for credit in range(REQUEST_QUEUE):
                self.top.request_credit_return(number, 8 + credit)
            for credit in range(RETURN_QUEUE):
                self.partitions[number].credit_arrivals.append(8 + credit)

    def accepted(self, seq, beat, cycle):
        self.outstanding.append((seq, list(beat), cycle))
        if self.trace is not None:
            for lane in range(8):
                self.trace[seq + lane] = {"accepted": cycle}

    def mark(self, seq, event, time):
        if self.trace is not None and seq in self.trace:
            self.trace[seq][event] = time

    def popped(self, head, cycle):
        if self.trace is None:
            return
        events = [self.trace.pop(seq, {}) for seq in range(head, head + 8)]
        if cycle < self.window_start or not all("reorder" in event for event in events):
            return
        slowest = dict(max(events, key=lambda event: event["reorder"]))
        slowest["popped"] = cycle
        for name, time in slowest.items():
            self.event_sums[name] = self.event_sums.get(name, 0) + time - slowest["accepted"]
        self.traced_beats += 1

    def deliver(self, output, cycle):
        head, row = output
        seq, beat, accepted_at = self.outstanding.popleft()
        if seq != head:
            raise ModelError(f"beat order: expected seq {seq}, got {head}")
        for lane in range(8):
            if row[lane] != self.settings.expected(beat[lane]):
                self.mismatches += 1
                if len(self.errors) < 20:
                    self.errors.append(f"element {seq + lane}: index {beat[lane]:#x} got {row[lane]:#018x} expected {self.settings.expected(beat[lane]):#018x}")
        self.checked += 8
        self.delivered += 1
        self.last_delivery = cycle
        if cycle >= self.window_start:
            self.window_beats += 1

    def run(self, cycles, warmup=0):
        self.window_start = warmup
        top = self.top
        partitions = self.partitions
        ch_time = [phase for phase in self.phase]
        for cycle in range(cycles):
            now = cycle * CORE_PERIOD
            top.step(cycle)
            for partition in partitions:
                partition.core_step(cycle)
            end = now + CORE_PERIOD
            for number, partition in enumerate(partitions):
                while ch_time[number] < end:
                    partition.ch_step()
                    ch_time[number] += CH_PERIOD
            if self.errors:
                raise ModelError(self.errors[0])
            if self.host.beats is not None and not self.host.beats and not self.outstanding:
                return cycle
        return cycles

    def figure(self, cycles, warmup):
        return 8 * self.window_beats / (cycles - warmup)


def random_indices(rng, count):
    return [[rng.getrandbits(32) for _ in range(8)] for _ in range(count)]


def same_bank_rows(settings, channel, bank, rows_wanted):
    found = {}
    index = 0
    while len(found) < rows_wanted:
        mapped = settings.map_index(index)
        if mapped[0] == channel and mapped[2] == bank and mapped[1] not in found:
            found[mapped[1]] = index
        index += 1 << 7
    return list(found.values())


def directed_cases(rng):
    cases = []
    settings = Settings()

    # one element for all eight lanes
    cases.append(("eight lanes on one element", settings, [[0x1234] * 8 for _ in range(6)]))

    # runs in one granule and a return to it
    cases.append(("granule runs G H G", settings, [[0, 4, 0, 1, 2, 3, 4, 5]] * 4))

    # three rows in one bank close a batch
    rows = same_bank_rows(settings, 3, 5, 5)
    cases.append(("rows beyond the slots", settings, [rows[:5] + rows[:3], rows[2:5] + rows[:5]] * 3))

    # address wrap at 2^40
    wrap = Settings(base=MASK40 + 1 - 64)
    cases.append(("base wraps at 2^40", wrap, [list(range(8)), list(range(8, 16)), [0xFFFFFFFF] * 8]))

    # other hash masks
    masks = Settings(base=rng.getrandbits(40), hash_bank=[rng.getrandbits(22) for _ in range(5)],
                     hash_ch=[rng.getrandbits(22) for _ in range(3)])
    cases.append(("random hash masks", masks, random_indices(rng, 40)))

    # a full window of one channel
    hot = [[index for index in same_bank_rows(settings, 2, bank, 2)] for bank in range(8)]
    cases.append(("one channel, two rows a bank", settings, [hot[beat % 8][:2] * 4 for beat in range(80)]))
    return cases


def selftest(args):
    rng = random.Random(args.seed)
    failures = 0

    # run the directed cases, also on eight parts with a staging ring
    eight_parts = {"bucket_parts": 8, "overlap": True, "staging_ring": True, "trims": ("free", "tail"), "preread": True}
    fresh_first = dict(eight_parts, preread=False, fresh=True)
    for name, settings, beats in directed_cases(rng):
        for row_slots, options in ((1, {}), (2, {}), (4, {}), (2, eight_parts), (1, fresh_first)):
            label = f"{name}, row slots {row_slots}" + (", eight parts" if options else "")
            label += ", fresh banks first" if options.get("fresh") else ""
            model = Model(args.seed, drain=args.drain, row_slots=row_slots, settings=settings, beats=beats,
                          inject_error=args.inject_error, **options)
            try:
                model.run(20000)
                done = model.delivered == len(beats) and model.mismatches == 0
                if name == "eight lanes on one element":
                    done = done and model.stats.reads * 2 <= model.stats.merged_entries
            except ModelError as error:
                print(f"selftest: {label}: {error}")
                done = False
            status = "pass" if done else "FAIL"
            print(f"selftest: {label}: {model.delivered} of {len(beats)} beats, "
                  f"{model.mismatches} wrong elements: {status}")
            failures += not done

    # run a short random stream at full rate
    ring = {"overlap": True, "staging_ring": True, "trims": ("free", "tail")}
    cases = (
        ("drain single, age limit 12, parts 2", {"drain": "single", "age_limit": 12, "bucket_parts": 2}),
        ("drain both, age limit 16, parts 2", {"age_limit": 16, "bucket_parts": 2}),
        ("drain both, age limit 12, parts 4", {"age_limit": 12, "bucket_parts": 4}),
        ("drain both, age limit 16, parts 4, armed", {"age_limit": 16, "bucket_parts": 4, "armed": True}),
        ("parts 4, all trims, oldest first", {"bucket_parts": 4, "trims": TRIMS, "choice": "oldest"}),
        ("parts 8, ring, overlap, span, prepared", dict(ring, bucket_parts=8, span=True, preread=True)),
        ("parts 8, ring, overlap, head first, row slots 1", dict(ring, bucket_parts=8, choice="head", row_slots=1)),
        ("parts 8, ring, overlap, fresh banks first, row slots 1", dict(ring, bucket_parts=8, fresh=True, row_slots=1)),
    )
    for name, settings in cases:
        settings = dict({"row_slots": args.row_slots}, **settings)
        model = Model(args.seed, inject_error=args.inject_error, **settings)
        try:
            model.run(4000)
            done = model.mismatches == 0 and model.delivered > 0
        except ModelError as error:
            print(f"selftest: random, {name}: {error}")
            done = False
        status = "pass" if done else "FAIL"
        print(f"selftest: random, {name}: {model.checked} elements checked, {model.mismatches} wrong: {status}")
        failures += not done

    print("SELFTEST", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Huchen-GE reference model")
    parser.add_argument("--cycles", type=int, default=30000)
    parser.add_argument("--warmup", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drain", choices=("both", "single"), default="both")
    parser.add_argument("--row-slots", type=int, choices=(1, 2, 3, 4), default=2)
    parser.add_argument("--age-limit", type=int, choices=range(12, 17), default=14)
    parser.add_argument("--bucket-parts", type=int, choices=(2, 4, 8), default=2)
    parser.add_argument("--armed", action="store_true")
    parser.add_argument("--preread", action="store_true", help="armed bucket with its request prepared")
    parser.add_argument("--fresh", action="store_true",
                        help="fresh banks first, preempting the bucket being read; first reads from the first entry")
    parser.add_argument("--window", type=int, choices=(512, 1024), default=WINDOW)
    parser.add_argument("--choice", choices=CHOICES, default="part")
    parser.add_argument("--span", action="store_true")
    parser.add_argument("--overlap", action="store_true")
    parser.add_argument("--staging-ring", action="store_true")
    parser.add_argument("--closed-limit", type=int, default=1, metavar="N",
                        help="closed batches held in a staging ring, 0 for no limit")
    parser.add_argument("--close-size", type=int, choices=range(0, 65), default=0, metavar="N")
    parser.add_argument("--trim", default="", help="comma list of " + ", ".join(TRIMS) + ", or all")
    parser.add_argument("--window-close", type=int, default=0, metavar="N",
                        help="age limit 12 while fewer than N window entries are free")
    parser.add_argument("--breakdown", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--inject-error", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)

    trims = TRIMS if args.trim == "all" else tuple(trim for trim in args.trim.split(",") if trim)
    try:
        model = Model(args.seed, drain=args.drain, row_slots=args.row_slots, age_limit=args.age_limit,
                      bucket_parts=args.bucket_parts, armed=args.armed, window=args.window,
                      inject_error=args.inject_error, choice=args.choice, span=args.span, overlap=args.overlap,
                      close_size=args.close_size, trims=trims, breakdown=args.breakdown,
                      staging_ring=args.staging_ring, preread=args.preread, closed_limit=args.closed_limit,
                      window_close=args.window_close, fresh=args.fresh)
    except ValueError as error:
        parser.error(str(error))
    print(f"model: drain {args.drain}, row slots {args.row_slots}, age limit {args.age_limit}, "
          f"bucket-store parts {args.bucket_parts}, armed {args.armed}, window {args.window}, "
          f"{args.cycles} cycles, seed {args.seed}")
    print(f"model: choice {args.choice}, span {args.span}, overlap {args.overlap}, staging ring {args.staging_ring}, "
          f"preread {args.preread}, fresh {args.fresh}, closed limit {args.closed_limit or '-'}, window close {args.window_close or '-'}, "
          f"close size {args.close_size or '-'}, "
          f"trims {','.join(trims) or '-'}")
    try:
        model.run(args.cycles, args.warmup)
    except ModelError as error:
        print(f"model: ERROR {error}")
        return 1
    stats = model.stats
    print(f"model: {model.checked} elements checked, {model.mismatches} wrong")
    print(f"model: batches {stats.batches}, mean size {stats.batch_entries / max(stats.batches, 1):.1f}, "
          f"closes {stats.close_reasons}, closed batches waiting {stats.closed_waiting / max(stats.drain_cycles, 1) * CORE_PERIOD / CH_PERIOD:.2f} "
          f"(most {stats.closed_most})")
    print(f"model: entries per read {stats.merged_entries / max(stats.reads, 1):.2f}, "
          f"drain idle {stats.drain_idle_cycles / max(stats.drain_cycles, 1):.2f}, "
          f"bank waits {stats.bank_wait_cycles / max(stats.drain_cycles, 1):.2f}")
    if stats.fresh_delays:
        delays = ", ".join(f"{delay}: {count}" for delay, count in sorted(stats.fresh_delays.items()))
        print(f"model: fresh banks, cycles from the rising flag to the first request at the port: {delays}")
    if model.traced_beats:
        order = ("staging", "closed", "scatter", "handoff", "chosen", "channel", "buffer", "reorder", "popped")
        means = "  ".join(f"{name} {model.event_sums.get(name, 0) / model.traced_beats:.1f}" for name in order)
        print(f"model: slowest element of a beat, mean cycles after acceptance: {means}")
    print(f"FIGURE elements_per_cycle {model.figure(args.cycles, args.warmup):.3f}")
    return 1 if model.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
