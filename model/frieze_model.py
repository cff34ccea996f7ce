from collections import namedtuple

ELEMENTS = 16
BASELINES = 120
COUNTS = 288
WORDS = 128
VALUES = 256
PIXELS = 64
GAIN_ENTRIES = 256
MATRIX_WORDS = 4096
COUNTER_LIMIT = 65535

REGISTER_WRITE = 1
GAIN_WRITE = 2
MATRIX_WRITE = 3
COMMAND = 4

CONTROL = 0
INT_LENGTH = 1
NOISE_SCHEDULE = 2
GUARD = 3
REGISTER_MASKS = {CONTROL: 0x1, INT_LENGTH: 0xFFFFFF, NOISE_SCHEDULE: 0x33FFFF, GUARD: 0xFFFF}

RESTART = 1
ARM_SNAPSHOT = 2
CLEAR_COUNTERS = 3
SEND_STATUS = 4

VISIBILITY_FRAME = 0xA1
IMAGE_FRAME = 0xA2
SNAPSHOT_FRAME = 0xA3
STATUS_FRAME = 0xA4

FRAME_LAYOUTS = {
    VISIBILITY_FRAME: (
        ('type', 1), ('flags', 1), ('integration', 2), ('dumps', 3),
        ('readout_latency_cycles', 1), ('readout_cycles', 2),
        ('uplink_errors', 2), ('config_rejects', 2), ('vector', 2, VALUES),
    ),
    IMAGE_FRAME: (
        ('type', 1), ('flags', 1), ('integration', 2), ('image_cycles', 2), ('pixels', 2, PIXELS),
    ),
    SNAPSHOT_FRAME: (
        ('type', 1), ('word_flags', 1), ('samples', 4), ('snapshot_delay', 1),
    ),
    STATUS_FRAME: (
        ('type', 1), ('width', 1), ('uplink_errors', 2), ('config_rejects', 2),
        ('control', 1), ('int_length', 3), ('cal_period', 2), ('states', 1), ('guard', 2),
        ('integrations', 2),
    ),
}

BASELINE_PAIRS = [(first, second) for first in range(ELEMENTS) for second in range(first + 1, ELEMENTS)]

Packet = namedtuple('Packet', 'kind address data')
Configuration = namedtuple('Configuration', 'run int_length cal_period obs_state cal_state guard')
Frame = namedtuple('Frame', 'kind edge data')


def dump_length(width):
    if not 7 <= width <= 10:
        raise ValueError(f'counter width {width} is outside 7 to 10')
    return (1 << width) - 1


