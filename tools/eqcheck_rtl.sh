#!/usr/bin/env bash
set -euo pipefail

work=$1
frozen=$2
liberty=$3
rtl=$4
top=${RXE_TOP:-rxe_top}
threads=${RXE_THREADS:-8}
budget=${RXE_EQ_BUDGET:-900}

for file in $liberty $rtl; do
    if [ ! -f "$file" ]; then
        echo "rtl equivalence: missing input $file" >&2
        exit 1
    fi
done
frozen_paths=()
new_files=" ${RXE_EQ_NEW_FILES:-} "
for file in $rtl; do
    if [[ "$new_files" == *" $(basename "$file") "* ]]; then
        if [ -f "$frozen/$(basename "$file")" ]; then
            echo "rtl equivalence: $(basename "$file") is listed as new but the reference has it" >&2
            exit 1
        fi
        continue
    fi
    if [ ! -f "$frozen/$(basename "$file")" ]; then
        echo "rtl equivalence: the frozen rtl has no $(basename "$file")" >&2
        exit 1
    fi
    frozen_paths+=("$(realpath "$frozen/$(basename "$file")")")
done

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

lib_words=()
liberty_list=""
for file in $liberty; do
    path=$(realpath "$file")
    lib_words+=(--lib "$path")
    liberty_list+="${liberty_list:+, }'$path'"
done
gatesyn ref --top "$top" "${lib_words[@]}" --findings "$work/in/frozen.findings" \
    -o "$work/in/frozen.v" "${frozen_paths[@]}"
gatesyn ref --top "$top" "${lib_words[@]}" --findings "$work/in/current.findings" \
    -o "$work/in/current.v" $rtl
if ! cmp -s "$work/in/frozen.v.boxes" "$work/in/current.v.boxes"; then
    echo "rtl equivalence: the two rtl trees have different macros" >&2
    exit 1
fi

# the new rtl as single-bit gates and flip-flops, which the checker takes as a candidate.
# Its undefined bits become zero, and since the frozen rtl's undefined bits stay free,
# the proof holds for whatever value they take there.
yosys -q -p "read_verilog -sv -icells $work/in/current.v; hierarchy -top $top; setundef -zero; techmap; \
    setundef -zero -undriven; opt_clean; write_verilog -noexpr -noattr $work/in/current_gates.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/frozen.v', 'in/frozen.v.boxes']
  - ['in/current_gates.v', 'in/frozen.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_list]
registers: paired
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'hclk']
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $threads
JOB

cd "$work"
eqcheck --config job.yaml
