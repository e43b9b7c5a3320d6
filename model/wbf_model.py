# Writeback fabric reference model

CHANNELS = ("fma0", "fma1", "perm", "ld")
REGISTERS = 256
BYTES = 32
SLICES = 4
BANKS = 4
PORTS = 8
QUEUE_DEPTH = 3

# A configuration packet accepted in cycle n acts from this many cycles on
CONFIG_DELAY = 4

# Decision to operand valid, and group acceptance to its first decision
OPERAND_DELAY = 3
FIRST_DECISION = 1

# A write granted in decision cycle t is read from the SRAM from t + 2 on
WRITE_VISIBLE = 2

# Edge after rst_n rises at which the logic leaves reset, without and with
# test mode; iss_ready and the first credit pulse follow one edge later
RELEASE_EDGE = 12
TEST_RELEASE_EDGE = 10

SCALAR_MASK = 0x000000FF
WIDE_MASK = 0x0000FFFF
FULL_MASK = 0xFFFFFFFF


def slice_of(byte):
    return byte // 8


def bank_of(tag):
    return tag % BANKS


def effective_mask(mask, enable):
    kept = 0
    for byte in range(BYTES):
        if enable >> slice_of(byte) & 1:
            kept |= mask & (1 << byte)
    return kept


def pack(values):
    data = 0
    known = 0
    for byte, value in enumerate(values):
        if value is not None:
            data |= value << (8 * byte)
            known |= 1 << byte
    return data, known


def passes(src_valid, src_tags):
    """Pass number of every port set, and the pass count P."""
    reads_per_bank = [0] * BANKS
    port_pass = {}
    for port in range(PORTS):
        if src_valid >> port & 1:
            bank = bank_of(src_tags[port])
            port_pass[port] = reads_per_bank[bank] // 2
            reads_per_bank[bank] += 1
    count = max(port_pass.values(), default=0) + 1
    return port_pass, count


class Result:
    def __init__(self, cycle, channel, tag, mask, data):
        self.cycle = cycle
        self.channel = channel
        self.tag = tag
        self.mask = mask
        self.data = data

    def byte(self, index):
        return self.data >> (8 * index) & 0xFF


class Operands:
    def __init__(self, ports, port_pass, count, wait_until):
        self.ports = ports
        self.port_pass = port_pass
        self.passes = count
        self.wait_until = wait_until


class Fabric:
    """Golden register file, updated in age order."""

    def __init__(self):
        self.registers = [[None] * BYTES for _ in range(REGISTERS)]
        self.settings = [(-CONFIG_DELAY, 0b1111, 0)]
        self.history = []
        self.age = (-1, -1)

    def enable_at(self, cycle):
        enable = 0b1111
        for accepted, value, _ in self.settings:
            if accepted + CONFIG_DELAY <= cycle:
                enable = value
        return enable

    def advance(self, age):
        if age < self.age:
            raise ValueError(f"transaction at {age} is older than {self.age}")
        self.age = age

    # Configuration packet accepted in cycle
    def configure(self, cycle, enable, priority=0):
        self.advance((cycle, len(CHANNELS)))
        self.settings.append((cycle, enable, priority))

    # Result presented in cycle on channel
    def result(self, cycle, channel, tag, mask, data):
        self.advance((cycle, channel))
        mask = effective_mask(mask, self.enable_at(cycle))
        result = Result(cycle, channel, tag, mask, data)
        for byte in range(BYTES):
            if mask >> byte & 1:
                self.registers[tag][byte] = result.byte(byte)
        self.history.append(result)
        return result

    # Read group accepted in cycle
    def group(self, cycle, src_valid, src_tags):
        self.advance((cycle, len(CHANNELS)))
        enable = self.enable_at(cycle)
        port_pass, count = passes(src_valid, src_tags)
        ports = {}
        for port in port_pass:
            values = list(self.registers[src_tags[port]])
            for byte in range(BYTES):
                if not enable >> slice_of(byte) & 1:
                    values[byte] = 0
            ports[port] = pack(values)
        wait_until = self.partial_cover_wait(cycle, src_valid, src_tags)
        return Operands(ports, port_pass, count, wait_until)

    def partial_cover_wait(self, cycle, src_valid, src_tags):
        """First decision cycle free of a partial-cover wait.

        Assumes that every result is granted in its arrival decision, so it
        holds for a fabric without bank contention.
        """
        first = cycle + FIRST_DECISION
        wait_until = first
        for port in range(PORTS):
            if not src_valid >> port & 1:
                continue
            for element in range(BYTES // 2):
                pair = 0b11 << (2 * element)
                for result in reversed(self.history):
                    visible = result.cycle + FIRST_DECISION + WRITE_VISIBLE
                    if visible <= first:
                        break
                    if result.tag != src_tags[port] or not result.mask & pair:
                        continue
                    if result.mask & pair != pair:
                        wait_until = max(wait_until, visible)
                    break
        return wait_until


def operand_cycles(accepted, count, previous_done=None, wait_until=None):
    """Cycle of the operands of every pass of a group.

    previous_done is the last decision cycle of the group before it, and
    wait_until the first decision cycle that is not a partial-cover wait.
    """
    decision = accepted + FIRST_DECISION
    if previous_done is not None:
        decision = max(decision, previous_done + 1)
    if wait_until is not None:
        decision = max(decision, wait_until)
    return [decision + OPERAND_DELAY + k for k in range(count)]


class IssueReady:
    """Decision cycles owed, and iss_ready for the next cycle."""

    def __init__(self):
        self.owed = 0

    def ready(self):
        return self.owed <= 1

    # Step one cycle: accepted pass count (0 for none), and a wait
    def step(self, accepted_passes=0, waiting=False):
        if self.owed and not waiting:
            self.owed -= 1
        self.owed += accepted_passes
        return self.ready()


def credit_pulse_cycles(test_mode=False, depth=QUEUE_DEPTH):
    """Cycles after edge 0 with a credit pulse, for a release without traffic."""
    release = TEST_RELEASE_EDGE if test_mode else RELEASE_EDGE
    counter = CreditCounter(depth)
    return [cycle for cycle in range(release + 1, release + 1 + 2 * depth) if counter.step()]


class CreditCounter:
    """Owed credits of one channel, pulsing once per cycle."""

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.owed = depth
        self.credit = 0

    # Step one edge with the credits falling due in the cycle
    def step(self, due=0):
        total = self.owed + due
        self.credit = int(total > 0)
        self.owed = total - self.credit
        if self.owed > self.depth:
            raise ValueError(f"owed credits {self.owed} exceed {self.depth}")
        return self.credit
