import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from scan_chains import BUFFERS, NetlistError, parse

SYNCHRONIZER = "ldpc_sync"
FIRST_STAGE = "meta"
STAGE_NAME = re.compile(r"\." + FIRST_STAGE + r"(\[\d+\])?(\$|$)")
INVERTERS = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")


class Unreadable(Exception):
    pass


# CELL VIEWS

def read_views(paths):
    views = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if not direction:
                    raise Unreadable(f"{path}: {name} pin {pin} has no direction")
                pins[pin] = (direction.group(1), use.group(1) if use else "SIGNAL")
            if not kind or not pins:
                raise Unreadable(f"{path}: {name} has no class or no pins")
            views[name] = View(name, kind.group(1), pins)
    if not views:
        raise Unreadable(f"no MACRO in {' '.join(map(str, paths))}")
    return views


class View:
    def __init__(self, name, kind, pins):
        self.name = name
        self.macro = kind != "CORE"
        self.pins = pins
        self.inputs = [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL"]
        self.outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT" and use == "SIGNAL"]
        self.clocks = [pin for pin, (direction, use) in pins.items() if use == "CLOCK"]
        self.register = not self.macro and bool(self.clocks)
        self.scan = self.register and {"D", "SI", "SE"} <= set(pins)
        self.gate = not self.macro and not self.clocks
        # A one-input, one-output gate of the kit is a buffer or an inverter.
        self.repeater = self.gate and len(self.inputs) == 1 and len(self.outputs) == 1

    def direction(self, pin):
        found = self.pins.get(pin) or self.pins.get(pin.split("[")[0])
        if not found:
            raise Unreadable(f"{self.name} has no pin {pin}")
        return found[0]


# SHIFT CONSTRAINTS

def constraint_lines(path, depth=0):
    """Lines of a constraint file, with the files that it sources beside itself read in place."""
    if depth > 5:
        raise Unreadable(f"{path}: sources nested too deep")
    lines = []
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        beside = re.fullmatch(r"\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]\s*", line)
        if beside:
            lines += constraint_lines(Path(path).parent / beside.group(1), depth + 1)
        else:
            lines.append((path, line))
    return lines


def substitute(text, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            raise Unreadable(f"${name} is not set before the first-stage patterns")
        return variables[name]

    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


def stage_patterns(path, group="first_stages", command="get_cells"):
    """The patterns of 'set GROUP [COMMAND ...]', with the variables set before it."""
    variables, found = {}, []
    prefix = rf"\s*set\s+{group}\s+\[{command}\s+(?:-quiet\s+)?"
    for origin, line in constraint_lines(path):
        assignment = re.fullmatch(r'\s*set\s+(\w+)\s+(?:"([^"$\[\]\\]*)"|\{([^{}$\[\]\\]*)\}|([^\s"{}$\[\]\\]+))\s*', line)
        if re.match(rf"\s*set\s+{group}\b", line):
            braced = re.fullmatch(prefix + r"\{([^][{}$\\]*)\}\s*\]\s*", line)
            listed = re.fullmatch(prefix + r"\[list\s+([^][\\]*)\]\s*\]\s*", line)
            single = re.fullmatch(prefix + r"((?:\$\{\w+\}|[^\s\][{}$\\])+)\s*\]\s*", line)
            words = (braced.group(1) if braced else substitute(listed.group(1), variables) if listed
                     else substitute(single.group(1), variables) if single else "")
            if not words.split() or re.search(r"[][{}$\\]", words):
                raise Unreadable(f"{origin}: cannot read the pattern list of: {line.strip()}")
            found.append((words.split(), origin))
        elif assignment:
            variables[assignment.group(1)] = "".join(part or "" for part in assignment.groups()[1:])
    if len(found) > 1:
        raise Unreadable(f"{path}: {len(found)} 'set {group}' lines")
    return found[0] if found else (None, None)


def glob(pattern):
    """The timer's wildcards: '*' stops at the hierarchy divider, '?' takes one character."""
    parts = {"*": "[^/]*", "?": "[^/]"}
    return re.compile("".join(parts.get(char, re.escape(char)) for char in pattern))


# RTL COUNT

def rtl_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    return modules


def evaluate(expression, values, depth=0):
    if depth > 20:
        raise Unreadable(f"parameter loop at {expression}")

    def value(match):
        name = match.group(0)
        if name not in values:
            raise Unreadable(f"cannot resolve {name} in {expression}")
        known = values[name]
        if isinstance(known, Exception):
            raise known
        return str(known if isinstance(known, int) else evaluate(known, values, depth + 1))

    bases = {"b": 2, "d": 10, "h": 16}
    text = re.sub(r"\d*'([bdh])([0-9a-fA-F_]+)", lambda match: str(int(match.group(2), bases[match.group(1)])), expression)
    text = re.sub(r"[A-Za-z_]\w*", value, text)
    try:
        if not re.fullmatch(r"[\d\s+\-*/()]+", text):
            raise SyntaxError(text)
        return int(eval(text.replace("/", "//")))
    except (SyntaxError, ZeroDivisionError):
        raise Unreadable(f"cannot evaluate {expression}") from None


def bound(expression, values):
    """An override's value, or the reason it has none, raised only where it is used."""
    try:
        return evaluate(expression, values)
    except Unreadable as error:
        return error


def declared_parameters(body):
    return dict(re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,;)]+)", body))


