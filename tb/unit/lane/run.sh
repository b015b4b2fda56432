#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/lane
seeds=${1:-3}
percent=${2:-70}
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane -Mdir "$build/obj" -j 4 \
  "$root/rtl/lane_pkg.sv" "$root/rtl/align_shift.sv" "$root/rtl/fft_butterfly.sv" "$root/rtl/fft_cmul.sv" \
  "$root/rtl/fft_rot8.sv" "$root/rtl/fft_sdf_core.sv" "$root/rtl/fft_reorder.sv" "$root/rtl/fft_normalise.sv" \
  "$root/rtl/fft_lane.sv" "$root/rtl/infl_mul.sv" "$root/rtl/rfft_pack.sv" "$here/tb_lane.sv" >"$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
passed=0
failed=0
for mode in forward inverse separate multiply raw; do
  seed=1
  while [ "$seed" -le "$seeds" ]; do
    folder=$build/vectors_${mode}_$seed
    abort=
    [ $((seed % 2)) -eq 0 ] && abort=--abort
    python3 "$here/lane_vectors.py" "$mode" "$folder" --seed "$seed" $abort
    if "$build/obj/Vtb_lane" +vectors="$folder" +advance="$percent" +verilator+seed+"$seed" >"$folder/run.log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    tail -1 "$folder/run.log"
    seed=$((seed + 1))
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
