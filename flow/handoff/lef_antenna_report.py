import json
import re
import sys

TOLERANCE_UM2 = 0.0005


def fail(message):
    sys.exit(f"lef_antenna_report: {message}")


def lef_macros(path):
    """Pins of every macro in a LEF file, with their antenna statements."""
    macros = {}
    macro = pin = None
    in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = macro.setdefault(words[1], {"use": "SIGNAL", "direction": None, "layers": set(),
                                                  "gate": [], "diff": [], "metal": {}, "cut": {}})
            elif pin is None:
                continue
            elif words[0] == "END":
                if in_port:
                    in_port = False
                elif len(words) > 1 and words[1] in macro:
                    pin = None
            elif words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                pin["layers"].add(words[1])
            elif words[0] in ("USE", "DIRECTION"):
                pin[words[0].lower()] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                              "ANTENNAPARTIALCUTAREA"):
                found = re.fullmatch(r"\s*(\w+)\s+([-+0-9.eE]+)(?:\s+LAYER\s+(\S+))?\s*;\s*", line)
                if not found:
                    fail(f"{path}:{number}: unreadable statement: {line.strip()}")
                keyword, value, layer = found.groups()
                if keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    pin["gate" if keyword == "ANTENNAGATEAREA" else "diff"].append(float(value))
                elif layer is None:
                    fail(f"{path}:{number}: {keyword} without a layer")
                else:
                    kind = pin["metal" if keyword == "ANTENNAPARTIALMETALAREA" else "cut"]
                    kind[layer] = kind.get(layer, 0.0) + float(value)
    if not macros:
        fail(f"{path}: no MACRO")
    return macros


def block_pins(path):
    macros = lef_macros(path)
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, one expected")
    return next(iter(macros.values()))


def pwl(rule, diff):
    """Limit of a rule, a number or a list of (diffusion, ratio) points."""
    if not isinstance(rule, list):
        return rule
    if diff <= rule[0][0]:
        return rule[0][1]
    for (low, low_ratio), (high, high_ratio) in zip(rule, rule[1:]):
        if diff <= high:
            return low_ratio + (diff - low) * (high_ratio - low_ratio) / (high - low)
    return rule[-1][1]


def tech_rules(path):
    """Layers in order, with type and antenna ratios of the default oxide."""
    layers = []
    layer = None
    text = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0]
            found = re.match(r"LAYER\s+(\S+)\s*$", line)
            if found:
                layer = {"name": found.group(1)}
                text = []
                continue
            if layer is None:
                continue
            if re.match(rf"END\s+{re.escape(layer['name'])}\s*$", line):
                for statement in " ".join(text).split(";"):
                    words = statement.replace("(", " ").replace(")", " ").split()
                    if not words:
                        continue
                    if words[0] == "TYPE":
                        layer["type"] = words[1]
                    elif words[0] in ("ANTENNACUMAREARATIO", "ANTENNACUMDIFFAREARATIO", "ANTENNAAREARATIO",
                                      "ANTENNADIFFAREARATIO"):
                        if words[1] == "PWL":
                            values = [float(word) for word in words[2:]]
                            layer[words[0]] = list(zip(values[0::2], values[1::2]))
                        else:
                            layer[words[0]] = float(words[1])
                layers.append(layer)
                layer = None
                continue
            text.append(line)
    metals = [layer for layer in layers if layer.get("type") == "ROUTING"]
    if not metals:
        fail(f"{path}: no routing layer")
    for layer in metals:
        if "ANTENNACUMAREARATIO" not in layer:
            fail(f"{path}: {layer['name']}: no ANTENNACUMAREARATIO")
    return layers


def checker_report(path):
    """Ratios from the flow's antenna checker, by net, gate pin and layer."""
    nets = {}
    pin = layer = None
    pending = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"Net: (\S+)", line)
            if found:
                net = nets.setdefault(found.group(1).replace("\\", ""), {})
                continue
            found = re.match(r"\s+Pin:\s+(\S+)", line)
            if found:
                pin = net.setdefault(found.group(1), {})
                continue
            found = re.match(r"\s+Layer: (\S+)", line)
            if found:
                layer = pin.setdefault(found.group(1), {})
                continue
            found = re.match(r"\s+(Partial|Cumulative) area ratio:\s+([-0-9.]+)", line)
            if found:
                pending = float(found.group(2))
                continue
            found = re.match(r"\s+Required ratio:\s+([-0-9.]+) \((Gate area|Cumulative area)\)", line)
            if found and pending is not None:
                layer["partial" if found.group(2) == "Gate area" else "cumulative"] = (pending, float(found.group(1)))
            pending = None
    return nets


