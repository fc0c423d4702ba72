"""Arklow-TRA reference model"""

from dataclasses import dataclass, field

TIME_MASK = (1 << 32) - 1
RECORD_TIME_MASK = (1 << 22) - 1
MARKER_STEP = 1 << 20

KIND_READ = 0
KIND_WRITE = 1
KIND_READ_NO_BURST = 2
KIND_WRITE_NO_BURST = 3
KIND_BURST_ONLY = 4
KIND_MARKER = 7

FLAG_COL_PARITY = 1 << 0
FLAG_BANK_CLOSED = 1 << 1
FLAG_TRCD = 1 << 2
FLAG_DATA_PARITY = 1 << 3
FLAG_ECC = 1 << 4
FLAG_SECOND = 1 << 5

RECORD_CREDITS = 16
BURST_CREDITS = 64
COUNTER_MASK = (1 << 32) - 1

# Core cycles from a burst at the pins to its record and to its data leaving.
# They set only when credits come back, so losses near a credit limit can be
# off by a few transactions against the RTL.
MERGE_DELAY = 8
LANE_DELAY = 4
STAGING_DEPTH = 512


def parity(value):
    return bin(value).count("1") & 1


def signed_diff(later, earlier):
    difference = (later - earlier) & TIME_MASK
    return difference - (1 << 32) if difference >= 1 << 31 else difference


# SEC-DED positions: data bit i sits at the (i+1)-th integer from 3 up that
# is not a power of two
def _data_positions():
    positions = []
    candidate = 3
    while len(positions) < 64:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


DATA_POSITIONS = _data_positions()


def check_byte(word):
    check = 0
    for j in range(7):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position >> j & 1:
                bit ^= word >> i & 1
        check |= bit << j
    check |= (parity(word) ^ parity(check)) << 7
    return check


def burst_flags(data, beat_parity, ecc):
    flags = 0
    for beat in range(8):
        if parity(data >> (32 * beat) & 0xFFFFFFFF) ^ (beat_parity >> beat & 1):
            flags |= FLAG_DATA_PARITY
    for word in range(4):
        received = ecc >> (8 * word) & 0xFF
        if received != check_byte(data >> (64 * word) & (1 << 64) - 1):
            flags |= FLAG_ECC
    return flags


@dataclass
class Record:
    time: int          # full bus-clock time, unwrapped
    channel: int
    pc: int
    kind: int
    bank: int = 0
    row: int = 0
    column: int = 0
    flags: int = 0
    epoch: int = 0
    birth: int = 0     # core cycle of pairing
    data: int | None = None

    def carries_burst(self):
        return self.kind in (KIND_READ, KIND_WRITE, KIND_BURST_ONLY)

    def word(self):
        return ((self.time & RECORD_TIME_MASK) << 42 | (self.epoch & 1) << 41
                | (self.channel & 0xF) << 37 | (self.pc & 1) << 36
                | (self.kind & 7) << 33 | (self.bank & 0x3F) << 27
                | (self.row & 0x7FFF) << 12 | (self.column & 0x3F) << 6
                | (self.flags & 0x3F))

    def order_key(self):
        return (self.time, self.pc, self.channel)


@dataclass
class Pending:
    write: bool
    bank: int
    row: int
    column: int
    flags: int


@dataclass
class Counters:
    loss: int = 0
    start_loss: int = 0
    drop: int = 0
    row_parity: int = 0

    def add(self, name):
        setattr(self, name, getattr(self, name) + 1 & COUNTER_MASK)


@dataclass
class Cycle:
    """Inputs of one core cycle. Keys of dq are PCs, of row and col channels."""
    tap_time: int
    capture: bool = True
    core_reset: bool = False
    rd_latency: int = 20
    wr_latency: int = 16
    trcd: int = 12
    dq: dict = field(default_factory=dict)       # pc -> (data, par, ecc)
    row: dict = field(default_factory=dict)      # channel -> (cmd, par, time)
    col: dict = field(default_factory=dict)      # channel -> (cmd, par, time)
    rec_credit: dict = field(default_factory=dict)   # channel -> 0..2
    lane_ready: dict = field(default_factory=dict)   # channel -> bool
    rec_ready: dict = field(default_factory=dict)    # record lane -> bool


