#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LATE = 1.05
EARLY = 0.95
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TEMPLATE = re.compile(r'^\s*lu_table_template\(')
CELL = re.compile(r'^\s*cell\s*\(')
CAPACITANCE = re.compile(r'^(\s*capacitance\s*:\s*)[0-9.]+;\s*$')


class ModelError(Exception):
    pass


def read_arcs(path):
    index = {}
    outline = None
    checks = defaultdict(dict)
    delays = defaultdict(dict)
    trees = defaultdict(dict)
    driven = {}
    driven_checks = {}
    driven_delays = {}
    asynchronous = set()
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if line.startswith("#") or not line:
                continue
            if fields[0] == "end":
                ended = True
            elif fields[0] == "index":
                index[fields[1]] = [float(value) for value in fields[2].split()]
            elif fields[0] == "outline":
                outline = float(fields[1])
            elif fields[0] in ("setup", "hold"):
                kind, port, clock, edge, clock_slew, data_slew, value = fields
                checks[(port, clock, kind)][(edge, float(clock_slew), float(data_slew))] = float(value)
            elif fields[0] == "delay":
                _, port, clock, edge, clock_slew, load, late, early, slew = fields
                delays[(port, clock)][(edge, float(clock_slew), float(load))] = (float(late), float(early), float(slew))
            elif fields[0] == "tree":
                _, clock, edge, side, clock_slew, value, _ = fields
                trees[clock][(side, edge, float(clock_slew))] = float(value)
            elif fields[0] == "driven":
                _, clock, edge, side, driver, value = fields
                driven[(clock, edge, side)] = (driver, float(value))
            elif fields[0] in ("driven_setup", "driven_hold"):
                kind, port, clock, edge, value = fields
                driven_checks[(port, clock, kind.split("_")[1], edge)] = float(value)
            elif fields[0] == "driven_delay":
                _, port, clock, edge, late, early = fields
                driven_delays[(port, clock, edge)] = (float(late), float(early))
            elif fields[0] == "port_load":
                index["port_load"] = float(fields[1])
            elif fields[0] == "asynchronous":
                asynchronous.add(fields[1])
            else:
                raise ValueError(fields[0])
        except ValueError as error:
            raise ModelError(f"{path}:{number}: cannot read '{line}' ({error})")
    if not ended:
        raise ModelError(f"{path}: no end line, the timing session did not finish")
    for axis in ("clock_slew", "data_slew", "load"):
        if axis not in index:
            raise ModelError(f"{path}: no {axis} index")
    return index, outline, checks, delays, trees, (driven, driven_checks, driven_delays, asynchronous)


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(name, template, first, second, lookup, indent):
    if second is None:
        rows = [[lookup(a, None) for a in first]]
    else:
        rows = [[lookup(a, b) for b in second] for a in first]
    quoted = [f'"{row(values)}"' for values in rows]
    lines = [f"{indent}{name}({template}) {{"]
    if len(quoted) == 1:
        lines.append(f"{indent}  values({quoted[0]});")
    else:
        lines.append(f"{indent}  values({quoted[0]}, \\")
        lines += [f"{indent}    {text}, \\" for text in quoted[1:-1]]
        lines.append(f"{indent}    {quoted[-1]});")
    lines.append(f"{indent}}}")
    return lines


def full(grid, keys, what):
    missing = [key for key in keys if key not in grid]
    if missing:
        raise ModelError(f"{what}: {len(missing)} table points missing, first {missing[0]}")


def check_groups(port, clock, kind, grid, index, indent):
    clock_slews, data_slews = index["clock_slew"], index["data_slew"]
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{clock}";', f"{indent}  timing_type : {kind}_rising;"]
    for edge in ("rise", "fall"):
        keys = [(edge, a, b) for a in clock_slews for b in data_slews]
        if not any(key in grid for key in keys):
            continue
        full(grid, keys, f"{kind} of {port} against {clock}, data {edge}")
        lines += table(f"{edge}_constraint", "check_template", clock_slews, data_slews,
                       lambda a, b, edge=edge: grid[(edge, a, b)], indent + "  ")
    lines.append(f"{indent}}}")
    return lines


# One arc serves setup and hold, since a Liberty view cannot give a pin two delay arcs of one kind.
# It carries no derate, so the chip's timing derates it as it does a cell's arc. That is exact only
# where the late and the early path to the output are the same path, which is checked here.
SPREAD_NS = 0.005


