import argparse
import os
import random
import sys

from model import codeblock, decoder, encoder, stream, transform
from model.codeblock import stripe_blocks

COMMAND = "python3 -m model.cases"
CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def packets_to_beats(packets):
    return stream.stream_beats(packets)


def stripes_packets(stripes):
    packets = []
    for blocks in stripes:
        packets.extend(stream.stripe_packets(blocks))
    return packets


def natural_frame(rng, config, count, sections=stream.SECTIONS, first_row=0):
    stripes = [encoder.encode_stripe(encoder.natural_stripe(rng, first_row + n, config.black[0]), config)
               for n in range(count)]
    return stream.frame_packets(stripes, config, sections)


# workload

def workload_config(rng):
    config = stream.Config()
    config.shifts = [rng.randrange(0, 5) for _ in range(10)]
    config.offsets = [rng.randrange(0, 64) for _ in range(10)]
    config.a = [rng.randrange(0, 65536) for _ in range(4)]
    config.b = [rng.randrange(64, 512) for _ in range(4)]
    config.c = [rng.randrange(-2000, 2000) for _ in range(4)]
    config.black = [rng.randrange(0, 4096) for _ in range(4)]
    config.virus = 1
    return config


def workload_configs(rng):
    first = workload_config(rng)
    while True:
        second = workload_config(rng)
        fields = zip(first.shifts + first.offsets + first.a + first.b + first.c + first.black,
                     second.shifts + second.offsets + second.a + second.b + second.c + second.black)
        if all(x != y for x, y in fields):
            return first, second


def workload():
    rng = random.Random(101)
    first, second = workload_configs(rng)
    packets = []
    for config in (first, second):
        stripes = [encoder.virus_stripe(rng) for _ in range(16)]
        packets.extend(stream.frame_packets(stripes, config))
    return {"workload": packets_to_beats(packets)}


# back-pressure

def stalls():
    rng = random.Random(202)
    config = encoder.natural_config(black=64)
    packets = natural_frame(rng, config, 3)
    config = config.copy()
    config.black = [200, 180, 180, 150]
    packets += natural_frame(rng, config, 2, sections=(stream.SECTION_CHANNEL,), first_row=3)
    return {"stalls": packets_to_beats(packets)}


# plane counts

def planes():
    rng = random.Random(303)
    config = encoder.natural_config()
    config.shifts = [2] * 10
    config.offsets = [1] * 10
    order = stripe_blocks()
    stripes = []
    stripes.append([encoder.random_block(rng, band, index, number % 9) for number, (band, index) in enumerate(order)])
    stripes.append([encoder.random_block(rng, band, index, 0 if index == 0 else 8 - number % 9)
                    for number, (band, index) in enumerate(order)])
    third = [encoder.random_block(rng, band, index, (number * 4) % 9) for number, (band, index) in enumerate(order)]

    # a payload longer than the planes need, and a zero-plane block that still carries a word
    band, index, count, payload = third[33]
    third[33] = (band, index, count, payload + [0] * (codeblock.MAX_BLOCK_WORDS - len(payload)))
    third[0] = (0, 0, 0, [0x0123456789ABCDEF])
    stripes.append(third)
    return {"planes": packets_to_beats(stream.frame_packets(stripes, config))}


# malformed packets

def random_stripes(rng, count):
    return [encoder.random_stripe(rng) for _ in range(count)]


def good_frame(rng, config=None, count=1):
    return stream.frame_packets(random_stripes(rng, count), config)


def broken_frame(rng, damage):
    """A two-stripe frame whose second stripe is damaged at code-block 10."""
    packets = [stream.frame_packet(2)]
    packets += stripes_packets(random_stripes(rng, 1))
    second = stripes_packets(random_stripes(rng, 1))
    victim = stream.block_packet(*encoder.virus_block(rng, 7, 0))
    packets += second[:11] + damage(victim) + second[12:]
    return packets


