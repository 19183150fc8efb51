#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque

NUM_BANKS = 16
LANES = 8
ROB_BANKS = 8
LOAD_ROWS = 48
STORE_ROWS = 16
QUEUE_DEPTH = 32
BANK_LATENCY = 8
RETURN_DELAY = BANK_LATENCY + 4   # pick at t, return write at t+12
ORDER_DEPTH = 64
OPQ_DEPTH = 2
SD_BUFFER_DEPTH = 2
ADDR_MASK = (1 << 39) - 1
STALL_LIMIT = 2000


class ModelError(Exception):
    pass


class Operation:
    def __init__(self, index, store, base, stride, length):
        self.index = index
        self.store = store
        self.base = base & ADDR_MASK
        self.stride = stride
        self.length = length
        self.beats = (length + LANES - 1) // LANES
        self.address = [(self.base + i * stride) & ADDR_MASK for i in range(length)]
        self.accept_cycle = None
        self.ready_cycle = None
        self.offer_cycle = 0
        self.data_delay = 0
        self.done = False


class Entry:
    __slots__ = ("op", "element", "bank", "row_addr", "position", "rob_row", "store", "op_start")

    def __init__(self, op, element, position, rob_row, op_start):
        self.op = op
        self.element = element
        address = op.address[element]
        self.bank = address & 15
        self.row_addr = address >> 4
        self.position = position
        self.rob_row = rob_row
        self.store = op.store
        self.op_start = op_start


class Row:
    def __init__(self, op, beat, lanes, positions):
        self.op = op
        self.beat = beat
        self.lanes = lanes              # element lanes present
        self.positions = positions      # lane -> ROB bank
        self.unread = len(lanes)        # store rows: elements not yet read
        self.last = beat == op.beats - 1


class Slice:
    def __init__(self, window_depth):
        self.window_depth = window_depth
        self.window = []
        self.ram = deque()
        self.read_in_flight = None


def arrival_period(arrival, has_low_half):
    # A pick at cycle t pairs bank b with ROB bank b[2:0] + t[3:1], so the
    # period t >> 1 counts whole turns of the schedule.
    period = arrival >> 1
    if arrival & 1 and has_low_half:
        period += 1
    return period


