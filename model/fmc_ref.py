#!/usr/bin/env python3

import argparse
import random
import sys

WORD_MASK = (1 << 32) - 1
BEAT_MASK = (1 << 256) - 1
FULL_MASK = (1 << 32) - 1

PAGE_SHIFT = 21
LINE_SHIFT = 6
BEAT_SHIFT = 5
OFFSET_MASK = (1 << PAGE_SHIFT) - 1

# Known answer that the testbench recomputes before a run
CHECK_BEAT_INDEX = 0x489ABCDEF
CHECK_EPOCH = 3


class ModelError(Exception):
    pass


# REMOTE MEMORY CONTENTS

def mix32(value):
    value &= WORD_MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & WORD_MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & WORD_MASK
    value ^= value >> 16
    return value


def initial_beat(beat_index, epoch):
    """Contents of a pool beat that nobody has written since its page got epoch."""
    seed = mix32((beat_index >> 32) ^ (epoch << 4) ^ 0x5EED0000)
    base = mix32((beat_index & WORD_MASK) ^ seed)
    data = 0
    for word in range(8):
        data |= mix32(base + word * 0x9E3779B9) << (32 * word)
    return data


def byte_mask(mask):
    bits = 0
    for byte in range(32):
        if (mask >> byte) & 1:
            bits |= 0xFF << (8 * byte)
    return bits


class RemoteMemory:
    def __init__(self):
        self.written = {}
        self.epochs = {}

    def read_beat(self, pool_address):
        index = pool_address >> BEAT_SHIFT
        if index in self.written:
            return self.written[index]
        return initial_beat(index, self.epochs.get(pool_address >> PAGE_SHIFT, 0))

    def write_beat(self, pool_address, data, mask):
        keep = byte_mask(mask)
        old = self.read_beat(pool_address)
        self.written[pool_address >> BEAT_SHIFT] = (old & ~keep & BEAT_MASK) | (data & keep)

    def read_line(self, pool_address):
        """Both beats of the line, the addressed beat first."""
        first = pool_address & ~0x1F
        return (self.read_beat(first), self.read_beat(first ^ 0x20))

    def replace_page(self, pool_page):
        self.epochs[pool_page] = self.epochs.get(pool_page, 0) + 1
        shift = PAGE_SHIFT - BEAT_SHIFT
        self.written = {index: data for index, data in self.written.items()
                        if index >> shift != pool_page}


# LINE PLACEMENT

class BankPlacement:
    """Ways of one bank's sets, filled by the victim rule of the plan.

    A line takes the lowest invalid way of its set, else the way named by the
    bank's round-robin counter, which then moves on. Lines are placed in the
    order of their tag reads. The hardware follows this exactly when every
    earlier line of the set is installed by the time of a tag read, or, while
    the set still has an invalid way, is at least in flight as a pending line
    or in a fill buffer.
    """

    WAYS = 4

    def __init__(self, counter=0):
        self.sets = {}
        self.counter = counter

    def place(self, set_index, line):
        ways = self.sets.setdefault(set_index, [None] * self.WAYS)
        if line in ways:
            return
        if None in ways:
            way = ways.index(None)
        else:
            way = self.counter
            self.counter = (way + 1) % self.WAYS
        ways[way] = line

    def holds(self, set_index, line):
        return line in self.sets.get(set_index, ())


def refetches(placed, again):
    """Fetches needed to read the lines of again after placing those of placed.

    Both are lists of (set, line) in one bank whose sets start empty. The
    counter is not visible at the ports, so the count must not depend on its
    starting value.
    """
    counts = set()
    for start in range(BankPlacement.WAYS):
        bank = BankPlacement(start)
        for set_index, line in placed:
            bank.place(set_index, line)
        counts.add(sum(1 for set_index, line in again if not bank.holds(set_index, line)))
    if len(counts) != 1:
        raise ModelError("the fetch count depends on the victim counter")
    return counts.pop()


# RESPONSES

