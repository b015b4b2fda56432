#!/bin/sh
set -e
: "${SIMULATE:?must hold the simulator command from the tool include, as make unit sets it}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/lane
seeds=${1:-3}
percent=${2:-70}
mkdir -p "$build"
printf '%s\n' "$root/rtl/lane_pkg.sv" "$root/rtl/align_shift.sv" "$root/rtl/fft_butterfly.sv" \
  "$root/rtl/fft_cmul.sv" "$root/rtl/fft_rot8.sv" "$root/rtl/fft_sdf_core.sv" "$root/rtl/fft_reorder.sv" \
  "$root/rtl/fft_normalise.sv" "$root/rtl/fft_lane.sv" "$root/rtl/infl_mul.sv" "$root/rtl/rfft_pack.sv" \
  "$here/tb_lane.sv" > "$build/files.f"
passed=0
failed=0
for mode in forward inverse separate multiply raw; do
  seed=1
  while [ "$seed" -le "$seeds" ]; do
    folder=$build/vectors_${mode}_$seed
    abort=
    [ $((seed % 2)) -eq 0 ] && abort=--abort
    python3 "$here/lane_vectors.py" "$mode" "$folder" --seed "$seed" $abort
    command=$(printf '%s' "$SIMULATE" | sed -e "s|{files}|$build/files.f|" -e "s|{top}|tb_lane|" -e "s|{seed}|$seed|")
    if $command +vectors="$folder" +advance="$percent" >"$folder/run.log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "PASS|FAIL" "$folder/run.log" | tail -n 1
    seed=$((seed + 1))
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
