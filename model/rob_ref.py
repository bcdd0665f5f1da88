#!/usr/bin/env python3
"""Reference model of Chilkoot-ROB at its ports, at transaction level.

The model follows the block between transfers with the block quiet, so it has
no cycle timing: a request is answered, a beat is taken or dropped, and every
read that can be delivered has been delivered before the next step. It writes
the directed cases of the testbench as $readmemh files.

    python3 model/rob_ref.py --write tests/cases
"""

import argparse
import os
import sys

GRANT = 0
DEFER_THRESHOLD = 1
DEFER_BANK = 2
DEFER_TAG = 3
DEFER_QUEUE = 4
DEFER_DISARMED = 5
REJECT = 6
ACK = 7

READ = 0
WRITE = 1
CONFIG_READ = 2

ALPHA = 0x000
ABORT = 0x100
RELEASE = 0x200
FREE_CELLS = 0x300
BANK_FREE = 0x301
DROPPED = 0x310
CORRECTED = 0x311
UNCORRECTABLE = 0x312
OVERFLOW = 0x313
INJECT = 0x320
CTRL = 0x330

CELLS = 1024
BANK_CELLS = 256
TAGS = 256
QPS = 256

# tag status bits
OPEN = 0x01
STARTED = 0x02
DONE = 0x04
HEAD = 0x08
PICKED = 0x10
HELD = 0x20
FREE = 0x40

# step actions of the case files
END = 0
REQUEST = 1
BEAT = 2
WAIT = 3
COMPLETE = 4


def cells_of(length):
    return (length + 63) // 64


def bank_share(start, cells, bank):
    return cells // 4 + (1 if (bank - start) % 4 < cells % 4 else 0)


class Read:
    def __init__(self, tag, qp, length, start):
        self.tag = tag
        self.qp = qp
        self.length = length
        self.cells = cells_of(length)
        self.start = start
        self.arrived = 0
        self.open = True
        self.aborted = False
        self.released = False
        self.poison_from = None

    @property
    def done(self):
        return not self.open


