import argparse
import pathlib
import re
import sys

SWAPPED = {"input": "output", "output": "input"}


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("view mutant: unbalanced braces")


def swap_direction(text, pin):
    pattern = re.compile(r'(\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{\s*direction\s*:\s*)(\w+)')
    found = pattern.findall(text)
    if len(found) != 1 or found[0][1] not in SWAPPED:
        sys.exit(f"view mutant: {len(found)} pins named {pin} with an input or output direction")
    print(f"view mutant: {pin} made {SWAPPED[found[0][1]]}")
    return pattern.sub(lambda match: match.group(1) + SWAPPED[match.group(2)], text)


def narrow(text, bus):
    match = re.search(r'\bbus\s*\(\s*"?' + re.escape(bus) + r'"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text)
    if not match:
        sys.exit(f"view mutant: no bus {bus}")
    kind = re.search(r'\btype\s*\(\s*"?' + re.escape(match.group(1)) + r'"?\s*\)\s*\{', text)
    if not kind:
        sys.exit(f"view mutant: no type {match.group(1)}")
    end = group_end(text, kind.start())
    body = text[kind.start():end]
    first = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
    last = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
    width = int(re.search(r"bit_width\s*:\s*(\d+)", body).group(1))
    dropped = max(first, last)
    body = re.sub(r"(bit_width\s*:\s*)\d+", lambda found: found.group(1) + str(width - 1), body)
    side = "bit_from" if first > last else "bit_to"
    body = re.sub(r"(" + side + r"\s*:\s*)\d+", lambda found: found.group(1) + str(dropped - 1), body)
    text = text[:kind.start()] + body + text[end:]

    member = re.search(r'\bpin\s*\(\s*"?' + re.escape(f"{bus}[{dropped}]") + r'"?\s*\)\s*\{', text)
    if member:
        text = text[:member.start()] + text[group_end(text, member.start()):]
    print(f"view mutant: bus {bus} narrowed to [{dropped - 1}:{min(first, last)}]")
    return text


def pin_block(text, pin):
    match = re.search(r"^(\s*)PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not match:
        sys.exit(f"view mutant: no PIN {pin}")
    return match.start(), match.end()


def mirror(text, pin):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    start, end = pin_block(text, pin)
    block = text[start:end]
    rect = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")
    shapes = [tuple(float(value) for value in match.groups()) for match in rect.finditer(block)]
    if not shapes:
        sys.exit(f"view mutant: PIN {pin} has no RECT")
    across = min(shape[0] for shape in shapes) <= 0 or max(shape[2] for shape in shapes) >= width

    def mirrored(match):
        xl, yl, xh, yh = (float(value) for value in match.groups())
        if across:
            xl, xh = width - xh, width - xl
        else:
            yl, yh = height - yh, height - yl
        return "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in (xl, yl, xh, yh)) + " ;"

    print(f"view mutant: PIN {pin} mirrored to the opposite side")
    return text[:start] + rect.sub(mirrored, block) + text[end:]


def move_layer(text, pin, layer):
    start, end = pin_block(text, pin)
    block, count = re.subn(r"(LAYER )\S+( ;)", lambda match: match.group(1) + layer + match.group(2), text[start:end])
    if count == 0:
        sys.exit(f"view mutant: PIN {pin} has no LAYER")
    print(f"view mutant: PIN {pin} moved to {layer}")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--liberty", type=pathlib.Path)
    source.add_argument("--lef", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--swap-direction", metavar="PIN", help="Liberty: an input made an output, or the reverse")
    parser.add_argument("--narrow", metavar="BUS", help="Liberty: the bus loses its highest bit")
    parser.add_argument("--mirror", metavar="PIN", help="LEF: the pin's shapes mirrored to the opposite side")
    parser.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"), help="LEF: the pin's shapes on another layer")
    args = parser.parse_args()

    text = (args.liberty or args.lef).read_text()
    changes = [option for option in ("swap_direction", "narrow", "mirror", "layer") if getattr(args, option)]
    if len(changes) != 1:
        sys.exit("view mutant: give exactly one change")
    if args.liberty and args.swap_direction:
        text = swap_direction(text, args.swap_direction)
    elif args.liberty and args.narrow:
        text = narrow(text, args.narrow)
    elif args.lef and args.mirror:
        text = mirror(text, args.mirror)
    elif args.lef and args.layer:
        text = move_layer(text, *args.layer)
    else:
        sys.exit(f"view mutant: --{changes[0].replace('_', '-')} does not apply to this view")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"view mutant: {args.out} written")


if __name__ == "__main__":
    main()
