#!/usr/bin/env bash
# Floorplan check on bad inputs

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
: "${OPENROAD:?}" "${ROOT:?}" "${CHECK_BUILD:?}" "${TILE_DEF:?}" "${TOP_DEF:?}" "${TILE_SRAM:?}" "${TOP_SRAM:?}" "${TILE_LEF:?}"
: "${TILE_SPARES:?}" "${TOP_SPARES:?}" "${TILE_CHAINS:?}" "${TOP_CHAINS:?}" "${TILE_FINAL_DEF:?}" "${TOP_FINAL_DEF:?}"
missed=0
count=0

while read -r level case check; do
    [[ -z "$level" || "$level" == \#* ]] && continue
    count=$((count + 1))
    dir=$CHECK_BUILD/cases/${level}_${case}
    rm -rf "$dir"
    mkdir -p "$dir"

    # Write the bad input
    check_level=$level
    case $level in
        tile)
            source_def=$TILE_DEF
            macro=$TILE_SRAM
            spares=$TILE_SPARES
            chains=$TILE_CHAINS
            ;;
        top)
            source_def=$TOP_DEF
            macro=$TOP_SRAM
            spares=$TOP_SPARES
            chains=$TOP_CHAINS
            ;;
        *)
            echo "MISSED $level $case: unknown level"
            missed=$((missed + 1))
            continue
            ;;
    esac

    # Cases named final_* start from the final layout and take its check
    layout=placed
    if [[ "$case" == final_* ]]; then
        layout=final
        source_def=$([ "$level" = tile ] && echo "$TILE_FINAL_DEF" || echo "$TOP_FINAL_DEF")
    fi
    if ! env ROOT="$ROOT" MACROS="$macro" TILE_LEF="$TILE_LEF" CASE_LEVEL="$check_level" CASE="$case" \
            CASE_DEF="$source_def" CASE_DIR="$dir" $OPENROAD "$here/make_case.tcl" > "$dir/make.log" 2>&1; then
        echo "MISSED $level $case: the bad input was not written, see $dir/make.log"
        missed=$((missed + 1))
        continue
    fi

    # Run the check on it, with the changed settings where the case has them
    settings=()
    [ -f "$dir/settings.tcl" ] && settings+=(CHECK_SETTINGS="$dir/settings.tcl")
    [ -d "$dir/flow" ] && settings+=(CHECK_FLOW_DIR="$dir/flow")
    env ROOT="$ROOT" MACROS="$macro" TILE_LEF="$TILE_LEF" CHECK_LEVEL="$check_level" CHECK_LAYOUT="$layout" \
        CHECK_DEF="$dir/$(basename "$source_def")" \
        CHECK_SPARES="$spares" CHECK_CHAINS="$chains" "${settings[@]}" $OPENROAD "$ROOT/scripts/check_floorplan.tcl" > "$dir/check.log" 2>&1
    status=$?

    # Expect a non-zero exit and the named check among the failures
    failures=$(grep '^FAIL ' "$dir/check.log" | sed -E 's/^FAIL (.{28}).*/\1/; s/ +$//' | paste -sd, -)
    if [ $status -ne 0 ] && grep -q "^FAIL $check " "$dir/check.log"; then
        echo "caught $level $case: $(grep "^FAIL $check " "$dir/check.log")"
        echo "       failing checks: $failures"
    else
        echo "MISSED $level $case: exit $status, expected FAIL $check, failing checks: ${failures:-none}"
        missed=$((missed + 1))
    fi
done < "$here/cases.txt"

echo "floorplan cases: $((count - missed)) of $count caught"
[ $missed -eq 0 ]
