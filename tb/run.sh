#!/bin/sh
# build the testbench in Verilator and run the named runs (default all)
set -eu
cd "$(dirname "$0")/.."

build=build/tb
runs=${*:-"workload latency resets pairing geometry sets queue registers"}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
mkdir -p "$build"

# the cases depend on CANDIDATES, which stands in the third word of every command file
candidates=$(sed -n 's/.*localparam int CANDIDATES = \([0-9]*\);.*/\1/p' rtl/cgp_pkg.sv)
for file in tests/cases/*.cmd; do
  made=$(grep -v '^//' "$file" | sed -n '3p')
  if [ "$((0x$made))" -ne "$candidates" ]; then
    echo "$file was made for $((0x$made)) candidates and rtl/cgp_pkg.sv has $candidates: run python3 tb/gen_cases.py"
    exit 1
  fi
done

rtl="rtl/cgp_pkg.sv $(ls rtl/*.sv | grep -v cgp_pkg.sv)"
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 +define+FUNCTIONAL \
  --top-module pantin_cgp_tb -Mdir "$build/obj" \
  tb/pantin_cgp_tb.sv $rtl $macros -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  echo "build failed"
  exit 1
}

failed=0
for run in $runs; do
  start=$(date +%s.%N)
  status=0
  timeout 300 "$build/obj/Vpantin_cgp_tb" "+test=$run" +period_ns=8.333 > "$build/$run.log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
  if [ $status -ne 0 ] || ! echo "$verdict" | grep -qx 'BENCH PASS' || grep -q 'BENCH FAIL\|%Error\|Assertion' "$build/$run.log"; then
    failed=$((failed + 1))
    verdict="FAIL ($verdict)"
  fi
  printf '%-10s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
done
[ $failed -eq 0 ]
