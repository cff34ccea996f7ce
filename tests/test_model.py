import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))

import frieze_model as model

UNITY_GAINS = [16384] * model.GAIN_ENTRIES
ZERO_MATRIX = [[0] * model.VALUES for _ in range(model.PIXELS)]


def remainder(message):
    dividend = int.from_bytes(message, 'big') << 8
    while dividend.bit_length() > 8:
        dividend ^= 0x107 << dividend.bit_length() - 9
    return dividend


def random_samples(count, seed, probability=0.5):
    generator = random.Random(seed)

    def bits():
        return sum((generator.random() < probability) << element for element in range(model.ELEMENTS))

    return [(bits(), bits()) for _ in range(count)]


def first_vector(samples, width, **registers):
    settings = {model.INT_LENGTH: model.int_length_bounds(width)[0], model.CONTROL: 1}
    settings.update(registers)
    frames = model.simulate(samples, settings, width, gains=UNITY_GAINS)
    visibility = [frame for frame in frames if frame.kind == model.VISIBILITY_FRAME]
    return model.decode_frame(visibility[0].data)['vector']


def test_crc8_known_answers():
    assert model.crc8(b'') == 0
    assert model.crc8(bytes(range(0x31, 0x3A))) == 0xF4

    # x^8 mod (x^8 + x^2 + x + 1) is x^2 + x + 1
    assert model.crc8(b'\x01') == 0x07

    generator = random.Random(7)
    for length in range(1, 24):
        message = bytes(generator.randrange(256) for _ in range(length))
        assert model.crc8(message) == remainder(message)


def test_arcsine_polynomial_accuracy():
    worst = max(
        abs(model.arcsine_correction(value) / 32768 - math.sin(math.pi * value / 65536))
        for value in range(-32768, 32768)
    )
    assert worst < 2e-4


def test_counts_of_a_short_dump():
    samples = random_samples(37, seed=3)
    counts = model.correlate(samples)

    def bit(value, element):
        return value >> element & 1

    expected = []
    for i, j in model.BASELINE_PAIRS:
        expected.append(sum(bit(s[0], i) == bit(s[0], j) for s in samples))
    for i, j in model.BASELINE_PAIRS:
        expected.append(sum(bit(s[1], i) == bit(s[0], j) for s in samples))
    expected += [sum(bit(s[0], e) == bit(s[1], e) for s in samples) for e in range(16)]
    expected += [sum(bit(s[0], e) for s in samples) for e in range(16)]
    expected += [sum(bit(s[1], e) for s in samples) for e in range(16)]
    assert counts == expected
    assert model.baseline(0, 1) == 0 and model.baseline(1, 2) == 15 and model.baseline(14, 15) == 119


def test_uncorrelated_bits_give_zero():
    vector = first_vector(random_samples(4000, seed=11), 8)
    assert max(abs(value) for value in vector) < 3300


def test_identical_bits_give_full_scale():
    generator = random.Random(5)
    samples = [(generator.getrandbits(1) * 0xFFFF, generator.getrandbits(1) * 0xFFFF) for _ in range(4000)]
    vector = first_vector(samples, 8)
    assert all(vector[2 * b] >= 32700 for b in range(model.BASELINES))
    assert all(abs(vector[2 * b + 1]) < 3300 for b in range(model.BASELINES))


def test_opposite_bits_give_negative_full_scale():
    generator = random.Random(6)
    samples = []
    for _ in range(4000):
        in_phase = generator.getrandbits(1) * 0x00FF
        samples.append((in_phase | (in_phase ^ 0xFF) << 8, generator.getrandbits(16)))
    vector = first_vector(samples, 8)
    for b, (i, j) in enumerate(model.BASELINE_PAIRS):
        if i < 8 <= j:
            assert vector[2 * b] <= -32700
        else:
            assert vector[2 * b] >= 32700


