#!/usr/bin/env python3
# The netlists keep every clock gate, flop and SRAM macro under its RTL path, flattened into one escaped
# name inside the tile or the top with the flop's cell type appended, so the two forms of a name differ
# only in their spelling.

import argparse
import re
import sys
from pathlib import Path

TILES = ["l0", "l1", "l2", "r0", "r1", "r2"]
INSTR_DEPTH = 18

GATES = (
    ["u_wrapper_gate", "u_pipeline_gate", "u_config_gate",
     "u_config/u_pe_ctrl_gate", "u_config/u_link_sel_gate", "u_config/u_loop_gate"]
    + [f"u_control/g_instr[{index}].u_gate" for index in range(INSTR_DEPTH)]
    + [f"u_datapath/g_register[{index}].u_gate" for index in range(8)]
    + ["u_datapath/u_acc_gate", "u_datapath/u_accn_gate", "u_datapath/u_product_gate"]
    + [f"u_interconnect/g_fifo[{fifo}].u_fifo/g_entry[{entry}].u_gate" for fifo in range(4) for entry in range(2)]
    + [f"u_interconnect/g_link[{link}].u_gate" for link in range(4)]
    + ["u_interconnect/u_out_gate"]
)

# first PE of input lanes 0 to 2 in the idle run, each fed from the spine into its east FIFO
LANE_TILES = ["l1", "r2", "r0"]
EAST = 1

# reader and crossbar stage flops along each lane's path
LANE_FLOPS = [
    ("lane_phase", "u_lane{lane}", "phase", "$_DFF_PN0_"),
    ("source_valid", "u_xbar.g_source[{source}].u_stage", "out_valid", "$_DFFE_PN0P_"),
    ("source_spare", "u_xbar.g_source[{source}].u_stage", "spare_valid", "$_DFFE_PN0P_"),
    ("source_ready", "u_xbar.g_source[{source}].u_stage", "in_ready", "$_DFFE_PN0P_"),
    ("destination_valid", "u_xbar.g_destination[{destination}].u_stage", "out_valid", "$_DFFE_PN0P_"),
    ("destination_spare", "u_xbar.g_destination[{destination}].u_stage", "spare_valid", "$_DFFE_PN0P_"),
    ("destination_ready", "u_xbar.g_destination[{destination}].u_stage", "in_ready", "$_DFFE_PN0P_"),
]


class PathError(Exception):
    pass


def tile_name(kind, tile, inner, pin):
    """inner is the path inside the tile with / between levels; pin may be empty for an RTL signal"""
    if kind == "rtl":
        name = f"bench.dut.u_tile_{tile}.{inner.replace('/', '.')}"
        return f"{name}.{pin}" if pin else name
    return f"bench.dut.u_tile_{tile}.\\{inner} .{pin}"


def macro_name(kind, instance, pin):
    if kind == "rtl":
        return f"bench.dut.{instance}.u_macro.{pin}"
    return f"bench.dut.\\{instance}.u_macro .{pin}"


def ready_name(kind, tile, pe, fifo):
    flop = f"u_pe{pe}/u_interconnect/g_fifo[{fifo}].u_fifo/ready"
    if kind == "rtl":
        return tile_name(kind, tile, flop, "")
    return tile_name(kind, tile, f"{flop}$_DFF_PN0_", "Q")


def lane_flops(lane):
    ports = {"lane": lane, "source": 6 + lane, "destination": TILES.index(LANE_TILES[lane])}
    for signal, instance, flop, cell in LANE_FLOPS:
        yield signal, instance.format(**ports), flop, cell


def top_flop(kind, instance, flop, cell):
    if kind == "rtl":
        return f"bench.dut.{instance}.{flop}"
    return f"bench.dut.\\{instance}.{flop}{cell} .Q"


