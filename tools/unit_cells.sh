#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# unit_cells.sh  Cells by unit, each unit synthesized alone
# ---------------------------------------------------------------------------
# unit_cells.sh OUT_DIR   (run from the project root)
set -euo pipefail

out_dir=$1
mkdir -p "$out_dir"
library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_library=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Unit, copies in the block
units="brx_lane_frontend:4 brx_async_fifo:4 brx_port_buffer:4 brx_sram_2p:9
brx_scheduler:1 brx_syndrome:1 brx_key_equation:1 brx_chien_forney:1 brx_error_queue:1
brx_output_stage:1 brx_decoder:1 brx_report_parser:1 brx_register_bank:1 brx_clock_control:1"

printf "%-22s %6s %8s %8s\n" unit copies cells total
for entry in $units; do
    unit=${entry%%:*}
    copies=${entry##*:}
    gatesyn --top "$unit" --lib "$library" --lib "$sram_library" --lef "$tech_lef" --same-polarity --threads 2 \
        -o "$out_dir/$unit.v" $sources > "$out_dir/$unit.log" 2>&1
    cells=$(grep -cE '^\s*sky130_fd_sc_hd__' "$out_dir/$unit.v" || true)
    printf "%-22s %6d %8d %8d\n" "$unit" "$copies" "$cells" $((cells * copies))
done