def errors():
    rng = random.Random(404)
    config = encoder.natural_config()
    packets = []
    count = 0

    # incomplete configuration: the frame is rejected
    packets += stream.config_packets(config, (stream.SECTION_SHIFT, stream.SECTION_OFFSET))
    packets += good_frame(rng)
    count += 1
    packets += stream.config_packets(config, (stream.SECTION_CHANNEL, stream.SECTION_CONTROL))
    packets += good_frame(rng)

    def truncated(packet):
        return [packet[:4]]

    def oversized(packet):
        return [packet + [0xFFFFFFFFFFFFFFFF, 0x5555]]

    def bad_sync(packet):
        return [[(packet[0] & ~(0xFF << 56)) | (0x5A << 56)] + packet[1:]]

    def bad_type(packet):
        return [[(packet[0] & ~(0xF << 52)) | (0x7 << 52)] + packet[1:]]

    def bad_length(packet):
        return [[(packet[0] & ~(0xF << 48)) | (11 << 48)] + packet[1:] + [0] * (12 - len(packet))]

    def out_of_order(packet):
        return [[packet[0] ^ (1 << 4)] + packet[1:]]

    # the next frame's configuration arrives while the parser discards, and must still apply
    for damage in (truncated, oversized, bad_sync, bad_type, bad_length, out_of_order):
        packets += broken_frame(rng, damage)
        packets += good_frame(rng, encoder.random_config(rng))
        count += 1

    # stripe header with a wrong count
    packets += [stream.frame_packet(2)] + stripes_packets(random_stripes(rng, 1))
    second = stripes_packets(random_stripes(rng, 1))
    packets += [stream.stripe_packet(33)] + second[1:]
    packets += good_frame(rng)
    count += 1

    # a frame header that cuts a frame short
    packets += [stream.frame_packet(3)] + stripes_packets(random_stripes(rng, 1))
    packets += good_frame(rng)
    count += 1
    return {"errors": packets_to_beats(packets)}, count


# clipping

def saturation():
    rng = random.Random(505)
    config = stream.Config()
    config.shifts = [15, 12, 12, 12, 9, 9, 9, 6, 6, 6]
    config.offsets = [65535, 4000, 4000, 4000, 30000, 100, 100, 20000, 7, 7]
    config.a = [65535, 65535, 40000, 65535]
    config.b = [512, 256, -300, 1024]
    config.c = [-2000, 0, 1000, -32768]
    config.black = [4000, 1000, 0, 65535]
    stripes = []
    order = stripe_blocks()

    def extreme(band, index, sign):
        size = codeblock.block_size(band)
        return encoder.coded_block(band, index, [255] * size, [sign ^ (n & 1) for n in range(size)])

    stripes.append([extreme(band, index, 0) for band, index in order])
    stripes.append([extreme(band, index, 1) if band in (0, 7, 9) else encoder.random_block(rng, band, index)
                    for band, index in order])
    stripes.append([encoder.random_block(rng, band, index, 8) for band, index in order])
    return {"saturation": packets_to_beats(stream.frame_packets(stripes, config))}


# frame boundaries and configuration sets