class Pipeline:
    def __init__(self, operations, window_depth, ld_ready, variant):
        self.operations = operations
        self.window_depth = window_depth
        self.ld_ready = ld_ready
        self.setup = variant.setup
        self.staging_rule = variant.staging
        self.assembly_rows = variant.assembly
        self.bypass_rule = variant.bypass
        self.rotation_rule = variant.rotation
        self.even_map = variant.even_map
        self.forward_rule = variant.forward
        self.fault = variant.fault
        self.last_beat_rule = variant.last_beat
        self.last_period = [-1] * NUM_BANKS

        # FRONT END
        self.next_accept = 0
        self.op_queue = deque()
        self.order_fifo = deque()
        self.sd_owed = deque()          # (op, beat) accepted stores still owing data
        self.sd_buffer = deque()
        self.last_emit_cycle = -10

        # ADDRESS GENERATOR
        self.beat = 0
        self.lane = 0
        self.credits = [QUEUE_DEPTH + window_depth] * NUM_BANKS
        self.steer = []
        self.bank_used_by_op = {}

        # SLICES
        self.slices = [Slice(window_depth) for _ in range(NUM_BANKS)]

        # PIPELINES
        self.store_reads = {}
        self.returns = {}
        self.drain_arrivals = {}

        # ROB
        self.load_head = 0
        self.load_tail = 0
        self.load_rows = {}
        self.in_rob = {}
        self.assembly = {}
        self.read_sent = {}
        self.store_head = 0
        self.store_tail = 0
        self.store_rows = {}
        self.rob_store = {}
        self.staging = [None] * ROB_BANKS

        # OUTPUT
        self.out_row = None

        # STATISTICS
        self.cycle = 0
        self.requests = 0
        self.first_request = None
        self.last_request = None
        self.forwards = 0
        self.same_row_hazards = 0
        self.stale_writes = 0
        self.rob_return_writes = 0
        self.bypass_writes = 0
        self.drain_reads = 0
        self.ag_stalls = {}
        self.pick_log = [[] for _ in range(NUM_BANKS)]
        self.first_pick = {}
        self.beats_out = []
        self.done_log = []
        self.last_beat_cycle = {}
        self.progress_cycle = 0

    def stall(self, reason):
        self.ag_stalls[reason] = self.ag_stalls.get(reason, 0) + 1

    # PICK
    def pick(self, x):
        picks = []
        for b in range(NUM_BANKS):
            if (b >> 3) != (x & 1):
                continue
            paired = ((b & 7) + ((x >> 1) & 7)) & 7
            window = self.slices[b].window
            in_oldest = True
            older_store = False
            for i, entry in enumerate(window):
                if i > 0 and entry.op_start:
                    in_oldest = False
                eligible = in_oldest or (not entry.store and not older_store)
                if self.fault == "store_pass":
                    eligible = True
                if eligible and entry.position == paired:
                    picks.append((b, i, entry))
                    break
                if entry.store:
                    older_store = True
        return picks

    # ADDRESS GENERATOR
    def emit(self, x, staging_start):
        if not self.op_queue:
            return None
        op = self.op_queue[0]
        if op.ready_cycle is None or op.ready_cycle > x:
            self.stall("setup")
            return None

        first = self.beat * LANES
        last = min(first + LANES, op.length)
        lanes = []
        banks = set()
        for l in range(self.lane, last - first):
            bank = op.address[first + l] & 15
            if bank in banks:
                break
            banks.add(bank)
            lanes.append(l)

        for bank in banks:
            if self.credits[bank] == 0:
                self.stall("credit")
                return None

        new_row = self.lane == 0
        if new_row and not op.store and self.load_tail - self.load_head >= LOAD_ROWS:
            self.stall("load_ring")
            return None
        if new_row and op.store:
            if not self.sd_buffer or self.sd_buffer[0] != (op, self.beat):
                self.stall("store_data")
                return None
            if self.store_tail - self.store_head >= STORE_ROWS:
                self.stall("store_ring")
                return None
            busy = staging_start if self.staging_rule == "literal" else [s is not None for s in self.staging]
            if any(busy):
                self.stall("staging")
                return None

        # row allocation and rotation at the first emission of a beat
        if new_row:
            all_lanes = list(range(last - first))
            arrival = x + 2
            low_half = any(((op.address[first + l] >> 3) & 1) == 0 for l in all_lanes)
            period = arrival_period(arrival, low_half)
            banks_of_row = [op.address[first + l] & 15 for l in all_lanes]
            if self.rotation_rule == "reserve" and op.stride & 1:
                period = max([period] + [self.last_period[b] + 1 for b in banks_of_row])
            rot = period & 7
            if op.stride & 1:
                positions = {l: ((op.address[first + l] & 7) + rot) & 7 for l in all_lanes}
                for b in banks_of_row:
                    self.last_period[b] = period
            else:
                offset = (op.address[first] & 7) if self.even_map == "first_bank" else 0
                positions = {l: (l + offset + rot) & 7 for l in all_lanes}
                for l, b in zip(all_lanes, banks_of_row):
                    earliest = (arrival - (b >> 3) + 1) >> 1
                    lane_period = earliest + ((positions[l] - (b & 7) - earliest) & 7)
                    self.last_period[b] = max(self.last_period[b], lane_period)
            row = Row(op, self.beat, all_lanes, positions)
            if op.store:
                number = self.store_tail
                self.store_tail += 1
                self.store_rows[number] = row
                self.rob_store[number] = {}
                self.sd_buffer.popleft()
                for l in all_lanes:
                    self.staging[positions[l]] = (number, ("st", op.index, first + l))
            else:
                number = self.load_tail
                self.load_tail += 1
                self.load_rows[number] = row
                self.in_rob[number] = {}
            self.current_row = number
        row = self.store_rows[self.current_row] if op.store else self.load_rows[self.current_row]

        entries = []
        for l in lanes:
            bank = op.address[first + l] & 15
            op_start = (op.index, bank) not in self.bank_used_by_op
            self.bank_used_by_op[(op.index, bank)] = True
            entries.append(Entry(op, first + l, row.positions[l], self.current_row, op_start))
            self.credits[bank] -= 1

        # advance
        if lanes and lanes[-1] + 1 < last - first:
            self.lane = lanes[-1] + 1
        else:
            self.lane = 0
            self.beat += 1
            if self.beat == op.beats:
                self.beat = 0
                self.op_queue.popleft()
                self.last_emit_cycle = x
                if self.op_queue:
                    self.set_ready(self.op_queue[0], x)
        return entries

    def set_ready(self, op, x):
        # The set-up cycle follows the accept edge; in the serial variant it
        # also waits for the previous operation's last emission.
        earliest = op.accept_cycle + 2
        if self.setup == "serial":
            earliest = max(earliest, x + 2)
        op.ready_cycle = max(op.ready_cycle or 0, earliest)

    # ONE CYCLE
    def step(self):
        x = self.cycle
        head = self.load_head
        write_busy = [False] * ROB_BANKS
        read_busy = [False] * ROB_BANKS
        read_rows = [None] * ROB_BANKS
        staging_start = [s is not None for s in self.staging]
        queue_start = len(self.op_queue)
        fifo_start = len(self.order_fifo)
        buffer_start = len(self.sd_buffer)

        # output register and head row, from the state at the start of the cycle
        transfer = self.out_row is not None and self.ld_ready(x)
        if transfer:
            row, data = self.out_row
            self.beats_out.append((x, row.op.index, row.beat, data))
            self.progress_cycle = x
            if row.last:
                row.op.done = True
            self.out_row = None
        if head < self.load_tail and self.out_row is None:
            row = self.load_rows[head]
            slot = self.assembly.get(head, {})
            ready = all(row.positions[l] in slot for l in row.lanes)
            if ready and row.last and self.last_beat_rule == "waits":
                ready = self.order_fifo[0] is row.op
            if ready:
                data = [slot[row.positions[l]] for l in row.lanes]
                if self.fault == "lane_swap" and len(data) > 1:
                    data[0], data[1] = data[1], data[0]
                self.out_row = (row, data)
                del self.load_rows[head]
                self.assembly.pop(head, None)
                self.read_sent.pop(head, None)
                self.in_rob.pop(head, None)
                self.load_head += 1

        # picks from the window state at the start of the cycle
        counts = [len(s.window) for s in self.slices]
        picks = self.pick(x)
        for b, i, entry in picks:
            del self.slices[b].window[i]
            self.pick_log[b].append((x, entry.op.index, entry.store))
            self.first_pick.setdefault(entry.op.index, x)
            if entry.store:
                self.store_reads.setdefault(x + 1, []).append(entry)
            else:
                self.returns.setdefault(x + RETURN_DELAY, []).append(entry)
            self.requests += 1
            if self.first_request is None:
                self.first_request = x
            self.last_request = x
            self.progress_cycle = x

        # store-data reads (pick + 1), forwarded from staging if not yet written
        for entry in self.store_reads.pop(x, []):
            k = entry.position
            if read_busy[k]:
                raise ModelError(f"cycle {x}: two store-data reads on ROB bank {k}")
            read_busy[k] = True
            read_rows[k] = entry.rob_row
            expected = ("st", entry.op.index, entry.element)
            staged = self.staging[k]
            if staged is not None and staged[0] == entry.rob_row:
                data = staged[1]
                self.forwards += 1
                if self.forward_rule == "clear":
                    self.staging[k] = None
            else:
                data = self.rob_store[entry.rob_row].get(k)
            if data != expected:
                raise ModelError(f"cycle {x}: store data {data} for {expected} on ROB bank {k}")
            row = self.store_rows[entry.rob_row]
            row.unread -= 1

        # load returns (pick + 12): bypass into assembly or write the ROB
        bypass_first = self.load_head if self.bypass_rule == "next" else head
        new_in_rob = []
        for entry in self.returns.pop(x, []):
            k = entry.position
            data = ("ld", entry.op.index, entry.element)
            if bypass_first <= entry.rob_row < bypass_first + self.assembly_rows:
                slot = self.assembly.setdefault(entry.rob_row, {})
                if k in slot:
                    raise ModelError(f"cycle {x}: assembly position {k} of row {entry.rob_row} overwritten")
                slot[k] = data
                self.bypass_writes += 1
            else:
                if write_busy[k]:
                    raise ModelError(f"cycle {x}: two returns on ROB bank {k}")
                write_busy[k] = True
                new_in_rob.append((entry.rob_row, k, data))
                self.rob_return_writes += 1

        # drain read data arriving (read at x-1)
        for number, k, data in self.drain_arrivals.pop(x, []):
            self.assembly.setdefault(number, {})[k] = data

        # staging writes on free write ports
        for k in range(ROB_BANKS):
            staged = self.staging[k]
            if staged is None or write_busy[k]:
                continue
            write_busy[k] = True
            number, data = staged
            if read_rows[k] == number:
                self.same_row_hazards += 1
            if number in self.rob_store:
                self.rob_store[number][k] = data
            else:
                self.stale_writes += 1
            self.staging[k] = None

        # drain reads on free read ports, oldest row first
        for number in range(head, head + self.assembly_rows):
            if number < self.load_head or number >= self.load_tail:
                continue
            slot = self.assembly.setdefault(number, {})
            sent = self.read_sent.setdefault(number, set())
            for k, data in self.in_rob[number].items():
                if k in slot or k in sent or read_busy[k]:
                    continue
                read_busy[k] = True
                sent.add(k)
                self.drain_reads += 1
                self.drain_arrivals.setdefault(x + 1, []).append((number, k, data))

        for number, k, data in new_in_rob:
            self.in_rob[number][k] = data

        # store rows freed in order once every element is read
        while self.store_head < self.store_tail and self.store_rows[self.store_head].unread == 0:
            row = self.store_rows.pop(self.store_head)
            del self.rob_store[self.store_head]
            self.store_head += 1
            if row.last:
                row.op.done = True

        # operation-order FIFO: one completion per cycle, in operation order
        if self.order_fifo and self.order_fifo[0].done:
            op = self.order_fifo.popleft()
            self.done_log.append((x, op.index, op.store))
        if transfer and self.beats_out[-1][2] == self.operations[self.beats_out[-1][1]].beats - 1:
            self.last_beat_cycle[self.beats_out[-1][1]] = x

        # address generator and steering (written at the end of e+1)
        steered = self.steer
        self.steer = self.emit(x, staging_start) or []
        for b, count in enumerate(counts):
            s = self.slices[b]
            if s.read_in_flight is not None:
                s.window.append(s.read_in_flight)
                s.read_in_flight = None
                arrived = True
            else:
                arrived = False
            if s.ram and count + (1 if arrived else 0) < s.window_depth:
                s.read_in_flight = s.ram.popleft()
            incoming = [e for e in steered if e.bank == b]
            for entry in incoming:
                if not s.ram and s.read_in_flight is None and not arrived and count < s.window_depth:
                    s.window.append(entry)
                else:
                    s.ram.append(entry)
                if len(s.ram) > QUEUE_DEPTH:
                    raise ModelError(f"cycle {x}: queue RAM of bank {b} overflows")
            if len(s.window) > s.window_depth:
                raise ModelError(f"cycle {x}: window of bank {b} overflows")
        for b, i, entry in picks:
            self.credits[b] += 1

        # operation accept and store data
        owed = self.sd_owed[0][0] if self.sd_owed else None
        if owed and buffer_start < SD_BUFFER_DEPTH and owed.accept_cycle + owed.data_delay < x:
            self.sd_buffer.append(self.sd_owed.popleft())
        if (self.next_accept < len(self.operations) and queue_start < OPQ_DEPTH
                and self.operations[self.next_accept].offer_cycle <= x
                and fifo_start < ORDER_DEPTH):
            op = self.operations[self.next_accept]
            self.next_accept += 1
            op.accept_cycle = x
            self.op_queue.append(op)
            self.order_fifo.append(op)
            if op.store:
                for k in range(op.beats):
                    self.sd_owed.append((op, k))
            if len(self.op_queue) == 1:
                self.set_ready(op, self.last_emit_cycle)

        self.cycle += 1

    def run(self):
        while True:
            if self.next_accept == len(self.operations) and not self.order_fifo:
                break
            self.step()
            if self.cycle - self.progress_cycle > STALL_LIMIT:
                raise ModelError(f"no progress since cycle {self.progress_cycle} (deadlock)")
        self.check()

    # CHECKS
    def check(self):
        expected = {}
        for op in self.operations:
            for i, address in enumerate(op.address):
                expected.setdefault(address & 15, {}).setdefault(op.index, 0)
                expected[address & 15][op.index] += 1
        for b in range(NUM_BANKS):
            outstanding = dict(expected.get(b, {}))
            for x, j, store_j in self.pick_log[b]:
                for i, count in outstanding.items():
                    if i < j and count > 0 and (store_j or self.operations[i].store):
                        raise ModelError(f"bank {b} cycle {x}: operation {j} passes operation {i}")
                outstanding[j] -= 1
            if any(outstanding.values()):
                raise ModelError(f"bank {b}: elements never requested")

        position = 0
        loads = [op for op in self.operations if not op.store]
        for op in loads:
            for k in range(op.beats):
                x, index, beat, data = self.beats_out[position]
                position += 1
                want = [("ld", op.index, k * LANES + l) for l in range(min(LANES, op.length - k * LANES))]
                if index != op.index or beat != k or data != want:
                    raise ModelError(f"load beat {position - 1}: got operation {index} beat {beat}")
        order = [index for _, index, _ in self.done_log]
        if order != [op.index for op in self.operations]:
            raise ModelError("completions out of operation order")

        # last load beats and rf_st_done pulses in operation order
        events = []
        for x, index, store in self.done_log:
            events.append((x if store else self.last_beat_cycle[index], index))
        for (x0, i0), (x1, i1) in zip(events, events[1:]):
            if x1 <= x0 and i1 > i0:
                raise ModelError(f"operation {i1} completes at cycle {x1}, not after operation {i0} at {x0}")

    def elements_per_cycle(self):
        return self.requests / (self.last_request - self.first_request + 1)