def check_netlists(top_text, tile_text):
    gates = set(re.findall(r"^\s*sg13g2_slgcp_1\s+\\(\S+)/u_cell\s", tile_text, re.M))
    listed = {f"u_pe{pe}/{gate}" for pe in range(2) for gate in GATES}
    if gates != listed:
        missing = sorted(listed - gates)[:5]
        extra = sorted(gates - listed)[:5]
        raise PathError(f"clock gates of the tile netlist differ from the list: missing {missing}, unlisted {extra}")
    for pe in range(2):
        for fifo in range(4):
            flop = f"\\u_pe{pe}/u_interconnect/g_fifo[{fifo}].u_fifo/ready$_DFF_PN0_ "
            if flop not in tile_text:
                raise PathError(f"no ready flop {flop.strip()} in the tile netlist")
    for lane in range(len(LANE_TILES)):
        macro = f"\\u_ibuf{lane}.u_macro "
        if macro not in top_text:
            raise PathError(f"no SRAM macro {macro.strip()} in the top netlist")
        for _, instance, flop, cell in lane_flops(lane):
            name = f"\\{instance}.{flop}{cell} "
            if name not in top_text:
                raise PathError(f"no flop {name.strip()} in the top netlist")
    for tile in TILES:
        if not re.search(rf"^\s*tcpa_tile\s+u_tile_{tile}\s", top_text, re.M):
            raise PathError(f"no tile instance u_tile_{tile} in the top netlist")


def write_paths(kind, out):
    lines = ["initial begin"]
    for index, gate in enumerate(GATES):
        lines.append(f'  gate_names[{index}] = "{gate}";')
    lines.append("end")
    for tile_index, tile in enumerate(TILES):
        lines.append(f"assign tile_run[{tile_index}] = bench.dut.u_tile_{tile}.ctl_run;")
        lines.append(f"assign tile_clear[{tile_index}] = bench.dut.u_tile_{tile}.ctl_clear;")
        for pe in range(2):
            number = 2 * tile_index + pe
            for index, gate in enumerate(GATES):
                name = tile_name(kind, tile, f"u_pe{pe}/{gate}/u_cell", "GCLK")
                lines.append(f"assign gate_clock[{len(GATES) * number + index}] = {name};")
            for fifo in range(4):
                lines.append(f"assign fifo_ready[{4 * number + fifo}] = {ready_name(kind, tile, pe, fifo)};")
    for lane, tile in enumerate(LANE_TILES):
        instance = f"u_ibuf{lane}"
        lines.append(f"assign sram_clock[{lane}] = {macro_name(kind, instance, 'B_CLK')};")
        lines.append(f"assign sram_read[{lane}] = {macro_name(kind, instance, 'B_REN')};")
        lines.append(f"assign sram_address[{8 * lane} +: 8] = {macro_name(kind, instance, 'B_ADDR')};")
        lines.append(f"assign sram_data[{32 * lane} +: 32] = {macro_name(kind, instance, 'B_DOUT')};")
        for entry in range(2):
            gate = f"u_pe1/u_interconnect/g_fifo[{EAST}].u_fifo/g_entry[{entry}].u_gate/u_cell"
            lines.append(f"assign entry_clock[{2 * lane + entry}] = {tile_name(kind, tile, gate, 'GCLK')};")
        lines.append(f"assign entry_data[{16 * lane} +: 16] = bench.dut.u_tile_{tile}.spine_in_data;")
        lines.append(f"assign entry_ready[{lane}] = {ready_name(kind, tile, 1, EAST)};")
        for signal, instance, flop, cell in lane_flops(lane):
            lines.append(f"assign {signal}[{lane}] = {top_flop(kind, instance, flop, cell)};")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.kind == "netlist":
            if not args.top_netlist or not args.tile_netlist:
                raise PathError("the netlist form needs both netlists")
            check_netlists(Path(args.top_netlist).read_text(), Path(args.tile_netlist).read_text())
        write_paths(args.kind, Path(args.out))
    except (OSError, PathError) as error:
        print(f"probe paths: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