def int_length_bounds(width):
    length = dump_length(width)
    minimum = -(-11008 // (3 * length))
    maximum = min((1 << 24) - 1, ((1 << 32) - 1) // length)
    return minimum, maximum


def baseline(first, second):
    return 15 * first - first * (first - 1) // 2 + second - first - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07 if crc & 0x80 else crc << 1) & 0xFF
    return crc


# uplink packets

def packet_bytes(kind, address, data):
    body = bytes([kind]) + address.to_bytes(2, 'big') + data.to_bytes(8, 'big')
    return body + bytes([crc8(body)])


def packet_nibbles(packet):
    return [nibble for byte in packet for nibble in (byte >> 4, byte & 0xF)]


def register_write(address, value):
    return packet_nibbles(packet_bytes(REGISTER_WRITE, address, value))


def gain_write(entry, real, imaginary):
    return packet_nibbles(packet_bytes(GAIN_WRITE, entry, (imaginary & 0xFFFF) << 16 | real & 0xFFFF))


def matrix_write(row, word, coefficients):
    data = 0
    for position, coefficient in enumerate(coefficients):
        data |= (coefficient & 0xFFFF) << 16 * position
    return packet_nibbles(packet_bytes(MATRIX_WRITE, row * 64 + word, data))


def command(number):
    return packet_nibbles(packet_bytes(COMMAND, number, 0))


def decode_packet(nibbles):
    if len(nibbles) != 24:
        return None
    data = bytes((nibbles[2 * index] & 0xF) << 4 | nibbles[2 * index + 1] & 0xF for index in range(12))
    if crc8(data[:11]) != data[11]:
        return None
    kind = data[0]
    address = int.from_bytes(data[1:3], 'big')
    value = int.from_bytes(data[3:11], 'big')
    if kind == REGISTER_WRITE:
        valid = address in REGISTER_MASKS
    elif kind == GAIN_WRITE:
        valid = address < GAIN_ENTRIES
    elif kind == MATRIX_WRITE:
        valid = address < MATRIX_WORDS
    elif kind == COMMAND:
        valid = RESTART <= address <= SEND_STATUS
    else:
        valid = False
    return Packet(kind, address, value) if valid else None


def reset_registers(width):
    return {CONTROL: 0, INT_LENGTH: int_length_bounds(width)[0], NOISE_SCHEDULE: 0, GUARD: 0}


def configuration(registers):
    schedule = registers[NOISE_SCHEDULE]
    return Configuration(
        run=registers[CONTROL] & 1,
        int_length=registers[INT_LENGTH],
        cal_period=schedule & 0xFFFF,
        obs_state=schedule >> 16 & 3,
        cal_state=schedule >> 20 & 3,
        guard=registers[GUARD],
    )


# correlation

def sample_word(sample):
    in_phase, quadrature = sample
    word = 0
    for element in range(ELEMENTS):
        word |= (in_phase >> element & 1) << 2 * element
        word |= (quadrature >> element & 1) << 2 * element + 1
    return word


def bit_planes(values):
    planes = []
    for element in range(ELEMENTS):
        text = ''.join('1' if value >> element & 1 else '0' for value in reversed(values))
        planes.append(int(text, 2) if text else 0)
    return planes


def correlate(samples):
    length = len(samples)
    in_phase = bit_planes([sample[0] for sample in samples])
    quadrature = bit_planes([sample[1] for sample in samples])
    counts = [length - (in_phase[i] ^ in_phase[j]).bit_count() for i, j in BASELINE_PAIRS]
    counts += [length - (quadrature[i] ^ in_phase[j]).bit_count() for i, j in BASELINE_PAIRS]
    counts += [length - (in_phase[e] ^ quadrature[e]).bit_count() for e in range(ELEMENTS)]
    counts += [in_phase[e].bit_count() for e in range(ELEMENTS)]
    counts += [quadrature[e].bit_count() for e in range(ELEMENTS)]
    return counts


def accumulate(accumulators, counts):
    for index, count in enumerate(counts):
        accumulators[index] = (accumulators[index] + count) & 0xFFFFFFFF


# calibration

def normalizer(dumps, width):
    total = dumps * dump_length(width)
    shift = max(0, total.bit_length() - 16)
    return shift, (1 << 32) // (total >> shift)


def normalize(accumulator, shift, reciprocal):
    return min(((accumulator >> shift) * reciprocal >> 16) - 32768, 32767)


def arcsine_correction(value):
    square = value * value >> 15
    inner = (1177 * square >> 15) - 10520
    outer = (inner * square >> 15) + 25728
    return sat16(outer * value >> 14)


def complex_gain(gain, real, imaginary):
    gain_real = signed16(gain)
    gain_imaginary = signed16(gain >> 16)
    return (
        sat16((gain_real * real - gain_imaginary * imaginary) >> 14),
        sat16((gain_real * imaginary + gain_imaginary * real) >> 14),
    )


def remove_offsets(accumulators, dumps, width):
    shift, reciprocal = normalizer(dumps, width)
    normalized = [normalize(value, shift, reciprocal) for value in accumulators]
    mean_i = normalized[256:272]
    mean_q = normalized[272:288]
    same = [sat16(normalized[b] - (mean_i[i] * mean_i[j] >> 15)) for b, (i, j) in enumerate(BASELINE_PAIRS)]
    cross = [sat16(normalized[120 + b] - (mean_q[i] * mean_i[j] >> 15)) for b, (i, j) in enumerate(BASELINE_PAIRS)]
    element = [sat16(normalized[240 + e] - (mean_i[e] * mean_q[e] >> 15)) for e in range(ELEMENTS)]
    return same, cross, element


def calibrate(accumulators, dumps, width, gains, cal):
    same, cross, element = remove_offsets(accumulators, dumps, width)
    vector = []
    for word in range(WORDS):
        if word < BASELINES:
            real, imaginary = same[word], cross[word]
        else:
            real, imaginary = element[2 * (word - BASELINES)], element[2 * (word - BASELINES) + 1]
        vector += complex_gain(gains[WORDS * cal + word], arcsine_correction(real), arcsine_correction(imaginary))
    return vector


def image(matrix, vector):
    return [sat16(sum(coefficient * value for coefficient, value in zip(row, vector)) >> 15) for row in matrix]


# downlink frames

def encode_frame(kind, **fields):
    body = bytearray()
    for name, size, *items in FRAME_LAYOUTS[kind]:
        if name == 'type':
            body.append(kind)
        elif items:
            values = fields[name]
            if len(values) != items[0]:
                raise ValueError(f'{name} holds {len(values)} values, not {items[0]}')
            for value in values:
                body += (value & (1 << 8 * size) - 1).to_bytes(size, 'big')
        else:
            body += fields[name].to_bytes(size, 'big')
    return bytes(body + bytes([crc8(body)]))


def decode_frame(data):
    kind = data[0]
    if kind not in FRAME_LAYOUTS:
        raise ValueError(f'unknown frame type 0x{kind:02X}')
    fields = {}
    position = 0
    for name, size, *items in FRAME_LAYOUTS[kind]:
        if items:
            values = []
            for _ in range(items[0]):
                values.append(signed16(int.from_bytes(data[position:position + size], 'big')))
                position += size
            fields[name] = values
        else:
            fields[name] = int.from_bytes(data[position:position + size], 'big')
            position += size
    if len(data) != position + 1:
        raise ValueError(f'frame 0x{kind:02X} has {len(data)} bytes, not {position + 1}')
    if crc8(data[:position]) != data[position]:
        raise ValueError(f'frame 0x{kind:02X} fails its CRC')
    return fields


def frame_length(kind):
    return 1 + sum(size * (items[0] if items else 1) for name, size, *items in FRAME_LAYOUTS[kind])


def frame_flags(cal, state, width):
    return cal | (4 | state) << 1 | width << 4


# chip

class Chip:

    def __init__(self, width=7):
        self.width = width
        self.length = dump_length(width)
        self.gains = [None] * GAIN_ENTRIES
        self.matrix = [[None] * VALUES for _ in range(PIXELS)]

        # The header's cycle counts are the chip's, not derived here. The chip sends a
        # snapshot_delay of 5 or 6, by the phase of dl_clk at the capture.
        self.readout_latency_cycles = 7
        self.readout_cycles = 295
        self.image_cycles = 8192
        self.snapshot_delay = 5
        self.reset()

    def reset(self):
        self.registers = reset_registers(self.width)
        self.loaded = dict(self.registers)
        self.settings = configuration(self.loaded)
        self.shadow = None
        self.shadow_edge = 0
        self.edges = 0
        self.uplink_errors = 0
        self.config_rejects = 0
        self.clear_sample_path()

    def clear_sample_path(self):
        self.running = False
        self.fe_ctrl = 0
        self.word = None
        self.armed = False
        self.phase = 0
        self.integration = 0
        self.integrations = 0
        self.buffer = []

    # uplink side

    def receive(self, nibbles):
        packet = decode_packet(nibbles)
        if packet is None:
            self.uplink_errors = min(COUNTER_LIMIT, self.uplink_errors + 1)
            return []
        kind, address, data = packet
        if kind == REGISTER_WRITE:
            self.write_register(address, data & 0xFFFFFFFF)
        elif kind == GAIN_WRITE:
            self.gains[address] = data & 0xFFFFFFFF
        elif kind == MATRIX_WRITE:
            row, word = divmod(address, 64)
            for position in range(4):
                self.matrix[row][4 * word + position] = signed16(data >> 16 * position)
        elif address == RESTART:
            self.restart()
        elif address == ARM_SNAPSHOT:
            self.armed = True
        elif address == CLEAR_COUNTERS:
            self.uplink_errors = 0
            self.config_rejects = 0
        else:
            return [Frame(STATUS_FRAME, self.edges, self.status_frame())]
        return []

    def write_register(self, address, value):
        value &= REGISTER_MASKS[address]
        if address == INT_LENGTH:
            minimum, maximum = int_length_bounds(self.width)
            if not minimum <= value <= maximum:
                self.config_rejects = min(COUNTER_LIMIT, self.config_rejects + 1)
                return
        self.registers[address] = value
        self.request_load()

    # a later write replaces a load that still waits, so the last value written applies
    def request_load(self, forced=False):
        if forced or self.shadow is not None or self.registers != self.loaded:
            self.shadow = dict(self.registers)
            self.shadow_edge = self.edges

    def restart(self):
        self.clear_sample_path()
        self.request_load(forced=True)

    def status_frame(self):
        schedule = self.registers[NOISE_SCHEDULE]
        return encode_frame(
            STATUS_FRAME,
            width=self.width << 4,
            uplink_errors=self.uplink_errors,
            config_rejects=self.config_rejects,
            control=self.registers[CONTROL],
            int_length=self.registers[INT_LENGTH],
            cal_period=schedule & 0xFFFF,
            states=(schedule >> 20 & 3) << 4 | schedule >> 16 & 3,
            guard=self.registers[GUARD],
            integrations=self.integrations & 0xFFFF,
        )

    # sample side

    def take_load(self):
        self.loaded = self.shadow
        self.settings = configuration(self.loaded)
        self.shadow = None

    def begin_integration(self):
        settings = self.settings
        self.cal = int(settings.cal_period != 0 and self.phase == settings.cal_period - 1)
        self.state = settings.cal_state if self.cal else settings.obs_state
        self.dumps = settings.int_length
        self.position = 0
        self.accumulators = [0] * COUNTS
        self.buffer = []

    # one call per rising edge of rx_clk; core_clk cycles are not modelled
    def edge(self, sample):
        self.edges += 1
        self.word = None
        if not self.running:
            if self.shadow is not None:
                self.take_load()
                if self.settings.run:
                    self.running = True
                    self.phase = 0
                    self.begin_integration()
                    self.fe_ctrl = 4 | self.state
                    self.discard = 1 + self.settings.guard
            return []
        if self.discard:
            self.discard -= 1
            return []

        dump, offset = divmod(self.position, self.length)
        self.position += 1
        self.buffer.append(sample)
        dump_end = offset == self.length - 1
        flags = dump_end | (dump == 0) << 1 | (dump == self.dumps - 1) << 2 | self.cal << 3 | (4 | self.state) << 4
        self.word = (sample_word(sample), flags)
        if not dump_end:
            return []

        frames = []
        if self.armed:
            self.armed = False
            data = encode_frame(SNAPSHOT_FRAME, word_flags=flags, samples=self.word[0], snapshot_delay=self.snapshot_delay)
            frames.append(Frame(SNAPSHOT_FRAME, self.edges, data))
        accumulate(self.accumulators, correlate(self.buffer))
        self.buffer = []
        if dump == self.dumps - 1:
            frames += self.end_integration()
        return frames

    def end_integration(self):
        flags = frame_flags(self.cal, self.state, self.width)
        number = self.integration & 0xFFFF
        frames = []

        # visibility and image frames
        vector = None
        if None not in self.gains[WORDS * self.cal:WORDS * (self.cal + 1)]:
            vector = calibrate(self.accumulators, self.dumps, self.width, self.gains, self.cal)
            data = encode_frame(
                VISIBILITY_FRAME,
                flags=flags,
                integration=number,
                dumps=self.dumps,
                readout_latency_cycles=self.readout_latency_cycles,
                readout_cycles=self.readout_cycles,
                uplink_errors=self.uplink_errors,
                config_rejects=self.config_rejects,
                vector=vector,
            )
            frames.append(Frame(VISIBILITY_FRAME, self.edges, data))
        else:
            frames.append(Frame(VISIBILITY_FRAME, self.edges, None))
        if vector is not None and all(None not in row for row in self.matrix):
            data = encode_frame(IMAGE_FRAME, flags=flags, integration=number, image_cycles=self.image_cycles, pixels=image(self.matrix, vector))
            frames.append(Frame(IMAGE_FRAME, self.edges, data))
        else:
            frames.append(Frame(IMAGE_FRAME, self.edges, None))
        self.integration += 1
        self.integrations += 1

        # schedule and load at the boundary
        period = self.settings.cal_period
        self.phase = 0 if self.phase >= period - 1 else self.phase + 1
        # A write lands somewhere between two edges, so take the load only from the
        # fifth edge on, the first one that is surely 4 rx_clk cycles after it.
        if self.shadow is not None and self.edges - self.shadow_edge >= 5:
            self.take_load()
        if not self.settings.run:
            self.running = False
            self.fe_ctrl = 0
            return frames
        state = self.state
        self.begin_integration()
        self.discard = 0
        if self.state != state:
            self.fe_ctrl = 4 | self.state
            self.discard = 1 + self.settings.guard
        return frames


def simulate(samples, registers, width=7, gains=None, matrix=None, arm_at=None):
    chip = Chip(width)
    if gains is not None:
        chip.gains = list(gains)
    if matrix is not None:
        chip.matrix = [list(row) for row in matrix]
    frames = []
    for address in sorted(registers, key=lambda address: address == CONTROL):
        frames += chip.receive(register_write(address, registers[address]))
    for _ in range(len(registers) + 1):
        if chip.running:
            break
        frames += chip.edge(None)
    if not chip.running:
        raise ValueError('the configuration does not start a run')
    for index, sample in enumerate(samples):
        if index == arm_at:
            frames += chip.receive(command(ARM_SNAPSHOT))
        frames += chip.edge(sample)
    return frames
