#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import tempfile

from ring import config_frames, weight_frames
from susak_model import layers, make_hit, make_params, fragments, process_link, rasterize, status_registers

LINKS = 4
BANK_WORD_BUDGET = 25000


# CLUSTER SHAPES

def segment_distance(row, column, start, end):
    (r0, c0), (r1, c1) = start, end
    length_squared = (r1 - r0) ** 2 + (c1 - c0) ** 2
    if length_squared == 0:
        return math.hypot(row - r0, column - c0)
    t = ((row - r0) * (r1 - r0) + (column - c0) * (c1 - c0)) / length_squared
    t = min(max(t, 0.0), 1.0)
    return math.hypot(row - (r0 + t * (r1 - r0)), column - (c0 + t * (c1 - c0)))


def track_pixels(rng, smallest, largest):
    """Charges of a track segment crossing the 8x8 window, keyed by (row, column)."""
    while True:
        start = (rng.uniform(0, 8), rng.uniform(0, 8))
        end = (rng.uniform(0, 8), rng.uniform(0, 8))
        half_width = rng.uniform(0.4, 2.2)
        pixels = {}
        for row in range(8):
            for column in range(8):
                distance = segment_distance(row + 0.5, column + 0.5, start, end)
                if distance > half_width:
                    continue
                share = 1.0 - distance / (half_width + 0.6)
                charge = min(15, round(15 * share * rng.uniform(0.45, 1.1) * rng.uniform(0.8, 1.5)))
                if charge > 0:
                    pixels[(row, column)] = charge
        if smallest <= len(pixels) <= largest:
            return pixels


def small_pixels(rng, count):
    """A compact group of count neighbouring pixels."""
    pixels = {(rng.randint(0, 1), rng.randint(0, 1)): rng.randint(3, 15)}
    while len(pixels) < count:
        row, column = rng.choice(sorted(pixels))
        row = min(max(row + rng.randint(-1, 1), 0), 7)
        column = min(max(column + rng.randint(-1, 1), 0), 7)
        pixels.setdefault((row, column), rng.randint(1, 15))
    return pixels


# HIT WORDS

def cluster_words(hits, candidate, first=True, last=True, reserved=0):
    """Hit words of one cluster from (row, column, charge) in sending order."""
    words = []
    for index, (row, column, charge) in enumerate(hits):
        words.append(make_hit(row, column, charge,
                              first=first and index == 0,
                              last=last and index == len(hits) - 1,
                              candidate=candidate,
                              reserved=reserved))
    return words


def placed_hits(rng, pixels):
    base_row = rng.randint(0, 1016)
    base_column = rng.randint(0, 1016)

    # Decoders drain row by row or column by column
    if rng.random() < 0.5:
        order = sorted(pixels)
    else:
        order = sorted(pixels, key=lambda pixel: (pixel[1], pixel[0]))
    return [(base_row + row, base_column + column, pixels[(row, column)]) for row, column in order]


def mixed_traffic(rng, candidates, bypasses):
    kinds = [True] * candidates + [False] * bypasses
    rng.shuffle(kinds)
    words = []
    for candidate in kinds:
        if candidate:
            pixels = track_pixels(rng, 6, 40)
        else:
            pixels = small_pixels(rng, rng.randint(1, 4))
        words += cluster_words(placed_hits(rng, pixels), candidate)
    return words


# CASES

def typical_sets(seed):
    return [make_params(seed), make_params(seed + 1)]


def workload_case():
    rng = random.Random(101)
    return {
        "params": typical_sets(11),
        "thresholds": [1, 1, 2, 2],
        "links": [mixed_traffic(rng, 20, 10) for _ in range(LINKS)],
        "set_one": False,
    }


def mixed_case(seed):
    rng = random.Random(seed)
    return {
        "params": typical_sets(11),
        "thresholds": [1, 1, 2, 2],
        # Enough small clusters that the sequence numbers wrap and every reorder slot is used
        "links": [mixed_traffic(rng, 8, 64) for _ in range(LINKS)],
        "set_one": False,
    }


