#!/bin/sh
# Deinterleaver and demapper unit test: build, generate vectors, run every case
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DIL_OUT:-$root/build/dil}
here="$root/tests/unit/deinterleaver_demapper"
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module dil_demap_tb \
  -Mdir "$out/obj" -o tb \
  "$root/sim/kit_cells.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/dil_write.sv" "$root/rtl/dil_read.sv" "$root/rtl/dil_return_buffer.sv" \
  "$root/rtl/demapper.sv" "$root/rtl/demap_split.sv" "$root/rtl/demap_lookup.sv" \
  "$root/rtl/demap_llr.sv" "$root/rtl/llr_skid.sv" \
  "$here/dil_demap_tb.sv" > "$out/build.log" 2>&1 || { echo "FAIL build (see $out/build.log)"; exit 1; }

failed=0

# name, generator options, testbench options
run_case() {
  name=$1
  generate=$2
  bench=$3
  python3 "$here/gen_vectors.py" "$out/$name" $generate > /dev/null || { echo "FAIL $name: vectors"; failed=1; return; }
  timeout 900 "$out/obj/tb" +case="$out/$name" $bench > "$out/$name.log" 2>&1
  if grep -q '^PASS' "$out/$name.log"; then
    echo "PASS $name"
    grep -E "symbols,|reads in|reset at|restart at" "$out/$name.log"
  else
    echo "FAIL $name"
    grep -m 12 -E 'ERROR|FAIL|Error' "$out/$name.log"
    failed=1
  fi
}

run_case 4k_depth1      "--symbols 5 --ti-depth 1 --fi-key 1443 --profile-en 15 --seed 11" \
                        "+ready=70 +grant=85"
run_case 4k_depth6      "--symbols 12 --ti-depth 6 --fi-key 291 --profile-en 11 --seed 12" \
                        "+ready=90 +grant=75 +stall_start=4 +stall_symbols=3"
run_case 4k_depth32     "--symbols 36 --ti-depth 32 --fi-key 4095 --profile-en 7 --seed 13" \
                        "+ready=60 +grant=90"
run_case 8k_depth3      "--fft-8k 1 --symbols 7 --ti-depth 3 --fi-key 6844 --profile-en 14 --seed 14" \
                        "+ready=100 +grant=100"
run_case 8k_overrun     "--fft-8k 1 --symbols 40 --ti-depth 2 --fi-key 77 --profile-en 15 --seed 15" \
                        "+ready=80 +grant=90 +stall_start=1 +stall_symbols=36"
run_case 4k_overrun     "--symbols 70 --ti-depth 0 --fi-key 1000 --profile-en 13 --seed 16" \
                        "+ready=95 +grant=95 +stall_start=2 +stall_symbols=66"
run_case 4k_reset        "--symbols 8 --ti-depth 3 --fi-key 2748 --profile-en 15 --seed 17" \
                        "+ready=80 +grant=90 +reset_at=5 +reset_cycles=16"
run_case 8k_reset        "--fft-8k 1 --symbols 5 --ti-depth 1 --fi-key 333 --profile-en 15 --seed 18" \
                        "+ready=100 +grant=100 +reset_at=2 +reset_cycles=16 +reset_stall=0"
run_case 4k_restart      "--symbols 6 --ti-depth 2 --fi-key 99 --profile-en 15 --seed 19" \
                        "+ready=90 +grant=90 +restart=1"

# The checker must reject a wrong expectation: flip one LLR bit of the first case
rm -rf "$out/4k_depth1_bad"
cp -r "$out/4k_depth1" "$out/4k_depth1_bad"
python3 - "$out/4k_depth1_bad/expect.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[100] = "%020x" % (int(lines[100], 16) ^ 1)
open(path, "w").write("\n".join(lines) + "\n")
PY
timeout 900 "$out/obj/tb" +case="$out/4k_depth1_bad" +ready=70 +grant=85 > "$out/4k_depth1_bad.log" 2>&1
if grep -q '^FAIL' "$out/4k_depth1_bad.log"; then
  echo "PASS checker rejects a corrupted expectation"
else
  echo "FAIL checker accepted a corrupted expectation"
  failed=1
fi

exit $failed
