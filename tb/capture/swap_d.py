"""Copy of a netlist with the D nets of two neighbours on a chain swapped, for the capture check's bad input."""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))
sys.path.insert(0, str(HERE))
from break_chain import instance_span, pin_connection  # noqa: E402
from capture import chain_flops  # noqa: E402
from scan_chains import Design, Parser, ScanError, bits_of, kit_cells, trace  # noqa: E402
from scan_shift import kit_files  # noqa: E402


def drivers(design, module):
    found = {}
    for cell, _, pins in module.instances:
        for pin in ("X", "Y", "GCLK"):
            if pins.get(pin):
                found[design.root(module, pins[pin][0])] = (cell, pins)
    return found


# whether a net is a clock gate's output, through buffers and inverters
def gated(design, module, drivers, net):
    seen = set()
    while (driver := drivers.get(design.root(module, net))) is not None and net not in seen:
        seen.add(net)
        cell, pins = driver
        if "GCLK" in pins:
            return True
        if cell not in design.buffers | design.inverters:
            return False
        net = pins["A"][0]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the netlist to change first, then any it instantiates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        kit = kit_files()
        modules = {}
        for path in args.netlist:
            modules.update(Parser(path).modules())
        design = Design(modules, kit_cells([kit["cells"], kit["sram"]]))
        module = modules[args.top]
        trace(design, args.top)
        start = bits_of("scan_in", module.width.get("scan_in"))[-1]
        flops = [path[0] for path, _, _ in chain_flops(design, module, start)[0] if len(path) == 1]
        flop_pins = {name: pins for _, name, pins in module.instances if name in set(flops)}
        sources = drivers(design, module)
        free = {name for name in flops if not gated(design, module, sources, flop_pins[name]["CLK"][0])}

        # A flop behind a clock gate captures only when its enable happens to be drawn, so the pair
        # is taken where clk reaches both flops ungated, failing that one of them.
        pair = None
        for wanted in (2, 1):
            for index in range(len(flops) - 1):
                first, second = flops[index], flops[index + 1]
                if len({first, second} & free) >= wanted and flop_pins[first]["D"] != flop_pins[second]["D"]:
                    pair = first, second
                    break
            if pair:
                break
        if pair is None:
            raise ScanError(f"{args.top}: no neighbours on chain 0 to swap")

        text = Path(args.netlist[0]).read_text()
        one = pin_connection(text, instance_span(text, pair[0]), "D")
        other = pin_connection(text, instance_span(text, pair[1]), "D")
        for match, value in sorted([(one, other.group(1)), (other, one.group(1))],
                                   key=lambda edit: edit[0].start(), reverse=True):
            text = text[:match.start(1)] + value + text[match.end(1):]
    except ScanError as error:
        print(f"swap: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"swap: D of {pair[0]} and {pair[1]} swapped in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
