#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : stage netlist proved against the RTL
# ============================================================================
set -euo pipefail

mutate=0
if [ "${1:-}" = "--mutate" ]; then
    mutate=1
    shift
fi
if [ $# -ne 1 ]; then
    echo "usage: equivalence.sh [--mutate] FOLDER"
    exit 5
fi

# eqcheck refuses a path through a symbolic link, and build/ is one.
folder=$(realpath -m "$1")
inputs=$folder/in
level_dir=$(realpath "$LEVEL_DIR")
rm -rf "$folder"
mkdir -p "$inputs"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
libraries=()
for vt in $VT_FLAVOURS; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        for file in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*; do
            libraries+=("$(realpath "$file")")
        done
    done
done
for file in $MACRO_LIBS; do
    libraries+=("$(realpath "$file")")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
library_options=()
for file in "${libraries[@]}"; do
    library_options+=(--lib "$file")
done
removed_options=()
for port in $EQUIV_OMIT_PORTS; do
    removed_options+=(--remove-port "$port")
done
box_options=()
for module in ${BLACKBOXES:-}; do
    box_options+=(--blackbox "$module")
done

gatesyn ref --top "$DESIGN" --threads "$NUM_THREADS" "${library_options[@]}" "${removed_options[@]}" "${box_options[@]}" \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" $RTL_FILES

# Findings other than names are shown, because an x or an undriven net in
# the RTL would need golden_x: dont_care in the job.
grep -v -E '^(file|module|wire|memory) ' "$inputs/ref.findings" || true

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NETLIST_STAGE=$EQUIV_STAGE NETLIST_DIR=$inputs OMIT_PORTS="$EQUIV_OMIT_PORTS" \
    env $LAYOUT flow/netlist.tcl
netlist=$inputs/${DESIGN}_check.v

# One AND gate becomes an OR gate, or the OR gate that EQUIV_MUTANT names an
# AND gate, or the AO22 that it names an OA22, which the check has to find:
# the first AND in the netlist, or the named gate. A named AND gate is
# changed once: without the branch the second expression turned it back.
if [ "$mutate" = 1 ]; then
    cp "$netlist" "$inputs/${DESIGN}_good.v"
    if [ -n "${EQUIV_MUTANT:-}" ]; then
        name=$(printf '%s' "$EQUIV_MUTANT" | sed 's/[][\.*^$/]/\\&/g')
        sed -i -E -e "s/^( *)AND2x[0-9]+_ASAP7_75t_[A-Z]+ (\\\\?${name} )/\1OR2x2_ASAP7_75t_R \2/" -e t \
            -e "s/^( *)OR2x[0-9]+_ASAP7_75t_[A-Z]+ (\\\\?${name} )/\1AND2x2_ASAP7_75t_R \2/" -e t \
            -e "s/^( *)AO22x[0-9]+_ASAP7_75t_[A-Z]+ (\\\\?${name} )/\1OA22x2_ASAP7_75t_R \2/" "$netlist"
    else
        sed -i '0,/\bAND2x2_ASAP7_75t_R\b/s//OR2x2_ASAP7_75t_R/' "$netlist"
    fi
    diff "$inputs/${DESIGN}_good.v" "$netlist" && { echo "equivalence: no gate to change"; exit 5; }
    rm "$inputs/${DESIGN}_good.v"
fi

# Synthesis stages guide the search through the datapath. A level that
# adds cells after routing takes its release's stages (EQUIV_STAGES).
stages=${EQUIV_STAGES:-$level_dir/stages}
if [ ! -f "$stages/hints.lec" ]; then
    echo "equivalence: no synthesis stages in $stages"
    exit 5
fi
cp -r "$stages" "$inputs/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted() {
    local IFS=,
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    echo "[${items[*]}]"
}

# Crossings between clocks are not judged here, so the rule that a
# register's control follows one clock is off where there are several.
control_rule=
if [ "$(wc -w <<< "$EQUIV_CLOCKS")" -gt 1 ]; then
    control_rule="control_rule:  off"
fi

constants=()
for pair in $EQUIV_CONSTANTS; do
    constants+=("${pair%%=*}: ${pair#*=}")
done

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/${DESIGN}_check.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted "${libraries[@]}")
mode:          replace
golden_x:      free
coarse_cells:  true
clock:         $(quoted $EQUIV_CLOCKS)
$control_rule
constants:     {$(IFS=,; echo "${constants[*]}")}
hints:         ['in/stages']
threads:       $NUM_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json:   report.json
log_file:      eqcheck.log
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The outer limit stops a run that outlives its own budget, for example
# while its certificate is checked. Only exit 0 is a proof.
cd "$folder"
status=0
timeout --kill-after=30 $((EQUIV_BUDGET + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log eqcheck.out 2>/dev/null | tail -1 || tail -5 eqcheck.out
echo "equivalence: $EQUIV_STAGE of $DESIGN, eqcheck exit $status"
exit $status
