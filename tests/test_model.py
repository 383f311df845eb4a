import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import cases, codeblock, decoder, encoder, schedule, stream, transform, vst  # noqa: E402
from model.codeblock import stripe_blocks  # noqa: E402


def good_config():
    return encoder.natural_config()


def frame(rng, count, config=None, sections=stream.SECTIONS):
    return stream.frame_packets(cases.random_stripes(rng, count), config, sections)


def beats(packets):
    return stream.stream_beats(packets)


def single_frame_output(stripes, config):
    return decoder.run(beats(stream.frame_packets(stripes, config))).output


# code-block coding

@pytest.mark.parametrize("band", range(10))
def test_codeblock_round_trip(band):
    rng = random.Random(band)
    for _ in range(200):
        planes = rng.randrange(0, 9)
        size = codeblock.block_size(band)
        q = [rng.randrange(1 << planes) if rng.random() < 0.4 else 0 for _ in range(size)]
        signs = [rng.randrange(2) for _ in range(size)]
        words = codeblock.encode(q, signs, planes, band)
        trace = []
        decoded, decoded_signs = codeblock.decode(words, len(words), planes, band, trace)
        assert decoded == q
        assert [s if v else 0 for s, v in zip(signs, q)] == [s if v else 0 for s, v in zip(decoded_signs, q)]
        assert all(bits <= 9 for _, _, bits in trace)
        assert len(trace) == planes * codeblock.block_columns(band)


def test_bits_past_payload_read_as_zero():
    rng = random.Random(7)
    for _ in range(100):
        band, index, planes, payload = encoder.random_block(rng, 7, 0, rng.randrange(1, 9))
        trimmed = list(payload)
        while trimmed and trimmed[-1] == 0:
            trimmed.pop()
        assert codeblock.decode(payload, len(payload), planes, band) == codeblock.decode(trimmed, len(trimmed), planes, band)


def test_virus_payload_fits():
    rng = random.Random(3)
    for band, index in stripe_blocks():
        _, _, planes, payload = encoder.virus_block(rng, band, index)
        assert planes == 8
        assert len(payload) <= codeblock.MAX_BLOCK_WORDS


def test_column_geometry_covers_every_coefficient():
    for band in range(10):
        seen = set()
        for index in range(codeblock.band_blocks(band)):
            seen.update(codeblock.block_positions(band, index))
        assert seen == {(c, r) for c in range(codeblock.band_width(band)) for r in range(codeblock.band_height(band))}


def test_dequantizer():
    assert codeblock.dequantize(0, 1, 3, 5) == 0
    assert codeblock.dequantize(3, 0, 2, 1) == 13
    assert codeblock.dequantize(3, 1, 2, 1) == -13
    assert codeblock.dequantize(255, 0, 15, 0) == 32767
    assert codeblock.dequantize(255, 1, 15, 0) == -32768
    assert codeblock.dequantize(1, 1, 0, 65535) == -32768


# transform

def test_transform_round_trip():
    rng = random.Random(11)
    for _ in range(10):
        image = [[rng.randrange(-4000, 4000) for _ in range(256)] for _ in range(8)]
        bands = transform.forward(image)
        assert all(abs(v) < 32768 for band in bands for row in band for v in row)
        assert transform.inverse(bands) == image


def test_inverse_transform_saturates():
    bands = transform.zero_bands()
    for band in (0, 1, 4, 7):
        for row in bands[band]:
            for c in range(len(row)):
                row[c] = 32767 if c % 2 else -32768
    image = transform.inverse(bands)
    assert all(-32768 <= v <= 32767 for row in image for v in row)


# band buffer

def test_bank_fill_per_stripe():
    rng = random.Random(5)
    writes = []
    for band, index in stripe_blocks():
        values = [rng.randrange(-100, 100) for _ in range(codeblock.block_size(band))]
        block = codeblock.block_writes(band, index, values)
        for group in codeblock.block_word_groups(band, index):
            assert len({codeblock.word_bank(band, row, column) for row, column in group}) == len(group)
        writes.extend(block)
    places = [(bank, address) for bank, address, _, _ in writes]
    assert len(places) == 512 and len(set(places)) == 512
    for bank in range(4):
        assert sum(1 for b, _ in places if b == bank) == codeblock.BANK_WORDS


def test_detail_words_in_different_banks():
    for bands, rows, columns in (((7, 8, 9), 4, 32), ((4, 5, 6), 2, 16), ((0, 1, 2, 3), 1, 8)):
        for row in range(rows):
            for column in range(columns):
                banks = {codeblock.word_bank(band, row, column) for band in bands}
                assert len(banks) == len(bands)