def sets_case():
    rng = random.Random(301)
    set0 = make_params(31)
    set1 = make_params(37)
    set1["shifts"] = [5, 6, 7, 4]
    return {
        "params": [set0, set1],
        "thresholds": [1, 2, 1, 2],
        "links": [mixed_traffic(rng, 10, 2) for _ in range(LINKS)],
        "set_one": True,
    }


def clusters_link0(rng):
    words = []

    # Lone low-charge hit in the lowest column, sent first with the only candidate mark
    hits = [(40 + row, 201 + column, 5 + (row + column) % 11) for row in range(4) for column in range(4)]
    words += cluster_words([(41, 200, 3)], candidate=True, last=False)
    words += cluster_words(hits, candidate=False, first=False)

    # Candidate mark on later words only, so a bypass cluster
    words += cluster_words([(60, 60, 9)], candidate=False, last=False)
    words += cluster_words([(60, 61, 7), (61, 60, 12)], candidate=True, first=False)

    # Every hit below the threshold
    words += cluster_words([(300, 300, 3), (300, 301, 0), (301, 300, 2), (301, 301, 1), (302, 300, 3)], True)
    words += cluster_words([(310, 310, 2)], False)

    # Two hits on one pixel, the later one wins
    words += cluster_words([(500, 500, 6), (500, 501, 9), (501, 502, 11), (502, 503, 8),
                            (501, 502, 5), (503, 503, 4)], True)
    words += cluster_words([(520, 520, 8), (520, 521, 9), (520, 520, 13)], False)

    # Hit below the threshold beyond the running minimum leaves the cluster unclipped
    words += cluster_words([(700, 700, 9), (709, 700, 2), (700, 701, 6)], False)
    words += cluster_words([(720, 720, 9), (720, 731, 3), (721, 721, 6), (722, 722, 7), (723, 723, 5),
                            (722, 720, 4)], True)

    words += mixed_traffic(rng, 3, 2)
    return words


