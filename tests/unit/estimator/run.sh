#!/bin/sh
# Estimator unit test: vectors from the model, one Verilator build, one run per scenario
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/est}
rtl=${RTL:-$root/rtl}
scenarios=${SCENARIOS:-"edges_4k runs_8k dense_4k pairs_8k sparse_4k gaps_8k allexcluded_4k wrap_4k edgegap_4k edgegap_8k edgepair_4k edgepair_8k edgelimit_4k edgelimit_8k edgefar_4k edgefar_8k edgecount_4k restart_4k restart_8k
  spread_4k spread_8k fewslots_4k fewslots_8k rare1_4k rare1_8k rare2_4k rare2_8k rare3_4k rare3_8k
  rare4_4k rare4_8k rare5_4k rare5_8k rare6_4k rare6_8k rare7_4k rare7_8k rare8_4k rare8_8k"}
misses=${MISSES:-""}
taps=${TAPS:-8}
mkdir -p "$work"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_estimator -GTAPS="$taps" -Mdir "$work/obj" -o tb_estimator \
  "$root/sim/kit_cells.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x256.sv" \
  "$rtl"/est_*.sv "$rtl/estimator.sv" "$root/tests/unit/estimator/tb_estimator.sv" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

failed=""
for scenario in $scenarios; do
  python3 "$root/tests/unit/estimator/make_vectors.py" --taps "$taps" "$scenario" "$work/$scenario"
  if "$work/obj/tb_estimator" +vectors="$work/$scenario" > "$work/$scenario.log" 2>&1; then
    grep -E "^PASS" "$work/$scenario.log"
  else
    tail -15 "$work/$scenario.log"
    failed="$failed $scenario"
  fi
done

for scenario in $misses; do
  python3 "$root/tests/unit/estimator/make_vectors.py" --taps "$taps" "$scenario" "$work/$scenario"
  if "$work/obj/tb_estimator" +vectors="$work/$scenario" > "$work/$scenario.log" 2>&1; then
    echo "LISTED MISS NOW PASSES $scenario"
  else
    echo "LISTED MISS $scenario (fails as listed)"
  fi
done

if [ -n "$failed" ]; then
  echo "FAILED:$failed"
  exit 1
fi
echo "all scenarios passed"
