#!/usr/bin/env python3
"""Hold a placed top and the layout settings to the top's floorplan rules."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import Broken, Report, check_chains, footprint, read_def, read_lefs, read_settings

ENGINES = [f"u_engine{lane}" for lane in range(4)]
MAX_ENGINE_GAP = 12.0
ASPECT = (1.8, 2.2)
ROW_HEIGHT = 0.27
EDGE = 0.5          # a pin within this of an edge stands on it
WIRE_MATCH = 1.0    # um between the longest and shortest port-buffer-engine wire of a lane

EDGES = {
    "north": ["m_axis_*", "rx_abort", "sleep_req", "core_clk", "rst_core_n"],
    "west": ["s_axil_*", "cfg_clk", "rst_cfg_n"],
    "east": ["scan_clk", "scan_en", "test_mode", "scan_in*", "scan_out*"],
}


def read_pin_centres(paths, macro):
    """Centre of the first shape of each signal pin of one macro, in its own frame."""
    centres = {}
    for path in paths:
        inside = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and words[0] == "RECT" and pin not in centres:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                centres[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not centres:
        raise Broken(f"no pins of {macro} in the LEFs")
    return centres


def lane_patterns(lane):
    return [f"lane_clk{lane}", f"lane{lane}_data*", f"lane{lane}_mark", f"rst_lane{lane}_n"]


def edge_of(at, die):
    x, y = at
    sides = {"south": abs(y - die[1]), "north": abs(y - die[3]), "west": abs(x - die[0]), "east": abs(x - die[2])}
    side, distance = min(sides.items(), key=lambda item: item[1])
    return side if distance <= EDGE else None


def read_special_shapes(path, layer):
    """Centre lines of the special wires of one layer, by net."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not body:
        raise Broken(f"{path}: no SPECIALNETS section")
    shapes = []
    net = None
    for line in body.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if wire:
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            shapes.append((net, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units, int(width) / units))
    return shapes


# CHECKS

