#!/usr/bin/env python3

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fmc_ref  # noqa: E402
from fmc_ref import FULL_MASK, PAGE_SHIFT  # noqa: E402

# OPERATIONS (same codes as tb/fmc_tb_pkg.sv)
OP_END = 0x00
OP_READ = 0x01
OP_WRITE = 0x02
OP_READ_LINES = 0x03
OP_WRITE_PROBE = 0x04
OP_QUIESCE = 0x10
OP_IDLE = 0x11
OP_WAIT_READS = 0x12
OP_DRAIN = 0x13
OP_FAR_DRAIN = 0x14
OP_MAP = 0x20
OP_SHOOTDOWN = 0x21
OP_SD_WAIT = 0x22
OP_REPLACE = 0x23
OP_FABRIC = 0x30
OP_STALL = 0x31
OP_WALKER = 0x32
OP_HOST = 0x33
OP_WALK_LATE = 0x34
OP_RESET_CORE = 0x40
OP_RESET_APB = 0x41
OP_APB_READ = 0x50
OP_APB_WRITE = 0x51
OP_BIST = 0x52
OP_APB_POLL = 0x53
OP_BIST_CAPTURE = 0x54
OP_WALK_MARK = 0x60
OP_WALK_EXPECT = 0x61
OP_FETCH_MARK = 0x62
OP_FETCH_EXPECT = 0x63
OP_COMPLETION_BOUND = 0x64
OP_MEASURE = 0x70
OP_LATENCY = 0x71
OP_HEADER = 0xF0

HEADER_MAGIC = 0x464D43545331

# APB REGISTERS
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_BIST = 0x00C
REG_BISTTOP = 0x010
ID_VALUE = 0x464D4301

STATUS_RESET = 0x01
STATUS_READY = 0x02
STATUS_RUNNING = 0x04
STATUS_DONE = 0x08
STATUS_FAIL = 0x10
STATUS_DROPPED = 0x20
STATUS_SHOOTDOWN = 0x40

# Groups of measured reads
GROUP_STREAM = 1
GROUP_BANK = 2


def offset(bank, set_index, high, beat=0):
    """Offset within a 2 MB page of a line in a given bank and set."""
    return (high << 14) | (set_index << 8) | (bank << 6) | (beat << 5)


def bist_registers(fail_engines, fail_sram):
    """BIST and BISTTOP after a run in which the listed engines fail (4 is the top)."""
    value = 0x1F
    top_sram = 0
    for engine in fail_engines:
        value |= 1 << (8 + engine)
        if engine < 4:
            value |= fail_sram << (16 + 4 * engine)
        else:
            top_sram = fail_sram
    return value, top_sram


class Script:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = fmc_ref.FrontEnd()
        self.records = []
        self.data = [fmc_ref.initial_beat(fmc_ref.CHECK_BEAT_INDEX, fmc_ref.CHECK_EPOCH)]
        self.data_index = {}
        self.next_tag = 0
        self.used_host_pages = set()
        self.used_pool_pages = set()
        self.shootdown_page = None

    # RECORDS
    def record(self, op, flags=0, tag=0, gap=0, address=0, value=0, first=0, second=0):
        self.records.append([op, flags, tag, gap, address, value, first, second])
        return self.records[-1]

    def beat_index(self, data):
        if data not in self.data_index:
            self.data_index[data] = len(self.data)
            self.data.append(data)
        return self.data_index[data]

    def pair_index(self, beats):
        key = ("pair",) + tuple(beats)
        if key not in self.data_index:
            self.data_index[key] = len(self.data)
            self.data.extend(beats)
        return self.data_index[key]

    def tag(self):
        value = self.next_tag
        self.next_tag = (self.next_tag + 1) % 1024
        return value

    # PAGES
    def host_page(self, tlb_index=None):
        while True:
            page = self.random.getrandbits(25)
            if tlb_index is not None:
                page = (page & ~0x7F) | tlb_index
            taken = {used & 0x7F for used in self.used_host_pages}
            if page in self.used_host_pages:
                continue
            if tlb_index is None and (page & 0x7F) in taken:
                continue
            self.used_host_pages.add(page)
            return page

    def pool_page(self):
        while True:
            page = self.random.getrandbits(19)
            if page and page not in self.used_pool_pages:
                self.used_pool_pages.add(page)
                return page

    def mapped_page(self):
        host_page = self.host_page()
        self.map(host_page, self.pool_page())
        return host_page

    def random_data(self):
        return self.random.getrandbits(256)

    def random_mask(self):
        choice = self.random.randrange(4)
        if choice == 0:
            return FULL_MASK
        if choice == 1:
            return self.random.getrandbits(32)
        if choice == 2:
            return 0x0000FFFF << (16 * self.random.randrange(2))
        return 1 << self.random.randrange(32)

    # HOST REQUESTS
    def read(self, host_address, gap=0, latency=False, group=0):
        expectation = self.model.read(host_address)
        entry = self.record(OP_READ, tag=self.tag(), gap=gap, address=host_address)
        entry.append((expectation, latency, group))

    def write(self, host_address, data=None, mask=FULL_MASK, gap=0, give_up=0):
        """A write; with give_up the host withdraws it after that many refused cycles."""
        if data is None:
            data = self.random_data()
        expectation = self.model.write(host_address, data, mask, optional=give_up > 0)
        flags = 1 if expectation.replies[0].kind == "error" else 0
        flags |= int(give_up > 0) << 1
        self.record(OP_WRITE, flags=flags, tag=self.tag(), gap=gap, address=host_address,
                    value=mask, first=self.beat_index(data), second=give_up)

    def read_lines(self, host_address, count, stride=1, gap=0, group=0):
        first = None
        for line in range(count):
            expectation = self.model.read(host_address + line * stride * 64)
            replies = expectation.replies
            if len(replies) != 1 or replies[0].kind != "data":
                raise fmc_ref.ModelError("streamed reads need one plain answer")
            index = len(self.data)
            self.data.extend(replies[0].beats)
            if first is None:
                first = index
        tag = self.next_tag
        self.next_tag = (self.next_tag + count) % 1024
        self.record(OP_READ_LINES, flags=group << 4, tag=tag, gap=gap, address=host_address,
                    value=(stride << 16) | count, first=first)

    def write_probe(self, host_address, cycles):
        self.record(OP_WRITE_PROBE, tag=self.tag(), address=host_address, value=FULL_MASK,
                    first=self.beat_index(self.random_data()), second=cycles)

    # WAITS
    def quiesce(self, timeout=20000):
        self.model.quiesce()
        self.record(OP_QUIESCE, value=timeout)

    def idle(self, cycles):
        self.record(OP_IDLE, value=cycles)

    def wait_reads(self, timeout=5000):
        self.record(OP_WAIT_READS, value=timeout)

    def far_drain(self, timeout=5000):
        """Every fetch and walk answered, whatever the host has taken."""
        self.record(OP_FAR_DRAIN, value=timeout)

    def drain(self, timeout=20000):
        self.model.quiesce()
        self.record(OP_DRAIN, value=timeout)

    # TRANSLATION AND SHOOTDOWN
    def map(self, host_page, pool_page):
        self.model.set_mapping(host_page, pool_page)
        if pool_page is None:
            self.record(OP_MAP, flags=1, address=host_page)
        else:
            self.record(OP_MAP, address=host_page, value=pool_page)

    def shootdown(self, host_page, new_pool_page, cancelled=False, behind_host=True):
        """Change the page table, then offer the shootdown; None maps the page to a fault.

        With behind_host the shootdown is offered once every queued host request
        has been taken, otherwise at once, beside them.
        """
        old = self.model.shootdown(host_page, new_pool_page)
        self.shootdown_page = host_page
        flags = int(cancelled) | (int(new_pool_page is None) << 1) | (int(not behind_host) << 2)
        address = host_page | ((new_pool_page or 0) << 25)
        self.record(OP_SHOOTDOWN, flags=flags, address=address, value=old)
        return old

    def shootdown_wait(self, timeout=5000):
        self.model.shootdown_done(self.shootdown_page)
        self.shootdown_page = None
        self.record(OP_SD_WAIT, value=timeout)

    def replace(self, pool_page):
        self.model.replace_pool_page(pool_page)
        self.record(OP_REPLACE, value=pool_page)

    # FAR ENDS AND HOST
    def fabric(self, min_delay, max_delay, beat_gap=0, interleave=False, random_ready=False,
               reorder=True, fetch_hold=0):
        value = min_delay | (max_delay << 8) | (beat_gap << 16)
        value |= (int(interleave) << 24) | (int(random_ready) << 25) | (int(reorder) << 26)
        self.record(OP_FABRIC, address=fetch_hold, value=value)

    def stall(self, cycles=0):
        self.record(OP_STALL, value=cycles)

    def release(self):
        self.record(OP_STALL, flags=1)

    def walker(self, min_delay, max_delay, random_ready=False, hold=0, ready_hold=0):
        """Walk delays; hold is added to every result and ready_hold keeps walk_req_ready low from now."""
        value = min_delay | (max_delay << 8) | (int(random_ready) << 16)
        self.record(OP_WALKER, address=hold | (ready_hold << 16), value=value)

    def walk_late(self, host_page, offset_edges, stale_page=None):
        """Walks of host_page taken from now are answered only after its next shootdown.

        The answer is stale_page, or a fault for None, and is driven so that
        it can be taken offset_edges edges after the shootdown transfer.
        """
        address = host_page | ((stale_page or 0) << 25)
        self.record(OP_WALK_LATE, flags=int(stale_page is None), address=address, value=offset_edges)

    def host(self, stall_percent, cycles=0):
        """Hold back responses in stall_percent of the cycles, for that many cycles unless 0."""
        self.record(OP_HOST, address=cycles, value=stall_percent)

    # RESETS
    def reset_core(self, cycles, status=False, command=False, init_status=False, both=False,
                   remote_waiting=False, test_mode=False):
        """Core reset alone, or with both the core and the APB reset as at power-on.

        rst_n is low at cycles + 1 clock edges. With remote_waiting the bench
        requires a remote request held on rf_req when rst_n falls. With
        test_mode the reset is given in test mode, where the pin bypasses the
        synchronizer.
        """
        self.model.reset_core()
        self.shootdown_page = None
        flags = int(status) | (int(command) << 1) | (int(init_status) << 2) | (int(both) << 3)
        flags |= (int(remote_waiting) << 4) | (int(test_mode) << 5)
        self.record(OP_RESET_CORE, flags=flags, value=cycles)

    def reset_apb(self, cycles, first_access=True):
        self.record(OP_RESET_APB, flags=int(first_access), value=cycles)

    # APB
    def apb_read(self, address, expected, mask=0xFFFFFFFF, error=False):
        self.record(OP_APB_READ, flags=int(error), address=address, value=expected,
                    first=mask >> 16, second=mask & 0xFFFF)

    def apb_write(self, address, data, error=False):
        self.record(OP_APB_WRITE, flags=int(error), address=address, value=data)

    def apb_poll(self, address, expected, mask, timeout_cycles):
        self.record(OP_APB_POLL, tag=timeout_cycles // 100, address=address, value=expected,
                    first=mask >> 16, second=mask & 0xFFFF)

    def bist(self, fail_engines=(), fail_sram=0, figure=False, second_command=False, traffic=False):
        """BIST run; fail_engines lists the failing engines, 0..3 for the banks, 4 for the top.

        With traffic the command is given while queued host requests are still
        being offered, and they are taken once the run has ended.
        """
        if not traffic:
            self.model.quiesce()
        self.model.bist()
        value, top_sram = bist_registers(fail_engines, fail_sram)
        flags = int(len(fail_engines) > 0) | (int(figure) << 1) | (int(second_command) << 2)
        flags |= int(traffic) << 3
        self.record(OP_BIST, flags=flags, tag=top_sram, value=value)

    def bist_capture(self, fail_engines, fail_sram, by_reset=False, skew=False):
        """Registers read back to back from a command or a core reset that follows a failing run."""
        value, top_sram = bist_registers(fail_engines, fail_sram)
        if by_reset:
            self.model.reset_core()
            self.shootdown_page = None
        else:
            self.model.quiesce()
            self.model.bist()
        self.record(OP_BIST_CAPTURE, flags=int(by_reset) | (int(skew) << 1), tag=top_sram, value=value)

    # COUNTS AND FIGURES
    def walk_mark(self):
        self.record(OP_WALK_MARK)

    def walk_expect(self, host_page, count):
        self.record(OP_WALK_EXPECT, address=host_page, value=count)

    def walk_total(self, count):
        self.record(OP_WALK_EXPECT, flags=1, value=count)

    def fetch_mark(self):
        self.record(OP_FETCH_MARK)

    def fetch_expect(self, count):
        self.record(OP_FETCH_EXPECT, value=count)

    def completion_bound(self, armed):
        """Hold write completions to the interface's bound from now on, or stop; arm only with no write unanswered."""
        self.record(OP_COMPLETION_BOUND, flags=int(armed))

    def measure(self, group):
        self.model.quiesce()
        self.record(OP_MEASURE, tag=group)

    def latency(self):
        self.record(OP_LATENCY)

    # OUTPUT
    def encode(self, entry):
        op, flags, tag, gap, address, value, first, second = entry[:8]
        if op == OP_READ:
            expectation, latency, group = entry[8]
            replies = expectation.replies
            if len(replies) > 2:
                raise fmc_ref.ModelError("more than two legal answers")
            primary = replies[0]
            flags = (group << 4) | (int(latency) << 3)
            if primary.kind == "error":
                flags |= 1
            else:
                first = self.pair_index(primary.beats)
            if len(replies) == 2:
                flags |= 2
                if replies[1].kind == "error":
                    flags |= 4
                else:
                    second = self.pair_index(replies[1].beats)
        word = (op << 152) | (flags << 144) | (tag << 128) | (gap << 112)
        word |= (address << 64) | (value << 32) | (first << 16) | second
        return "%040x" % word

    def render(self):
        body = [self.encode(entry) for entry in self.records]
        body.append("%040x" % (OP_END << 152))
        header = (OP_HEADER << 152) | (fmc_ref.CHECK_EPOCH << 128) | (HEADER_MAGIC << 64)
        header |= ((len(body) + 1) << 32) | (len(self.data) << 16)
        note = "// written by tests/gen/make_cases.py from model/fmc_ref.py, case %s\n" % self.name
        script = note + "%040x\n" % header + "\n".join(body) + "\n"
        data = note + "\n".join("%064x" % value for value in self.data) + "\n"
        if len(self.data) >= 16384 or len(body) >= 4095:
            raise fmc_ref.ModelError("case %s is too large for the bench" % self.name)
        return script, data