def delay_groups(port, clock, grid, index, indent, spread):
    clock_slews, loads = index["clock_slew"], index["load"]
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{clock}";', f"{indent}  timing_type : rising_edge;"]
    for edge in ("rise", "fall"):
        keys = [(edge, a, b) for a in clock_slews for b in loads]
        if not any(key in grid for key in keys):
            continue
        full(grid, keys, f"delay of {port} from {clock}, {edge}")
        for key in keys:
            late, early = grid[key][0] / LATE, grid[key][1] / EARLY
            if abs(late - early) > spread[0]:
                spread[:] = [abs(late - early), f"{port} {edge} from {clock}"]
        lines += table(f"cell_{edge}", "delay_template", clock_slews, loads,
                       lambda a, b, edge=edge: grid[(edge, a, b)][0] / LATE, indent + "  ")
        lines += table(f"{edge}_transition", "slew_template", loads, None,
                       lambda b, _, edge=edge: max(grid[(edge, a, b)][2] for a in clock_slews), indent + "  ")
    lines.append(f"{indent}}}")
    return lines


def tree_groups(clock, grid, index, indent):
    clock_slews = index["clock_slew"]
    lines = []
    for side in ("min", "max"):
        lines += [f"{indent}timing() {{", f"{indent}  timing_sense : positive_unate;",
                  f"{indent}  timing_type : {side}_clock_tree_path;"]
        for edge, name in (("rise", "cell_rise"), ("fall", "cell_fall")):
            keys = [(side, edge, a) for a in clock_slews]
            full(grid, keys, f"{side} clock tree path of {clock}, {edge}")
            lines += table(name, "tree_template", clock_slews, None,
                           lambda a, _, edge=edge: grid[(side, edge, a)], indent + "  ")
        lines.append(f"{indent}}}")
    return lines


def templates(index):
    clock_slews, data_slews, loads = (row(index[axis]) for axis in ("clock_slew", "data_slew", "load"))
    return [
        "  lu_table_template(check_template) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{clock_slews}");',
        f'    index_2("{data_slews}");',
        "  }",
        "  lu_table_template(delay_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{clock_slews}");',
        f'    index_2("{loads}");',
        "  }",
        "  lu_table_template(slew_template) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1("{loads}");',
        "  }",
        "  lu_table_template(tree_template) {",
        "    variable_1 : input_net_transition;",
        f'    index_1("{clock_slews}");',
        "  }",
    ]


# pg pins, voltage map and the outline's area for chip tools, which would take plain supply pins
# for signals and the cells' area for the footprint
def supplies(text, outline, path):
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        plain = re.compile(r'pin\("' + supply + r'"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}')
        power = f'pg_pin("{supply}") {{\n      pg_type : {kind};\n      voltage_name : {supply};\n    }}'
        text, count = plain.subn(power, text)
        if count != 1:
            raise ModelError(f"{path}: no plain pin {supply} to turn into a power pin")
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    if not voltage:
        raise ModelError(f"{path}: no nom_voltage")
    text = re.sub(r"(\n\s*nom_voltage\s*:[^\n]*\n)",
                  lambda match: match.group(1) + f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n",
                  text, count=1)
    if outline is None:
        raise ModelError(f"{path}: the arcs give no outline")
    text, count = re.subn(r"(\n    area[ \t]*:[ \t]*)[0-9.]+[ \t]*;?", lambda match: f"{match.group(1)}{outline:.3f};", text)
    if count != 1:
        raise ModelError(f"{path}: no cell area")
    return text


# port driver into a lumped pin, as the timing that reads the view computes it
def liberty_tables(path, cell, pin, related):
    text = Path(path).read_text()
    start = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not start:
        raise ModelError(f"{path}: no cell {cell}")
    depth, position = 0, start.end() - 1
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    body = text[start.end():position]
    found = re.search(r"pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{.*?timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*\"" +
                      re.escape(related) + r"\";", body, re.S)
    if not found:
        raise ModelError(f"{path}: no arc {related} to {pin} in {cell}")
    tables = {}
    for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        group = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", body[found.end():], re.S)
        if not group:
            raise ModelError(f"{path}: {cell} has no {name}")
        numbers = [[float(value) for value in row.split(",")]
                   for row in re.findall(r"\"([^\"]+)\"", group.group(1))]
        tables[name] = (numbers[0], numbers[1], numbers[2:])
    return tables


def segment(axis, value):
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, first, second):
    axis_1, axis_2, values = table
    i, u = segment(axis_1, first)
    j, v = segment(axis_2, second)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def along(points, value):
    keys = sorted(points)
    i, u = segment(keys, value)
    return (1 - u) * points[keys[i]] + u * points[keys[i + 1]]