class Pairing:
    """Pairing, tracker, windows and loss for a set of channels."""

    def __init__(self, channels, depth=24, stop_margin_offset=0):
        self.channels = channels
        self.depth = depth
        self.stop_margin_offset = stop_margin_offset
        self.counters = [Counters() for _ in range(channels)]
        self.time = None
        self.cycle = 0
        self.capture = False
        self.latency = (20, 16, 12)
        self.epoch = 1
        self.records = []
        self._reset_core()

    def _reset_core(self):
        pcs = 2 * self.channels
        self.pending = [dict() for _ in range(pcs)]
        self.seen = [set() for _ in range(pcs)]
        self.banks = [dict() for _ in range(pcs)]
        self.record_credit = [RECORD_CREDITS] * self.channels
        self.burst_credit = [BURST_CREDITS] * pcs
        self.lanes = [[] for _ in range(self.channels)]
        self.start_end = None
        self.stop_time = None
        self.stop_end = None
        for counters in self.counters:
            counters.__init__()

    # windows in slots, the slot of the change counted as the first
    def _live(self, slot):
        return self.capture or (self.stop_end is not None and slot < self.stop_end)

    def _no_command_is_loss(self, time):
        slot = time >> 1
        if self.start_end is not None and slot < self.start_end:
            return True
        if not self.capture and self.stop_time is not None:
            margin = min(self.latency[0], self.latency[1]) - self.stop_margin_offset
            return time - self.stop_time > margin
        return False

    def step(self, cycle, returned_credit=None):
        if self.time is None:
            self.time = cycle.tap_time & TIME_MASK
            fresh = True
        else:
            advance = (cycle.tap_time - self.time) & TIME_MASK
            if advance > 1:
                raise ValueError("tap_time moved by more than one")
            fresh = advance == 1
            self.time += advance
        now = self.time
        self.cycle += 1

        # core reset empties everything and toggles the epoch as it ends
        if cycle.core_reset:
            if not getattr(self, "_in_reset", False):
                self._in_reset = True
            self._reset_core()
            self.capture = cycle.capture
            return
        if getattr(self, "_in_reset", False):
            self._in_reset = False
            self.epoch ^= 1
            if self.capture and cycle.capture:
                self.start_end = (now >> 1) + 2 * self.depth

        # capture changes
        if cycle.capture and not self.capture:
            self.latency = (cycle.rd_latency, cycle.wr_latency, cycle.trcd)
            self.start_end = (now >> 1) + 2 * self.depth
            self.stop_time = None
            self.stop_end = None
        elif self.capture and not cycle.capture:
            self.stop_time = now
            self.stop_end = (now >> 1) + 2 * self.depth
        self.capture = cycle.capture

        # credits given back in an earlier cycle
        if returned_credit:
            for channel, count in returned_credit.items():
                self.record_credit[channel] = min(RECORD_CREDITS, self.record_credit[channel] + count)
        self._drain_lanes(cycle)

        born = []
        slot = now >> 1
        live = self._live(slot)

        # bursts pair with their slot
        for pc, (data, beat_parity, ecc) in sorted(cycle.dq.items()) if fresh else []:
            if not live:
                continue
            if slot in self.seen[pc]:
                self.counters[pc >> 1].add("drop")
                continue
            self.seen[pc].add(slot)
            checks = burst_flags(data, beat_parity, ecc)
            command = self.pending[pc].pop(slot, None)
            if command is not None:
                kind = KIND_WRITE if command.write else KIND_READ
                born.append(Record(now, pc >> 1, pc & 1, kind, command.bank, command.row,
                                   command.column, command.flags | checks, data=data))
            elif self._no_command_is_loss(now):
                self.counters[pc >> 1].add("start_loss")
            else:
                born.append(Record(now, pc >> 1, pc & 1, KIND_BURST_ONLY, flags=checks, data=data))

        # commands whose slot ends without a burst
        if fresh and now & 1 and live:
            for pc in range(2 * self.channels):
                command = self.pending[pc].pop(slot, None)
                if command is not None:
                    kind = KIND_WRITE_NO_BURST if command.write else KIND_READ_NO_BURST
                    born.append(Record(now, pc >> 1, pc & 1, kind, command.bank, command.row,
                                       command.column, command.flags))

        # row commands act first, whatever capture
        for channel, (command, row_parity, stamp) in sorted(cycle.row.items()) if fresh else []:
            self._row_command(channel, command, row_parity, stamp)

        # column commands
        if self.capture and fresh:
            for channel, (command, col_parity, stamp) in sorted(cycle.col.items()):
                self._column_command(channel, command, col_parity, stamp)

        # forget slots that are over
        for pc in range(2 * self.channels):
            self.seen[pc] = {s for s in self.seen[pc] if s >= slot}

        self._take_credits(born)

    def _bank_state(self, pc, bank):
        return self.banks[pc].setdefault(bank, {"open": False, "row": 0, "act": 0})

    def _row_command(self, channel, command, row_parity, stamp):
        if parity(command) ^ row_parity:
            self.counters[channel].add("row_parity")
            return
        opcode = command >> 36 & 0xF
        pc = 2 * channel + (command >> 35 & 1)
        bank = command >> 29 & 0x3F
        if opcode == 1:
            state = self._bank_state(pc, bank)
            state.update(open=True, row=command >> 14 & 0x7FFF, act=stamp & TIME_MASK)
        elif opcode == 2:
            self._bank_state(pc, bank)["open"] = False
        elif opcode == 3:
            for state in self.banks[pc].values():
                state["open"] = False

    def _column_command(self, channel, command, col_parity, stamp):
        opcode = command >> 14 & 3
        if opcode not in (1, 2):
            return
        write = opcode == 2
        pc = 2 * channel + (command >> 12 & 1)
        bank = command >> 6 & 0x3F
        column = command & 0x3F
        flags = FLAG_COL_PARITY if parity(command) ^ col_parity else 0
        state = self._bank_state(pc, bank)
        row = state["row"] if state["open"] else 0
        if not state["open"]:
            flags |= FLAG_BANK_CLOSED
        elif signed_diff(stamp, state["act"]) < self.latency[2]:
            flags |= FLAG_TRCD
        if command >> 13 & 1:
            state["open"] = False

        # stamp back to the unwrapped count, then its slot
        full_stamp = self.time - ((self.time - stamp) & TIME_MASK)
        expected = full_stamp + (self.latency[1] if write else self.latency[0])
        slot = expected >> 1
        if slot in self.pending[pc]:
            self.pending[pc][slot].flags |= FLAG_SECOND
        else:
            self.pending[pc][slot] = Pending(write, bank, row, column, flags)

    # PC 0 first, so it wins the last record credit
    def _take_credits(self, born):
        born.sort(key=lambda record: (record.channel, record.pc))
        for record in born:
            pc = 2 * record.channel + record.pc
            has_burst = record.carries_burst()
            if self.record_credit[record.channel] and (not has_burst or self.burst_credit[pc]):
                self.record_credit[record.channel] -= 1
                if has_burst:
                    self.burst_credit[pc] -= 1
                    self.lanes[record.channel].append((self.cycle, pc))
                record.epoch = self.epoch
                record.birth = self.cycle
                self.records.append(record)
            else:
                self.counters[record.channel].add("loss")

    def _drain_lanes(self, cycle):
        for channel, lane in enumerate(self.lanes):
            if lane and cycle.lane_ready.get(channel, True) and lane[0][0] + LANE_DELAY <= self.cycle:
                _, pc = lane.pop(0)
                self.burst_credit[pc] += 1