def instances(body, modules):
    pattern = re.compile(r"\b(\w+)\s*(#\s*\(((?:[^()]|\((?:[^()]|\([^()]*\))*\))*)\))?\s*\b(\w+)\s*(\[[^]]*\])?\s*\(")
    for match in pattern.finditer(body):
        if match.group(1) not in modules:
            continue
        before = body[:match.start()]
        depth = len(re.findall(r"\b(begin|generate)\b", before)) - len(re.findall(r"\b(end|endgenerate)\b", before))
        overrides = match.group(3) or ""
        if overrides and not re.match(r"\s*\.", overrides):
            raise Unreadable(f"positional parameters on {match.group(4)}")
        yield match.group(1), match.group(4), dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", overrides)), \
            depth != 0 or bool(match.group(5))


def rtl_stages(modules, name, values, path, blocks):
    """First-stage bits below an instance, as hierarchical names."""
    body = modules[name]
    if name == SYNCHRONIZER:
        declaration = re.search(r"\[([^]:]+):([^]]+)\]\s*" + FIRST_STAGE + r"\s*;", body)
        if not declaration:
            raise Unreadable(f"{SYNCHRONIZER} declares no vector {FIRST_STAGE}")
        width = abs(evaluate(declaration.group(1), values) - evaluate(declaration.group(2), values)) + 1
        base = f"{path}.{FIRST_STAGE}"
        return [base] if width == 1 else [f"{base}[{index}]" for index in range(width)]
    stages = []
    for cell, instance, overrides, repeated in instances(body, modules):
        if cell in blocks:
            continue
        child = {**declared_parameters(modules[cell]),
                 **{key: bound(text, values) for key, text in overrides.items()}}
        below = rtl_stages(modules, cell, child, f"{path}.{instance}" if path else instance, blocks)
        if below and repeated:
            raise Unreadable(f"{name}.{instance}: synchronizers under a generate block or an array are not counted")
        stages += below
    return stages


# NETLIST

