#!/usr/bin/env bash
# =============================================================================
# mutant_equivalent.sh : proof that a patch of the relaxation unit changes no
# register's next state, and so no output, in any cycle
# =============================================================================
#
# Usage: tests/mutant_equivalent.sh PATCH FOLDER
#
# The RTL and a patched copy are read by Yosys, their registers and ports
# matched by name, and every register's next state and every output of the
# copy proved equal to the original's from equal states (equiv_simple, then
# equiv_induct for what is left). The nets between the patched product and
# the registers (weighted, correction) are left unmatched, since a patch may
# change them where no register sees it. Prints "EQUIVALENT" with exit 0 when every point is proved, and
# "DIFFERENT" with exit 1 when any is not, or when a step fails.

set -euo pipefail

patch_file=$1
folder=$2
unit=rtl/irc_relaxation.sv

rm -rf "$folder"
mkdir -p "$folder/patched/rtl"
cp "$unit" "$folder/patched/rtl/"
if ! patch -s -p1 -d "$folder/patched" < "$patch_file"; then
    echo "mutant-equivalent: DIFFERENT, $patch_file does not apply"
    exit 1
fi
if cmp -s "$unit" "$folder/patched/$unit"; then
    echo "mutant-equivalent: DIFFERENT, $patch_file changes nothing"
    exit 1
fi

printf '%s\n' weighted correction > "$folder/unmatched.txt"
cat > "$folder/proof.ys" <<YS
read_slang $unit --top irc_relaxation
rename irc_relaxation gold
design -stash gold
read_slang $folder/patched/$unit --top irc_relaxation
rename irc_relaxation gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean
async2sync
equiv_make -blacklist $folder/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status
YS

if ! yosys -q -l "$folder/proof.log" -s "$folder/proof.ys" > /dev/null 2>&1; then
    echo "mutant-equivalent: DIFFERENT, Yosys stopped (see $folder/proof.log)"
    exit 1
fi
summary=$(grep -E 'Found [0-9]+ \$equiv cells' "$folder/proof.log" | tail -1 || true)
unproven=$(grep -oE 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$folder/proof.log" | tail -1 || true)
if [[ -z $summary || -z $unproven ]]; then
    echo "mutant-equivalent: DIFFERENT, no equiv_status summary in $folder/proof.log"
    exit 1
fi
open=$(awk '{print $8}' <<< "$unproven")
if [[ $open != 0 ]]; then
    echo "mutant-equivalent: DIFFERENT, $patch_file: $summary; $unproven"
    exit 1
fi
echo "mutant-equivalent: EQUIVALENT, $patch_file: $summary; $unproven"
