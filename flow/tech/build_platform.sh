#!/bin/bash
# Run-time IHP SG13G2 platform

set -euo pipefail

target=${1:?usage: build_platform.sh TARGET_DIRECTORY}
here=$(cd "$(dirname "$0")" && pwd)
stock=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# Copy the stock platform
echo "platform: copying $stock to $target"
rm -rf "$target"
mkdir -p "$target"
cp -r "$stock"/. "$target"/

# Take the SRAM views from the kit
# The platform's own Liberty copies quote the A_DOUT max_capacitance as a string ("6.4e-14"),
# where the kit gives 0.064 pF, so every SRAM view comes from the kit.
rm -f "$target"/lef/RM_IHPSG13_* "$target"/lib/RM_IHPSG13_* "$target"/gds/RM_IHPSG13_* "$target"/verilog/RM_IHPSG13_*
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  echo "platform: adding $macro from the kit"
  cp "$sram/lef/$macro.lef" "$target/lef/"
  cp "$sram/gds/$macro.gds" "$target/gds/"
  cp "$sram/verilog/$macro.v" "$target/verilog/"
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    cp "$sram/lib/${macro}_$corner.lib" "$target/lib/"
  done
done

# Replace tracks, global-route adjustment and layer RC
cp "$here/make_tracks.tcl" "$here/fastroute.tcl" "$here/setRC.tcl" "$target/"

# Write the slow and fast corners' layer RC from the kit's extraction rules
python3 "$here/corner_rc.py" "$target/setRC.tcl" "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx" \
  "$target/layer_rc_corners.tcl"

# Append the project's cell restrictions
cp "$here/project.mk" "$target/project.mk"
printf '\ninclude $(PLATFORM_DIR)/project.mk\n' >> "$target/config.mk"

# Check the result
for file in layer_rc_corners.tcl lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            lib/sg13g2_stdcell_fast_1p32V_m40C.lib lib/sg13g2_stdcell_typ_1p20V_25C.lib gds/sg13g2_stdcell.gds; do
  test -s "$target/$file" || { echo "platform: $file is missing" >&2; exit 1; }
done
echo "platform: ready in $target"