class Level:
    def __init__(self, module, views):
        self.module = module
        self.views = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            if cell not in views:
                raise Unreadable(f"{name}: no LEF view of {cell}")
            view = self.views[name] = views[cell]
            for pin, net in pins.items():
                if view.direction(pin) == "OUTPUT":
                    if net in self.driver:
                        raise Unreadable(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))

    def pins(self, name):
        return self.module.instances[name][1]

    def port(self, net):
        return self.module.ports.get(net.split("[")[0])

    def source(self, net):
        """Where a net comes from through buffers and inverters, and how often it is inverted."""
        inversions = 0
        for _ in range(200):
            if net is None:
                return "unconnected", inversions
            if re.fullmatch(r"1'b[01xz]", net):
                return f"tied to {net}", inversions
            if self.port(net) == "input":
                return f"from port {net}", inversions
            if net not in self.driver:
                return f"from undriven net {net}", inversions
            name, _ = self.driver[net]
            view = self.views[name]
            if view.gate and not view.inputs:
                return f"tied by {name} ({view.name})", inversions
            if not view.repeater:
                return f"from {name} ({view.name})", inversions
            if not BUFFERS.match(view.name) and not INVERTERS.match(view.name):
                raise Unreadable(f"{name}: cannot tell whether {view.name} inverts")
            inversions += bool(INVERTERS.match(view.name))
            net = self.pins(name).get(view.inputs[0])
        raise Unreadable(f"loop of buffers at {net}")

    def readers_of(self, stage, scan_enable):
        """Accepted and rejected readers of a register's outputs, through any gates."""
        accepted, rejected, gates = [], [], set()
        queue = [net for pin, net in self.pins(stage).items() if self.views[stage].direction(pin) == "OUTPUT"]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port(net) in ("output", "inout"):
                rejected.append(f"output port {net}")
            for name, pin in self.readers.get(net, []):
                view = self.views[name]
                reader = f"{pin} of {name} ({view.name})"
                if view.macro:
                    rejected.append(f"{reader} is a macro pin")
                elif pin in view.clocks:
                    rejected.append(f"{reader} is a clock pin")
                elif view.gate:
                    gates.add(name)
                    queue += [self.pins(name).get(output) for output in view.outputs]
                elif not view.scan:
                    rejected.append(f"{reader} is not a scan flop")
                elif pin != "D":
                    rejected.append(f"{reader} is a scan pin")
                else:
                    enable, inversions = self.source(self.pins(name).get("SE"))
                    if enable != f"from port {scan_enable}":
                        rejected.append(f"{reader} has its SE {enable}")
                    elif inversions % 2:
                        rejected.append(f"{reader} has its SE inverted from {scan_enable}")
                    else:
                        accepted.append(f"{reader} with SE from {scan_enable}")
        return accepted, rejected, len(gates)


# LEVEL CHECKS

def check_stages(level, patterns, expected, scan_enable, scan_in):
    failures = []
    names = list(level.module.instances)
    stages = []
    for pattern in patterns:
        matched = [name for name in names if glob(pattern).fullmatch(name)]
        print(f"pattern {pattern}: {len(matched)} cells{'' if matched else ', FAIL matches no cell'}")
        if not matched:
            failures.append(f"pattern {pattern} matches no cell")
        stages += [name for name in matched if name not in stages]
    counted = f"{len(stages)} first stages in the netlist, {len(expected)} implied by the RTL"
    print(counted if len(stages) == len(expected) else f"FAIL {counted}")
    if len(stages) != len(expected):
        failures.append(counted)
    for stage in stages:
        view = level.views[stage]
        problems = []
        if not view.register:
            problems.append(f"{view.name} is not a register")
        elif view.scan or "SI" in level.pins(stage):
            problems.append(f"{view.name} is a scan flop")
        else:
            # The register that a synchronizer samples may also be a chain link, so on the input
            # side only a scan_in port marks a first stage as part of a chain.
            source, _ = level.source(level.pins(stage).get("D"))
            if source.startswith(f"from port {scan_in}"):
                problems.append(f"D comes {source}")
            accepted, rejected, gates = level.readers_of(stage, scan_enable)
            problems += [f"unexpected reader {reader}" for reader in rejected]
            if not accepted and not rejected:
                problems.append("no reader")
            found = "; ".join(accepted) or "none accepted"
            print(f"{stage} ({view.name}): reaches {found}, through {gates} gate{'' if gates == 1 else 's'}")
        for problem in problems:
            print(f"{stage}: FAIL {problem}")
        failures += [f"{stage}: {problem}" for problem in problems]
    return len(stages), failures


