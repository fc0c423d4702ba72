"""Directed tests of the reference model"""

import unittest

from tra_ref import (
    FLAG_BANK_CLOSED, FLAG_DATA_PARITY, FLAG_ECC, FLAG_SECOND, FLAG_TRCD,
    KIND_BURST_ONLY, KIND_MARKER, KIND_READ, KIND_READ_NO_BURST, KIND_WRITE,
    MARKER_STEP, Cycle, Partition, Top, check_byte, clean_burst, column_command,
    row_command,
)

DATA = 0x0123456789ABCDEF_FEDCBA9876543210_0F1E2D3C4B5A6978_8796A5B4C3D2E1F0


def timeline(start, count, ratio=None):
    """tap_time per core cycle; ratio (M, N) holds the count in M - N of M cycles."""
    times = []
    now = start
    for index in range(count):
        times.append(now & 0xFFFFFFFF)
        if ratio is None or index % ratio[0] < ratio[1]:
            now += 1
    return times


def cycles_for(times, **settings):
    return [Cycle(tap_time=t, **settings) for t in times]


def first_cycle(cycles, time):
    for cycle in cycles:
        if cycle.tap_time == time & 0xFFFFFFFF:
            return cycle
    raise KeyError(time)


def put_read(cycles, time, channel=0, pc=0, bank=1, column=5, lag=0, write=False, ap=False):
    command = column_command(2 if write else 1, pc, bank, column, ap)
    cycle = first_cycle(cycles, time)
    cycle.col[channel] = (command, bin(command).count("1") & 1, (time - lag) & 0xFFFFFFFF)


def put_burst(cycles, time, pc=0, burst=None):
    first_cycle(cycles, time).dq[pc] = burst or clean_burst(DATA)


def put_act(cycles, time, channel=0, pc=0, bank=1, row=0x1234):
    command = row_command(1, pc, bank, row)
    first_cycle(cycles, time).row[channel] = (command, bin(command).count("1") & 1, time)


class Pairing(unittest.TestCase):

    def run_partition(self, cycles, **options):
        print(f"  {self.id().split('.')[-1]}: {len(cycles)} cycles")
        return Partition(**options).run(cycles)

    def test_read_pairs_with_open_row(self):
        cycles = cycles_for(timeline(1000, 200))
        put_act(cycles, 1100, row=0x0ABC)
        put_read(cycles, 1120)
        put_burst(cycles, 1140)
        records = self.run_partition(cycles).channel_records(0)
        self.assertEqual(len(records), 1)
        record = records[0]
        self.assertEqual((record.kind, record.time, record.row, record.bank, record.column),
                         (KIND_READ, 1140, 0x0ABC, 1, 5))
        self.assertEqual(record.flags, 0)

    def test_closed_bank_and_trcd(self):
        cycles = cycles_for(timeline(1000, 200))
        put_read(cycles, 1100, bank=2)
        put_burst(cycles, 1120)
        put_act(cycles, 1130, bank=3, row=7)
        put_read(cycles, 1135, bank=3)
        put_burst(cycles, 1155)
        records = self.run_partition(cycles).channel_records(0)
        self.assertEqual([r.flags for r in records], [FLAG_BANK_CLOSED, FLAG_TRCD])
        self.assertEqual([r.row for r in records], [0, 7])

    def test_missing_burst_at_odd_time_orders_with_other_pc(self):
        # PC 0 misses its burst in slot 570, PC 1 has a burst at 1141
        cycles = cycles_for(timeline(1000, 200))
        put_read(cycles, 1120, pc=0)
        put_read(cycles, 1121, pc=1)
        put_burst(cycles, 1141, pc=1)
        put_read(cycles, 1122, pc=0)
        put_burst(cycles, 1142, pc=0)
        records = self.run_partition(cycles).channel_records(0)
        self.assertEqual([(r.time, r.pc, r.kind) for r in records],
                         [(1141, 0, KIND_READ_NO_BURST), (1141, 1, KIND_READ), (1142, 0, KIND_READ)])
        self.assertEqual(records[0].birth, records[1].birth)

    def test_second_command_sets_flag_and_keeps_first(self):
        cycles = cycles_for(timeline(1000, 200))
        put_read(cycles, 1120, column=9)
        put_read(cycles, 1121, column=10, lag=1)
        put_burst(cycles, 1140)
        records = self.run_partition(cycles).channel_records(0)
        self.assertEqual(len(records), 1)
        self.assertEqual(records[0].column, 9)
        self.assertTrue(records[0].flags & FLAG_SECOND)

    def test_second_burst_is_dropped(self):
        cycles = cycles_for(timeline(1000, 200))
        put_read(cycles, 1120)
        put_burst(cycles, 1140)
        put_burst(cycles, 1141)
        partition = self.run_partition(cycles)
        self.assertEqual(len(partition.channel_records(0)), 1)
        self.assertEqual(partition.counters[0].drop, 1)


