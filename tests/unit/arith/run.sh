#!/bin/bash
# Arithmetic unit tests

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${ARITH_BUILD:-/tmp/arith}
vectors=$build/vectors
rtl=$root/rtl
mkdir -p "$build"

common=(
  "$rtl/common/ulc_pkg.sv"
  "$rtl/part/ulc_carry_save_pkg.sv"
)
rotator=("${common[@]}"
  "$rtl/part/ulc_cordic_directions.sv"
  "$rtl/part/ulc_cordic_first.sv"
  "$rtl/part/ulc_cordic_triple.sv"
  "$rtl/part/ulc_cordic_pair.sv"
  "$rtl/part/ulc_rotator_scale.sv"
  "$rtl/part/ulc_full_add.sv"
  "$rtl/part/ulc_add_pair.sv"
  "$rtl/part/ulc_ripple_chain.sv"
  "$rtl/part/ulc_ripple_add.sv"
  "$rtl/part/ulc_add_sub.sv"
  "$rtl/part/ulc_rotator_gain.sv"
  "$rtl/part/ulc_rotator.sv")
vector=("${common[@]}"
  "$rtl/part/ulc_cordic_vector_step.sv"
  "$rtl/part/ulc_cordic_vector.sv")
tracker=("${vector[@]}"
  "$rtl/part/ulc_slope_update.sv"
  "$rtl/part/ulc_slope_track.sv")
interp=("${common[@]}" "$rtl/part/ulc_interp.sv")
mac=("${common[@]}" "$rtl/part/ulc_mac_lane.sv")

failed=()

# Record one step as passed or failed
note() {
  if [ "$2" -eq 0 ]; then
    echo "  ok: $1"
  else
    echo "  FAILED: $1"
    failed+=("$1")
  fi
}

echo "== algorithm checks against the golden formulas"
python3 "$here/check_algorithms.py"
note "algorithm checks" $?

echo "== vectors"
python3 "$here/gen_vectors.py" "$vectors"
note "vector generation" $?

echo "== lint (verilator --lint-only -Wall)"
lint() {
  local name=$1
  local top=$2
  shift 2
  verilator --lint-only -Wall "$here/lint.vlt" "$@" --top-module "$top" > "$build/lint_$name.log" 2>&1
  local status=$?
  grep -E "%(Warning|Error)" "$build/lint_$name.log" | head -20
  note "lint $name" $status
}
lint rotator_sample ulc_rotator "${rotator[@]}"
lint rotator_anchor ulc_rotator -GVALUES=4 -GGAIN=9949 -GSATURATE=0 "${rotator[@]}"
lint rotator_clamp ulc_rotator -GVALUES=4 "${rotator[@]}"
lint slope_track ulc_slope_track "${tracker[@]}"
lint interp ulc_interp "${interp[@]}"
lint mac_lane ulc_mac_lane "${mac[@]}"

echo "== testbenches (verilator --binary --timing)"
simulate() {
  local name=$1
  local top=$2
  local data=$3
  shift 3
  local options=()
  local sources=()
  for item in "$@"; do
    case $item in
      -G*) options+=("$item") ;;
      *) sources+=("$item") ;;
    esac
  done
  echo "-- $name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style "${options[@]}" --top-module "$top" \
    -Mdir "$build/obj_$name" -o sim "${sources[@]}" "$here/$top.sv" > "$build/build_$name.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$build/build_$name.log"
    note "$name (build)" 1
    return
  fi
  local arguments=()
  if [ -n "$data" ]; then
    arguments=(+stimulus="$vectors/$data.in" +expected="$vectors/$data.out" +count="$(cat "$vectors/$data.count")")
  fi
  "$build/obj_$name/sim" "${arguments[@]}" > "$build/sim_$name.log" 2>&1
  grep -E "^(PASS|FAIL|ERROR|G=)" "$build/sim_$name.log" | head -20
  grep -q "^PASS" "$build/sim_$name.log"
  note "$name" $?
}
simulate rotator_sample tb_ulc_rotator rotator_sample "${rotator[@]}"
simulate rotator_anchor tb_ulc_rotator rotator_anchor -GVALUES=4 -GGAIN=9949 -GSATURATE=0 -GLATENCY=15 "${rotator[@]}"
simulate rotator_clamp tb_ulc_rotator rotator_clamp -GVALUES=4 -GLATENCY=15 "${rotator[@]}"
simulate cordic_vector tb_ulc_cordic_vector vector "${vector[@]}"
simulate slope_update tb_ulc_slope_update "" "$rtl/part/ulc_carry_save_pkg.sv" "$rtl/part/ulc_slope_update.sv"
simulate slope_track tb_ulc_slope_track track "${tracker[@]}"
simulate interp tb_ulc_interp interp "${interp[@]}"
simulate mac_lane tb_ulc_mac_lane mac "${mac[@]}"

echo "== summary"
if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS: all arithmetic unit tests"
  exit 0
fi
echo "FAIL: ${failed[*]}"
exit 1
