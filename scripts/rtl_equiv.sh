#!/usr/bin/env bash
# ============================================================================
# rtl_equiv.sh : changed RTL units proved against a release
# ============================================================================
set -euo pipefail

mutant=0
if [ "${1:-}" = "--mutant" ]; then
    mutant=1
    shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: rtl_equiv.sh [--mutant] FOLDER [COMMIT]"
    exit 5
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
folder=$(realpath -m "$1")
reference=${2:-028efe0}
git -C "$repo" rev-parse --verify --quiet "$reference^{commit}" > /dev/null ||
    { echo "rtl_equiv: no commit $reference"; exit 5; }

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Every file a unit may need, in reading order. A file that the reference
# does not hold is left out on its side only.
declare -A unit_files=(
    [wfs_dl_writer]="wfs_pkg wfs_clock_gate wfs_column_select wfs_merge_half wfs_dl_writer"
    [wfs_field]="wfs_pkg wfs_clock_gate wfs_ram_256x256 wfs_bist_march wfs_field_group wfs_field"
)
units="wfs_dl_writer wfs_field"
if [ "$mutant" = 1 ]; then
    units="wfs_dl_writer"
fi

rm -rf "$folder"
mkdir -p "$folder/reference" "$folder/changed" "$folder/logs"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
for name in $(printf '%s\n' ${unit_files[@]} | sort -u); do
    if git -C "$repo" cat-file -e "$reference:rtl/$name.sv" 2> /dev/null; then
        git -C "$repo" show "$reference:rtl/$name.sv" > "$folder/reference/$name.sv"
    fi
    cp "$repo/rtl/$name.sv" "$folder/changed/$name.sv"
done

# The mutant selects the row S group of a column when its row N group is
# addressed, and the other way round.
if [ "$mutant" = 1 ]; then
    cp "$folder/changed/wfs_dl_writer.sv" "$folder/writer_good.sv"
    sed -i 's/at_group\[GROUP\];/at_group[GROUP ^ 4];/' "$folder/changed/wfs_dl_writer.sv"
    changed_lines=$(diff "$folder/writer_good.sv" "$folder/changed/wfs_dl_writer.sv" | grep -c '^>' || true)
    if [ "$changed_lines" != 1 ]; then
        echo "rtl_equiv: mutant changed $changed_lines lines, expected 1"
        exit 5
    fi
    diff "$folder/writer_good.sv" "$folder/changed/wfs_dl_writer.sv" || true
fi

# Macros and the clock gate cell are cut at their pins.
cat > "$folder/boxes.v" << 'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

module fakeram7_256x256 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                         input [255:0] wd_in, output [255:0] rd_out);
endmodule
EOF

# ----------------------------------------------------------------------------
# One side of a unit, flattened, with every register and box as ports
# ----------------------------------------------------------------------------
prepare() {
    local unit=$1 side=$2 role=$3
    local files=() name
    for name in ${unit_files[$unit]}; do
        if [ -f "$folder/$side/$name.sv" ]; then
            files+=("$folder/$side/$name.sv")
        fi
    done

    cat > "$folder/$unit/$role.ys" << EOF
read_verilog -lib $folder/boxes.v
read_slang -j 1 --no-implicit-memories --top $unit ${files[*]}
hierarchy -check -top $unit
proc
flatten
opt_clean
tee -q -o $folder/$unit/$role.registers stat -width $unit/t:\$*ff*
expose -evert $unit/t:ICGx1_ASAP7_75t_R $unit/t:fakeram7_256x256
expose -evert-dff $unit/t:\$*ff*
opt_clean
select -assert-none $unit/t:\$*ff* $unit/t:\$*latch* $unit/t:\$mem*
select -assert-none $unit/t:ICGx1_ASAP7_75t_R $unit/t:fakeram7_256x256
hierarchy -purge_lib -top $unit
check -assert
rename $unit $role
write_rtlil $folder/$unit/$role.il
EOF
    yosys -q -l "$folder/logs/${unit}_$role.log" -s "$folder/$unit/$role.ys" > /dev/null

    # Ports as width, direction and name, without their index
    sed -n -E 's/^  wire (width ([0-9]+) )?(input|output) [0-9]+ (.*)$/\2 \3 \4/p' "$folder/$unit/$role.il" |
        awk '{ if (NF == 2) { $0 = "1 " $0 } print $1, $2, $3 }' | sort > "$folder/$unit/$role.ports"
}