def test_offset_removal_of_biased_bits():
    samples = random_samples(4000, seed=12, probability=0.8)
    vector = first_vector(samples, 8)
    assert max(abs(value) for value in vector) < 3300

    dumps = model.int_length_bounds(8)[0]
    accumulators = [0] * model.COUNTS
    for dump in range(dumps):
        model.accumulate(accumulators, model.correlate(samples[dump * 255 + 1:(dump + 1) * 255 + 1]))
    shift, reciprocal = model.normalizer(dumps, 8)
    assert model.normalize(accumulators[0], shift, reciprocal) > 8000


def test_int_length_bounds_follow_the_table():
    table = {7: (29, 16777215), 8: (15, 16777215), 9: (8, 8405024), 10: (4, 4198404)}
    for width, bounds in table.items():
        assert model.int_length_bounds(width) == bounds

        chip = model.Chip(width)
        minimum, maximum = bounds
        for value in (minimum - 1, maximum + 1, 0):
            chip.receive(model.register_write(model.INT_LENGTH, value))
        assert chip.config_rejects == 3 and chip.registers[model.INT_LENGTH] == minimum
        chip.receive(model.register_write(model.INT_LENGTH, maximum))
        assert chip.config_rejects == 3 and chip.registers[model.INT_LENGTH] == maximum


def test_frame_byte_counts():
    for width in range(7, 11):
        dumps = model.int_length_bounds(width)[0]
        length = model.dump_length(width)
        samples = random_samples(dumps * length + 1, seed=width)
        registers = {model.INT_LENGTH: dumps, model.CONTROL: 1}
        frames = model.simulate(samples, registers, width, gains=UNITY_GAINS, matrix=ZERO_MATRIX, arm_at=length + 5)
        chip = model.Chip(width)
        frames += chip.receive(model.command(model.SEND_STATUS))

        lengths = {frame.kind: len(frame.data) for frame in frames}
        assert lengths == {0xA1: 527, 0xA2: 135, 0xA3: 8, 0xA4: 18}
        for frame in frames:
            assert model.frame_length(frame.kind) == len(frame.data)
            model.decode_frame(frame.data)

        visibility = model.decode_frame(frames[1].data)
        assert visibility['flags'] == width << 4 | 0b1000 and visibility['dumps'] == dumps
        snapshot = model.decode_frame(frames[0].data)
        assert snapshot['word_flags'] == 0b1000001
        assert snapshot['samples'] == model.sample_word(samples[2 * length])


def test_imaging_single_coefficients():
    matrix = [row[:] for row in ZERO_MATRIX]
    matrix[5][17] = -32768
    matrix[9][40] = 16384
    matrix[63][255] = 32767
    vector = [0] * model.VALUES
    vector[17] = 1234
    vector[40] = -7
    vector[255] = 1000
    pixels = model.image(matrix, vector)
    assert pixels[5] == -1234
    assert pixels[9] == -4
    assert pixels[63] == 999
    assert pixels.count(0) == 61

    vector[17] = -32768
    assert model.image(matrix, vector)[5] == 32767


def test_uplink_validity_and_counters():
    chip = model.Chip(8)
    good = model.register_write(model.GUARD, 9)
    bad_crc = good[:-1] + [good[-1] ^ 1]
    void = [
        good[:-1], good + [0], bad_crc,
        model.packet_nibbles(model.packet_bytes(5, 0, 0)),
        model.register_write(4, 1),
        model.gain_write(256, 1, 1),
        model.packet_nibbles(model.packet_bytes(model.MATRIX_WRITE, 4096, 0)),
        model.command(0), model.command(5),
    ]
    for nibbles in void:
        assert chip.receive(nibbles) == []
    assert chip.uplink_errors == len(void) and chip.registers[model.GUARD] == 0

    chip.receive(good)
    chip.receive(model.register_write(model.NOISE_SCHEDULE, 0xFFFFFFFF))
    chip.receive(model.gain_write(3, -2, 5))
    chip.receive(model.matrix_write(2, 7, [1, -1, 300, -32768]))
    assert chip.gains[3] == 0x0005FFFE
    assert chip.matrix[2][28:32] == [1, -1, 300, -32768]

    status = model.decode_frame(chip.receive(model.command(model.SEND_STATUS))[0].data)
    assert status['width'] == 0x80 and status['guard'] == 9
    assert status['cal_period'] == 0xFFFF and status['states'] == 0x33
    assert status['uplink_errors'] == len(void) and status['int_length'] == 15

    chip.uplink_errors = 65534
    chip.receive(bad_crc)
    chip.receive(bad_crc)
    assert chip.uplink_errors == 65535
    chip.receive(model.command(model.CLEAR_COUNTERS))
    assert chip.uplink_errors == 0 and chip.config_rejects == 0


