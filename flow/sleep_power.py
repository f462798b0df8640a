import argparse
import json
import pathlib
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"sleep power: {message}")


# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.vectors = {}
        self.ports = []
        self.instances = []          # (master, instance, [(pin, net bit or None)])


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing netlist {path}")
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                fail(f"{path}: expected a module at token {position}, found {tokens[position]!r}")
            try:
                module, position = read_module(tokens, position + 1, path)
            except (ValueError, IndexError):
                fail(f"{path}: the module that starts at token {position} is cut short or unparsed")
            modules[module.name] = module
    if not modules:
        fail(f"no module in {' '.join(map(str, paths))}")
    return modules


def read_module(tokens, position, path):
    module = Module(plain(tokens[position]))
    position = tokens.index(";", position) + 1
    while True:
        if position >= len(tokens):
            fail(f"{path}: module {module.name} has no endmodule")
        word = tokens[position]
        if word == "endmodule":
            return module, position + 1
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if word in DECLARATIONS:
            read_declaration(module, statement)
        elif word == "assign":
            continue
        else:
            read_instance(module, statement, path)


def read_declaration(module, statement):
    words = statement[1:]
    vector = None
    if words and words[0] == "[":
        vector = (int(words[1]), int(words[3]))
        words = words[5:]
    for word in words:
        if word == ",":
            continue
        if vector:
            module.vectors[plain(word)] = vector
        if statement[0] in ("input", "output", "inout"):
            bits = [f"{plain(word)}[{bit}]" for bit in span(*vector)] if vector else [plain(word)]
            module.ports.extend(bits)


def read_instance(module, statement, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        fail(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:12])}")
    master, instance = plain(statement[0]), plain(statement[1])
    pins = []
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            fail(f"{path}: {instance} has a connection that is not by name")
        pin = plain(statement[position + 1])
        bits, position = read_expression(module, statement, position + 3, path)
        if statement[position] != ")":
            fail(f"{path}: unparsed connection of {instance}/{pin}")
        position += 1
        if len(bits) == 1:
            pins.append((pin, bits[0]))
        else:
            pins.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
    module.instances.append((master, instance, pins))


def read_expression(module, tokens, position, path):
    word = tokens[position]
    if word == ")":
        return [], position
    if word == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(module, tokens, position, path)
            bits.extend(part)
        return bits, position + 1
    if "'" in word:
        return [None] * int(word.split("'")[0]), position + 1
    name = plain(word)
    if tokens[position + 1] == "[":
        if tokens[position + 3] == "]":
            return [f"{name}[{tokens[position + 2]}]"], position + 4
        if tokens[position + 3] == ":" and tokens[position + 5] == "]":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            return [f"{name}[{bit}]" for bit in span(high, low)], position + 6
        fail(f"{path}: unparsed select of {name} in {module.name}")
    if name in module.vectors:
        return [f"{name}[{bit}]" for bit in span(*module.vectors[name])], position + 1
    return [name], position + 1


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# VCD
class Dump:
    def __init__(self, path, scope):
        if not path.is_file():
            fail(f"missing VCD {path}")
        self.path = path
        self.scope = tuple(scope.split("."))
        self.variables = {}          # (scope, net bit) -> signal
        self.widths = {}             # identifier -> width
        self.unit_ps = None
        self.read_header()

    def read_header(self):
        scopes = []
        with self.path.open() as stream:
            while True:
                line = stream.readline()
                if not line:
                    fail(f"{self.path}: no $enddefinitions, the dump is cut short or empty")
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 2 else stream.readline().strip()
                    match = re.match(r"(\d+)\s*(fs|ps|ns|us)", text)
                    if not match:
                        fail(f"{self.path}: unparsed timescale {text!r}")
                    self.unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    self.add_variable(tuple(scopes), words)
                elif words[0] == "$enddefinitions":
                    self.body = stream.tell()
                    break
        if self.unit_ps is None:
            fail(f"{self.path}: no timescale")

    def add_variable(self, scope, words):
        width, identifier, name = int(words[2]), words[3], plain(words[4])
        self.widths[identifier] = width
        select = words[5] if len(words) > 6 and words[5].startswith("[") else None
        if width == 1:
            bit = f"{name}{select}" if select else name
            self.variables[(scope, bit)] = identifier
            return
        high, low = (int(value) for value in select.strip("[]").split(":")) if select else (width - 1, 0)
        for index, bit in enumerate(span(high, low)):
            self.variables[(scope, f"{name}[{bit}]")] = f"{identifier}#{index}"

    def signal(self, scope, bit):
        return self.variables.get((scope, bit))