# CASES

def warm(script, addresses, gap=0):
    for address in addresses:
        script.read(address, gap=gap)
    script.quiesce()


def random_lines(script, host_page, count, banks=(0, 1, 2, 3)):
    chosen = set()
    while len(chosen) < count:
        line = offset(script.random.choice(banks), script.random.randrange(64),
                      script.random.randrange(128))
        chosen.add((host_page << PAGE_SHIFT) | line)
    return sorted(chosen, key=lambda address: script.random.random())


def case_hits(script):
    script.fabric(2, 12, beat_gap=2)
    script.walker(2, 20)
    script.apb_read(REG_ID, ID_VALUE)
    script.apb_read(0x020, 0, error=True)
    script.apb_write(0x040, 0xFFFFFFFF, error=True)
    script.apb_read(0xFFC, 0, error=True)
    script.apb_write(REG_ID, 0x12345678)
    script.apb_read(REG_ID, ID_VALUE)
    script.apb_read(REG_CTRL, 0)
    script.apb_read(REG_BIST, 0)
    script.apb_read(REG_BISTTOP, 0)
    script.apb_write(REG_BIST, 0xFFFFFFFF)
    script.apb_write(REG_BISTTOP, 0xFFFFFFFF)
    script.apb_read(REG_BIST, 0)
    script.apb_read(REG_BISTTOP, 0)
    pages = [script.mapped_page() for _ in range(3)]
    lines = []
    for page in pages:
        lines += random_lines(script, page, 32)

    # fill the cache
    for address in lines:
        script.read(address | (script.random.randrange(2) << 5))
    script.quiesce()
    script.apb_read(REG_STATUS, STATUS_READY, mask=0x7F)
    script.apb_write(REG_CTRL, 0)
    script.apb_write(REG_STATUS, 0)
    script.idle(100)
    script.apb_read(REG_STATUS, STATUS_READY, mask=0x7F)

    # hits with the response port held at random
    script.host(30)
    for _ in range(300):
        address = script.random.choice(lines) | (script.random.randrange(2) << 5)
        script.read(address, gap=script.random.choice([0, 0, 0, 1, 2]))
    script.quiesce()

    # writes invalidate, reads behind them refetch
    for _ in range(24):
        address = script.random.choice(lines)
        beat = script.random.randrange(2) << 5
        script.write(address | beat, mask=script.random_mask())
        script.read(address | (script.random.randrange(2) << 5), gap=script.random.randrange(2))
        script.read(script.random.choice(lines))
    script.host(0)
    for _ in range(64):
        script.read(script.random.choice(lines) | (script.random.randrange(2) << 5))
    script.quiesce()


def placement(placed, counter):
    bank = fmc_ref.BankPlacement(counter)
    for set_index, line in placed:
        bank.place(set_index, line)
    return bank


def victim_rotation(script, host_page, set_index=49):
    """Two new lines in a full set of every bank, each installed before the next one misses.

    The sets must be empty at the start, and no set may have been full since
    the last core reset, so that the victim counter still holds its reset
    value. The fetch of one line per bank is held, so the buffer that has
    just filled is always the only one that an install can take.
    """
    base = host_page << PAGE_SHIFT
    old = [(set_index, 1 + way) for way in range(4)]
    newcomers = [(set_index, 5), (set_index, 6)]
    held = (set_index + 2, 1)
    pushers = [(set_index + 4 + 2 * step, 1) for step in range(3)]
    steps = [pushers[0], newcomers[0], pushers[1], newcomers[1], pushers[2]]

    def address(bank, line):
        return base | offset(bank, line[0], line[1])

    # sets filled one line at a time
    script.fabric(2, 6)
    for line in old:
        for bank in range(4):
            script.read(address(bank, line))
        script.quiesce()

    # installs forced one by one behind the held fetch
    script.fabric(2, 6, fetch_hold=600)
    for bank in range(4):
        script.read(address(bank, held))
    script.idle(30)
    script.fabric(2, 6)
    for line in steps:
        for bank in range(4):
            script.read(address(bank, line))
        script.idle(60)

    # both newcomers still cached
    placed = old + [held] + steps
    if fmc_ref.refetches(placed, old) != 2:
        raise fmc_ref.ModelError("the newcomers must replace two of the old lines")
    expected = 4 * fmc_ref.refetches(placed, newcomers)
    script.fetch_mark()
    for bank in range(4):
        for line in newcomers:
            script.read(address(bank, line))
    script.quiesce()
    script.fetch_expect(expected)

    # The counter starts at 0, so the newcomers replace the lines of ways 0
    # and 1. The other two old lines are read again, which also tells the
    # order in which the ways were first filled.
    kept = [line for line in old if placement(placed, 0).holds(*line)]
    if any(all(placement(placed, start).holds(*line) for line in kept) for start in (1, 2, 3)):
        raise fmc_ref.ModelError("the kept lines must depend on the counter")
    script.fetch_mark()
    for bank in range(4):
        for line in kept:
            script.read(address(bank, line))
    script.quiesce()
    script.fetch_expect(0)