def clusters_link1(rng):
    words = []

    # 8x10 cluster sent row by row, its last two columns beyond the running minimum
    hits = [(100 + row, 100 + column, (3 * row + 5 * column) % 16) for row in range(8) for column in range(10)]
    words += cluster_words(hits, True)

    # 150 hits over the 64 pixels, of which 127 are stored
    hits = [(200 + (index % 64) // 8, 200 + index % 8, (index * 7 + 3) % 16) for index in range(150)]
    words += cluster_words(hits, True)

    # Charge 0 hits, one of them replacing a charged pixel
    words += cluster_words([(300, 300, 0), (300, 301, 7), (301, 300, 0)], False)
    words += cluster_words([(320, 320, 9), (320, 321, 0), (321, 320, 6), (322, 322, 11), (323, 321, 4),
                            (320, 320, 0)], True)

    # Single-hit clusters
    words += cluster_words([(400, 401, 13)], True)
    words += cluster_words([(410, 411, 6)], False)

    # Candidate with three hits
    words += cluster_words([(450, 450, 10), (450, 451, 12), (451, 451, 7)], True)

    words += mixed_traffic(rng, 2, 2)
    return words


def clusters_link2(rng):
    words = []

    # Missing last, closed by the next first mark
    words += cluster_words([(100, 100 + column, 4 + column) for column in range(8)], True, last=False)
    words += cluster_words([(110, 110, 9), (111, 111, 5), (110, 111, 7)], False)

    # Missing first after a closed cluster
    words += cluster_words([(120, 120, 8), (121, 120, 6)], False, first=False)

    # Missing last with every hit below the threshold, so empty
    words += cluster_words([(130, 130, 1), (130, 131, 0)], True, last=False)
    words += cluster_words([(140, 140, 10), (141, 142, 3), (142, 141, 12), (143, 140, 9), (140, 143, 6)], True)

    # Hits beyond the running minimum
    words += cluster_words([(200, 200, 9), (208, 203, 7), (203, 209, 8), (201, 201, 6), (202, 207, 5),
                            (207, 202, 4), (205, 205, 11)], True)

    # Later hits with a lower column or row
    words += cluster_words([(300, 307, 9), (301, 306, 8), (302, 305, 7), (303, 300, 6), (304, 303, 10)], True)
    words += cluster_words([(310, 309, 5), (311, 308, 9), (312, 310, 7), (313, 300, 8), (314, 302, 6)], True)
    words += cluster_words([(412, 400, 9), (402, 401, 7), (405, 400, 6)], False)

    # Bypass cluster of six hits
    words += cluster_words([(500, 500, 3), (500, 501, 4), (501, 500, 5), (501, 501, 6), (502, 500, 7),
                            (502, 501, 8)], False)

    # Bypass cluster of three hits
    words += cluster_words([(600, 602, 9), (601, 601, 5), (602, 600, 12)], False)

    words += mixed_traffic(rng, 3, 2)
    return words


def clusters_link3(rng):
    reserved = 0x1F
    words = []

    # Anchors at the ends of the row and column range
    words += cluster_words([(1023, 1023, 12)], True, reserved=reserved)
    words += cluster_words([(1023, 0, 10)], False, reserved=reserved)
    words += cluster_words([(0, 1023, 11)], False, reserved=reserved)
    words += cluster_words([(0, 0, 15), (0, 1, 9), (1, 0, 13), (1, 1, 10), (2, 2, 14)], True, reserved=reserved)
    hits = [(1016 + row, 1016 + column, 9 + (row * 8 + column) % 7) for row in range(8) for column in range(8)]
    words += cluster_words(hits, True, reserved=reserved)
    hits = [(1023 - row, column, 15 - row) for row in range(3) for column in range(3)]
    words += cluster_words(hits, True, reserved=reserved)

    # Low charges among high ones
    hits = [(700 + row, 700 + column, (row * 5 + column * 3) % 16) for row in range(5) for column in range(5)]
    words += cluster_words(hits, True, reserved=reserved)

    words += [word | reserved << 27 for word in mixed_traffic(rng, 2, 2)]
    return words


def clusters_case():
    rng = random.Random(401)
    return {
        "params": typical_sets(41),
        "thresholds": [4, 0, 2, 9],
        "links": [clusters_link0(rng), clusters_link1(rng), clusters_link2(rng), clusters_link3(rng)],
        "set_one": False,
    }


def corner_windows(rng, link):
    full = [(row, column, 15) for row in range(8) for column in range(8)]
    checker = [(row, column, 15) for row in range(8) for column in range(8) if (row + column) % 2 == link % 2]
    lone = [(0, 0, 1)]
    sparse = [sorted({(rng.randint(0, 7), rng.randint(0, 7)) for _ in range(rng.randint(2, 6))} | {(0, 0)})
              for _ in range(3)]
    windows = [full, lone, checker] + [[(row, column, 15) for row, column in pixels] for pixels in sparse] + [full]

    words = []
    base = 100 + 200 * link
    for index, hits in enumerate(windows):
        corner = base + 10 * index
        words += cluster_words([(corner + row, corner + column, charge) for row, column, charge in hits], True)
    words += cluster_words([(base + 90, base + 90, 15), (base + 91, base + 91, 0)], False)
    return words


def corners_case():
    rng = random.Random(501)
    return {
        "params": [make_params(58, "shift0"), make_params(58, "shift15")],
        "thresholds": [0, 0, 0, 0],
        "links": [corner_windows(rng, link) for link in range(LINKS)],
        "set_one": True,
    }


CASES = {
    "workload": workload_case,
    "mixed": lambda: mixed_case(201),
    "mixed2": lambda: mixed_case(202),
    "sets": sets_case,
    "clusters": clusters_case,
    "corners": corners_case,
}


# CHECKS ON THE GENERATED TRAFFIC

def saturation_ends(case):
    """Layers of set 0 whose outputs reach both ends of their range in the case."""
    ends = [set() for _ in range(4)]
    limits = [(0, 15), (0, 15), (0, 15), (-128, 127)]
    for link, words in enumerate(case["links"]):
        for record in process_link(words, case["thresholds"][link], link):
            if record.empty or not record.candidate:
                continue
            a1, a2, h, y = layers(rasterize(record)[0], case["params"][0])
            values = [sum(a1, []), sum(a2, []), h, y]
            for layer in range(4):
                ends[layer] |= set(values[layer]) & set(limits[layer])
    return [len(found) == 2 for found in ends]


# FILES

def write_hex(path, width, entries):
    with open(path, "w") as file:
        file.write(f"{len(entries):0{width}x}\n")
        for entry in entries:
            file.write(f"{entry:0{width}x}\n")


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    params = case["params"]
    shifts = [params[0]["shifts"], params[1]["shifts"]]

    write_hex(os.path.join(folder, "config.hex"), 12, config_frames(case["thresholds"], shifts, 0))
    for weight_set in range(2):
        write_hex(os.path.join(folder, f"weights_s{weight_set}.hex"), 12, weight_frames(params[weight_set], weight_set))

    records_by_link = []
    for link, words in enumerate(case["links"]):
        records = process_link(words, case["thresholds"][link], link)
        records_by_link.append(records)
        write_hex(os.path.join(folder, f"link{link}.hex"), 8, words)
        write_hex(os.path.join(folder, f"exp{link}.hex"), 16, fragments(records, params, 0))
        if case["set_one"]:
            write_hex(os.path.join(folder, f"exp{link}_s1.hex"), 16, fragments(records, params, 1))

    write_hex(os.path.join(folder, "status.hex"), 4, status_registers(records_by_link))


def bank_words(case):
    total = 0
    for link, words in enumerate(case["links"]):
        for record in process_link(words, case["thresholds"][link], link):
            if not record.empty:
                total += 1 + len(record.hits)
    return total


def generate(out):
    for name, build in CASES.items():
        case = build()
        if bank_words(case) > BANK_WORD_BUDGET:
            sys.exit(f"{name}: {bank_words(case)} bank words, over {BANK_WORD_BUDGET}")
        if name == "corners" and not all(saturation_ends(case)):
            sys.exit(f"corners: set 0 saturates both ways only in layers {saturation_ends(case)}")
        write_case(os.path.join(out, name), case)


def listing(folder):
    files = set()
    for root, _, names in os.walk(folder):
        for name in names:
            files.add(os.path.relpath(os.path.join(root, name), folder))
    return files


def check(committed):
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh)
        expected = listing(fresh)
        # Hand-written inputs of other tests share the folder, in folders of their own.
        present = {name for name in listing(committed) if name.split(os.sep)[0] in CASES}
        faults = [f"missing {name}" for name in sorted(expected - present)]
        faults += [f"not generated {name}" for name in sorted(present - expected)]
        for name in sorted(expected & present):
            with open(os.path.join(fresh, name), "rb") as new, open(os.path.join(committed, name), "rb") as old:
                if new.read() != old.read():
                    faults.append(f"differs {name}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"CHECK FAIL: {len(faults)} files of {committed} differ from model/cases.py")
        return 1
    print(f"CHECK PASS: {len(expected)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the testbench's cases.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="folder to write the cases into")
    action.add_argument("--check", help="folder of committed cases to compare with fresh ones")
    arguments = parser.parse_args()
    if arguments.out:
        generate(arguments.out)
        return 0
    return check(arguments.check)


if __name__ == "__main__":
    sys.exit(main())
