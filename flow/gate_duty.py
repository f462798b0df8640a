#!/usr/bin/env python3
"""Duty of every clock gate on a workload, from the sign-off run's switching activity."""

import argparse
import re
import sys
from collections import defaultdict

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|fake)")
BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "").strip()


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[unescape(match.group(1))] = float(match.group(2))
    if not rates:
        raise Unreadable(f"{path}: no activity lines")
    return rates


def read_netlist(path):
    """Each gate's master and output net, and the register and macro clock pins that each net
    reaches through the tree's buffers."""
    text = open(path).read()
    gates = {}
    readers = defaultdict(list)
    for statement in text.split(";"):
        line = statement.strip()
        cell = INSTANCE.match(line)
        if not cell:
            continue
        master, name = cell.group(1), unescape(cell.group(2))
        pins = {pin: unescape(net) for pin, net in PIN.findall(line)}
        if master.startswith("ICG"):
            if "GCLK" not in pins:
                raise Unreadable(f"{path}: gate {name} has no GCLK connection")
            gates[name] = (master, pins["GCLK"])
        elif BUFFER.match(master) and "A" in pins and "Y" in pins:
            readers[pins["A"]].append(("buffer", pins["Y"]))
        elif REGISTER.match(master):
            for pin in ("CLK", "clk", "rclk", "wclk"):
                if pin in pins:
                    readers[pins[pin]].append(("sink", name))
    if not gates:
        raise Unreadable(f"{path}: no clock gate")
    return gates, readers


def sinks_of(net, readers):
    count = 0
    nets = [net]
    while nets:
        for kind, target in readers.get(nets.pop(), []):
            if kind == "buffer":
                nets.append(target)
            else:
                count += 1
    return count


def rtl_gate(name):
    """The RTL gate of a copy that the layout split by region."""
    return re.sub(r"_region\d+$", "", name).replace(".g_x1.u_icg", "").replace(".g_x2.u_icg", "") \
        .replace(".g_x3.u_icg", "").replace(".g_x4.u_icg", "").replace(".g_x5.u_icg", "")


EDGES = re.compile(r"^GATE EDGES (.+): (\d+)$")


def read_edges(path):
    """Edge counts of a simulation with the gate probe, and whether the run passed."""
    counts, passed = {}, False
    with open(path) as handle:
        for line in handle:
            match = EDGES.match(line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
            passed = passed or line.strip() == "BENCH PASS"
    if not passed:
        raise Unreadable(f"{path}: the run did not end with BENCH PASS")
    if not counts.get("core_clk"):
        raise Unreadable(f"{path}: no core_clk edge count")
    if len(counts) < 2:
        raise Unreadable(f"{path}: no gate edge count")
    return counts


def edges_table(runs):
    """Duty of each probed gate in each run; engine gates as the mean of the four engines."""
    tables = {}
    for name, path in runs:
        counts = read_edges(path)
        cycles = counts.pop("core_clk")
        merged = defaultdict(list)
        for gate, edges in counts.items():
            merged[re.sub(r"^engine \d ", "engine ", gate)].append(100.0 * edges / cycles)
        tables[name] = ({gate: sum(duties) / len(duties) for gate, duties in merged.items()}, cycles)
    gates = list(next(iter(tables.values()))[0])
    for name, (duties, _) in tables.items():
        if list(duties) != gates:
            raise Unreadable(f"run {name} probed other gates")
    header = "".join(f" {name + ' %':>14}" for name in tables)
    print(f"{'gate':44}{header}")
    for gate in gates:
        print(f"{gate:44}" + "".join(f" {tables[name][0][gate]:14.1f}" for name in tables))
    print("cycles" + " " * 38 + "".join(f" {cycles:14d}" for _, cycles in tables.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edges", nargs="+", metavar="RUN=LOG",
                        help="simulation logs with the gate probe's edge counts, in place of activity")
    parser.add_argument("--activity", help="activity file of the sign-off power check")
    parser.add_argument("--netlist", help="final netlist of the same run")
    parser.add_argument("--clock", default="core_clk", help="port whose rate is one cycle")
    parser.add_argument("--scope", default="", help="instance path in front of the netlist's names")
    parser.add_argument("--title", default="workload")
    args = parser.parse_args()
    if args.edges:
        try:
            runs = [entry.split("=", 1) for entry in args.edges]
            if any(len(run) != 2 for run in runs):
                raise Unreadable("each --edges entry must be RUN=LOG")
            edges_table(runs)
        except (OSError, Unreadable) as error:
            print(f"FAIL gate duty: {error}")
            return 1
        return 0
    if not args.activity or not args.netlist:
        parser.error("--activity and --netlist, or --edges")
    try:
        rates = read_activity(args.activity)
        gates, readers = read_netlist(args.netlist)
        if args.clock not in rates or rates[args.clock] <= 0:
            raise Unreadable(f"{args.activity}: no toggle rate for {args.clock}")
        edges = rates[args.clock] / 2.0
        groups = defaultdict(lambda: {"copies": 0, "sinks": 0, "open": [], "master": set()})
        missing = []
        for name, (master, net) in sorted(gates.items()):
            key = f"{args.scope}{name}.GCLK"
            if key not in rates:
                missing.append(name)
                continue
            group = groups[rtl_gate(name)]
            group["copies"] += 1
            group["sinks"] += sinks_of(net, readers)
            group["open"].append(rates[key] / 2.0 / edges)
            group["master"].add(master)
        if missing:
            raise Unreadable(f"no activity on the output of {len(missing)} gates, such as {missing[0]}")
    except (OSError, Unreadable) as error:
        print(f"FAIL gate duty: {error}")
        return 1
    print(f"Clock gate duty on {args.title}: share of {args.clock} edges passed, {len(gates)} gates")
    print()
    print(f"{'gate':72} {'copies':>6} {'sinks':>6} {'duty %':>7}")
    for name, group in sorted(groups.items()):
        duty = 100.0 * max(group["open"])
        print(f"{name:72} {group['copies']:6d} {group['sinks']:6d} {duty:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