# STREAMS
def stream_full_load(rng, count=64):
    return [Operation(i, i % 2 == 1, rng.getrandbits(39), 1, 256) for i in range(count)]


def stream_odd_stride(rng, count=70):
    strides = [3, 5, 7, 9, 15, -1, -3]
    return [Operation(i, i % 2 == 1, rng.getrandbits(39), strides[i % 7], 256) for i in range(count)]


def stream_llss(rng, count=64):
    return [Operation(i, i % 4 >= 2, rng.getrandbits(39), 1, 256) for i in range(count)]


def stream_blocks(rng, count=64):
    return [Operation(i, i % 32 >= 16, rng.getrandbits(39), 1, 256) for i in range(count)]


def stream_irregular(rng, count=64):
    strides = [0, 1, 2, 3, 4, 8, 16, -2, 5, 6]
    return [Operation(i, rng.random() < 0.5, rng.getrandbits(39), rng.choice(strides), rng.randint(1, 256))
            for i in range(count)]


def always_ready(x):
    return True


def short_stalls(x):
    # rf_ld_ready low for a few cycles at a few points of the run
    for start, length in ((300, 4), (700, 8), (1100, 2), (1500, 6), (1900, 3)):
        if start <= x < start + length:
            return False
    return True


STREAMS = [
    ("full_load", stream_full_load, always_ready),
    ("odd_stride", stream_odd_stride, always_ready),
    ("llss", stream_llss, always_ready),
    ("16l_16s", stream_blocks, always_ready),
    ("full_load_stalls", stream_full_load, short_stalls),
    ("irregular", stream_irregular, always_ready),
]