def check_word_readers(level, word_patterns, reader_patterns, scan_enable):
    """Every pin that the FIFO-word exception ends at is the D pin of a scan flop on scan_en."""
    failures = []
    names = list(level.module.instances)
    for pattern in word_patterns:
        matched = [name for name in names if glob(pattern).fullmatch(name)]
        print(f"word pattern {pattern}: {len(matched)} cells{'' if matched else ', FAIL matches no cell'}")
        if not matched:
            failures.append(f"word pattern {pattern} matches no cell")
    readers = 0
    for pattern in reader_patterns:
        cell_pattern, _, pin = pattern.rpartition("/")
        matched = [name for name in names if glob(cell_pattern).fullmatch(name) and pin in level.pins(name)]
        print(f"reader pattern {pattern}: {len(matched)} pins{'' if matched else ', FAIL matches no pin'}")
        if not matched:
            failures.append(f"reader pattern {pattern} matches no pin")
        for name in matched:
            view = level.views[name]
            reader = f"{pin} of {name} ({view.name})"
            if not view.scan:
                problem = f"{reader} is not a scan flop"
            elif pin != "D":
                problem = f"{reader} is not a D pin"
            else:
                enable, inversions = level.source(level.pins(name).get("SE"))
                problem = (f"{reader} has its SE {enable}" if enable != f"from port {scan_enable}"
                           else f"{reader} has its SE inverted from {scan_enable}" if inversions % 2 else None)
            if problem:
                print(f"FAIL word reader {problem}")
                failures.append(f"word reader {problem}")
            readers += 1
    print(f"{readers} FIFO word readers, each the D pin of a scan flop with SE from {scan_enable}"
          if not failures else f"FAIL {len(failures)} problems among {readers} FIFO word readers")
    return failures


def stage_name(name):
    """A register's name as the RTL gives it, without what synthesis appends."""
    return name.split("$")[0]


def reset_synchronizer(level, name):
    """The output flop of a reset synchronizer, whose D comes from a flop with D tied."""
    source, _ = level.source(level.pins(name).get("D"))
    driver = re.fullmatch(r"from (\S+) \((\S+)\)", source)
    if not driver or not level.views[driver.group(1)].register:
        return False
    first, _ = level.source(level.pins(driver.group(1)).get("D"))
    return first.startswith("tied")