def filled_in_order(script, host_page, set_indexes, first_free_set):
    """Sets of every bank filled one line at a time, each line installed before the next misses.

    Every line finds an invalid way, so the victim counter is never used and
    the lines are all read again without a fetch. Each line is followed by a
    pusher line in a set of its own, whose miss installs it, while a held
    fetch keeps the other buffer busy. The sets from first_free_set on must
    be empty.
    """
    base = host_page << PAGE_SHIFT
    free_sets = iter(range(first_free_set, 64))
    placed = []
    filled = []
    script.fabric(2, 6)
    for set_index in set_indexes:
        held = (next(free_sets), 1)
        script.fabric(2, 6, fetch_hold=500)
        for bank in range(4):
            script.read(base | offset(bank, *held))
        script.idle(30)
        script.fabric(2, 6)
        placed.append(held)
        for way in range(4):
            line = (set_index, 1 + way)
            pusher = (next(free_sets), 1)
            for step in (line, pusher):
                for bank in range(4):
                    script.read(base | offset(bank, *step))
                script.idle(50)
            placed += [line, pusher]
            filled.append(line)
    script.quiesce()
    expected = fmc_ref.refetches(placed, filled)
    script.fetch_mark()
    for set_index, high in filled:
        for bank in range(4):
            script.read(base | offset(bank, set_index, high))
    script.quiesce()
    script.fetch_expect(4 * expected)


def newcomer_held(script, host_page, set_index):
    """A new line in a full set of every bank stays in its fill buffer.

    No other line of the bank misses after it, so nothing needs its buffer
    and the line it will replace must still be cached.
    """
    base = host_page << PAGE_SHIFT
    old = [base | offset(bank, set_index, 1 + way) for way in range(4) for bank in range(4)]
    script.fabric(2, 6)
    for way in range(4):
        for bank in range(4):
            script.read(old[4 * way + bank])
        script.quiesce()
    for bank in range(4):
        script.read(base | offset(bank, set_index, 5))
    script.quiesce()
    script.idle(100)
    script.fetch_mark()
    for address in old:
        script.read(address)
    script.quiesce()
    script.fetch_expect(0)


def newcomer_pushed(script, host_page, set_index, free_sets):
    """A new line in a full set of every bank, then a miss in a set of its own.

    A miss that finds both fill buffers full installs both of them, so the
    new line's miss leaves one buffer free. The miss after it takes that
    buffer without an install, and every old line must still be cached.
    Both buffers are emptied first: two misses fill them, and writes to
    those two lines free them or invalidate the copy installed. The sets
    in free_sets (three) must be empty.
    """
    base = host_page << PAGE_SHIFT
    first_pusher, second_pusher, last_pusher = [(free, 1) for free in free_sets]
    old = [(set_index, 1 + way) for way in range(4)]
    script.fabric(2, 6)

    # both buffers emptied
    for line in (first_pusher, second_pusher):
        for bank in range(4):
            script.read(base | offset(bank, *line))
        script.quiesce()
    for line in (first_pusher, second_pusher):
        for bank in range(4):
            script.write(base | offset(bank, *line))
    script.quiesce()

    # set filled one line at a time, then the new line and the last pusher
    for line in old + [(set_index, 5), last_pusher]:
        for bank in range(4):
            script.read(base | offset(bank, *line))
        script.quiesce()

    script.fetch_mark()
    for line in old:
        for bank in range(4):
            script.read(base | offset(bank, *line))
    script.quiesce()
    script.fetch_expect(0)


def case_misses(script):
    script.fabric(10, 80, beat_gap=8, interleave=True, random_ready=True)
    script.walker(2, 30)
    first, second = script.mapped_page(), script.mapped_page()
    victim_rotation(script, first)
    newcomer_held(script, first, 33)
    filled_in_order(script, first, (35, 37), 39)
    newcomer_pushed(script, first, 58, (59, 60, 61))
    script.fabric(10, 80, beat_gap=8, interleave=True, random_ready=True)

    # more misses to each bank than its miss table holds
    for bank in range(4):
        burst = [(first << PAGE_SHIFT) | offset(bank, set_index, script.random.randrange(128))
                 for set_index in range(0, 48, 2)]
        for address in burst:
            script.read(address | (script.random.randrange(2) << 5))
    script.quiesce()

    # miss table full with several reads per line, slow fills
    script.fabric(60, 100, beat_gap=8, interleave=True)
    for bank in range(4):
        for set_index in range(1, 25, 2):
            address = (second << PAGE_SHIFT) | offset(bank, set_index, 60 + bank)
            script.read(address)
            script.read(address | 0x20)
    script.quiesce()
    # Both buffers hold a line and every further read of those lines needs only
    # a miss entry, so these bursts are what fills the miss table.
    for lines_per_bank, reads_per_line in ((2, 10), (3, 7), (6, 4)):
        for bank in range(4):
            waiting = [(second << PAGE_SHIFT) | offset(bank, 30 + line, 70 + reads_per_line)
                       for line in range(lines_per_bank)]
            for repeat in range(reads_per_line):
                for address in waiting:
                    script.read(address | ((repeat & 1) << 5))
        script.quiesce()
    script.fabric(10, 80, beat_gap=8, interleave=True, random_ready=True)

    # several reads waiting on one line, both beats addressed
    for bank in range(4):
        address = (second << PAGE_SHIFT) | offset(bank, 5 + bank, 100 + bank)
        for repeat in range(5):
            script.read(address | ((repeat & 1) << 5))
    script.quiesce()

    # hits under misses
    warm_lines = random_lines(script, first, 16)
    warm(script, warm_lines)
    cold_lines = random_lines(script, second, 24)
    for address in cold_lines:
        script.read(address)
        script.read(script.random.choice(warm_lines) | 0x20)
        script.read(script.random.choice(warm_lines))
    script.quiesce()

    # response port held while misses are in flight; their fills are still taken
    script.fabric(10, 40, beat_gap=4)
    script.host(100)
    for address in random_lines(script, first, 24):
        script.read(address | (script.random.randrange(2) << 5))
    script.idle(150)
    script.far_drain(timeout=1000)
    script.host(0)
    script.quiesce()

    # random mix over two pages, response port held at random
    script.fabric(0, 60, beat_gap=6, interleave=True, random_ready=True)
    script.host(20)
    pool = random_lines(script, first, 80) + random_lines(script, second, 80)
    for _ in range(450):
        address = script.random.choice(pool) | (script.random.randrange(2) << 5)
        if script.random.random() < 0.15:
            script.write(address, mask=script.random_mask(), gap=script.random.randrange(3))
        else:
            script.read(address, gap=script.random.choice([0, 0, 1, 2]))
    script.host(0)
    script.quiesce()


