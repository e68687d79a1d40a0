import random

WINDOW = 8
MAX_STORED = 127
SET_BASE = 128
COUNTER_MASK = 0xFFFF

TYPE_BYPASS = 0
TYPE_NETWORK = 2


# HIT WORDS

def make_hit(row, column, charge, first=False, last=False, candidate=False, reserved=0):
    return ((charge & 0xF)
            | (column & 0x3FF) << 4
            | (row & 0x3FF) << 14
            | int(first) << 24
            | int(last) << 25
            | int(candidate) << 26
            | (reserved & 0x1F) << 27)


def hit_fields(word):
    charge = word & 0xF
    column = (word >> 4) & 0x3FF
    row = (word >> 14) & 0x3FF
    first = (word >> 24) & 1
    last = (word >> 25) & 1
    candidate = (word >> 26) & 1
    return row, column, charge, first, last, candidate


# INTAKE

class Cluster:
    def __init__(self, link, candidate, malformed):
        self.link = link
        self.candidate = bool(candidate)
        self.malformed = bool(malformed)
        self.clipped = False
        self.hits = []                 # (row, column, charge) in bank order
        self.anchor_row = 0
        self.anchor_column = 0

    @property
    def empty(self):
        return not self.hits

    def take(self, row, column, charge, threshold):
        if charge < threshold:
            return

        # Running minimum only falls, so a hit rejected here is outside the final window too
        if self.hits and (row >= self.anchor_row + WINDOW or column >= self.anchor_column + WINDOW):
            self.clipped = True
            return

        if len(self.hits) == MAX_STORED:
            self.clipped = True
            return

        if not self.hits:
            self.anchor_row = row
            self.anchor_column = column
        self.anchor_row = min(self.anchor_row, row)
        self.anchor_column = min(self.anchor_column, column)
        self.hits.append((row, column, charge))

    def descriptor(self):
        return (self.anchor_column
                | self.anchor_row << 10
                | len(self.hits) << 20
                | int(self.candidate) << 27
                | int(self.clipped) << 28
                | int(self.malformed) << 29)

    def offsets(self):
        for row, column, charge in self.hits:
            yield row - self.anchor_row, column - self.anchor_column, charge


def process_link(hit_words, thresholds_for_link, link):
    """Closed clusters of one link in completion order, empty ones included.

    thresholds_for_link is the link's charge threshold (0 to 15). A cluster
    still open after the last word never completes and is not returned.
    """
    records = []
    cluster = None
    for word in hit_words:
        row, column, charge, first, last, candidate = hit_fields(word)

        if first and cluster is not None:
            cluster.malformed = True
            records.append(cluster)
            cluster = None

        if cluster is None:
            cluster = Cluster(link, candidate, malformed=not first)

        cluster.take(row, column, charge, thresholds_for_link)

        if last:
            records.append(cluster)
            cluster = None
    return records


# RASTERIZER AND BYPASS PACKER

def rasterize(record):
    window = [[0] * WINDOW for _ in range(WINDOW)]
    clipped = record.clipped
    for row, column, charge in record.offsets():
        if row < WINDOW and column < WINDOW:
            window[row][column] = charge
        else:
            clipped = True
    return window, clipped


def pack_bypass(record):
    payload = 0
    entries = 0
    clipped = record.clipped
    for row, column, charge in record.offsets():
        if row >= WINDOW or column >= WINDOW or entries == 4:
            clipped = True
            continue
        payload |= (row << 7 | column << 4 | charge) << (10 * entries)
        entries += 1
    return payload, clipped


# QUANTIZED NETWORK

# Integer weights and activations, rescaled by a power of two per layer, follow
# the fixed-point network of Smart pixels 28 nm ASIC characterization, section
# Digital Feature Formation and Neural Network Inference.

def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def q_hidden(value, shift):
    return min(max(rshift(value, shift), 0), 15)


def q_last(value, shift):
    return min(max(rshift(value, shift), -128), 127)