# The view's trees are timed from an ideal ramp at the pin. Behind the driver, a lumped pin gives the
# driver's delay and slew from the tables, less its delay into no load as the timer counts a driving
# cell, and the tree is read at that slew. The difference to the driven tree is each clock's shift,
# early and late.
def driver_shifts(driven, trees, index, skeleton, driver_lib):
    if not driver_lib:
        raise ModelError("the arcs have driven trees, but no --driver-lib")
    shifts = {}
    lumped = {}
    for (clock, edge, side), (driver, arrival) in sorted(driven.items()):
        cell, pin = driver.split("/")
        related = {"X": "A"}.get(pin)
        if related is None:
            raise ModelError(f"driver pin {driver}: input pin unknown")
        capacitance = re.search(r'pin\("' + re.escape(clock) + r'"\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+);', skeleton)
        if not capacitance:
            raise ModelError(f"skeleton: no capacitance on clock pin {clock}")
        load = float(capacitance.group(1))
        tables = liberty_tables(driver_lib, cell, pin, related)
        derate = EARLY if side == "min" else LATE
        delay = (lookup(tables[f"cell_{edge}"], 0.0, load) - lookup(tables[f"cell_{edge}"], 0.0, 0.0)) * derate
        slew = lookup(tables[f"{edge}_transition"], 0.0, load)
        ramp = along({clock_slew: trees[clock][(side, edge, clock_slew)] for clock_slew in index["clock_slew"]}, slew)
        shifts[(clock, edge, side)] = delay + ramp - arrival
        lumped[(clock, edge, side)] = delay, slew
        print(f"{clock} {edge} {side}: {driver} into {load:.4f} pF {delay:.4f} ns at {slew:.4f} ns slew, "
              f"tree {ramp:.4f} ns, driven {arrival:.4f} ns, shift {(delay + ramp - arrival) * 1000:+.1f} ps")
    return shifts, (tables, lumped)


# The tree paths move with the clock's own shift, side by side.
def shift_trees(shifts, trees):
    for clock, grid in trees.items():
        for (side, edge, clock_slew) in grid:
            grid[(side, edge, clock_slew)] -= shifts[(clock, edge, side)]


# Each clock-to-output table is shifted so that, read at the slew that the driver gives into the
# lumped clock pin and at the specification's load, it returns the delay timed behind the driver,
# less the driver's delay into that pin, late and early alike.
def shift_delays(delays, driven_delays, driver, index):
    tables, lumped = driver
    clock_slews, loads = index["clock_slew"], index["load"]
    if "port_load" not in index:
        raise ModelError("the arcs have driven trees, but no port load")
    load = index["port_load"]
    for (port, clock), grid in delays.items():
        for edge in ("rise", "fall"):
            if (edge, clock_slews[0], loads[0]) not in grid:
                continue
            if (port, clock, edge) not in driven_delays:
                raise ModelError(f"delay of {port} from {clock}, {edge}: no driven delay")
            shifts = []
            for position, side in ((0, "max"), (1, "min")):
                clock_delay, clock_slew = lumped[(clock, "rise", side)]
                points = {(a, b): grid[(edge, a, b)][position] for a in clock_slews for b in loads}
                present = along_grid({(edge,) + key: value for key, value in points.items()}, edge, clock_slews,
                                     loads, clock_slew, load)
                shifts.append(driven_delays[(port, clock, edge)][position] - clock_delay - present)
            for key in [key for key in grid if key[0] == edge]:
                late, early, slew = grid[key]
                grid[key] = (late + shifts[0], early + shifts[1], slew)


def pin_capacitance(skeleton, port):
    found = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+);', skeleton)
    if not found:
        raise ModelError(f"skeleton: no capacitance on pin {port}")
    return float(found.group(1))


def along_grid(grid, edge, clock_slews, data_slews, clock_slew, data_slew):
    i, u = segment(clock_slews, clock_slew)
    j, v = segment(data_slews, data_slew)
    value = lambda a, b: grid[(edge, clock_slews[a], data_slews[b])]
    return ((1 - u) * (1 - v) * value(i, j) + u * (1 - v) * value(i + 1, j)
            + (1 - u) * v * value(i, j + 1) + u * v * value(i + 1, j + 1))


# Each check table is shifted so that, read at the slews and with the delays that the driver gives
# into lumped pins, it returns the check timed with the driver on the real nets. A setup check takes
# the data driver late and the clock early, a hold check the reverse. Asynchronous inputs are bounded
# without the clock's latency and keep their tables.
def shift_checks(checks, driven_checks, asynchronous, driver, index, skeleton):
    tables, lumped = driver
    clock_slews, data_slews = index["clock_slew"], index["data_slew"]
    largest = (0.0, None)
    for (port, clock, kind), grid in checks.items():
        if port in asynchronous:
            continue
        load = pin_capacitance(skeleton, port)
        for edge in ("rise", "fall"):
            if (edge, clock_slews[0], data_slews[0]) not in grid:
                continue
            if (port, clock, kind, edge) not in driven_checks:
                raise ModelError(f"{kind} of {port} against {clock}, data {edge}: no driven check")
            data_side, clock_side = ("max", "min") if kind == "setup" else ("min", "max")
            derate = LATE if data_side == "max" else EARLY
            data_delay = (lookup(tables[f"cell_{edge}"], 0.0, load) - lookup(tables[f"cell_{edge}"], 0.0, 0.0)) * derate
            data_slew = lookup(tables[f"{edge}_transition"], 0.0, load)
            clock_delay, clock_slew = lumped[(clock, "rise", clock_side)]
            driven = driven_checks[(port, clock, kind, edge)]
            target = driven - data_delay + clock_delay if kind == "setup" else driven + data_delay - clock_delay
            shift = target - along_grid(grid, edge, clock_slews, data_slews, clock_slew, data_slew)
            for key in [key for key in grid if key[0] == edge]:
                grid[key] += shift
            largest = max(largest, (abs(shift), f"{kind} of {port} against {clock}, data {edge}, {shift * 1000:+.1f} ps"))
    print(f"largest check shift: {largest[1]}")


