#!/usr/bin/env bash
# ECO rounds on the routed database, with every mode's hold checked around each round.
# usage: eco_stage.sh LEVEL FIRST_DB LAST_DB STEP...
set -euo pipefail

level=$1
first=$2
last=$3
shift 3
steps=("$@")
: "${ROUTER:?no router command}"
aim=${HOLD_AIM:-5}
target=${HOLD_TARGET:-8}
guard=${HOLD_GUARD:-10}
modes=(func_hi func_lo scan_shift scan_capture)
corners=(SS FF)
build=build/$level
checks=${ECO_CHECK_DIR:-$build/eco_check}
rm -rf "$checks"
mkdir -p "$checks"

# Table of the worst hold and setup of every mode at SS and FF, one session each (ECO_CHECK_JOBS at a
# time), since the sign-off reads one mode at one corner and the partition's generated lane clock
# mixes corners in one session
check() {
    local db=$1 name=$2 mode corner log line jobs=0
    local -a pids=()
    : > "$checks/$name.table"
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            log=$checks/${name}_${mode}_$corner.log
            env DB="$db" LEVEL="$level" CORNER="$corner" SIGNOFF_MODE="$mode" ${CHECK_ROUTER:-$ROUTER} flow/hold_check.tcl > "$log" 2>&1 &
            pids+=($!)
            jobs=$((jobs + 1))
            if [ "$jobs" -ge "${ECO_CHECK_JOBS:-4}" ]; then
                wait -n || true
                jobs=$((jobs - 1))
            fi
        done
    done
    local failed=0 pid
    for pid in "${pids[@]}"; do
        wait "$pid" 2>/dev/null || true
    done
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            log=$checks/${name}_${mode}_$corner.log
            if ! line=$(grep '^check ' "$log"); then
                tail -3 "$log"
                echo "eco: hold check of $db failed in $mode at $corner, no hold line in $log"
                exit 1
            fi
            echo "$line" >> "$checks/$name.table"
        done
    done
}

show() {
    awk '{ printf "eco hold %-12s %s %8.2f ps, setup %8.2f ps, worst hold from %s to %s\n", $2, $3, $5, $7, $8, $9 }' "$1"
}

hold_of() {
    awk -v mode="$2" -v corner="$3" '$2 == mode && $3 == corner { print $5 }' "$checks/$1.table"
}

below() {
    awk -v a="$1" -v b="$2" 'BEGIN { exit !(a < b) }'
}

# One round of flow/eco.tcl: WHAT CORNER MODE SCAN_MARGIN [HOLD_MARGIN]
round=0
database=$first
run_round() {
    local what=$1 corner=$2 mode=$3 scan_margin=$4 hold_margin=${5:-} out log
    local -a settings
    round=$((round + 1))
    out=$build/eco_$round.odb
    log=$build/eco_${round}_${what}_${mode}_$corner.log
    if [ "$corner" = SSFF ]; then
        settings=("CORNERS=SS FF")
    else
        settings=("CORNER=$corner")
    fi
    if [ -n "$hold_margin" ]; then
        settings+=("HOLD_MARGIN=$hold_margin")
    fi
    if ! env "${settings[@]}" LEVEL="$level" IN="$database" OUT="$out" STEP="$what" SIGNOFF_MODE="$mode" \
        SCAN_HOLD_MARGIN="$scan_margin" $ROUTER flow/eco.tcl > "$log" 2>&1; then
        tail -3 "$log"
        exit 1
    fi
    grep -h '^eco ' "$log"
    database=$out
    check "$database" "$round"
}

# Mode and corner pairs of a table below a floor: the lower of the slack in the table named by
# BEFORE (when given) and LEVEL. Pairs of the mode MODE at the corners CORNER are left out.
# usage: low_pairs TABLE LEVEL [BEFORE MODE CORNER]
low_pairs() {
    local table=$1 level_ps=$2 before=${3:-} own_mode=${4:-} own_corner=${5:-} mode corner slack floor
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            if [ "$mode" = "$own_mode" ] && [[ "$own_corner" == *"$corner"* ]]; then
                continue
            fi
            slack=$(hold_of "$table" "$mode" "$corner")
            floor=$level_ps
            if [ -n "$before" ]; then
                floor=$(awk -v a="$(hold_of "$before" "$mode" "$corner")" -v b="$level_ps" 'BEGIN { print (a < b ? a : b) }')
            fi
            # 0.1 ps of rerouting noise
            if below "$slack" "$(awk -v f="$floor" 'BEGIN { print f - 0.1 }')"; then
                echo "$mode:$corner:$slack:$floor"
            fi
        done
    done
}

