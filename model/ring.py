from dataclasses import dataclass

NODE_ADDRESS = 0x11

COMMAND_WRITE = 0b01
COMMAND_READ = 0b10

LATE_CYCLES = 16
MIN_WRITE_SPACING = 8
STATUS_MAX_AGE = 16

# RING_STATUS bits
SMP_DROPPED_BUSY = 0x01
SMP_DROPPED_RESET = 0x02
SMP_LATE = 0x04
SYS_DROPPED_BUSY = 0x08
SYS_DROPPED_RESET = 0x10
SYS_LATE = 0x20


@dataclass(frozen=True)
class Register:
    """One entry of the register map.

    domain is the clock domain that uses the register (ring, smp or sys).
    access is ro, rw or w1c. mask holds the bits that are stored; the others
    read 0 and ignore writes.
    """

    name: str
    address: int
    domain: str
    access: str
    reset: int
    mask: int


# The reset values of LOOP_GAIN, ADAPT_STEP and PILOT_SHIFT are parameters of
# rdc_registers and must be kept equal to them.
REGISTERS = [
    Register("IDENT", 0x00, "ring", "ro", 0xA5, 0xFF),
    Register("RING_STATUS", 0x01, "ring", "w1c", 0x00, 0x3F),
    Register("SMP_CONTROL", 0x10, "smp", "rw", 0x03, 0x03),
    Register("LOOP_GAIN", 0x11, "smp", "rw", 0xA6, 0xFF),
    Register("ADAPT_STEP", 0x12, "smp", "rw", 0x78, 0xFF),
    Register("PILOT_SHIFT", 0x13, "smp", "rw", 0x05, 0x1F),
    Register("SYS_CONTROL", 0x20, "sys", "rw", 0x01, 0x01),
    Register("SMP_STATUS", 0x30, "smp", "ro", 0x00, 0x07),
    Register("BLOCKS_STORED", 0x31, "smp", "ro", 0x00, 0xFF),
    Register("OVERRUN_COUNT", 0x32, "smp", "ro", 0x00, 0xFF),
    Register("LOST_TRACKS", 0x33, "smp", "ro", 0x00, 0xFF),
    Register("BAD_ID_COUNT", 0x34, "smp", "ro", 0x00, 0xFF),
    Register("TRACKS_READ", 0x38, "sys", "ro", 0x00, 0xFF),
    Register("SYS_STATUS", 0x39, "sys", "ro", 0x00, 0x01),
]

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

FLAG_BITS = {
    "smp": (SMP_DROPPED_BUSY, SMP_DROPPED_RESET, SMP_LATE),
    "sys": (SYS_DROPPED_BUSY, SYS_DROPPED_RESET, SYS_LATE),
}


def address_of(register):
    """Return the address of a register given by name or address."""
    if isinstance(register, str):
        return BY_NAME[register].address
    return register


# FRAMES

def header(command, node=NODE_ADDRESS):
    """Return the header byte {command[1:0], node[5:0]}."""
    return ((command & 0x3) << 6) | (node & 0x3F)


def write_frame(register, data, node=NODE_ADDRESS):
    """Return a write frame as a list of (frame, data) ring bytes."""
    return [(1, header(COMMAND_WRITE, node)), (1, address_of(register)), (1, data & 0xFF)]


def read_frame(register, node=NODE_ADDRESS, placeholder=0x00):
    """Return a read frame as a list of (frame, data) ring bytes.

    The node replaces the third byte with the register value.
    """
    return [(1, header(COMMAND_READ, node)), (1, address_of(register)), (1, placeholder & 0xFF)]


def idle(cycles=1):
    """Return ring bytes with the frame flag low."""
    return [(0, 0x00)] * cycles


def stream(*frames, gap=1):
    """Join frames into one byte stream, with gap idle bytes after each."""
    result = []
    for frame in frames:
        result += list(frame) + idle(gap)
    return result


def decode_frames(ring_bytes):
    """Split a stream of (frame, data) bytes into frames.

    Returns a list of (start, data_bytes), where start is the index of the
    first byte of the frame in the stream.
    """
    frames = []
    current = None
    for index, (frame, data) in enumerate(ring_bytes):
        if frame:
            if current is None:
                current = (index, [])
                frames.append(current)
            current[1].append(data)
        else:
            current = None
    return frames


def read_results(output_bytes, node=NODE_ADDRESS):
    """Return the register values carried by read frames for node.

    output_bytes is the node's output stream. A frame of fewer than three
    bytes carries no value. The result is a list of (address, value).
    """
    results = []
    for _, data in decode_frames(output_bytes):
        if len(data) >= 3 and data[0] == header(COMMAND_READ, node):
            results.append((data[1], data[2]))
    return results


