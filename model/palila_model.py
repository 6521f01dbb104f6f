PARTITIONS = 8
ELEMENTS = 128
SUBBANDS = 16
BEAMS = 16
LANES = 4
STREAM_BEATS = 2 * ELEMENTS
REFRESH_LIMIT = 2048 // LANES + 64

# OPCODES
BEAM_WRITE = 1
BEAM_READ = 2
SUBBAND_WRITE = 3
SUBBAND_READ = 4
CAL_WRITE = 5
CAL_READ = 6
REFRESH = 7
STATUS = 8

PAYLOAD_WORDS = {
    BEAM_WRITE: 1,
    BEAM_READ: 0,
    SUBBAND_WRITE: 1,
    SUBBAND_READ: 0,
    CAL_WRITE: 4,
    CAL_READ: 0,
    REFRESH: 0,
    STATUS: 0,
}

ADDRESS_LIMIT = {
    BEAM_WRITE: BEAMS,
    BEAM_READ: BEAMS,
    SUBBAND_WRITE: SUBBANDS,
    SUBBAND_READ: SUBBANDS,
    CAL_WRITE: ELEMENTS,
    CAL_READ: ELEMENTS,
    REFRESH: BEAMS,
    STATUS: 1,
}

# STATUS CODES
OK = 0
UNKNOWN_OPCODE = 1
MALFORMED = 2
BAD_ADDRESS = 3
BUSY = 4

RESERVED_BITS = (1 << 23) | (0xFFF << 8)
SUBBAND_STORED = 0xFF07FFFF
FULL = 0xFFFFFFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def header(opcode, length, address, partition=0, reserved=0):
    return ((opcode & 15) << 28) | ((length & 15) << 24) | ((partition & 7) << 20) | reserved | (address & 0xFF)


def response_header(opcode, count, code, address):
    return ((opcode & 15) << 28) | ((count & 15) << 24) | ((code & 0xFF) << 16) | (address & 0xFF)


# ELEMENT ARITHMETIC

def delay(x, y, offset, u, v):
    """Coarse code and residual of one element for one beam, all inputs as 16-bit fields."""
    total = (to_signed(x, 16) * to_signed(u, 16)
             + to_signed(y, 16) * to_signed(v, 16)
             + to_signed(offset, 16) * (1 << 15))
    coarse = (total >> 21) & 0x3FF
    residual = (total >> 5) & 0xFFFF
    return coarse, residual


def residual_phase(residual, frequency):
    return ((residual * frequency) >> 12) & 0x3FFFF


def calibration_phase(points, point, weight):
    if point == 7:
        return (points[7] << 8) & 0x3FFFF
    step = to_signed(points[point + 1] - points[point], 10)
    return (points[point] * 256 + weight * step) & 0x3FFFF


def fine_code(residual, frequency, point, weight, points):
    total = (residual_phase(residual, frequency) + calibration_phase(points, point, weight)) & 0x3FFFF
    return ((total + (1 << 10)) >> 11) & 0x7F


class CalWord:
    def __init__(self, x=0, y=0, offset=0, points=None):
        self.x = x & 0xFFFF
        self.y = y & 0xFFFF
        self.offset = offset & 0xFFFF
        self.points = [p & 0x3FF for p in (points or [0] * 8)]

    def pack(self):
        word = self.x | (self.y << 16) | (self.offset << 32)
        for index, point in enumerate(self.points):
            word |= point << (48 + 10 * index)
        return word

    @classmethod
    def unpack(cls, word):
        points = [(word >> (48 + 10 * index)) & 0x3FF for index in range(8)]
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF, points)

    def beats(self):
        word = self.pack()
        return [(word >> (32 * beat)) & FULL for beat in range(4)]


def subband_fields(entry):
    return entry & 0xFFFF, (entry >> 16) & 7, (entry >> 24) & 0xFF


def element_word(calibration, beam, subbands):
    """128-bit element word: sixteen 7-bit fine codes, then the coarse code at bits 121:112."""
    cal = CalWord.unpack(calibration)
    coarse, residual = delay(cal.x, cal.y, cal.offset, beam >> 16, beam & 0xFFFF)
    word = coarse << 112
    for index, entry in enumerate(subbands):
        frequency, point, weight = subband_fields(entry)
        word |= fine_code(residual, frequency, point, weight, cal.points) << (7 * index)
    return word


def stream_beats(words, bank):
    """The 256 readout beats of one stream as (rdo_addr, rdo_data) pairs, in port order."""
    beats = []
    for element, word in enumerate(words):
        for half in range(2):
            address = (bank << 8) | (element << 1) | half
            beats.append((address, (word >> (64 * half)) & ((1 << 64) - 1)))
    return beats


# PARTITION

class Partition:
    """Calibration store, subband copy, both code banks and the bank select of one partition.

    A value of None stands for a word or bank that the ports can't determine.
    """

    def __init__(self):
        self.calibration = [None] * ELEMENTS
        self.banks = [[None] * ELEMENTS, [None] * ELEMENTS]
        self.subbands = [0] * SUBBANDS
        self.bank = 0

    def reset(self):
        self.subbands = [0] * SUBBANDS
        self.bank = 0

    def refresh(self, beam, shadow):
        words = []
        for element in range(ELEMENTS):
            calibration = self.calibration[element]
            if calibration is None:
                raise ValueError("refresh over an unknown calibration word, element %d" % element)
            words.append(element_word(calibration, beam, self.subbands))
        if shadow is None:
            self.banks = [[None] * ELEMENTS, [None] * ELEMENTS]
        else:
            self.banks[shadow] = list(words)
        return words