def case_collide(script):
    script.fabric(0, 40, beat_gap=3, interleave=True)
    script.walker(2, 10)
    page = script.mapped_page()
    base = page << PAGE_SHIFT

    # write then read in the next cycle, line held in the array
    installed = []
    for bank in range(4):
        installed += [base | offset(bank, set_index, 3) for set_index in range(8, 24)]
    warm(script, installed)
    for address in installed[::3]:
        beat = script.random.randrange(2) << 5
        script.write(address | beat, mask=script.random_mask())
        script.read(address | (script.random.randrange(2) << 5))
        script.read(address | beat)
    script.quiesce()

    # the same, line still in its fill buffer
    for bank in range(4):
        held = [base | offset(bank, 40, 9), base | offset(bank, 41, 9)]
        warm(script, held)
        for address in held:
            script.write(address | 0x20, mask=script.random_mask())
            script.read(address)
    script.quiesce()

    # write while the read of its line waits for the fill
    script.fabric(30, 60, beat_gap=4)
    for bank in range(4):
        address = base | offset(bank, 50, 11)
        script.read(address)
        script.write(address, mask=script.random_mask())
        script.read(address | 0x20)
        script.read(address)
    script.quiesce()

    # both fill buffers busy, then a read that must wait and a write to its line
    script.fabric(150, 200)
    for gap in range(4):
        for bank in range(4):
            busy = [base | offset(bank, 56 + gap, 20), base | offset(bank, 56 + gap, 21)]
            waiting = base | offset(bank, 56 + gap, 22 + gap)
            for address in busy:
                script.read(address)
            script.read(waiting | (gap & 1) << 5)
            script.write(waiting | (bank & 1) << 5, mask=script.random_mask(), gap=gap)
            script.read(waiting)
        script.quiesce()

    # hits on every way of a set while an install replaces one of them
    script.fabric(0, 30, beat_gap=2, interleave=True)
    for round_index in range(4):
        bank = round_index
        set_index = 30 + round_index
        ways = [base | offset(bank, set_index, 40 + way) for way in range(4)]
        warm(script, ways)
        warm(script, [base | offset(bank, (set_index + 20) % 64, 60 + extra) for extra in range(2)])
        newcomers = [base | offset(bank, set_index, 50 + extra) for extra in range(2)]
        pusher = base | offset(bank, (set_index + 10) % 64, 70)
        script.read(newcomers[0])
        script.read(newcomers[1])
        for repeat in range(3):
            for address in ways:
                script.read(address | ((repeat & 1) << 5))
        script.read(pusher)
        for repeat in range(4):
            for address in ways + newcomers:
                script.read(address | ((repeat & 1) << 5))
        script.quiesce()

    # With round-robin victims, eight new lines in a set leave none of the four
    # lines that the set held before, so reading them again fetches all four.
    script.fabric(2, 10)
    for bank in range(4):
        set_index = 20 + bank
        old_lines = [base | offset(bank, set_index, 80 + way) for way in range(4)]
        warm(script, old_lines)
        warm(script, [base | offset(bank, (set_index + 30) % 64, 88 + extra) for extra in range(2)])
        for extra in range(8):
            script.read(base | offset(bank, set_index, 90 + extra))
            script.quiesce()
        warm(script, [base | offset(bank, (set_index + 31) % 64, 88 + extra) for extra in range(2)])
        script.fetch_mark()
        for address in old_lines:
            script.read(address)
        script.quiesce()
        script.fetch_expect(4)

    # remote order on one line: write-write, fetch-write, write-fetch
    script.fabric(0, 50, beat_gap=3, interleave=True)
    for bank in range(4):
        line = base | offset(bank, 12, 90)
        script.write(line, mask=0xFFFF00FF)
        script.write(line, mask=0x00FFFFF0)
        script.read(line)
        other = base | offset(bank, 13, 90)
        script.read(other)
        script.write(other | 0x20, mask=script.random_mask())
        third = base | offset(bank, 14, 90)
        script.write(third | 0x20, mask=script.random_mask())
        script.read(third)
    script.quiesce()
    for bank in range(4):
        for set_index in (12, 13, 14):
            script.read(base | offset(bank, set_index, 90))
    script.quiesce()

    # install of a full buffer racing a write or a read of its line, at several distances
    script.fabric(2, 6)
    for gap in range(8):
        for bank in range(4):
            held = base | offset(bank, gap, 100 + bank)
            partner = base | offset(bank, gap + 16, 100 + bank)
            warm(script, [held, partner])
            script.read(base | offset(bank, gap + 32, 100 + bank))
            script.write(held | (gap & 1) << 5, mask=script.random_mask(), gap=gap)
            script.read(held)
            script.read(held | 0x20, gap=3)
            script.quiesce()
            script.read(held)
            script.quiesce()
    for gap in range(6):
        for bank in range(4):
            held = base | offset(bank, gap + 8, 104 + bank)
            partner = base | offset(bank, gap + 24, 104 + bank)
            warm(script, [held, partner])
            script.read(base | offset(bank, gap + 40, 104 + bank))
            script.read(held | 0x20, gap=gap)
            script.read(partner)
            script.read(held)
            script.quiesce()

    # a buffer installed or reused while the other one is still filling
    for slow_first in (False, True):
        for bank in range(4):
            fast = base | offset(bank, 50, 120 + int(slow_first))
            slow = base | offset(bank, 51, 120 + int(slow_first))
            waiting = [base | offset(bank, 52 + extra, 120 + int(slow_first)) for extra in range(3)]
            for address, hold in ((slow, 300), (fast, 0)) if slow_first else ((fast, 0), (slow, 300)):
                script.fabric(2, 6, fetch_hold=hold)
                script.read(address)
                script.idle(20)
            script.fabric(2, 6)
            for address in waiting:
                script.read(address)
                script.read(fast | 0x20)
            script.idle(40)
            for address in waiting + [fast, slow]:
                script.read(address)
        script.quiesce()

    # a buffer installed or reused while the other one is still filling
    for slow_first in (False, True):
        for bank in range(4):
            fast = base | offset(bank, 50, 120 + int(slow_first))
            slow = base | offset(bank, 51, 120 + int(slow_first))
            waiting = [base | offset(bank, 52 + extra, 120 + int(slow_first)) for extra in range(3)]
            order = ((slow, 300), (fast, 0)) if slow_first else ((fast, 0), (slow, 300))
            for address, hold in order:
                script.fabric(2, 6, fetch_hold=hold)
                script.read(address)
                script.idle(20)
            script.fabric(2, 6)
            for address in waiting:
                script.read(address)
                script.read(fast | 0x20)
            script.idle(40)
            for address in waiting + [fast, slow]:
                script.read(address)
        script.quiesce()

    # random traffic on a few lines, more of them in one set than it has ways
    script.fabric(0, 25, beat_gap=2, interleave=True, random_ready=True)
    hot = [base | offset(bank, 45, 110 + way) for bank in range(4) for way in range(6)]
    for _ in range(1200):
        address = script.random.choice(hot) | (script.random.randrange(2) << 5)
        gap = script.random.choice([0, 0, 0, 1, 2])
        if script.random.random() < 0.35:
            script.write(address, mask=script.random_mask(), gap=gap)
        else:
            script.read(address, gap=gap)
    script.quiesce()


def case_xlate(script):
    script.fabric(2, 20, beat_gap=2)
    script.walker(5, 60)

    # write then read of one line behind one walk
    script.walk_mark()
    page = script.mapped_page()
    line = (page << PAGE_SHIFT) | offset(2, 7, 3)
    script.write(line, mask=0x00FF00FF)
    script.read(line)
    script.quiesce()
    script.walk_expect(page, 1)

    # many requests to one page while it is walked, leaving in acceptance order
    script.walk_mark()
    page = script.mapped_page()
    line = (page << PAGE_SHIFT) | offset(1, 9, 4)
    for step in range(4):
        script.write(line | (step & 1) << 5, mask=script.random_mask())
        script.read(line | (step & 1) << 5)
        script.read((page << PAGE_SHIFT) | offset(step, 20 + step, 5))
    script.quiesce()
    script.walk_expect(page, 1)

    # more pages than the miss table has entries
    script.walker(40, 100)
    script.walk_mark()
    pages = [script.mapped_page() for _ in range(12)]
    for round_index in range(3):
        for page in pages:
            script.read((page << PAGE_SHIFT) | offset(round_index, 3 * round_index, 6))
    script.quiesce()
    for page in pages:
        script.walk_expect(page, 1)
    script.walk_total(12)

    # faults on reads and writes, mixed with mapped traffic
    script.walker(2, 60, random_ready=True)
    unmapped = script.host_page()
    mapped = pages[:4]
    for step in range(60):
        target = unmapped if step % 3 == 0 else script.random.choice(mapped)
        address = (target << PAGE_SHIFT) | offset(step % 4, step % 64, 8)
        if step % 5 == 1:
            script.write(address, mask=script.random_mask())
        else:
            script.read(address)
    script.quiesce()

    # a page that faulted gets a translation
    script.map(unmapped, script.pool_page())
    script.walk_mark()
    for step in range(6):
        script.read((unmapped << PAGE_SHIFT) | offset(step % 4, step, 8))
    script.quiesce()
    script.walk_expect(unmapped, 1)

    # pages that share one set of the translation cache
    crowd = []
    for _ in range(7):
        page = script.host_page(tlb_index=0x55)
        script.map(page, script.pool_page())
        crowd.append(page)
    for _ in range(80):
        page = script.random.choice(crowd)
        address = (page << PAGE_SHIFT) | offset(script.random.randrange(4), script.random.randrange(64), 12)
        if script.random.random() < 0.2:
            script.write(address, mask=script.random_mask())
        else:
            script.read(address)
    script.quiesce()


def shoot_down_waiting(script, victim, waiting):
    """Reads of the victim page that wait for fill buffers, then a shootdown of the page.

    The old pool segment gets new contents and a new host page maps to it, so
    the reads of the new page must return the new contents.
    """
    for address in waiting:
        script.read(address)
    script.idle(30)
    old = script.shootdown(victim, script.pool_page())
    script.shootdown_wait(timeout=3000)
    script.quiesce()
    script.replace(old)
    alias = script.host_page()
    script.map(alias, old)
    for address in waiting:
        script.read((alias << PAGE_SHIFT) | (address & fmc_ref.OFFSET_MASK))
    script.quiesce()


def read_both_beats(script, addresses):
    for address in addresses:
        script.read(address)
        script.read(address ^ 0x20)
    script.quiesce()


def shoot_down_in_walk(script, set_index, high, gap):
    """A line of a new page in every bank, the page shot down once they are taken, and both beats read after."""
    page = script.mapped_page()
    lines = [(page << PAGE_SHIFT) | offset(bank, set_index, high) for bank in range(4)]
    for address in lines:
        script.read(address)
    script.idle(gap)
    script.shootdown(page, script.pool_page())
    script.shootdown_wait(timeout=3000)
    script.walker(2, 20)
    read_both_beats(script, lines)