# SLEEP WINDOW
# The window opens at the first rise of rx_abort and closes at the first fall of sleep_req with
# rx_abort still high, which is the NAV end. A fall together with rx_abort is an ARM or a core
# reset, so the window is refused there. Toggles at the opening time step are taken as the
# starting state and those at the closing time step are counted.
class Activity:
    def __init__(self, dump):
        self.dump = dump
        self.abort = dump.signal(dump.scope, "rx_abort")
        self.sleep = dump.signal(dump.scope, "sleep_req")
        if not self.abort or not self.sleep:
            fail(f"{dump.path}: rx_abort or sleep_req is not dumped under {'.'.join(dump.scope)}")
        self.value = {}
        self.start = None
        self.end = None
        self.last = {}
        self.high = {}
        self.unknown = {}
        self.toggles = {}
        self.unknown_toggles = {}

    def run(self):
        time = 0
        previous = {"abort": "x", "sleep": "x"}
        with self.dump.path.open() as stream:
            stream.seek(self.dump.body)
            for line in stream:
                head = line[:1]
                if head in ("0", "1", "x", "z", "X", "Z") and len(line.strip()) > 1:
                    self.change(line[1:].strip(), head.lower(), time)
                elif head in ("b", "B") and len(line.split()) == 2:
                    value, identifier = line[1:].split()
                    width = self.dump.widths.get(identifier, len(value))
                    fill = value[0] if value[0] in "xzXZ" else "0"
                    value = (fill * (width - len(value)) + value).lower()
                    for index, bit in enumerate(value):
                        self.change(f"{identifier}#{index}", bit, time)
                elif head == "#" and line[1:].strip().isdigit():
                    if self.step_closed(time, previous):
                        break
                    time = int(line[1:])
                elif head not in ("$", "r", "R") and line.strip():
                    fail(f"{self.dump.path}: unparsed line {line.strip()[:40]!r} at {self.ns(time):.3f} ns")
            else:
                self.step_closed(time, previous)
        if self.start is None:
            fail(f"{self.dump.path}: no rise of rx_abort, so the run has no abort")
        if self.end is None:
            fail(f"{self.dump.path}: no NAV end (fall of sleep_req with rx_abort high) after the abort at "
                 f"{self.ns(self.start):.3f} ns")
        if self.end <= self.start:
            fail(f"empty window from {self.ns(self.start):.3f} ns to {self.ns(self.end):.3f} ns")
        for signal, value in self.value.items():
            self.hold(signal, value, self.end)

    def step_closed(self, time, previous):
        abort, sleep = self.value.get(self.abort, "x"), self.value.get(self.sleep, "x")
        finished = False
        if self.start is None and previous["abort"] == "0" and abort == "1":
            if sleep != "1":
                fail(f"sleep_req is {sleep} when rx_abort rises at {self.ns(time):.3f} ns, so no sleep follows the abort")
            self.start = time
        elif self.start is not None and previous["sleep"] == "1" and sleep != "1":
            if abort != "1":
                fail(f"sleep_req falls with rx_abort at {self.ns(time):.3f} ns: the sleep ended at an ARM or a "
                     "core reset, not at the NAV end")
            self.end = time
            finished = True
        elif self.start is not None and previous["abort"] == "1" and abort != "1":
            fail(f"rx_abort falls at {self.ns(time):.3f} ns while sleep_req stays {sleep}")
        previous["abort"], previous["sleep"] = abort, sleep
        return finished

    def change(self, signal, value, time):
        old = self.value.get(signal)
        if old == value:
            return
        self.value[signal] = value
        if self.start is None:
            return
        self.hold(signal, old, time)
        if old in ("0", "1") and value in ("0", "1"):
            self.toggles[signal] = self.toggles.get(signal, 0) + 1
        else:
            self.unknown_toggles[signal] = self.unknown_toggles.get(signal, 0) + 1

    def hold(self, signal, value, time):
        since = self.last.get(signal, self.start)
        if value == "1":
            self.high[signal] = self.high.get(signal, 0) + time - since
        elif value != "0":
            self.unknown[signal] = self.unknown.get(signal, 0) + time - since
        self.last[signal] = time

    def ns(self, time):
        return time * self.dump.unit_ps / 1000.0