# TOP

class Palila:
    """Port-level model of the block.

    The stream state is 'idle', 'running' (a stream is certainly still running) or
    'open' (a stream may have ended, so armed and streaming can't be told).
    armed, bank and dropped are None where timing decides them.
    """

    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.reset()

    def reset(self):
        self.beams = [0] * BEAMS
        self.subbands = [0] * SUBBANDS
        self.armed = False
        self.stream = 'idle'
        self.dropped = 0
        self.bank = 0
        self.images = []
        self.pending = []
        for part in self.partitions:
            part.reset()

    def forget_calibration(self, partition, element):
        self.partitions[partition].calibration[element] = None

    # command link

    def send(self, words):
        """Feed command words; returns the (value, mask) response words of every packet they complete."""
        self.pending.extend(words)
        responses = []
        while self.pending:
            length = (self.pending[0] >> 24) & 15
            if len(self.pending) < 1 + length:
                break
            packet = self.pending[:1 + length]
            self.pending = self.pending[1 + length:]
            responses.extend(self.packet(packet))
        return responses

    def check(self, packet):
        word = packet[0]
        opcode = word >> 28
        length = (word >> 24) & 15
        address = word & 0xFF
        if opcode not in PAYLOAD_WORDS:
            return UNKNOWN_OPCODE
        if length != PAYLOAD_WORDS[opcode] or word & RESERVED_BITS:
            return MALFORMED
        if address >= ADDRESS_LIMIT[opcode]:
            return BAD_ADDRESS
        if opcode == REFRESH:
            if self.stream == 'open':
                raise ValueError("REFRESH while a stream may or may not run")
            if self.stream == 'running':
                return BUSY
        return OK

    def packet(self, packet):
        word = packet[0]
        opcode = word >> 28
        partition = (word >> 20) & 7
        address = word & 0xFF
        code = self.check(packet)
        if code != OK:
            return [(response_header(opcode, 0, code, address), FULL)]
        payload = packet[1:]
        data = []
        if opcode == BEAM_WRITE:
            self.beams[address] = payload[0]
        elif opcode == BEAM_READ:
            data = [(self.beams[address], FULL)]
        elif opcode == SUBBAND_WRITE:
            self.subbands[address] = payload[0] & SUBBAND_STORED
            for part in self.partitions:
                part.subbands[address] = payload[0] & SUBBAND_STORED
        elif opcode == SUBBAND_READ:
            data = [(self.subbands[address], FULL)]
        elif opcode == CAL_WRITE:
            value = sum(beat << (32 * index) for index, beat in enumerate(payload))
            self.partitions[partition].calibration[address] = value
        elif opcode == CAL_READ:
            value = self.partitions[partition].calibration[address]
            if value is None:
                data = [(0, 0)] * 4
            else:
                data = [((value >> (32 * beat)) & FULL, FULL) for beat in range(4)]
        elif opcode == REFRESH:
            self.refresh(self.beams[address])
        elif opcode == STATUS:
            data = [self.status()]
        return [(response_header(opcode, len(data), OK, address), FULL)] + data

    def refresh(self, beam):
        shadow = None if self.bank is None else 1 - self.bank
        image = [part.refresh(beam, shadow) for part in self.partitions]
        self.images.append((image, shadow))
        self.armed = False
        self.stream = 'running'

    def status(self):
        value = 0
        mask = FULL
        if self.stream == 'idle':
            armed, streaming = self.armed, False
        elif self.stream == 'running':
            armed, streaming = False, True
        else:
            armed, streaming = None, None
        for bit, flag in ((0, armed), (1, streaming), (2, self.bank)):
            if flag is None:
                mask &= ~(1 << bit)
            elif flag:
                value |= 1 << bit
        if self.dropped is None:
            mask &= ~0xFF00
        else:
            value |= self.dropped << 8
        return value, mask

    # streams and strobes

    def streams_may_end(self):
        if self.stream == 'running':
            self.stream = 'open'

    def streams_ended(self):
        """Every stream has been taken and armed has had time to follow."""
        if self.stream != 'idle':
            self.stream = 'idle'
            self.armed = True

    def strobe(self):
        """One strobe; returns '1' when it must switch, '0' when it must be dropped, 'x' when timing decides."""
        if self.stream == 'open':
            raise ValueError("strobe while a stream may or may not run")
        if self.stream == 'idle' and self.armed:
            self.armed = False
            self.bank = None if self.bank is None else 1 - self.bank
            for part in self.partitions:
                part.bank = self.bank
            return '1'
        if self.stream == 'idle' and self.armed is None:
            self.armed = False
            self.bank = None
            self.dropped = None
            return 'x'
        if self.dropped is not None:
            self.dropped = min(255, self.dropped + 1)
        return '0'

    def strobe_dropped(self):
        """A strobe that timing alone makes certain to be dropped."""
        if self.dropped is not None:
            self.dropped = min(255, self.dropped + 1)

    def strobe_undecided(self):
        """A strobe that meets the start of a refresh: it switches or is dropped."""
        self.armed = None
        outcome = self.strobe()
        assert outcome == 'x'
        return outcome
