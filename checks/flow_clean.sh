#!/usr/bin/env bash
# Router DRC and slack of the last layout stage at each level, against signoff/pending.
# usage: flow_clean.sh REPORT_DIR LEVEL [PENDING]
set -euo pipefail

reports=$1
level=$2
pending=${3:-signoff/pending}

# A miss is listed under the sign-off's key, or under this check's own key, flow-LEVEL-CHECK, where
# the sign-off itself passes the item
listed() {
    [ -f "$pending" ] && grep -Eq "^(${level}:$1([: ]|$)|flow-${level}-$1( |$))" "$pending"
}

failures=0

# Router violations of routing and of every ECO round
drc_files=("$reports"/route_drc.rpt "$reports"/eco_drc.rpt)
for file in "${drc_files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "MISS $level: no router report $file"
        failures=$((failures + 1))
        continue
    fi
    count=$(grep -c "violation type" "$file" || true)
    if [ "$count" -gt 0 ] && ! listed drc; then
        echo "MISS $level: $count router violations in $file"
        failures=$((failures + 1))
    fi
done

# Slack in each mode and corner
summaries=("$reports"/eco_*_*.summary)
if [ ! -f "${summaries[0]}" ]; then
    echo "MISS $level: no timing summary of the eco stage in $reports"
    exit 1
fi
for file in "${summaries[@]}"; do
    read -r _ stage _ mode _ corner < <(head -1 "$file")
    for kind in setup hold; do
        line=$(grep "^$kind wns " "$file" || true)
        if [ -z "$line" ]; then
            echo "MISS $level: no $kind line in $file"
            failures=$((failures + 1))
            continue
        fi
        wns=$(awk '{print $3}' <<< "$line")
        if awk -v value="$wns" 'BEGIN { exit !(value < 0) }'; then
            if listed slack; then
                echo "listed $level $mode $corner $kind $wns ps"
            else
                echo "MISS $level: $kind slack $wns ps in $mode at $corner ($stage)"
                failures=$((failures + 1))
            fi
        else
            echo "met $level $mode $corner $kind $wns ps"
        fi
    done
done

if [ "$failures" -gt 0 ]; then
    echo "FLOW CHECK FAIL $level: $failures"
    exit 1
fi
echo "FLOW CHECK PASS $level"
