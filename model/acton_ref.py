# ACTON-MCE reference model

MASK64 = (1 << 64) - 1

H2N = 0
N2H = 1

RSP_I = 0
RSP_I_FWD_M = 1

ID_VALUE = 0x4D434501

REG_ID = 0x000
REG_STATUS = 0x004
REG_H2N_BASE_LO = 0x010
REG_H2N_BASE_HI = 0x014
REG_N2H_BASE_LO = 0x018
REG_N2H_BASE_HI = 0x01C
REG_CHAN_SELECT = 0x020
REG_CHAN_CONFIG = 0x024
REG_IRQ_STATUS = 0x030
REG_IRQ_ENABLE = 0x034
REG_ARMED_LO = 0x038
REG_ARMED_HI = 0x03C
REG_ERR_PROTOCOL = 0x040
REG_ERR_OVERRUN = 0x044
REG_ECC_CORRECTED = 0x048
REG_ECC_UNCORRECTABLE = 0x04C
REG_ECC_INJECT = 0x050
REG_RECORD_H2N = 0x060
REG_RECORD_N2H = 0x064
REG_RECORD_HI = 0x068

IRQ_ARMED = 1 << 0
IRQ_PROTOCOL = 1 << 1
IRQ_OVERRUN = 1 << 2
IRQ_CORRECTED = 1 << 3
IRQ_UNCORRECTABLE = 1 << 4

CORE_REGISTERS = (
    REG_H2N_BASE_LO, REG_H2N_BASE_HI, REG_N2H_BASE_LO, REG_N2H_BASE_HI,
    REG_CHAN_SELECT, REG_CHAN_CONFIG, REG_IRQ_STATUS, REG_IRQ_ENABLE,
    REG_ARMED_LO, REG_ARMED_HI, REG_ERR_PROTOCOL, REG_ERR_OVERRUN,
    REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_ECC_INJECT,
    REG_RECORD_H2N, REG_RECORD_N2H, REG_RECORD_HI,
)
FABRIC_REGISTERS = (REG_ID, REG_STATUS)
MAPPED = FABRIC_REGISTERS + CORE_REGISTERS

# Slot states
IDLE = "IDLE"
ARMING = "ARMING"
ARMED = "ARMED"
FILLING = "FILLING"
FULL = "FULL"
OVER = "OVER"
EVICTING = "EVICTING"
FREE = "FREE"
PUBLISHING = "PUBLISHING"
PUBLISHED = "PUBLISHED"


def mix_word(stamp, word):
    z = ((stamp << 3) | word) + 0x9E3779B97F4A7C15
    z &= MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def line_data(stamp):
    data = 0
    for word in range(8):
        data |= mix_word(stamp, word) << (64 * word)
    return data


def initial_stamp(line):
    return 0x80000000 | (line & 0x7FFFFFFF)


class Content:
    """A message held in a slot: its stamp, poison, flipped bits and delivery position."""

    def __init__(self, stamp, poison=False, flip=None, position=None):
        self.stamp = stamp
        self.poison = poison
        self.flip = flip
        self.position = position

    def expect(self):
        # A single flip is corrected on the read; a double one is passed on poisoned
        if self.flip is not None and self.flip[1]:
            return Expect(self.stamp, True, self.flip)
        return Expect(self.stamp, self.poison)

    def delivered(self, engine, direction):
        if self.flip is not None:
            engine.count_ecc(direction, uncorrectable=self.flip[1])
        return self.expect()


class Expect:
    def __init__(self, stamp, poison=False, flip=None):
        self.stamp = stamp
        self.poison = poison
        self.flip = flip

    def flags(self):
        value = 1 if self.poison else 0
        if self.flip is not None:
            bit, double = self.flip
            value |= 2 | (4 if double else 0) | (bit << 8)
        return value


class Channel:
    def __init__(self):
        self.base = 0
        self.size_m1 = 0
        self.enable = False
        self.armed = False
        self.overrun = 0
        # Ring position bookkeeping
        self.turn = []
        self.delivered = 0
        self.position_base = 0
        self.head = 0
        self.tail = 0
        self.release = 0
        self.sent = 0

    @property
    def size(self):
        return self.size_m1 + 1

    def entry(self):
        return (self.base | (self.size_m1 << 8) | (int(self.enable) << 16)
                | (int(self.armed) << 17) | (min(self.overrun, 255) << 18))