# REGISTERS

class RegisterModel:
    """Expected register values as seen from the ring.

    A control register reads the value that its own domain uses once the
    write has landed. The model does not know the clock phases, so the caller
    says whether a write found its queue busy or its domain in reset, and
    when an acknowledgement was late. Status registers return what the caller
    set with set_status, which stands for the source value of the last 16
    ring cycles.
    """

    def __init__(self):
        self.values = {}
        self.ring_status = 0
        for domain in ("ring", "smp", "sys"):
            self.reset(domain)

    def reset(self, domain):
        """Apply a reset of one domain (ring, smp or sys).

        A ring reset clears every register and RING_STATUS. A reset of smp or
        sys returns that domain's control registers to their reset values and
        its status registers to 0. Queued writes to the domain are lost.
        """
        for register in REGISTERS:
            if register.domain != "ring" and domain in ("ring", register.domain):
                self.values[register.address] = register.reset
        if domain == "ring":
            self.ring_status = 0

    def write(self, register, data, queue_busy=False, domain_in_reset=False):
        """Apply a write frame for this node and return its outcome.

        Outcomes: "written", "cleared" (RING_STATUS), "ignored" (read-only or
        unlisted address), "dropped_busy" and "dropped_reset". A dropped write
        sets its flag in RING_STATUS and changes no register.
        """
        address = address_of(register)
        entry = BY_ADDRESS.get(address)
        if entry is None or entry.access == "ro":
            return "ignored"
        if entry.access == "w1c":
            self.ring_status &= ~data & entry.mask
            return "cleared"
        busy_bit, reset_bit, _ = FLAG_BITS[entry.domain]
        if domain_in_reset:
            self.ring_status |= reset_bit
            return "dropped_reset"
        if queue_busy:
            self.ring_status |= busy_bit
            return "dropped_busy"
        self.values[address] = data & entry.mask
        return "written"

    def late(self, domain):
        """Record that the acknowledgement of a write to domain was late."""
        self.ring_status |= FLAG_BITS[domain][2]

    def set_status(self, register, value):
        """Set the value that a status register of smp or sys returns."""
        entry = BY_ADDRESS[address_of(register)]
        self.values[entry.address] = value & entry.mask

    def read(self, register):
        """Return the value that a read frame for this node returns."""
        address = address_of(register)
        entry = BY_ADDRESS.get(address)
        if entry is None:
            return 0x00
        if entry.name == "IDENT":
            return entry.reset
        if entry.name == "RING_STATUS":
            return self.ring_status
        return self.values[address]


def queue_may_be_busy(cycles_since_last_write):
    """Tell whether a write to one domain can find its queue busy.

    cycles_since_last_write counts ring cycles from the start of the last
    accepted write frame to that domain to the start of this one. Writes at
    least MIN_WRITE_SPACING apart are never dropped while the domain's clock
    runs. Closer writes may be dropped, depending on the clock phases.
    """
    return cycles_since_last_write < MIN_WRITE_SPACING


# NODE

class RingNode:
    """Cycle model of one ring node.

    step() takes the input byte of one clk_ring cycle and returns the output
    byte of the next cycle, so the output stream lags the input by one
    cycle. Writes go to the RegisterModel at the data byte; the hardware
    applies them one cycle later, which no read frame can observe.
    """

    def __init__(self, registers=None, node=NODE_ADDRESS):
        self.registers = registers if registers is not None else RegisterModel()
        self.node = node
        self.outcomes = []
        self.reset()

    def reset(self):
        """Put the node in reset: it ignores bytes until the frame flag is low."""
        self.aligned = False
        self.byte_index = 0
        self.command = None
        self.address = 0

    def step(self, frame, data, queue_busy=False, domain_in_reset=False):
        """Process one input byte and return the output (frame, data)."""
        if not self.aligned:
            if not frame:
                self.aligned = True
            return (0, 0x00)
        if not frame:
            self.byte_index = 0
            return (0, data)

        output = data
        if self.byte_index == 0:
            command = data >> 6
            node = data & 0x3F
            self.command = command if node == self.node else None
        elif self.byte_index == 1:
            self.address = data
        elif self.byte_index == 2:
            if self.command == COMMAND_READ:
                output = self.registers.read(self.address)
            elif self.command == COMMAND_WRITE:
                outcome = self.registers.write(self.address, data, queue_busy, domain_in_reset)
                self.outcomes.append((self.address, data, outcome))
        self.byte_index = min(self.byte_index + 1, 3)
        return (1, output)

    def run(self, ring_bytes):
        """Process a stream and return the output stream of the same length."""
        return [self.step(frame, data) for frame, data in ring_bytes]
