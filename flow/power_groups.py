"""Sum sign-off's power instance table by the groups of make power-estimate.

usage: python3 flow/power_groups.py SIGNOFF_INSTANCES ESTIMATE_INSTANCES

SIGNOFF_INSTANCES is the instance table of sign-off's power check (power/instances.tsv of a sign-off run: instance,
cell, internal, switching, leakage and total power in W). ESTIMATE_INSTANCES is the table that make power-estimate
writes for the same database (instance, cell, group, then its own figures), which gives each instance its group:
clock tree buffers, clock gates, registers, SRAMs, delay cells or other logic. An instance that only one table holds,
or a line that does not parse, stops the script.
"""
import sys

GROUPS = ["clock tree buffers", "clock gates", "registers", "SRAMs", "delay cells", "other logic"]


def read_table(path, columns):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != "instance":
            sys.exit(f"{path}: no header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                sys.exit(f"{path}:{number}: {len(fields)} fields, {columns} expected")
            rows[fields[0]] = fields
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    signoff = read_table(sys.argv[1], 6)
    estimate = {}
    with open(sys.argv[2]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in GROUPS:
                sys.exit(f"{sys.argv[2]}:{number}: not an instance line with a group")
            estimate[fields[0]] = fields[2]
    missing = sorted(set(signoff) ^ set(estimate))
    if missing:
        sys.exit(f"{len(missing)} instances are in only one table, first {missing[0]}")
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, fields in signoff.items():
        entry = sums[estimate[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += float(fields[index + 2])
    print(f"{'group':<20} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10}")
    totals = [0.0] * 4
    for group in GROUPS:
        count, *power = sums[group]
        totals = [total + value for total, value in zip(totals, power)]
        print(f"{group:<20} {count:>8} " + " ".join(f"{value * 1e3:>10.3f}" for value in power))
    print(f"{'total':<20} {'':>8} " + " ".join(f"{value * 1e3:>10.3f}" for value in totals))


main()