def check_outline(design, masters, settings, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.item(ASPECT[0] <= ratio <= ASPECT[1], f"outline {width:.2f} x {height:.2f} um, aspect {ratio:.2f} (about 2:1)")

    components = design["components"]
    missing = [name for name in ENGINES if name not in components or components[name]["at"] is None]
    if missing:
        raise Broken(f"engines not placed: {missing}")
    boxes = [footprint(components[name], masters) for name in ENGINES]
    base = float(settings["top_engine_base"])
    for name, box in zip(ENGINES, boxes):
        component = components[name]
        report.item(component["orient"] == "N", f"{name} orientation {component['orient']} (N expected)")
        report.item(abs(box[1] - die[1] - base) <= ROW_HEIGHT, f"{name} stands {box[1] - die[1]:.2f} um above the south edge ({base} expected)")
    report.item(len({round(box[1], 3) for box in boxes}) == 1, "engines share one row")
    report.item(all(a[0] < b[0] for a, b in zip(boxes, boxes[1:])), "engines 0 to 3 run west to east")
    wanted = float(settings["top_engine_gap"])
    for (name_a, a), (name_b, b) in zip(zip(ENGINES, boxes), zip(ENGINES[1:], boxes[1:])):
        gap = b[0] - a[2]
        report.item(wanted <= gap <= MAX_ENGINE_GAP, f"channel {name_a} to {name_b}: {gap:.3f} um ({wanted} to {MAX_ENGINE_GAP})")
    strip = die[3] - max(box[3] for box in boxes)
    wanted = float(settings["top_strip_height"])
    report.item(abs(strip - wanted) <= 0.1 * wanted, f"north strip {strip:.2f} um ({wanted} um expected)")
    return boxes


def check_strip_macros(design, masters, settings, engine_boxes, report):
    die = design["die"]
    components = design["components"]
    strip_floor = max(box[3] for box in engine_boxes)
    middle = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    halo = 1.0

    def group(pattern, master):
        return sorted(name for name, c in components.items() if c["master"] == master and fnmatch.fnmatchcase(name, pattern))

    records = group(settings["top_record_macros"], "fakeram7_256x32")
    reorders = group(settings["top_reorder_macros"], "fakeregfile_128x64")
    report.item(len(records) == 1, f"record RAM {records} (one expected)")
    report.item(len(reorders) == 2, f"reorder macros {reorders} (two expected)")
    for name in records + reorders:
        box = footprint(components[name], masters)
        report.item(box[1] >= strip_floor and box[3] <= die[3], f"{name} lies in the north strip ({box[1]:.2f} to {box[3]:.2f} um)")
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        covered = any(b[0] <= grown[0] + 0.01 and b[1] <= grown[1] + 0.01 and b[2] >= grown[2] - 0.01 and b[3] >= grown[3] - 0.01 for b in design["blockages"])
        report.item(covered, f"keep-out of {halo} um around {name}")
    for name in records:
        box = footprint(components[name], masters)
        report.item(box[2] < die[0] + width / 4, f"{name} at x {box[0]:.2f} um stands at the west end")
        report.item(components[name]["orient"] == "N", f"{name} pins face west to the register slave: orientation {components[name]['orient']}")
    if len(reorders) == 2:
        west, east = sorted(reorders, key=lambda name: components[name]["at"][0])
        west_box, east_box = footprint(components[west], masters), footprint(components[east], masters)
        report.item(west_box[2] <= middle <= east_box[0] and east_box[0] - west_box[2] < width / 8,
                    f"reorder macros stand either side of the middle ({west_box[2]:.2f} and {east_box[0]:.2f} um, middle {middle:.2f})")
        report.item(components[west]["orient"] == "FN" and components[east]["orient"] == "N",
                    f"reorder macros face each other: {west} {components[west]['orient']}, {east} {components[east]['orient']}")


def check_pins(design, engine_boxes, report):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    wrong = []
    for name, shapes in design["pins"].items():
        if any(shape["power"] for shape in shapes):
            continue
        at = shapes[0]["at"]
        if at is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of(at, die)
        lane = next((k for k in range(4) if any(fnmatch.fnmatchcase(name, p) for p in lane_patterns(k))), None)
        if lane is not None:
            box = engine_boxes[lane]
            if side != "south" or not box[0] <= at[0] <= box[2]:
                wrong.append(f"{name} at ({at[0]:.2f}, {at[1]:.2f}) is not on the south edge under u_engine{lane}")
            continue
        wanted = next((edge for edge, patterns in EDGES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if wanted is None:
            wrong.append(f"{name} has no edge in the rules")
        elif side != wanted:
            wrong.append(f"{name} at ({at[0]:.2f}, {at[1]:.2f}) is on the {side} edge, not the {wanted}")
        if name == "core_clk" and abs(at[0] - middle) > 1.0:
            wrong.append(f"core_clk at x {at[0]:.2f} is not at the middle of the north edge ({middle:.2f})")
    report.item(not wrong, f"{len(design['pins'])} pins on their edges{'' if not wrong else ': ' + '; '.join(wrong[:6])}")


def check_lane_buffers(design, masters, engine_boxes, engine_pins, report):
    components = design["components"]
    nets = design["nets"]
    pin_at = {name: shapes[0]["at"] for name, shapes in design["pins"].items()}
    for lane in range(4):
        ports = [name for name in design["pins"] if fnmatch.fnmatchcase(name, f"lane{lane}_data*") or name in (f"lane_clk{lane}", f"lane{lane}_mark")]
        cells, lengths, problems = set(), [], []
        for port in ports:
            # The clock passes its lane's clock mux at the functional input, the data a buffer.
            clock = port == f"lane_clk{lane}"
            net = next((n for n, members in nets.items() if ("PIN", port) in members), None)
            members = [m for m in nets.get(net, []) if m[0] != "PIN"]
            if len(members) != 1 or members[0][1] != ("B2" if clock else "A"):
                problems.append(f"{port} drives {members} and not one {'clock mux' if clock else 'buffer'}")
                continue
            buffer = members[0][0]
            component = components[buffer]
            if clock:
                if not component["master"].startswith("AO22"):
                    problems.append(f"{port} reaches {buffer} ({component['master']}), which is not a clock mux")
            else:
                cells.add(component["master"])
            if component.get("status") != "FIXED":
                problems.append(f"{buffer} is not fixed")
            box = footprint(component, masters)
            if box[3] > engine_boxes[lane][1]:
                problems.append(f"{buffer} is not in the south margin")
            output = next((n for n, m in nets.items() if (buffer, "Y") in m), None)
            loads = [m for m in nets.get(output, []) if m[0] != buffer]
            if loads != [(f"u_engine{lane}", loads[0][1] if loads else "")] or not loads:
                problems.append(f"{buffer} drives {loads} and not its engine pin alone")
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            port_at = pin_at[port]
            pin_x, pin_y = engine_pins[loads[0][1]]
            target = (engine_boxes[lane][0] + pin_x, engine_boxes[lane][1] + pin_y)
            lengths.append(abs(centre[0] - port_at[0]) + abs(centre[1] - port_at[1]) + abs(target[0] - centre[0]) + abs(target[1] - centre[1]))
        report.item(len(cells) == 1 and not problems, f"lane {lane}: {len(ports)} ports each through one fixed {'/'.join(sorted(cells)) or 'buffer'} or the lane clock mux in the south margin{'' if not problems else ': ' + '; '.join(problems[:4])}")
        if lengths:
            spread = max(lengths) - min(lengths)
            report.item(spread <= WIRE_MATCH, f"lane {lane}: port to engine wires {min(lengths):.2f} to {max(lengths):.2f} um (within {WIRE_MATCH} um)")


def check_layers(design, settings, limits, engine_boxes, def_path, report):
    top = settings["top_top_layer"]
    report.item(top == limits["routing"]["top_layer"], f"flow routes up to {top}, the specification's top layer is {limits['routing']['top_layer']}")
    level = int(top[1:])
    signal_pins = {layer for shapes in design["pins"].values() for shape in shapes if not shape["power"] for layer in shape["layers"]}
    report.item(all(int(layer[1:]) <= level for layer in signal_pins), f"signal pins on {sorted(signal_pins)}")
    report.item(all(int(layer[1:]) <= level for layer in design["routed_layers"]), f"signal wiring on {sorted(design['routed_layers']) or 'no layer yet'}")
    supply_top = limits["routing"]["top_supply_layer"]
    report.item(supply_top in design["special_layers"], f"supply wiring reaches {supply_top}: {sorted(design['special_layers'])}")
    die = design["die"]
    for layer, along in (("M8", "x"), ("M9", "y")):
        shapes = read_special_shapes(def_path, layer)
        for net in ("VDD", "VSS"):
            mine = [s for s in shapes if s[0] == net]
            if along == "x":
                spans = [(min(s[1], s[3]), max(s[1], s[3])) for s in mine]
                size = die[2] - die[0]
            else:
                spans = [(min(s[2], s[4]), max(s[2], s[4])) for s in mine]
                size = die[3] - die[1]
            full = [span for span in spans if span[1] - span[0] >= 0.95 * size]
            report.item(len(full) >= 2, f"{layer} mesh: {len(full)} {net} straps across the die")
    straps = read_special_shapes(def_path, "M7")
    for lane, box in enumerate(engine_boxes):
        for net in ("VDD", "VSS"):
            over = [s for s in straps if s[0] == net and box[0] < s[1] < box[2] and min(s[2], s[4]) <= box[1] and max(s[2], s[4]) >= box[3]]
            report.item(len(over) >= 2, f"u_engine{lane}: {len(over)} vertical M7 {net} straps cross it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs, the engine's abstract among them")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/ldpc_top.limits.toml")
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef)
        limits = tomllib.loads(Path(arguments.limits).read_text())
        design = read_def(arguments.def_file)
        text = Path(arguments.def_file).read_text()
        for name, status in re.findall(r"^\s*- (\S+) \S+ .*?\+ (PLACED|FIXED|COVER) \(", text, re.M):
            if name.replace("\\", "") in design["components"]:
                design["components"][name.replace("\\", "")]["status"] = status
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Broken(f"masters without a LEF: {sorted(unknown)[:5]}")
        engine_boxes = check_outline(design, masters, settings, report)
        check_strip_macros(design, masters, settings, engine_boxes, report)
        check_pins(design, engine_boxes, report)
        check_lane_buffers(design, masters, engine_boxes, read_pin_centres(arguments.lef, "ldpc_engine"), report)
        check_layers(design, settings, limits, engine_boxes, arguments.def_file, report)
        if arguments.no_chains:
            print("NOTE scan chains not checked (--no-chains)")
        else:
            check_chains(design, masters, settings, report)
    except (Broken, KeyError, ValueError, OSError, AttributeError, IndexError, StopIteration) as error:
        print(f"FAIL the check could not run: {error!r}")
        return 1
    print(f"{'top floorplan check passed' if not report.failures else f'top floorplan check failed: {report.failures} items'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