class Rob:
    """Block state between transfers, with every deliverable read delivered."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.armed = False
        self.alpha = [2] * QPS
        self.free = CELLS
        self.bank_free = [BANK_CELLS] * 4
        self.start = 0
        self.reads = {}
        self.held = set()
        self.used = set()
        self.order = [[] for _ in range(QPS)]
        self.dropped = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.inject = None
        self.delivered = []

    # admission

    def occupancy(self, qp):
        return sum(self.reads[t].cells for t in self.order[qp])

    def lowest_free_tag(self):
        for tag in range(TAGS):
            if tag not in self.reads and tag not in self.held:
                return tag
        return None

    def decide(self, qp, length):
        """Status and tag of a read request, in the interface's order of checks."""
        if length == 0 or length > 4096:
            return REJECT, 0
        if not self.armed:
            return DEFER_DISARMED, 0
        tag = self.lowest_free_tag()
        if tag is None:
            return DEFER_TAG, 0
        cells = cells_of(length)
        if 4 * (self.occupancy(qp) + cells) > (self.free << self.alpha[qp]):
            return DEFER_THRESHOLD, 0
        for bank in range(4):
            if bank_share(self.start, cells, bank) > self.bank_free[bank]:
                return DEFER_BANK, 0
        return GRANT, tag

    def admit(self, qp, length):
        status, tag = self.decide(qp, length)
        if status != GRANT:
            return status, tag
        cells = cells_of(length)
        read = Read(tag, qp, length, self.start)
        self.reads[tag] = read
        self.used.add(tag)
        self.order[qp].append(tag)
        self.free -= cells
        for bank in range(4):
            self.bank_free[bank] -= bank_share(self.start, cells, bank)
        self.start = (self.start + cells) % 4
        return GRANT, tag

    # configuration

    @staticmethod
    def mapped(kind, addr, data):
        if addr < 0x100:
            return kind == CONFIG_READ or (data & 7) <= 4
        if addr < 0x300:
            return True
        if FREE_CELLS <= addr <= FREE_CELLS + 4:
            return kind == CONFIG_READ
        if DROPPED <= addr <= OVERFLOW:
            return True
        if addr == INJECT:
            return kind == CONFIG_READ or ((data >> 3) & 0x7f) <= 71
        return addr == CTRL

    def tag_status(self, tag):
        """Status value and the mask of bits that the interface fixes."""
        if tag in self.held:
            return HELD, OPEN | HELD | FREE
        read = self.reads.get(tag)
        if read is None:
            # done, started and picked of a tag back in the pool are not fixed
            return FREE, 0x7f if tag not in self.used else OPEN | HEAD | HELD | FREE
        value = 0
        mask = 0x7f
        if read.open:
            value |= OPEN
        if read.arrived > 0:
            value |= STARTED
        if read.done:
            value |= DONE
        if self.order[read.qp][0] == tag:
            value |= HEAD
        if read.aborted and not read.released:
            value |= HELD
        if read.aborted:
            mask &= ~STARTED
        return value, mask

    def register(self, addr):
        if addr < 0x100:
            busy = 1 if self.order[addr] else 0
            return self.alpha[addr] | busy << 8 | self.occupancy(addr) << 16, 0x07ffffff
        if addr < 0x300:
            value, mask = self.tag_status(addr & 0xff)
            return value, mask | 0xffffff80
        if addr == FREE_CELLS:
            return self.free, 0xffffffff
        if BANK_FREE <= addr < BANK_FREE + 4:
            return self.bank_free[addr - BANK_FREE], 0xffffffff
        if addr == DROPPED:
            return min(self.dropped, 0xffff), 0xffffffff
        if addr == CORRECTED:
            return min(self.corrected, 0xffff), 0xffffffff
        if addr == UNCORRECTABLE:
            return min(self.uncorrectable, 0xffff), 0xffffffff
        if addr == OVERFLOW:
            return 0, 0xffffffff
        if addr == INJECT:
            return (1 << 31 if self.inject is not None else 0), 0xffffffff
        if addr == CTRL:
            return int(self.armed), 0xffffffff
        return 0, 0

    def write(self, addr, data):
        if addr < 0x100:
            self.alpha[addr] = data & 7
        elif addr < 0x200:
            read = self.reads.get(addr & 0xff)
            if read is not None and read.open:
                read.open = False
                read.aborted = True
                read.poison_from = read.arrived
        elif addr < 0x300:
            tag = addr & 0xff
            read = self.reads.get(tag)
            if tag in self.held:
                self.held.discard(tag)
            elif read is not None and read.aborted:
                read.released = True
        elif addr == DROPPED:
            self.dropped = 0
        elif addr == CORRECTED:
            self.corrected = 0
        elif addr == UNCORRECTABLE:
            self.uncorrectable = 0
        elif addr == INJECT:
            self.inject = (data & 7, (data >> 3) & 0x7f, (data >> 16) & 1)
        elif addr == CTRL:
            self.armed = bool(data & 1)

    def request(self, kind, qp=0, length=0, addr=0, data=0):
        """Response (status, tag, read-back data, read-back mask) of one request."""
        if kind == READ:
            status, tag = self.admit(qp, length)
            self.settle()
            return status, tag, 0, 0
        if kind == 3 or not self.mapped(kind, addr, data):
            return REJECT, 0, 0, 0
        if kind == CONFIG_READ:
            value, mask = self.register(addr)
            return ACK, 0, value, mask
        self.write(addr, data)
        self.settle()
        return ACK, 0, 0, 0

    # beats and delivery

    def beat(self, tag, offset):
        """True when the beat is taken into a cell."""
        read = self.reads.get(tag)
        inject = self.inject
        self.inject = None
        accepted = (read is not None and read.open and offset == 64 * read.arrived
                    and offset < read.length)
        if not accepted:
            self.dropped += 1
            return False
        read.arrived += 1
        if inject is not None:
            read.injected = (read.arrived - 1, inject)
        if read.arrived == read.cells:
            read.open = False
        self.settle()
        return True

    def settle(self):
        """Deliver every read that is done and oldest in its QP."""
        moved = True
        while moved:
            moved = False
            for qp in range(QPS):
                if self.order[qp] and self.reads[self.order[qp][0]].done:
                    self.deliver(self.reads[self.order[qp][0]])
                    moved = True

    def expected_beats(self, read):
        """(offset, last, bytes, error) of every beat of a read on dlv_."""
        beats = []
        for k in range(read.cells):
            last = k == read.cells - 1
            size = read.length - 64 * (read.cells - 1) if last else 64
            error = read.poison_from is not None and k >= read.poison_from
            injected = getattr(read, "injected", None)
            if injected is not None and injected[0] == k and injected[1][2]:
                error = True
            beats.append((64 * k, int(last), size, int(error)))
        return beats

    def deliver(self, read):
        beats = self.expected_beats(read)
        injected = getattr(read, "injected", None)
        for k, (_, _, _, error) in enumerate(beats):
            if error:
                self.uncorrectable += 1
            elif injected is not None and injected[0] == k:
                self.corrected += 1
            self.free += 1
            self.bank_free[(read.start + k) % 4] += 1
        self.order[read.qp].pop(0)
        del self.reads[read.tag]
        if read.aborted and read.poison_from < read.cells and not read.released:
            self.held.add(read.tag)
        self.delivered.append((read, beats))


