#!/usr/bin/env python3
"""Hold a placed engine and the layout settings to the floorplan and scan rules."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Utilization windows on the plan's basis (cells over the core less the macros), by stage.
# Placement leaves a fifth for the tree and hold repair below the routed 53%.
UTILIZATION = {"placed": (40.0, 53.0), "routed": (45.0, 53.0)}
PASS_THROUGH = ("BUF", "INV", "HB")


class Broken(Exception):
    pass


# READERS

def read_settings(path):
    """Scalar and list values of the 'set name value' lines."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        value = value.strip("{}").split("#")[0]
        settings[name] = value.split() if len(value.split()) != 1 else value.strip()
    groups = re.search(r"^set engine_groups \{(.*?)^\}", text, re.M | re.S)
    if not groups:
        raise Broken(f"{path}: no engine_groups")
    words = re.findall(r"\{[^}]*\}|\S+", groups.group(1))
    settings["engine_groups"] = [(words[i], words[i + 1], words[i + 2].strip("{}")) for i in range(0, len(words), 3)]
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\b.*?;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in parts:
            raise Broken(f"{path}: no {needed} section")

    components = {}
    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            if re.match(r"-\s+\S+\s+\S+", statement) and "UNPLACED" in statement:
                name, master = statement.split()[1:3]
                components[unescape(name)] = {"master": master, "at": None, "orient": None}
                continue
            raise Broken(f"unread component: {statement[:80]}")
        name, master, _, x, y, orient = match.groups()
        components[unescape(name)] = {"master": master, "at": (float(x) / units, float(y) / units), "orient": orient}

    pins = {}
    for statement in statements(parts["PINS"]):
        name = unescape(statement.split()[1])
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"DIRECTION (\w+)", statement)
        pins.setdefault(name, []).append({"direction": direction.group(1) if direction else None, "layers": layers, "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                                          "power": "USE POWER" in statement or "USE GROUND" in statement})

    blockages = []
    for statement in statements(parts.get("BLOCKAGES", "")):
        box = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if box:
            blockages.append([float(v) / units for v in box.groups()])

    nets = {}
    for statement in statements(parts["NETS"]):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]

    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", parts["NETS"]))
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", parts.get("SPECIALNETS", "")))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers}


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, what):
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


def check_utilization(design, masters, stage, report):
    die = design["die"]
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    margin_rows = [c for c in design["components"].values() if c["at"]]
    macro_area = 0.0
    cell_area = 0.0
    for component in margin_rows:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Broken(f"no LEF size for {component['master']}")
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not re.match(r"(FILLER|DECAP)", component["master"]):
            cell_area += width * height
    # The core is the rows' area: the die less the margin that the floorplan keeps for pins.
    core_area = design["core_area"] if "core_area" in design else core_area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = UTILIZATION[stage]
    report.item(low <= utilization <= high,
                f"utilization {utilization:.1f}% of {core_area - macro_area:.0f} um2 free core "
                f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), {stage} window {low:.0f} to {high:.0f}%")