TARGETS = {"full_load": 7.9, "odd_stride": 7.9}


# DIRECTED CASES
def read_case(path):
    operations = []
    stalls = []
    expects = []
    with open(path) as case:
        for line in case:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] in ("load", "store"):
                cycle, base, stride, length = (int(w, 0) for w in words[1:5])
                op = Operation(len(operations), words[0] == "store", base, stride, length)
                op.offer_cycle = cycle
                if op.store:
                    op.data_delay = int(words[5], 0)
                operations.append(op)
            elif words[0] == "ld_ready_low":
                stalls.append((int(words[1], 0), int(words[2], 0)))
            elif words[0] == "expect":
                expects.append(words[1:])
            else:
                raise ModelError(f"{path}: unknown item {words[0]}")
    return operations, stalls, expects


def run_case(path, variant):
    operations, stalls, expects = read_case(path)

    def ready(x):
        return not any(start <= x < start + length for start, length in stalls)

    pipe = Pipeline(operations, 16, ready, variant)
    pipe.run()
    for expect in expects:
        if expect[0] == "first_request_max":
            worst = max(pipe.first_pick[op.index] + 3 - op.accept_cycle for op in operations)
            if worst > int(expect[1]):
                raise ModelError(f"first request after {worst} cycles")
        elif expect[0] == "elements_per_cycle_min":
            if pipe.elements_per_cycle() < float(expect[1]):
                raise ModelError(f"{pipe.elements_per_cycle():.3f} elements per cycle")
        elif expect[0] not in ("order", "data"):
            raise ModelError(f"{path}: unknown expectation {expect[0]}")
    return pipe


