#!/bin/bash
# usage: tools/equiv.sh NETLIST WORK_FOLDER [SYNTHESIS_STAGES]
set -euo pipefail

netlist=$1
stages=${3:-build/syn/stages}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down
rm -rf "$2"
mkdir -p "$2/in"
work=$(realpath "$2")
cp "${libraries[@]}" "$work/in/"
cp -r "$stages" "$work/in/stages"

# reference and netlist, both without the scan outputs
gatesyn ref --top xtc "${library_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r'module xtc\s*\((.*?)\);', text, re.S)
ports = [p for p in module.group(1).split(',') if p.strip() != 'scan_out']
text = text[:module.start(1)] + ','.join(ports) + text[module.end(1):]
text, count = re.subn(r'\boutput(\s*\[15:0\]\s*scan_out\s*;)', r'wire\1', text)
if count != 1:
    sys.exit('equiv.sh: no scan_out port in the netlist')
open(sys.argv[2], 'w').write(text)
PY

sed "s/^threads: .*/threads: ${XTC_THREADS:-4}/" tools/equiv.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
touch pass
