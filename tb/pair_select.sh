#!/bin/sh
# build the pair selector's unit testbench in Verilator against the RTL of a source tree and run it
set -u

bench=$(cd "$(dirname "$0")" && pwd)/pair_select_tb.sv
root=${1:-.}
build=${2:-$root/build/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sources="$root/rtl/cgp_pkg.sv $root/rtl/cgp_clock_gate.sv $root/rtl/cgp_pair_select.sv"

for file in "$bench" $sources "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 +define+FUNCTIONAL \
  --top-module pair_select_tb -Mdir "$build/obj" \
  "$bench" $sources -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  echo "build failed"
  exit 1
}

# the wear revision's selector carries the widths with the lists
widths=""
if grep -q 'pair_widths0' "$root/rtl/cgp_pair_select.sv"; then
  widths=+widths
fi

failed=0
run() {
  name=$1
  shift
  start=$(date +%s.%N)
  status=0
  timeout 600 "$build/obj/Vpair_select_tb" "$@" $widths > "$build/$name.log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep '^UNIT ' "$build/$name.log" | tail -n 1)
  if [ $status -ne 0 ] || ! echo "$verdict" | grep -q '^UNIT PASS ' || grep -q '%Error' "$build/$name.log"; then
    failed=$((failed + 1))
    verdict="FAIL (${verdict:-no verdict}, exit $status)"
  fi
  printf '%-16s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
}

run finish_tie +test=finish_tie
run held_pause +test=held_pause
for seed in $(seq 1 20); do
  run "random_$seed" +test=random "+seed=$seed"
done

# the matcher busy after each admission and the queue full for whole stretches
for seed in $(seq 21 24); do
  run "random_$seed" +test=random "+seed=$seed" +busy=200 +room
done

[ $failed -eq 0 ]
