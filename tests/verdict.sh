#!/usr/bin/env bash
# =============================================================================
# verdict.sh : one-line verdict of the simulation benches
# =============================================================================

set -euo pipefail

name=$1
word=$2
shift 2

# Run folders, each with the simulator's log and "STATUS SECONDS" in status.
# A bad case names with --expect each line that its log must hold, and a
# good case with --require each line that shows a check took part.
folders=()
patterns=()
required=()
while (( $# )); do
    case $1 in
        --expect)  patterns+=("$2"); shift 2 ;;
        --require) required+=("$2"); shift 2 ;;
        *)         folders+=("$1"); shift ;;
    esac
done
bad=$(( ${#patterns[@]} > 0 ))

total=0
summary=()
for folder in "${folders[@]}"; do
    if [[ ! -f $folder/status || ! -f $folder/sim.log ]]; then
        echo "$name: FAIL, $folder holds no finished run"
        exit 1
    fi
    read -r status seconds < "$folder/status"
    total=$(( total + seconds ))
    if [[ $status -eq 124 ]]; then
        echo "$name: FAIL, time-out in $folder after $seconds s"
        exit 1
    fi

    passed=0
    if [[ $status -eq 0 ]] && grep -q "^$word PASS" "$folder/sim.log"; then
        passed=1
    fi

    if (( bad )); then
        if (( passed )); then
            echo "$name: FAIL, the bad case passed ($folder/sim.log)"
            exit 1
        fi
        for pattern in "${patterns[@]}"; do
            if ! grep -q -- "$pattern" "$folder/sim.log"; then
                grep -E "^($word ERROR|ERROR)" "$folder/sim.log" | head -10 || true
                echo "$name: FAIL, the bad case did not report '$pattern' ($folder/sim.log)"
                exit 1
            fi
        done
        summary+=("$(grep -c -E "^($word ERROR|ERROR)" "$folder/sim.log" || true) errors reported")
    else
        if (( ! passed )); then
            grep -E "^($word ERROR|ERROR|.*error)" "$folder/sim.log" | head -20 || true
            echo "$name: FAIL, exit status $status after $seconds s ($folder/sim.log)"
            exit 1
        fi
        for pattern in "${required[@]}"; do
            if ! grep -q -- "$pattern" "$folder/sim.log"; then
                echo "$name: FAIL, no line '$pattern' in $folder/sim.log"
                exit 1
            fi
        done
        line=$(sed -n "s/^$word PASS: //p" "$folder/sim.log")
        line=${line:-passed in $seconds s}
        if (( ${#folders[@]} > 1 )); then
            line="$(basename "$folder"): $line"
        fi
        summary+=("$line")
    fi
done

joined=$(printf '%s; ' "${summary[@]}")
if (( bad )); then
    echo "$name: PASS, the bad case failed as expected, ${joined%; } ($total s)"
else
    echo "$name: PASS, ${joined%; } ($total s)"
fi
