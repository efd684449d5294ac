#!/usr/bin/env python3
"""Transaction-level reference model of the Dziggetai-ROB release behaviour.

The model follows the interface specification (doc/interface.rst): the peer
table, the expected-sequence entry of each slice location, the early-header
chains with their reserved slot, the drop counters, LOST and the release order.
It has no notion of cycles, so a header's fate is decided when it is accepted,
and a stop or rail fault finds only buffered headers in the slices.

Run with --self-test to check the model against the cases of the design
review, or with --cases FILE to write the directed case file that the
testbench reads in its directed run.
"""

import argparse
import sys

PEERS = 2048
SLICES = 4
LOCALS = 512
SLOTS = 256
HALF = 1 << 15
WRAP = 1 << 16


def peer_entry(ordered, slice_number, local_index, init_seq):
    """PEER_DATA value: ordered bit 0, slice 2:1, local index 11:3, initial sequence 27:12."""
    return (int(ordered) & 1) | ((slice_number & 3) << 1) | ((local_index & 0x1FF) << 3) | ((init_seq & 0xFFFF) << 12)


def location_of(entry):
    return ((entry >> 1) & 3) * LOCALS + ((entry >> 3) & 0x1FF)


class Counters:
    def __init__(self):
        self.late = 0
        self.dup = 0
        self.full = 0
        self.flush = 0
        self.open = 0

    def packed(self):
        for value in (self.late, self.dup, self.full, self.flush):
            if value > 255:
                raise ValueError("a case counts more than 255 drops of one kind")
        return (self.late << 24) | (self.dup << 16) | (self.full << 8) | self.flush


class Entry:
    def __init__(self):
        self.valid = False
        self.expected = 0
        self.chain = []  # buffered sequence numbers, sorted by distance from expected


