#!/usr/bin/env python3
# ============================================================================
# trace_chains.py  Scan chain tracer for a flat netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
BUFFER    = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
INVERTER  = re.compile(r"sg13g2_inv_\d+")

NET       = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhH][0-9a-fA-F]+)"
INSTANCE  = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*" + NET + r"?\s*\)")
ASSIGN    = re.compile(r"^\s*assign\s+" + NET + r"\s*=\s*" + NET + r"\s*;", re.M)
LOG_LINE  = re.compile(r"^place: scan chain (\d+) holds (\d+) flops, last (\S+)", re.M)


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        name = plain(name)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(plain(source), []).append(("=" + plain(target), "A"))
    return cells, loads


def scan_endpoints(net, cells, loads):
    """SCD pins and scan_out ports reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, parity))
        for name, pin in loads.get(net, []):
            if name.startswith("="):
                pending.append((name[1:], parity))
                continue
            cell, pins = cells[name]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append((name, parity))
            elif BUFFER.fullmatch(cell) and pin == "A" and "X" in pins:
                pending.append((pins["X"], parity))
            elif INVERTER.fullmatch(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], parity ^ 1))
    return found


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(chain, cells, loads):
    members = []
    parity = 0
    net = "scan_in[%d]" % chain
    while True:
        found = scan_endpoints(net, cells, loads)
        if len(found) != 1:
            targets = ", ".join(name for name, _ in found) or "nothing"
            where = members[-1] if members else net
            return members, parity, "after %s the chain reaches %s" % (where, targets)
        name, step = found[0]
        parity ^= step
        if name.startswith("scan_out"):
            if name != "scan_out[%d]" % chain:
                return members, parity, "ends on %s" % name
            return members, parity, None
        if name in members:
            return members, parity, "loops back to %s" % name
        members.append(name)
        net = cells[name][1].get("Q")
        if net is None:
            return members, parity, "%s has no Q connection" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--log", help="placement log with the flow's chain lines")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    options = parser.parse_args()

    cells, loads = read_netlist(options.netlist)
    flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.fullmatch(cell)}
    problems = []

    recorded = {}
    if options.log:
        for chain, count, last in LOG_LINE.findall(open(options.log).read()):
            recorded[int(chain)] = (int(count), plain(last))
        if sorted(recorded) != list(range(options.chains)):
            problems.append("%s records chains %s" % (options.log, sorted(recorded)))

    lengths = []
    inverts = []
    chained = set()
    for chain in range(options.chains):
        members, parity, error = trace(chain, cells, loads)
        chained.update(members)
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        print("scan: chain %d traced %4d flops%s, first %s, last %s"
              % (chain, len(members), ", inverting" if parity else "", first, last))
        length = len(members)
        if error:
            problems.append("chain %d %s" % (chain, error))
        if chain in recorded:
            count, recorded_last = recorded[chain]
            if (count, recorded_last) != (len(members), last):
                problems.append("chain %d: flow log has %d flops ending on %s"
                                % (chain, count, recorded_last))
            length = count
        elif error:
            length = 0
        lengths.append(length)
        inverts.append(parity)

    orphans = flops - chained
    if orphans:
        problems.append("%d scan flops in no chain, e.g. %s" % (len(orphans), sorted(orphans)[0]))

    # The testbench expects the flow's lengths, so a chain that the netlist
    # breaks still fails in simulation. Without a log, the traced ones serve.
    with open(options.plusargs, "w") as out:
        for chain, (length, parity) in enumerate(zip(lengths, inverts)):
            out.write("+length%d=%d +invert%d=%d\n" % (chain, length, chain, parity))

    print("scan: %d scan flops, %d in the %d chains" % (len(flops), len(chained), options.chains))
    for problem in problems:
        print("scan: TRACE ERROR: " + problem)
    if 0 in lengths:
        print("scan: TRACE ERROR: no length known for every chain")
        return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
