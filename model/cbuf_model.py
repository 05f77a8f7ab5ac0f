#!/usr/bin/env python3
import sys
from collections import deque

# SIZES
SLICES = 4
CHANNELS = 16
LOCAL_SEGMENTS = 64
POOL_SEGMENTS = 128
WORDS = 4
TENANTS = 8
RESERVE = 1                     # refill reserve of each slice

LOCAL, POOL, SPILL = 0, 1, 2
MODE_NAMES = {"local": LOCAL, "pool": POOL, "spill": SPILL}

OKAY, SLVERR = 0, 2
RESP_NAMES = {"okay": OKAY, "slverr": SLVERR}

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0004
RING_BASE_LO = 0x0008
RING_BASE_HI = 0x000C
RING_CFG = 0x0010
POOL_LAT_MAX = 0x0014
TENANT_QUOTA = 0x0100
TENANT_USED = 0x0120
CH_BASE = 0x1000


class CaseError(Exception):
    pass


class Segment:
    def __init__(self, number, pool, charge=None):
        self.number = number
        self.pool = pool
        self.charge = charge    # ("tenant", t) or ("reserve", slice)
        self.written = 0
        self.read = 0

    def full(self):
        return self.written == WORDS


class Channel:
    def __init__(self):
        self.mode = LOCAL
        self.lquota = 0
        self.tenant = 0
        self.local = deque()    # local part, oldest segment first
        self.pool = deque()     # pool part, oldest segment first
        self.dram = deque()     # spilled flits not yet appended by refill
        self.order = deque()    # (segment, data) of every flit in bank and pool
        self.credits = 0
        self.output = []


