#!/usr/bin/env python3
"""Four-state simulation in Icarus of a reset and a few clusters, on the RTL and on a gate netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
HARNESS = os.path.join(HERE, "xprop_tb.sv")
SRAM_MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
FRAG_READY = [0, 1]

# Icarus notes this about the RTL and still simulates it exactly, only with wider sensitivity lists.
HARMLESS_COMPILE_LINE = re.compile(
    r"\S+:\d+: sorry: constant selects in always_\* processes are not fully supported "
    r"\(the process will be sensitive to all bits in '[^']+'\)\.")

START_LINE = re.compile(r"start: (\d+) of (\d+) outputs unknown")
OUTPUT_LINE = re.compile(r"output (\w+): (known|unknown in \d+ of \d+ cycles, first in cycle \d+)")
WORD = r"[0-9a-fA-FxXzZ]+"
FRAGMENT_LINE = re.compile(rf"fragment (\w+): (received in cycle \d+|missing, {WORD} expected)")
UNEXPECTED_LINE = re.compile(rf"fragment unexpected: ({WORD}) in cycle \d+")
RESULT_LINE = re.compile(r"result: (pass|FAIL), (\d+) of (\d+) outputs unknown, (\d+) of (\d+) fragment words missing, "
                         r"(\d+) unexpected")
FINISH_LINE = re.compile(r"\S+: \$finish called at \d+ \(\w+\)")


class CheckError(Exception):
    pass


def run(command, timeout, log_path):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return result.stdout.splitlines()


def design_sources(design_path, replacements):
    with open(design_path) as handle:
        design = json.load(handle)
    files = [replacements.pop(path, path) for path in design["files"]]
    if replacements:
        raise CheckError(f"not an RTL file of {design_path}: {', '.join(replacements)}")
    return files, [f"-I{path}" for path in design["inc"]]


def compile_view(view, sources, options, args):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    sources = [HARNESS] + sources + [args.cells, os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v")]
    sources += [os.path.join(kit, "sg13g2_sram/verilog", f"{macro}.v") for macro in SRAM_MACROS]
    sources.append(os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing {source}")

    image = os.path.join(args.out, f"{view}.vvp")
    lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", image] + options + sources,
                args.timeout, os.path.join(args.out, f"{view}_compile.log"))
    unexpected = [line for line in lines if not HARMLESS_COMPILE_LINE.fullmatch(line)]
    if unexpected:
        raise CheckError("iverilog: " + "; ".join(unexpected[:5]))
    return image


def simulate(view, image, frag_ready, args):
    """Runs one reset with its traffic and returns what failed, or raises when the log can't be read."""
    lines = run(["vvp", "-n", image, f"+frag_ready={frag_ready}", f"+cycles={args.cycles}"], args.timeout,
                os.path.join(args.out, f"{view}_frag_ready{frag_ready}.log"))
    start = None
    outputs = {}
    words = {}
    unexpected = []
    result = None
    for line in lines:
        if match := START_LINE.fullmatch(line):
            start = match
        elif match := OUTPUT_LINE.fullmatch(line):
            outputs[match.group(1)] = match.group(2)
        elif match := FRAGMENT_LINE.fullmatch(line):
            words[match.group(1)] = match.group(2)
        elif match := UNEXPECTED_LINE.fullmatch(line):
            unexpected.append(match.group(1))
        elif match := RESULT_LINE.fullmatch(line):
            result = match
        elif not FINISH_LINE.fullmatch(line):
            raise CheckError(f"unparsed simulation line: {line}")
    if start is None or result is None:
        raise CheckError(f"{view}: the simulation printed no start or result line")
    if start.group(1) != start.group(2):
        raise CheckError(f"{view}: only {start.group(1)} of {start.group(2)} outputs are unknown before the first "
                         f"clock edge, so the registers did not start at X")
    failing = {name: state for name, state in outputs.items() if state != "known"}
    missing = {name: state for name, state in words.items() if state.startswith("missing")}
    if len(outputs) != int(result.group(3)) or len(failing) != int(result.group(2)) \
            or len(words) != int(result.group(5)) or len(missing) != int(result.group(4)) \
            or len(unexpected) != int(result.group(6)):
        raise CheckError(f"{view}: the result line disagrees with the output and fragment lines")
    failing.update(missing)
    for index, word in enumerate(unexpected):
        failing[f"word {index + 1}"] = f"unexpected, {word}"
    if (result.group(1) == "pass") != (not failing):
        raise CheckError(f"{view}: the result line disagrees with the output and fragment lines")
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--netlist", required=True, help="gate netlist of susak_cls")
    parser.add_argument("--cells", required=True, help="cell models from kit_models.py")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--cycles", type=int, default=600, help="core cycles checked after the reset")
    parser.add_argument("--rtl-replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    passed = 0
    failed = 0
    for view in ("rtl", "netlist"):
        try:
            if view == "rtl":
                replacements = dict(item.split("=", 1) for item in args.rtl_replace)
                sources, options = design_sources(args.design, replacements)
            else:
                sources, options = [args.netlist], []
            image = compile_view(view, sources, options, args)
        except (CheckError, OSError, KeyError, ValueError) as error:
            print(f"xcheck {view}: FAIL, {error}")
            failed += len(FRAG_READY)
            continue

        for frag_ready in FRAG_READY:
            label = f"xcheck {view}, frag_ready {frag_ready}"
            try:
                failing = simulate(view, image, frag_ready, args)
            except CheckError as error:
                print(f"{label}: FAIL, {error}")
                failed += 1
                continue
            if failing:
                print(f"{label}: FAIL, " + "; ".join(f"{name} {state}" for name, state in failing.items()))
                failed += 1
            else:
                print(f"{label}: pass, every control output known for {args.cycles} cycles after reset, "
                      f"every fragment word received")
                passed += 1

    print(f"xcheck: RTL of {args.design} and {args.netlist}, {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