def test_lane_writes_place_coefficients():
    rng = random.Random(9)
    for band, index in stripe_blocks():
        q = [rng.randrange(256) for _ in range(codeblock.block_size(band))]
        signs = [rng.randrange(2) for _ in q]
        words = codeblock.encode(q, signs, 8, band)
        writes = codeblock.lane_writes(band, index, words, len(words), 8, 1, 0)
        values = {}
        for bank, address, written_band, word in writes:
            assert written_band == band
            values[(bank, address)] = codeblock.unpack_word(word)
        for (column, row), value, sign in zip(codeblock.block_positions(band, index), q, signs):
            place = (codeblock.word_bank(band, row, column // 4), codeblock.word_address(band, row, column // 4))
            assert values[place][column % 4] == codeblock.dequantize(value, sign, 1, 0)


# decoder on the committed cases

CASE_NAMES = ("workload", "stalls", "planes", "errors", "saturation", "frames", "reset_a", "reset_b", "random", "phase",
              "phase_errors", "ceiling", "ceiling_errors", "config_early", "config_between")


@pytest.fixture(scope="module")
def generated():
    return cases.all_cases()


def read_hex(name, kind):
    with open(os.path.join(cases.CASE_DIRECTORY, f"{name}.{kind}.hex")) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(generated, name):
    case_beats = generated[name]
    assert read_hex(name, "stream") == [(int(last) << 64) | data for data, last in case_beats]
    model = decoder.run(case_beats)
    expected = [(end << 33) | (start << 32) | data for data, start, end in model.output]
    assert read_hex(name, "pixels") == expected
    assert read_hex(name, "count") == [len(case_beats), len(model.output), model.errors, model.stripe_count]
    assert len(model.output) == 1024 * model.stripe_count
    assert sum(start for _, start, _ in model.output) <= model.stripe_count


def test_case_sizes(generated):
    for case_beats in generated.values():
        model = decoder.run(case_beats)
        assert max(1024 * model.stripe_count, 1.25 * len(case_beats)) < 50000


def test_error_case_count():
    case, count = cases.errors()
    assert decoder.run(case["errors"]).errors == count


def test_saturation_reaches_every_clip(generated, monkeypatch):
    clipped = {"dequantizer": 0, "lifting": 0, "low": 0, "high": 0}
    original = codeblock.saturate

    def counting(value):
        if value != original(value):
            clipped["lifting"] += 1
        return original(value)

    monkeypatch.setattr(transform, "saturate", counting)
    model = decoder.run(generated["saturation"])
    for data, _, _ in model.output:
        for pixel in (data & 0xFFFF, data >> 16):
            clipped["low"] += pixel == 0
            clipped["high"] += pixel == 65535
    config = stream.Config()
    config.shifts = [15, 12, 12, 12, 9, 9, 9, 6, 6, 6]
    clipped["dequantizer"] = sum(abs(codeblock.dequantize(255, 0, s, 0)) != (255 << s) for s in config.shifts)
    assert all(clipped.values()), clipped


def test_workload_frames_differ_in_every_field():
    first, second = cases.workload_configs(random.Random(101))
    for name in ("shifts", "offsets", "a", "b", "c", "black"):
        assert all(x != y for x, y in zip(getattr(first, name), getattr(second, name)))
    assert first.virus == second.virus == 1


# error rules

def test_truncated_block_completes_stripe():
    rng = random.Random(21)
    config = good_config()
    stripe = cases.random_stripes(rng, 1)[0]
    stripe[5] = encoder.virus_block(rng, *stripe[5][:2])
    packets = stream.config_packets(config) + [stream.frame_packet(1), stream.stripe_packet()]
    for block in stripe[:5]:
        packets.append(stream.block_packet(*block))
    packets.append(stream.block_packet(*stripe[5])[:4])
    model = decoder.run(beats(packets))
    assert model.errors == 1 and model.stripe_count == 1

    # same as the stripe with the received words padded and every later block empty
    band, index, planes, payload = stripe[5]
    padded = [block for block in stripe[:5]] + [(band, index, planes, payload[:3] + [0] * (len(payload) - 3))]
    padded += [(b, i, 0, []) for b, i in stripe_blocks()[6:]]
    assert model.output == single_frame_output([padded], config)


def test_oversized_block_keeps_payload_and_skips_to_last():
    rng = random.Random(22)
    config = good_config()
    stripe = cases.random_stripes(rng, 1)[0]
    packets = stream.config_packets(config) + [stream.frame_packet(1), stream.stripe_packet()]
    for block in stripe[:3]:
        packets.append(stream.block_packet(*block))
    packet = stream.block_packet(*stripe[3])
    words = beats([packet + [stream.frame_packet(1)[0], 0]])
    words = [(data, False) for data, _ in words[:-1]] + [words[-1]]
    model = decoder.run(beats(packets) + words + beats(frame(rng, 1)))
    assert model.errors == 1 and model.stripe_count == 2
    filled = stripe[:4] + [(b, i, 0, []) for b, i in stripe_blocks()[4:]]
    assert model.output[:1024] == single_frame_output([filled], config)


def test_each_error_event_pulses_once():
    rng = random.Random(23)
    config = good_config()
    start = stream.config_packets(config)

    # frame header meeting an unfinished frame
    packets = start + [stream.frame_packet(2)] + cases.stripes_packets(cases.random_stripes(rng, 1)) + frame(rng, 1)
    model = decoder.run(beats(packets))
    assert (model.errors, model.stripe_count) == (1, 2)

    # incomplete configuration
    model = decoder.run(beats(stream.config_packets(config, (0, 1, 2)) + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (1, 0)

    # stray packets outside a frame: one pulse, then discarding
    packets = start + cases.stripes_packets(cases.random_stripes(rng, 2)) + frame(rng, 1)
    model = decoder.run(beats(packets))
    assert (model.errors, model.stripe_count) == (1, 1)

    # a malformed configuration packet while discarding still pulses, and its section is missing
    # until it is received again, so the next frame header is rejected
    bad = stream.config_packet(config, 1)[:2]
    packets = start + [[stream.header(9, 0)]] + [bad] + frame(rng, 1)
    model = decoder.run(beats(packets))
    assert (model.errors, model.stripe_count) == (3, 0)
    packets = start + [[stream.header(9, 0)]] + [bad] + [stream.config_packet(config, 1)] + frame(rng, 1)
    model = decoder.run(beats(packets))
    assert (model.errors, model.stripe_count) == (2, 1)


def test_fabric_reset_rules():
    rng = random.Random(24)
    config = good_config()
    good = beats(frame(rng, 2, config))
    header = next(n for n, (data, _) in enumerate(good) if stream.header_type(data) == stream.TYPE_FRAME)

    # mid-stripe: the open stripe leaves in full, one pulse
    cut = header + 1 + 40
    model = decoder.run(good[:cut] + good, flushes=(cut,))
    assert model.errors == 1 and model.stripe_count == 3
    assert model.output[1024:] == decoder.run(good).output

    # after the configuration but before its frame header: the header is rejected
    stream_beats = good[:header] + good[header:] + good
    model = decoder.run(stream_beats, flushes=(header,))
    assert model.errors == 1 and model.output == decoder.run(good).output

    # while idle: no pulse
    model = decoder.run(good + good, flushes=(len(good),))
    assert model.errors == 0 and model.stripe_count == 4

    # twice between a frame header and its first stripe
    model = decoder.run(good[:header + 1] + good[:header + 1] + good, flushes=(header + 1, 2 * header + 2))
    assert model.errors == 2 and model.output == decoder.run(good).output


def test_core_reset_restarts():
    rng = random.Random(25)
    good = beats(frame(rng, 1, good_config()))
    model = decoder.run(good[:100] + good, core_resets=(100,))
    assert model.errors == 0 and model.output == decoder.run(good).output
    model = decoder.run(good[:100] + good[20:], core_resets=(100,))
    assert model.errors == 1 and model.stripe_count == 0


# configuration sets

def test_settings_persist_without_configuration():
    rng = random.Random(31)
    config = good_config()
    stripes = cases.random_stripes(rng, 2)
    packets = stream.frame_packets(stripes[:1], config) + stream.frame_packets(stripes[1:], None)
    model = decoder.run(beats(packets))
    assert model.output[1024:] == single_frame_output(stripes[1:], config)[:1024]
    assert model.output[1024][1] == 1


def test_partial_configuration_copies_current_set():
    rng = random.Random(32)
    config = good_config()
    changed = config.copy()
    changed.black = [900, 901, 902, 903]
    stripes = cases.random_stripes(rng, 2)
    packets = stream.frame_packets(stripes[:1], config)
    packets += stream.config_packets(changed, (stream.SECTION_CHANNEL,)) + stream.frame_packets(stripes[1:], None)
    model = decoder.run(beats(packets))
    assert model.output[1024:] == single_frame_output(stripes[1:], changed)


def test_configuration_inside_frame_waits_for_next_frame():
    rng = random.Random(33)
    config = good_config()
    changed = config.copy()
    changed.shifts = [1] * 10
    changed.black = [7] * 4
    stripes = cases.random_stripes(rng, 3)
    first = stream.frame_packets(stripes[:2], config)
    packets = first[:10] + stream.config_packets(changed, (0, 2)) + first[10:]
    packets += stream.frame_packets(stripes[2:], None)
    model = decoder.run(beats(packets))
    assert model.output[:2048] == single_frame_output(stripes[:2], config)
    assert model.output[2048:] == single_frame_output(stripes[2:], changed)


def test_frame_tags_alternate_only_with_configuration():
    rng = random.Random(34)
    config = good_config()
    packets = frame(rng, 1, config) + frame(rng, 1) + frame(rng, 1, config, (3,)) + frame(rng, 1, config, (3,))
    assert decoder.run(beats(packets)).tags == [1, 1, 0, 1]


# encoder, VST and schedule

def test_natural_content_reconstructs_closely():
    rng = random.Random(41)
    config = encoder.natural_config()
    pixels = encoder.natural_stripe(rng, 0)
    output = single_frame_output([encoder.encode_stripe(pixels, config)], config)
    error = 0
    for y in range(8):
        for k in range(128):
            data = output[128 * y + k][0]
            error += abs((data & 0xFFFF) - pixels[y][2 * k]) + abs((data >> 16) - pixels[y][2 * k + 1])
    assert error / 2048 < 200


def test_forward_vst_is_monotonic():
    for a, b, c, black in ((65535, 256, 0, 64), (30000, 128, -100, 200), (1000, -50, 0, 100)):
        previous = -40000
        for pixel in range(0, 65536, 61):
            x = vst.forward(pixel, a, b, c, black)
            assert x >= previous
            previous = x


def test_schedule_meets_stripe_period():
    workload = cases.workload()["workload"]
    assert max(schedule.periods(schedule.run(workload, 5))) <= 1150


# Bayer phase

PHASES = ((0, 0), (1, 0), (0, 1), (1, 1))


def flat_config(column_phase, row_phase):
    """Zero gain and offset, so that every pixel is its channel's black level."""
    config = stream.Config()
    config.shifts = [3] * 10
    config.black = [1000, 2000, 3000, 4000]
    config.column_phase = column_phase
    config.row_phase = row_phase
    return config


def pixel_grid(output):
    """Stripe pixels by row and column from 1,024 beats."""
    grid = []
    for y in range(8):
        row = []
        for beat in output[128 * y:128 * (y + 1)]:
            row += [beat[0] & 0xFFFF, beat[0] >> 16]
        grid.append(row)
    return grid


def test_control_word_carries_phase():
    for virus in (0, 1):
        for column_phase, row_phase in PHASES:
            config = stream.Config(virus=virus, column_phase=column_phase, row_phase=row_phase)
            word = stream.section_payload(config, stream.SECTION_CONTROL)[0]
            assert word == virus | (column_phase << 1) | (row_phase << 2)
            parsed = stream.Config()
            stream.apply_section(parsed, stream.SECTION_CONTROL, [word | 0xFFFF_FFFF_FFFF_FFF8])
            assert (parsed.virus, parsed.column_phase, parsed.row_phase) == (virus, column_phase, row_phase)
            copied = config.copy()
            assert (copied.virus, copied.column_phase, copied.row_phase) == (virus, column_phase, row_phase)


def test_channel_of_each_phase():
    for column_phase, row_phase in PHASES:
        for y in range(8):
            for z in range(256):
                expected = 2 * ((y + row_phase) % 2) + (z + column_phase) % 2
                assert vst.channel(y, z, column_phase, row_phase) == expected
    assert [vst.channel(0, 0, px, py) for px, py in PHASES] == [0, 1, 2, 3]
    assert all(vst.channel(y, z) == 2 * (y % 2) + z % 2 for y in range(2) for z in range(2))


@pytest.mark.parametrize("column_phase, row_phase", PHASES)
def test_phase_selects_black_level(column_phase, row_phase):
    config = flat_config(column_phase, row_phase)
    grid = pixel_grid(single_frame_output([encoder.zero_stripe()], config))
    for y in range(8):
        for z in range(256):
            assert grid[y][z] == config.black[2 * ((y + row_phase) % 2) + (z + column_phase) % 2]


@pytest.mark.parametrize("column_phase, row_phase", PHASES)
def test_phase_round_trip(column_phase, row_phase):
    rng = random.Random(51)
    config = encoder.natural_config()
    config.black = [64, 600, 1200, 1800]
    config.column_phase = column_phase
    config.row_phase = row_phase
    pixels = encoder.natural_stripe(rng, 0)
    grid = pixel_grid(single_frame_output([encoder.encode_stripe(pixels, config)], config))
    error = sum(abs(grid[y][z] - pixels[y][z]) for y in range(8) for z in range(256))
    assert error / 2048 < 200


def test_phase_switches_with_the_set():
    stripes = [encoder.zero_stripe()] * 5
    first = flat_config(1, 0)
    second = flat_config(0, 1)
    second.black = [100, 200, 300, 400]
    packets = stream.frame_packets(stripes[:2], first) + stream.frame_packets(stripes[2:3], second)

    # control alone, then channel terms alone: the phase is copied with the set when it opens
    control = second.copy()
    control.column_phase = 1
    control.row_phase = 1
    packets += stream.frame_packets(stripes[3:4], control, (stream.SECTION_CONTROL,))
    channel = control.copy()
    channel.black = [5, 6, 7, 8]
    packets += stream.frame_packets(stripes[4:5], channel, (stream.SECTION_CHANNEL,))
    model = decoder.run(beats(packets))
    assert model.errors == 0 and model.tags == [1, 1, 0, 1, 0]
    for stripe, config in enumerate((first, first, second, control, channel)):
        expected = single_frame_output([stripes[0]], config)
        assert [beat[0] for beat in model.output[1024 * stripe:1024 * (stripe + 1)]] == [beat[0] for beat in expected]


def test_phase_of_malformed_control_packet():
    rng = random.Random(53)
    config = flat_config(1, 0)
    written = flat_config(0, 1)
    good = flat_config(1, 1)

    # oversized after word 0: the word is written, but the section is missing until it comes again
    oversized = [stream.config_packet(written, stream.SECTION_CONTROL) + [0]]
    packets = stream.config_packets(config) + frame(rng, 1) + oversized
    model = decoder.run(beats(packets))
    other = model.sets[1 - model.current]
    assert (other.column_phase, other.row_phase) == (0, 1)
    assert model.received == [True, True, True, False]
    model = decoder.run(beats(packets + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (2, 1)
    model = decoder.run(beats(packets + frame(rng, 1) + [stream.config_packet(good, stream.SECTION_CONTROL)]
                              + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (2, 2)
    assert pixel_grid(model.output[1024:])[0][:2] == [4000, 3000]

    # wrong length: rejected at the header, nothing written, the section stays received
    wrong = stream.config_packet(written, stream.SECTION_CONTROL)
    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
    model = decoder.run(beats(stream.config_packets(config) + frame(rng, 1) + [wrong + [0]] + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (1, 2)
    assert pixel_grid(model.output[1024:])[0][:2] == [2000, 1000]


def test_phase_cases_depend_on_each_phase_bit(generated, monkeypatch):
    original = vst.channel
    phases = []
    beats_of_stripe = decoder.Stripe.beats

    def recording(self):
        phases.append((self.config.column_phase, self.config.row_phase))
        return beats_of_stripe(self)

    monkeypatch.setattr(decoder.Stripe, "beats", recording)
    for name in ("phase", "phase_errors"):
        phases.clear()
        expected = decoder.run(generated[name]).output
        stripe_phases = list(phases)
        assert name != "phase" or set(stripe_phases) == set(PHASES)
        for bit, ignored in ((0, lambda y, z, px=0, py=0: original(y, z, 0, py)),
                             (1, lambda y, z, px=0, py=0: original(y, z, px, 0))):
            monkeypatch.setattr(vst, "channel", ignored)
            output = decoder.run(generated[name]).output
            monkeypatch.setattr(vst, "channel", original)
            for stripe, phase in enumerate(stripe_phases):
                changed = sum(a[0] != b[0] for a, b in zip(expected[1024 * stripe:1024 * (stripe + 1)],
                                                           output[1024 * stripe:1024 * (stripe + 1)]))
                assert (changed > 256) == (phase[bit] == 1), (name, stripe, phase, bit, changed)


def test_phase_error_case_count():
    case, count = cases.phase_errors()
    assert decoder.run(case["phase_errors"]).errors == count


# pixel ceiling

LEVELS = (65534, 65535, 70000, -300)


def level_config(ceiling, column_phase=0, row_phase=0):
    """Zero gain, so that channel k leaves as LEVELS[k] through the clip."""
    config = flat_config(column_phase, row_phase)
    config.c = [300, 0, 4465, -1300]
    config.black = [level - c for level, c in zip(LEVELS, config.c)]
    config.ceiling = ceiling
    return config


def halves(output):
    return [[beat[0] & 0xFFFF for beat in output], [beat[0] >> 16 for beat in output]]


def test_control_word_carries_ceiling():
    for ceiling in (0, 1):
        for virus in (0, 1):
            config = stream.Config(virus=virus, column_phase=1, ceiling=ceiling)
            word = stream.section_payload(config, stream.SECTION_CONTROL)[0]
            assert word == virus | 2 | (ceiling << 3)
            parsed = stream.Config()
            stream.apply_section(parsed, stream.SECTION_CONTROL, [word | 0xFFFF_FFFF_FFFF_FFF0])
            assert (parsed.virus, parsed.column_phase, parsed.row_phase, parsed.ceiling) == (virus, 1, 0, ceiling)
            assert config.copy().ceiling == ceiling
    assert stream.Config().ceiling == 0


def test_ceiling_of_each_sum():
    for total, clear, ceiling in ((-32768, 0, 0), (-1, 0, 0), (0, 0, 0), (1, 1, 1), (65533, 65533, 65533),
                                  (65534, 65534, 65534), (65535, 65535, 65534), (65536, 65535, 65534),
                                  (98000, 65535, 65534)):
        c = max(min(total, 32767), -32768)
        black = total - c
        assert vst.inverse(0, 0, 0, c, black) == clear
        assert vst.inverse(0, 0, 0, c, black, 0) == clear
        assert vst.inverse(0, 0, 0, c, black, 1) == ceiling


def test_ceiling_clear_keeps_the_clip():
    rng = random.Random(61)
    for _ in range(20000):
        x = rng.randrange(-32768, 32768)
        a = rng.randrange(65536)
        b = rng.randrange(-32768, 32768)
        c = rng.randrange(-32768, 32768)
        black = rng.randrange(65536)
        total = ((a * ((x * x) >> 15)) >> 16) + ((b * x) >> 8) + c + black
        assert vst.inverse(x, a, b, c, black, 0) == min(max(total, 0), 65535)
        assert vst.inverse(x, a, b, c, black, 1) == min(max(total, 0), 65534)


@pytest.mark.parametrize("ceiling", (0, 1))
def test_ceiling_of_each_level_in_each_half(ceiling):
    top = 65535 - ceiling
    expected = [min(max(level, 0), top) for level in LEVELS]
    seen = [set(), set()]
    for column_phase, row_phase in PHASES:
        config = level_config(ceiling, column_phase, row_phase)
        output = single_frame_output([encoder.zero_stripe()], config)
        grid = pixel_grid(output)
        for y in range(8):
            for z in range(256):
                assert grid[y][z] == expected[vst.channel(y, z, column_phase, row_phase)]
        for half, values in zip(seen, halves(output)):
            half.update(values)
    assert seen[0] == seen[1] == set(expected)


def test_ceiling_changes_only_the_top_code():
    rng = random.Random(62)
    stripes = [encoder.random_stripe(rng) for _ in range(2)] + [encoder.zero_stripe()]
    config = level_config(0)
    config.a = [65535, 40000, 0, 20000]
    config.b = [512, -256, 256, 1024]
    clear = decoder.run(beats(stream.frame_packets(stripes, config))).output
    config.ceiling = 1
    ceiling = decoder.run(beats(stream.frame_packets(stripes, config))).output
    changed = 0
    for before, after in zip(clear, ceiling):
        assert before[1:] == after[1:]
        for old, new in halves([before, after]):
            assert new == (65534 if old == 65535 else old)
        changed += before[0] != after[0]
    assert changed > 0


def rotated(config, ceiling):
    """The channel terms moved one channel down, so that every level lands in another place."""
    config = config.copy()
    config.c = config.c[1:] + config.c[:1]
    config.black = config.black[1:] + config.black[:1]
    config.ceiling = ceiling
    return config


def test_ceiling_switches_with_the_set():
    stripe = encoder.zero_stripe()
    first = level_config(0, 1, 0)
    second = level_config(1, 0, 1)
    packets = stream.frame_packets([stripe] * 2, first) + stream.frame_packets([stripe], second)

    # control alone, then channel terms alone: r is copied with the set when it opens
    lowered = second.copy()
    lowered.ceiling = 0
    packets += stream.frame_packets([stripe], lowered, (stream.SECTION_CONTROL,))
    channel = rotated(lowered, 0)
    packets += stream.frame_packets([stripe], channel, (stream.SECTION_CHANNEL,))
    raised = rotated(lowered, 1)
    packets += stream.frame_packets([stripe], raised, (stream.SECTION_CONTROL,))
    shifted = rotated(raised, 1)
    packets += stream.frame_packets([stripe], shifted, (stream.SECTION_CHANNEL,))

    # no configuration: r persists
    packets += stream.frame_packets([stripe], None)
    model = decoder.run(beats(packets))
    assert model.errors == 0 and model.tags == [1, 1, 0, 1, 0, 1, 0, 0]
    for number, config in enumerate((first, first, second, lowered, channel, raised, shifted, shifted)):
        expected = single_frame_output([stripe], config)
        assert [beat[0] for beat in model.output[1024 * number:1024 * (number + 1)]] == [beat[0] for beat in expected]


def test_ceiling_of_malformed_control_packet():
    rng = random.Random(63)
    config = level_config(1)
    written = level_config(0)
    good = level_config(1, 1, 0)

    # oversized after word 0: r is written, but the section is missing until it comes again
    oversized = [stream.config_packet(written, stream.SECTION_CONTROL) + [0]]
    packets = stream.config_packets(config) + frame(rng, 1) + oversized
    model = decoder.run(beats(packets))
    assert model.sets[1 - model.current].ceiling == 0
    assert model.received == [True, True, True, False]
    model = decoder.run(beats(packets + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (2, 1)
    model = decoder.run(beats(packets + frame(rng, 1) + [stream.config_packet(good, stream.SECTION_CONTROL)]
                              + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (2, 2)
    assert set(halves(model.output[1024:])[0]) == {65534, 0}

    # wrong length: rejected at the header, nothing written, the section stays received
    wrong = stream.config_packet(written, stream.SECTION_CONTROL)
    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
    model = decoder.run(beats(stream.config_packets(config) + frame(rng, 1) + [wrong + [0]] + frame(rng, 1)))
    assert (model.errors, model.stripe_count) == (1, 2)
    assert set(halves(model.output[1024:])[0]) == {65534}


def stripe_records(case_beats, monkeypatch):
    """Each stripe's set and its pixels before the clip, in the order the stripes leave."""
    records = []
    beats_of_stripe = decoder.Stripe.beats

    def recording(self):
        image = transform.inverse(self.bands())
        config = self.config
        sums = []
        for y, row in enumerate(image):
            for z, x in enumerate(row):
                k = vst.channel(y, z, config.column_phase, config.row_phase)
                sums.append(((config.a[k] * ((x * x) >> 15)) >> 16) + ((config.b[k] * x) >> 8) + config.c[k]
                            + config.black[k])
        records.append((config, sums))
        return beats_of_stripe(self)

    monkeypatch.setattr(decoder.Stripe, "beats", recording)
    decoder.run(case_beats)
    monkeypatch.setattr(decoder.Stripe, "beats", beats_of_stripe)
    return records


def test_ceiling_cases_reach_every_level(generated, monkeypatch):
    seen = set()
    for name in ("ceiling", "ceiling_errors"):
        for config, sums in stripe_records(generated[name], monkeypatch):
            for index, total in enumerate(sums):
                level = min(max(total, -1), 65536)
                if level in (-1, 65534, 65535, 65536):
                    seen.add((level, config.ceiling, index % 2))
    assert seen == {(level, ceiling, half) for level in (-1, 65534, 65535, 65536) for ceiling in (0, 1)
                    for half in (0, 1)}


def test_ceiling_cases_reach_every_code_one_bit_below_the_top(generated, monkeypatch):
    seen = set()
    for config, sums in stripe_records(generated["ceiling"], monkeypatch):
        if config.ceiling:
            seen.update((65535 - total, index % 2) for index, total in enumerate(sums))
    assert all((1 << bit, half) in seen for bit in range(16) for half in (0, 1))


def test_ceiling_changes_meet_leaving_stripes(generated, monkeypatch):
    records = stripe_records(generated["ceiling"], monkeypatch)
    assert {(config.column_phase, config.row_phase) for config, _ in records if config.ceiling} == set(PHASES)
    changes = 0
    for (config, sums), (following, _) in zip(records, records[1:]):
        if config.ceiling != following.ceiling:
            changes += 1
            assert max(sums[-16:]) >= 65535
    assert changes >= 20


def test_ceiling_cases_depend_on_the_ceiling(generated, monkeypatch):
    inverse = vst.inverse
    for name in ("ceiling", "ceiling_errors"):
        records = stripe_records(generated[name], monkeypatch)
        expected = decoder.run(generated[name]).output
        monkeypatch.setattr(vst, "inverse", lambda x, a, b, c, black, ceiling=0: inverse(x, a, b, c, black))
        output = decoder.run(generated[name]).output
        monkeypatch.setattr(vst, "inverse", inverse)
        for stripe, (config, _) in enumerate(records):
            changed = sum(a[0] != b[0] for a, b in zip(expected[1024 * stripe:1024 * (stripe + 1)],
                                                       output[1024 * stripe:1024 * (stripe + 1)]))
            assert (changed > 0) == (config.ceiling == 1), (name, stripe, changed)


def test_ceiling_error_case_count():
    case, count = cases.ceiling_errors()
    assert decoder.run(case["ceiling_errors"]).errors == count


# configuration packets in a worst-case stream

def case_packets(case_beats):
    packets = [[]]
    for data, last in case_beats:
        packets[-1].append(data)
        if last:
            packets.append([])
    return packets[:-1]


def black_changes(first, second):
    assert (first.shifts, first.offsets, first.a, first.b, first.c, first.virus) == \
        (second.shifts, second.offsets, second.a, second.b, second.c, second.virus)
    return sum(x != y for x, y in zip(first.black, second.black))


@pytest.mark.parametrize("name", ("config_early", "config_between"))
def test_configuration_cases_are_worst_case(generated, name):
    blocks = [packet for packet in case_packets(generated[name]) if stream.header_type(packet[0]) == stream.TYPE_BLOCK]
    assert len(blocks) == 8 * codeblock.BLOCKS_PER_STRIPE
    for packet in blocks:
        assert stream.block_fields(stream.header_fields(packet[0]))[2] == 8
        assert stream.header_length(packet[0]) == len(packet) - 1 == codeblock.MAX_BLOCK_WORDS


def configuration_runs(case_beats):
    """Sections of the configuration packets before each frame header, and after it up to the first stripe."""
    before, after = [], []
    pending = []
    for packet in case_packets(case_beats):
        kind = stream.header_type(packet[0])
        if kind == stream.TYPE_CONFIG:
            pending.append(stream.header_fields(packet[0]) & 0xF)
        elif kind == stream.TYPE_FRAME:
            before.append(pending)
            pending = []
        elif kind == stream.TYPE_STRIPE and len(after) < len(before):
            after.append(pending)
            pending = []
        else:
            assert not pending
    return before, after


def test_config_early_places_one_section_after_each_frame_header(generated):
    before, after = configuration_runs(generated["config_early"])
    assert before == [list(stream.SECTIONS), [], [], []]
    assert after == [[]] + [[stream.SECTION_CHANNEL]] * 3


def test_config_between_sends_every_section_before_each_frame(generated):
    before, after = configuration_runs(generated["config_between"])
    assert before == [list(stream.SECTIONS)] * 8
    assert after == [[]] * 8


def leaving_settings(case_beats, monkeypatch):
    """Each stripe's set, and whether its pixels change with the set of the stripe before it."""
    records = []
    beats_of_stripe = decoder.Stripe.beats

    def recording(self):
        result = beats_of_stripe(self)
        config = self.config
        changed = None
        if records:
            self.config = records[-1][0]
            changed = beats_of_stripe(self) != result
            self.config = config
        records.append((config, changed))
        return result

    monkeypatch.setattr(decoder.Stripe, "beats", recording)
    model = decoder.run(case_beats)
    monkeypatch.setattr(decoder.Stripe, "beats", beats_of_stripe)
    assert model.errors == 0 and model.stripe_count == len(records) == 8
    return records, model.tags


def test_config_early_takes_each_packet_at_the_next_frame(generated, monkeypatch):
    records, tags = leaving_settings(generated["config_early"], monkeypatch)
    assert tags == [1, 1, 1, 1, 0, 0, 1, 1]
    configs = [config for config, _ in records]
    assert [black_changes(a, b) for a, b in zip(configs, configs[1:])] == [0, 0, 0, 1, 0, 1, 0]
    assert [changed for _, changed in records][4::2] == [True, True]


def test_config_between_changes_one_black_level_a_frame(generated, monkeypatch):
    records, tags = leaving_settings(generated["config_between"], monkeypatch)
    assert tags == [1, 0] * 4
    configs = [config for config, _ in records]
    assert [black_changes(a, b) for a, b in zip(configs, configs[1:])] == [1] * 7
    assert all(changed for _, changed in records[1:])


@pytest.mark.parametrize("name", ("config_early", "config_between"))
def test_configuration_cases_meet_the_stripe_period_without_the_set_stall(generated, name):
    assert max(schedule.periods(schedule.run(generated[name], 4))) <= 1150
