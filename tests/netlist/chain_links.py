import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from scan_chains import BUFFERS, INVERTERS, LATCHES, SCAN_FLOPS, NetlistError, Tracer, parse

CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
ROOT_MUX_CELLS = re.compile(r"^AO22\w*_ASAP7_75t_\w+$")
ROOT_MUX_NAMES = re.compile(r"(^|\.)(u_core_clock_mux|u_cfg_clock_mux|g_lane_clock\[\d+\]\.u_lane_clock_mux)\.u_mux$")
LANE = re.compile(r"^lane_clk\d*$")
CORE = "core_clk"
PORT = "port"
UNTRACED = "untraced"
CLOCK_FAILURES_SHOWN = 50


class Element:
    def __init__(self, path, instance, kind, cell=""):
        self.path = path
        self.instance = instance
        self.kind = kind  # flop, latch or port
        self.cell = cell
        self.name = "/".join(path + (instance,))
        self.domain = PORT if kind == "port" else None
        self.edge = ""


class Link:
    def __init__(self, chain, launch, capture, latches):
        self.chain = chain
        self.launch = launch
        self.capture = capture
        self.latches = latches

    def pair(self):
        return self.launch.domain, self.capture.domain

    def latch_text(self):
        if not self.latches:
            return "no lockup latch"
        return ", ".join(f"{latch.name} ({latch.domain}, {latch.edge})" for latch in self.latches)


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.tracer = Tracer(modules)

    def module(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance][0]
        return self.modules[name]

    def source(self, path, net):
        """Leaf cell output or top port driving a net, crossing module boundaries both ways."""
        while True:
            module = self.module(path)
            if module.ports.get(net.split("[")[0]) == "input":
                if not path:
                    return path, None, net
                outer = self.module(path[:-1]).instances[path[-1]][1].get(net)
                if outer is None:
                    raise NetlistError(f"{'/'.join(path)}: input {net} is unconnected")
                path, net = path[:-1], outer
                continue
            drivers = self.tracer.driver_map(module)
            if net not in drivers:
                raise NetlistError(f"{'/'.join(path + (net,))} has no driver")
            instance, pin = drivers[net]
            if module.instances[instance][0] in self.modules:
                path, net = path + (instance,), pin
                continue
            return path, instance, pin

    # SCAN PATH

    def chain(self, index):
        """Elements of one chain, from its scan_in port to its scan_out port."""
        elements = [Element((), f"scan_out[{index}]", "port")]
        path, net, seen = (), f"scan_out[{index}]", set()
        while True:
            if (path, net) in seen:
                raise NetlistError(f"loop at {'/'.join(path + (net,))}")
            seen.add((path, net))
            path, instance, pin = self.source(path, net)
            if instance is None:
                elements.append(Element((), pin, "port"))
                break
            cell, pins = self.module(path).instances[instance]
            if SCAN_FLOPS.match(cell) and pin == "QN":
                elements.append(Element(path, instance, "flop", cell))
                input_pin = "SI"
            elif LATCHES.match(cell) and pin == "Q":
                elements.append(Element(path, instance, "latch", cell))
                input_pin = "D"
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                input_pin = "A"
            else:
                raise NetlistError(f"{'/'.join(path + (instance,))} ({cell}) pin {pin} is not on a scan path")
            net = pins.get(input_pin)
            if net is None:
                raise NetlistError(f"{'/'.join(path + (instance,))} has {input_pin} unconnected")
        return list(reversed(elements))

    # CLOCK DOMAINS

    def clock(self, element):
        """Set the element's domain (top clock port) and its active edge or transparent level."""
        pins = self.module(element.path).instances[element.instance][1]
        if "CLK" not in pins:
            raise NetlistError(f"{element.name}: CLK is unconnected")
        path, net, inversions, seen = element.path, pins["CLK"], 0, set()
        while True:
            if (path, net) in seen:
                raise NetlistError(f"{element.name}: clock loop at {'/'.join(path + (net,))}")
            seen.add((path, net))
            try:
                path, instance, pin = self.source(path, net)
            except NetlistError as error:
                raise NetlistError(f"{element.name}: {error}") from None
            if instance is None:
                break
            cell, cell_pins = self.module(path).instances[instance]
            if BUFFERS.match(cell):
                input_pin = "A"
            elif INVERTERS.match(cell):
                input_pin = "A"
                inversions += 1
            elif CLOCK_GATES.match(cell) and pin == "GCLK":
                input_pin = "CLK"
            elif ROOT_MUX_CELLS.match(cell) and ROOT_MUX_NAMES.search(instance) and pin == "Y":
                input_pin = "B2"
            else:
                raise NetlistError(f"{element.name}: clock reaches {'/'.join(path + (instance,))} ({cell}) "
                                   f"pin {pin}, which is not a clock tree cell")
            net = cell_pins.get(input_pin)
            if net is None:
                raise NetlistError(f"{element.name}: clock reaches {'/'.join(path + (instance,))} "
                                   f"with {input_pin} unconnected")
        element.domain = pin

        # SDFL flops capture on the falling edge and DLL latches are open while the clock is low.
        if element.kind == "flop":
            edges = ("falling", "rising") if element.cell.startswith("SDFL") else ("rising", "falling")
        else:
            edges = ("low", "high") if element.cell.startswith("DLL") else ("high", "low")
        element.edge = edges[inversions % 2]