# A guard or final round must not cost setup where it is thin: under 10 ps, a loss of over 1 ps in
# any mode and corner stops the stage. usage: setup_kept BEFORE AFTER
setup_kept() {
    local lost
    lost=$(join <(awk '{ print $2 ":" $3, $7 }' "$checks/$1.table" | sort) \
        <(awk '{ print $2 ":" $3, $7 }' "$checks/$2.table" | sort) |
        awk '$3 < 10 && $3 < $2 - 1 { printf " %s from %s to %s ps", $1, $2, $3 }')
    if [ -n "$lost" ]; then
        echo "eco: round $2 cost setup:$lost"
        exit 1
    fi
}

# Corner of a guard or final round: the top loads both, since it has no generated clock
round_corner() {
    if [ "${JOINT_CORNERS:-0}" = 1 ]; then
        echo SSFF
    else
        echo "$1"
    fi
}

# A hold round in MODE at CORNER with its margin 4 ps over FLOOR, for the wires of its own cells
repair_round() {
    local margin
    margin=$(awk -v f="$2" 'BEGIN { m = f + 4; print (m < 8 ? 8 : m) }')
    run_round hold "$(round_corner "$3")" "$1" "$margin" "$margin"
}

# A round must leave every other mode and corner at least where it found it, or at the guard level
# if that is lower. A pair that it took below is repaired at once in a hold round of its own, and
# the stage stops if that does not bring it back.
# usage: guard BEFORE WHAT MODE CORNER
guard() {
    local before=$1 what=$2 mode=$3 corner=$4 listed=$round repaired=" " pair other other_corner slack floor key left
    for pair in $(low_pairs "$listed" "$guard" "$before" "$mode" "$corner"); do
        IFS=: read -r other other_corner slack floor <<< "$pair"
        echo "eco guard: round $listed ($what in $mode at $corner) took $other at $other_corner from $floor to $slack ps"
        key=$other:$(round_corner "$other_corner")
        [[ "$repaired" != *" $key "* ]] || continue
        repaired+="$key "
        repair_round "$other" "$floor" "$other_corner"
        setup_kept $((round - 1)) "$round"
    done
    left=$(low_pairs "$round" "$guard" "$before" "$mode" "$corner")
    if [ -n "$left" ]; then
        echo "eco: round $listed left hold worse than it found it, and its guard rounds did not mend it: $left"
        exit 1
    fi
}

check "$database" 0
echo "eco: routed database"
show "$checks/0.table"

# Listed rounds
for step in "${steps[@]}"; do
    IFS=: read -r what corner mode margin <<< "$step"
    before=$round
    run_round "$what" "$corner" "$mode" "${margin:-8}"
    guard "$before" "$what" "$mode" "$corner"
done

# Final hold rounds for every mode and corner under the target, two passes at most
for pass in 1 2; do
    low=$(low_pairs "$round" "$target")
    [ -n "$low" ] || break
    for pair in $low; do
        IFS=: read -r mode corner slack floor <<< "$pair"
        slack=$(hold_of "$round" "$mode" "$corner")
        below "$slack" "$target" || continue
        before=$round
        echo "eco final: $mode at $corner holds $slack ps, under the target of $target"
        repair_round "$mode" "$target" "$corner"
        setup_kept "$before" "$round"
        guard "$before" hold "$mode" "$(round_corner "$corner")"
    done
done

# Every mode's worst hold at SS and FF after the last round
echo "eco: after round $round"
show "$checks/$round.table"
failed=$(low_pairs "$round" "$aim")
if [ -n "$failed" ]; then
    echo "ECO HOLD FAIL $level: under $aim ps: $failed"
    exit 1
fi
cp "$database" "$last"
echo "ECO HOLD PASS $level: every mode at $aim ps or more at SS and FF"
