#!/usr/bin/env bash
# ============================================================================
# top_early_synth.sh : block netlist with black-box tiles for early sign-off
# ============================================================================

# The early run of the block needs a mapped netlist of the top's own logic.
# The tile and the SRAMs stay black boxes, so this takes minutes where the
# block flow needs the tile's routed views.

set -euo pipefail

out=$1
work=$(dirname "$out")
mkdir -p "$work"

# Slow-corner RVT cells, unzipped for ABC
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib* | head -n 1)
    target="$work/$group.lib"
    if [[ $source_lib == *.gz ]]; then
        gunzip -c "$source_lib" > "$target"
    else
        cp "$source_lib" "$target"
    fi
    libs+=("$target")
done

# RTL as the design description lists it, with the SRAM models for their ports
files=$(python3 -c 'import json; d = json.load(open("designs/kf_refit.json")); print(" ".join(d["files"] + ["rtl/sim/fakeram_256x64.sv", "rtl/sim/fakeram7_64x256.sv"]))')

# The clock-gate cell is a kit cell: only its ports are needed here
cat > "$work/cells.sv" <<'CELLS'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
CELLS

liberty_args=""
for lib in "${libs[@]}"; do
    liberty_args="$liberty_args -liberty $lib"
done

yosys -q -l "$work/top_early_synth.log" -p "
read_slang --top kf_refit --blackboxed-module kf_tile --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_64x256 $work/cells.sv $files
hierarchy -top kf_refit

synth -top kf_refit -flatten
rename -wire
dfflibmap -liberty $work/SEQ.lib
abc -D 1000 $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
tee -o $work/top_early_stat.txt stat $liberty_args
write_verilog -noattr $out
"
# OpenSTA reads no parameter values on instances, and the tile's are its
# defaults, so they are dropped
python3 - "$out" <<'STRIP'
import re
import sys

path = sys.argv[1]
text = open(path).read()
text = re.sub(r"(\n\s*kf_tile) #\(.*?\n\s*\)", r"\1", text, flags=re.S)
open(path, "w").write(text)
STRIP

grep -q "module kf_refit" "$out"
! grep -q "kf_tile #(" "$out"