class RobModel:
    def __init__(self):
        self.table = [0] * PEERS
        self.in_service = False
        self.entries = [Entry() for _ in range(SLICES * LOCALS)]
        self.used = [0] * SLICES
        self.counters = [Counters() for _ in range(SLICES)]
        self.ordered_off = 0
        self.lost = 0
        self.released = {}  # peer -> list of sequence numbers in release order
        self.sent = [0] * SLICES  # headers accepted for each slice
        self.left = [0] * SLICES  # headers that each slice released
        self.dropped = [0] * SLICES  # headers that each slice dropped, of every kind

    def _release(self, peer, seq, slice_number=None):
        self.released.setdefault(peer, []).append(seq)
        if slice_number is not None:
            self.left[slice_number] += 1

    def buffered(self, slice_number=None):
        """Headers held in chains, reserved slots not counted."""
        return sum(len(entry.chain) for location, entry in enumerate(self.entries)
                   if slice_number is None or location // LOCALS == slice_number)

    def unaccounted(self):
        """Headers accepted for the slices and neither released, dropped, lost nor still buffered. Always 0."""
        return sum(self.sent) - sum(self.left) - sum(self.dropped) - self.lost - self.buffered()

    def write_peer(self, peer, value):
        """PEER_DATA write: reset ops go to the old location and to a different new one."""
        old = self.table[peer]
        self.table[peer] = value
        if not self.in_service:
            return
        if old & 1:
            self.reset_location(location_of(old))
        if value & 1 and (not old & 1 or location_of(old) != location_of(value)):
            self.reset_location(location_of(value))

    def reset_location(self, location):
        entry = self.entries[location]
        slice_number = location // LOCALS
        self.counters[slice_number].flush += len(entry.chain)
        self.dropped[slice_number] += len(entry.chain)
        if entry.chain:
            self.used[slice_number] -= len(entry.chain) + 1
        entry.chain = []
        entry.valid = False

    def power_off(self):
        """A stop or a rail fault: LOST counts the buffered headers, not the slots that hold them."""
        self.lost += self.buffered()
        for location in range(len(self.entries)):
            self.entries[location] = Entry()
        self.used = [0] * SLICES
        self.in_service = False

    def accept(self, peer, seq):
        """One accepted header. Returns its outcome: release, buffer, late, dup, full or bypass."""
        value = self.table[peer]
        if not (value & 1) or not self.in_service:
            if value & 1:
                self.ordered_off += 1
            self._release(peer, seq)
            return "bypass"
        slice_number = (value >> 1) & 3
        entry = self.entries[location_of(value)]
        counters = self.counters[slice_number]
        self.sent[slice_number] += 1
        if not entry.valid:
            entry.valid = True
            entry.expected = (value >> 12) & 0xFFFF
        distance = (seq - entry.expected) % WRAP
        if distance == 0:
            had_chain = bool(entry.chain)
            self._release(peer, seq, slice_number)
            entry.expected = (entry.expected + 1) % WRAP
            while entry.chain and entry.chain[0] == entry.expected:
                self._release(peer, entry.chain.pop(0), slice_number)
                self.used[slice_number] -= 1
                entry.expected = (entry.expected + 1) % WRAP
            if had_chain and not entry.chain:
                self.used[slice_number] -= 1
            return "release"
        if distance >= HALF:
            counters.late += 1
            self.dropped[slice_number] += 1
            return "late"
        if seq in entry.chain:
            counters.dup += 1
            self.dropped[slice_number] += 1
            return "dup"
        need = 1 if entry.chain else 2
        if SLOTS - self.used[slice_number] < need:
            counters.full += 1
            self.dropped[slice_number] += 1
            return "full"
        self.used[slice_number] += need
        entry.chain.append(seq)
        entry.chain.sort(key=lambda held: (held - entry.expected) % WRAP)
        return "buffer"


# directed case file: one 64-bit word a line, kind 63:60, peer or slice 59:48, seq or slot count 47:32, value 31:0
KIND_PEER, KIND_SEND, KIND_IDLE, KIND_LANES, KIND_EXPECT, KIND_CHECK, KIND_CASE, KIND_WAIT, KIND_RATE, KIND_OPEN, \
    KIND_GAP, KIND_FROM, KIND_STOP, KIND_START, KIND_END = 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
SEND_NORMAL, SEND_BURST, SEND_RATE = 0, 1, 2
LANES_READY, LANES_STOPPED = 0, 1


def word(kind, first=0, second=0, third=0):
    return (kind << 60) | ((first & 0xFFF) << 48) | ((second & 0xFFFF) << 32) | (third & 0xFFFFFFFF)


class CaseWriter:
    """Runs the model alongside the case, so that every release and count in the file comes from it."""

    def __init__(self):
        self.model = RobModel()
        self.model.in_service = True
        self.words = []
        self.segment = []
        self.seen = {}
        self.number = 0
        self.titles = []

    def case(self, title):
        self.number += 1
        self.words.append(word(KIND_CASE, third=self.number))
        self.titles.append((self.number, title))

    def peer(self, peer, slice_number, local_index, init_seq, ordered=True):
        value = peer_entry(ordered, slice_number, local_index, init_seq)
        self.segment.append(word(KIND_PEER, peer, 0, value))
        self.model.write_peer(peer, value)

    def send(self, peer, seqs, kind=SEND_NORMAL, burst=False, open_split=False):
        self.stream([(peer, seq) for seq in seqs], kind, burst, open_split)

    def stream(self, pairs, kind=SEND_NORMAL, burst=False, open_split=False):
        """Headers of several peers in one arrival order. open_split marks copies of a tail that may be drained
        when they arrive, which the interface counts in DROP_DUP or DROP_LATE."""
        for index, (peer, seq) in enumerate(pairs):
            this = SEND_BURST if burst and index > 0 else kind
            self.segment.append(word(KIND_SEND, peer, seq % WRAP, this))
            outcome = self.model.accept(peer, seq % WRAP)
            if open_split and outcome in ("late", "dup"):
                counters = self.model.counters[(self.model.table[peer] >> 1) & 3]
                if outcome == "late":
                    counters.late -= 1
                else:
                    counters.dup -= 1
                counters.open += 1

    def lanes(self, mode, percent=100):
        self.segment.append(word(KIND_LANES, third=(mode & 3) | (percent << 8)))

    def wait(self, cycles):
        self.segment.append(word(KIND_WAIT, third=cycles))

    def idle(self):
        """Ends a segment: the releases it owes go ahead of its sends, so the bench knows them in time."""
        expects = []
        for peer, seqs in self.model.released.items():
            for seq in seqs[self.seen.get(peer, 0):]:
                expects.append(word(KIND_EXPECT, peer, seq))
            self.seen[peer] = len(seqs)
        self.words += expects + self.segment + [word(KIND_IDLE)]
        self.segment = []

    def rate(self, percent):
        self.words.append(word(KIND_RATE, third=percent))

    def gap(self, earlier_peer, earlier, peer, later, most):
        """After an idle: the release of later comes at most most cycles after the release of earlier."""
        self.words.append(word(KIND_FROM, earlier_peer, earlier % WRAP))
        self.words.append(word(KIND_GAP, peer, later % WRAP, most))

    def stop(self):
        """After an idle: the slices are taken out of service, and LOST must read what the stop adds."""
        before = self.model.lost
        self.model.power_off()
        self.words.append(word(KIND_STOP, third=self.model.lost - before))

    def start(self):
        self.words.append(word(KIND_START))
        self.model.in_service = True

    def check(self, *slices):
        for slice_number in slices:
            counters = self.model.counters[slice_number]
            if counters.open:
                self.words.append(word(KIND_OPEN, slice_number, 0, counters.open))
            self.words.append(word(KIND_CHECK, slice_number, self.model.used[slice_number], counters.packed()))
            self.model.counters[slice_number] = Counters()

    def text(self):
        lines = [f"{item:016x}\n" for item in self.words + [word(KIND_END)]]
        return "// written by model/rob_model.py --cases tests/cases/directed.mem\n" + "".join(lines)


def directed_cases():
    writer = CaseWriter()
    w = writer

    w.case("back-to-back in-order headers of one peer")
    w.peer(10, 0, 1, 40000)
    w.idle()
    w.send(10, range(40000, 40300), burst=True)
    w.idle()
    w.rate(100)
    w.check(0)

    w.case("appends, then the gap filled")
    w.peer(11, 1, 2, 100)
    w.idle()
    w.send(11, range(101, 121), burst=True)
    w.idle()
    w.rate(100)
    w.check(1)
    w.send(11, [100])
    w.idle()
    w.check(1)

    w.case("walks, duplicates, late headers and the half-range boundary")
    w.peer(12, 2, 3, 500)
    w.idle()
    w.send(12, [500, 510, 505, 507, 512, 511, 506, 508])
    w.idle()
    w.check(2)
    w.send(12, [507, 512, 499, 400])
    w.idle()
    w.check(2)
    w.send(12, [501 + 32766, 501 + 32767, 501 + 32768])
    w.idle()
    w.check(2)
    w.send(12, [501, 502, 503, 504, 509])
    w.idle()
    w.check(2)
    w.peer(12, 2, 3, 0)
    w.idle()
    w.check(2)

    w.case("O1: expected 5, chain {7, 9}, then 8 and 6 back to back")
    w.peer(20, 0, 8, 5)
    w.idle()
    w.send(20, [7, 9])
    w.idle()
    w.send(20, [8, 6], burst=True)
    w.idle()
    w.check(0)
    w.send(20, [5])
    w.idle()
    w.check(0)

    w.case("O1: expected 5, chain {7, 10}, then 8 and 9 back to back")
    w.peer(21, 1, 9, 5)
    w.idle()
    w.send(21, [7, 10])
    w.idle()
    w.send(21, [8, 9], burst=True)
    w.idle()
    w.check(1)
    w.send(21, [5, 6])
    w.idle()
    w.check(1)

    w.case("O1: expected 5, chain {6, 8}, then 5 and 7 back to back")
    w.peer(22, 2, 10, 5)
    w.idle()
    w.send(22, [6, 8])
    w.idle()
    w.send(22, [5, 7], burst=True)
    w.idle()
    w.check(2)

    w.case("O3: one gap, 200 back-to-back early headers, then the gap filled")
    w.peer(23, 3, 11, 1000)
    w.idle()
    w.send(23, range(1001, 1201), burst=True)
    w.idle()
    w.rate(100)
    w.check(3)
    w.send(23, [1000])
    w.idle()
    w.check(3)

    w.case("O4: drain with the lanes held, then the peer's next header")
    w.peer(24, 0, 12, 5)
    w.idle()
    w.send(24, [6, 7, 8])
    w.idle()
    w.lanes(LANES_STOPPED)
    w.send(24, [5])
    w.wait(4)
    w.send(24, [9])
    w.wait(60)
    w.lanes(LANES_READY)
    w.idle()
    w.check(0)

    w.case("sequence wrap: expected 65530, chain {65534, 2}, header 0")
    w.peer(25, 1, 13, 65530)
    w.idle()
    w.send(25, [65534, 2, 0])
    w.idle()
    w.check(1)
    w.send(25, [65530, 65531, 65532, 65533])
    w.idle()
    w.send(25, [65535])
    w.idle()
    w.send(25, [1])
    w.idle()
    w.check(1)

    w.case("slots full: early headers dropped and counted, chain intact")
    w.peer(26, 1, 14, 3000)
    w.peer(27, 1, 15, 7000)
    w.idle()
    w.send(26, [3002, 3004])
    w.send(26, range(3005, 3258), burst=True)
    w.idle()
    w.check(1)
    w.send(26, [3258, 3003])
    w.send(27, [7005])
    w.idle()
    w.check(1)
    w.send(26, [3000, 3001])
    w.idle()
    w.check(1)
    w.send(26, [3003])
    w.idle()
    w.check(1)

    w.case("release queue full while the drained peer must be requeued")
    for index in range(6):
        w.peer(30 + index, 2, 20 + index * 5, 100 * index)
    w.idle()
    for index in range(6):
        w.send(30 + index, range(100 * index + 1, 100 * index + 9))
    w.idle()
    w.check(2)
    w.lanes(LANES_STOPPED)
    w.send(30, [0])
    for index in range(1, 5):
        w.send(30 + index, [100 * index])
    w.send(30, range(9, 13))
    w.send(35, [500])
    w.send(30, range(13, 17))
    w.wait(300)
    w.lanes(LANES_READY)
    w.idle()
    w.check(2)

    w.case("long drain while its peer keeps appending")
    w.peer(40, 3, 40, 20000)
    w.idle()
    w.send(40, range(20001, 20101), burst=True)
    w.idle()
    w.send(40, [20000] + list(range(20101, 20301)), kind=SEND_RATE)
    w.idle()
    w.rate(95)
    w.check(3)

    w.case("O2: in-order stream behind a chain whose gap it fills")
    w.peer(41, 0, 41, 8000)
    w.idle()
    w.send(41, [8060])
    w.idle()
    w.send(41, range(8000, 8060), kind=SEND_RATE)
    w.idle()
    w.rate(99)
    w.check(0)

    w.case("O2: long in-order stream with a far chain")
    w.peer(42, 1, 42, 9000)
    w.idle()
    w.send(42, [9700])
    w.idle()
    w.send(42, range(9000, 9700), kind=SEND_RATE)
    w.idle()
    w.rate(99)
    w.check(1)

    w.case("O2: two slices' release engines busy under a full-rate stream")
    w.peer(43, 0, 43, 100)
    w.peer(44, 1, 44, 200)
    w.peer(45, 2, 45, 300)
    w.idle()
    w.send(43, range(101, 161))
    w.send(44, range(201, 261))
    w.idle()
    w.send(43, [100], kind=SEND_RATE)
    w.send(44, [200], kind=SEND_RATE)
    for step in range(100):
        w.send(43, [161 + step], kind=SEND_RATE)
        w.send(44, [261 + step], kind=SEND_RATE)
        w.send(45, [300 + step], kind=SEND_RATE)
    w.idle()
    w.rate(95)
    w.check(0, 1, 2)

    w.case("peer reset flushes a chain and frees its slots")
    w.peer(46, 3, 46, 50)
    w.idle()
    w.send(46, [52, 53, 55])
    w.idle()
    w.check(3)
    w.peer(46, 3, 46, 70)
    w.idle()
    w.check(3)
    w.send(46, [70, 71, 73, 72])
    w.idle()
    w.check(3)

    w.case("peer reset held behind a drain with the lanes held")
    w.peer(47, 0, 47, 600)
    w.peer(48, 1, 48, 800)
    w.idle()
    w.send(47, range(601, 631))
    w.send(48, list(range(801, 811)) + list(range(820, 826)))
    w.idle()
    w.check(0, 1)
    w.lanes(LANES_STOPPED)
    w.send(47, [600])
    w.send(48, [800])
    w.wait(20)
    w.peer(47, 0, 47, 900)
    w.peer(48, 1, 48, 950)
    w.wait(100)
    w.lanes(LANES_READY)
    w.idle()
    w.check(0, 1)
    w.send(47, [900, 901])
    w.send(48, [951, 950])
    w.idle()
    w.check(0, 1)

    w.case("late-looking header of the new epoch while the flush waits behind a drain")
    w.peer(50, 0, 110, 100)
    w.peer(51, 0, 111, 5000)
    w.idle()
    w.send(50, [102, 100])
    w.send(51, range(5001, 5021))
    w.idle()
    w.check(0)
    w.lanes(LANES_STOPPED)
    w.send(51, [5000])
    w.wait(30)
    w.peer(50, 0, 110, 100 + HALF + 1)
    w.send(50, [100 + HALF + 2, 100 + HALF + 1], burst=True)
    w.wait(60)
    w.lanes(LANES_READY)
    w.idle()
    w.check(0)

    w.case("resend back to back behind the in-order header that starts a drain")
    w.peer(52, 1, 112, 10)
    w.idle()
    w.send(52, [11, 13])
    w.idle()
    w.check(1)
    w.send(52, [10, 11], burst=True)
    w.idle()
    w.check(1)
    w.send(52, [12])
    w.idle()
    w.check(1)

    w.case("same header twice, zero to two cycles apart, with other ops of the bank between")
    w.peer(53, 2, 120, 10)
    w.peer(54, 2, 124, 500)
    w.idle()
    w.stream([(53, 11), (53, 11)], burst=True)
    w.idle()
    w.check(2)
    w.stream([(53, 13), (1990, 0), (53, 13)], burst=True)
    w.idle()
    w.check(2)
    w.stream([(53, 15), (1990, 1), (1991, 0), (53, 15)], burst=True)
    w.idle()
    w.check(2)
    w.stream([(53, 17), (54, 502), (53, 17)], burst=True)
    w.idle()
    w.check(2)
    w.stream([(53, 19), (54, 500), (53, 19), (54, 501)], burst=True)
    w.idle()
    w.check(2)
    w.send(53, [10, 12, 14, 16, 18])
    w.idle()
    w.check(2)

    w.case("copy of the tail while the drain that takes it waits for the lanes")
    w.peer(55, 3, 130, 0)
    w.peer(56, 3, 131, 10)
    w.idle()
    w.send(56, [11, 12])
    w.idle()
    w.check(3)
    w.lanes(LANES_STOPPED)
    w.send(55, range(0, 8), burst=True)
    w.send(56, [10])
    w.wait(20)
    w.send(56, [12], open_split=True)
    w.wait(40)
    w.lanes(LANES_READY)
    w.idle()
    w.check(3)

    w.case("new epoch's header right behind a peer reset held by the peer's own drain")
    w.peer(57, 1, 140, 0)
    w.peer(58, 1, 141, 0)
    w.peer(59, 1, 142, 100)
    w.idle()
    w.send(57, [1, 3])
    w.send(58, [1, 3])
    w.idle()
    w.check(1)
    w.lanes(LANES_STOPPED)
    w.send(59, range(100, 108), burst=True)
    w.send(57, [0])
    w.wait(20)
    w.peer(57, 1, 140, 0)
    w.send(57, [3])
    w.wait(60)
    w.lanes(LANES_READY)
    w.idle()
    w.check(1)
    w.send(57, [0, 1, 2])
    w.idle()
    w.check(1)
    w.lanes(LANES_STOPPED)
    w.send(59, range(108, 116), burst=True)
    w.send(58, [0])
    w.wait(20)
    w.peer(58, 1, 141, 0)
    w.send(58, [0])
    w.wait(60)
    w.lanes(LANES_READY)
    w.idle()
    w.check(1)

    w.case("input queue full of first headers of new peers")
    # the later peers differ from the earlier ones in bit 5, so that a sequence taken from the wrong place shows
    starts = [((0x1357 * (index + 1) + 0x0F0F * (index % 3)) & 0xFFDF) | (0x20 if index >= 13 else 0)
              for index in range(20)]
    for index in range(20):
        w.peer(60 + index, 1, 200 + index, starts[index])
    w.idle()
    w.lanes(LANES_STOPPED)
    w.stream([(60 + index, starts[index]) for index in range(20)], burst=True)
    w.wait(80)
    w.lanes(LANES_READY)
    w.idle()
    w.check(1)

    for slice_number, peer in ((0, 80), (2, 82)):
        w.case(f"slots full in slice {slice_number}")
        w.peer(peer, slice_number, 150, 3000)
        w.peer(peer + 1, slice_number, 151, 7000)
        w.idle()
        w.send(peer, [3002, 3004])
        w.send(peer, range(3005, 3258), burst=True)
        w.idle()
        w.check(slice_number)
        w.send(peer, [3258, 3003])
        w.send(peer + 1, [7005])
        w.idle()
        w.check(slice_number)
        w.send(peer, [3000, 3001])
        w.idle()
        w.check(slice_number)
        w.send(peer, [3003])
        w.idle()
        w.check(slice_number)

    w.case("new chains back to back into slots freed in the low half")
    w.peer(84, 0, 160, 1000)
    w.peer(85, 0, 161, 2000)
    for index in range(24):
        w.peer(90 + index, 0, 170 + index, 4000 + index * 10)
    w.idle()
    w.send(84, range(1001, 1121), burst=True)
    w.send(85, range(2001, 2135), burst=True)
    w.idle()
    w.check(0)
    w.send(84, [1000])
    w.idle()
    w.check(0)
    w.stream([(90 + index, 4001 + index * 10) for index in range(24)], burst=True)
    w.idle()
    w.check(0)
    w.send(85, [2000])
    w.stream([(90 + index, 4000 + index * 10) for index in range(24)])
    w.idle()
    w.check(0)

    # A drain of two headers ends in the cycle in which the write-back of the drain before it completes, and
    # the third drain must start then without an idle cycle. The chains of the second and third peers are
    # written last, so the first drain waits for their record writes and the three in-order headers have
    # left before it starts.
    w.case("three drains queued back to back, the middle one of two headers")
    for first_length in (1, 3, 8):
        w.peer(210, 0, 310, 100)
        w.peer(211, 0, 311, 200)
        w.peer(212, 0, 312, 300)
        w.idle()
        w.send(210, range(101, 101 + first_length))
        w.idle()
        w.stream([(211, 201), (211, 202)] + [(212, seq) for seq in range(301, 305)] + [(210, 100), (211, 200), (212, 300)])
        w.idle()
        w.gap(211, 202, 212, 301, 1)
        w.check(0)
        for peer, local_index in ((210, 310), (211, 311), (212, 312)):
            w.peer(peer, 0, local_index, 0, ordered=False)
        w.idle()
        w.check(0)

    # 1031 is held while peer 200 drains and must follow 1030 by three cycles: the drain's read of 1032, the
    # write-back's loop cycle, and its own loop cycle. Peer 201 is queued behind that drain and its walks
    # wait in the input queue, so that 1031 is held in a later place each round (place 4 with four walks).
    w.case("op held behind a drain goes again when the drain's write-back takes the bank")
    for waiting in range(1, 8):
        w.peer(200, 0, 300, 1000)
        w.peer(201, 0, 301, 2000)
        w.idle()
        w.send(200, list(range(1001, 1031)) + [1032])
        w.send(201, [2001, 2100])
        w.idle()
        w.stream([(200, 1000), (201, 2000)] + [(201, seq) for seq in range(2050, 2050 + waiting)] + [(200, 1031)])
        w.idle()
        w.gap(200, 1030, 200, 1031, 3)
        w.check(0)
        w.peer(200, 0, 300, 0, ordered=False)
        w.peer(201, 0, 301, 0, ordered=False)
        w.idle()
        w.check(0)

    # A stop waits for idle slices, so LOST adds exactly the buffered headers: 24 here, in chains of one to
    # seven headers, two built by walks, one partly drained and one made after a peer reset had flushed the
    # chain before it. Afterwards every entry starts again from its initial sequence.
    w.case("stop with chains of several lengths, then the same peers from their initial sequences")
    starts = {}
    for index in range(8):
        starts[220 + index] = 1000 * (index + 1)
        w.peer(220 + index, index // 2, 320 + index % 2, starts[220 + index])
    w.idle()
    w.send(220, [1002])
    w.send(221, [2005, 2004, 2003, 2002])
    w.send(222, [3002, 3003])
    w.send(223, [4002, 4003] + list(range(4005, 4012)))
    w.send(224, [5002, 5003, 5004])
    w.send(225, [6002, 6003])
    w.send(226, [7006, 7005, 7004, 7003, 7002])
    w.send(227, [8002])
    w.idle()
    w.check(0, 1, 2, 3)
    w.send(223, [4000, 4001])
    w.peer(225, 2, 321, 6500)
    starts[225] = 6500
    w.idle()
    w.send(225, [6502])
    w.idle()
    w.check(0, 1, 2, 3)
    w.stop()
    w.start()
    w.idle()
    for peer, init in starts.items():
        w.send(peer, [init, init + 1])
    w.idle()
    w.check(0, 1, 2, 3)

    return writer


def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    def fresh(init, slice_number=0, local_index=0, peer=1):
        model = RobModel()
        model.in_service = True
        model.write_peer(peer, peer_entry(True, slice_number, local_index, init))
        return model

    # O1 cases: every header leaves once, in order
    for chain, late_pair, fill in (([7, 9], [8, 6], [5]), ([7, 10], [8, 9], [5, 6]), ([6, 8], [5, 7], [])):
        model = fresh(5)
        for seq in chain + late_pair + fill:
            model.accept(1, seq)
        released = model.released.get(1, [])
        expect(f"O1 {chain}+{late_pair}", released, sorted(released))
        expect(f"O1 {chain}+{late_pair} count", len(released), len(set(chain + late_pair + fill)))
        expect(f"O1 {chain}+{late_pair} slots", model.used[0], 0)

    # O4: the next header leaves after the drained ones
    model = fresh(5)
    for seq in (6, 7, 8, 5, 9):
        model.accept(1, seq)
    expect("O4", model.released[1], [5, 6, 7, 8, 9])

    # sequence wrap: 0 goes between 65534 and 2
    model = fresh(65530)
    for seq in (65534, 2, 0):
        expect(f"wrap {seq}", model.accept(1, seq), "buffer")
    expect("wrap chain", model.entries[0].chain, [65534, 0, 2])
    expect("wrap slots", model.used[0], 4)
    for seq in (65530, 65531, 65532, 65533, 65535, 1):
        model.accept(1, seq)
    expect("wrap release", model.released[1], [65530, 65531, 65532, 65533, 65534, 65535, 0, 1, 2])
    expect("wrap slots after", model.used[0], 0)

    # the half range: 32767 ahead is early, 32768 ahead is late
    model = fresh(100)
    expect("early edge", model.accept(1, 100 + 32767), "buffer")
    expect("late edge", model.accept(1, 100 + 32768), "late")
    expect("duplicate", model.accept(1, 100 + 32767), "dup")

    # L4: unmapping peer 7 with chain {103, 104} touches only its own entry
    model = RobModel()
    model.in_service = True
    model.write_peer(7, peer_entry(True, 1, 5, 100))
    model.write_peer(300, peer_entry(True, 0, 0, 200))
    for seq in (100, 101, 102, 103, 104):
        if seq != 102:
            model.accept(7, seq)
    model.accept(300, 200)
    model.accept(300, 202)
    model.write_peer(7, 0)
    expect("L4 slots of slice 1", model.used[1], 0)
    expect("L4 flush", model.counters[1].flush, 2)
    expect("L4 peer 300 chain", model.entries[0].chain, [202])
    model.accept(300, 201)
    expect("L4 peer 300", model.released[300], [200, 201, 202])

    # slots full: 255 buffered headers hold all 256 slots
    model = fresh(0, 1, 14)
    for seq in [2, 4] + list(range(5, 258)):
        model.accept(1, seq)
    expect("full slots", model.used[1], 256)
    expect("full append", model.accept(1, 258), "full")
    expect("full walk", model.accept(1, 3), "full")
    model.accept(1, 0)
    model.accept(1, 1)
    model.accept(1, 3)
    expect("full drained", model.used[1], 0)
    expect("full release", model.released[1], list(range(0, 258)))

    # a stop counts buffered headers in LOST, not the reserved slot of each chain
    model = fresh(10)
    for seq in (12, 13, 14):
        model.accept(1, seq)
    model.write_peer(2, peer_entry(True, 2, 7, 500))
    for seq in (505, 503):
        model.accept(2, seq)
    expect("slots before the stop", sum(model.used), 7)
    model.power_off()
    expect("lost", model.lost, 5)
    model.accept(1, 11)
    expect("ordered while off", model.ordered_off, 1)

    # every accepted header is released, dropped, buffered or lost, exactly once
    model = fresh(100, 3, 9)
    for seq in (100, 102, 104, 102, 90, 103, 101, 108):
        model.accept(1, seq)
    expect("account with chains", model.unaccounted(), 0)
    model.write_peer(1, peer_entry(True, 3, 9, 200))
    expect("account after a flush", model.unaccounted(), 0)
    expect("flushed", model.counters[3].flush, 1)
    for seq in (202, 203, 200):
        model.accept(1, seq)
    model.power_off()
    expect("account after a stop", model.unaccounted(), 0)
    expect("lost after a stop", model.lost, 2)

    # the generator's own cases replay without a leftover chain outside the ones it checks
    writer = directed_cases()
    expect("case count", writer.number >= 10, True)
    expect("case file account", writer.model.unaccounted(), 0)
    stops = [item & 0xFFFFFFFF for item in writer.words if item >> 60 == KIND_STOP]
    expect("case file stops", stops, [1 + 4 + 2 + 7 + 3 + 1 + 5 + 1])

    for line in failures:
        print("FAIL", line)
    print("model self-test:", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--self-test", action="store_true", help="check the model against the review's cases")
    parser.add_argument("--cases", metavar="FILE", help="write the directed case file")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.cases:
        arguments.self_test = True
    passed = True
    if arguments.self_test:
        passed = self_test()
    if arguments.cases:
        writer = directed_cases()
        with open(arguments.cases, "w") as handle:
            handle.write(writer.text())
        for number, title in writer.titles:
            print(f"case {number}: {title}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