class Reply:
    """One legal answer: two data beats, a fault beat, or a write completion."""

    def __init__(self, kind, beats=None):
        self.kind = kind
        self.beats = beats

    def __eq__(self, other):
        return self.kind == other.kind and self.beats == other.beats

    def __repr__(self):
        if self.kind == "data":
            return "data(%064x, %064x)" % self.beats
        return self.kind


class Expectation:
    """Every answer that the specification allows for one request."""

    def __init__(self, write):
        self.write = write
        self.replies = []

    def allow(self, reply):
        if reply not in self.replies:
            self.replies.append(reply)

    def accepts(self, reply):
        return reply in self.replies


class Request:
    def __init__(self, write, host_address, expectation, serial):
        self.write = write
        self.host_address = host_address
        self.host_page = host_address >> PAGE_SHIFT
        self.expectation = expectation
        self.serial = serial


# FRONT END

class FrontEnd:
    """Order of effect, translation, faults, shootdown and resets of the interface.

    Requests are applied in acceptance order. Anything whose outcome depends on
    timing that the specification leaves open gets every legal answer, and
    anything the model cannot settle raises ModelError so that a test never
    depends on it.
    """

    def __init__(self):
        self.memory = RemoteMemory()
        self.page_map = {}
        self.changing = {}
        self.translated = set()
        self.open_requests = []
        self.open_write_beats = set()
        self.uncertain = set()
        self.write_serial = 0
        self.line_serial = {}

    # translation
    def pool_address(self, pool_page, host_address):
        return (pool_page << PAGE_SHIFT) | (host_address & OFFSET_MASK)

    def set_mapping(self, host_page, pool_page):
        """Page table entry of a page that the block cannot hold (pool_page None is a fault)."""
        if host_page in self.translated or host_page in self.changing:
            raise ModelError("page %x may be cached, change it by a shootdown" % host_page)
        if any(request.host_page == host_page for request in self.open_requests):
            raise ModelError("page %x has requests in flight" % host_page)
        if pool_page is None:
            self.page_map.pop(host_page, None)
        else:
            self.page_map[host_page] = pool_page

    def mapping(self, host_page):
        return self.page_map.get(host_page)

    def _line_reply(self, pool_page, host_address):
        if pool_page is None:
            return Reply("error")
        address = self.pool_address(pool_page, host_address)
        line = address >> LINE_SHIFT
        for beat in (line << 1, (line << 1) | 1):
            if beat in self.uncertain:
                raise ModelError("line %x was written across a reset" % (address & ~0x3F))
        return Reply("data", self.memory.read_line(address))

    # requests
    def read(self, host_address):
        host_page = host_address >> PAGE_SHIFT
        expectation = Expectation(write=False)
        pool_page = self.page_map.get(host_page)
        expectation.allow(self._line_reply(pool_page, host_address))
        if host_page in self.changing:
            expectation.allow(self._line_reply(self.changing[host_page], host_address))
        if pool_page is not None:
            self.translated.add(host_page)
        self.open_requests.append(Request(False, host_address, expectation, self.write_serial))
        return expectation

    def write(self, host_address, data, mask, optional=False):
        """A write; an optional one may be withdrawn by the host when it is refused."""
        host_page = host_address >> PAGE_SHIFT
        if host_page in self.changing:
            raise ModelError("write to page %x during its shootdown" % host_page)
        expectation = Expectation(write=True)
        pool_page = self.page_map.get(host_page)
        if pool_page is None:
            expectation.allow(Reply("error"))
        else:
            address = self.pool_address(pool_page, host_address) & ~0x1F
            if optional:
                self.uncertain.add(address >> BEAT_SHIFT)
                self.translated.add(host_page)
                expectation.allow(Reply("done"))
                self.open_requests.append(Request(True, host_address, expectation, self.write_serial))
                return expectation
            self.memory.write_beat(address, data, mask)
            self.write_serial += 1
            self.line_serial[address >> LINE_SHIFT] = self.write_serial
            beat = address >> BEAT_SHIFT
            self.open_write_beats.add(beat)
            if mask == FULL_MASK:
                self.uncertain.discard(beat)
            self.translated.add(host_page)
            expectation.allow(Reply("done"))
        self.open_requests.append(Request(True, host_address, expectation, self.write_serial))
        return expectation

    def quiesce(self):
        """Every request accepted so far has been answered."""
        self.open_requests = []
        self.open_write_beats = set()

    # shootdown
    def shootdown(self, host_page, new_pool_page):
        """Change the page table and offer the shootdown; returns the old pool page."""
        old_pool_page = self.page_map.get(host_page)
        if old_pool_page is None:
            raise ModelError("page %x has no translation to shoot down" % host_page)
        if host_page in self.changing:
            raise ModelError("one shootdown at a time")
        if new_pool_page is None:
            del self.page_map[host_page]
        else:
            self.page_map[host_page] = new_pool_page
        self.changing[host_page] = old_pool_page
        for request in self.open_requests:
            if request.host_page != host_page:
                continue
            if request.write:
                raise ModelError("write to page %x still open at its shootdown" % host_page)
            if new_pool_page is not None:
                line = self.pool_address(new_pool_page, request.host_address) >> LINE_SHIFT
                if self.line_serial.get(line, 0) > request.serial:
                    raise ModelError("new target line %x written after an open read" % line)
            request.expectation.allow(self._line_reply(new_pool_page, request.host_address))
        return old_pool_page

    def shootdown_done(self, host_page):
        del self.changing[host_page]

    def replace_pool_page(self, pool_page):
        """The pool segment is given new contents by another user."""
        users = [page for page, pool in self.page_map.items() if pool == pool_page]
        users += [page for page, pool in self.changing.items() if pool == pool_page]
        if users:
            raise ModelError("pool page %x is still mapped" % pool_page)
        self.memory.replace_page(pool_page)

    # resets and BIST
    def reset_core(self):
        """Requests in flight are lost, writes in flight may or may not land."""
        self.uncertain |= self.open_write_beats
        self.open_requests = []
        self.open_write_beats = set()
        self.changing = {}
        self.translated = set()

    def bist(self):
        """Everything accepted is served first, then the caches are empty."""
        self.translated = set()


