#!/bin/sh
# Floorplan check and its failure cases

# Take the level as the argument, placed in build/LEVEL unless BUILD_DIR or PLATFORM_DIR say otherwise
project_dir=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-ulc_part}
build_dir=${BUILD_DIR:-$project_dir/build}
level_dir=$build_dir/$level
platform_dir=${PLATFORM_DIR:-$build_dir/platform/asap7}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

case $level in
    ulc_part) routing_top=M6 wrong_top=M7 orientation=macro_orientation ;;
    utila_ulc) routing_top=M7 wrong_top=M6 orientation=partition_orientation ;;
    *) echo "test_check_floorplan: unknown level $level"; exit 1 ;;
esac

passed=0
failed=0

# Run the check and compare its verdict and its failing figure with the expectation
run_check() {
    description=$1 expected=$2 figure=$3 database=$4 routing=$5
    echo "test_check_floorplan: $description"
    env LEVEL=$level CHECK_DB=$database SCAN_CHAINS=$level_dir/scan_chains.txt \
        PLATFORM_DIR=$platform_dir MAX_ROUTING_LAYER=$routing \
        openroad -no_init -exit "$project_dir/tests/flow/check_floorplan.tcl" > "$work/check.log" 2>&1
    status=$?
    grep '^check_floorplan:\|passed,' "$work/check.log"
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        passed=$((passed + 1))
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "^check_floorplan: $figure .* FAIL" "$work/check.log"; then
        echo "test_check_floorplan: failed on $figure as intended"
        passed=$((passed + 1))
    else
        echo "test_check_floorplan: expected $expected${figure:+ on $figure}, exit status $status"
        tail -5 "$work/check.log"
        failed=$((failed + 1))
    fi
}

# Check the placed level as built
run_check "placed $level" pass "" "$level_dir/place.odb" $routing_top

# Check it again with the routing layers of the other level
run_check "wrong routing layer setting" fail routing_layers_setting "$level_dir/place.odb" $wrong_top

# Check a copy with the first macro turned round, so that its pins face the wrong way
cat > "$work/turn.tcl" <<EOF
read_db $level_dir/place.odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock]} {
        lappend macros \$inst
    }
}
set first [lindex [lsort -dictionary -command {apply {{a b} {string compare [\$a getName] [\$b getName]}}} \$macros] 0]
\$first setPlacementStatus PLACED
\$first setOrient [expr {[\$first getOrient] eq "R0" ? "MY" : "R0"}]
write_db $work/turned.odb
EOF
openroad -no_init -exit "$work/turn.tcl" > "$work/turn.log" 2>&1 || tail -3 "$work/turn.log"
run_check "first macro turned round" fail $orientation "$work/turned.odb" $routing_top

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