def check_macros(design, masters, settings, report):
    components = design["components"]
    halo = float(settings["engine_halo"])
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    report.item(len(macros) == 12, f"{len(macros)} macros (12 expected)")
    for name, component in macros.items():
        report.item(component["at"] is not None, f"macro {name} is placed")
    rows = {}
    columns = []
    for group, master, pattern in settings["engine_groups"]:
        members = sorted((name for name, c in macros.items() if c["master"] == master and fnmatch.fnmatchcase(name, pattern)), key=dictionary_key)
        report.item(len(members) == 3, f"group {group} ({pattern}) has {len(members)} macros (3 expected)")
        facing = "FN" if group in settings["engine_columns"] else "N"
        for row, name in enumerate(members):
            component = macros[name]
            report.item(component["orient"] == facing, f"{name} faces {'east (MY)' if facing == 'FN' else 'west (R0)'}: orientation {component['orient']}")
            box = footprint(component, masters)
            rows.setdefault(row, []).append((group, box))
        if group in settings["engine_columns"] and members:
            columns.append((group, [footprint(macros[name], masters)[0] for name in members]))

    # Rows run south to north, every group sharing each row.
    for row, entries in sorted(rows.items()):
        centres = [(box[1] + box[3]) / 2 for _, box in entries]
        report.item(max(centres) - min(centres) < 1.0, f"row {row}: macros centred on one line ({min(centres):.2f} to {max(centres):.2f} um)")
    if len(rows) == 3:
        centre = [sum((b[1] + b[3]) / 2 for _, b in rows[r]) / len(rows[r]) for r in range(3)]
        report.item(centre[0] < centre[1] < centre[2], "rows run south to north in lane order")

    # West columns in order with channels, the record RAMs flush east.
    lefts = [min(xs) for _, xs in columns]
    report.item(lefts == sorted(lefts) and all(max(xs) - min(xs) < 0.01 for _, xs in columns),
                f"west columns {[g for g, _ in columns]} stand in order at one pitch")
    channel = float(settings["engine_channel"])
    for (group_a, xs_a), (group_b, xs_b) in zip(columns, columns[1:]):
        width = masters[macros[next(n for n in macros if macros[n]['master'] == 'fakeregfile_128x64')]["master"]]["size"][0]
        gap = min(xs_b) - (min(xs_a) + width)
        report.item(gap >= channel - 0.06, f"channel between {group_a} and {group_b}: {gap:.2f} um (at least {channel} um)")
    die = design["die"]
    for group, box in [(g, b) for entries in rows.values() for g, b in entries if g == "record"]:
        report.item(die[2] - box[2] < 1.0, f"record RAM at x {box[0]:.2f} to {box[2]:.2f} sits at the east edge")

    # Keep-outs: a placement blockage covers each macro plus its halo, and no cell enters it.
    boxes = {name: footprint(c, masters) for name, c in macros.items() if c["at"]}
    for name, box in boxes.items():
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        covered = any(b[0] <= grown[0] + 0.01 and b[1] <= grown[1] + 0.01 and b[2] >= grown[2] - 0.01 and b[3] >= grown[3] - 0.01
                      for b in design["blockages"])
        report.item(covered, f"keep-out of {halo} um around {name}")
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["at"] is None or component["master"].startswith("TAPCELL"):
            continue
        cell = footprint(component, masters)
        for macro, box in boxes.items():
            if overlap(cell, [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01]):
                intruders.append(f"{name} in {macro}")
    report.item(not intruders, f"no cell inside a keep-out{'' if not intruders else ': ' + ', '.join(intruders[:5])}")


def check_pins(design, settings, report):
    die = design["die"]
    south_patterns = settings["engine_south_pins"]
    south_patterns = south_patterns if isinstance(south_patterns, list) else [south_patterns]
    middle = (die[0] + die[2]) / 2
    half_span = float(settings["engine_south_span"]) / 2
    wrong = []
    for name, shapes in design["pins"].items():
        if any(shape["power"] for shape in shapes):
            continue
        at = shapes[0]["at"]
        if at is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = at
        if any(fnmatch.fnmatchcase(name, p) for p in south_patterns):
            if not (abs(y - die[1]) < 0.5 and abs(x - middle) <= half_span):
                wrong.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the middle of the south edge")
        elif abs(y - die[3]) > 0.5:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the north edge")
    report.item(not wrong, f"{len(design['pins'])} pins on their edges{'' if not wrong else ': ' + '; '.join(wrong[:5])}")


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_layers(design, settings, limits, report):
    top = settings["engine_top_layer"]
    report.item(top == limits["routing"]["top_layer"], f"flow routes up to {top}, the specification's top layer is {limits['routing']['top_layer']}")
    level = int(top[1:])
    signal_pins = {layer for shapes in design["pins"].values() for shape in shapes if not shape["power"] for layer in shape["layers"]}
    report.item(all(int(layer[1:]) <= level for layer in signal_pins), f"signal pins on {sorted(signal_pins)}")
    report.item(all(int(layer[1:]) <= level for layer in design["routed_layers"]), f"signal wiring on {sorted(design['routed_layers']) or 'no layer yet'}")
    supply = {layer for shapes in design["pins"].values() for shape in shapes if shape["power"] for layer in shape["layers"]}
    report.item(supply == {limits["routing"]["top_supply_layer"]}, f"supply pins on {sorted(supply)}")