class Engine:
    """Transaction-level model of the engine as seen at its ports and registers."""

    def __init__(self):
        self.irq_enable = 0
        self.fabric_reset()
        self.core_reset()

    # Resets
    def core_reset(self):
        self.window_base = [0, 0]
        self.chan_select = 0
        self.channels = [[Channel() for _ in range(64)] for _ in range(2)]
        self.irq_status = 0
        self.irq_enable = 0
        self.armed_bits = 0
        self.err_protocol = 0
        self.err_overrun = 0
        self.ecc_corrected = [0, 0]
        self.ecc_uncorrectable = [0, 0]
        self.ecc_inject = 0
        self.state = [[IDLE] * 256, [FREE] * 256]
        self.content = [[None] * 256, [None] * 256]
        self.slot_message = [None] * 256
        self.pending_retake = {}
        self.nic_ready = True
        self.ready = True

    def fabric_reset(self):
        pass

    # Counters and interrupts
    def count_protocol(self):
        self.err_protocol = min(self.err_protocol + 1, 0xFFFF)
        self.irq_status |= IRQ_PROTOCOL

    def count_overrun(self, channel):
        self.err_overrun = min(self.err_overrun + 1, 0xFFFF)
        self.irq_status |= IRQ_OVERRUN
        channel.overrun = min(channel.overrun + 1, 255)

    def count_ecc(self, direction, uncorrectable):
        if uncorrectable:
            self.ecc_uncorrectable[direction] = min(self.ecc_uncorrectable[direction] + 1, 0xFFFF)
            self.irq_status |= IRQ_UNCORRECTABLE
        else:
            self.ecc_corrected[direction] = min(self.ecc_corrected[direction] + 1, 0xFFFF)
            self.irq_status |= IRQ_CORRECTED

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # Channel lookups
    def slot_owner(self, direction, slot):
        for number, channel in enumerate(self.channels[direction]):
            if channel.enable and channel.base <= slot < channel.base + channel.size:
                return number
        return None

    def line_direction(self, line):
        for direction in (H2N, N2H):
            if line >> 8 == self.window_base[direction] >> 8:
                return direction
        return None

    # Register access: returns (error, read value)
    def access(self, address, write, value=0, size=2):
        if address not in MAPPED or size != 2:
            return True, 0
        if address in CORE_REGISTERS and not self.ready:
            return True, 0
        if write:
            return self.write(address, value), 0
        return False, self.read(address)

    def read(self, address):
        records = {REG_RECORD_H2N: 0, REG_RECORD_N2H: 0, REG_RECORD_HI: 0}
        if address in records:
            return records[address]
        direction = (self.chan_select >> 8) & 1
        channel = self.channels[direction][self.chan_select & 63]
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: int(self.ready),
            REG_H2N_BASE_LO: self.window_base[H2N] & 0xFFFFFF00,
            REG_H2N_BASE_HI: self.window_base[H2N] >> 32,
            REG_N2H_BASE_LO: self.window_base[N2H] & 0xFFFFFF00,
            REG_N2H_BASE_HI: self.window_base[N2H] >> 32,
            REG_CHAN_SELECT: self.chan_select,
            REG_CHAN_CONFIG: channel.entry(),
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_ARMED_LO: self.armed_bits & 0xFFFFFFFF,
            REG_ARMED_HI: self.armed_bits >> 32,
            REG_ERR_PROTOCOL: self.err_protocol,
            REG_ERR_OVERRUN: self.err_overrun,
            REG_ECC_CORRECTED: self.ecc_corrected[H2N] | (self.ecc_corrected[N2H] << 16),
            REG_ECC_UNCORRECTABLE: self.ecc_uncorrectable[H2N] | (self.ecc_uncorrectable[N2H] << 16),
            REG_ECC_INJECT: self.ecc_inject,
        }
        return values[address]

    def write(self, address, value):
        if address == REG_H2N_BASE_LO:
            self.window_base[H2N] = (self.window_base[H2N] & (3 << 32)) | (value & 0xFFFFFF00)
        elif address == REG_H2N_BASE_HI:
            self.window_base[H2N] = (self.window_base[H2N] & 0xFFFFFFFF) | ((value & 3) << 32)
        elif address == REG_N2H_BASE_LO:
            self.window_base[N2H] = (self.window_base[N2H] & (3 << 32)) | (value & 0xFFFFFF00)
        elif address == REG_N2H_BASE_HI:
            self.window_base[N2H] = (self.window_base[N2H] & 0xFFFFFFFF) | ((value & 3) << 32)
        elif address == REG_CHAN_SELECT:
            self.chan_select = value & 0x13F
        elif address == REG_CHAN_CONFIG:
            return self.configure(value)
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0x1F
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x1F
        elif address == REG_ARMED_LO:
            self.armed_bits &= ~(value & 0xFFFFFFFF)
        elif address == REG_ARMED_HI:
            self.armed_bits &= ~((value & 0xFFFFFFFF) << 32)
        elif address == REG_ECC_INJECT:
            self.ecc_inject = value & 0x800007FF
        return False

    # Channel configuration; returns True when refused
    def configure(self, value):
        direction = (self.chan_select >> 8) & 1
        number = self.chan_select & 63
        channel = self.channels[direction][number]
        base = value & 0xFF
        size_m1 = (value >> 8) & 0xFF
        enable = bool(value & (1 << 16))
        if enable:
            if base + size_m1 > 255 or channel.enable:
                return True
            for other in self.channels[direction]:
                if other.enable and base <= other.base + other.size_m1 and other.base <= base + size_m1:
                    return True
            unused = IDLE if direction == H2N else FREE
            if any(self.state[direction][slot] != unused for slot in range(base, base + size_m1 + 1)):
                return True
            channel.base = base
            channel.size_m1 = size_m1
            channel.enable = True
            channel.armed = False
            channel.overrun = 0
            channel.head = 0
            channel.tail = 0
            channel.release = 0
            channel.turn = [0] * channel.size
            channel.position_base = channel.delivered
            for slot in range(base, base + channel.size):
                if direction == H2N:
                    self.state[H2N][slot] = ARMING
                else:
                    self.state[N2H][slot] = FREE
            return False
        if not channel.enable:
            return False
        for slot in range(channel.base, channel.base + channel.size):
            if direction == H2N and self.state[H2N][slot] not in (ARMED, IDLE):
                return True
            if direction == N2H and self.state[N2H][slot] != FREE:
                return True
        channel.enable = False
        channel.armed = False
        if direction == H2N:
            for slot in range(channel.base, channel.base + channel.size):
                if self.state[H2N][slot] == ARMED:
                    self.state[H2N][slot] = EVICTING
        return False

    # Arming and eviction complete once the home has answered every request
    def settle_arming(self, number):
        channel = self.channels[H2N][number]
        for slot in range(channel.base, channel.base + channel.size):
            assert self.state[H2N][slot] == ARMING
            self.state[H2N][slot] = ARMED
        channel.armed = True
        self.armed_bits |= 1 << number
        self.irq_status |= IRQ_ARMED

    def settle_evicts(self):
        for slot in range(256):
            if self.state[H2N][slot] == EVICTING:
                self.state[H2N][slot] = IDLE

    def acknowledge_armed(self):
        self.armed_bits = 0
        self.irq_status &= ~IRQ_ARMED

    # H2N hand-off
    def position(self, number, slot):
        channel = self.channels[H2N][number]
        index = slot - channel.base
        position = channel.position_base + channel.turn[index] * channel.size + index
        channel.turn[index] += 1
        return position

    def store(self, slot, stamp):
        """A producer's store snooped the engine. Returns (response, channel, position or None)."""
        number = self.slot_owner(H2N, slot)
        state = self.state[H2N][slot]
        if number is None:
            return RSP_I, None, None
        channel = self.channels[H2N][number]
        if state == ARMED:
            position = self.position(number, slot)
            self.state[H2N][slot] = FILLING
            self.content[H2N][slot] = Content(stamp, position=position)
            return RSP_I, number, position
        if state == FULL:
            position = self.position(number, slot)
            self.count_overrun(channel)
            self.state[H2N][slot] = OVER
            self.pending_retake[slot] = Content(stamp, position=position)
            return RSP_I, number, position
        return RSP_I, number, None

    def complete_fill(self, slot):
        self.state[H2N][slot] = FULL

    def deliver(self, slot):
        """The NIC took the message of a slot; returns its expectation."""
        content = self.content[H2N][slot]
        expect = content.delivered(self, H2N)
        number = self.slot_owner(H2N, slot)
        self.channels[H2N][number].delivered += 1
        if self.state[H2N][slot] == OVER:
            self.state[H2N][slot] = FILLING
            self.content[H2N][slot] = self.pending_retake.pop(slot)
        else:
            self.state[H2N][slot] = ARMED
        return expect

    # N2H publication
    def nic_message(self, number, stamp):
        """A NIC message arrived; returns the slot or None when it is dropped."""
        channel = self.channels[N2H][number]
        if not channel.enable or channel.sent - channel.release >= channel.size:
            self.count_protocol()
            return None
        slot = channel.base + channel.tail
        channel.tail = (channel.tail + 1) % channel.size
        content = Content(stamp)
        if self.ecc_inject & (1 << 31) and (self.ecc_inject >> 10) & 1:
            content.flip = (self.ecc_inject & 0x1FF, bool(self.ecc_inject & (1 << 9)))
            self.ecc_inject &= ~(1 << 31)
        self.content[N2H][slot] = content
        self.slot_message[slot] = (number, channel.sent)
        channel.sent += 1
        self.state[N2H][slot] = PUBLISHING
        return slot

    def publish(self, slot):
        self.state[N2H][slot] = PUBLISHED

    def consumer_read(self, slot):
        """A consumer snooped an N2H line; returns (response, expectation)."""
        if self.state[N2H][slot] != PUBLISHED:
            return RSP_I, None
        expect = self.content[N2H][slot].delivered(self, N2H)
        self.state[N2H][slot] = FREE
        number, _ = self.slot_message[slot]
        channel = self.channels[N2H][number]
        while channel.release < channel.sent:
            oldest = channel.base + channel.release % channel.size
            if self.state[N2H][oldest] != FREE:
                break
            channel.release += 1
        return RSP_I_FWD_M, expect

    def raw_snoop(self, line, opcode=0):
        """A snoop with no store behind it; returns the response."""
        if opcode != 0:
            self.count_protocol()
            return RSP_I
        direction = self.line_direction(line)
        if direction == N2H:
            response, _ = self.consumer_read(line & 0xFF)
            return response
        # A snoop to an armed line is a store and must be written as one
        assert direction != H2N or self.state[H2N][line & 0xFF] != ARMED
        return RSP_I