# BENCH LOG
def check_log(path, activity):
    if not path.is_file():
        fail(f"missing simulation log {path}")
    text = path.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, flags=re.M)
    if not verdicts or verdicts[-1] != "PASS" or any(verdict != "PASS" for verdict in verdicts):
        fail(f"{path} does not end with BENCH PASS")
    events = [(float(time), abort, sleep) for time, abort, sleep in
              re.findall(r"^port event at ([0-9.]+) ns: rx_abort (\S) sleep_req (\S)$", text, flags=re.M)]
    start, end = activity.ns(activity.start), activity.ns(activity.end)
    if not any(abs(time - start) < 0.001 and abort == "1" for time, abort, _ in events) or \
       not any(abs(time - end) < 0.001 and sleep == "0" and abort == "1" for time, abort, sleep in events):
        fail(f"the window {start:.3f} to {end:.3f} ns in the VCD is not among the port events of {path}")


# SAIF
# Every cell pin and every port of the top takes the activity of the net on it. A change to or
# from an unknown value is not a toggle. Nets unknown through the whole window are registers that
# nothing has written since the start, which hold still, so only nets that toggle to or from
# unknown are limited.
def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_lines(args, modules, dump, activity):
    top = modules.get(args.top)
    if top is None:
        fail(f"no module {args.top} in the netlists")
    duration = activity.end - activity.start
    counts = {"pins": 0, "constant": 0, "not_dumped": 0, "held_unknown": 0, "unknown_toggles": 0}
    unknown_nets = set()
    lines = []

    def row(pin, scope, bit):
        signal = dump.signal(scope, bit)
        if signal is None:
            counts["not_dumped"] += 1
            return None
        high = activity.high.get(signal, 0)
        unknown = activity.unknown.get(signal, 0)
        if unknown == duration:
            counts["held_unknown"] += 1
        if signal in activity.unknown_toggles:
            counts["unknown_toggles"] += 1
            unknown_nets.add("/".join(scope[len(dump.scope):] + (bit,)))
        counts["pins"] += 1
        return (f"({escaped(pin)} (T0 {duration - high - unknown}) (T1 {high}) (TX {unknown}) "
                f"(TC {activity.toggles.get(signal, 0)}))")

    def instance(module, scope):
        for master, name, pins in module.instances:
            if master in modules:
                lines.append(f"(INSTANCE {escaped(name)}")
                instance(modules[master], scope + (name,))
                lines.append(")")
                continue
            rows = []
            for pin, bit in pins:
                if bit is None:
                    counts["constant"] += 1
                    continue
                rows.append(row(pin, scope, bit))
            rows = [text for text in rows if text]
            if rows:
                lines.extend([f"(INSTANCE {escaped(name)}", "(NET"] + rows + [")", ")"])

    ports = [text for text in (row(port, dump.scope, port) for port in top.ports) if text]
    if ports:
        lines.extend(["(NET"] + ports + [")"])
    instance(top, dump.scope)
    if counts["pins"] == 0:
        fail(f"no cell pin of {args.top} is on a dumped net under {'.'.join(dump.scope)}")
    unit = {1: "1 ps", 1000: "1 ns"}.get(dump.unit_ps)
    if unit is None:
        fail(f"a timescale of {dump.unit_ps} ps is not written to SAIF")

    header = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.top}")',
              '(PROGRAM_NAME "sleep_power.py")', "(DIVIDER / )", f"(TIMESCALE {unit})", f"(DURATION {duration})"]
    opening = [f"(INSTANCE {escaped(part)}" for part in dump.scope]
    closing = [")"] * (len(dump.scope) + 1)
    return header + opening + lines + closing, counts, sorted(unknown_nets)


