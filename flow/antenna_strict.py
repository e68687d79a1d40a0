#!/usr/bin/env python3
"""Strict antenna check of a GDS: the kit's antenna deck, with a diode counted only from the layer that joins it.

    antenna_strict.py GDS TOPCELL OUT_DIR THREADS

The kit's deck flags a gate whose cumulative metal-to-gate area ratio breaks Ant.b (200) only if no diffusion at
all lies on its net, so a driver or diode that only a higher metal joins clears the lower layers too. Here each
layer's area counts unless a diode of more than 0.16 um2 is already joined to the gate by that layer and those
below it, and no net counts as having a diode for Ant.e, so Ant.b applies throughout. Unlike check_antennas, this
sees the metal and the gates inside the SRAMs. The deck is copied from the kit at run time into OUT_DIR with three
edits, each of which must match exactly once, and is run in KLayout's batch mode.

Writes OUT_DIR/strict.drc, OUT_DIR/antenna.lyrdb and OUT_DIR/antenna.rpt (one line for each flagged gate and rule,
with its cumulative ratio), and exits 1 if anything is flagged, 2 if the check could not run or its report lacks a
rule or holds a line that it cannot read.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The cumulative ratio that each Ant.b and Ant.e rule compares, as the deck names it.
CUMULATIVE = dict(zip(LAYERS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g"] + [f"Ant.b_{m}" for m in LAYERS] + [f"Ant.e_{m}" for m in LAYERS]
         + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])

EDITS = [
    # No net is taken to have a diode, so Ant.b (200) judges every gate.
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's ratio sees the diffusion joined by that layer and those below it ...
    ("{ var =>", '{ "d" => diode, var =>'),
    # ... and counts nothing once a diode is joined.
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message, code=2):
    print(f"antenna_strict: {message}", file=sys.stderr)
    sys.exit(code)


def write_deck(out):
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    text = (kit / "antenna.drc").read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's antenna deck holds '{old}' {count} times, expected once")
        text = text.replace(old, new)
    # The copy reads the kit's rule values from the kit's folder.
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, expected once")
    deck = out / "strict.drc"
    deck.write_text(text)
    return deck


def value_of(values, name):
    for value in values:
        match = re.fullmatch(rf"\[#{name}\] float: (\S+)", value)
        if match:
            return float(match.group(1))
    return None


def read_report(path):
    root = ET.parse(path).getroot()
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{path} has no category for {', '.join(missing)}")
    lines = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [v.text or "" for v in item.iter("value")]
        shape = next((v for v in values if v.startswith(("polygon:", "box:"))), None)
        if rule not in RULES or shape is None:
            fail(f"{path}: an item that this check cannot read: {rule} {values[:1]}")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = value_of(values, CUMULATIVE[layer]) if layer in CUMULATIVE else None
        figure = f"{ratio:.1f}" if ratio is not None else "-"
        lines.append((rule, figure, cell, x, y))
    return lines


def main():
    if len(sys.argv) != 5:
        fail(__doc__.splitlines()[2].strip())
    # Absolute paths: the deck takes a relative report path from the layout's folder, not the working one.
    gds, top, out, threads = Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]).resolve(), sys.argv[4]
    if not gds.is_file():
        fail(f"no layout at {gds}")
    out.mkdir(parents=True, exist_ok=True)
    deck = write_deck(out)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    with open(out / "klayout.log", "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                              "-rd", f"report={report}", "-rd", f"threads={threads}"], stdout=log,
                             stderr=subprocess.STDOUT)
    if run.returncode != 0 or not report.is_file():
        fail(f"klayout stopped with code {run.returncode}; see {out / 'klayout.log'}")
    lines = read_report(report)
    with open(out / "antenna.rpt", "w") as handle:
        handle.write(f"# strict antenna check of {gds} (top cell {top}): {len(lines)} flagged gates and rules\n")
        handle.write("# rule ratio cell x_um y_um (gate centre in the cell's own coordinates)\n")
        for rule, figure, cell, x, y in sorted(lines):
            handle.write(f"{rule} {figure} {cell} {x:.3f} {y:.3f}\n")
    print(f"antenna_strict: {gds}: {len(lines)} flagged gates and rules, listed in {out / 'antenna.rpt'}")
    sys.exit(1 if lines else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is never taken for a result
        fail(f"stopped: {error!r}")
