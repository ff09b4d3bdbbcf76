#!/usr/bin/env bash
# =============================================================================
# run.sh : builds the small case in each form into FOLDER and prints the
# simulator's run time of each, with the checksum that each form must share
# with the others of the same clock
# =============================================================================
#
# Usage: tests/cases/scan_enable_speed/run.sh FOLDER

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
folder=$1
mkdir -p "$folder"
for clock in gated free; do
    for flops in scan plain; do
        for enable in timed zero; do
            name=${clock}_${flops}_${enable}
            mkdir -p "$folder/$name"
            python3 "$here/gen.py" 2000 $clock $flops > "$folder/$name/dut.sv"
            define=""
            [ $enable = zero ] && define=-DZERO_TIME
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT $define \
                --Mdir "$folder/$name/obj" -o sim "$folder/$name/dut.sv" "$here/tb.sv" -j 2 \
                > "$folder/$name/build.log" 2>&1
            start=$(date +%s.%N)
            checksum=$("$folder/$name/obj/sim" | grep -o 'checksum [0-9]*')
            end=$(date +%s.%N)
            printf '%-18s %6.2f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$checksum"
        done
    done
done
