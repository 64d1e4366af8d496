#!/bin/bash
set -euo pipefail

work=$BUILD_DIR/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# Cell libraries as the flow reads them
cell_libs=$(tclsh <<'TCL'
source flow/config/asap7.tcl
puts [join $ss_libs " "]
TCL
)
libs="$cell_libs $EQCHECK_LIBS"

# NETLIST
EQCHECK_NETLIST=$work/in/netlist.v laypnr -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1

# REFERENCE
ref_args=(--top "$DESIGN" --remove-port scan_out --findings "$work/in/reference.findings" -o "$work/in/reference.v")
for lib in $libs; do
  ref_args+=(--lib "$lib")
done
for box in $EQCHECK_BOXES; do
  ref_args+=(--blackbox "$box")
done
for param in $EQCHECK_PARAMS; do
  ref_args+=(-G "$param")
done
gatesyn ref "${ref_args[@]}" $RTL_FILES > "$work/reference.log" 2>&1
cp -r "$BUILD_DIR/synth/stages" "$work/in/stages"

# CUTS
# A macro whose output clocks registers (the PHY's clk_core) is cut out of
# every netlist: its outputs become inputs named cut_<instance>_<pin>, which
# the job can name as clocks, and its inputs become outputs, which are
# compared like any other. An unhook (unhook:MASTER:PIN) leaves a box pin
# open on both sides, such as the partitions' scan_in, which the top's
# chains reach through top flops.
for cut in ${EQCHECK_CUTS:-}; do
  IFS=: read -r kind first second third <<< "$cut"
  for netlist in "$work/in/reference.v" "$work/in/netlist.v" "$work/in/stages"/*.v; do
    if [ "$kind" = macro ]; then
      cut_args=(macro "$netlist" "$netlist.cut" "$DESIGN" "$first" "$third" "$second" "cut_${first#u_}_")
    else
      cut_args=(unhook "$netlist" "$netlist.cut" "$DESIGN" "$first" "$second")
    fi
    if ! python3 tools/eqcheck_cut.py "${cut_args[@]}" >> "$work/cut.log" 2>&1; then
      echo "cut $cut failed on $netlist"
      exit 4
    fi
    mv "$netlist.cut" "$netlist"
  done
done

# JOB
# Where the reference holds x (reads past an end, open cases), an x may be
# met by any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi
resets=""
for reset in $EQCHECK_RESETS; do
  resets="$resets$reset: 0, "
done
constants=""
for constant in $EQCHECK_CONSTANTS; do
  constants="$constants$constant: 0, "
done

quoted() {
  local items=""
  for item in "$@"; do
    items="$items'$item', "
  done
  echo "[${items%, }]"
}
real_libs=()
for lib in $libs; do
  real_libs+=("$(realpath "$lib")")
done
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted "${real_libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $EQCHECK_CLOCKS)
control_rule: off
reset: {${resets%, }}
reset_cycles: 8
constants: {${constants%, }}
hints: ['in/stages']
budget_wall_s: 1800
threads: $THREADS
report_json: 'report.json'
YAML

# The checker refuses paths through links and inputs in its own folder.
cd "$(realpath "$work")"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