def latency(variant):
    first_request = 0
    return_to_data = 0
    for store in (False, True):
        for base in range(16):
            for stride in (1, 3, 2, 16, -1):
                for phase in range(16):
                    op = Operation(0, store, base, stride, 8)
                    op.offer_cycle = phase
                    pipe = Pipeline([op], 8, always_ready, variant)
                    pipe.run()
                    first_request = max(first_request, pipe.first_pick[0] + 3 - op.accept_cycle)
        for phase in range(16):
            op = Operation(0, False, phase * 7, 1, 1)
            op.offer_cycle = phase
            pipe = Pipeline([op], 8, always_ready, variant)
            pipe.run()
            return_to_data = max(return_to_data, pipe.beats_out[0][0] - (pipe.first_pick[0] + RETURN_DELAY - 1))
    return first_request, return_to_data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="8,16,32")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--setup", choices=("overlap", "serial"), default="overlap")
    parser.add_argument("--staging", choices=("end", "literal"), default="end")
    parser.add_argument("--assembly", type=int, default=3, help="row assembly registers")
    parser.add_argument("--bypass", choices=("start", "next"), default="next",
                        help="bypass window from the head at the start of the cycle or after its edge")
    parser.add_argument("--rotation", choices=("arrival", "reserve"), default="reserve",
                        help="row rotation from the arrival cycle alone or also past each bank's last period")
    parser.add_argument("--even-map", choices=("lane", "first_bank"), default="first_bank")
    parser.add_argument("--forward", choices=("keep", "clear"), default="clear",
                        help="a store-data read forwarded from a staging register empties it")
    parser.add_argument("--last-beat", choices=("waits", "free"), default="waits",
                        help="last load beat waits for older operations to complete")
    parser.add_argument("--fault", choices=("none", "store_pass", "lane_swap"), default="none",
                        help="break the model on purpose to see its checks fail")
    parser.add_argument("--case", action="extend", nargs="+", default=[], help="run directed case files instead")
    parser.add_argument("--streams", default=",".join(name for name, _, _ in STREAMS))
    parser.add_argument("--stalls", action="store_true", help="print address generator stall counts")
    args = parser.parse_args()

    if args.case:
        failed = False
        for path in args.case:
            try:
                pipe = run_case(path, args)
                print(f"{path}: pass, {pipe.elements_per_cycle():.3f} elements per cycle")
            except ModelError as error:
                print(f"{path}: FAIL, {error}")
                failed = True
        return 1 if failed else 0

    depths = [int(d) for d in args.depths.split(",")]
    selected = args.streams.split(",")
    failed = False
    print(f"setup={args.setup} staging={args.staging} assembly={args.assembly} bypass={args.bypass} "
          f"rotation={args.rotation} even_map={args.even_map} forward={args.forward} last_beat={args.last_beat} seed={args.seed}")
    print(f"{'stream':18s}" + "".join(f"  W={d:<6d}" for d in depths))
    for name, make, ready in STREAMS:
        if name not in selected:
            continue
        figures = []
        for depth in depths:
            rng = random.Random(args.seed)
            pipe = Pipeline(make(rng), depth, ready, args)
            try:
                pipe.run()
            except ModelError as error:
                print(f"{name} W={depth}: {error}")
                failed = True
                figures.append(None)
                continue
            value = pipe.elements_per_cycle()
            figures.append(value)
            if name in TARGETS and value < TARGETS[name]:
                failed = True
            if args.stalls:
                print(f"  {name} W={depth} cycles={pipe.last_request - pipe.first_request + 1} "
                      f"requests={pipe.requests} stalls={pipe.ag_stalls} forwards={pipe.forwards} "
                      f"rob_returns={pipe.rob_return_writes} drain_reads={pipe.drain_reads} "
                      f"same_row={pipe.same_row_hazards} stale={pipe.stale_writes}")
        print(f"{name:18s}" + "".join(f"  {v:<8.3f}" if v is not None else "  error   " for v in figures))
    try:
        first_request, return_to_data = latency(args)
    except ModelError as error:
        print(f"latency: {error}")
        first_request, return_to_data = 99, 99
    print(f"first_request_cycles {first_request}")
    print(f"return_to_data_cycles {return_to_data}")
    if first_request > 9 or return_to_data > 6:
        failed = True
    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