def headroom(tech_path, lef_path, report_path, out_path):
    layers = tech_rules(tech_path)
    order = [layer["name"] for layer in layers]
    metals = [layer for layer in layers if layer.get("type") == "ROUTING"]
    cuts = [layer for layer in layers if layer.get("type") == "CUT" and "ANTENNAAREARATIO" in layer]
    pins = block_pins(lef_path)
    checked = checker_report(report_path)

    rows = []
    no_gate = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND") or pin["direction"] != "INPUT":
            continue
        if not pin["gate"] and not pin["diff"]:
            fail(f"{lef_path}: input {name} has no antenna figures")
        gate = max(pin["gate"], default=0.0)
        diff = max(pin["diff"], default=0.0)
        if gate == 0.0:
            no_gate.append(name)
            continue

        # from the LEF: every metal of the net counts on its own layer from the start
        cumulative = 0.0
        metal_room = None
        for layer in metals:
            cumulative += pin["metal"].get(layer["name"], 0.0) / gate
            rule = layer.get("ANTENNACUMDIFFAREARATIO") if diff > 0.0 else None
            limit = pwl(layer["ANTENNACUMAREARATIO"] if rule is None else rule, diff)
            if metal_room is None or limit - cumulative < metal_room[0]:
                metal_room = (limit - cumulative, limit)
        cut_room = None
        for layer in cuts:
            rule = layer.get("ANTENNADIFFAREARATIO") if diff > 0.0 else None
            room = pwl(layer["ANTENNAAREARATIO"] if rule is None else rule, diff) \
                - pin["cut"].get(layer["name"], 0.0) / gate
            if cut_room is None or room < cut_room[0]:
                cut_room = (room, layer["name"])

        # from the checker: pieces count only once joined, on the pin's layer and above
        lowest = min(order.index(layer) for layer in pin["layers"])
        found = []
        for gate_pin in checked.get(name, {}).values():
            reported = [(order.index(layer), figures["cumulative"]) for layer, figures in gate_pin.items()
                        if "cumulative" in figures and figures["cumulative"][1] > 0.0]
            if not reported:
                continue
            joined = [figures for index, figures in reported if index >= lowest] or [max(reported)[1]]
            found.extend(limit - ratio for ratio, limit in joined)
        if not found:
            fail(f"{report_path}: no cumulative ratio for input {name}")
        checker_room = min(found)
        rows.append((name, "/".join(sorted(pin["layers"], key=order.index)), gate, diff, metal_room[1],
                     metal_room[1] - metal_room[0], metal_room[0], checker_room, cut_room))

    if not rows:
        fail(f"{lef_path}: no input with a gate")
    with open(out_path, "w") as handle:
        handle.write(f"{'pin':<24} {'layer':<7} {'gate um2':>9} {'diff um2':>9} {'limit':>8} {'LEF CAR':>9} "
                     f"{'LEF room':>9} {'um2':>9} {'chk room':>9} {'um2':>9} {'cut room':>9}\n")
        for name, layer, gate, diff, limit, ratio, room, checker_room, cut_room in rows:
            handle.write(f"{name:<24} {layer:<7} {gate:9.4f} {diff:9.4f} {limit:8.0f} {ratio:9.2f} {room:9.2f} "
                         f"{room * gate:9.2f} {checker_room:9.2f} {checker_room * gate:9.2f} "
                         f"{cut_room[0]:9.2f} {cut_room[1]}\n")
        lef_worst = min(rows, key=lambda row: row[6])
        checker_worst = min(rows, key=lambda row: row[7])
        cut_worst = min(rows, key=lambda row: row[8][0])
        handle.write(f"\n{len(rows)} inputs with gates\n")
        handle.write(f"smallest headroom from the LEF figures: {lef_worst[0]} {lef_worst[6]:.2f} "
                     f"({lef_worst[6] * lef_worst[2]:.2f} um2 of metal)\n")
        handle.write(f"smallest headroom from the flow's checker: {checker_worst[0]} {checker_worst[7]:.2f} "
                     f"({checker_worst[7] * checker_worst[2]:.2f} um2 of metal)\n")
        handle.write(f"smallest cut headroom: {cut_worst[0]} {cut_worst[8][0]:.2f} on {cut_worst[8][1]}\n")
        handle.write(f"inputs without a gate: {' '.join(no_gate) if no_gate else 'none'}\n")
        handle.write(
            "\nlimit and LEF CAR: the metal limit and the pin's own cumulative ratio on the binding layer, from the\n"
            "LEF's figures with every metal of the net on its layer and the diffusion counted throughout.\n"
            "LEF room: the ratio, and the metal area (um2) at the pin's gate area, that a chip wire may add.\n"
            "chk room: the same from the flow's checker on the database, on the pin's layer and above, where a\n"
            "piece of metal or a diode counts only once it is joined to the gate.\n"
            "cut room: the ratio left on the tightest via layer from the LEF's cut areas.\n")
    with open(out_path) as handle:
        sys.stdout.write(handle.read())


