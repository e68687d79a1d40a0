#!/usr/bin/env python3
import argparse
import itertools
import math
import sys
from dataclasses import dataclass, field
from typing import Callable, Optional

LANE_COUNTS = range(12, 25)
LANE_CYCLE_BUDGET = 3200
OPERAND_REGISTERS = 4
WORD_BYTES = 16
SET_WORDS = 128
BIAS_WORDS = 2                  # per bias load: each SRAM word half holds four 16-bit biases

# Pipeline offsets in cycles, counted from the cycle in which a step sits in the address register
OPERAND_READ = 0                # operand muxes read the window and layer buffers
BIAS_READY = 3                  # a bias word is in the lane bias registers
BIAS_USE = 4                    # a group's first accumulate adds the bias
RESULT_READY = 8                # a group's last step has reached the layer buffers

MAC = "MAC"
BIAS = "BIAS"
WAIT = "WAIT"
FREE = "FREE"

# ACTIVATIONS
# Operand sources are numbered over one vector of 4-bit values: window, a1, a2, h.
WINDOW_BASE = 0
A1_BASE = 64
A2_BASE = A1_BASE + 25 * 4
H_BASE = A2_BASE + 4 * 8
ACTIVATIONS = H_BASE + 16


def conv1_source(position, tap):
    row, column = divmod(position, 5)
    return WINDOW_BASE + 8 * (row + tap // 3) + column + tap % 3


def conv2_source(position, u):
    channel, tap = divmod(u, 9)
    conv_row, conv_column = divmod(position, 2)
    live = 5 * (2 * conv_row + tap // 3) + 2 * conv_column + tap % 3
    return A1_BASE + 4 * live + channel


@dataclass(frozen=True)
class Layer:
    index: int
    name: str
    positions: int
    filters: int
    inputs: int
    sliced: bool
    source: Callable[[int, int], int]
    destination: Callable[[int, int], Optional[int]]


LAYERS = (
    Layer(0, "conv1", 25, 4, 9, False, conv1_source, lambda p, f: A1_BASE + 4 * p + f),
    Layer(1, "conv2", 4, 8, 36, False, conv2_source, lambda p, f: A2_BASE + 8 * p + f),
    Layer(2, "dense1", 1, 16, 32, True, lambda p, k: A2_BASE + k, lambda p, n: H_BASE + n),
    Layer(3, "dense2", 1, 5, 16, True, lambda p, j: H_BASE + j, lambda p, o: None),
)


# LANE MAPPINGS
# A layer runs as groups of positions times filters, one output per lane. A dense layer
# may also split its inputs into slices whose partial sums the requantizer adds. Each
# position and slice needs an operand register, and each filter and slice a weight byte.

@dataclass(frozen=True)
class Mapping:
    """Lane l of a group works on filter slot l / (P S), position slot (l / S) % P and slice l % S."""
    layer: Layer
    positions: int
    filters: int
    slices: int

    @property
    def lanes(self):
        return self.positions * self.filters * self.slices

    @property
    def steps(self):
        return math.ceil(self.layer.inputs / self.slices)

    @property
    def blocks(self):
        return math.ceil(self.layer.filters / self.filters)

    @property
    def groups(self):
        return math.ceil(self.layer.positions / self.positions)

    @property
    def cost(self):
        return (self.blocks * self.groups * self.steps, self.blocks * self.steps, self.blocks, self.slices)

    def role(self, lane):
        if lane >= self.lanes:
            return None
        rest, slice_index = divmod(lane, self.slices)
        filter_slot, position_slot = divmod(rest, self.positions)
        return filter_slot, position_slot, slice_index

    def operand(self, lane):
        role = self.role(lane)
        if role is None:
            return 0
        return role[1] * self.slices + role[2]


def mappings(layer, lanes):
    slice_counts = range(1, OPERAND_REGISTERS + 1) if layer.sliced else (1,)
    for slices in slice_counts:
        for positions in range(1, min(layer.positions, OPERAND_REGISTERS // slices) + 1):
            for filters in range(1, layer.filters + 1):
                if filters * slices <= WORD_BYTES and positions * filters * slices <= lanes:
                    yield Mapping(layer, positions, filters, slices)


def pareto(candidates):
    def dominates(a, b):
        return all(x <= y for x, y in zip(a.cost, b.cost)) and a.cost != b.cost

    return [m for m in candidates if not any(dominates(other, m) for other in candidates)]


# STEP TABLE

@dataclass
class Step:
    kind: str
    layer: int = 0
    address: int = 0
    group: int = 0
    half: int = 0
    first: bool = False
    last: bool = False
    operands: tuple = (None,) * OPERAND_REGISTERS
    bias_load: int = 0


@dataclass
class Schedule:
    lanes: int
    mappings: tuple
    steps: list = field(default_factory=list)
    weight_words: int = 0
    bias_loads: int = 0
    writers: dict = field(default_factory=dict)     # activation -> (lane, layer, group)
    outputs: dict = field(default_factory=dict)     # dense2 output -> lane

    @property
    def cycles(self):
        return len(self.steps)

    @property
    def words(self):
        return self.weight_words + BIAS_WORDS * self.bias_loads


def build(lanes, layer_mappings):
    schedule = Schedule(lanes, tuple(layer_mappings))
    steps = schedule.steps
    ready = {WINDOW_BASE + pixel: 0 for pixel in range(64)}
    last_read = {}
    word_address = {}
    blocks = [(m, b) for m in layer_mappings for b in range(m.blocks)]

    def place_bias(load, earliest):
        while len(steps) < earliest:
            steps.append(Step(WAIT))
        layer = blocks[load][0].layer.index
        for half in range(BIAS_WORDS):
            steps.append(Step(BIAS, layer=layer, half=half, bias_load=load))

    # The first bias load opens the window; each later one follows as soon as the
    # bias registers have served the first step of the previous block's last group.
    pending = 0
    pending_from = 0
    last_group_start = 0
    for k, (mapping, block) in enumerate(blocks):
        layer = mapping.layer
        if pending == k:
            place_bias(k, pending_from)
            pending = None

        for position_group in range(mapping.groups):
            group = block * mapping.groups + position_group
            last_group = position_group == mapping.groups - 1
            for j in range(mapping.steps):
                operands = [None] * OPERAND_REGISTERS
                for lane in range(mapping.lanes):
                    filter_slot, position_slot, slice_index = mapping.role(lane)
                    position = position_group * mapping.positions + position_slot
                    k_input = slice_index * mapping.steps + j
                    if position < layer.positions and k_input < layer.inputs:
                        operands[mapping.operand(lane)] = layer.source(position, k_input)
                needed = max((ready[s] - OPERAND_READ for s in operands if s is not None), default=0)

                while True:
                    if pending is not None and len(steps) >= pending_from:
                        place_bias(pending, pending_from)
                        pending = None
                    elif len(steps) < needed:
                        steps.append(Step(WAIT))
                    else:
                        break

                key = (layer.index, block, j)
                if key not in word_address:
                    word_address[key] = len(word_address)
                step = Step(MAC, layer=layer.index, address=word_address[key], group=group,
                            first=j == 0, last=j == mapping.steps - 1, operands=tuple(operands))
                for source in operands:
                    if source is not None:
                        last_read[source] = len(steps)
                steps.append(step)

                if j == 0 and last_group:
                    last_group_start = len(steps) - 1
                    if k + 1 < len(blocks):
                        pending = k + 1
                        pending_from = last_group_start + BIAS_USE - BIAS_READY + 1

            # Results of the group
            finish = len(steps) - 1 + RESULT_READY
            for lane in range(mapping.lanes):
                filter_slot, position_slot, slice_index = mapping.role(lane)
                position = position_group * mapping.positions + position_slot
                filter_index = block * mapping.filters + filter_slot
                if slice_index or position >= layer.positions or filter_index >= layer.filters:
                    continue
                destination = layer.destination(position, filter_index)
                if destination is None:
                    schedule.outputs[filter_index] = lane
                else:
                    ready[destination] = finish
                    schedule.writers[destination] = (lane, layer.index, group)

    # The next window's first bias load must come after the last group has taken its bias
    while len(steps) + BIAS_READY <= last_group_start + BIAS_USE:
        steps.append(Step(WAIT))
    steps.append(Step(FREE))

    window = len(steps)
    for source, cycle in last_read.items():
        if source >= A1_BASE and cycle >= window + ready[source]:
            raise RuntimeError(f"activation {source} is overwritten by the next window before it is read")

    schedule.weight_words = len(word_address)
    schedule.bias_loads = len(blocks)
    for step in steps:
        if step.kind == BIAS:
            step.address = schedule.weight_words + BIAS_WORDS * step.bias_load + step.half
    return schedule


def best_schedule(lanes):
    # Only mappings that no other beats on steps, words, blocks and slices are combined
    options = [pareto(list(mappings(layer, lanes))) for layer in LAYERS]
    best = None
    for combination in itertools.product(*options):
        schedule = build(lanes, combination)
        if schedule.words > SET_WORDS:
            continue
        rank = (schedule.cycles, schedule.words, sum(m.slices for m in combination))
        if best is None or rank < best[0]:
            best = (rank, schedule)
    return None if best is None else best[1]


# PER-LANE TABLES

def lane_bytes(schedule):
    """Lanes whose weight is the same in every word share a byte."""
    columns = {}
    for lane in range(schedule.lanes):
        column = []
        for mapping in schedule.mappings:
            role = mapping.role(lane)
            column.append(None if role is None else (mapping.layer.index, role[0], role[2]))
        columns.setdefault(tuple(column), []).append(lane)
    byte_of = {}
    for byte, lanes in enumerate(columns.values()):
        for lane in lanes:
            byte_of[lane] = byte
    if len(columns) > WORD_BYTES:
        raise RuntimeError("lanes need more distinct weights than a word holds")
    return [byte_of[lane] for lane in range(schedule.lanes)]


def bias_position(byte):
    sram, index = divmod(byte, 8)
    half, field_index = divmod(index, 4)
    return half, 64 * sram + 16 * field_index


# SYSTEMVERILOG
# The package keeps to constructs that Icarus reads as well as Verilator and Yosys:
# tables are functions with a case per value and flat vectors, not array parameters.

ZERO_SOURCE = 255


def sv_function(name, argument, table, indent=2):
    """A constant table as a function: one case item per distinct value."""
    entries = {}
    for index, value in enumerate(table):
        entries.setdefault(value, []).append(index)
    pad = " " * indent
    lines = [f"{pad}function automatic int {name}(int {argument});",
             f"{pad}  case ({argument})"]
    for value, indices in sorted(entries.items(), key=lambda item: item[1][0]):
        labels = ", ".join(str(i) for i in indices)
        lines.append(f"{pad}    {labels}: return {value};")
    lines += [f"{pad}    default: return 0;", f"{pad}  endcase", f"{pad}endfunction"]
    return lines


def sv_function_2d(name, arguments, tables, indent=2):
    first, second = arguments
    pad = " " * indent
    lines = [f"{pad}function automatic int {name}(int {first}, int {second});",
             f"{pad}  case ({first})"]
    for outer, table in enumerate(tables):
        entries = {}
        for index, value in enumerate(table):
            entries.setdefault(value, []).append(index)
        lines.append(f"{pad}    {outer}: begin")
        lines.append(f"{pad}      case ({second})")
        for value, indices in sorted(entries.items(), key=lambda item: item[1][0]):
            lines.append(f"{pad}        {', '.join(str(i) for i in indices)}: return {value};")
        lines += [f"{pad}        default: return 0;", f"{pad}      endcase", f"{pad}    end"]
    lines += [f"{pad}    default: return 0;", f"{pad}  endcase", f"{pad}endfunction"]
    return lines


def emit(schedule, lanes):
    layer_of = {m.layer.index: m for m in schedule.mappings}
    if any(m.blocks > 1 for m in schedule.mappings) or any(m.groups > 8 for m in schedule.mappings):
        raise RuntimeError("the sequencer holds one filter block and at most eight groups a layer")
    if any(m.slices > 1 for m in schedule.mappings[:3]):
        raise RuntimeError("the requantizer adds partial sums in dense2 only")
    if schedule.cycles > 256 or ACTIVATIONS >= ZERO_SOURCE:
        raise RuntimeError("step counter or operand source out of range")

    uses = [0] * OPERAND_REGISTERS
    for step in schedule.steps:
        for i, source in enumerate(step.operands):
            if source is not None:
                uses[i] |= 1 << source

    kinds = {MAC: "STEP_MAC", BIAS: "STEP_BIAS", WAIT: "STEP_WAIT", FREE: "STEP_FREE"}
    step_rows = []
    for index, step in enumerate(schedule.steps):
        sources = ", ".join(
            f"8'd{ZERO_SOURCE if step.operands[i] is None else step.operands[i]}"
            for i in reversed(range(OPERAND_REGISTERS)))
        step_rows.append(
            f"{index}: return {{{kinds[step.kind]}, 2'd{step.layer}, 7'd{step.address}, 3'd{step.group}, "
            f"1'b{step.half}, 1'b{int(step.first)}, 1'b{int(step.last)}, {sources}}};")

    byte_of = lane_bytes(schedule)
    bias_half = [bias_position(b)[0] for b in byte_of]
    bias_lsb = [bias_position(b)[1] for b in byte_of]
    operand_select = [[layer_of[layer].operand(lane) for lane in range(lanes)] for layer in range(4)]

    def writers(base, count):
        lane = [schedule.writers[base + e][0] for e in range(count)]
        group = [schedule.writers[base + e][2] for e in range(count)]
        return lane, group

    a1_lane, a1_group = writers(A1_BASE, A2_BASE - A1_BASE)
    a2_lane, a2_group = writers(A2_BASE, H_BASE - A2_BASE)
    h_lane, h_group = writers(H_BASE, ACTIVATIONS - H_BASE)
    outputs = [schedule.outputs[o] for o in range(LAYERS[3].filters)]

    lines = []
    add = lines.append
    add(f"// Generated by model/schedule.py --lanes {lanes}; do not edit.")
    add("package susak_cls_tables;")
    add("")
    add(f"  localparam int LANES = {lanes};")
    add(f"  localparam int WINDOW_CYCLES = {schedule.cycles};")
    add(f"  localparam int OPERANDS = {OPERAND_REGISTERS};")
    add(f"  localparam int OUTPUTS = {len(outputs)};")
    add(f"  localparam int DENSE2_SLICES = {layer_of[3].slices};")
    add("")
    add("  // ACTIVATIONS")
    add("  // Operand sources index one vector of 4-bit values: window pixel 8 row + column,")
    add("  // then a1 (4 position + filter), a2 (8 position + filter) and h. Source")
    add(f"  // {ZERO_SOURCE} matches no activation and reads zero.")
    add(f"  localparam int A1_BASE = {A1_BASE};")
    add(f"  localparam int A2_BASE = {A2_BASE};")
    add(f"  localparam int H_BASE = {H_BASE};")
    add(f"  localparam int ACTIVATIONS = {ACTIVATIONS};")
    add("")
    add("  localparam logic [1:0] CONV1 = 2'd0;")
    add("  localparam logic [1:0] CONV2 = 2'd1;")
    add("  localparam logic [1:0] DENSE1 = 2'd2;")
    add("  localparam logic [1:0] DENSE2 = 2'd3;")
    add("")
    add("  typedef enum logic [1:0] {")
    add("    STEP_MAC,")
    add("    STEP_BIAS,")
    add("    STEP_WAIT,")
    add("    STEP_FREE")
    add("  } step_kind_t;")
    add("")
    add("  typedef struct packed {")
    add("    step_kind_t                kind;")
    add("    logic [1:0]                layer;")
    add("    logic [6:0]                address;   // word within the set")
    add("    logic [2:0]                group;")
    add("    logic                      half;      // bias word of the layer")
    add("    logic                      first;")
    add("    logic                      last;")
    add("    logic [OPERANDS-1:0][7:0]  source;    // activation of each operand register")
    add("  } step_t;")
    add("")
    add("  // STEP TABLE")
    add("  // Fields in struct order, the operand sources from register 3 down to 0.")
    add("  function automatic step_t step_entry(logic [7:0] index);")
    add("    case (index)")
    for row in step_rows:
        add(f"      {row}")
    add(f"      default: return {{STEP_FREE, 2'd0, 7'd0, 3'd0, 1'b0, 1'b0, 1'b0, "
        + ", ".join(["8'd255"] * OPERAND_REGISTERS) + "};")
    add("    endcase")
    add("  endfunction")
    add("")
    add("  // OPERAND SOURCES")
    add("  // Bit a of row i is set when operand register i ever reads activation a.")
    add(f"  localparam logic [OPERANDS*ACTIVATIONS-1:0] OPERAND_USES = {{")
    for i in reversed(range(OPERAND_REGISTERS)):
        separator = "," if i else ""
        add(f"    {ACTIVATIONS}'h{uses[i]:0{(ACTIVATIONS + 3) // 4}x}{separator}  // {i}")
    add("  };")
    add("")
    add("  // LANES")
    lines += sv_function("lane_byte", "lane", byte_of)
    add("")
    lines += sv_function("lane_bias_half", "lane", bias_half)
    add("")
    lines += sv_function("lane_bias_lsb", "lane", bias_lsb)
    add("")
    lines += sv_function_2d("lane_operand", ("layer", "lane"), operand_select)
    add("")
    lines += sv_function("output_lane", "output_index", outputs)
    add("")
    lines += sv_function("layer_groups", "layer", [layer_of[layer].groups for layer in range(4)])
    add("")
    add("  // LAYER BUFFER WRITERS")
    lines += sv_function("a1_lane", "entry", a1_lane)
    add("")
    lines += sv_function("a1_group", "entry", a1_group)
    add("")
    lines += sv_function("a2_lane", "entry", a2_lane)
    add("")
    lines += sv_function("a2_group", "entry", a2_group)
    add("")
    lines += sv_function("h_lane", "entry", h_lane)
    add("")
    lines += sv_function("h_group", "entry", h_group)
    add("")
    add("endpackage")
    return "\n".join(lines) + "\n"


# COMMAND LINE

def print_table():
    print("lanes  window cycles  target 3,200/lanes  meets")
    for lanes in LANE_COUNTS:
        schedule = best_schedule(lanes)
        target = LANE_CYCLE_BUDGET / lanes
        if schedule is None:
            print(f"{lanes:5d}  {'none':>13}  {target:18.1f}  no")
            continue
        meets = "yes" if schedule.cycles * lanes <= LANE_CYCLE_BUDGET else "no"
        print(f"{lanes:5d}  {schedule.cycles:13d}  {target:18.1f}  {meets}")


def main():
    parser = argparse.ArgumentParser(description="Window schedule and lane tables of the MAC array.")
    parser.add_argument("--lanes", type=int, help="lane count to build")
    parser.add_argument("--out", help="package file to write")
    parser.add_argument("--table", action="store_true", help="print window cycles for every lane count")
    args = parser.parse_args()

    if args.table:
        print_table()
    if args.lanes is None:
        if not args.table:
            parser.error("give --lanes with --out, or --table")
        return 0
    if args.lanes not in LANE_COUNTS:
        parser.error(f"lanes must be {LANE_COUNTS.start} to {LANE_COUNTS.stop - 1}")

    schedule = best_schedule(args.lanes)
    if schedule is None:
        print(f"no schedule of {args.lanes} lanes fits {SET_WORDS} words a set", file=sys.stderr)
        return 1
    if schedule.cycles * args.lanes > LANE_CYCLE_BUDGET:
        print(f"{args.lanes} lanes take {schedule.cycles} cycles a window, over "
              f"{LANE_CYCLE_BUDGET / args.lanes:.1f}; this count may not be built", file=sys.stderr)
        return 1

    text = emit(schedule, args.lanes)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
