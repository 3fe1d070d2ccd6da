#!/bin/bash
# usage: tools/eqcheck.sh FOLDER NETLIST HINTS RTL_FILES..
set -euo pipefail
mkdir -p "$1"
# eqcheck refuses links and inputs in its own folder, so it works in the real path with its inputs one folder below
work=$(readlink -f "$1")
netlist=$(readlink -f "$2")
hints=$(readlink -f "$3")
shift 3
rtl=("$@")

rm -rf "$work/in"
mkdir -p "$work/in"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_64x256.lib")

# reference without the scan outputs, which the rtl ties low
gatesyn ref --top rrc $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# the netlist keeps scan_out as an inner wire
python3 - "$netlist" "$work/in/rrc.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module rrc")
head, body = text[start:].split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: no scan_out port in " + sys.argv[1])
ports.remove("scan_out")
head = head[:head.index("(") + 1] + ",\n    ".join(ports)
body, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text[:start] + head + ");" + body)
PYTHON

cp -r "$hints" "$work/in/hints"

liberty=$(printf "'in/lib/%s', " "${libs[@]##*/}")
mkdir -p "$work/in/lib"
cp "${libs[@]}" "$work/in/lib/"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/rrc.v', 'in/ref.v.boxes']
verilog_design1_top: 'rrc'
verilog_design2_top: 'rrc'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, fclk_m2s, fclk_s2m, hclk]
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
reset: {core_rst_n: 0, hresetn: 0, m2s_rst_n: 0, s2m_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict" run.log || tail -5 run.log
exit $status