class Block:
    def __init__(self):
        self.reset()

    # RESET

    def reset(self):
        self.enable = 0
        self.werr = 0
        self.rerr = 0
        self.ring_base_lo = 0
        self.ring_base_hi = 0
        self.ring_log2 = 4
        self.tenant_quota = [0] * TENANTS
        self.channels = [[Channel() for _ in range(CHANNELS)] for _ in range(SLICES)]
        self.local_free = [list(range(LOCAL_SEGMENTS)) for _ in range(SLICES)]
        self.pool_free = list(range(POOL_SEGMENTS))
        self.tenant_used = [0] * TENANTS
        self.reserve_used = [0] * SLICES
        self.stalled = [False] * SLICES     # output valid and not ready, or the credit hold

    def channel(self, slice_number, channel_number):
        if not (0 <= slice_number < SLICES and 0 <= channel_number < CHANNELS):
            raise CaseError(f"no channel {channel_number} in slice {slice_number}")
        return self.channels[slice_number][channel_number]

    def set_output(self, slice_number, stalled):
        if not 0 <= slice_number < SLICES:
            raise CaseError(f"no slice {slice_number}")
        self.stalled[slice_number] = stalled

    # POOL ALLOCATOR

    def unused_reserve(self):
        return SLICES * RESERVE - sum(self.reserve_used)

    def tenant_room(self, tenant):
        return (self.tenant_used[tenant] < self.tenant_quota[tenant]
                and len(self.pool_free) > self.unused_reserve())

    def pool_alloc(self, slice_number, tenant, refill):
        if self.tenant_room(tenant):
            self.tenant_used[tenant] += 1
            charge = ("tenant", tenant)
        elif refill and self.reserve_used[slice_number] < RESERVE and self.pool_free:
            self.reserve_used[slice_number] += 1
            charge = ("reserve", slice_number)
        else:
            return None
        return Segment(self.pool_free.pop(0), True, charge)

    def release(self, slice_number, segment):
        if segment.pool:
            kind, owner = segment.charge
            if kind == "tenant":
                self.tenant_used[owner] -= 1
            else:
                self.reserve_used[owner] -= 1
            self.pool_free.append(segment.number)
        else:
            self.local_free[slice_number].append(segment.number)

    # INGRESS

    def send(self, slice_number, channel_number, data):
        if not self.enable:
            raise CaseError("flit sent while CTRL.ENABLE is 0 would wait at the input")
        channel = self.channel(slice_number, channel_number)
        if (channel.mode != LOCAL and self.local_room(slice_number, channel)
                and not self.stalled[slice_number]):
            self.return_to_bank(slice_number, channel_number)

        if channel.mode == LOCAL:
            tail = channel.local[-1] if channel.local else None
            if tail is None or tail.full():
                if self.local_room(slice_number, channel):
                    tail = Segment(self.local_free[slice_number].pop(0), False)
                    channel.local.append(tail)
                else:
                    tail = None
            if tail is not None:
                self.write(channel, tail, data)
                return
            segment = self.pool_alloc(slice_number, channel.tenant, refill=False)
            if segment is None:
                channel.mode = SPILL
            else:
                channel.mode = POOL
                channel.pool.append(segment)

        elif channel.mode == POOL and channel.pool[-1].full():
            segment = self.pool_alloc(slice_number, channel.tenant, refill=False)
            if segment is None:
                channel.mode = SPILL
            else:
                channel.pool.append(segment)

        if channel.mode == POOL:
            self.write(channel, channel.pool[-1], data)
            return

        if len(channel.dram) >= 1 << self.ring_log2:
            raise CaseError("flit for a full DRAM ring would wait at the input")
        channel.dram.append(data)

    # Back within its local quota, the channel holds the flit at the input
    # until egress has drained its pool and DRAM parts. With nothing left to
    # read, egress releases a partly filled pool tail at once.
    def return_to_bank(self, slice_number, channel_number):
        channel = self.channels[slice_number][channel_number]
        if channel.order or channel.dram:
            raise CaseError(f"flit for channel {slice_number} {channel_number} would wait at the"
                            " input until its pool and DRAM parts drain")
        assert channel.mode == POOL and len(channel.pool) == 1
        self.release(slice_number, channel.pool.popleft())
        channel.mode = LOCAL

    def local_room(self, slice_number, channel, any_free=True):
        return (len(channel.local) < min(channel.lquota, LOCAL_SEGMENTS)
                and (self.local_free[slice_number] or not any_free))

    def write(self, channel, segment, data):
        segment.written += 1
        channel.order.append((segment, data))

    # REFILL

    # The model has no clock. After every command refill moves flits from
    # DRAM into the pool as far as quotas and the reserve allow, so modes and
    # CH_STATUS are those of the block once it has settled.
    def settle(self):
        for slice_number in range(SLICES):
            for channel in self.channels[slice_number]:
                self.refill(slice_number, channel)

    def refill(self, slice_number, channel):
        while channel.dram:
            tail = channel.pool[-1] if channel.pool else None
            if tail is None or tail.full():
                tail = self.pool_alloc(slice_number, channel.tenant, refill=True)
                if tail is None:
                    break
                channel.pool.append(tail)
            self.write(channel, tail, channel.dram.popleft())

        # SPILL is left with nothing in DRAM, for POOL only with a full tail
        # and no local room
        if channel.mode == SPILL and not channel.dram:
            tail = channel.pool[-1] if channel.pool else None
            if tail is None:
                channel.mode = LOCAL
            elif tail.full() and not self.local_room(slice_number, channel, any_free=False):
                channel.mode = POOL

    # EGRESS

    def dequeue(self, slice_number, channel_number):
        channel = self.channel(slice_number, channel_number)
        if self.stalled[slice_number]:
            raise CaseError(f"output of slice {slice_number} is stalled")
        self.settle()
        if not channel.order:
            raise CaseError(f"channel {slice_number} {channel_number} has no flit to drain")
        segment, data = channel.order.popleft()
        segment.read += 1
        channel.output.append(data)
        channel.credits += 1

        # A segment read to its end is released, a tail too once it is full.
        # A partly filled pool tail goes only at the end of a spill, when
        # refill will not write into it any more.
        part = channel.pool if segment.pool else channel.local
        assert part[0] is segment
        if segment.read == WORDS or (segment.read == segment.written and self.tail_ends(channel, segment)):
            part.popleft()
            self.release(slice_number, segment)
            if segment.pool and not channel.pool:
                if channel.mode == POOL or (channel.mode == SPILL and not channel.dram):
                    channel.mode = LOCAL
        self.settle()
        return data

    def tail_ends(self, channel, segment):
        return (segment.pool and channel.mode == SPILL and not channel.dram
                and channel.pool and channel.pool[-1] is segment)

    def drain(self, slice_number, channel_number, count=None):
        channel = self.channel(slice_number, channel_number)
        taken = 0
        while count is None or taken < count:
            self.settle()
            if not channel.order:
                if count is None:
                    break
                raise CaseError(f"channel {slice_number} {channel_number} ran dry after {taken} flits")
            self.dequeue(slice_number, channel_number)
            taken += 1

    # CHANNEL STATUS

    def ch_status(self, slice_number, channel_number):
        channel = self.channels[slice_number][channel_number]
        readable = len(channel.order)
        return (readable & 0x3FF) | (channel.mode << 12) | ((len(channel.dram) & 0xFFFF) << 16)

    # AXI4-LITE

    def decode(self, address):
        if address % 4 or not 0 <= address < 1 << 16:
            return None
        if address in (CTRL, STATUS, RING_BASE_LO, RING_BASE_HI, RING_CFG, POOL_LAT_MAX):
            return (address,)
        if TENANT_QUOTA <= address < TENANT_QUOTA + 4 * TENANTS:
            return (TENANT_QUOTA, (address - TENANT_QUOTA) // 4)
        if TENANT_USED <= address < TENANT_USED + 4 * TENANTS:
            return (TENANT_USED, (address - TENANT_USED) // 4)
        if CH_BASE <= address < CH_BASE + 0x200 * SLICES:
            offset = address - CH_BASE
            slice_number, rest = divmod(offset, 0x200)
            channel_number, field = divmod(rest, 8)
            if channel_number < CHANNELS:
                return ("ch", slice_number, channel_number, field)
        return None

    def read(self, address):
        register = self.decode(address)
        if register is None:
            return SLVERR, 0
        self.settle()
        if register[0] == "ch":
            _, slice_number, channel_number, field = register
            channel = self.channels[slice_number][channel_number]
            if field == 0:
                return OKAY, channel.lquota | channel.tenant << 8
            return OKAY, self.ch_status(slice_number, channel_number)
        name = register[0]
        if name == CTRL:
            return OKAY, self.enable
        if name == STATUS:
            return OKAY, len(self.pool_free) & 0xFF | self.werr << 8 | self.rerr << 9
        if name == RING_BASE_LO:
            return OKAY, self.ring_base_lo << 7
        if name == RING_BASE_HI:
            return OKAY, self.ring_base_hi
        if name == RING_CFG:
            return OKAY, self.ring_log2
        if name == POOL_LAT_MAX:
            return OKAY, 0          # a latency, which this model has no clock for
        if name == TENANT_QUOTA:
            return OKAY, self.tenant_quota[register[1]]
        return OKAY, self.tenant_used[register[1]]

    def write_register(self, address, data, strobe=0xF):
        register = self.decode(address)
        if register is None:
            return SLVERR
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << 8 * byte
        _, old = self.read(address)
        value = old & ~mask | data & mask

        if register[0] == "ch":
            _, slice_number, channel_number, field = register
            if field == 0:
                channel = self.channels[slice_number][channel_number]
                channel.lquota = value & 0x7F
                channel.tenant = value >> 8 & 0x7
            return OKAY
        name = register[0]
        if name == CTRL:
            self.enable = value & 1
        elif name == STATUS:
            cleared = data & mask
            if cleared >> 8 & 1:
                self.werr = 0
            if cleared >> 9 & 1:
                self.rerr = 0
        elif name == RING_BASE_LO:
            self.ring_base_lo = value >> 7
        elif name == RING_BASE_HI:
            self.ring_base_hi = value & 0xFF
        elif name == RING_CFG:
            self.ring_log2 = min(max(value & 0xF, 4), 12)
        elif name == TENANT_QUOTA:
            self.tenant_quota[register[1]] = value & 0xFF
        self.settle()
        return OKAY


# CASE FILES

def number(text):
    return int(text, 0)


def run_case(lines, out=sys.stdout):
    """Run a case, print the expected results and return the failed expectations."""
    block = Block()
    failures = []

    def check(line_number, what, expected, actual):
        if expected != actual:
            failures.append(f"line {line_number}: {what}: expected {expected}, model gives {actual}")

    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        try:
            if command == "write":
                response = OKAY
                if "resp" in arguments:
                    position = arguments.index("resp")
                    response = RESP_NAMES[arguments[position + 1]]
                    arguments = arguments[:position]
                strobe = number(arguments[2]) if len(arguments) > 2 else 0xF
                actual = block.write_register(number(arguments[0]), number(arguments[1]), strobe)
                check(line_number, f"write {arguments[0]} response", response, actual)
            elif command == "read":
                response = OKAY
                if "resp" in arguments:
                    position = arguments.index("resp")
                    response = RESP_NAMES[arguments[position + 1]]
                    arguments = arguments[:position]
                actual_response, value = block.read(number(arguments[0]))
                check(line_number, f"read {arguments[0]} response", response, actual_response)
                if len(arguments) > 2 and arguments[1] == "expect":
                    check(line_number, f"read {arguments[0]}", number(arguments[2]), value)
            elif command == "send":
                slice_number, channel_number = number(arguments[0]), number(arguments[1])
                for data in arguments[2:]:
                    block.send(slice_number, channel_number, number(data))
                    block.settle()
            elif command == "drain":
                count = number(arguments[2]) if len(arguments) > 2 else None
                block.drain(number(arguments[0]), number(arguments[1]), count)
            elif command == "expect":
                kind = arguments[0]
                slice_number, channel_number = number(arguments[1]), number(arguments[2])
                channel = block.channel(slice_number, channel_number)
                block.settle()
                if kind == "out":
                    check(line_number, f"output of {slice_number} {channel_number}",
                          [number(a) for a in arguments[3:]], channel.output)
                elif kind == "mode":
                    check(line_number, f"mode of {slice_number} {channel_number}",
                          MODE_NAMES[arguments[3]], channel.mode)
                elif kind == "credits":
                    check(line_number, f"credits of {slice_number} {channel_number}",
                          number(arguments[3]), channel.credits)
                else:
                    raise CaseError(f"unknown expectation {kind}")
            elif command == "output":
                if arguments[1] not in ("ready", "stalled"):
                    raise CaseError(f"unknown output state {arguments[1]}")
                block.set_output(number(arguments[0]), arguments[1] == "stalled")
            elif command == "reset":
                block.reset()
            else:
                raise CaseError(f"unknown command {command}")
        except CaseError as error:
            failures.append(f"line {line_number}: {error}")
        except (IndexError, KeyError, ValueError) as error:
            failures.append(f"line {line_number}: cannot parse '{line.strip()}' ({error})")

    # EXPECTED RESULTS
    names = {value: key.upper() for key, value in MODE_NAMES.items()}
    for slice_number in range(SLICES):
        for channel_number in range(CHANNELS):
            channel = block.channels[slice_number][channel_number]
            if channel.credits or channel.order or channel.dram:
                flits = " ".join(str(data) for data in channel.output)
                print(f"channel {slice_number} {channel_number}: out [{flits}]"
                      f" mode {names[channel.mode]}"
                      f" CH_STATUS 0x{block.ch_status(slice_number, channel_number):08x}"
                      f" credits {channel.credits}", file=out)
    return failures


def main(argv):
    if len(argv) != 2:
        print("usage: cbuf_model.py CASE_FILE", file=sys.stderr)
        return 2
    with open(argv[1]) as case:
        failures = run_case(case.read().splitlines())
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{argv[1]}: {len(failures)} failed expectations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