def activity_command(args):
    modules = read_netlists(args.netlists)
    dump = Dump(args.vcd, args.scope)
    activity = Activity(dump)
    activity.run()
    check_log(args.log, activity)
    lines, counts, unknown_nets = saif_lines(args, modules, dump, activity)
    window = {
        "vcd": str(args.vcd),
        "start_ns": round(activity.ns(activity.start), 3),
        "end_ns": round(activity.ns(activity.end), 3),
        "duration_ns": round(activity.ns(activity.end - activity.start), 3),
        "pins_written": counts["pins"],
        "pins_on_constants": counts["constant"],
        "pins_not_dumped": counts["not_dumped"],
        "pins_held_unknown": counts["held_unknown"],
        "pins_toggling_through_unknown": counts["unknown_toggles"],
        "nets_toggling_through_unknown": unknown_nets[:20],
    }
    print(f"sleep window {window['start_ns']:.3f} ns to {window['end_ns']:.3f} ns ({window['duration_ns']:.3f} ns), "
          f"{counts['pins']} pins written, {counts['not_dumped']} on nets not dumped, {counts['constant']} on constants, "
          f"{counts['held_unknown']} held unknown, {counts['unknown_toggles']} toggling to or from unknown")
    if counts["unknown_toggles"] > args.max_unknown_share / 100.0 * counts["pins"]:
        fail(f"{counts['unknown_toggles']} of {counts['pins']} pins toggle to or from unknown in the window, "
             f"more than {args.max_unknown_share}%, e.g. {', '.join(unknown_nets[:5])}")
    args.saif.parent.mkdir(parents=True, exist_ok=True)
    args.saif.write_text("\n".join(lines) + "\n")
    args.window.write_text(json.dumps(window, indent=1) + "\n")


# POWER REPORTS
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE_ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
INSTANCE_HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+)\s*$")