class Cases:
    """A directed sequence, checked against the model as it is built."""

    def __init__(self, name):
        self.name = name
        self.rob = Rob()
        self.lines = []

    def add(self, action, kind=0, qp=0, length=0, addr=0, data=0, status=0, tag=0, value=0, mask=0):
        word = action << 156 | kind << 154 | qp << 146 | length << 133 | addr << 121
        word |= data << 89 | status << 86 | tag << 78 | value << 46 | mask << 14
        self.lines.append(f"{word:040x}")

    def request(self, kind, qp=0, length=0, addr=0, data=0):
        status, tag, value, mask = self.rob.request(kind, qp, length, addr, data)
        self.add(REQUEST, kind, qp, length, addr, data & 0xffffffff, status, tag, value, mask)
        return status, tag, value

    def read(self, qp, length):
        return self.request(READ, qp, length)[:2]

    def write(self, addr, data=0):
        return self.request(WRITE, addr=addr, data=data)[0]

    def check(self, addr):
        return self.request(CONFIG_READ, addr=addr)[2]

    def beat(self, tag, offset):
        accepted = self.rob.beat(tag, offset)
        self.add(BEAT, addr=offset, data=0 if accepted else 1, tag=tag)
        return accepted

    def complete(self, tag):
        read = self.rob.reads[tag]
        for k in range(read.arrived, read.cells):
            self.rob.beat(tag, 64 * k)
        self.add(COMPLETE, tag=tag)

    def complete_all(self):
        for qp in range(QPS):
            for tag in list(self.rob.order[qp]):
                if tag in self.rob.reads and self.rob.reads[tag].open:
                    self.complete(tag)

    def counts(self):
        self.check(FREE_CELLS)
        for bank in range(4):
            self.check(BANK_FREE + bank)

    def largest_grant(self, qp):
        """Cells of the largest read of qp that the model would grant now."""
        best = 0
        for cells in range(1, 65):
            if self.rob.decide(qp, 64 * cells)[0] == GRANT:
                best = cells
        return best

    def text(self):
        header = [
            f"// {self.name}: directed steps with expected responses, generated by model/rob_ref.py",
            "// regenerate with: python3 model/rob_ref.py --write tests/cases",
            "// fields: action[159:156] kind[155:154] qp[153:146] len[145:133] addr[132:121] data[120:89]",
            "//         status[88:86] tag[85:78] read_data[77:46] read_mask[45:14]",
            "// actions: 1 request, 2 beat (tag, offset in addr, 1 in data when dropped), 3 wait, 4 complete tag",
        ]
        return "\n".join(header + self.lines + [f"{0:040x}"]) + "\n"

    def delivery_text(self):
        header = [
            f"// {self.name}: reads in delivery order per tag, generated by model/rob_ref.py",
            "// regenerate with: python3 model/rob_ref.py --write tests/cases",
            "// fields: tag[39:32] qp[31:24] cells[23:16] last_bytes[15:8] first_poisoned_beat[7:0] (255 none)",
        ]
        lines = []
        for read, beats in self.rob.delivered:
            poisoned = read.poison_from if read.poison_from is not None and read.poison_from < read.cells else 255
            lines.append(f"{read.tag:02x}{read.qp:02x}{read.cells:02x}{beats[-1][2]:02x}{poisoned:02x}")
        return "\n".join(header + lines) + "\n"


