#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from em_check import ORIENTATIONS, Failure, def_sections, inside, number, read_def_wiring, read_lef

INVERSE = {"N": "N", "S": "S", "W": "E", "E": "W", "FN": "FN", "FS": "FS", "FW": "FW", "FE": "FE"}
SCRIPT = Path(__file__).with_name("tile_straps.tcl")


def def_head(path):
    name = scale = area = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.replace("(", " ").replace(")", " ").split()
                if words[:1] == ["DESIGN"]:
                    name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = number(words[3], "DEF UNITS")
                elif words[:1] == ["DIEAREA"]:
                    values = [number(word, "DEF DIEAREA") for word in words[1:] if word != ";"]
                    area = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                    break
    except OSError as error:
        raise Failure(f"DEF {path}: {error.strerror}")
    if None in (name, scale, area):
        raise Failure(f"DEF {path}: no DESIGN, UNITS or DIEAREA ahead of the components")
    return name, scale, tuple(value / scale for value in area)


def placements(path, macro):
    sections, scale = def_sections(path, ("COMPONENTS",))
    found = []
    for statement in sections.get("COMPONENTS", "").split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-" or words[2] != macro:
            continue
        status = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED")]
        if not status or len(words) < status[0] + 4 or words[status[0] + 3] not in ORIENTATIONS:
            raise Failure(f"DEF {path}: {words[1]} is not placed")
        index = status[0]
        found.append((words[1], number(words[index + 1], "DEF placement") / scale,
                      number(words[index + 2], "DEF placement") / scale, words[index + 3]))
    if not found:
        raise Failure(f"DEF {path}: no instance of {macro}")
    return found


class Placement:
    def __init__(self, x, y, orientation, die):
        self.x, self.y, self.orientation = x, y, orientation
        self.die = die
        corners = [ORIENTATIONS[orientation](px - die[0], py - die[1]) for px, py in ((die[0], die[1]), (die[2], die[3]))]
        self.low = (min(px for px, _ in corners), min(py for _, py in corners))
        self.box = (x, y, x + abs(corners[1][0] - corners[0][0]), y + abs(corners[1][1] - corners[0][1]))

    def to_tile(self, px, py):
        local = ORIENTATIONS[INVERSE[self.orientation]](px - self.x + self.low[0], py - self.y + self.low[1])
        return local[0] + self.die[0], local[1] + self.die[1]

    def rect_to_tile(self, rect):
        (ax, ay), (bx, by) = self.to_tile(rect[0], rect[1]), self.to_tile(rect[2], rect[3])
        return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# landings on the strap layer of the vias up from it whose origin lies over the instance
def top_feeds(tech, wiring, layer, placement):
    level = tech.order.index(layer)
    feeds = []
    for vias in wiring.via_origins.values():
        for via in vias:
            others = [name for name in via.rects if name != layer and tech.layers.get(name) and tech.layers[name].kind == "ROUTING"]
            if layer not in via.rects or not others or tech.order.index(others[0]) < level:
                continue
            if inside(placement.box, via.x, via.y):
                feeds += [placement.rect_to_tile(rect) for rect in via.rects[layer]]
    return feeds


# the south (or west) end of every strap, a square of its width
def end_feeds(straps):
    feeds = []
    for x0, y0, x1, y1 in straps:
        if y1 - y0 >= x1 - x0:
            feeds.append((x0, y0, x1, y0 + (x1 - x0)))
        else:
            feeds.append((x0, y0, x0 + (y1 - y0), y1))
    return feeds


def fed_straps(name, net, wiring, layer, feeds):
    fed = set()
    for x0, y0, x1, y1 in feeds:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        held = wiring.shape_grid.holding(layer, x, y)
        if not held:
            raise Failure(f"{name}: a feed at ({x:.3f}, {y:.3f}) of the tile is on no {net} strap")
        fed.update(index for _, index in held)
    return fed


def watts_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.MULTILINE)
    if match is None:
        raise Failure(f"{path}: no ::so::watts")
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    return dict(zip(words[0::2], words[1::2]))