class Measurement:
    def __init__(self, name, folder, blocks, min_annotated):
        self.name = name
        self.folder = folder
        for file in ("window.json", "power.log", "instances.rpt"):
            if not (folder / file).is_file():
                fail(f"{name}: missing {folder / file}")
        self.window = json.loads((folder / "window.json").read_text())
        self.read_log(folder / "power.log", min_annotated)
        self.read_instances(folder / "instances.rpt", blocks)

    def read_log(self, path, min_annotated):
        text = path.read_text(errors="replace")
        annotation = dict((source, int(count)) for source, count in re.findall(r"^annotation (\S+) (\d+)$", text, flags=re.M))
        if "unannotated" not in annotation or len(annotation) < 2:
            fail(f"{path}: no activity annotation counts")
        self.pins = sum(annotation.values())
        self.annotated = self.pins - annotation["unannotated"]
        self.annotated_percent = 100.0 * self.annotated / self.pins
        if self.annotated_percent < min_annotated:
            fail(f"{self.name}: activity annotated on {self.annotated_percent:.1f}% of {self.pins} pins, "
                 f"at least {min_annotated}% needed")
        self.groups = {}
        for line in text.splitlines():
            match = GROUP.match(line)
            if match:
                self.groups[match.group(1)] = float(match.group(5)) * 1e3
        missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(self.groups)
        if missing:
            fail(f"{path}: no power group {', '.join(sorted(missing))}")
        self.macros = {name.replace("\\", ""): master for name, master in
                       re.findall(r"^macro (\S+) (\S+)$", text, flags=re.M)}
        if not self.macros:
            fail(f"{path}: no macro listed")
        if not re.search(r"^sleep power: done$", text, flags=re.M):
            fail(f"{path}: the power script did not finish")

    def read_instances(self, path, blocks):
        self.parts = {part: {"cells": 0.0, "macros": 0.0, "macro_count": {}} for part in ["top"] + blocks}
        rows = 0
        total = 0.0
        for line in path.read_text().splitlines():
            if not line.strip() or INSTANCE_HEADER.match(line):
                continue
            match = INSTANCE_ROW.match(line)
            if not match:
                fail(f"{path}: unparsed line {line.strip()!r}")
            name, power = match.group(5), float(match.group(4)) * 1e3
            part = name.split("/", 1)[0] if "/" in name and name.split("/", 1)[0] in blocks else "top"
            master = self.macros.get(name.replace("\\", ""))
            if master:
                self.parts[part]["macros"] += power
                self.parts[part]["macro_count"][master] = self.parts[part]["macro_count"].get(master, 0) + 1
            else:
                self.parts[part]["cells"] += power
            total += power
            rows += 1
        if rows == 0:
            fail(f"{path}: no instance rows")
        listed = sum(sum(part["macro_count"].values()) for part in self.parts.values())
        if listed != len(self.macros):
            fail(f"{path}: {listed} of the {len(self.macros)} listed macros have a row")
        if abs(total - self.groups["Total"]) > 0.005 * self.groups["Total"]:
            fail(f"{path}: instance rows add up to {total:.3f} mW, the design total is {self.groups['Total']:.3f} mW")
        self.rows = rows


def adders(limits_path):
    limits = tomllib.loads(limits_path.read_text())
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        fail(f"{limits_path}: no [power.macro_mw] table")
    return table