def case_shootdown(script):
    script.fabric(20, 60, beat_gap=4, interleave=True)
    script.walker(2, 20)

    # reads of the old page in the bank queues and miss tables at the shootdown
    host = script.mapped_page()
    base = host << PAGE_SHIFT
    cached = random_lines(script, host, 24)
    warm(script, cached)
    others = script.mapped_page()
    other_lines = random_lines(script, others, 16)
    warm(script, other_lines)
    queued = [base | offset(bank, set_index, 77) for bank in range(4) for set_index in range(6)]
    for address in queued:
        script.read(address)
    old = script.shootdown(host, script.pool_page())
    for step in range(20):
        script.read(script.random.choice(cached + queued))
        script.read(script.random.choice(other_lines))
    script.shootdown_wait()
    for address in cached + queued:
        script.read(address)
    script.quiesce()

    # the old segment gets new contents, and a new page maps to it
    script.replace(old)
    alias = script.host_page()
    script.map(alias, old)
    for address in cached + queued:
        script.read((alias << PAGE_SHIFT) | (address & fmc_ref.OFFSET_MASK))
    script.quiesce()

    # Lines of the old page wait for fill buffers that lines of another page
    # hold, in every bank, then in one bank only, so the bank must count the
    # lines that have no buffer yet.
    for banks in ((0, 1, 2, 3), (0,)):
        victim = script.mapped_page()
        script.read((victim << PAGE_SHIFT) | offset(0, 0, 0))
        script.quiesce()
        script.fabric(2, 10, fetch_hold=500)
        for bank in banks:
            for extra in range(2):
                script.read((others << PAGE_SHIFT) | offset(bank, 56 + extra, 90 + len(banks)))
        script.idle(30)
        script.fabric(2, 10)
        pending = [(victim << PAGE_SHIFT) | offset(bank, 59 + extra, 91) for bank in banks for extra in range(3)]
        shoot_down_waiting(script, victim, pending)

    # One line of the old page waits for a buffer in every bank, alone in the
    # bank's queue of pending lines. Each round puts five lines through that
    # queue in every bank, so in four rounds the waiting line takes each of
    # the four places.
    for round_index in range(4):
        victim = script.mapped_page()
        for bank in range(4):
            script.read((victim << PAGE_SHIFT) | offset(bank, 0, 0))
        script.quiesce()
        script.fabric(2, 10, fetch_hold=500)
        for bank in range(4):
            for extra in range(2):
                holder = (others << PAGE_SHIFT) | offset(bank, 52 + extra, 100 + round_index)
                if holder in other_lines:
                    raise fmc_ref.ModelError("the lines that hold the buffers must miss")
                script.read(holder)
        script.idle(30)
        script.fabric(2, 10)
        waiting = [(victim << PAGE_SHIFT) | offset(bank, 62, 93) for bank in range(4)]
        shoot_down_waiting(script, victim, waiting)
    script.fabric(20, 60, beat_gap=4, interleave=True)

    # a walk of the page is still out at the shootdown and returns the old page
    script.walker(80, 120)
    shoot_down_in_walk(script, 3, 44, 10)

    # one miss and the shootdown offered close together, then nothing
    script.fabric(2, 6)
    for offset_cycles in range(-3, 7):
        page = script.mapped_page()
        script.read((page << PAGE_SHIFT) | offset(0, 40, 1))
        script.quiesce()
        address = (page << PAGE_SHIFT) | offset((offset_cycles + 4) % 4, 41, 2)
        if offset_cycles < 0:
            script.shootdown(page, script.pool_page(), behind_host=False)
            script.idle(-offset_cycles)
            script.read(address)
        else:
            script.read(address)
            script.idle(offset_cycles)
            script.shootdown(page, script.pool_page(), behind_host=False)
        script.shootdown_wait(timeout=2000)
        script.quiesce()
    script.fabric(20, 60, beat_gap=4, interleave=True)

    # shootdowns among writes to other pages, with the remote port held now and then
    script.fabric(2, 20, beat_gap=2, interleave=True, random_ready=True)
    writable = random_lines(script, others, 24)
    for round_index in range(12):
        target = script.mapped_page()
        target_lines = random_lines(script, target, 6)
        warm(script, target_lines)
        for step in range(40):
            if step == 10 + round_index:
                script.stall(script.random.randrange(10, 80))
            if step == 12 + round_index:
                script.idle(step)
                script.shootdown(target, script.pool_page(), behind_host=False)
            if script.random.random() < 0.5:
                script.write(script.random.choice(writable) | (script.random.randrange(2) << 5),
                             mask=script.random_mask(), gap=script.random.randrange(3))
            else:
                script.read(script.random.choice(target_lines + writable), gap=script.random.randrange(3))
        script.shootdown_wait(timeout=3000)
        script.quiesce()
    for address in writable:
        script.read(address)
    script.quiesce()

    # a page that nobody asks for again is not walked again after its shootdown
    script.fabric(2, 20, beat_gap=2)
    for round_index in range(4):
        quiet = script.mapped_page()
        if round_index & 1:
            warm(script, random_lines(script, quiet, 4))
        script.walk_mark()
        script.shootdown(quiet, script.pool_page())
        script.shootdown_wait(timeout=2000)
        script.idle(100)
        script.walk_expect(quiet, 0)
        script.walk_total(0)

    # one miss, then an idle host, then the shootdown
    lone = script.mapped_page()
    script.read((lone << PAGE_SHIFT) | offset(3, 17, 5))
    script.quiesce()
    script.idle(100)
    script.shootdown(lone, script.pool_page())
    script.shootdown_wait(timeout=3000)
    script.read((lone << PAGE_SHIFT) | offset(3, 17, 5))
    script.quiesce()

    # writes waiting in every bank's remote queue at the marker, then nothing
    script.fabric(2, 10)
    for round_index in range(5):
        target = script.mapped_page()
        script.read((target << PAGE_SHIFT) | offset(0, 0, 0))
        script.quiesce()
        script.stall()
        for bank in range(4):
            for extra in range(1 + round_index):
                script.write((others << PAGE_SHIFT) | offset(bank, 50 + extra, 30 + round_index),
                             mask=script.random_mask())
        script.idle(30)
        script.shootdown(target, script.pool_page())
        script.idle(100)
        script.release()
        script.shootdown_wait(timeout=3000)
        script.quiesce()

    # shootdowns offered in the middle of dense traffic, one page sharing the set of the translation cache
    script.fabric(2, 30, beat_gap=2, interleave=True)
    for round_index in range(16):
        target = script.mapped_page()
        neighbour = script.host_page(tlb_index=target & 0x7F)
        script.map(neighbour, script.pool_page())
        target_lines = random_lines(script, target, 8)
        neighbour_lines = random_lines(script, neighbour, 8)
        warm(script, target_lines + neighbour_lines)
        for step in range(48):
            pool = (target_lines, neighbour_lines, other_lines)[step % 3]
            script.read(script.random.choice(pool) | (script.random.randrange(2) << 5))
            if step == 8 + 2 * round_index:
                script.idle(step)
                script.shootdown(target, script.pool_page(), behind_host=False)
        script.shootdown_wait(timeout=3000)
        for address in target_lines + neighbour_lines:
            script.read(address)
        script.quiesce()

    # a fetch held by the fabric keeps the shootdown open
    script.fabric(2, 10, fetch_hold=700)
    held = script.mapped_page()
    script.read((held << PAGE_SHIFT) | offset(0, 9, 9))
    script.idle(100)
    script.fabric(2, 10)
    script.shootdown(held, script.pool_page())
    script.idle(100)
    script.apb_read(REG_STATUS, STATUS_SHOOTDOWN | STATUS_READY, mask=0x5F)
    for address in other_lines:
        script.read(address)
    script.shootdown_wait(timeout=3000)
    script.quiesce()
    script.idle(60)
    script.apb_read(REG_STATUS, STATUS_READY, mask=0x5F)

    # faulting writes must free their buffer entries and retire
    script.fabric(2, 20, beat_gap=2)
    unmapped = script.host_page()
    for step in range(80):
        script.write((unmapped << PAGE_SHIFT) | offset(step % 4, step % 64, 1), mask=script.random_mask())
    victim = script.mapped_page()
    victim_lines = random_lines(script, victim, 8)
    warm(script, victim_lines)
    script.shootdown(victim, script.pool_page())
    script.shootdown_wait()
    targets = random_lines(script, others, 32)
    for address in targets:
        script.write(address | 0x20, mask=script.random_mask())
        script.write(address, mask=script.random_mask())
    for address in targets + victim_lines:
        script.read(address)
    script.quiesce()

    # shootdown to a fault while traffic to other pages goes on
    script.shootdown(lone, None)
    for address in other_lines:
        script.read(address)
    script.shootdown_wait()
    script.read((lone << PAGE_SHIFT) | offset(3, 17, 5))
    script.write((lone << PAGE_SHIFT) | offset(2, 17, 5))
    script.quiesce()

    # WALKS IN FLIGHT AT THE SHOOTDOWN READ
    script.fabric(2, 10)

    # waiting for the walk port behind another page's walk
    script.walker(2, 20, ready_hold=200)
    blocker = script.mapped_page()
    script.read((blocker << PAGE_SHIFT) | offset(1, 30, 3))
    shoot_down_in_walk(script, 31, 4, 20)

    # Taken by the walker before the page table changed, so the result holds
    # the old page, and answered before and after the acknowledge. Reads taken
    # after the acknowledge join the list that waits for the walk again.
    for hold in (40, 400):
        script.walker(2, 4, hold=hold)
        shoot_down_in_walk(script, 32, 5, 20)

    # MARKER HELD
    # The host takes no responses, so bank 0 fills with hits and the
    # distribution register stops. The shootdown read waits for an empty
    # lookup stage, so the hits must stop the register without reaching the
    # stage. Behind a list of six reads, 5 to 9 hits do that.
    fillers = [(others << PAGE_SHIFT) | offset(0, 20 + index, 61) for index in range(13)]
    warm(script, fillers)

    # a list answered and held in replay, of the shot-down page, then of another
    for own_page in (True, False):
        script.walker(40, 40)
        script.host(100, cycles=400)
        replayed = script.mapped_page()
        replayed_lines = [(replayed << PAGE_SHIFT) | offset(0, 40 + index, 62) for index in range(6)]
        for address in replayed_lines + fillers[:7]:
            script.read(address)
        script.idle(80)
        target = replayed if own_page else script.mapped_page()
        old = script.shootdown(target, script.pool_page(), behind_host=False)
        script.shootdown_wait(timeout=3000)
        script.walker(2, 20)
        read_both_beats(script, replayed_lines)

        # the closed list fetched lines of the old page, and none may be left
        if own_page:
            script.replace(old)
            alias = script.host_page()
            script.map(alias, old)
            read_both_beats(script, [(alias << PAGE_SHIFT) | (address & fmc_ref.OFFSET_MASK)
                                     for address in replayed_lines])

    # With nothing else in flight a single count of hits leaves both slots of
    # the distribution register full and the lookup stage empty (10 at
    # present), and the marker then waits for bank 0
    for count in range(8, 14):
        target = script.mapped_page()
        target_lines = random_lines(script, target, 4)
        warm(script, target_lines)
        script.host(100, cycles=300)
        for address in fillers[:count]:
            script.read(address)
        script.idle(60)
        script.shootdown(target, script.pool_page(), behind_host=False)
        script.shootdown_wait(timeout=3000)
        read_both_beats(script, target_lines)


