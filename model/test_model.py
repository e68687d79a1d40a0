import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ring import config_frames, select_frame, weight_frames
from susak_model import (SHAPES, Cluster, fragments, make_hit, make_params, network, process_link, q_hidden,
                         q_last, rasterize, rshift, status_registers, weight_image)


def zeros(shape):
    if len(shape) == 1:
        return [0] * shape[0]
    return [zeros(shape[1:]) for _ in range(shape[0])]


def zero_params(shifts):
    params = {name: zeros(shape) for name, shape in SHAPES.items()}
    params["shifts"] = list(shifts)
    return params


def signed_byte(word, lane):
    value = (word >> (8 * lane)) & 0xFF
    return value - 256 if value > 127 else value


def signed_half(word, position):
    value = (word >> position) & 0xFFFF
    return value - 65536 if value > 32767 else value


class Requantization(unittest.TestCase):
    def test_round_half_up_both_signs(self):
        self.assertEqual(rshift(5, 1), 3)      # 2.5
        self.assertEqual(rshift(-5, 1), -2)    # -2.5
        self.assertEqual(rshift(6, 2), 2)      # 1.5
        self.assertEqual(rshift(-6, 2), -1)    # -1.5
        self.assertEqual(rshift(7, 2), 2)      # 1.75
        self.assertEqual(rshift(-7, 2), -2)    # -1.75
        self.assertEqual(rshift(-16384, 15), 0)
        self.assertEqual(rshift(-16385, 15), -1)
        self.assertEqual(rshift(-9, 0), -9)

    def test_saturation_ends(self):
        self.assertEqual(q_hidden(-1, 0), 0)
        self.assertEqual(q_hidden(15, 0), 15)
        self.assertEqual(q_hidden(16, 0), 15)
        self.assertEqual(q_hidden(29, 1), 15)   # 14.5 rounds to 15
        self.assertEqual(q_hidden(27, 1), 14)   # 13.5 rounds to 14
        self.assertEqual(q_hidden(-1, 1), 0)    # -0.5 rounds to 0
        self.assertEqual(q_last(253, 1), 127)   # 126.5
        self.assertEqual(q_last(255, 1), 127)
        self.assertEqual(q_last(-255, 1), -127)  # -127.5
        self.assertEqual(q_last(-257, 1), -128)  # -128.5
        self.assertEqual(q_last(-259, 1), -128)
        self.assertEqual(q_last(-32768, 0), -128)
        self.assertEqual(q_last(32767, 15), 1)


class TinyWindow(unittest.TestCase):
    # Worked by hand. Conv1 filter 0 sees 3*5 - 2 = 13 at P 0 (6.5, so 7) and
    # 3*2 = 6 at P 6 (3). Conv2 filter 0 at p 0 sums 2*7 + 5*3 = 29 (7.25, so 7).
    # Dense1 gives h0 = (1 + 3*7) / 8 = 2.75, so 3, and h1 = (20 - 2*7) / 8 =
    # 0.75, so 1. Dense2 gives (30 - 7) / 2 = 11.5, (381 + 100) / 2 = 240.5,
    # -300 / 2, 5 / 2 and -3 / 2.
    def test_network_by_hand(self):
        params = zero_params([1, 2, 3, 1])
        params["w1"][0][0][0] = 3
        params["w1"][0][1][1] = -1
        params["w2"][0][0][0][0] = 2
        params["w2"][0][0][1][1] = 5
        params["b2"][1] = -4
        params["d1"][0][0] = 3
        params["d1"][1][0] = -2
        params["b3"][0] = 1
        params["b3"][1] = 20
        params["d2"][0][0] = 10
        params["d2"][0][1] = -7
        params["d2"][1][0] = 127
        params["d2"][1][1] = 100
        params["d2"][4][1] = -3
        params["b4"][2] = -300
        params["b4"][3] = 5
        window = [[0] * 8 for _ in range(8)]
        window[0][0] = 5
        window[1][1] = 2
        self.assertEqual(network(window, params), [12, 127, -128, 3, -1])


