#!/usr/bin/env bash
set -euo pipefail

database=$(realpath "$1")
stages=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
rtl=("$@")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-8}
repo=$(pwd)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/in/lib"

# libraries, unpacked
libs=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)
    name=$(basename "${file%.gz}")
    if [[ $file == *.gz ]]; then gunzip -c "$file" > "$out/in/lib/$name"; else cp "$file" "$out/in/lib/$name"; fi
    libs+=("in/lib/$name")
  done
done
cp "$platform/lib/NLDM/fakeram_256x64.lib" "$out/in/lib/"
libs+=("in/lib/fakeram_256x64.lib")

# candidate netlist
# taps have no function, and scan_out is taken off both sides because the RTL ties it low
cat > "$out/netlist.tcl" <<EOF
read_db $database
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [\$bterm getName]]} {
    \$bterm disconnect
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/in/net.v
EOF
"${PNR:-laypnr}" -exit -threads 1 "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; exit 1; }

# reference from the RTL, with the synthesis stages as hints
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$out/$lib"); done
(cd "$repo" && "${SYNTH:-gatesyn}" ref --top dcmp_lane "${lib_args[@]}" --remove-port scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${rtl[@]}") > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }
cp -r "$stages" "$out/in/stages"

# values that the RTL leaves open (reads past an end, x) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dcmp_lane'
verilog_design2_top: 'dcmp_lane'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > result.txt 2>&1 || status=$?
tail -5 result.txt
exit $status
