#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_groups.py : sign-off power per instance, by group and unit
# ---------------------------------------------------------------------------
import collections
import re
import sys

REPAIR_KINDS = ("repair buffers", "hold buffers", "port buffers")
UNIT_KINDS = ("logic", "scan flops", "plain flops", "clock gates", "clock gate clones", "ties")


def read_kinds(path):
    """Instance kinds as scripts/count_placed.tcl writes them (BRX_KINDS)."""
    kinds = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "kind"]:
            sys.exit("unexpected header in %s" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit("unparsed line in %s: %r" % (path, line))
            kinds[fields[0]] = fields[1]
    return kinds


def group_of(name, kinds):
    key = name.replace("\\", "")
    if key not in kinds:
        sys.exit("instance %s of the power file is not in the database" % name)
    kind = kinds[key]
    if kind in REPAIR_KINDS:
        base = key.rsplit(".", 1)[-1]
        prefix = re.match(r"load_slew|max_cap|max_length|fanout_tree|[a-z]+", base)
        return "%s (%s)" % (kind, prefix.group(0) if prefix else base)
    return kind


def unit_of(name, group):
    if group not in UNIT_KINDS:
        return "(%s)" % group
    if "." not in name and "/" not in name:
        return "(top level and flat)"
    return re.split(r"[./]", name, 1)[0]


def main(path, kinds_path):
    kinds = read_kinds(kinds_path)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("unexpected header in %s: %s" % (path, header))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("unparsed line: %r" % line)
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            group = group_of(name, kinds)
            for table, key in ((groups, group), (units, unit_of(name, group))):
                row = table[key]
                row[0] += 1
                row[1] += internal
                row[2] += switching
                row[3] += leakage
    for title, table in (("Group", groups), ("Unit", units)):
        print("%-36s %8s %10s %10s %10s %10s" % (title, "cells", "internal", "switching", "leakage", "total"))
        total = [0, 0.0, 0.0, 0.0]
        for key, row in sorted(table.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3])):
            print("%-36s %8d %10.3f %10.3f %10.4f %10.3f" % (key, row[0], row[1], row[2], row[3], sum(row[1:])))
            total = [a + b for a, b in zip(total, row)]
        print("%-36s %8d %10.3f %10.3f %10.4f %10.3f\n" % ("all", total[0], total[1], total[2], total[3], sum(total[1:])))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py POWER_INSTANCES.tsv KINDS.tsv")
    main(sys.argv[1], sys.argv[2])
