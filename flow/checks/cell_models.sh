#!/usr/bin/env bash
# usage: cell_models.sh OUT.v
# functional models of every ASAP7 cell of the three thresholds, written by Yosys from the slow
# Liberty. The clock gate has no function there and comes out without one
set -uo pipefail
out=$1
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

script=""
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2* 2>/dev/null | head -1)
    if [ -z "$library" ]; then
      echo "no $group $vt Liberty in $platform/lib/NLDM" >&2
      exit 1
    fi
    script+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
  done
done
yosys -q -p "$script write_verilog -noattr $out" || exit 1

# taps, fill and decap have no Liberty view and no signal pin, so they are empty here
for vt in L R SL; do
  awk '/^MACRO/ { name = $2 } /CLASS CORE (WELLTAP|SPACER)/ { print "module " name "();\nendmodule" }' \
    "$platform"/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef >> "$out"
done
