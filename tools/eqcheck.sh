#!/usr/bin/env bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
liberty=$4
rtl=$5
top=${RXE_TOP:-rxe_top}
threads=${RXE_THREADS:-8}
budget=${RXE_EQ_BUDGET:-900}
reset_cycles=${RXE_EQ_RESET_CYCLES:-16}

for file in "$netlist" $liberty $rtl; do
    if [ ! -f "$file" ]; then
        echo "equivalence check: missing input $file" >&2
        exit 1
    fi
done
if [ ! -d "$stages" ]; then
    echo "equivalence check: missing synthesis stages $stages" >&2
    exit 1
fi

# the checker refuses paths through links and inputs in its own folder
root=$(pwd -P)
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(cd "$stages" && pwd -P)" "$work/in/stages"

# reference from the rtl, without the scan outputs that only the layout drives
lib_words=()
liberty_list=""
for file in $liberty; do
    path=$(realpath "$file")
    lib_words+=(--lib "$path")
    liberty_list+="${liberty_list:+, }'$path'"
done
rtl_paths=()
for file in $rtl; do
    rtl_paths+=("$root/$file")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" "${rtl_paths[@]}"

# netlist without the scan outputs, which the chains drive and the reference lacks
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",")]
kept = [port for port in ports if re.sub(r"^\\", "", port).split()[0] != "scan_out"]
if len(kept) == len(ports):
    sys.exit("equivalence check: the netlist has no scan_out port")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equivalence check: no single output declaration of scan_out")
open(sys.argv[2], "w").write(text)
EOF

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: $reset_cycles
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $threads
EOF

cd "$work"
eqcheck --config job.yaml