def flag_cone(level, net):
    """The registers and other sources behind a net, through gates."""
    registers, others, queue, seen = set(), set(), [net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net is None:
            others.add("an unconnected pin")
            continue
        if re.fullmatch(r"1'b[01]", net):
            continue
        if level.port(net) == "input" or net not in level.driver:
            others.add(f"port {net}" if level.port(net) else f"undriven net {net}")
            continue
        name, _ = level.driver[net]
        view = level.views[name]
        if view.register:
            registers.add(name)
        elif view.gate:
            queue += [level.pins(name).get(pin) for pin in view.inputs]
        else:
            others.add(f"{name} ({view.name})")
    return registers, others


def check_flag(level, name, scan_enable):
    """A data synchronizer at a level without the exception takes reset flags on its own clock."""
    problems = []
    registers, others = flag_cone(level, level.pins(name).get("D"))
    problems += [f"D comes from {other}" for other in sorted(others)]
    problems += [f"D comes from {register}, not a reset synchronizer" for register in sorted(registers)
                 if not reset_synchronizer(level, register)]
    if not registers:
        problems.append("D comes from no reset synchronizer")
    accepted, rejected, gates = level.readers_of(name, scan_enable)
    swapped = any(view.scan for view in level.views.values())
    second = stage_name(name).replace(f".{FIRST_STAGE}", ".sync_out", 1)
    for reader in accepted + rejected:
        found = re.match(r"\w+ of (\S+) \(", reader)
        if not found or stage_name(found.group(1)) != second:
            problems.append(f"unexpected reader {reader}, not {second}")
        # A netlist from before the scan swap has only plain flops, and the second stage is one.
        elif reader in rejected and (swapped or not reader.endswith("is not a scan flop")):
            problems.append(f"unexpected reader {reader}")
    if not accepted and not rejected:
        problems.append("no reader")
    print(f"{name} ({level.views[name].name}): reset flag from {', '.join(sorted(registers)) or 'nothing'}, "
          f"read through {gates} gate{'' if gates == 1 else 's'}{'' if problems else ', PASS'}")
    for problem in problems:
        print(f"{name}: FAIL {problem}")
    return [f"{name}: {problem}" for problem in problems]


def check_none(level, expected, blocks, scan_enable):
    """A level without the exception: its data synchronizers, if any, take reset flags alone."""
    failures, flags = [], []
    for name, view in level.views.items():
        if view.register and STAGE_NAME.search(name):
            source, _ = level.source(level.pins(name).get("D"))
            if source.startswith("tied"):
                print(f"{name} ({view.name}): D {source}, a reset synchronizer")
            elif stage_name(name) in expected:
                flags.append(stage_name(name))
                failures += check_flag(level, name, scan_enable)
            else:
                print(f"{name} ({view.name}): D {source}, FAIL a first stage that the RTL does not imply")
                failures.append(f"{name}: a synchronizer first stage with D {source}")
    missing = [stage for stage in expected if stage not in flags]
    counted = f"{len(flags)} reset flag first stages in the netlist, {len(expected)} implied by the RTL"
    print(counted if not missing else f"FAIL {counted}, missing {missing[0]}")
    if missing:
        failures.append(counted)
    return len(flags), failures


def check_flags(level, flags, scan_enable):
    """First stages that the patterns leave out, each of which must take reset flags alone."""
    failures, found = [], []
    for name, view in level.views.items():
        if view.register and stage_name(name) in flags:
            found.append(stage_name(name))
            failures += check_flag(level, name, scan_enable)
    missing = [stage for stage in flags if stage not in found]
    counted = f"{len(found)} reset flag first stages outside the patterns, {len(flags)} implied by the RTL"
    print(counted if not missing else f"FAIL {counted}, missing {missing[0]}")
    if missing:
        failures.append(counted)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="the level's shift constraints")
    parser.add_argument("--rtl", required=True, nargs="+", type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--blocks", nargs="*", default=[], help="modules kept as black boxes at this level")
    parser.add_argument("--no-stages", action="store_true",
                        help="the level has no first-stage exception, and its data synchronizers take reset flags")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    args = parser.parse_args()

    count, failures = 0, []
    try:
        patterns, origin = stage_patterns(args.sdc)
        modules = rtl_modules(args.rtl)
        if args.level not in modules or SYNCHRONIZER not in modules:
            raise Unreadable(f"{args.level} or {SYNCHRONIZER} is missing from the RTL")
        expected = rtl_stages(modules, args.level, declared_parameters(modules[args.level]), "", set(args.blocks))
        netlist = parse([args.netlist])
        if args.level not in netlist:
            raise Unreadable(f"no module {args.level} in {args.netlist}")
        level = Level(netlist[args.level], read_views(args.lef))

        if args.no_stages:
            if patterns is not None:
                raise Unreadable(f"{args.sdc} sets first_stages, so the level needs the full check")
            print(f"no first-stage exception in {args.sdc}")
            print(f"RTL: {len(expected)} {SYNCHRONIZER} first stages outside {' '.join(args.blocks) or 'any block'}")
            count, failures = check_none(level, expected, args.blocks, args.scan_enable)
        else:
            if patterns is None:
                raise Unreadable(f"{args.sdc} has no 'set first_stages' line")
            print(f"patterns from {origin}")
            selected = [bit for bit in expected if any(glob(pattern).fullmatch(bit) for pattern in patterns)]
            print(f"RTL: {len(selected)} of {len(expected)} {SYNCHRONIZER} first-stage bits selected by the patterns")
            count, failures = check_stages(level, patterns, selected, args.scan_enable, args.scan_in)
            failures += check_flags(level, [bit for bit in expected if bit not in selected], args.scan_enable)
            words, _ = stage_patterns(args.sdc, "fifo_words")
            readers, _ = stage_patterns(args.sdc, "word_readers", "get_pins")
            if (words is None) != (readers is None):
                raise Unreadable(f"{args.sdc} sets only one of fifo_words and word_readers")
            if words is not None:
                failures += check_word_readers(level, words, readers, args.scan_enable)
    except (Unreadable, NetlistError, OSError) as error:
        failures.append(f"cannot check: {error}")
        print(f"FAIL cannot check: {error}")

    print(f"sync stages {args.level}: {count} first stages, {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