def write(args):
    index, outline, checks, delays, trees, (driven, driven_checks, driven_delays, asynchronous) = read_arcs(args.arcs)
    skeleton_text = Path(args.skeleton).read_text()
    if driven:
        shifts, driver = driver_shifts(driven, trees, index, skeleton_text, args.driver_lib)
        shift_trees(shifts, trees)
        shift_delays(delays, driven_delays, driver, index)
        shift_checks(checks, driven_checks, asynchronous, driver, index, skeleton_text)
    skeleton = skeleton_text.splitlines()
    clocks = set(args.clocks.split())
    body = []
    pins = set()
    depth = 0
    skip_depth = None
    pin_stack = []
    output = False
    placed_templates = False
    spread = [0.0, None]
    for line in skeleton:
        opened, closed = line.count("{"), line.count("}")
        if skip_depth is not None:
            depth += opened - closed
            if depth < skip_depth:
                skip_depth = None
            continue
        if TEMPLATE.match(line) and not placed_templates:
            body += templates(index)
            placed_templates = True
        if CELL.match(line) and not placed_templates:
            raise ModelError(f"{args.skeleton}: no lu_table_template ahead of the cell")
        if TIMING.match(line):
            skip_depth = depth + 1
            depth += opened - closed
            continue
        match = PIN.match(line)
        if match:
            pin_stack.append((match.group(2), depth + 1, match.group(1) + "  "))
            output = False
        if pin_stack and re.match(r"\s*direction\s*:\s*output\s*;", line):
            output = True
        # The clock-to-output tables already hold the block's own net behind an output, so its pin
        # loads the chip's net with nothing.
        if pin_stack and output and CAPACITANCE.match(line):
            line = CAPACITANCE.sub(r"\g<1>0.0000;", line)
        depth += opened - closed
        if pin_stack and depth < pin_stack[-1][1]:
            name, _, indent = pin_stack.pop()
            pins.add(name)
            for clock in sorted(clocks):
                for kind in ("hold", "setup"):
                    if (name, clock, kind) in checks:
                        body += check_groups(name, clock, kind, checks[(name, clock, kind)], index, indent)
                if (name, clock) in delays:
                    body += delay_groups(name, clock, delays[(name, clock)], index, indent, spread)
            if name in clocks:
                if name not in trees:
                    raise ModelError(f"clock {name}: no clock tree path")
                body += tree_groups(name, trees[name], index, indent)
        body.append(line)
    if depth != 0 or skip_depth is not None or pin_stack:
        raise ModelError(f"{args.skeleton}: unbalanced braces")
    timed = {key[0] for key in checks} | {key[0] for key in delays}
    unknown = timed - pins
    if unknown:
        raise ModelError(f"arcs for pins that the skeleton lacks: {' '.join(sorted(unknown))}")
    text = "\n".join(body) + "\n"
    if args.supplies:
        text = supplies(text, outline, args.skeleton)
    if spread[0] > SPREAD_NS:
        raise ModelError(f"late and early paths of {spread[1]} differ by {spread[0] * 1000:.1f} ps without "
                         f"derates, more than one clock-to-output arc can carry")
    header = ("/* generated by flow/lib/block_model.py: pins of write_timing_model, arcs timed port by port "
              "in OpenSTA by flow/lib/block_model.tcl, with sign-off's 5% derates in the checks and the clock "
              "tree paths, and clock-to-output arcs without derates */\n")
    Path(args.out).write_text(header + text)
    print(f"{args.out}: {len(pins)} pins, {len(timed)} timed, {len(checks)} check groups, {len(delays)} output arcs, "
          f"late and early output paths within {spread[0] * 1000:.1f} ps ({spread[1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("skeleton")
    parser.add_argument("arcs")
    parser.add_argument("out")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--supplies", action="store_true")
    parser.add_argument("--driver-lib", help="Liberty of the port driver whose trees the arcs give")
    args = parser.parse_args()
    try:
        write(args)
    except (ModelError, OSError) as error:
        print(f"block model: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