def hand_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                table[words[0]] = {key: float(value) for key, value in (word.split("=") for word in words[1:])}
            except ValueError:
                fail(f"{path}:{number}: unreadable row: {line.rstrip()}")
    if not table:
        fail(f"{path}: empty")
    return table


def compare(figures_path, hand_path, out_path):
    with open(figures_path) as handle:
        figures = json.load(handle)
    entries = {**figures["pins"], **figures["instance_pins"]}
    hand = hand_table(hand_path)
    failures = []
    lines = [f"{figures['block']}: script against the query by hand, um2",
             f"{'pin':<28} {'figure':<22} {'script':>10} {'by hand':>10}"]
    for name, found in hand.items():
        if name not in entries:
            failures.append(f"{name}: not in {figures_path}")
            continue
        entry = entries[name]
        script = {"gate": entry["gate"], "diff": entry["diff"], **entry["metal"], **entry["cut"]}
        for key in sorted(set(script) | set(found), key=lambda key: (key not in ("gate", "diff"), key)):
            expected, measured = script.get(key, 0.0), found.get(key, 0.0)
            label = {"gate": "ANTENNAGATEAREA", "diff": "ANTENNADIFFAREA"}.get(key, key)
            mark = "" if abs(expected - measured) <= TOLERANCE_UM2 else "  FAIL"
            lines.append(f"{name:<28} {label:<22} {expected:10.4f} {measured:10.4f}{mark}")
            if mark:
                failures.append(f"{name} {label}: {expected} against {measured}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


def read_back(figures_path, lef_path, rewritten_path, api_path, original_shapes, annotated_shapes):
    with open(figures_path) as handle:
        figures = json.load(handle)["pins"]
    written = block_pins(lef_path)
    rewritten = block_pins(rewritten_path)
    with open(api_path) as handle:
        api = json.load(handle)
    failures = []

    # OpenROAD's write_lef keeps six significant digits
    def differ(first, second):
        return abs(first - second) > max(1e-6, 1e-5 * abs(second))

    for name, entry in figures.items():
        pin = written.get(name)
        again = rewritten.get(name)
        if pin is None or again is None or name not in api:
            failures.append(f"{name}: missing after read-back")
            continue
        for source, label in ((pin, "written"), (again, "OpenROAD write_lef"), (api[name], "OpenROAD read")):
            for kind in ("gate", "diff"):
                if len(source[kind]) != 1 or differ(source[kind][0], entry[kind]):
                    failures.append(f"{name}: {label} {kind} {source[kind]} against {entry[kind]}")
            for kind in ("metal", "cut"):
                if kind in source and (set(source[kind]) != set(entry[kind]) or
                                       any(differ(source[kind][layer], area) for layer, area in entry[kind].items())):
                    failures.append(f"{name}: {label} {kind} {source[kind]} against {entry[kind]}")

    # KLayout keeps no antenna figures, so its read is held to the pins of the LEF before annotation
    with open(original_shapes) as handle:
        before = handle.read().splitlines()
    with open(annotated_shapes) as handle:
        after = handle.read().splitlines()
    pin_labels = [line for line in after if line.startswith("label ")]
    if not after or before != after:
        failures.append(f"KLayout reads different pins: {len(before)} shapes and labels before, {len(after)} after")
    if len(pin_labels) < len(figures):
        failures.append(f"KLayout reads {len(pin_labels)} pin labels for {len(figures)} signal pins")

    for name in list(figures)[:3]:
        entry = figures[name]
        print(f"{name}: gate {entry['gate']} written, {max(rewritten[name]['gate'], default=0)} rewritten, "
              f"{max(api[name]['gate'], default=0)} read; diffusion {entry['diff']}, "
              f"{max(rewritten[name]['diff'], default=0)}, {max(api[name]['diff'], default=0)}; "
              f"metal {rewritten[name]['metal']}")
    print(f"{lef_path}: {len(figures)} signal pins read back by OpenROAD, "
          f"{len(pin_labels)} pin labels and {len(after) - len(pin_labels)} pin shapes by KLayout as before")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


def main():
    commands = {"headroom": (headroom, 4), "compare": (compare, 3), "readback": (read_back, 6)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        fail("usage: lef_antenna_report.py headroom TECH_LEF LEF CHECKER_REPORT TABLE | "
             "compare FIGURES BY_HAND TABLE | readback FIGURES LEF REWRITTEN READ KLAYOUT_BEFORE KLAYOUT_AFTER")
    function, _ = commands[sys.argv[1]]
    function(*sys.argv[2:])


if __name__ == "__main__":
    main()
