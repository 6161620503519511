#!/bin/bash
# usage: four_state.sh OUT rtl RTL_DIR
#        four_state.sh OUT netlist TOP_NETLIST TILE_NETLIST
# Exit status 1 is an unknown control output and 2 any other failure, so that a bad input is seen to
# fail for the right reason.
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
    sources+=("$1/tcpa_pkg.sv")
    for file in "$1"/tcpa_*.sv; do
      [[ $file == */tcpa_pkg.sv ]] || sources+=("$file")
    done
    ;;
  netlist)
    # Every scan flop takes the delayed wrapper of the shift testbench, since the kit's zero-delay
    # flops race along the clock tree.
    sources+=("$here/../scan/scan_cells.v")
    flops='sdfrbpq_1|sdfrbpq_2|sdfrbp_1|sdfrbp_2|sdfbbp_1'
    index=0
    for file in "$@"; do
      if [[ ! -f $file ]]; then
        echo "four-state: missing netlist $file"
        exit 2
      fi
      sed -E "s/^(\s*)sg13g2_($flops)(\s)/\1scan_delay_\2\3/" "$file" > "$out/netlist_$index.v"
      sources+=("$out/netlist_$index.v")
      index=$((index + 1))
    done
    ;;
  *)
    echo "four-state: unknown input kind $kind"
    exit 2
    ;;
esac
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# FUNCTIONAL selects the SRAM model without timing checks
if ! iverilog -g2012 -DFUNCTIONAL -o "$out/four_state.vvp" -s four_state_tb "$here/four_state_tb.sv" \
    "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  echo "four-state: iverilog failed, see $out/compile.log"
  exit 2
fi

timeout 600 vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -v '\$finish called' "$out/simulation.log"
if [[ $status -ne 0 ]]; then
  echo "four-state: vvp exited with $status"
  exit 2
fi

pattern='^four-state: ([0-9]+) unknown control values, ([0-9]+) AHB errors, (pass|FAIL)$'
verdict=$(grep -E "$pattern" "$out/simulation.log" | tail -n 1)
if [[ ! $verdict =~ $pattern ]]; then
  echo "four-state: no verdict from the testbench"
  exit 2
fi
if [[ ${BASH_REMATCH[1]} -ne 0 ]]; then
  exit 1
fi
if [[ ${BASH_REMATCH[2]} -ne 0 || ${BASH_REMATCH[3]} != pass ]]; then
  exit 2
fi