# SELF-TEST

def check(condition, text):
    if not condition:
        raise AssertionError(text)


def self_test():
    generator = random.Random(7)
    front = FrontEnd()
    host_page = 0x0ABCDE
    pool_page = 0x12345
    front.set_mapping(host_page, pool_page)
    base = host_page << PAGE_SHIFT

    # known answers of the contents function
    check(mix32(0) == 0, "mix32(0)")
    check(mix32(1) == 0x688990C0, "mix32(1) = %08x" % mix32(1))
    check(initial_beat(CHECK_BEAT_INDEX, CHECK_EPOCH) != initial_beat(CHECK_BEAT_INDEX, 0),
          "epoch changes the contents")

    # read returns memory, addressed beat first
    pool = (pool_page << PAGE_SHIFT) | 0x1040
    first, second = front.memory.read_beat(pool), front.memory.read_beat(pool + 0x20)
    reply = front.read(base | 0x1040).replies[0]
    check(reply.beats == (first, second), "beat order, beat 0 first")
    reply = front.read(base | 0x1060).replies[0]
    check(reply.beats == (second, first), "beat order, beat 1 first")

    # write then read sees the masked bytes, read before does not
    before = front.read(base | 0x1040).replies[0]
    data = generator.getrandbits(256)
    front.write(base | 0x1040, data, 0x0000FFFF)
    after = front.read(base | 0x1040).replies[0]
    merged = (first & ~byte_mask(0xFFFF) & BEAT_MASK) | (data & byte_mask(0xFFFF))
    check(before.beats[0] == first, "read before write")
    check(after.beats == (merged, second), "read after write takes the low 16 bytes")

    # later write to the same bytes wins
    other = generator.getrandbits(256)
    front.write(base | 0x1040, other, 0x000000FF)
    last = front.read(base | 0x1040).replies[0]
    expected = (merged & ~byte_mask(0xFF) & BEAT_MASK) | (other & byte_mask(0xFF))
    check(last.beats[0] == expected, "second write replaces the first in its bytes")

    # faults answer reads and writes with an error and leave memory alone
    unmapped = 0x1FFFFFF << PAGE_SHIFT
    check(front.read(unmapped).replies == [Reply("error")], "read fault")
    check(front.write(unmapped, data, FULL_MASK).replies == [Reply("error")], "write fault")

    # shootdown: open reads and reads in the window get both pages
    new_page = 0x54321
    front.quiesce()
    open_read = front.read(base | 0x2000)
    front.shootdown(host_page, new_page)
    check(len(open_read.replies) == 2, "open read gets both translations")
    window = front.read(base | 0x2000)
    check(len(window.replies) == 2, "window read gets both translations")
    try:
        front.write(base | 0x2000, data, FULL_MASK)
        check(False, "write in the window must be refused by the model")
    except ModelError:
        pass
    front.shootdown_done(host_page)
    front.quiesce()
    settled = front.read(base | 0x2000)
    check(len(settled.replies) == 1, "one answer after the acknowledge")
    check(settled.replies[0].beats[0] ==
          front.memory.read_beat((new_page << PAGE_SHIFT) | 0x2000), "new page after the acknowledge")

    # old pool page gets new contents once nobody maps it
    old_beat = front.memory.read_beat((pool_page << PAGE_SHIFT) | 0x3000)
    front.replace_pool_page(pool_page)
    check(front.memory.read_beat((pool_page << PAGE_SHIFT) | 0x3000) != old_beat, "replaced page")
    try:
        front.replace_pool_page(new_page)
        check(False, "mapped page must not be replaced")
    except ModelError:
        pass

    # reset: writes in flight leave their beats open until fully written again
    front.quiesce()
    front.write(base | 0x4000, data, 0x0000000F)
    front.reset_core()
    try:
        front.read(base | 0x4000)
        check(False, "read of a line written across a reset must be refused by the model")
    except ModelError:
        pass
    front.write(base | 0x4000, data, FULL_MASK)
    front.write(base | 0x4020, data, FULL_MASK)
    check(front.read(base | 0x4020).replies[0].beats == (data, data), "line rewritten after reset")

    # a write the host may withdraw leaves its beat open too
    front.quiesce()
    front.write(base | 0x5000, data, FULL_MASK, optional=True)
    try:
        front.read(base | 0x5020)
        check(False, "read of a line with an optional write must be refused by the model")
    except ModelError:
        pass
    front.write(base | 0x5000, other, FULL_MASK)
    check(front.read(base | 0x5020).replies[0].beats[1] == other, "optional write overwritten")

    # translation may only change by shootdown once the page is cached
    try:
        front.set_mapping(host_page, pool_page)
        check(False, "mapping of a cached page must go through a shootdown")
    except ModelError:
        pass

    # victims: invalid ways first, then round-robin over a full set
    filled = [(9, line) for line in range(4)]
    check(refetches(filled, filled) == 0, "four lines fit one set")
    check(refetches(filled + [(9, 4), (9, 5)], [(9, 4), (9, 5)]) == 0,
          "two newcomers of a full set take different ways")
    check(refetches(filled + [(9, 4), (9, 5)], filled) == 2, "two old lines leave")
    check(refetches(filled + [(9, line) for line in range(4, 12)], filled) == 4,
          "eight newcomers replace every old line")
    check(refetches(filled + [(9, 4), (10, 0), (9, 5)], [(9, 4)]) == 0,
          "a line placed in an empty set leaves the counter alone")
    try:
        refetches(filled + [(9, 4)], [(9, 0)])
        check(False, "a count that depends on the counter must be refused")
    except ModelError:
        pass

    print("fmc_ref self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="storsjon-fmc reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--beat", nargs=2, metavar=("INDEX", "EPOCH"),
                        help="print the initial contents of one pool beat (hex index)")
    arguments = parser.parse_args()
    if arguments.beat:
        print("%064x" % initial_beat(int(arguments.beat[0], 16), int(arguments.beat[1])))
        return 0
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
