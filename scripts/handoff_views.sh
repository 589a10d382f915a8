#!/bin/bash
set -euo pipefail
out=$1
work=$2

fail() {
    echo "FAIL $*"
    exit 1
}

# INPUTS
# The make rule names the set's files in the environment. ORDER holds NEWER:OLDER pairs: a database
# older than the one it was built on, or views older than their database, would hand off a mixed set.
inputs=("$ODB" "$SPEF" "$NETLIST" "$DEF" "$GDS")
if [ -n "${BLOCK_VIEWS:-}" ]; then
    inputs+=("$BLOCK_VIEWS/$DESIGN.lef" "$BLOCK_VIEWS/${DESIGN}_SS.lib" "$BLOCK_VIEWS/${DESIGN}_TT.lib" \
        "$BLOCK_VIEWS/${DESIGN}_FF.lib")
fi
for file in "${inputs[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
for pair in ${ORDER:-}; do
    newer=${pair%%:*}
    older=${pair##*:}
    [ -f "$newer" ] && [ -f "$older" ] || fail "missing $newer or $older"
    [ "$newer" -nt "$older" ] || fail "$newer is older than $older"
done

# The flows may still be writing, so the set is refused if any input changes before the end.
before=$(sha256sum "${inputs[@]}" | sha256sum)

rm -rf "$out" "$work"
mkdir -p "$out" "$work/layout"
ln -s "$(realpath "$ODB")" "$work/layout/final.odb"
ln -s "$(realpath "$SPEF")" "$work/layout/final.spef"

# LAYOUT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so the one SPEF serves every corner.
cp "$GDS" "$out/$DESIGN.gds"
cp "$DEF" "$out/$DESIGN.def"
cp "$NETLIST" "$out/$DESIGN.v"
cp "$SPEF" "$out/$DESIGN.spef"

# LEF AND LIBERTY
export FLOW_CONFIG THREADS=1 RESULTS=$work/layout
if [ -n "${BLOCK_VIEWS:-}" ]; then
    cp "${inputs[@]:5}" "$out/"
else
    for corner in slow typical fast; do
        CORNERS=$corner VIEWS=$out openroad -no_init -no_splash -threads 1 -exit flow/common/views.tcl \
            > "$work/views_$corner.log" 2>&1 || { tail -n 20 "$work/views_$corner.log"; fail "views at $corner"; }
        grep "^view " "$work/views_$corner.log"
    done
fi

# SDC
# The committed SDC is read on the layout at each corner, and its port budgets are written out as numbers.
for mode in func shift; do
    for corner in slow typical fast; do
        tag=$(echo "$corner" | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/')
        CORNERS=$corner MODE=$mode LIBERTY_DIR=$work/liberty OUTPUT=$out/${DESIGN}_${mode}_$tag.sdc SLACKS=$work/${mode}_$tag.slacks \
            openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > "$work/sdc_${mode}_$tag.log" 2>&1 \
            || { tail -n 20 "$work/sdc_${mode}_$tag.log"; fail "SDC of $mode at $tag"; }
        grep "^budgets " "$work/sdc_${mode}_$tag.log" | tee -a "$work/budgets.txt"
    done
done

# READ ALONE
scripts/handoff_read_alone.sh "$out" "$work"

after=$(sha256sum "${inputs[@]}" | sha256sum)
[ "$before" = "$after" ] || fail "an input changed during the run"