def links_of(index, elements):
    anchors = [position for position, element in enumerate(elements) if element.kind != "latch"]
    return [Link(index, elements[first], elements[second], elements[first + 1:second])
            for first, second in zip(anchors, anchors[1:])]


def link_line(link):
    launch, capture = link.launch, link.capture
    return (f"  chain {link.chain}: {launch.name} ({launch.edge}) -> {capture.name} ({capture.edge}), "
            f"{link.latch_text()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan_out bits of the top")
    parser.add_argument("--max-core-to-lane", type=int, default=0)
    parser.add_argument("--tsv", type=Path)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failures, elements, links = [], [], []
    try:
        design = Design(parse(args.netlists), args.top)
    except (NetlistError, OSError) as error:
        failures.append(f"{args.level}: {error}")
        design = None

    # CHAINS
    if design:
        high, low = design.module(()).widths.get("scan_out", (-1, 0))
        if abs(high - low) + 1 != args.chains:
            failures.append(f"{args.level}: {args.top} has {abs(high - low) + 1} scan_out bits, not {args.chains}")
    for index in range(args.chains if design else 0):
        try:
            chain = design.chain(index)
        except NetlistError as error:
            failures.append(f"{args.level} chain {index}: {error}")
            continue
        if chain[0].name != f"scan_in[{index}]":
            failures.append(f"{args.level} chain {index}: scan_out[{index}] is fed from {chain[0].name}")
        elements += [element for element in chain if element.kind != "port"]
        links += links_of(index, chain)

    # CLOCKS
    clock_failures = []
    for element in elements:
        try:
            design.clock(element)
        except NetlistError as error:
            element.domain = UNTRACED
            clock_failures.append(f"{args.level}: {error}")
    failures += clock_failures[:CLOCK_FAILURES_SHOWN]
    if len(clock_failures) > CLOCK_FAILURES_SHOWN:
        failures.append(f"{args.level}: {len(clock_failures) - CLOCK_FAILURES_SHOWN} more elements "
                        f"with an untraced clock")

    # REPORT
    flops = sum(element.kind == "flop" for element in elements)
    print(f"{args.level}: {args.chains} chains, {len(elements)} elements "
          f"(scan flops {flops}, lockup latches {len(elements) - flops}), links {len(links)}")
    for (launch, capture), count in sorted(Counter(link.pair() for link in links).items()):
        print(f"links {launch} -> {capture}: {count}")

    lanes = sorted({element.domain for element in elements if LANE.match(element.domain)})
    if not lanes:
        print(f"no lane-domain element on a chain of {args.level}")
    core_to_lane = []
    for lane in lanes:
        inbound = [link for link in links if link.pair() == (lane, CORE)]
        guarded = [link for link in inbound if any(latch.domain == lane for latch in link.latches)]
        answer = "no links" if not inbound else "yes" if len(guarded) == len(inbound) else "no"
        print(f"links {lane} -> {CORE}: {len(inbound)}, each through a lockup latch: {answer}")
        for link in inbound:
            print(link_line(link))
            if link not in guarded:
                failures.append(f"{args.level} chain {link.chain}: {link.launch.name} ({lane}) feeds "
                                f"{link.capture.name} ({CORE}) without a lockup latch clocked by {lane}, "
                                f"{link.latch_text()}")
        outbound = [link for link in links if link.pair() == (CORE, lane)]
        print(f"links {CORE} -> {lane}: {len(outbound)}")
        for link in outbound:
            print(link_line(link))
        core_to_lane += outbound
    if len(core_to_lane) > args.max_core_to_lane:
        failures.append(f"{args.level}: {len(core_to_lane)} core_clk -> lane links, at most "
                        f"{args.max_core_to_lane} allowed")

    # CROSSINGS TABLE
    if args.tsv:
        args.tsv.unlink(missing_ok=True)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    if args.tsv:
        rows = ["\t".join(("chain", "launch", "launch_domain", "launch_edge", "capture", "capture_domain",
                           "capture_edge", "lockup_latches", "latch_domains"))]
        for link in links:
            if PORT in link.pair() or link.launch.domain == link.capture.domain:
                continue
            rows.append("\t".join((str(link.chain), link.launch.name, link.launch.domain, link.launch.edge,
                                   link.capture.name, link.capture.domain, link.capture.edge,
                                   ",".join(latch.name for latch in link.latches) or "-",
                                   ",".join(f"{latch.domain}:{latch.edge}" for latch in link.latches) or "-")))
        args.tsv.parent.mkdir(parents=True, exist_ok=True)
        args.tsv.write_text("\n".join(rows) + "\n")
    print(f"PASS {args.level}: {len(links)} links on {args.chains} chains, {len(core_to_lane)} core_clk -> lane "
          f"links (at most {args.max_core_to_lane})")


if __name__ == "__main__":
    main()
