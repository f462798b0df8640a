import argparse
import json
import pathlib
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
    match = re.search(r"\n\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        sys.exit(f"netlist mutant: no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end


def pin_connection(statement, pin):
    match = re.search(r"\." + pin + r"\(((?:\\\S+ )|[^()]*)\)", statement)
    if not match:
        sys.exit(f"netlist mutant: no pin {pin} in {statement[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance")
    target.add_argument("--chain-middle", nargs=2, metavar=("CHAINS_JSON", "CHAIN"),
                        help="the flop in the middle of a traced chain")
    parser.add_argument("--pin", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--to", help="a net or constant, or =PIN for the instance's own PIN net")
    source.add_argument("--to-net-of", nargs=2, metavar=("INSTANCE", "PIN"), help="the net on another instance's pin")
    args = parser.parse_args()

    name = args.instance
    if args.chain_middle:
        chains = json.loads(pathlib.Path(args.chain_middle[0]).read_text())["chains"]
        flops = chains[int(args.chain_middle[1])]["flops"]
        name = flops[len(flops) // 2]

    text = args.netlist.read_text()
    start, end = instance_span(text, name)
    statement = text[start:end]
    new = args.to
    if args.to_net_of:
        other_start, other_end = instance_span(text, args.to_net_of[0])
        new = pin_connection(text[other_start:other_end], args.to_net_of[1]).group(1)
    elif new.startswith("="):
        new = pin_connection(statement, new[1:]).group(1)
    old = pin_connection(statement, args.pin)
    statement = statement[:old.start(1)] + new + statement[old.end(1):]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + statement + text[end:])
    print(f"netlist mutant: {name} pin {args.pin} moved from {old.group(1).strip()} to {new.strip()}")


if __name__ == "__main__":
    main()
