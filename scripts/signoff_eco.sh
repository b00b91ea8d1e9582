#!/bin/bash
# Rounds of the last ECO on sign-off's parasitics:
# signoff_eco.sh BUILD IN_STAGE OUT_STAGE ROUNDS, with PNR_CMD, DESIGN and SIGNOFF_CONFIG set
set -eo pipefail
build=$(realpath "$1"); in=$2; out=$3; rounds=$4
rm -rf "$out"
mkdir -p "$out"
db=$in/$DESIGN.odb
def=$in/$DESIGN.def

for round in $(seq 1 "$rounds"); do
    dir=$out/round$round
    mkdir -p "$dir/layout/final"
    ln -s "$build/synth" "$dir/layout/synth"
    ln -s "$build/views" "$dir/layout/views"
    cp "$def" "$dir/layout/final/$DESIGN.def"

    # Sign-off's slack check on this layout, for its parasitics; a miss is why we are here
    signoff run "$SIGNOFF_CONFIG" --only slack -D build="$dir/layout" --out "$dir/signoff" > "$dir/signoff.log" 2>&1 || true
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        if [ ! -s "$dir/signoff/parasitics/$corner.spef" ]; then
            echo "signoff_eco: round $round, sign-off wrote no $corner parasitics"
            tail -20 "$dir/signoff.log"
            exit 1
        fi
    done

    # Pins over the slew limit in sign-off's own timing at ss, in either mode. The router's
    # timer reads some long nets' edges at under half of sign-off's, so it is given the
    # pins. The SRAM pins' own 0.04 ns limits, which sign-off holds to the SDC's, are
    # compared with the SDC's limit instead.
    slew_limit=$(awk '$1 == "set_max_transition" { print $2; exit }' constraints/$DESIGN.func.sdc)
    reports=$(ls "$dir"/signoff/timing/*/ss_100C_1v60/max_slew.rpt 2> /dev/null | wc -l)
    if [ -z "$slew_limit" ] || [ "$reports" -ne 2 ]; then
        echo "signoff_eco: round $round, no slew limit in the SDC or $reports slew reports at ss"
        exit 1
    fi
    awk -v sdc="$slew_limit" '/\(VIOLATED\)/ { if ($2 + 0 >= 0.1 || $3 + 0 > sdc) print $1 }' \
        "$dir"/signoff/timing/*/ss_100C_1v60/max_slew.rpt | sort -u > "$dir/slew_pins.txt"

    IN_DB=$db OUT_DIR=$dir SLEW_PINS=$dir/slew_pins.txt SIGNOFF_SPEF_SLOW=$dir/signoff/parasitics/ss_100C_1v60.spef \
        SIGNOFF_SPEF_FAST=$dir/signoff/parasitics/ff_n40C_1v95.spef \
        $PNR_CMD -log "$dir/signoff_eco.log" flow/signoff_eco.tcl > /dev/null 2>&1 \
        || { tail -30 "$dir/signoff_eco.log"; exit 1; }
    grep "^flow:" "$dir/signoff_eco.log" | sed "s/^flow:/flow: round $round,/"
    db=$dir/$DESIGN.odb
    def=$dir/$DESIGN.def
    grep -q "^flow: met on sign-off's parasitics" "$dir/signoff_eco.log" && break
done

cp "$db" "$out/$DESIGN.odb"
cp "$def" "$out/$DESIGN.def"
