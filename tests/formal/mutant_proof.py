#!/usr/bin/env python3
"""Usage: mutant_proof.py NAME [--out DIR] [--seconds N]   (NAME: a key of MUTANTS)"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

ENGINE_FILES = [
    "rtl/common/ldpc_pkg.sv", "rtl/common/ldpc_clock_gate.sv", "rtl/common/ldpc_clock_mux.sv",
    "rtl/common/ldpc_ram_2p_128x64.sv", "rtl/common/ldpc_ram_sp_256x32.sv",
    "rtl/common/ldpc_ram_sp_64x256.sv", "rtl/common/ldpc_reset_sync.sv", "rtl/common/ldpc_sync.sv",
    "rtl/engine/*.sv",
]
TOP_FILES = ENGINE_FILES[:-1] + ["ldpc_engine_box.sv", "rtl/top/*.sv"]

# Each mutant: the level of the proof, the file, and the text that it changes (found exactly once).
# Numbers are those of the whole-level draw of the top's mutant check (runs/top_mutants.rst).
MUTANTS = {
    "4": dict(
        level="engine", file="rtl/engine/ldpc_scoreboard.sv",
        old="      end\n    end\n  end\n\nendmodule",
        new="      end\n    end\n    pending[50] <= 1'b0;\n  end\n\nendmodule",
        about="pending bit of posterior word 50 never set (the mutant's value after the set "
              "stuck at 0)"),
    "9": dict(
        level="engine", file="rtl/engine/ldpc_output.sv",
        old="      if (chunk_last && fill_sum == 7'd64) begin",
        new="      if (1'b0) begin",
        about="last-beat flag of a beat that the last chunk fills exactly, stuck at 0"),
    "11": dict(
        level="engine", file="rtl/engine/ldpc_posterior_banks.sv",
        old="        .rd_en   (rd_en),\n        .rd_addr (rd_addr),",
        new="        .rd_en   (rd_en),\n        .ren_stuck (b == 1 && i == 0),\n"
            "        .rd_addr (rd_addr),",
        extra=dict(
            file="rtl/common/ldpc_ram_2p_128x64.sv",
            edits=[("  input  logic        rd_en,\n",
                    "  input  logic        rd_en,\n  input  logic        ren_stuck,\n"),
                   ("    .ren_in    (rd_en),", "    .ren_in    (ren_stuck ? 1'b1 : rd_en),")]),
        about="read enable pin of posterior bank 1, slice 0 stuck at 1"),
    "12": dict(
        level="engine", file="rtl/engine/ldpc_layer_ctrl.sv",
        old="  assign pop        = head_pop && (count != 3'd0);",
        new="  assign pop        = head_pop && 1'b1;",
        about="guard of the edge queue's pop stuck at 1"),
    "19": dict(
        level="module", top="ldpc_record_queue", pair="record_queue_pair.sv",
        file="rtl/engine/ldpc_record_queue.sv",
        old=("      if (reset) begin\n        kind[i]  <= RECORD_DECODED;\n        bank[i]  <= 1'b0;\n"
             "        count[i] <= '0;\n      end else if (append && tail == POINTER_WIDTH'(i)) begin\n"
             "        kind[i]  <= push_kind;\n        bank[i]  <= push_bank;\n"
             "        count[i] <= COUNT_WIDTH'(1);\n"),
        new=("      if (reset) begin\n        kind[i]  <= RECORD_DECODED;\n        bank[i]  <= 1'b0;\n"
             "      end else if (append && tail == POINTER_WIDTH'(i)) begin\n"
             "        kind[i]  <= push_kind;\n        bank[i]  <= push_bank;\n      end\n    end\n"
             "    always_ff @(posedge clk) begin\n      if (1'b0) begin\n        count[i] <= '0;\n"
             "      end else if (append && tail == POINTER_WIDTH'(i)) begin\n"
             "        count[i] <= COUNT_WIDTH'(1);\n"),
        about="record queue's counts left out of the core reset"),
    "20": dict(
        level="engine", file="rtl/engine/ldpc_bank_manager.sv",
        # older_full is read only in start_bank, and only when both banks are FULL (state 2).
        unread=[("u_bank_manager.state[0]", None, 0b010010)],
        old="    if (reset || flush) begin\n      older_full <= 1'b0;",
        new="    if (!reset || flush) begin\n      older_full <= 1'b0;",
        about="reset term of the older-bank flag's clear inverted"),
    "25": dict(
        level="top", file="rtl/top/ldpc_top.sv",
        old="  assign stream_enable = clock_on | stream_pending;",
        new="  assign stream_enable = clock_on | 1'b1;",
        about="stream clock gate's enable stuck at 1"),
    # A queue mutant whose counts start at 2: the pair proof must find it.
    "live_queue": dict(
        level="module", top="ldpc_record_queue", pair="record_queue_pair.sv",
        file="rtl/engine/ldpc_record_queue.sv",
        old="        count[i] <= COUNT_WIDTH'(1);\n",
        new="        count[i] <= COUNT_WIDTH'(2);\n",
        about="record queue entries appended with a count of 2 (a bad input for this check)"),
    # A state that the design as written reaches soon: a bank loading. Claimed unread, it must
    # be found (a bad input for the unread proof).
    "live_unread": dict(
        level="engine", file="rtl/engine/ldpc_bank_manager.sv",
        unread=[("u_bank_manager.state[0]", 0, 1), ("u_bank_manager.state[0]", 1, 0),
                ("u_bank_manager.state[0]", 2, 0)],
        about="a bank loading, claimed unreachable (a bad input for the unread proof)"),
    # A mutant that the output shows at once: the check must find it (make mutant-proofs).
    "live": dict(
        level="engine", file="rtl/engine/ldpc_loader.sv",
        old="  assign entry_ready = drop || (awake && !queue_valid[1]);",
        new="  assign entry_ready = drop;",
        about="loader takes lane entries only to drop them (a bad input for this check)"),
    "live_top": dict(
        level="top", file="rtl/top/ldpc_top.sv",
        old="    .dec_ready      (dec_ready[0]),",
        new="    .dec_ready      (1'b0),",
        about="engine 0's ready tied low (a bad input for this check)"),
}

HELD = ("scan_en", "test_mode", "scan_in")
MACROS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeram7_64x256")


def fail(message):
    print("mutant proof: " + message)
    print("PROOF ERROR")
    sys.exit(2)


def run(command, log, cwd, seconds=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# RTL COPIES
def make_copy(name, out, mutant):
    tree = os.path.join(out, name)
    if os.path.exists(tree):
        shutil.rmtree(tree)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    if mutant is None:
        return tree
    edits = [(mutant["file"], mutant["old"], mutant["new"])]
    if "extra" in mutant:
        edits += [(mutant["extra"]["file"], old, new) for old, new in mutant["extra"]["edits"]]
    for path, old, new in edits:
        full = os.path.join(tree, path)
        text = open(full).read()
        if text.count(old) != 1:
            fail(f"the text to change occurs {text.count(old)} times in {path}, not once")
        open(full, "w").write(text.replace(old, new))
    return tree


def read_design(tree, top, files, out, tag):
    names = []
    for pattern in files:
        if "*" in pattern:
            folder = os.path.join(tree, os.path.dirname(pattern))
            names += sorted(os.path.join(os.path.dirname(pattern), f) for f in os.listdir(folder)
                            if f.endswith(".sv"))
        else:
            names.append(pattern)
    if top == "ldpc_top":
        # The engines are cut at their pins: a black box with the engine's own port list.
        text = open(os.path.join(tree, "rtl/engine/ldpc_engine.sv")).read()
        header = re.search(r"^module ldpc_engine\b.*?^\);", text, re.S | re.M)
        if header is None:
            fail("no port list found in rtl/engine/ldpc_engine.sv")
        open(os.path.join(tree, "ldpc_engine_box.sv"), "w").write(
            "(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    script = os.path.join(out, f"{tag}_read.ys")
    lines = [
        f"read_verilog -sv -lib {HERE}/boxes.v",
        "read_slang --top " + top + " --single-unit --ignore-timing --ignore-assertions "
        "-Irtl/common -Irtl/engine -Irtl/top " + " ".join(names) + f" {HERE}/gates.v",
        "setattr -mod -unset keep_hierarchy",
        f"hierarchy -top {top}",
    ]
    lines += [
        "proc", "flatten", "chformal -remove", "delete t:$print t:$scopeinfo",
        "memory -nomap", "memory_map", "opt_expr", "opt_clean",
        f"write_json {out}/{tag}_read.json",
    ]
    open(script, "w").write("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", script], os.path.join(out, f"{tag}_read.log"), tree) != 0:
        fail(f"reading the {tag} RTL failed; see {out}/{tag}_read.log")
    return json.load(open(os.path.join(out, f"{tag}_read.json")))


# NETLIST EDITS
class Module:
    def __init__(self, design, top):
        self.design = design
        self.module = design["modules"][top]
        self.top = top
        self.next_bit = 1 + max(b for n in self.module["netnames"].values() for b in n["bits"]
                                if isinstance(b, int))
        self.serial = 0

    def bits(self, count):
        start = self.next_bit
        self.next_bit += count
        return list(range(start, start + count))

    def cell(self, kind, params, connections, directions):
        self.serial += 1
        name = f"$proof${kind[1:]}${self.serial}"
        self.module["cells"][name] = dict(hide_name=1, type=kind, parameters=params, attributes={},
                                          port_directions=directions, connections=connections)
        return name

    def logic(self, kind, a, b=None):
        y = self.bits(1)
        if kind == "$not":
            self.cell(kind, dict(A_SIGNED=0, A_WIDTH=1, Y_WIDTH=1), dict(A=[a], Y=y),
                      dict(A="input", Y="output"))
        else:
            self.cell(kind, dict(A_SIGNED=0, B_SIGNED=0, A_WIDTH=1, B_WIDTH=1, Y_WIDTH=1),
                      dict(A=[a], B=[b], Y=y), dict(A="input", B="input", Y="output"))
        return y[0]

    def all_of(self, bits):
        bits = [b for b in bits if b != "1"]
        if "0" in bits:
            return "0"
        if not bits:
            return "1"
        result = bits[0]
        for b in bits[1:]:
            result = self.logic("$and", result, b)
        return result

    def mux(self, select, low, high):
        y = self.bits(len(low))
        self.cell("$mux", dict(WIDTH=len(low)), dict(A=low, B=high, S=[select], Y=y),
                  dict(A="input", B="input", S="input", Y="output"))
        return y

    def register(self, clock, d, q):
        self.cell("$dff", dict(CLK_POLARITY=1, WIDTH=len(d)), dict(CLK=[clock], D=d, Q=q),
                  dict(CLK="input", D="input", Q="output"))

    def port(self, name, direction, bits):
        name = re.sub(r"[^A-Za-z0-9_]", "_", name)
        base, index = name, 1
        while name in self.module["ports"]:
            index += 1
            name = f"{base}_{index}"
        self.module["ports"][name] = dict(direction=direction, bits=bits)
        self.module["netnames"][name] = dict(hide_name=0, bits=bits, attributes={})


def hold_inputs(design, top):
    module = design["modules"][top]
    held = set()
    for name in HELD:
        if name in module["ports"]:
            held.update(module["ports"][name]["bits"])
            del module["ports"][name]
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["0" if b in held else b for b in bits]
    for net in module["netnames"].values():
        net["bits"] = ["0" if b in held else b for b in net["bits"]]


def register_name(module, cell_name, q_bits):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    best = None
    for name, net in module["netnames"].items():
        if q_bits[0] in net["bits"] and (best is None or (net.get("hide_name", 0), len(name))
                                         < (best[1].get("hide_name", 0), len(best[0]))):
            best = (name, net)
    if best is None or best[1].get("hide_name", 0):
        fail(f"a register on a cut clock has no name (bit {q_bits[0]})")
    return best[0] + "_" + str(best[1]["bits"].index(q_bits[0]))


def one_clock(design, top, clock):
    """Clock gates to enables, memories to read registers, other clocks and engines cut."""
    m = Module(design, top)
    module = m.module
    cells = module["cells"]
    clock_bit = module["ports"][clock]["bits"][0]

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"].startswith("ICGx"):
            c = cell["connections"]
            gates[c["GCLK"][0]] = (c["CLK"][0], [c["ENA"][0], c["SE"][0]])
            del cells[name]

    def resolve(bit):
        enables = []
        while bit in gates:
            parent, (ena, se) = gates[bit]
            enables.append("1" if se == "1" else ena if se == "0" else m.logic("$or", ena, se))
            bit = parent
        return bit, enables

    counts = dict(gated=0, cut=0, memories=0, engine_pins=0)
    for name, cell in list(cells.items()):
        kind = cell["type"]
        c = cell["connections"]
        if kind in ("$adff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adffe", "$dffsr", "$aldff",
                    "$dlatch", "$adlatch", "$sr", "$ff", "$mem_v2", "$mem"):
            fail(f"cell {name} of type {kind} is left after the Yosys steps")
        if kind == "$dff":
            root, enables = resolve(c["CLK"][0])
            positive = cell["parameters"]["CLK_POLARITY"] in (1, "1", "00000000000000000000000000000001")
            if root == clock_bit and positive:
                if enables:
                    enable = m.all_of(enables)
                    c["D"] = m.mux(enable, c["Q"], c["D"])
                    counts["gated"] += 1
                c["CLK"] = [root]
            elif root == clock_bit:
                fail(f"register {name} takes the falling edge of {clock}")
            else:
                label = register_name(module, name, c["Q"])
                m.port("cutq_" + label, "input", c["Q"])
                m.port("cutd_" + label, "output", c["D"])
                del cells[name]
                counts["cut"] += 1
        elif kind in MACROS:
            if kind == "fakeregfile_128x64":
                rroot, rens = resolve(c["rclk"][0])
                wroot, wens = resolve(c["wclk"][0])
                read = m.all_of(rens + [c["ren_in"][0]])
                write = m.all_of(wens + [c["wen_in"][0]])
                data, address = c["rdata_out"], c["raddr_in"]
                written = c["waddr_in"] + c["wdata_in"] + c["wmask_in"]
            else:
                rroot, rens = resolve(c["clk"][0])
                wroot = rroot
                base = m.all_of(rens + [c["ce_in"][0]])
                read = m.all_of([base, m.logic("$not", c["we_in"][0])])
                write = m.all_of([base, c["we_in"][0]])
                data, address = c["rd_out"], c["addr_in"]
                written = c["addr_in"] + c["wd_in"]
            if rroot != clock_bit or wroot != clock_bit:
                fail(f"memory {name} is not on {clock}")
            value = m.bits(len(data))
            m.port("mread_" + name, "input", value)
            m.register(clock_bit, m.mux(read, data, value), data)
            m.port("maddr_" + name, "output", m.mux(read, ["0"] * len(address), address))
            m.port("mwrite_" + name, "output", [write] + m.mux(write, ["0"] * len(written), written))
            del cells[name]
            counts["memories"] += 1
        elif kind in ("ldpc_engine", "$paramod$ldpc_engine") or kind.startswith("ldpc_engine"):
            if set(cell.get("port_directions", {})) != set(c):
                fail(f"engine {name} has no port directions")
            for pin, bits in c.items():
                direction = cell["port_directions"][pin]
                m.port(f"eng_{name}_{pin}", "input" if direction == "output" else "output", bits)
                counts["engine_pins"] += 1
            del cells[name]
        elif not kind.startswith("$"):
            fail(f"cell {name} of type {kind} has no model here")
    # Outputs count from the first clock edge on: in frame 0 the registers hold zeros, which no
    # reset leaves, and the synchronized reset acts at that edge.
    started = m.bits(1)
    m.register(clock_bit, ["1"], started)
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            bits = port["bits"]
            port["bits"] = m.mux(started[0], ["0"] * len(bits), bits)
            module["netnames"][name] = dict(hide_name=0, bits=port["bits"], attributes={})
    return counts


def write_model(design, path):
    json.dump(design, open(path, "w"))


def yosys(out, tag, lines):
    script = os.path.join(out, f"{tag}.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", script], os.path.join(out, f"{tag}.log"), out) != 0:
        fail(f"Yosys step {tag} failed; see {out}/{tag}.log")


def prepare(tree, mutant, out, tag):
    level = mutant["level"]
    top = mutant.get("top", "ldpc_engine" if level in ("engine", "module") else "ldpc_top")
    clock = mutant.get("clock", "core_clk")
    files = TOP_FILES if level == "top" else ENGINE_FILES
    design = read_design(tree, top, files, out, tag)
    hold_inputs(design, top)
    write_model(design, os.path.join(out, f"{tag}_held.json"))
    yosys(out, f"{tag}_plain", [
        f"read_json {tag}_held.json", "opt_expr", "opt_clean", "async2sync", "dffunmap",
        "opt_expr", "opt_clean", f"write_json {tag}_plain.json"])
    design = json.load(open(os.path.join(out, f"{tag}_plain.json")))
    counts = one_clock(design, top, clock)
    design["modules"] = {top: design["modules"][top]}
    write_model(design, os.path.join(out, f"{tag}_model.json"))
    return top, counts


# UNREAD PROOF
# Some mutants change a register or a condition that is read only in one state of the design as
# written. If the design as written never reaches that state, the mutant's copy runs the same as
# long as it doesn't either, so it never does, and no output can differ. The state is a
# conjunction of nets of the model (name, bit or None, value); ABC's gate-level abstraction
# followed by property-directed reachability proves it unreachable, on an abstraction that only
# frees more of the model, while bounded model checking looks for a trace into it.
def unread_proof(mutant, gold_tree, out, began, seconds):
    top, counts = prepare(gold_tree, mutant, out, "gold")
    print(f"model: {counts['gated']} gated registers to enables, {counts['memories']} memories, "
          f"{counts['cut']} registers on other clocks cut")
    design = json.load(open(os.path.join(out, "gold_model.json")))
    m = Module(design, top)
    terms = []
    for name, bit, value in mutant["unread"]:
        net = m.module["netnames"].get(name)
        if net is None:
            fail(f"no net {name} in the model")
        bits = net["bits"] if bit is None else [net["bits"][bit]]
        if value >= 1 << len(bits):
            fail(f"{value} does not fit the {len(bits)} bits of {name}")
        y = m.bits(1)
        m.cell("$eq", dict(A_SIGNED=0, B_SIGNED=0, A_WIDTH=len(bits), B_WIDTH=len(bits), Y_WIDTH=1),
               dict(A=bits, B=[str((value >> i) & 1) for i in range(len(bits))], Y=y),
               dict(A="input", B="input", Y="output"))
        terms.append(y[0])
    reached = m.all_of(terms)
    for name in [n for n, p in m.module["ports"].items() if p["direction"] == "output"]:
        del m.module["ports"][name]
    m.port("reached", "output", [reached])
    write_model(design, os.path.join(out, "unread.json"))
    yosys(out, "unread", [
        "read_json unread.json", f"hierarchy -top {top}", "opt_expr", "opt_clean",
        "setundef -undriven -zero", "techmap", "opt_expr", "opt_clean", "aigmap", "opt_clean",
        "stat", "write_aiger unread.aig"])
    remaining = max(120, seconds - int(time.time() - began))
    engines = {
        # The abstraction is built to a fixed depth, so that a run repeats exactly.
        "gla": f"read_aiger unread.aig; zero; &get; &scl; &gla -F {mutant.get('gla_frames', 220)} "
               f"-T {remaining}; &gla_derive; &put; pdr -T {remaining}",
        "bmc": f"read_aiger unread.aig; zero; bmc3 -T {remaining}",
    }
    running = {}
    for name, command in engines.items():
        log = open(os.path.join(out, f"{name}.log"), "w")
        running[name] = subprocess.Popen(["yosys-abc", "-c", command], cwd=out, stdout=log,
                                         stderr=subprocess.STDOUT)
    verdict = None
    while running and verdict is None:
        time.sleep(5)
        for name in list(running):
            if running[name].poll() is None:
                continue
            del running[name]
            text = open(os.path.join(out, f"{name}.log")).read()
            frame = re.search(r"asserted in frame (\d+)", text)
            if name == "bmc" and frame:
                verdict = ("PROOF UNDECIDED ({elapsed} s, the design as written reaches the state "
                           f"that reads the change, in frame {frame.group(1)})")
            elif name == "gla" and re.search(r"^Property proved", text, re.M):
                verdict = "PROOF EQUIVALENT ({elapsed} s, the state that reads the change is unreachable)"
    for process in running.values():
        process.kill()
    elapsed = int(time.time() - began)
    if verdict is None:
        print(f"PROOF UNDECIDED ({elapsed} s)")
        return 1
    print(verdict.format(elapsed=elapsed))
    return 0 if "EQUIVALENT" in verdict else 1


# PAIR PROOF
# For a mutant of one small module, the module and its mutant copy run side by side with shared,
# free inputs in a wrapper (tests/formal/*_pair.sv) that asserts equal outputs in every cycle,
# together with invariants that make the claim inductive. Yosys's temporal induction then proves
# every assertion from a start of zeros. Free inputs cover every use of the module, so a proof
# holds for each instance in the design.
def pair_script(mutant, gold_tree, renamed, wrapper, top, out, tag, last, defines=""):
    lines = [
        f"read_slang --top {top} --single-unit --ignore-timing {defines}"
        f"-I{gold_tree}/rtl/common {gold_tree}/rtl/common/ldpc_pkg.sv "
        f"{os.path.join(gold_tree, mutant['file'])} {renamed} {wrapper}",
        f"hierarchy -top {top}",
        "proc", "flatten", "memory -nomap", "memory_map", "opt_clean", "async2sync", "dffunmap",
        "opt_clean", "stat", last,
    ]
    script = os.path.join(out, f"{tag}.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    log = os.path.join(out, f"{tag}.log")
    if run(["yosys", "-s", script], log, out) != 0:
        fail(f"Yosys stopped; see {log}")
    text = open(log).read()
    asserts = re.search(r"^\s+(\d+)\s+\$assert$", text, re.M)
    if asserts is None or int(asserts.group(1)) == 0:
        fail(f"no assertion was read from {wrapper}; see {log}")
    return text, int(asserts.group(1))


def pair_proof(mutant, gold_tree, gate_tree, out, began, steps=12, claim_frames=8):
    top = mutant["top"]
    path = os.path.join(gate_tree, mutant["file"])
    text = open(path).read()
    if text.count(f"module {top}") != 1:
        fail(f"module {top} is not found once in the mutant copy of {mutant['file']}")
    renamed = os.path.join(out, f"{top}_mutant.sv")
    open(renamed, "w").write(text.replace(f"module {top}", f"module {top}_mutant"))
    wrapper = os.path.join(HERE, mutant["pair"])
    top_name = re.search(r"^module (\w+)", open(wrapper).read(), re.M)
    if top_name is None:
        fail(f"no module in {wrapper}")
    wrapper_top = top_name.group(1)
    text, count = pair_script(mutant, gold_tree, renamed, wrapper, wrapper_top, out, "pair",
                              f"sat -tempinduct -prove-asserts -set-init-zero -maxsteps {steps}")
    print(f"pair: {count} assertions, claim and invariants")
    elapsed = int(time.time() - began)
    if re.search(r"Induction step proven: SUCCESS", text):
        print(f"PROOF EQUIVALENT ({elapsed} s, by induction on the pair)")
        return 0
    if re.search(r"model found for base case: FAIL", text):
        # An assertion fails from the start: the claim alone, checked over a bounded number of
        # frames, tells a difference at the outputs from a false invariant.
        step = re.findall(r"\[base case (\d+)\]", text)
        failed_at = int(step[-1]) - 1 if step else "?"
        text, count = pair_script(mutant, gold_tree, renamed, wrapper, wrapper_top, out, "claim",
                                  f"sat -seq {claim_frames} -prove-asserts -set-init-zero",
                                  defines="-DCLAIM_ONLY ")
        elapsed = int(time.time() - began)
        if re.search(r"model found: FAIL", text):
            print(f"PROOF DIFFERS (the claim alone fails within {claim_frames} frames, {elapsed} s)")
            return 1
        if re.search(r"no model found: SUCCESS", text):
            print(f"PROOF UNDECIDED ({elapsed} s, an invariant fails in frame {failed_at}; "
                  f"the claim alone holds for {claim_frames} frames)")
            return 1
        fail(f"no verdict in {out}/claim.log")
    if re.search(r"Reached maximum number of time steps", text):
        print(f"PROOF UNDECIDED ({elapsed} s, induction not closed in {steps} steps)")
        return 1
    fail(f"no verdict in {out}/pair.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", default=None)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()
    mutant = MUTANTS[args.name]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "mutant_proofs", args.name))
    os.makedirs(out, exist_ok=True)
    began = time.time()
    print(f"mutant proof {args.name}: {mutant['about']} ({mutant['file']}, {mutant['level']})")

    if "unread" in mutant:
        if "old" in mutant:
            make_copy("gate", out, mutant)          # the change must still match the RTL
        gold_tree = make_copy("gold", out, None)
        return unread_proof(mutant, gold_tree, out, began, args.seconds)
    gold_tree = make_copy("gold", out, None)
    gate_tree = make_copy("gate", out, mutant)
    if "pair" in mutant:
        return pair_proof(mutant, gold_tree, gate_tree, out, began)
    top, counts = prepare(gold_tree, mutant, out, "gold")
    _, counts_gate = prepare(gate_tree, mutant, out, "gate")
    print(f"model: {counts['gated']} gated registers to enables, {counts['memories']} memories, "
          f"{counts['cut']} registers on other clocks cut, {counts['engine_pins']} engine pins cut")
    if counts != counts_gate:
        print(f"mutant copy: {counts_gate}")

    yosys(out, "miter", [
        f"read_json gold_model.json", f"rename {top} gold",
        f"read_json gate_model.json", f"rename {top} gate",
        "miter -equiv -flatten -ignore_gold_x gold gate miter", "hierarchy -top miter",
        "flatten", "opt_expr", "opt_clean", "setundef -undriven -zero", "techmap", "opt_expr",
        "opt_clean", "aigmap", "opt_clean", "stat", "write_aiger miter.aig"])

    # Signal correspondence first; what it leaves goes to property-directed reachability and to
    # bounded model checking side by side, and the first answer stands.
    reduce = ("read_aiger miter.aig; zero; strash; print_stats; &get; &scl; &lcorr; &scorr; &put; "
              "print_stats; write_aiger reduced.aig")
    if run(["yosys-abc", "-c", reduce], os.path.join(out, "reduce.log"), out) != 0:
        fail(f"the reduction failed; see {out}/reduce.log")
    text = open(os.path.join(out, "reduce.log")).read()
    stats = re.findall(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    for when, (inputs, outputs, latches, ands) in zip(("read", "after correspondence"), stats):
        print(f"miter, {when}: {inputs} inputs, {latches} registers, {ands} AND nodes")
    if len(stats) < 2:
        fail(f"no statistics in {out}/reduce.log")
    if stats[1][2] == "0":
        # No register is left: a combinational check decides.
        run(["yosys-abc", "-c", "read_aiger reduced.aig; dprove"], os.path.join(out, "cec.log"), out)
        text = open(os.path.join(out, "cec.log")).read()
        if re.search(r"^UNSATISFIABLE", text, re.M):
            print(f"PROOF EQUIVALENT ({int(time.time() - began)} s, by signal correspondence)")
            return 0
        if re.search(r"^SATISFIABLE|NOT EQUIVALENT", text, re.M):
            print(f"PROOF DIFFERS (frame 0 after correspondence, {int(time.time() - began)} s)")
            return 1
        fail(f"no verdict in {out}/cec.log")
    remaining = max(60, args.seconds - int(time.time() - began))
    engines = {
        "pdr": f"read_aiger reduced.aig; pdr -T {remaining}",
        "bmc": f"read_aiger reduced.aig; bmc3 -T {remaining}",
    }
    running = {}
    for name, command in engines.items():
        log = open(os.path.join(out, f"{name}.log"), "w")
        running[name] = subprocess.Popen(["yosys-abc", "-c", command], cwd=out, stdout=log,
                                         stderr=subprocess.STDOUT)
    verdict = None
    while running and verdict is None:
        time.sleep(5)
        for name in list(running):
            if running[name].poll() is None:
                continue
            del running[name]
            text = open(os.path.join(out, f"{name}.log")).read()
            frame = re.search(r"asserted in frame (\d+)", text)
            if frame:
                verdict = f"PROOF DIFFERS (frame {frame.group(1)}, {name})"
            elif name == "pdr" and re.search(r"Property proved", text):
                verdict = "PROOF EQUIVALENT (pdr)"
    for process in running.values():
        process.kill()
    elapsed = int(time.time() - began)
    if verdict is None:
        bmc = open(os.path.join(out, "bmc.log")).read()
        depth = re.search(r"No output asserted in (\d+) frames", bmc)
        reached = f", no difference in {depth.group(1)} frames" if depth else ""
        print(f"PROOF UNDECIDED ({elapsed} s{reached})")
        return 1
    print(verdict.replace(")", f", {elapsed} s)"))
    return 0 if "EQUIVALENT" in verdict else 1


if __name__ == "__main__":
    sys.exit(main())