def check_chains(design, masters, settings, report):
    components = design["components"]
    nets = design["nets"]
    chains = int(settings["scan_chains"])
    excluded = settings["scan_excluded"] if isinstance(settings["scan_excluded"], list) else [settings["scan_excluded"]]

    readers = defaultdict(list)
    driver = {}
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, [{}])[0].get("direction") == "INPUT":
                    driver[net] = (inst, pin)
                continue
            if masters[components[inst]["master"]]["pins"].get(pin, "INPUT") == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))

    def output_of(inst):
        pins = masters[components[inst]["master"]]["pins"]
        return net_of.get((inst, next(p for p, d in pins.items() if d == "OUTPUT")))

    def clock_port(inst):
        pin = "CLK"
        for _ in range(40):
            source = driver.get(net_of.get((inst, pin)))
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            master = components[inst]["master"]
            pin = "B2" if master.startswith("AO22") else "CLK" if master.startswith("ICG") else "A"
        return None

    def is_step(inst, pin):
        master = components[inst]["master"]
        return (pin == "SI" and re.match(r"SDF[HL]x", master)) or (pin == "D" and master.startswith("DLL"))

    def ahead(net, depth=6):
        """Chain steps and scan outputs reached from a net through buffers and inverters."""
        steps, outputs = [], []
        if net is None or depth == 0:
            return steps, outputs
        outputs += [pin for inst, pin in nets.get(net, []) if inst == "PIN" and pin.startswith("scan_out")]
        for inst, pin in readers[net]:
            if is_step(inst, pin):
                steps.append(inst)
            elif components[inst]["master"].startswith(PASS_THROUGH):
                more_steps, more_outputs = ahead(output_of(inst), depth - 1)
                steps += more_steps
                outputs += more_outputs
        return steps, outputs

    scan_flops = {name for name, c in components.items() if re.match(r"SDF[HL]x", c["master"])}
    seen = set()
    lengths = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order, domains, problems = [], [], []
        while True:
            steps, outputs = ahead(net)
            if not steps:
                if f"scan_out[{chain}]" not in outputs:
                    problems.append(f"stops at net {net}")
                break
            if len(steps) > 1:
                problems.append(f"forks at net {net}")
                break
            inst = steps[0]
            if inst in seen:
                problems.append(f"meets {inst} again")
                break
            seen.add(inst)
            if components[inst]["master"].startswith("DLL"):
                domains.append("lockup")
                net = net_of.get((inst, "Q"))
                continue
            order.append(inst)
            port = clock_port(inst) or ""
            domains.append(("lane" if port.startswith("lane_clk") else "core") + ("_fall" if components[inst]["master"].startswith("SDFL") else ""))
            net = net_of.get((inst, "QN"))
        lengths.append(len(order))
        report.item(not problems and bool(order), f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(order)} flops{'' if not problems else ', ' + ', '.join(problems)}")
        kept_out = [name for name in order if any(fnmatch.fnmatchcase(name, p) for p in excluded)]
        report.item(not kept_out, f"chain {chain}: no synchronizer first stage{'' if not kept_out else ': ' + ', '.join(kept_out[:3])}")
        bad = set()
        for before, after in zip(domains, domains[1:]):
            if before.startswith("lane") and after.startswith("core"):
                bad.add("lane to core without a lockup latch")
            if before.startswith("core") and after.startswith("lane"):
                bad.add("core flops ahead of lane flops")
            if before == "lane" and after == "lane_fall":
                bad.add("a falling-edge flop after a rising-edge one")
        report.item(not bad, f"chain {chain}: lane flops, falling edge first, then a lockup latch, then core flops{'' if not bad else ': ' + ', '.join(sorted(bad))}")
    missing = scan_flops - seen
    report.item(not missing, f"every scan flop in a chain ({len(scan_flops)} flops{', missing ' + ', '.join(sorted(missing)[:3]) if missing else ''})")
    report.item(bool(lengths) and min(lengths) > 0 and max(lengths) <= 1.1 * min(lengths) + 2, f"chain lengths {lengths} balanced within 10%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/ldpc_engine.limits.toml")
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="placed")
    parser.add_argument("--margin", type=float, default=0.54, help="core margin at each die edge, um")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef)
        limits = tomllib.loads(Path(arguments.limits).read_text())
        design = read_def(arguments.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Broken(f"masters without a LEF: {sorted(unknown)[:5]}")
        die = design["die"]
        design["core_area"] = (die[2] - die[0] - 2 * arguments.margin) * (die[3] - die[1] - 2 * arguments.margin)
        check_utilization(design, masters, arguments.stage, report)
        check_macros(design, masters, settings, report)
        check_pins(design, settings, report)
        check_layers(design, settings, limits, report)
        check_chains(design, masters, settings, report)
    except (Broken, KeyError, ValueError, OSError, AttributeError) as error:
        print(f"FAIL the check could not run: {error!r}")
        return 1
    print(f"{'floorplan check passed' if not report.failures else f'floorplan check failed: {report.failures} items'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
