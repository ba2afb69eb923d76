#!/bin/sh
# Flat timing across the hierarchy

project_dir=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$project_dir/build}
top_netlist=$build_dir/signoff/utila_ulc/layout/final.v
part_netlist=$build_dir/signoff/ulc_part/layout/final.v
top_spef=$build_dir/signoff/utila_ulc/parasitics/CORNER.spef
part_spef=$build_dir/signoff/ulc_part/parasitics/CORNER.spef
sdc=$project_dir/constraints/utila_ulc.MODE.sdc
platform=${PLATFORM_DIR:-$build_dir/platform/asap7}
macro_libs=$platform/lib/NLDM/fakeram_256x128.lib
corners="slow fast"
modes="func shift"
out=$build_dir/targets/flat
paths=5
threads=2

usage() {
    cat <<EOF
usage: flat_timing.sh [options]
  --top-netlist FILE    top netlist ($top_netlist)
  --part-netlist FILE   partition netlist ($part_netlist)
  --top-spef FILE       top parasitics, CORNER replaced by sign-off's name of each corner ($top_spef)
  --part-spef FILE      partition parasitics, read for each copy ($part_spef)
  --no-spef             time with ideal wires, for development
  --sdc FILE            constraints, MODE replaced by each mode ($sdc)
  --corners LIST        ($corners)
  --modes LIST          ($modes)
  --macro-libs LIST     Liberty of the partition's macros ($macro_libs)
  --out DIR             reports and logs ($out)
  --paths N             worst paths of each kind in the reports ($paths)
  --threads N           ($threads)
EOF
}

while [ $# -gt 0 ]; do
    case $1 in
        --top-netlist) top_netlist=$2; shift ;;
        --part-netlist) part_netlist=$2; shift ;;
        --top-spef) top_spef=$2; shift ;;
        --part-spef) part_spef=$2; shift ;;
        --no-spef) top_spef= part_spef= ;;
        --sdc) sdc=$2; shift ;;
        --corners) corners=$2; shift ;;
        --modes) modes=$2; shift ;;
        --macro-libs) macro_libs=$2; shift ;;
        --out) out=$2; shift ;;
        --paths) paths=$2; shift ;;
        --threads) threads=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) echo "flat_timing: unknown option $1"; usage; exit 1 ;;
    esac
    shift
done

# Name a corner as sign-off names its parasitics
spef_corner() {
    case $1 in
        slow) echo SS ;;
        fast) echo FF ;;
        typical) echo TT ;;
        *) echo "$1" ;;
    esac
}

# Check every input before the long sessions start
inputs="$top_netlist $part_netlist $macro_libs"
for corner in $corners; do
    inputs="$inputs $(echo "$top_spef $part_spef" | sed "s/CORNER/$(spef_corner $corner)/g")"
done
for mode in $modes; do
    inputs="$inputs $(echo "$sdc" | sed "s/MODE/$mode/")"
done
missing=0
for file in $(echo $inputs | tr ' ' '\n' | sort -u); do
    if [ ! -f "$file" ]; then
        echo "flat_timing: $file is missing"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "flat_timing: FAIL (inputs missing)"
    exit 1
fi
mkdir -p "$out"

# Time each corner and mode in a session of its own, as sign-off does
failed=0
for corner in $corners; do
    for mode in $modes; do
        echo "flat_timing: $corner $mode, log in $out/${corner}_$mode.log"
        start=$(date +%s)
        env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_PLATFORM="$platform" FLAT_MACRO_LIBS="$macro_libs" \
            FLAT_TOP_NETLIST="$top_netlist" FLAT_PART_NETLIST="$part_netlist" \
            FLAT_TOP_SPEF="$(echo "$top_spef" | sed "s/CORNER/$(spef_corner $corner)/")" \
            FLAT_PART_SPEF="$(echo "$part_spef" | sed "s/CORNER/$(spef_corner $corner)/")" \
            FLAT_SDC="$(echo "$sdc" | sed "s/MODE/$mode/")" FLAT_REPORT="$out/${corner}_$mode.rpt" \
            FLAT_PATHS=$paths FLAT_INSERTION_LIMIT=595 FLAT_SKEW_LIMIT=100 \
            sta -no_splash -threads "$threads" -exit "$project_dir/flow/checks/flat_timing.tcl" \
            > "$out/${corner}_$mode.log" 2>&1
        status=$?
        grep '^flat_timing:' "$out/${corner}_$mode.log"
        if ! grep -q "^flat_timing: $corner $mode: PASS" "$out/${corner}_$mode.log"; then
            if [ $status -eq 0 ]; then
                echo "flat_timing: $corner $mode ended without a verdict"
            else
                grep -i 'error' "$out/${corner}_$mode.log" | head -3
            fi
            failed=$((failed + 1))
        fi
        echo "flat_timing: $corner $mode took $(( $(date +%s) - start )) s"
    done
done

if [ $failed -ne 0 ]; then
    echo "flat_timing: FAIL ($failed of $(( $(echo $corners | wc -w) * $(echo $modes | wc -w) )) runs)"
    exit 1
fi
echo "flat_timing: PASS"
