#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chain tracer for a written ucf netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 32

# Cells that pass a scan path through, by master prefix, and their pins
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDF",)
CLOCK_CELLS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    instances = {}
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right.rstrip(";"))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not match:
            continue
        master, name, pins = match[1], net_name(match[2]), match[3]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)", pins):
            connections[pin] = net_name(net)
        instances[name] = (master, connections)
    return text, instances, assigns


def kind(master, prefixes):
    return master.startswith(prefixes)


def trace(instances, assigns):
    sinks = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        sinks.setdefault(right, []).append(("assign " + left, "A"))
        drivers[left] = ("assign " + left, "Y")

    def ends(net):
        """Scan inputs and scan_out ports reached from a net through buffers
        and inverters, with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append((current, None, inverted))
            for name, pin in sinks.get(current, []):
                if name.startswith("assign "):
                    stack.append((name[len("assign "):], inverted))
                    continue
                master = instances[name][0]
                if kind(master, SCAN_FLOPS) and pin == "SI":
                    found.append((name, "SI", inverted))
                elif kind(master, BUFFERS) and pin == "A":
                    stack.append((instances[name][1]["Y"], inverted))
                elif kind(master, INVERTERS) and pin == "A":
                    stack.append((instances[name][1]["Y"], inverted ^ 1))
        return found

    def clock_root(net):
        while True:
            if net in ("clk", "pclk"):
                return net
            driver = drivers.get(net)
            if driver is None or driver[0].startswith("assign "):
                return net
            master = instances[driver[0]][0]
            pins = next((p for prefix, p in CLOCK_CELLS.items() if master.startswith(prefix)), None)
            if pins is None:
                return "%s/%s" % driver
            net = instances[driver[0]][1][pins[0]]

    chains = []
    problems = []
    for index in range(CHAINS):
        start = "scan_in[%d]" % index
        net, inverted, flops, clocks = start, 0, [], set()
        while True:
            found = ends(net)
            if len(found) != 1:
                problems.append("chain %d: %d scan paths leave %s after %d flops (%s)" % (
                    index, len(found), net, len(flops), ", ".join(f[0] for f in found[:4])))
                break
            name, pin, parity = found[0]
            inverted ^= parity
            if pin is None:
                if name != "scan_out[%d]" % index:
                    problems.append("chain %d ends at %s" % (index, name))
                break
            if name in flops:
                problems.append("chain %d loops at %s" % (index, name))
                break
            flops.append(name)
            clocks.add(clock_root(instances[name][1]["CLK"]))
            inverted ^= 1
            net = instances[name][1]["QN"]
        chains.append((index, flops, inverted, sorted(clocks)))
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    parser.add_argument("--broken")
    args = parser.parse_args()

    text, instances, assigns = read_netlist(args.netlist)
    chains, problems = trace(instances, assigns)
    # A spare flop stays off the chains while its SI is on its cluster's
    # tie net; one that a metal change has taken must be on a chain
    def free_spare(name, connections):
        return name.startswith("spare_") and re.fullmatch(r"spare_c\d+_tie_\d+", connections.get("SI", ""))
    flops = sum(1 for name, (master, connections) in instances.items()
                if kind(master, SCAN_FLOPS) and not free_spare(name, connections))
    stitched = sum(len(c[1]) for c in chains)
    print("chain  length  inverted  clock")
    for index, members, inverted, clocks in chains:
        print("%5d  %6d  %8d  %s" % (index, len(members), inverted, " ".join(clocks)))
        if len(clocks) > 1:
            problems.append("chain %d mixes clocks %s" % (index, " ".join(clocks)))
    print("%d scan flops in chains, %d in the netlist" % (stitched, flops))
    if stitched != flops:
        problems.append("%d scan flops are on no chain" % (flops - stitched))
    for problem in problems:
        print("ERROR " + problem)
    if problems:
        sys.exit(1)

    with open(args.table, "w") as f:
        f.write("// chain lengths and inversions, generated by tests/scan_shift/chains.py\n")
        for index, members, inverted, _ in chains:
            f.write("%05x\n" % (len(members) << 1 | inverted))

    # A broken copy takes the middle flop of one chain off its scan input
    if args.break_chain is not None:
        members = chains[args.break_chain][1]
        victim = members[len(members) // 2]
        net = instances[victim][1]["SI"]
        escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim
        position = text.index(escaped + " (") if (escaped + " (") in text else text.index(escaped + "(")
        end = text.index(";", position)
        statement = text[position:end]
        pattern = r"\.SI\(\s*" + re.escape(("\\" + net + " ") if not re.fullmatch(r"[A-Za-z_][\w\[\]]*", net) else net) + r"\s*\)"
        changed, count = re.subn(pattern, ".SI(1'b0)", statement)
        assert count == 1, "no SI pin found on %s" % victim
        open(args.broken, "w").write(text[:position] + changed + text[end:])
        print("chain %d broken at %s, scan input tied low" % (args.break_chain, victim))


if __name__ == "__main__":
    main()
