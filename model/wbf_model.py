# Writeback fabric reference model

CHANNELS = ("fma0", "fma1", "perm", "ld")
REGISTERS = 256
BYTES = 32
SLICES = 4
BANKS = 4
READS_PER_PASS = 2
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


def passes(src_valid, src_tags, early_tags=()):
    """Pass number of every port set, and the pass count P, in bank order.

    early_tags are the tags of the results presented in the group's
    acceptance cycle. Without them every port is a read of its own in port
    order, which gives the pin count.
    """
    early = set(early_tags)
    early_reads = [[] for _ in range(BANKS)]
    other_reads = [[] for _ in range(BANKS)]
    shared = {}
    for port in range(PORTS):
        if not src_valid >> port & 1:
            continue
        tag = src_tags[port]
        bank = bank_of(tag)
        if tag not in early:
            other_reads[bank].append([port])
        elif tag in shared:
            shared[tag].append(port)
        else:
            shared[tag] = [port]
            early_reads[bank].append(shared[tag])

    # Serve the early reads of each bank first
    port_pass = {}
    for bank in range(BANKS):
        for index, read in enumerate(early_reads[bank] + other_reads[bank]):
            for port in read:
                port_pass[port] = index // READS_PER_PASS
    count = max(port_pass.values(), default=0) + 1
    return dict(sorted(port_pass.items())), count


def pin_passes(src_valid, src_tags):
    return passes(src_valid, src_tags)[1]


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
    def __init__(self, ports, port_pass, count, pin_count, wait_until):
        self.ports = ports
        self.port_pass = port_pass
        self.passes = count
        self.pin_passes = pin_count
        self.wait_until = wait_until

    def cycles(self, accepted, previous_done=None):
        """Operand cycle of every port set."""
        by_pass = operand_cycles(accepted, self.passes, previous_done, self.wait_until)
        return {port: by_pass[number] for port, number in self.port_pass.items()}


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
        early_tags = [result.tag for result in self.history if result.cycle == cycle]
        port_pass, count = passes(src_valid, src_tags, early_tags)
        ports = {}
        for port in port_pass:
            values = list(self.registers[src_tags[port]])
            for byte in range(BYTES):
                if not enable >> slice_of(byte) & 1:
                    values[byte] = 0
            ports[port] = pack(values)
        wait_until = [None] * count
        for port, number in port_pass.items():
            port_wait = self.partial_cover_wait(cycle, src_tags[port])
            if port_wait is not None and (wait_until[number] is None or port_wait > wait_until[number]):
                wait_until[number] = port_wait
        return Operands(ports, port_pass, count, pin_passes(src_valid, src_tags), wait_until)

    def partial_cover_wait(self, cycle, tag):
        """First decision cycle at which a read of tag does not wait, or None.

        Assumes that every result is granted in its arrival decision, so it
        holds for a fabric without bank contention. Results become visible
        in age order, so the answer holds for whichever pass reads the tag.
        """
        first = cycle + FIRST_DECISION
        wait_until = None
        for element in range(BYTES // 2):
            pair = 0b11 << (2 * element)
            for result in reversed(self.history):
                visible = result.cycle + FIRST_DECISION + WRITE_VISIBLE
                if visible <= first:
                    break
                if result.tag != tag or not result.mask & pair:
                    continue
                if result.mask & pair != pair and (wait_until is None or visible > wait_until):
                    wait_until = visible
                break
        return wait_until


def operand_cycles(accepted, count, previous_done=None, wait_until=()):
    """Cycle of the operands of every pass of a group.

    previous_done is the last decision cycle of the group before it, and
    wait_until[k] the first decision cycle at which pass k does not wait
    (None or missing for a pass that never waits).
    """
    decision = accepted + FIRST_DECISION
    if previous_done is not None:
        decision = max(decision, previous_done + 1)
    cycles = []
    for number in range(count):
        if number < len(wait_until) and wait_until[number] is not None:
            decision = max(decision, wait_until[number])
        cycles.append(decision + OPERAND_DELAY)
        decision += 1
    return cycles


class Packet:
    def __init__(self, count, pin_count):
        self.passes = count
        self.pin_passes = pin_count
        self.served = 0
        self.decided = False

    def owed(self):
        if not self.decided:
            return self.pin_passes
        return self.passes - self.served


class IssueReady:
    """Decision cycles owed by the current and skid packets, and iss_ready.

    A packet counts its pin count until its first decision, waiting or not,
    and its passes left in bank order from then on.
    """

    def __init__(self):
        self.packets = []

    @property
    def owed(self):
        return sum(packet.owed() for packet in self.packets)

    def ready(self):
        return self.owed <= 1

    # Step one cycle: decide the current packet, then take the accepted one
    def step(self, accepted_passes=0, pin_count=None, waiting=False):
        if accepted_passes and not self.ready():
            raise ValueError("packet accepted while iss_ready is 0")

        if self.packets:
            current = self.packets[0]
            current.decided = True
            if not waiting:
                current.served += 1
            if current.served == current.passes:
                self.packets.pop(0)

        if accepted_passes:
            if pin_count is None:
                pin_count = accepted_passes
            if pin_count < accepted_passes:
                raise ValueError(f"pin count {pin_count} below {accepted_passes} passes")
            self.packets.append(Packet(accepted_passes, pin_count))
            if len(self.packets) > 2:
                raise ValueError("packet accepted with the skid full")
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
