# ---------------------------------------------------------------------------
# wire_classes.py : routed wire length of a database by net class
# ---------------------------------------------------------------------------
# openroad -python scripts/wire_classes.py DATABASE REPORT

import sys
from collections import deque

import odb

CLOCK_PORTS = ("core_clk", "ctrl_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_nets(block):
    """Nets below the clock pins through buffers, delay cells, gates and muxes."""
    found = set()
    walk = deque()
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit("clock pin %s is not in the database" % port)
        walk.append(bterm.getNet())
    while walk:
        net = walk.popleft()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            passes = (master.getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))
                      or (pin == "CLK" and master.findMTerm("GCLK") is not None)
                      or ("clk_mux" in inst.getName() and pin in ("A0", "A1")))
            if passes and output_net(inst) is not None:
                walk.append(output_net(inst))
    return found


def net_class(net, clocks):
    name = net.getName()
    cell = driver(net)
    if name in clocks:
        if cell is not None and cell.getMaster().findMTerm("GCLK") is not None:
            return "clock: gate outputs"
        if cell is not None and "_clk_branch_" in cell.getName():
            return "clock: branch outputs"
        if cell is not None and "_clk_leaf_" in cell.getName() and "route_leaf" not in cell.getName():
            return "clock: leaf outputs"
        return "clock: trunk, tree and delay cells"
    if cell is not None and cell.getMaster().getName().startswith("sg13g2_tie"):
        return "ties"
    pins = [iterm.getMTerm().getName() for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if "scan_en" in name or "test_mode" in name or "SCE" in pins:
        return "scan enable and test mode"
    if "RESET_B" in pins:
        return "resets"
    if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
        return "SRAM pins"
    return "other signals"


def main(database_path, report_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    clocks = clock_nets(block)
    lengths = {}
    counts = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        kind = net_class(net, clocks)
        lengths[kind] = lengths.get(kind, 0.0) + wire.getLength() / dbu
        counts[kind] = counts.get(kind, 0) + 1
    total = sum(lengths.values())
    if total == 0.0:
        sys.exit("%s has no routed wire" % database_path)
    with open(report_path, "w") as report:
        report.write("Routed wire of %s by net class: %.0f um\n" % (database_path, total))
        for kind in sorted(lengths):
            report.write("  %-36s %8d nets %12.0f um %6.1f%%\n"
                         % (kind, counts[kind], lengths[kind], 100.0 * lengths[kind] / total))
    print(open(report_path).read())


main(sys.argv[1], sys.argv[2])