# Flip-flop cells or bits from a width-annotated statistics report
register_count() {
    awk -v what="$1" '/\$[a-z]*ff[a-z]*_[0-9]+$/ {
        split($2, type, "_")
        cells += $1
        bits += $1 * type[2]
    }
    END { print (what == "cells") ? cells + 0 : bits + 0 }' "$2"
}

# ----------------------------------------------------------------------------
# Proof of each unit
# ----------------------------------------------------------------------------
status=0
for unit in $units; do
    start=$(date +%s)
    mkdir -p "$folder/$unit"
    prepare "$unit" reference gold
    prepare "$unit" changed gate

    # Every primary port, register and box pin must exist on both sides,
    # because equiv_make compares only the names that both sides hold.
    if ! diff "$folder/$unit/gold.ports" "$folder/$unit/gate.ports" > "$folder/$unit/ports.diff"; then
        echo "rtl_equiv: $unit: ports differ between the release and the change"
        head -20 "$folder/$unit/ports.diff"
        status=1
        continue
    fi

    # Registers as elaborated, and the names the cut gives them. A register
    # that drives several named nets is cut under each of those names.
    registers=$(register_count cells "$folder/$unit/gold.registers")
    register_bits=$(register_count bits "$folder/$unit/gold.registers")
    gate_register_bits=$(register_count bits "$folder/$unit/gate.registers")
    register_names=$(grep -c -E '^[0-9]+ input .*\.q$' "$folder/$unit/gold.ports" || true)
    if [ "$register_bits" != "$gate_register_bits" ]; then
        echo "rtl_equiv: $unit: $register_bits register bits in the release, $gate_register_bits in the change"
        status=1
        continue
    fi
    box_pins=$(grep -c -E '\.(u_icg|u_macro)\.[A-Za-z_]+$' "$folder/$unit/gold.ports" || true)
    compared_bits=$(awk '$2 == "output" { bits += $1 } END { print bits + 0 }' "$folder/$unit/gold.ports")
    outputs=$(grep -v -E '\.(q|d|c)$|\.(u_icg|u_macro)\.[A-Za-z_]+$' "$folder/$unit/gold.ports" | grep -c ' output ' || true)
    output_bits=$(grep -v -E '\.(q|d|c)$|\.(u_icg|u_macro)\.[A-Za-z_]+$' "$folder/$unit/gold.ports" |
        awk '$2 == "output" { bits += $1 } END { print bits + 0 }')

    cat > "$folder/$unit/prove.ys" << EOF
read_rtlil $folder/$unit/gold.il
read_rtlil $folder/$unit/gate.il
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
EOF
    proof_log=$folder/logs/${unit}_prove.log
    set +e
    yosys -q -l "$proof_log" -s "$folder/$unit/prove.ys" > /dev/null 2>&1
    proof=$?
    set -e
    seconds=$(( $(date +%s) - start ))

    summary=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells|unproven \$equiv cells|Equivalence successfully proven' "$proof_log" || true)
    echo "$unit: $registers flip-flop cells ($register_bits bits) under $register_names names, $outputs outputs ($output_bits bits), $box_pins box pins, ${seconds} s"
    echo "$summary" | sed 's/^/    /'

    # Every output bit of the cut module, registers' inputs and box pins
    # included, carries at least one $equiv cell.
    equiv_cells=$(sed -n -E 's/.*Found ([0-9]+) \$equiv cells in equiv:.*/\1/p' "$proof_log" | tail -1)
    if [ "$proof" = 0 ] && [ "$registers" -gt 0 ] && [ "$register_names" -gt 0 ] && [ "$outputs" -gt 0 ] &&
       [ "${equiv_cells:-0}" -ge "$compared_bits" ] &&
       grep -q 'Equivalence successfully proven' "$proof_log" &&
       grep -q -E 'Of those cells [1-9][0-9]* are proven and 0 are unproven' "$proof_log"; then
        echo "$unit: equivalent"
        continue
    fi

    # The mutant counts as found only when the proof ran and left cells
    # unproven, not when a step failed before it.
    if [ "$mutant" = 1 ] && grep -q -E 'Of those cells [0-9]+ are proven and [1-9][0-9]* are unproven' "$proof_log"; then
        echo "$unit: mutant found"
        exit 0
    fi
    echo "$unit: not proven, see $proof_log"
    status=1
done

if [ "$mutant" = 1 ]; then
    echo "rtl_equiv: mutant not found"
    exit 1
fi
exit $status