class StartAndStop(unittest.TestCase):

    def test_start_loss_counts_bursts_without_command(self):
        times = timeline(1000, 300)
        cycles = [Cycle(tap_time=t, capture=t >= 1100) for t in times]
        put_burst(cycles, 1110)
        put_burst(cycles, 1100 + 4 * 24 - 2)
        put_burst(cycles, 1100 + 4 * 24 + 2)
        partition = Partition().run(cycles)
        print(f"  start loss {partition.counters[0].start_loss}")
        self.assertEqual(partition.counters[0].start_loss, 2)
        self.assertEqual([r.kind for r in partition.channel_records(0)], [KIND_BURST_ONLY])

    def test_stop_pairs_commands_taken_before(self):
        times = timeline(1000, 300)
        cycles = [Cycle(tap_time=t, capture=t < 1150) for t in times]
        put_read(cycles, 1140)
        put_burst(cycles, 1160)
        put_burst(cycles, 1150 + 15)
        put_burst(cycles, 1150 + 18)
        partition = Partition().run(cycles)
        self.assertEqual([(r.time, r.kind) for r in partition.channel_records(0)],
                         [(1160, KIND_READ), (1165, KIND_BURST_ONLY)])
        self.assertEqual(partition.counters[0].start_loss, 1)

    def test_stop_with_late_presented_command(self):
        # A write stamped one bus clock before the disable but presented just
        # after it is not taken. Its burst comes 7 bus clocks after the disable
        # at WR_LATENCY 8, inside the min(RD, WR) margin, so the text as it
        # stands turns legal traffic into a burst-without-command record.
        times = timeline(1000, 300)
        cycles = [Cycle(tap_time=t, capture=t < 1150, rd_latency=9, wr_latency=8) for t in times]
        put_read(cycles, 1151, lag=2, write=True)
        put_burst(cycles, 1157)
        as_written = Partition().run(cycles)
        self.assertEqual([r.kind for r in as_written.channel_records(0)], [KIND_BURST_ONLY])
        proposed = Partition(stop_margin_offset=3).run(cycles)
        self.assertEqual(proposed.channel_records(0), [])
        self.assertEqual(proposed.counters[0].start_loss, 1)


class TimeBase(unittest.TestCase):

    def test_wrap_of_tap_time(self):
        start = (1 << 32) - 60
        cycles = cycles_for(timeline(start, 200))
        put_read(cycles, start + 40)
        put_burst(cycles, start + 60)
        put_read(cycles, start + 50)
        put_burst(cycles, start + 70)
        records = Partition().run(cycles).channel_records(0)
        self.assertEqual([r.kind for r in records], [KIND_READ, KIND_READ])
        self.assertEqual([r.word() >> 42 for r in records], [0, 10])

    def test_four_to_three_at_largest_latency(self):
        cycles = cycles_for(timeline(1000, 400, ratio=(4, 3)), rd_latency=47, rec_credit={0: 1})
        for stamp in range(1040, 1200, 2):
            lag = stamp // 2 % 2
            put_read(cycles, stamp, lag=lag)
            put_burst(cycles, stamp - lag + 47)
        records = Partition().run(cycles).channel_records(0)
        print(f"  4:3 records {len(records)}")
        self.assertEqual(len(records), 80)
        self.assertTrue(all(r.kind == KIND_READ and r.flags == FLAG_BANK_CLOSED for r in records))
        self.assertEqual([r.time for r in records], sorted(r.time for r in records))


