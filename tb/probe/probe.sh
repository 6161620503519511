#!/bin/bash
# usage: probe.sh OUT rtl RTL_DIR
#        probe.sh OUT netlist TOP_NETLIST TILE_NETLIST
# Runs the bench's idle run under the probe testbench in Icarus. Exit status 1 is a failed probe
# check, 3 a failed check of the bench itself and 2 any other failure, so that a bad input is seen
# to fail for the right reason.
set -u -o pipefail

out=$1
kind=$2
shift 2
here=$(dirname "$0")
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"

sources=()
case $kind in
  rtl)
    python3 "$here/probe_paths.py" --kind rtl --out "$out/probe_paths.svh" || exit 2
    sources+=("$1/tcpa_pkg.sv")
    for file in "$1"/tcpa_*.sv; do
      [[ $file == */tcpa_pkg.sv ]] || sources+=("$file")
    done
    ;;
  netlist)
    python3 "$here/probe_paths.py" --kind netlist --top-netlist "$1" --tile-netlist "$2" \
      --out "$out/probe_paths.svh" || exit 2
    # every flop takes the delayed wrapper of the shift testbench, since the kit's zero-delay flops
    # race along the clock tree
    sources+=("$here/../scan/scan_cells.v")
    flops='sdfrbpq_1|sdfrbpq_2|sdfrbp_1|sdfrbp_2|sdfbbp_1'
    index=0
    for file in "$@"; do
      sed -E "s/^(\s*)sg13g2_($flops)(\s)/\1scan_delay_\2\3/" "$file" > "$out/netlist_$index.v"
      sources+=("$out/netlist_$index.v")
      index=$((index + 1))
    done
    ;;
  *)
    echo "probe: unknown input kind $kind"
    exit 2
    ;;
esac
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# FUNCTIONAL selects the SRAM model without timing checks
if ! iverilog -g2012 -DFUNCTIONAL -I "$out" -o "$out/probe.vvp" -s tcpa_probe_tb "$here/tcpa_probe_tb.sv" \
    "$here/../tcpa_tb.sv" "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  echo "probe: iverilog failed, see $out/compile.log"
  exit 2
fi

start=$(date +%s)
timeout 1800 vvp -n "$out/probe.vvp" +test=idle > "$out/simulation.log" 2>&1
status=$?
grep -E '^(probe|idle run|BENCH)' "$out/simulation.log"
echo "probe: simulation took $(( $(date +%s) - start )) s"
if [[ $status -ne 0 ]]; then
  echo "probe: vvp exited with $status"
  exit 2
fi

if grep -q '^BENCH FAIL' "$out/simulation.log"; then
  exit 3
fi

pattern='^probe: [0-9]+ idle and [0-9]+ busy PEs over [0-9]+ cycles, buffer path .*, ([0-9]+) errors, (pass|FAIL)$'
verdict=$(grep -E "$pattern" "$out/simulation.log" | tail -n 1)
if [[ ! $verdict =~ $pattern ]]; then
  echo "probe: no verdict from the testbench"
  exit 2
fi
failed=0
if [[ ${BASH_REMATCH[1]} -ne 0 || ${BASH_REMATCH[2]} != pass ]]; then
  failed=1
fi
summary='^probe lane [0-9]+: [0-9]+ SRAM reads, [0-9]+ FIFO writes; [0-9]+ lane words judged, [0-9]+ excluded'
if [[ $(grep -cE "$summary" "$out/simulation.log") -ne 3 ]]; then
  echo "probe: no buffer path summary for each of the three lanes"
  exit 2
fi
if [[ $failed -ne 0 ]]; then
  exit 1
fi
if [[ $(tail -n 2 "$out/simulation.log" | grep -c '^BENCH PASS$') -ne 1 ]]; then
  echo "probe: the bench's idle run did not pass"
  exit 2
fi
