#!/bin/sh
# ============================================================================
# lint.sh: Verilator lint of the whole RTL
# ============================================================================

set -eu

cd "$(dirname "$0")/.."

work=build/lint
mkdir -p "$work"

# waivers
# The layout flow stitches the partition's chains and the top's chains 4 to 7,
# so those scan inputs have no load in the RTL.
cat > "$work/waivers.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/ilb_cluster.v" -match "*'scan_in'[7:4]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ilb_port_group.v" -match "*'scan_in'*"
VLT

# The register bus carries 32 data bits to every register, and the BIST
# control and the partition's narrow registers use only their low fields.
cat >> "$work/waivers.vlt" <<'VLT'
lint_off -rule UNUSEDSIGNAL -file "*rtl/ilb_bist.v" -match "*'control_write_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ilb_group_regs.v" -match "*'access_write_data'*"
VLT

# every file in the list must exist
missing=0
for file in $(grep -v '^[[:space:]]*//' rtl/files.f | grep -v '^[[:space:]]*$'); do
  if [ ! -f "$file" ]; then
    echo "lint: missing $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

# Warnings are fatal. The cell models stand in for the kit cells.
verilator --lint-only -Wall \
  --top-module ilb_cluster \
  "$work/waivers.vlt" \
  -f rtl/files.f \
  tb/cells/ICGx1_ASAP7_75t_R.v \
  tb/cells/DLLx1_ASAP7_75t_R.v

echo "lint: clean"