class Intake(unittest.TestCase):
    def test_bypass_packing_of_three_hits(self):
        words = [make_hit(600, 602, 9, first=True),
                 make_hit(601, 601, 5),
                 make_hit(602, 600, 12, last=True)]
        records = process_link(words, 2, 2)
        self.assertEqual(fragments(records, [None, None], 0), [0x8962580010C25429])

    def test_malformed_clusters(self):
        words = [make_hit(10, 10, 7, first=True, candidate=True),
                 make_hit(10, 11, 8),                        # no last mark
                 make_hit(20, 20, 9, first=True, last=True),
                 make_hit(30, 30, 6),                        # no first mark
                 make_hit(30, 31, 1, last=True),
                 make_hit(40, 40, 1, first=True),            # every hit below threshold
                 make_hit(50, 50, 4, first=True, last=True)]
        records = process_link(words, 2, 1)
        self.assertEqual([record.malformed for record in records], [True, False, True, True, False])
        self.assertEqual([len(record.hits) for record in records], [2, 1, 1, 0, 1])
        self.assertEqual(records[0].descriptor(), 0x2820280A)
        self.assertEqual(records[2].descriptor(), 0x2010781E)
        self.assertEqual(status_registers([records]), [1, 3, 0, 2, 1, 0])

    def test_candidate_from_first_word(self):
        words = [make_hit(5, 4, 3, first=True, candidate=True),
                 make_hit(5, 5, 9, last=True)]
        record = process_link(words, 4, 0)[0]
        self.assertTrue(record.candidate)
        self.assertEqual((record.anchor_row, record.anchor_column, len(record.hits)), (5, 5, 1))

    def test_running_minimum_clipping(self):
        words = [make_hit(200, 200, 9, first=True, candidate=True),
                 make_hit(208, 203, 7),                      # row 8 above
                 make_hit(203, 209, 8),                      # column 9 above
                 make_hit(209, 201, 1),                      # below threshold, not clipped
                 make_hit(207, 207, 6, last=True)]
        record = process_link(words, 2, 0)[0]
        self.assertEqual(record.hits, [(200, 200, 9), (207, 207, 6)])
        self.assertEqual(record.descriptor(), 0x182320C8)

        unclipped = process_link([words[0], words[3], words[4]], 2, 0)[0]
        self.assertFalse(unclipped.clipped)

    def test_lower_hit_moves_anchor_and_clips_in_window(self):
        words = [make_hit(310, 309, 5, first=True, candidate=True),
                 make_hit(312, 310, 7),
                 make_hit(313, 300, 8, last=True)]
        record = process_link(words, 0, 3)[0]
        self.assertFalse(record.clipped)
        self.assertEqual((record.anchor_row, record.anchor_column), (310, 300))
        window, clipped = rasterize(record)
        self.assertTrue(clipped)
        self.assertEqual(window[3][0], 8)
        self.assertEqual(sum(map(sum, window)), 8)

    def test_stored_hit_cap(self):
        words = [make_hit(0, index % 8, 1 + index % 15, first=index == 0, last=index == 129, candidate=True)
                 for index in range(130)]
        record = process_link(words, 0, 0)[0]
        self.assertEqual(len(record.hits), 127)
        self.assertTrue(record.clipped)
        window = rasterize(record)[0]
        self.assertEqual(window[0][6], 7)                       # hit 126
        self.assertEqual(window[0][7], 15)                      # hit 119, as hit 127 is not stored

    def test_later_hit_on_a_pixel_wins(self):
        record = Cluster(0, True, False)
        for charge in (9, 0, 4):
            record.take(3, 3, charge, 0)
        self.assertEqual(rasterize(record)[0][0][0], 4)


