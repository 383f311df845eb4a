import math
import sys

from model import codeblock, stream
from model.codeblock import BLOCKS_PER_STRIPE

FABRIC_PERIOD = 1.25
FIFO_WORDS = 64
FIFO_LATENCY = 3
LANE_SETUP = 2
LEVEL3_TIME = 40
LEVEL2_TIME = 140
LEVEL2_LEAD = 40
LEVEL1_ROW = 128
LEVEL1_LATENCY = 8

# output row 5 needs band row 3, so level 1 has read its last word of the page once row 5 is out
LEVEL1_LAST_READ = 6 * LEVEL1_ROW

BANDS_OF_LEVEL = {3: (0, 1, 2, 3), 2: (4, 5, 6), 1: (7, 8, 9)}


def fifo_times():
    """Core cycle at which each word can be read, with the parser's reads fed back for a full FIFO."""
    written = []
    read = []

    def arrival(k):
        start = written[k - 1] + FABRIC_PERIOD if k else 0.0
        if k >= FIFO_WORDS:
            start = max(start, read[k - FIFO_WORDS] + 1)
        written.append(start)
        return math.ceil(start) + FIFO_LATENCY

    return arrival, read


def run(beats, lanes):
    """First-pixel cycle of every stripe, for a stream of legal packets and pix_ready held high.

    Bank conflicts are not modelled.
    """
    arrival, read = fifo_times()
    lane_free = [0] * lanes
    page_free = []
    stripes = []
    time = 0
    position = 0

    def take():
        nonlocal time, position
        time = max(time + 1, arrival(position))
        read.append(time)
        position += 1
        return beats[position - 1][0]

    stripe = None
    while position < len(beats):
        word = take()
        kind = stream.header_type(word)
        length = stream.header_length(word)
        if kind == stream.TYPE_STRIPE:
            if len(stripes) >= 2:
                time = max(time, page_free[len(stripes) - 2])
            stripe = {"done": {}}
            stripes.append(stripe)
            page_free.append(None)
            finish_levels(stripes, page_free)
            continue
        if kind != stream.TYPE_BLOCK:
            for _ in range(length):
                take()
            continue

        band, index, planes = stream.block_fields(stream.header_fields(word))
        free = min(lane_free)
        time = max(time, free)
        lane = next(n for n in range(lanes) if lane_free[n] <= time)
        for _ in range(length):
            take()
        columns = codeblock.block_columns(band)
        work = planes * columns if planes else len(codeblock.block_writes(band, index, [0] * 4 * columns))
        lane_free[lane] = time + LANE_SETUP + work
        stripe["done"][(band, index)] = lane_free[lane]
        if len(stripe["done"]) == BLOCKS_PER_STRIPE:
            finish_levels(stripes, page_free)
    return [s["first_pixel"] for s in stripes if "first_pixel" in s]


def finish_levels(stripes, page_free):
    """Times of the three lifting levels for every stripe whose code-blocks are all placed."""
    for number, stripe in enumerate(stripes):
        if "first_pixel" in stripe or len(stripe["done"]) < BLOCKS_PER_STRIPE:
            continue
        previous = stripes[number - 1] if number else None
        complete = {}
        for level, bands in BANDS_OF_LEVEL.items():
            complete[level] = 1 + max(t for (band, _), t in stripe["done"].items() if band in bands)
        start3 = max(complete[3], previous["end3"] if previous else 0)
        stripe["end3"] = start3 + LEVEL3_TIME
        start2 = max(complete[2], start3 + LEVEL3_TIME, previous["end2"] if previous else 0)
        stripe["end2"] = start2 + LEVEL2_TIME
        start1 = max(complete[1], start2 + LEVEL2_LEAD, previous["start1"] + 8 * LEVEL1_ROW if previous else 0)
        stripe["start1"] = start1
        stripe["first_pixel"] = start1 + LEVEL1_LATENCY
        page_free[number] = max(stripe["end3"], stripe["end2"], start1 + LEVEL1_LAST_READ)


def periods(first_pixels):
    return [b - a for a, b in zip(first_pixels, first_pixels[1:])]


def main(arguments):
    from model import cases

    beats = cases.workload()["workload"]
    lane_counts = [int(a) for a in arguments] or [4, 5, 6]
    print("lanes  stripes  largest period  mean period")
    for lanes in lane_counts:
        first = run(beats, lanes)
        gaps = periods(first)
        print(f"{lanes:5d}  {len(first):7d}  {max(gaps):14d}  {sum(gaps) / len(gaps):11.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