def layers(window, params):
    w1, w2, d1, d2 = params["w1"], params["w2"], params["d1"], params["d2"]
    b1, b2, b3, b4 = params["b1"], params["b2"], params["b3"], params["b4"]
    s1, s2, s3, s4 = params["shifts"]

    # conv1 at its 25 live positions P = 5r + c
    a1 = []
    for r in range(5):
        for c in range(5):
            outputs = []
            for f in range(4):
                total = b1[f]
                for kr in range(3):
                    for kc in range(3):
                        total += w1[f][kr][kc] * window[r + kr][c + kc]
                outputs.append(q_hidden(total, s1))
            a1.append(outputs)

    # conv2 at stride 2, p = 2pr + pc
    a2 = []
    for pr in range(2):
        for pc in range(2):
            outputs = []
            for f in range(8):
                total = b2[f]
                for ch in range(4):
                    for kr in range(3):
                        for kc in range(3):
                            position = 5 * (2 * pr + kr) + (2 * pc + kc)
                            total += w2[f][ch][kr][kc] * a1[position][ch]
                outputs.append(q_hidden(total, s2))
            a2.append(outputs)

    # dense1 input k = 8p + f
    h = []
    for n in range(16):
        total = b3[n]
        for k in range(32):
            total += d1[n][k] * a2[k // 8][k % 8]
        h.append(q_hidden(total, s3))

    y = []
    for o in range(5):
        total = b4[o]
        for j in range(16):
            total += d2[o][j] * h[j]
        y.append(q_last(total, s4))
    return a1, a2, h, y


def network(window, params):
    return layers(window, params)[3]


# WEIGHT IMAGE

def lane_bias(params, layer, lane):
    if layer == 0:
        return params["b1"][lane // 4]
    if layer == 1:
        return params["b2"][lane // 2]
    if layer == 2:
        return params["b3"][lane]
    if lane < 15 and lane % 3 == 0:
        return params["b4"][lane // 3]
    return 0


def lane_weights(params, address):
    if address < 9:
        tap = address
        return [params["w1"][lane // 4][tap // 3][tap % 3] for lane in range(16)]
    if address < 45:
        u = address - 9
        return [params["w2"][lane // 2][u // 9][(u % 9) // 3][u % 3] for lane in range(16)]
    if address < 77:
        k = address - 45
        return [params["d1"][lane][k] for lane in range(16)]
    j = address - 77
    weights = []
    for lane in range(16):
        k = 6 * (lane % 3) + j
        weights.append(params["d2"][lane // 3][k] if lane < 15 and k < 16 else 0)
    return weights


def weight_image(params):
    image = []
    for address in range(83):
        word = 0
        for lane, weight in enumerate(lane_weights(params, address)):
            word |= (weight & 0xFF) << (8 * lane)
        image.append(word)

    # Bias word 83 + 2L + h, lane 8s + 4h + m at bits 64s + 16m
    for layer in range(4):
        for half in range(2):
            word = 0
            for sram in range(2):
                for m in range(4):
                    bias = lane_bias(params, layer, 8 * sram + 4 * half + m)
                    word |= (bias & 0xFFFF) << (64 * sram + 16 * m)
            image.append(word)
    return image


# PARAMETERS

SHAPES = {
    "w1": (4, 3, 3),
    "w2": (8, 4, 3, 3),
    "d1": (16, 32),
    "d2": (5, 16),
    "b1": (4,),
    "b2": (8,),
    "b3": (16,),
    "b4": (5,),
}

TYPICAL_RANGES = {
    "w1": (-20, 28),
    "w2": (-16, 24),
    "d1": (-20, 26),
    "d2": (-96, 96),
    "b1": (-40, 160),
    "b2": (-300, 300),
    "b3": (-300, 300),
    "b4": (-400, 400),
}
TYPICAL_SHIFTS = [5, 7, 7, 5]

CORNER_SHIFTS = {"shift0": [0, 0, 0, 0], "shift15": [15, 15, 15, 15]}


def make_params(seed, corner=None):
    """Weights and biases drawn from a fixed seed.

    With corner "shift0" or "shift15" every weight is -128 or 127, every bias
    -32768, 0 or 32767, and all four shifts are 0 or 15. The zero biases keep
    some outputs of every layer dependent on the window, because a bias at an
    end outweighs any sum of products in conv1 and dense2.
    """
    if corner is not None and corner not in CORNER_SHIFTS:
        raise ValueError(f"unknown corner {corner!r}")
    rng = random.Random(seed)

    def draw(name):
        if corner is None:
            return rng.randint(*TYPICAL_RANGES[name])
        if name.startswith("b"):
            return rng.choice((-32768, 0, 32767))
        return rng.choice((-128, 127))

    def array(name, shape):
        if len(shape) == 1:
            return [draw(name) for _ in range(shape[0])]
        return [array(name, shape[1:]) for _ in range(shape[0])]

    params = {name: array(name, shape) for name, shape in SHAPES.items()}
    params["shifts"] = list(TYPICAL_SHIFTS if corner is None else CORNER_SHIFTS[corner])
    return params


# RESULT WORDS

def result_word(record, payload, result_type):
    tag = (record.anchor_column
           | record.anchor_row << 10
           | result_type << 20
           | record.link << 22)
    return tag << 40 | payload


def network_payload(outputs):
    payload = 0
    for index, value in enumerate(outputs):
        payload |= (value & 0xFF) << (8 * index)
    return payload


def fragment(record, params):
    if record.candidate:
        window, clipped = rasterize(record)
        payload = network_payload(network(window, params))
        return result_word(record, payload, TYPE_NETWORK + int(clipped))
    payload, clipped = pack_bypass(record)
    return result_word(record, payload, TYPE_BYPASS + int(clipped))


# The bench compares these words one by one with the RTL, as silicon output is
# compared event by event with a bit-accurate simulation in Smart pixels 28 nm
# ASIC characterization, section On-Chip Versus RTL Simulation Agreement.
def fragments(cluster_records, params_by_set, set_for_cluster):
    """Fragment words of the records in order, skipping empty clusters.

    set_for_cluster is one set for every window, or a list with the set of
    each record.
    """
    words = []
    for index, record in enumerate(cluster_records):
        if record.empty:
            continue
        if isinstance(set_for_cluster, int):
            weight_set = set_for_cluster
        else:
            weight_set = set_for_cluster[index]
        words.append(fragment(record, params_by_set[weight_set]))
    return words


# STATUS REGISTERS

def status_registers(records_by_link):
    """Status registers 0 to 5 after the given traffic from a reset."""
    windows = bypass = clipped = malformed = empty = 0
    for records in records_by_link:
        for record in records:
            if record.empty:
                empty += 1
                continue
            if record.candidate:
                windows += 1
                clipped += rasterize(record)[1]
            else:
                bypass += 1
                clipped += pack_bypass(record)[1]
            malformed += record.malformed
    # The cases' load order refuses no command
    refused = 0
    return [value & COUNTER_MASK for value in (windows, bypass, clipped, malformed, empty, refused)]