def reset_values(cases):
    for addr in (CTRL, FREE_CELLS, BANK_FREE, BANK_FREE + 1, BANK_FREE + 2, BANK_FREE + 3,
                 DROPPED, CORRECTED, UNCORRECTABLE, OVERFLOW, INJECT, ALPHA + 0, ALPHA + 1,
                 ALPHA + 255, ABORT + 0, ABORT + 255, RELEASE + 0, RELEASE + 128):
        cases.check(addr)


def admit_cases():
    cases = Cases("admit")
    reset_values(cases)

    # disarmed, rejected and unmapped requests
    cases.read(1, 64)
    cases.read(1, 0)
    cases.read(1, 4097)
    cases.read(1, 8191)
    cases.request(3, qp=7, length=64)
    for addr in (0x305, 0x30f, 0x314, 0x31f, 0x321, 0x32f, 0x331, 0x3ff, 0x400, 0x800, 0xfff):
        cases.check(addr)
        cases.write(addr, 1)
    for addr in range(FREE_CELLS, FREE_CELLS + 5):
        cases.write(addr, 5)
    for code in (5, 6, 7, 0xfffffffd):
        cases.write(ALPHA + 9, code)
        cases.check(ALPHA + 9)
    for bit in (72, 100, 127):
        cases.write(INJECT, bit << 3)
    cases.check(INJECT)
    cases.write(CTRL, 0xfffffffe)
    cases.check(CTRL)
    cases.read(2, 64)
    cases.write(CTRL, 1)
    cases.check(CTRL)

    # configuration writes and read-backs
    for qp, code in ((0, 0), (1, 1), (17, 3), (128, 4), (255, 2), (9, 0xfffffff8 | 3)):
        cases.write(ALPHA + qp, code)
        cases.check(ALPHA + qp)
    for addr in (DROPPED, CORRECTED, UNCORRECTABLE, OVERFLOW):
        cases.write(addr, 0xffffffff)
        cases.check(addr)

    # threshold at every alpha code near an empty pool
    for code in range(5):
        qp = 10 + code
        cases.write(ALPHA + qp, code)
        while True:
            best = cases.largest_grant(qp)
            if best == 64:
                cases.read(qp, 4096)
                continue
            cases.read(qp, 64 * best + 1)
            if best > 0:
                cases.read(qp, 64 * best)
            cases.read(qp, 1)
            break
        cases.check(ALPHA + qp)
        cases.counts()
        cases.complete_all()
        cases.check(ALPHA + qp)

    # threshold at every alpha code near a full pool
    for i in range(15):
        cases.write(ALPHA + 100 + i, 4)
        cases.read(100 + i, 4096)
    cases.write(ALPHA + 115, 4)
    cases.read(115, 24 * 64)
    cases.counts()
    for code in range(5):
        qp = 20 + code
        cases.write(ALPHA + qp, code)
        best = cases.largest_grant(qp)
        cases.read(qp, 64 * best + 1)
        cases.read(qp, 4096)
        if best > 0:
            status, tag = cases.read(qp, 64 * best)
            cases.counts()
            cases.complete(tag)
    cases.complete_all()
    cases.counts()

    # tag exhaustion, check order and lowest free tag
    for i in range(12):
        cases.write(ALPHA + 200 + i, 4)
        cases.read(200 + i, 4096)
    for i in range(244):
        cases.read(i, 1 + i % 64 if i < 8 else 1)
    cases.counts()
    cases.write(ALPHA + 250, 0)
    cases.read(250, 4096)
    cases.read(251, 64)
    cases.read(251, 0)
    cases.write(CTRL, 0)
    cases.read(251, 64)
    cases.write(CTRL, 1)
    cases.check(ABORT + 5)
    cases.check(RELEASE + 255)
    for tag in (77, 3, 200):
        cases.complete(tag)
    for qp in (60, 61, 62, 63):
        cases.read(qp, 64)
    cases.complete_all()
    cases.counts()

    # cell exhaustion and a bank that runs out first
    cases.write(ALPHA + 30, 4)
    cases.write(ALPHA + 31, 4)
    for i in range(32):
        cases.read(30, 64)
        cases.read(31, 192)
    for i in range(14):
        cases.write(ALPHA + 32 + i, 4)
        cases.read(32 + i, 4096)
    cases.counts()
    cases.read(46, 1)
    for tag in list(cases.rob.order[30]):
        cases.complete(tag)
    cases.counts()
    cases.write(ALPHA + 46, 4)
    cases.read(46, 256)
    cases.read(46, 64)
    cases.read(46, 64)
    cases.counts()
    cases.complete_all()
    cases.counts()

    # tag status and occupancy of two reads of one QP
    _, first = cases.read(50, 128)
    _, second = cases.read(50, 64)
    cases.check(ABORT + first)
    cases.check(RELEASE + second)
    cases.check(ALPHA + 50)
    cases.beat(first, 0)
    cases.check(ABORT + first)
    cases.complete(second)
    cases.check(ABORT + second)
    cases.check(ALPHA + 50)
    cases.complete(first)
    cases.check(ABORT + first)
    cases.check(ABORT + second)
    cases.check(ALPHA + 50)
    cases.counts()
    return cases