def frames():
    rng = random.Random(606)
    first = encoder.random_config(rng)
    second = encoder.random_config(rng)
    packets = []

    # back to back with every section changed
    packets += good_frame(rng, first, 2)
    packets += good_frame(rng, second, 2)

    # no configuration: settings persist
    packets += good_frame(rng, None, 1)

    # partial configuration: channel terms only
    partial = second.copy()
    partial.black = [b ^ 0x155 for b in second.black]
    partial.c = [c // 2 for c in second.c]
    packets += stream.config_packets(partial, (stream.SECTION_CHANNEL,))
    packets += good_frame(rng, None, 2)

    # configuration packets inside a stripe take effect at the next frame
    late = partial.copy()
    late.shifts = [(s + 3) % 8 for s in partial.shifts]
    late.offsets = [(o * 3 + 1) & 0xFFFF for o in partial.offsets]
    late.a = [a ^ 0x0F0F for a in partial.a]
    late.black = [b ^ 0x0AA0 for b in partial.black]
    sections = (stream.SECTION_SHIFT, stream.SECTION_OFFSET, stream.SECTION_CHANNEL)
    frame = good_frame(rng, None, 1)
    packets += frame[:6] + stream.config_packets(late, sections) + frame[6:]
    packets += good_frame(rng, None, 1)

    # one-stripe frames, each with its own configuration
    for _ in range(4):
        packets += good_frame(rng, encoder.random_config(rng), 1)
    return {"frames": packets_to_beats(packets)}


# reset

def reset():
    rng = random.Random(707)
    before = natural_frame(rng, encoder.natural_config(black=100), 4)
    after_config = encoder.random_config(rng)
    after = good_frame(rng, after_config, 2)
    return {"reset_a": packets_to_beats(before), "reset_b": packets_to_beats(after)}


# random legal traffic

def random_case():
    rng = random.Random(808)
    packets = []
    for frame in range(3):
        config = encoder.random_config(rng)
        sections = stream.SECTIONS if frame == 0 else tuple(s for s in stream.SECTIONS if rng.random() < 0.6)
        count = rng.randrange(1, 4)
        frame_packets = good_frame(rng, None, count)
        spot = rng.randrange(1, len(frame_packets))
        packets += stream.config_packets(config, sections)
        packets += frame_packets[:spot] + stream.config_packets(encoder.random_config(rng), (rng.randrange(4),)) + frame_packets[spot:]
    return {"random": packets_to_beats(packets)}


# Bayer phase

PHASE_SEQUENCE = ((0, 0), (1, 0), (1, 1), (0, 1), (1, 0))


def phase_config(rng, column_phase, row_phase):
    config = encoder.random_config(rng)
    config.column_phase = column_phase
    config.row_phase = row_phase
    return config


def control_packet(config, ignored=0):
    """Control section with the given pattern in the ignored bits 63:4."""
    word = stream.section_payload(config, stream.SECTION_CONTROL)[0] | (ignored & ~0xF & stream.MASK64)
    return [stream.header(stream.TYPE_CONFIG, 1, stream.SECTION_CONTROL), word]


def phase():
    rng = random.Random(909)
    packets = []

    # back to back, every section and the phase changed, so each new phase meets the last stripe
    # of the frame before it in the pipeline
    for column_phase, row_phase in PHASE_SEQUENCE:
        config = phase_config(rng, column_phase, row_phase)
        packets += good_frame(rng, config, 2)

    # control section alone, with the ignored bits set: the phase changes and the terms persist
    control = config.copy()
    control.column_phase = 0
    control.row_phase = 1
    packets += [control_packet(control, 0xFFFF_FFFF_FFFF_FFF8)]
    packets += good_frame(rng, None, 2)

    # channel terms alone: the phase is copied with the set
    channel = control.copy()
    channel.black = [b ^ 0x2AA for b in control.black]
    channel.c = [-c for c in control.c]
    packets += stream.config_packets(channel, (stream.SECTION_CHANNEL,))
    packets += good_frame(rng, None, 1)

    # no configuration: the phase persists
    packets += good_frame(rng, None, 1)

    # the next frame's configuration inside the last stripe of this one
    late = phase_config(rng, 1, 1)
    frame = good_frame(rng, None, 2)
    packets += frame[:48] + stream.config_packets(late) + frame[48:]
    packets += good_frame(rng, None, 1)

    # one-stripe frames, so that each configuration opens the set of a stripe still in the pipeline
    for column_phase, row_phase in ((0, 0), (1, 0), (0, 1), (1, 1), (0, 0)):
        packets += good_frame(rng, phase_config(rng, column_phase, row_phase), 1)
    return {"phase": packets_to_beats(packets)}


def with_phase(config, column_phase, row_phase):
    config = config.copy()
    config.column_phase = column_phase
    config.row_phase = row_phase
    return config


def phase_errors():
    rng = random.Random(1010)
    config = phase_config(rng, 1, 0)
    packets = good_frame(rng, config, 1)
    count = 0

    # oversized: the phase word is written, the section is missing, and the frame header is rejected
    oversized = control_packet(with_phase(config, 0, 1)) + stream.frame_packet(1) + [0]
    packets += [oversized] + good_frame(rng, None, 1)
    count += 2
    config = with_phase(config, 1, 1)
    packets += [control_packet(config)] + good_frame(rng, None, 1)

    # truncated: tlast on the header word
    packets += [control_packet(with_phase(config, 0, 0))[:1]] + good_frame(rng, None, 1)
    count += 2
    config = with_phase(config, 0, 1)
    packets += [control_packet(config)] + good_frame(rng, None, 1)

    # wrong length: rejected at its header, so nothing is written and the section stays received
    wrong = control_packet(with_phase(config, 1, 0))
    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
    packets += [wrong + [0]] + good_frame(rng, None, 1)
    count += 1

    # oversized inside a frame: the open stripe leaves in full with its own phase
    config = phase_config(rng, 1, 1)
    frame = good_frame(rng, config, 2)
    oversized = control_packet(with_phase(config, 0, 0)) + stream.frame_packet(1) + [0]
    packets += frame[:48] + [oversized] + frame[48:]
    count += 1
    config = phase_config(rng, 0, 1)
    packets += stream.config_packets(config, (stream.SECTION_CHANNEL, stream.SECTION_CONTROL))
    packets += good_frame(rng, None, 1)
    return {"phase_errors": packets_to_beats(packets)}, count


# pixel ceiling

PHASES = ((0, 0), (1, 0), (0, 1), (1, 1))
CEILING_LEVELS = (65535, -300, 65534, 65835)
RAMP_BLACK = (65407, 65407, 65407, 64)


def ceiling_config(rng, ceiling, column_phase=0, row_phase=0, levels=CEILING_LEVELS):
    """No gain, so that every pixel of channel k is c + black, here levels[k] before the clip."""
    config = phase_config(rng, column_phase, row_phase)
    config.a = [0] * 4
    config.b = [0] * 4
    config.c = [rng.randrange(-512, 512) for _ in range(4)]
    config.black = [min(max(level - c, 0), 65535) for level, c in zip(levels, config.c)]
    config.c = [level - black for level, black in zip(levels, config.black)]
    config.ceiling = ceiling
    return config


def unit_gain_config(ceiling, black, column_phase=0, row_phase=0):
    """Unit gain, so that every pixel is its coded sample plus the black level of its channel."""
    config = stream.Config()
    config.b = [256] * 4
    config.black = list(black)
    config.column_phase = column_phase
    config.row_phase = row_phase
    config.ceiling = ceiling
    return config


def ramp_stripe(step):
    """Lossless ramps, so that the pixels step through 65,534 and 65,535 one by one."""
    image = [[z - 128 + y + step for z in range(256)] for y in range(8)]
    return encoder.encode_bands(transform.forward(image), stream.Config())


def short_stripe(config):
    """LL3 alone, in pairs of -2^k for k = 8 to 15, so that runs of pixels in both halves lie one
    bit below the top code. The ramps cover k = 0 to 7."""
    bands = transform.zero_bands()
    bands[0][0] = [-(256 << (n // 2)) for n in range(16)] + [0] * 16
    return encoder.encode_bands(bands, config)


def ceiling():
    rng = random.Random(1111)
    packets = []

    # back to back with every section sent and r changed at every frame boundary, in every phase
    for step, (column_phase, row_phase) in enumerate(PHASES):
        packets += good_frame(rng, ceiling_config(rng, 1, column_phase, row_phase), 2)
        for ceiling_bit in (0, 1):
            ramp = unit_gain_config(ceiling_bit, RAMP_BLACK, column_phase, row_phase)
            packets += stream.frame_packets([ramp_stripe(step)], ramp)
        packets += good_frame(rng, ceiling_config(rng, 0, column_phase, row_phase), 1)

    # one bit below the top code
    short = unit_gain_config(1, [65535] * 4)
    short.shifts[0] = 8
    packets += stream.frame_packets([short_stripe(short)], short)

    # control section alone, with the ignored bits set: r changes and the terms persist
    config = ceiling_config(rng, 0, 1, 1)
    packets += good_frame(rng, config, 1)
    control = config.copy()
    control.ceiling = 1
    packets += [control_packet(control, 0xFFFF_FFFF_FFFF_FFF0)] + good_frame(rng, None, 1)

    # channel terms alone: r is copied with the set, in both states
    channel = ceiling_config(rng, 1, 1, 1, (65835, 65534, -300, 65535))
    packets += stream.config_packets(channel, (stream.SECTION_CHANNEL,)) + good_frame(rng, None, 1)
    control = channel.copy()
    control.ceiling = 0
    packets += [control_packet(control)] + good_frame(rng, None, 1)
    channel = ceiling_config(rng, 0, 1, 1, (65534, 65535, 65835, -300))
    packets += stream.config_packets(channel, (stream.SECTION_CHANNEL,)) + good_frame(rng, None, 1)

    # no configuration: r persists
    packets += good_frame(rng, None, 1)

    # the next frame's configuration inside the last stripe of this one
    packets += good_frame(rng, ceiling_config(rng, 1, 0, 1), 1)
    frame = good_frame(rng, None, 2)
    packets += frame[:48] + stream.config_packets(ceiling_config(rng, 0, 1, 0)) + frame[48:]
    packets += good_frame(rng, None, 1)

    # one-stripe frames, so that each configuration opens the set of a stripe still in the pipeline
    for ceiling_bit, (column_phase, row_phase) in zip((1, 0, 1, 1, 0, 1), PHASES + PHASES[:2]):
        packets += good_frame(rng, ceiling_config(rng, ceiling_bit, column_phase, row_phase), 1)
    return {"ceiling": packets_to_beats(packets)}


def with_ceiling(config, ceiling):
    config = config.copy()
    config.ceiling = ceiling
    return config


def ceiling_errors():
    rng = random.Random(1212)
    config = ceiling_config(rng, 1, 1, 0)
    packets = good_frame(rng, config, 1)
    count = 0

    # oversized after word 0: r is written, the section is missing, and the frame header is rejected
    oversized = control_packet(with_ceiling(config, 0)) + stream.frame_packet(1) + [0]
    packets += [oversized] + good_frame(rng, None, 1)
    count += 2
    packets += [control_packet(config)] + good_frame(rng, None, 1)

    # truncated: tlast on the header word
    packets += [control_packet(with_ceiling(config, 0))[:1]] + good_frame(rng, None, 1)
    count += 2
    config = with_ceiling(with_phase(config, 0, 1), 0)
    packets += [control_packet(config)] + good_frame(rng, None, 1)

    # wrong length: rejected at its header, so nothing is written and the section stays received
    wrong = control_packet(with_ceiling(config, 1))
    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
    packets += [wrong + [0]] + good_frame(rng, None, 1)
    count += 1

    # oversized inside a frame: the open stripe leaves in full with its own r
    config = ceiling_config(rng, 1, 1, 1)
    frame = good_frame(rng, config, 2)
    oversized = control_packet(with_ceiling(config, 0)) + stream.frame_packet(1) + [0]
    packets += frame[:48] + [oversized] + frame[48:]
    count += 1
    config = ceiling_config(rng, 0, 0, 0)
    packets += stream.config_packets(config, (stream.SECTION_CHANNEL, stream.SECTION_CONTROL))
    packets += good_frame(rng, None, 1)
    packets += [control_packet(with_ceiling(config, 1))] + good_frame(rng, None, 1)
    return {"ceiling_errors": packets_to_beats(packets)}, count


# configuration packets in a worst-case stream

def worst_stripe(rng):
    """Eight planes and ten payload words in every code-block."""
    return [(band, index, planes, payload + [0] * (codeblock.MAX_BLOCK_WORDS - len(payload)))
            for band, index, planes, payload in encoder.virus_stripe(rng)]


def next_black(rng, config, channel):
    config = config.copy()
    level = config.black[channel]
    while level == config.black[channel]:
        level = rng.randrange(0, 4096)
    config.black[channel] = level
    return config


def sensor_config(rng):
    config = workload_config(rng)
    config.virus = 0
    return config


def config_early():
    rng = random.Random(1313)
    config = sensor_config(rng)
    packets = stream.config_packets(config)

    # from the second frame on, the next frame's channel terms right after the frame header
    for frame in range(4):
        packets.append(stream.frame_packet(2))
        if frame:
            config = next_black(rng, config, frame % 4)
            packets.append(stream.config_packet(config, stream.SECTION_CHANNEL))
        packets += stripes_packets([worst_stripe(rng) for _ in range(2)])
    return {"config_early": packets_to_beats(packets)}


def config_between():
    rng = random.Random(1414)
    config = sensor_config(rng)
    packets = []

    # every section before every frame header, as a sensor mode change sends them
    for frame in range(8):
        if frame:
            config = next_black(rng, config, frame % 4)
        packets += stream.frame_packets([worst_stripe(rng)], config)
    return {"config_between": packets_to_beats(packets)}


# files

def expected(beats):
    model = decoder.run(beats)
    return model.output, model.errors, model.stripe_count


def write_case(name, beats, notes=(), directory=CASE_DIRECTORY):
    output, error_count, stripe_count = expected(beats)
    header = [f"// generated by {COMMAND}, do not edit"] + [f"// {note}" for note in notes]
    with open(os.path.join(directory, f"{name}.stream.hex"), "w") as handle:
        handle.write("\n".join(header + [f"{(int(last) << 64) | data:017x}" for data, last in beats]) + "\n")
    with open(os.path.join(directory, f"{name}.pixels.hex"), "w") as handle:
        lines = [f"{(end << 33) | (start << 32) | data:09x}" for data, start, end in output]
        handle.write("\n".join(header + lines) + "\n")
    with open(os.path.join(directory, f"{name}.count.hex"), "w") as handle:
        counts = (len(beats), len(output), error_count, stripe_count)
        handle.write("\n".join(header + [f"{value:08x}" for value in counts]) + "\n")
    return len(beats), len(output), error_count, stripe_count


def all_cases():
    cases = {}
    for builder in (workload, stalls, planes, saturation, frames, reset, random_case):
        cases.update(builder())
    error_beats, _ = errors()
    cases.update(error_beats)
    cases.update(phase())
    phase_error_beats, _ = phase_errors()
    cases.update(phase_error_beats)
    cases.update(ceiling())
    ceiling_error_beats, _ = ceiling_errors()
    cases.update(ceiling_error_beats)
    cases.update(config_early())
    cases.update(config_between())
    return cases


def main(arguments):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--out", default=CASE_DIRECTORY, help="directory of the case files")
    directory = parser.parse_args(arguments).out
    os.makedirs(directory, exist_ok=True)
    for name, beats in all_cases().items():
        notes = ()
        if name == "reset_b":
            header = next(n for n, (data, last) in enumerate(beats) if stream.header_type(data) == stream.TYPE_FRAME)
            notes = (f"configuration packets in beats 0 to {header - 1}, frame header in beat {header}",)
        counts = write_case(name, beats, notes, directory)
        print(f"{name:12s} beats {counts[0]:6d} output {counts[1]:6d} errors {counts[2]:2d} stripes {counts[3]:3d}")


if __name__ == "__main__":
    main(sys.argv[1:])