def report_command(args):
    blocks = args.blocks
    sets = [Measurement(name, folder, blocks, args.min_annotated) for name, folder in
            ((args.baseline_name, args.baseline), (args.gated_name, args.gated))]
    adder_tables = {"top": adders(args.top_limits)}
    adder_tables.update({block: adders(args.block_limits) for block in blocks})

    def adder(part, counts):
        missing = [master for master in counts if master not in adder_tables[part]]
        if missing:
            fail(f"no power.macro_mw for {', '.join(missing)} ({part})")
        return sum(adder_tables[part][master] * count for master, count in counts.items())

    def ratio(after, before):
        return f"{after / before:.3f}" if before else "none"

    rows = []
    for part in ["top"] + blocks + ["whole"]:
        figures = []
        for measurement in sets:
            if part == "whole":
                cells = sum(entry["cells"] for entry in measurement.parts.values())
                macros = sum(entry["macros"] for entry in measurement.parts.values())
                extra = sum(adder(name, entry["macro_count"]) for name, entry in measurement.parts.items())
            else:
                entry = measurement.parts[part]
                cells, macros, extra = entry["cells"], entry["macros"], adder(part, entry["macro_count"])
            figures.append((cells, macros, cells + macros, cells + macros + extra, extra))
        rows.append((part, figures))

    before, after = args.baseline_name, args.gated_name
    label = {"top": "top, own cells and macros", "whole": "whole top with its engines"}
    name_width = max(5, len(after) + len(before) + 1)
    lines = ["Sleep-interval power", "====================", "",
             "Generated by flow/sleep_power.py report (make sleep-power). Power of the top's abort run",
             "(+test=abort) from the rise of rx_abort to the NAV end, where sleep_req falls with rx_abort",
             "still high, at the typical corner, with the activity of a zero-delay gate-level run of the",
             "routed netlists and the parasitics of each level's SPEF. Figures marked (est.) rest on the",
             "kit's abstract macro views: the macros' Liberty power, which is almost all clock-pin energy,",
             "and the sign-off's fixed power.macro_mw for each macro instance. The cells column holds the",
             "standard cells alone.", ""]
    for measurement in sets:
        window = measurement.window
        lines.append(f"- {measurement.name}: {measurement.folder}, window {window['start_ns']:.3f} ns to "
                     f"{window['end_ns']:.3f} ns ({window['duration_ns']:.3f} ns), activity on {measurement.annotated} "
                     f"of {measurement.pins} pins ({measurement.annotated_percent:.2f}%), "
                     f"{window['pins_held_unknown']} pins held unknown, {window['pins_toggling_through_unknown']} "
                     f"toggling to or from unknown, design total {measurement.groups['Total']:.3f} mW")
    lines += ["", "Liberty power in the window, in mW", "", "::", ""]
    header = f"    {'part':28s} {'set':>{name_width}s} {'cells':>9s} {'macros (est.)':>14s} {'total (est.)':>13s}"
    lines += [header, "    " + "-" * (len(header) - 4)]
    for part, figures in rows:
        for measurement, (cells, macros, total, _, _) in zip(sets, figures):
            lines.append(f"    {label.get(part, part):28s} {measurement.name:>{name_width}s} {cells:9.3f} {macros:14.3f} "
                         f"{total:13.3f}")
        lines.append(f"    {'':28s} {after + '/' + before:>{name_width}s} {ratio(figures[1][0], figures[0][0]):>9s} "
                     f"{ratio(figures[1][1], figures[0][1]):>14s} {ratio(figures[1][2], figures[0][2]):>13s}")
    lines += ["", "Total with the sign-off's fixed macro power (power.macro_mw for each macro instance), in mW",
              "", "::", ""]
    header = (f"    {'part':28s} {before + ' adder':>11s} {before + ' (est.)':>12s} {after + ' adder':>11s} "
              f"{after + ' (est.)':>12s} {after + '/' + before:>{name_width}s}")
    lines += [header, "    " + "-" * (len(header) - 4)]
    for part, figures in rows:
        lines.append(f"    {label.get(part, part):28s} {figures[0][4]:11.2f} {figures[0][3]:12.3f} {figures[1][4]:11.2f} "
                     f"{figures[1][3]:12.3f} {ratio(figures[1][3], figures[0][3]):>{name_width}s}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--vcd", required=True, type=pathlib.Path)
    activity.add_argument("--log", required=True, type=pathlib.Path)
    activity.add_argument("--netlists", required=True, nargs="+", type=pathlib.Path)
    activity.add_argument("--top", default="ldpc_top")
    activity.add_argument("--scope", default="ldpc_top_tb.dut")
    activity.add_argument("--saif", required=True, type=pathlib.Path)
    activity.add_argument("--window", required=True, type=pathlib.Path)
    activity.add_argument("--max-unknown-share", type=float, default=1.0)

    report = commands.add_parser("report")
    report.add_argument("--baseline", required=True, type=pathlib.Path)
    report.add_argument("--gated", required=True, type=pathlib.Path)
    report.add_argument("--baseline-name", default="1.0")
    report.add_argument("--gated-name", default="1.1")
    report.add_argument("--blocks", required=True, nargs="+")
    report.add_argument("--top-limits", required=True, type=pathlib.Path)
    report.add_argument("--block-limits", required=True, type=pathlib.Path)
    report.add_argument("--min-annotated", type=float, default=95.0)
    report.add_argument("--out", required=True, type=pathlib.Path)

    args = parser.parse_args()
    if args.command == "activity":
        activity_command(args)
    else:
        report_command(args)


if __name__ == "__main__":
    main()