def case_reset_core(script):
    script.fabric(2, 20, beat_gap=2)
    script.walker(2, 20)
    pages = [script.mapped_page() for _ in range(3)]
    lines = random_lines(script, pages[0], 24)
    warm(script, lines + [(pages[1] << PAGE_SHIFT) | offset(0, 0, 0)])
    written = lines[:6]
    safe = lines[6:]

    # Old fills and walk results are held until the misses and walks after the
    # reset are under way, so that a dropped generation check shows up as bad data.
    def in_flight(round_index, hold, stall=False):
        script.fabric(2, 10, fetch_hold=hold)
        script.walker(2, 10, hold=hold)
        for bank in range(4):
            for extra in range(3):
                script.read((pages[1] << PAGE_SHIFT) | offset(bank, 10 + extra, 30 + round_index))
        for page in [script.mapped_page() for _ in range(4)]:
            script.read((page << PAGE_SHIFT) | offset(1, 2, 3))
        for address in written:
            script.write(address, mask=script.random_mask())
        if stall:
            script.stall()
        script.idle(30)
        script.fabric(2, 20, beat_gap=2)
        script.walker(2, 20)

    def after_reset(round_index):
        # misses and walks on other lines and pages while the old answers come back
        script.fabric(20, 60, beat_gap=3)
        script.walker(20, 60)
        script.read(safe[round_index])
        for step in range(40):
            bank = step % 4
            address = (pages[1] << PAGE_SHIFT) | offset(bank, 20 + step // 4, 50 + round_index)
            script.read(address, gap=6)
            if step % 4 == 3:
                page = script.mapped_page()
                script.read((page << PAGE_SHIFT) | offset(bank, step, 4))
        for address in safe:
            script.read(address | 0x20)
        for address in written:
            script.write(address)
            script.write(address | 0x20)
        for address in lines:
            script.read(address)
        script.quiesce()
        script.fabric(2, 20, beat_gap=2)
        script.walker(2, 20)
        script.drain()

    # Fills and walks outstanding at the reset come back after it. The remote
    # port is held across this reset, so that rf_req_valid stays high until the
    # block drops it and a late drop is seen.
    in_flight(0, 700, stall=True)
    script.reset_core(80, status=True, command=True, init_status=True, remote_waiting=True)
    script.release()
    after_reset(0)
    script.apb_read(REG_STATUS, STATUS_READY, mask=0x7F)

    # a shootdown in progress is cancelled by the reset
    script.fabric(2, 10, fetch_hold=600)
    victim = pages[2]
    script.read((victim << PAGE_SHIFT) | offset(0, 1, 1))
    script.idle(100)
    script.fabric(2, 20, beat_gap=2)
    script.shootdown(victim, script.pool_page(), cancelled=True)
    in_flight(1, 450)
    script.reset_core(40)
    after_reset(1)
    script.read((victim << PAGE_SHIFT) | offset(0, 1, 1))
    script.quiesce()

    # a third reset brings the generation back round
    in_flight(2, 450)
    script.reset_core(10)
    after_reset(2)

    # short resets
    for cycles in (5, 6, 7):
        script.reset_core(cycles)
        script.read(safe[cycles])
        script.quiesce()

    # Shortest reset (4 low edges), with a write held on rf_req, so that the
    # valid rule is checked at the release edge itself.
    script.stall()
    script.write(written[0])
    script.idle(20)
    script.reset_core(3, remote_waiting=True)
    script.release()
    script.read(safe[3])
    script.quiesce()

    # Both resets together clear the generation instead of inverting it, so
    # nothing may be in flight at the far ends, as at power-on.
    script.drain()
    script.reset_core(20, both=True)
    after_reset(3)
    script.apb_read(REG_STATUS, STATUS_READY, mask=0x7F)

    # Test mode bypasses the synchronizer, so the core enters reset at R and
    # not at R+4 as the far-end models expect. Nothing is in flight here.
    script.reset_core(6, test_mode=True)
    after_reset(4)
    script.apb_read(REG_STATUS, STATUS_READY, mask=0x7F)


def case_reset_apb(script):
    script.fabric(2, 30, beat_gap=3, interleave=True)
    script.walker(2, 20)
    pages = [script.mapped_page() for _ in range(2)]
    lines = random_lines(script, pages[0], 40) + random_lines(script, pages[1], 40)

    # a core reset first, so that the generation is 1 when the APB reset comes
    script.read(lines[0])
    script.quiesce()
    script.reset_core(10)

    # traffic that runs on through the APB reset
    for _ in range(500):
        address = script.random.choice(lines) | (script.random.randrange(2) << 5)
        gap = script.random.choice([0, 1, 2, 4])
        if script.random.random() < 0.2:
            script.write(address, mask=script.random_mask(), gap=gap)
        else:
            script.read(address, gap=gap)

    # a dropped command leaves bit 5, which the APB reset clears
    script.idle(100)
    script.apb_write(REG_STATUS, STATUS_DROPPED)
    script.apb_write(REG_CTRL, 1)
    script.apb_write(REG_CTRL, 1)
    script.idle(100)
    script.apb_read(REG_STATUS, STATUS_DROPPED, mask=STATUS_DROPPED)
    script.reset_apb(6, first_access=True)
    script.apb_read(REG_STATUS, 0, mask=STATUS_DROPPED)

    # the BIST run started before the APB reset goes on
    script.apb_poll(REG_STATUS, STATUS_DONE, mask=STATUS_DONE | STATUS_RUNNING, timeout_cycles=40000)
    script.apb_read(REG_BIST, 0x1F, mask=0x1F1F)
    script.quiesce(timeout=40000)
    script.model.bist()

    # a second APB reset with the host idle, then a plain command
    script.reset_apb(4, first_access=True)
    script.idle(60)
    script.apb_read(REG_STATUS, STATUS_READY | STATUS_DONE, mask=0x7F)
    for _ in range(100):
        address = script.random.choice(lines) | (script.random.randrange(2) << 5)
        script.read(address, gap=script.random.randrange(3))
    script.quiesce()


def case_bist(script):
    script.fabric(2, 20, beat_gap=2)
    script.walker(2, 20)
    pages = [script.mapped_page() for _ in range(2)]
    lines = random_lines(script, pages[0], 32)
    warm(script, lines)

    # writes held by a stalled remote port at the command
    script.stall(400)
    written = lines[::2]
    for address in written:
        script.write(address | (script.random.randrange(2) << 5), mask=script.random_mask())
    script.bist(second_command=True)
    script.walk_mark()
    for address in lines:
        script.read(address | 0x20)
    script.quiesce()
    script.walk_expect(pages[0], 1)

    # read misses, then a run while their lines sit in the fill buffers
    misses = random_lines(script, pages[1], 8)
    for address in misses:
        script.read(address)
    script.quiesce()
    # the translation cache is empty after a run, so both pages are walked again
    script.bist(figure=True)
    script.walk_mark()
    for address in misses + lines:
        script.read(address)
    script.quiesce()
    for page in pages:
        script.walk_expect(page, 1)
    script.apb_read(REG_STATUS, STATUS_READY | STATUS_DONE, mask=0x7F)

    # a shootdown held open by a fetch when the command comes
    script.fabric(2, 10, fetch_hold=600)
    held = script.mapped_page()
    script.read((held << PAGE_SHIFT) | offset(1, 7, 7))
    script.idle(100)
    script.fabric(2, 20, beat_gap=2)
    script.shootdown(held, script.pool_page())
    script.idle(20)
    script.bist()
    script.shootdown_wait(timeout=100)
    script.quiesce()

    # the command right behind a shootdown, while the banks clear the page
    for delay in (0, 30, 60):
        target = script.mapped_page()
        warm(script, random_lines(script, target, 8))
        script.shootdown(target, script.pool_page())
        if delay:
            script.idle(delay)
        script.bist()
        script.shootdown_wait(timeout=100)
        script.quiesce()

    # the command arrives while a stream of misses is being taken
    for gap in range(4):
        page = script.mapped_page()
        stream = random_lines(script, page, 40)
        script.read(stream[0])
        script.quiesce()
        for address in stream[1:]:
            script.read(address, gap=gap)
        script.bist(traffic=True)
        script.quiesce()
        for address in stream:
            script.read(address | 0x20)
        script.quiesce()

    # Read hits wait in bank 0 behind responses that the host holds back when
    # the command comes, so some are still in the bank's request queue when
    # the bank sees the run. They must be answered from the cache before the
    # engine clears it. The two pushers, read together with slow fills, move
    # the last hit lines out of the fill buffers, which the run marks stale.
    for count in (5, 7):
        page = script.mapped_page()
        held = [(page << PAGE_SHIFT) | offset(0, set_index, 12) for set_index in range(count)]
        pushers = [(page << PAGE_SHIFT) | offset(0, 60 + step, 12) for step in range(2)]
        warm(script, held)
        script.fabric(20, 40)
        warm(script, pushers)
        script.fabric(2, 20, beat_gap=2)
        script.fetch_mark()
        script.host(100, cycles=400)
        for address in held:
            script.read(address)
        script.bist()
        script.quiesce()
        script.fetch_expect(0)


# The fault plusarg of bist_fault names data SRAM 1 (bytes 16 to 31 of a line) of every
# bank, and that of bist_fault_top names the write-data buffer SRAM (index 4 of the top).
FAULT_BANK_SRAM = 1
FAULT_TOP_SRAM = 4


def case_bist_fault(script):
    # Reads would see the stuck bit, so the traffic is writes and faults only.
    script.fabric(2, 20, beat_gap=2)
    script.walker(2, 20)
    page = script.mapped_page()
    unmapped = script.host_page()
    for address in random_lines(script, page, 24):
        script.write(address | (script.random.randrange(2) << 5), mask=script.random_mask())
        script.read((unmapped << PAGE_SHIFT) | (address & fmc_ref.OFFSET_MASK))
    script.quiesce()

    # Writes held in bank 1 keep it draining while the other engines run, so
    # its result arrives last and must still be collected.
    script.stall(600)
    for address in random_lines(script, page, 8, banks=(1,)):
        script.write(address, mask=script.random_mask())
    script.bist(fail_engines=(0, 1, 2, 3), fail_sram=FAULT_BANK_SRAM)
    script.apb_read(REG_STATUS, STATUS_READY | STATUS_DONE | STATUS_FAIL, mask=0x7F)
    for address in random_lines(script, page, 24):
        script.write(address, mask=script.random_mask())
    script.quiesce()


def case_bist_fault_top(script):
    # Writes leave byte 0 alone, which the stuck bit of the write-data buffer would change.
    script.fabric(2, 20, beat_gap=2)
    script.walker(2, 20)
    page = script.mapped_page()
    lines = random_lines(script, page, 24)
    for address in lines:
        script.write(address, mask=script.random_mask() & ~1)
        script.read(address | 0x20)
    script.quiesce()
    script.bist(fail_engines=(4,), fail_sram=FAULT_TOP_SRAM)
    script.apb_read(REG_STATUS, STATUS_READY | STATUS_DONE | STATUS_FAIL, mask=0x7F)
    for address in lines:
        script.read(address)
        script.write(address | 0x20, mask=script.random_mask() & ~1)
    for address in lines:
        script.read(address | 0x20)
    script.quiesce()


def case_wdb_full(script):
    script.fabric(2, 20, beat_gap=2)
    script.walker(2, 20)
    pages = [script.mapped_page() for _ in range(2)]
    hits = random_lines(script, pages[0], 32)
    warm(script, hits + [(pages[1] << PAGE_SHIFT) | offset(0, 0, 0)])

    # In every bank two fetches are held at the remote port for 7000 cycles
    # and a third miss waits for a buffer. A write to another line must not
    # wait for that miss. If it did, the hits behind it would stop until the
    # port opens, and the host port would take nothing for longer than the
    # 5000 cycles that the bench allows.
    script.stall(7000)
    hit_sets = {((address >> 6) & 3, (address >> 8) & 63) for address in hits}
    for bank in range(4):
        empty = [set_index for set_index in range(1, 64) if (bank, set_index) not in hit_sets]
        for set_index in empty[:3]:
            script.read((pages[1] << PAGE_SHIFT) | offset(bank, set_index, 40))
        script.write((pages[1] << PAGE_SHIFT) | offset(bank, empty[3], 41), mask=script.random_mask())
    bank_hits = [[address for address in hits if (address >> 6) & 3 == bank] for bank in range(4)]
    for repeat in range(8):
        for lines in bank_hits:
            script.read(lines[repeat % len(lines)])
    script.quiesce()

    # one bank's write quota used up: its writes are refused, other banks' writes and reads are taken
    script.stall()
    crowded = [(pages[1] << PAGE_SHIFT) | offset(1, set_index, 7) for set_index in range(20)]
    for address in crowded:
        script.write(address, mask=script.random_mask(), give_up=20)
    for bank in (0, 2, 3):
        for set_index in range(4):
            script.write((pages[1] << PAGE_SHIFT) | offset(bank, set_index, 8), mask=script.random_mask())
    for address in hits:
        script.read(address)
    script.wait_reads()
    script.release()
    script.quiesce()
    for address in crowded:
        script.write(address)
        script.write(address | 0x20)
        script.read(address)
    script.quiesce()

    # writes behind a stalled remote port until the port refuses them
    script.stall()
    targets = []
    for bank in range(4):
        targets += random_lines(script, pages[1], 18, banks=(bank,))
    script.random.shuffle(targets)
    for address in targets:
        script.write(address | (script.random.randrange(2) << 5), mask=script.random_mask(), give_up=30)
    for address in hits:
        script.read(address | (script.random.randrange(2) << 5))
    script.wait_reads()

    # a write is refused while reads are still taken
    script.write_probe((pages[1] << PAGE_SHIFT) | offset(0, 0, 0), 40)
    for address in hits:
        script.read(address)
    script.wait_reads()
    script.write_probe((pages[0] << PAGE_SHIFT) | offset(3, 0, 0), 40)
    script.idle(100)
    script.release()
    script.quiesce()

    # every target line written in full, then read
    for address in targets:
        script.write(address)
        script.write(address | 0x20)
    for address in targets:
        script.read(address)
    script.quiesce()


def case_workload(script):
    script.fabric(2, 6)
    script.walker(2, 6)
    page = script.mapped_page()
    base = page << PAGE_SHIFT
    lines = 256
    start = base | offset(0, 16, 2)

    # fill the cache with consecutive lines
    script.read_lines(start, lines)
    script.quiesce()

    # single hits for latency
    for step in range(16):
        script.read(start + 64 * script.random.randrange(lines), latency=True)
        script.quiesce()
    script.latency()

    # consecutive lines over all banks
    for _ in range(4):
        script.read_lines(start, lines, group=GROUP_STREAM)
    script.measure(GROUP_STREAM)

    # every fourth line, so one bank only
    for _ in range(2):
        script.read_lines(start, lines // 4, stride=4, group=GROUP_BANK)
    script.measure(GROUP_BANK)

def settle_lines(script, lines, pushers):
    """Misses in other sets install the given lines, which must then all hit."""
    script.quiesce()
    for address in pushers:
        script.read(address)
        script.quiesce()
    script.fetch_mark()
    for address in lines:
        script.read(address)
    script.quiesce()
    script.fetch_expect(0)


def case_line_victim(script):
    script.fabric(2, 40)
    script.walker(2, 20)
    page = script.mapped_page()
    base = page << PAGE_SHIFT
    warm(script, [base | offset(1, 0, 0)])
    test_sets = iter(range(1, 40))
    pusher_high = iter(range(1, 200))

    def pushers(count=3):
        return [base | offset(0, 60 + step, next(pusher_high)) for step in range(count)]

    # two lines of one empty set, 1 to 5 cycles apart
    for spacing in range(1, 6):
        set_index = next(test_sets)
        lines = [base | offset(0, set_index, 1 + line) for line in range(2)]
        script.read(lines[0])
        script.read(lines[1], gap=spacing - 1)
        settle_lines(script, lines, pushers())

    # both fill buffers held, so the two lines wait without a buffer
    for spacing in (1, 5, 30, 100):
        set_index = next(test_sets)
        lines = [base | offset(0, set_index, 1 + line) for line in range(2)]
        script.fabric(2, 10, fetch_hold=300)
        for step in range(2):
            script.read(base | offset(0, 56 + step, next(pusher_high)))
        script.idle(30)
        script.fabric(2, 40)
        script.read(lines[0])
        script.read(lines[1], gap=spacing - 1)
        settle_lines(script, lines, pushers())

    # four lines of one empty set back to back
    set_index = next(test_sets)
    lines = [base | offset(0, set_index, 1 + line) for line in range(4)]
    for address in lines:
        script.read(address)
    settle_lines(script, lines, pushers())


def case_set_flood(script):
    """Five new lines of one empty set, the fifth 1 to 4 cycles after the others.

    The fifth read must wait at the head of the request queue while the four
    lines before it are in flight (the plan, Victim choice). The gap before
    it lets it also reach an empty queue, where its set's count is taken from
    the boundary register rather than from a queue entry.

    In-order fills, once in each bank: the first line is installed first and
    the fifth takes its way, since the counter is at its reset value, 0, and
    ways 1 to 3 are held by lines in flight.

    First fetch held, with each gap in each bank: the first line's fetch is
    held for 300 cycles, and the second line is installed first. The fifth
    then finds ways 0, 2 and 3 held by lines in flight, so way 1, the second
    line's, is the only one left whatever the counter holds.

    Misses in other sets then take the fill buffers, so that the lines still
    held there are installed. The four lines that stay must all hit, and the
    one replaced must be fetched again.
    """
    script.walker(2, 20)
    page = script.mapped_page()
    base = page << PAGE_SHIFT
    warm(script, [base | offset(1, 0, 0)])
    pusher_high = iter(range(1, 200))
    floods = [(False, bank, 1 + bank) for bank in range(4)]
    floods += [(True, bank, gap) for gap in range(1, 5) for bank in range(4)]
    for number, (held, bank, gap) in enumerate(floods):
        set_index = 20 + number
        lines = [base | offset(bank, set_index, 1 + line) for line in range(5)]
        if held:
            script.fabric(40, 40, fetch_hold=300)
            script.read(lines[0])
            script.idle(30)
            script.fabric(40, 40)
            replaced = 1
        else:
            script.fabric(40, 40, reorder=False)
            script.read(lines[0])
            replaced = 0
            placed = [(set_index, 1 + line) for line in range(5)]
            if placement(placed, 0).holds(set_index, 1):
                raise fmc_ref.ModelError("the first line must be the fifth one's victim")
        for address in lines[1:4]:
            script.read(address)
        script.read(lines[4], gap=gap)
        script.quiesce()
        for step in range(3):
            script.read(base | offset(bank, 60 + step, next(pusher_high)))
            script.quiesce()
        script.fetch_mark()
        for index in reversed(range(5)):
            if index != replaced:
                script.read(lines[index])
        script.quiesce()
        script.fetch_expect(0)
        script.read(lines[replaced])
        script.quiesce()
        script.fetch_expect(1)


def case_page_victim(script):
    script.fabric(2, 10)
    script.walker(2, 2)

    # 512 consecutive pages, four in every set, read twice
    first = script.host_page()
    first -= first % 128
    pages = [first + index for index in range(512)]
    script.used_host_pages.update(pages)
    for page in pages:
        script.map(page, script.pool_page())
    script.walk_mark()
    for round_index in range(2):
        for index, page in enumerate(pages):
            script.read((page << PAGE_SHIFT) | offset(index % 4, (index // 4) % 64, round_index))
    script.quiesce()
    script.walk_total(512)

    # a page, three pages of other sets, a page of the first one's set, the first page again
    script.reset_core(10)
    script.apb_poll(REG_STATUS, STATUS_READY, mask=0x7F, timeout_cycles=2000)
    script.walk_mark()
    target = script.host_page(tlb_index=0x21)
    others = [script.host_page(tlb_index=0x22 + step) for step in range(3)]
    neighbour = target ^ 0x80
    if neighbour in script.used_host_pages:
        raise fmc_ref.ModelError("neighbour page already used")
    script.used_host_pages.add(neighbour)
    for page in [target, neighbour] + others:
        script.map(page, script.pool_page())
    for page in [target] + others + [neighbour, target]:
        script.read((page << PAGE_SHIFT) | offset(2, 5, 5))
        script.quiesce()
    script.walk_expect(target, 1)
    script.walk_total(5)


def case_alias_order(script):
    script.fabric(2, 10)
    script.walker(2, 10)
    shared = script.pool_page()
    cached = script.host_page()
    script.map(cached, shared)
    warm(script, [(cached << PAGE_SHIFT) | offset(3, 63, 127)])

    def fresh_alias():
        page = script.host_page()
        script.map(page, shared)
        return page

    def line_of(page, line):
        return (page << PAGE_SHIFT) | line

    script.walker(100, 100)
    lines = iter(offset(bank, set_index, 9) for set_index in range(1, 60) for bank in range(4))
    for gap in range(3):
        # write through the slow page, write through the cached one, read
        slow, line = fresh_alias(), next(lines)
        script.write(line_of(slow, line))
        script.write(line_of(cached, line), gap=gap + 1)
        script.read(line_of(slow, line), gap=gap + 1)
        script.quiesce()
        script.read(line_of(slow, line))
        script.read(line_of(cached, line))
        script.quiesce()

        # write through the slow page, read through the cached one
        slow, line = fresh_alias(), next(lines)
        script.write(line_of(slow, line))
        script.read(line_of(cached, line), gap=gap)
        script.quiesce()

        # read through the slow page, write through the cached one
        slow, line = fresh_alias(), next(lines)
        script.read(line_of(slow, line))
        script.write(line_of(cached, line), gap=gap)
        script.quiesce()
        script.read(line_of(slow, line))
        script.quiesce()

    # The walk of a read is discarded by a shootdown that moves its page onto
    # the shared pool page, and a write through the cached page follows.
    for gap in range(3):
        moved, line = script.mapped_page(), next(lines)
        script.read(line_of(moved, line))
        script.idle(10)
        script.shootdown(moved, shared, behind_host=False)
        script.write(line_of(cached, line), gap=gap)
        script.shootdown_wait(timeout=3000)
        script.quiesce()
        script.read(line_of(moved, line))
        script.quiesce()


def case_walk_shootdown(script):
    script.fabric(2, 10)
    script.walker(20, 20)
    # hits of bank 0, which stop the distribution register while responses are held
    busy = script.mapped_page()
    busy_lines = [(busy << PAGE_SHIFT) | offset(0, 30 + index, 61) for index in range(16)]
    warm(script, busy_lines)
    rounds = [(edges, stale, False) for edges in (1, 2, 3, 4, 6, 10) for stale in (True, False)]
    rounds += [(edges, True, True) for edges in (8, 16, 24, 32)]
    for edges, stale, traffic in rounds:
        page = script.mapped_page()
        old = script.model.mapping(page)
        new = script.pool_page()
        discarded = script.pool_page() if stale else None
        line = offset(edges % 4, 20 + edges, 3)
        data = script.random_data()

        # The write is kept out of the model, which cannot place it. It may land
        # in the old or the new pool page and in no other.
        script.walk_late(page, edges, discarded)
        script.record(OP_WRITE, tag=script.tag(), address=(page << PAGE_SHIFT) | line, value=FULL_MASK,
                      first=script.beat_index(data))
        script.idle(12)
        if traffic:
            script.host(100, cycles=150)
            for address in busy_lines:
                script.read(address)
            script.idle(20)
        script.shootdown(page, new, behind_host=False)
        script.shootdown_wait(timeout=3000)
        script.quiesce()

        # each copy of the line holds the write or not, the discarded page never
        script.walker(2, 10)
        for pool_page in (new, old, discarded):
            if pool_page is None:
                continue
            host_page = page
            if pool_page != new:
                host_page = script.host_page()
                script.map(host_page, pool_page)
            script.read((host_page << PAGE_SHIFT) | line)
            if pool_page != discarded:
                before = script.model.memory.read_line((pool_page << PAGE_SHIFT) | line)
                script.records[-1][8][0].allow(fmc_ref.Reply("data", (data, before[1])))
        script.quiesce()
        for pool_page in (new, old):
            beat = ((pool_page << PAGE_SHIFT) | line) >> 5
            script.model.uncertain.update((beat, beat ^ 1))
        script.walker(20, 20)


def case_replay_shootdown(script):
    script.fabric(2, 10)
    script.apb_poll(REG_STATUS, STATUS_READY, mask=0x7F, timeout_cycles=2000)
    for wait in (0, 3, 6, 9, 12, 15, 18, 24, 32, 48, 64, 80):
        slow = script.mapped_page()
        page = script.mapped_page()
        old, new = script.model.mapping(page), script.pool_page()
        line = offset(wait % 4, 10 + wait % 50, 7)
        address = (page << PAGE_SHIFT) | line
        data = script.random_data()

        # an older list of another page that waits for a slow walk
        script.walker(100, 100)
        script.read((slow << PAGE_SHIFT) | line)
        script.idle(12)

        # A write and a read of the page, whose walk comes back at once. The
        # write is kept out of the model, which cannot place it. Both wait for
        # one walk, so the read returns the write through either pool page.
        script.walker(2, 2)
        script.record(OP_WRITE, tag=script.tag(), address=address, value=FULL_MASK,
                      first=script.beat_index(data))
        script.read(address)
        joined = script.records[-1][8][0]
        script.idle(wait)
        script.shootdown(page, new, behind_host=False)
        joined.replies = [fmc_ref.Reply("data", (data, script.model.memory.read_line(
            (pool_page << PAGE_SHIFT) | line)[1])) for pool_page in (old, new)]
        script.shootdown_wait(timeout=3000)
        script.quiesce()

        # The old pool page gets new contents, so a line of it left in the
        # cache is read back wrong. The new one holds the write or not.
        script.walker(2, 10)
        script.replace(old)
        alias = script.host_page()
        script.map(alias, old)
        script.read((alias << PAGE_SHIFT) | line)
        script.read(address)
        before = script.model.memory.read_line((new << PAGE_SHIFT) | line)
        script.records[-1][8][0].allow(fmc_ref.Reply("data", (data, before[1])))
        script.quiesce()
        beat = ((new << PAGE_SHIFT) | line) >> 5
        script.model.uncertain.update((beat, beat ^ 1))


def case_answer_share(script):
    script.fabric(2, 10)
    script.walker(2, 10)
    page = script.mapped_page()
    base = page << PAGE_SHIFT

    # Written lines differ from every read line in offset bits [20:14], so
    # no write touches a cached line. Each read line has a set of its own.
    hit_lines = []
    written = []
    for bank in range(4):
        sets = script.random.sample(range(64), 16)
        hit_lines += [base | offset(bank, set_index, script.random.randrange(64)) for set_index in sets]
        written.append([base | offset(bank, script.random.randrange(64), 64 + script.random.randrange(64))
                        for _ in range(8)])
    warm(script, hit_lines)

    # Hits back to back keep read beats of every bank waiting at the response
    # port, with a write after every five reads and a second one after every
    # fourth group, so that two completions can wait at once.
    script.host(0)
    script.fetch_mark()
    script.completion_bound(True)
    for step in range(80):
        for _ in range(5):
            script.read(script.random.choice(hit_lines) | (script.random.randrange(2) << 5))
        banks = [step % 4, (step + 2) % 4] if step % 4 == 3 else [step % 4]
        for bank in banks:
            script.write(script.random.choice(written[bank]) | (script.random.randrange(2) << 5),
                         mask=script.random_mask())
    script.quiesce()
    script.completion_bound(False)
    script.fetch_expect(0)


# The fault plusarg of bist_capture names every SRAM of bank 1, a path that the
# netlists keep, where the SRAMs' own instance names change. The engine reports
# the lowest failing SRAM, data SRAM 0.
CAPTURE_ENGINE = 1
CAPTURE_SRAM = 0


def case_bist_capture(script):
    # The stuck bits would spoil lookups in bank 1, so the block takes no host traffic.
    script.fabric(2, 20)
    script.walker(2, 20)
    failing = dict(fail_engines=(CAPTURE_ENGINE,), fail_sram=CAPTURE_SRAM)
    script.apb_poll(REG_STATUS, STATUS_READY, mask=0x7F, timeout_cycles=2000)
    script.bist(**failing)
    script.bist_capture(**failing)
    script.bist_capture(skew=True, **failing)
    script.bist_capture(by_reset=True, **failing)
    script.apb_poll(REG_STATUS, STATUS_READY, mask=0x7F, timeout_cycles=2000)
    script.bist(**failing)
    script.bist_capture(by_reset=True, skew=True, **failing)
    script.apb_poll(REG_STATUS, STATUS_READY, mask=0x7F, timeout_cycles=2000)


CASES = {
    "hits": (case_hits, 11),
    "misses": (case_misses, 12),
    "collide": (case_collide, 13),
    "xlate": (case_xlate, 14),
    "shootdown": (case_shootdown, 15),
    "reset_core": (case_reset_core, 16),
    "reset_apb": (case_reset_apb, 17),
    "bist": (case_bist, 18),
    "bist_fault": (case_bist_fault, 19),
    "bist_fault_top": (case_bist_fault_top, 22),
    "wdb_full": (case_wdb_full, 20),
    "workload": (case_workload, 21),
    "line_victim": (case_line_victim, 23),
    "page_victim": (case_page_victim, 24),
    "alias_order": (case_alias_order, 25),
    "walk_shootdown": (case_walk_shootdown, 26),
    "replay_shootdown": (case_replay_shootdown, 28),
    "bist_capture": (case_bist_capture, 27),
    "set_flood": (case_set_flood, 29),
    "answer_share": (case_answer_share, 30),
}


def main():
    parser = argparse.ArgumentParser(description="write the bench scripts in tests/cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    stale = []
    for name in arguments.cases:
        function, seed = CASES[name]
        script = Script(name, seed)
        function(script)
        texts = script.render()
        for suffix, text in zip((".hex", ".data.hex"), texts):
            path = os.path.join(arguments.out, name + suffix)
            if arguments.check:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(path)
            else:
                os.makedirs(arguments.out, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
        print("%-12s %5d records %6d beats" % (name, len(script.records) + 2, len(script.data)))
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
