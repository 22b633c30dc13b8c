#!/bin/bash
# Equivalence of a gate netlist with the RTL, in functional mode.
# usage: tools/equiv.sh WORK TOP NETLIST HINTS THREADS RTL...
#
# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real folder of WORK with its inputs in WORK/in. The scan
# outputs are taken off both sides and scan_en is held low.
set -euo pipefail

work=$1 top=$2 netlist=$3 hints=$4 threads=$5
shift 5
rtl=("$@")

libs=$(echo 'source flow/asap7.tcl; puts [join [asap7_libs SS] "\n"]' | tclsh)
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl[@]}"

python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('equiv: no scan_out declaration in ' + source)
open(target, 'w').write(text)
PY

cp -r "$hints" "$work/in/hints"
touch "$work/in/ref.v.boxes"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