class WeightImage(unittest.TestCase):
    def test_byte_positions(self):
        params = make_params(5)
        params["w1"][2][1][2] = -3
        params["w2"][7][1][1][1] = 100
        params["d1"][9][31] = -128
        params["d2"][4][15] = 77
        params["b1"][2] = -2
        params["b3"][12] = 0x1234
        params["b4"][1] = -300
        image = weight_image(params)

        self.assertEqual(len(image), 91)
        self.assertEqual((image[5] >> 64) & 0xFF, 0xFD)          # conv1 tap 5, lane 8
        self.assertEqual((image[5] >> 88) & 0xFF, 0xFD)          # lane 11
        self.assertEqual((image[9 + 13] >> 112) & 0xFF, 100)     # conv2 u 13, lane 14
        self.assertEqual((image[76] >> 72) & 0xFF, 0x80)         # dense1 k 31, lane 9
        self.assertEqual((image[80] >> 112) & 0xFF, 77)          # dense2 j 3, lane 14
        self.assertEqual(image[81] >> 112, 0)                    # lanes 14 and 15 past input 15
        self.assertEqual(image[83] & 0xFFFF, params["b1"][0] & 0xFFFF)
        self.assertEqual((image[83] >> 64) & 0xFFFF, 0xFFFE)     # lane 8 in SRAM 1
        self.assertEqual((image[83 + 5] >> 64) & 0xFFFF, 0x1234)  # dense1 half 1, lane 12
        self.assertEqual((image[89] >> 48) & 0xFFFF, 0xFED4)     # dense2 half 0, lane 3
        self.assertEqual((image[89] >> 16) & 0xFFFF, 0)          # lane 1, slice 1
        self.assertEqual(image[90] >> 112, 0)                    # lane 15

    def test_lanes_reading_the_image_match_the_network(self):
        rng = random.Random(7)
        for seed in range(6):
            params = make_params(seed, corner="shift0" if seed == 5 else None)
            image = weight_image(params)
            window = [[rng.randint(0, 15) * (rng.random() < 0.4) for _ in range(8)] for _ in range(8)]
            self.assertEqual(lane_network(image, params["shifts"], window), network(window, params))


def lane_network(image, shifts, window):
    """The network as the 16 lanes compute it from the weight image."""
    def bias(layer, lane):
        word = image[83 + 2 * layer + (lane % 8) // 4]
        return signed_half(word, 64 * (lane // 8) + 16 * (lane % 4))

    a1 = [[0] * 4 for _ in range(25)]
    for group in range(7):
        for lane in range(16):
            position = 4 * group + lane % 4
            if position >= 25:
                continue
            r, c = divmod(position, 5)
            total = bias(0, lane)
            for tap in range(9):
                total += signed_byte(image[tap], lane) * window[r + tap // 3][c + tap % 3]
            a1[position][lane // 4] = q_hidden(total, shifts[0])

    a2 = [[0] * 8 for _ in range(4)]
    for group in range(2):
        for lane in range(16):
            pc = lane % 2
            total = bias(1, lane)
            for u in range(36):
                ch, tap = divmod(u, 9)
                source = 5 * (2 * group + tap // 3) + 2 * pc + tap % 3
                total += signed_byte(image[9 + u], lane) * a1[source][ch]
            a2[2 * group + pc][lane // 2] = q_hidden(total, shifts[1])

    h = []
    for lane in range(16):
        total = bias(2, lane)
        for k in range(32):
            total += signed_byte(image[45 + k], lane) * a2[k // 8][k % 8]
        h.append(q_hidden(total, shifts[2]))

    partial = []
    for lane in range(15):
        total = bias(3, lane)
        for j in range(6):
            k = 6 * (lane % 3) + j
            total += signed_byte(image[77 + j], lane) * (h[k] if k < 16 else 0)
        partial.append(total)
    return [q_last(sum(partial[3 * o:3 * o + 3]), shifts[3]) for o in range(5)]


class RingFrames(unittest.TestCase):
    def test_weight_frames(self):
        params = make_params(3)
        image = weight_image(params)
        frames = weight_frames(params, 1)
        self.assertEqual(len(frames), 364)
        self.assertEqual(frames[0], 0x4_0_80_00000000 | (image[0] & 0xFFFFFFFF))
        self.assertEqual(frames[3], 0x4_3_80_00000000 | image[0] >> 96)
        self.assertEqual(frames[4 * 90 + 2] >> 32, 0x4_2_DA)

    def test_config_frames(self):
        frames = config_frames([4, 0, 2, 9], [[5, 7, 7, 5], [5, 6, 7, 4]], 0)
        self.assertEqual(frames[0], select_frame(1))
        self.assertEqual(frames[1], 0x1_0_00_00000004)
        self.assertEqual(frames[4], 0x1_0_03_00000009)
        self.assertEqual(frames[6], 0x2_0_01_00000007)
        self.assertEqual(frames[10], 0x2_0_04_00000005)
        self.assertEqual(frames[-1], 0x3_0_00_00000000)


if __name__ == "__main__":
    unittest.main()