def beats_cases():
    cases = Cases("beats")
    cases.write(CTRL, 1)
    _, tag = cases.read(60, 200)
    cases.beat(9, 0)
    cases.beat(tag, 64)
    cases.beat(tag, 4032)
    cases.beat(tag, 0)
    cases.check(ABORT + tag)
    cases.beat(tag, 0)
    cases.beat(tag, 65)
    cases.beat(tag, 32)
    cases.beat(tag, 192)
    cases.beat(tag, 64)
    cases.beat(tag, 128)
    cases.check(DROPPED)
    cases.beat(tag, 192)
    cases.beat(tag, 256)
    cases.beat(tag, 0)
    cases.check(DROPPED)
    cases.check(ABORT + tag)
    cases.write(DROPPED)
    cases.check(DROPPED)

    # lengths around cell and read limits
    for length in (1, 2, 63, 64, 65, 127, 128, 129, 191, 4033, 4095, 4096, 4097):
        status, tag = cases.read(61, length)
        if status == GRANT:
            cases.complete(tag)
            cases.beat(tag, 64 * cells_of(length))
    cases.check(DROPPED)
    cases.counts()

    # a reused tag whose first beat has the wrong offset
    _, tag = cases.read(62, 128)
    cases.complete(tag)
    _, again = cases.read(63, 4096)
    cases.beat(again, 128)
    cases.beat(again, 64)
    cases.check(ABORT + again)
    cases.beat(again, 0)
    cases.beat(again, 128)
    cases.complete(again)
    cases.check(DROPPED)

    # beats of a read that waits behind an older read of its QP
    _, older = cases.read(64, 128)
    _, newer = cases.read(64, 128)
    cases.complete(newer)
    cases.beat(newer, 128)
    cases.beat(newer, 0)
    cases.check(ABORT + newer)
    cases.complete(older)
    cases.check(DROPPED)
    cases.counts()
    return cases