def write_setup(path, odb, net, power_script, instance_power, current_file, feeds, layer, scale):
    lines = [f"set odb {{{odb}}}", f"set net_name {net}", f"set power_script {{{power_script}}}",
             f"set instance_power {{{instance_power}}}", f"set current_file {{{current_file}}}", "set feeds {"]
    lines += [f"    {{{layer} {' '.join(str(round(value * scale)) for value in feed)}}}" for feed in feeds]
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def run(job, timeout):
    folder, net, setup = job
    log = folder / "ir" / f"{net}.log"
    current = folder / "ir" / f"{net}.current.csv"
    environment = dict(os.environ, STRAPS_SETUP=str(setup))
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except FileNotFoundError:
        return f"{folder.name} {net}: openroad is not on the PATH"
    except subprocess.TimeoutExpired:
        return f"{folder.name} {net}: no result after {timeout} s, see {log}"
    text = log.read_text()
    if result.returncode != 0 or "STRAPS FINISHED" not in text.splitlines():
        tail = "\n".join(text.splitlines()[-5:])
        return f"{folder.name} {net}: openroad ended with status {result.returncode}, see {log}\n{tail}"
    if not current.is_file() or current.stat().st_size == 0:
        return f"{folder.name} {net}: {current} was not written"
    power = re.search(r"^power .*$", text, re.MULTILINE)
    if power is None:
        return f"{folder.name} {net}: no power line in {log}"
    print(f"{folder.name} {net}: {power.group(0)}, {time.monotonic() - start:.0f} s")
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="currents in the tile's straps, fed at its own strap ends and at each instance's vias at the top")
    parser.add_argument("--tile", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--layer", default="Metal4", help="layer of the tile's straps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=300)
    arguments = parser.parse_args(argv)
    nets = [net for net in arguments.nets.split(",") if net]
    tile, top, out = Path(arguments.tile).resolve(), Path(arguments.top).resolve(), Path(arguments.out)

    try:
        tech = read_lef(arguments.lef)
        if arguments.layer not in tech.layers or tech.layers[arguments.layer].kind != "ROUTING":
            raise Failure(f"{arguments.layer} is not a routing layer of the technology LEF")
        tile_def = tile / "layout" / "final.def"
        macro, scale, die = def_head(tile_def)
        tile_wiring = read_def_wiring(tech, tile_def, nets)
        top_wiring = read_def_wiring(tech, top / "layout" / "final.def", nets)
        instances = placements(top / "layout" / "final.def", macro)
        odb = tile / "layout" / "final.odb"
        if not odb.is_file():
            raise Failure(f"{odb}: No such file")

        # feeds: the tile's own strap ends, then each instance's vias at the top
        cases = []
        for net in nets:
            if net not in tile_wiring or not tile_wiring[net].shapes.get(arguments.layer):
                raise Failure(f"{tile_def}: no {net} straps on {arguments.layer}")
        straps = {net: tile_wiring[net].shapes[arguments.layer] for net in nets}
        cases.append(("tile", out / "tile", None, {net: end_feeds(straps[net]) for net in nets}))
        for name, x, y, orientation in instances:
            placement = Placement(x, y, orientation, die)
            feeds = {}
            for net in nets:
                if net not in top_wiring:
                    raise Failure(f"{top}: {net} has no special wiring in the DEF")
                feeds[net] = top_feeds(tech, top_wiring[net], arguments.layer, placement)
                if not feeds[net]:
                    raise Failure(f"{name}: no feeds on {net} from the layer above {arguments.layer}")
            cases.append((name, out / "top" / name, placement, feeds))

        jobs = []
        for name, folder, placement, feeds in cases:
            (folder / "ir").mkdir(parents=True, exist_ok=True)
            (folder / "layout").mkdir(parents=True, exist_ok=True)
            link = folder / "layout" / "final.def"
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(tile_def)
            where = "" if placement is None else f" {placement.orientation} at ({placement.x:.3f}, {placement.y:.3f})"
            for net in nets:
                fed = fed_straps(name, net, tile_wiring[net], arguments.layer, feeds[net])
                instance_power = ""
                if placement is not None:
                    watts = watts_of(top / "ir" / f"{net}.tcl")
                    if name not in watts:
                        raise Failure(f"{name}: no power in {top / 'ir' / f'{net}.tcl'}")
                    instance_power = number(watts[name], f"{name} power")
                print(f"{name}{where}: {net} {len(feeds[net])} feeds on {len(fed)} of {len(straps[net])} straps"
                      + ("" if placement is None else f", {instance_power * 1e3:.4f} mW"))
                setup = folder / "ir" / f"{net}.setup.tcl"
                write_setup(setup, odb, net, tile / "ir" / f"{net}.tcl", instance_power,
                            (folder / "ir" / f"{net}.current.csv").resolve(), feeds[net], arguments.layer, scale)
                jobs.append((folder, net, setup))
    except Failure as error:
        print(f"FAIL {error}")
        print("tile straps FAILED")
        return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        failures = [failure for failure in pool.map(lambda job: run(job, arguments.timeout), jobs) if failure]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("tile straps FAILED")
        return 1
    print(f"tile straps: {len(jobs)} runs written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