class Partition:
    """tra_part: four channels, record credits from rec_credit."""

    def __init__(self, depth=24, stop_margin_offset=0):
        self.pairing = Pairing(4, depth, stop_margin_offset)
        self._credit = {}

    def step(self, cycle):
        self.pairing.step(cycle, self._credit)
        self._credit = dict(cycle.rec_credit)

    def run(self, cycles):
        for cycle in cycles:
            self.step(cycle)
        return self

    def channel_records(self, channel):
        return [r for r in self.pairing.records if r.channel == channel]

    def data_lane(self, channel):
        return [r.data for r in self.channel_records(channel) if r.carries_burst()]

    @property
    def counters(self):
        return self.pairing.counters


class Top:
    """tra_top: sixteen channels, merged stream, markers and lanes."""

    def __init__(self, depth=24, stop_margin_offset=0):
        self.pairing = Pairing(16, depth, stop_margin_offset)
        self.staging = [0] * 16
        self.released = set()
        self.delivered = set()

    def run(self, cycles):
        for cycle in cycles:
            credit = self._release(cycle)
            self.pairing.step(cycle, credit)
        return self

    # merge: stream order, mature, room in every lane, two per channel
    def _release(self, cycle):
        for lane in range(16):
            if self.staging[lane] and cycle.rec_ready.get(lane, True):
                self.staging[lane] -= 1
        # records still inside at a core reset are lost
        if cycle.core_reset:
            self.pairing.records = [r for r in self.pairing.records
                                    if id(r) in self.released or id(r) in self.delivered]
            self.staging = [0] * 16
            self.delivered |= self.released
            self.released = set()
            return {}
        if min(STAGING_DEPTH - s for s in self.staging) < 1:
            return {}
        waiting = sorted((r for r in self.pairing.records
                          if id(r) not in self.released and r.epoch == self.pairing.epoch),
                         key=Record.order_key)
        credit = {}
        lane = len(self.released) % 16
        for record in waiting[:16]:
            if record.birth + MERGE_DELAY > self.pairing.cycle:
                break
            if credit.get(record.channel, 0) == 2 or self.staging[lane] >= STAGING_DEPTH:
                break
            self.released.add(id(record))
            self.staging[lane] += 1
            lane = (lane + 1) % 16
            credit[record.channel] = credit.get(record.channel, 0) + 1
        return credit

    def stream(self, epoch=None):
        """Merged stream of one epoch, time markers included."""
        epoch = self.pairing.epoch if epoch is None else epoch
        records = sorted((r for r in self.pairing.records if r.epoch == epoch), key=Record.order_key)
        if not records:
            return []
        entries = []
        last = records[0].time
        times = {r.time for r in records}
        for record in records:
            boundary = (last // MARKER_STEP + 1) * MARKER_STEP
            while boundary < record.time:
                if boundary not in times:
                    entries.append(Record(boundary, 0, 0, KIND_MARKER, epoch=epoch))
                boundary += MARKER_STEP
            entries.append(record)
            last = record.time
        return entries

    def record_lanes(self, epoch=None):
        lanes = [[] for _ in range(16)]
        for index, record in enumerate(self.stream(epoch)):
            lanes[index % 16].append(record)
        return lanes

    def data_lane(self, channel, epoch=None):
        return [r.data for r in self.stream(epoch) if r.kind != KIND_MARKER
                and r.channel == channel and r.carries_burst()]

    @property
    def counters(self):
        return self.pairing.counters


# Tap word builders
def column_command(opcode, pc, bank, column, auto_precharge=False):
    return opcode << 14 | int(auto_precharge) << 13 | pc << 12 | bank << 6 | column


def row_command(opcode, pc, bank, row):
    return opcode << 36 | pc << 35 | bank << 29 | row << 14


def clean_burst(data):
    beat_parity = 0
    for beat in range(8):
        beat_parity |= parity(data >> (32 * beat) & 0xFFFFFFFF) << beat
    ecc = 0
    for word in range(4):
        ecc |= check_byte(data >> (64 * word) & (1 << 64) - 1) << (8 * word)
    return data, beat_parity, ecc
