"""Copy of a netlist with one scan defect, for the shift check's bad inputs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Design, Parser, ScanError, kit_cells, trace  # noqa: E402
from scan_shift import kit_files  # noqa: E402


def instance_span(text, name):
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    match = re.search(r"^\s*\w+\s+" + re.escape(token) + r"\s+\(", text, re.M)
    if match is None:
        raise ScanError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(");", match.end()) + 2


def pin_connection(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, *span)
    if match is None:
        raise ScanError(f"pin {pin} not found in the netlist text")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the netlist to break first, then any it instantiates")
    parser.add_argument("--mode", choices=("link", "swap", "enable"), required=True,
                        help="tie SCD of a flop in mid-chain low, swap the SCD nets of two flops "
                             "of one chain, or tie SCE of a flop in mid-chain low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        kit = kit_files()
        modules = {}
        for path in args.netlist:
            modules.update(Parser(path).modules())
        chains = trace(Design(modules, kit_cells([kit["cells"], kit["sram"]])), args.top)

        # flops of the top module itself, from the longest chain that has any
        own = [[member for member in chain["members"] if ":" not in member] for chain in chains]
        flops = max(own, key=len)
        if len(flops) < 3:
            raise ScanError(f"{args.top} has no chain with three flops of its own")

        text = Path(args.netlist[0]).read_text()
        middle = flops[len(flops) // 2]
        if args.mode == "swap":
            first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
            one = pin_connection(text, instance_span(text, first), "SCD")
            other = pin_connection(text, instance_span(text, second), "SCD")
            edits = [(one, other.group(1)), (other, one.group(1))]
            change = f"SCD of {first} and {second} swapped"
        else:
            pin = "SCD" if args.mode == "link" else "SCE"
            edits = [(pin_connection(text, instance_span(text, middle), pin), "1'b0")]
            change = f"{pin} of {middle} tied low"
        for match, value in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
            text = text[:match.start(1)] + value + text[match.end(1):]
    except ScanError as error:
        print(f"break chain: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"break chain: {change} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