def abort_cases():
    cases = Cases("abort")
    cases.write(CTRL, 1)

    # abort with no beats, late beats, release and reuse
    _, tag = cases.read(70, 256)
    cases.write(ABORT + tag)
    cases.check(ABORT + tag)
    cases.check(UNCORRECTABLE)
    cases.counts()
    cases.beat(tag, 0)
    cases.beat(tag, 64)
    cases.check(DROPPED)
    _, other = cases.read(71, 64)
    cases.complete(other)
    cases.write(RELEASE + other)
    cases.check(ABORT + other)
    cases.write(RELEASE + tag)
    cases.check(RELEASE + tag)
    _, again = cases.read(71, 512)
    cases.beat(again, 64)
    cases.complete(again)

    # abort after some beats
    _, tag = cases.read(72, 640)
    for k in range(3):
        cases.beat(tag, 64 * k)
    cases.write(ABORT + tag)
    cases.check(ABORT + tag)
    cases.beat(tag, 192)
    cases.beat(tag, 256)
    cases.write(ABORT + tag)
    cases.check(DROPPED)
    cases.check(UNCORRECTABLE)
    cases.write(RELEASE + tag)
    cases.check(ABORT + tag)

    # abort of a done read that waits, and of a free tag
    _, older = cases.read(73, 128)
    _, newer = cases.read(73, 64)
    cases.complete(newer)
    cases.write(ABORT + newer)
    cases.check(ABORT + newer)
    cases.complete(older)
    cases.check(ABORT + newer)
    cases.write(ABORT + 200)
    cases.check(ABORT + 200)
    cases.write(RELEASE + 201)
    cases.check(RELEASE + 201)

    # release before abort has no effect
    _, tag = cases.read(74, 192)
    cases.write(RELEASE + tag)
    cases.write(ABORT + tag)
    cases.check(ABORT + tag)
    cases.read(75, 64)
    cases.write(RELEASE + tag)
    cases.check(ABORT + tag)
    cases.complete_all()

    # release before the aborted read is delivered
    _, older = cases.read(76, 320)
    _, newer = cases.read(76, 256)
    cases.beat(newer, 0)
    cases.write(ABORT + newer)
    cases.check(ABORT + newer)
    cases.write(RELEASE + newer)
    cases.check(ABORT + newer)
    cases.complete(older)
    cases.check(ABORT + newer)
    cases.read(77, 64)
    cases.complete_all()

    # abort of the last open read of a full tag pool
    for i in range(256):
        status, tag = cases.read(i, 64)
        if status != GRANT:
            break
    cases.read(100, 64)
    cases.write(ABORT + 255)
    cases.read(100, 64)
    cases.complete_all()
    cases.read(100, 64)
    cases.write(RELEASE + 255)
    cases.read(101, 64)
    cases.complete_all()
    cases.check(DROPPED)
    cases.check(UNCORRECTABLE)
    cases.counts()
    return cases


def main():
    parser = argparse.ArgumentParser(description="Chilkoot-ROB reference model")
    parser.add_argument("--write", metavar="DIR", help="write the directed case files into DIR")
    args = parser.parse_args()
    suites = [admit_cases(), beats_cases(), abort_cases()]
    for cases in suites:
        print(f"{cases.name}: {len(cases.lines)} steps, {len(cases.rob.delivered)} reads delivered")
        if cases.rob.reads or cases.rob.held:
            print(f"{cases.name}: reads left open: {sorted(cases.rob.reads)} held: {sorted(cases.rob.held)}")
            return 1
    if args.write:
        os.makedirs(args.write, exist_ok=True)
        for cases in suites:
            with open(os.path.join(args.write, f"{cases.name}.hex"), "w") as handle:
                handle.write(cases.text())
            with open(os.path.join(args.write, f"{cases.name}_delivery.hex"), "w") as handle:
                handle.write(cases.delivery_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