class Credits(unittest.TestCase):

    def test_record_credits_run_out(self):
        cycles = cycles_for(timeline(1000, 300))
        for index in range(20):
            put_read(cycles, 1100 + 2 * index)
            put_burst(cycles, 1120 + 2 * index)
        partition = Partition().run(cycles)
        print(f"  loss {partition.counters[0].loss}")
        self.assertEqual(len(partition.channel_records(0)), 16)
        self.assertEqual(partition.counters[0].loss, 4)
        self.assertEqual(len(partition.data_lane(0)), 16)

    def test_pc0_takes_last_credit(self):
        cycles = cycles_for(timeline(1000, 300))
        for index in range(15):
            put_read(cycles, 1100 + 2 * index)
            put_burst(cycles, 1120 + 2 * index)
        put_read(cycles, 1140, pc=0)
        put_read(cycles, 1141, pc=1, lag=1)
        put_burst(cycles, 1160, pc=0)
        put_burst(cycles, 1160, pc=1)
        partition = Partition().run(cycles)
        last = partition.channel_records(0)[-1]
        self.assertEqual((last.time, last.pc), (1160, 0))
        self.assertEqual(partition.counters[0].loss, 1)

    def test_credits_come_back(self):
        cycles = cycles_for(timeline(1000, 300))
        for index in range(20):
            put_read(cycles, 1100 + 2 * index)
            put_burst(cycles, 1120 + 2 * index)
            first_cycle(cycles, 1130 + 2 * index).rec_credit[0] = 1
        partition = Partition().run(cycles)
        self.assertEqual(partition.counters[0].loss, 0)


class DataChecks(unittest.TestCase):

    def test_check_byte_by_hand(self):
        # data bit 0 sits at position 3 (check bits 0 and 1) and bit 1 at 5
        # (check bits 0 and 2). Bit 7 makes the 72 bits even.
        self.assertEqual(check_byte(1), 0x83)
        self.assertEqual(check_byte(2), 0x85)
        self.assertEqual(check_byte(3), 0x06)
        # bit 3 sits at position 7, so three check bits and an even bit 7
        self.assertEqual(check_byte(8), 0x07)

    def test_ecc_and_parity_flags(self):
        cycles = cycles_for(timeline(1000, 200))
        put_read(cycles, 1100)
        put_burst(cycles, 1120, burst=(1, 0x01, 0x83))
        put_read(cycles, 1102)
        put_burst(cycles, 1122, burst=(1, 0x01, 0x03))
        put_read(cycles, 1104)
        put_burst(cycles, 1124, burst=(1, 0x00, 0x83))
        records = Partition().run(cycles).channel_records(0)
        self.assertEqual([r.flags & (FLAG_ECC | FLAG_DATA_PARITY) for r in records],
                         [0, FLAG_ECC, FLAG_DATA_PARITY])


class Stream(unittest.TestCase):

    def test_merge_order_and_lanes(self):
        cycles = cycles_for(timeline(1000, 200))
        for channel in (5, 2):
            for pc in (1, 0):
                put_read(cycles, 1100 + 1 - pc, channel=channel, pc=pc, write=pc == 1, lag=1 - pc)
                put_burst(cycles, 1120 if pc == 0 else 1116, pc=2 * channel + pc)
        top = Top().run(cycles)
        stream = top.stream()
        self.assertEqual([(r.time, r.pc, r.channel) for r in stream],
                         [(1116, 1, 2), (1116, 1, 5), (1120, 0, 2), (1120, 0, 5)])
        lanes = top.record_lanes()
        self.assertEqual([len(lane) for lane in lanes[:5]], [1, 1, 1, 1, 0])
        self.assertEqual(len(top.data_lane(5)), 2)
        self.assertEqual(stream[0].kind, KIND_WRITE)

    def test_time_marker_between_distant_records(self):
        start = MARKER_STEP - 100
        cycles = cycles_for(timeline(start, 400))
        put_read(cycles, start + 10)
        put_burst(cycles, start + 30)
        put_read(cycles, start + 200)
        put_burst(cycles, start + 220)
        stream = Top().run(cycles).stream()
        self.assertEqual([r.kind for r in stream], [KIND_READ, KIND_MARKER, KIND_READ])
        self.assertEqual(stream[1].time, MARKER_STEP)

    def test_core_reset_starts_new_epoch(self):
        cycles = cycles_for(timeline(1000, 300))
        put_read(cycles, 1100)
        put_burst(cycles, 1120)
        for cycle in cycles:
            if 1150 <= cycle.tap_time < 1156:
                cycle.core_reset = True
        put_read(cycles, 1200)
        put_burst(cycles, 1220)
        top = Top().run(cycles)
        self.assertEqual([(r.epoch, r.time) for r in top.stream()], [(0, 1220)])
        self.assertEqual([(r.epoch, r.time) for r in top.stream(1)], [(1, 1120)])


if __name__ == "__main__":
    unittest.main(verbosity=2)