def test_schedule_guard_and_restart():
    width = 7
    dumps = model.int_length_bounds(width)[0]
    length = dumps * 127
    chip = model.Chip(width)
    chip.gains = list(UNITY_GAINS)
    for address, value in ((model.INT_LENGTH, dumps), (model.NOISE_SCHEDULE, 0x210003), (model.GUARD, 5)):
        chip.receive(model.register_write(address, value))
    chip.receive(model.register_write(model.CONTROL, 1))
    for _ in range(3):
        if not chip.running:
            chip.edge(None)
    assert chip.running and chip.fe_ctrl == 0b101

    samples = random_samples(4 * length + 18, seed=8)
    frames = []
    discarded = []
    for sample in samples:
        frames += chip.edge(sample)
        if chip.word is None:
            discarded.append(len(frames) // 2)
    flags = [model.decode_frame(frame.data)['flags'] for frame in frames if frame.kind == model.VISIBILITY_FRAME]
    assert flags == [0x7A, 0x7A, 0x7D, 0x7A]
    assert discarded == [0] * 6 + [2] * 6 + [3] * 6
    assert chip.fe_ctrl == 0b101

    chip.receive(model.command(model.RESTART))
    assert chip.fe_ctrl == 0 and chip.integrations == 0
    chip.edge(None)
    assert chip.running and chip.fe_ctrl == 0b101
    frames = []
    for sample in samples[:length + 6]:
        frames += chip.edge(sample)
    assert model.decode_frame(frames[0].data)['integration'] == 0


def test_writes_in_one_integration_apply_together():
    width = 7
    dumps = model.int_length_bounds(width)[0]
    length = dumps * 127
    chip = model.Chip(width)
    chip.gains = list(UNITY_GAINS)
    for address, value in ((model.INT_LENGTH, dumps), (model.NOISE_SCHEDULE, 0x10000), (model.GUARD, 0)):
        chip.receive(model.register_write(address, value))
    chip.receive(model.register_write(model.CONTROL, 1))
    for _ in range(3):
        if not chip.running:
            chip.edge(None)
    assert chip.running and chip.fe_ctrl == 0b101
    samples = iter(random_samples(4 * length, seed=11))

    # GUARD and then a new state, both written mid-integration
    for _ in range(length // 2):
        chip.edge(next(samples))
    chip.receive(model.register_write(model.GUARD, 4))
    chip.receive(model.register_write(model.NOISE_SCHEDULE, 0x20000))
    states = []
    for _ in range(length):
        chip.edge(next(samples))
        states.append((chip.fe_ctrl, chip.word is None))
    change = next(index for index, (fe_ctrl, _) in enumerate(states) if fe_ctrl != 0b101)
    # the edge that ends the integration still pairs its last sample, then 1 + GUARD are discarded
    assert states[change + 1:change + 7] == [(0b110, True)] * 5 + [(0b110, False)]

    # CONTROL 0 and then 1 in one integration
    chip.receive(model.register_write(model.CONTROL, 0))
    chip.receive(model.register_write(model.CONTROL, 1))
    fe_ctrl = []
    for _ in range(length):
        chip.edge(next(samples))
        fe_ctrl.append(chip.fe_ctrl)
    assert 0 not in fe_ctrl
