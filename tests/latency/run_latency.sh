#!/usr/bin/env bash
# Sample-to-rounding latency check

set -u
cd "$(dirname "$0")/../.."

build=${LATENCY_BUILD:-build/latency}
mkdir -p "$build"

# Build the harness, which looks inside the rounding stage
echo "building $build/ulc_latency_tb"
if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ulc_latency_tb -Mdir "$build/obj" -o ulc_latency_tb \
    rtl/common/ulc_pkg.sv $(ls rtl/common/*.sv | grep -v ulc_pkg.sv) rtl/part/*.sv rtl/top/*.sv \
    tb/models/*.sv tests/latency/ulc_latency_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "latency: build failed"
  exit 1
fi

# Measure against the 30-cycle limit
echo "running with the limit of 30 cycles"
"$build/obj/ulc_latency_tb" +limit=30 > "$build/limit30.log" 2>&1
grep -E '^(FIGURE|ERROR)' "$build/limit30.log"
if ! grep -q '^LATENCY PASS' "$build/limit30.log"; then
  echo "latency: FAIL"
  exit 1
fi

# Show that the check can fail, with a limit that no design meets
echo "running with a limit of 5 cycles, which must fail"
"$build/obj/ulc_latency_tb" +limit=5 > "$build/limit5.log" 2>&1
grep -E '^ERROR' "$build/limit5.log" | head -n 1
if ! grep -q '^LATENCY FAIL' "$build/limit5.log"; then
  echo "latency: the check passed a limit of 5 cycles, so it cannot be trusted"
  exit 1
fi

echo "latency: PASS"
