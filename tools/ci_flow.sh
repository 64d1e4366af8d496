#!/bin/bash
set -u

start=$(date +%s)
passed=0
failed=0
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# CI_CHECKS_ONLY=1 runs only the checks on the placed levels (CI_LEVELS)
# under CI_ROOT (build by default), with the constraints of CI_SDC_DIR, to
# try them on a copy with a planted fault.
root=${CI_ROOT:-build}
pending=${CI_PENDING:-signoff/pending}
checks_only=${CI_CHECKS_ONLY:-0}

result() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

if [ "$checks_only" != 1 ]; then
  # CLEAN BUILD
  # Everything of both levels goes but the kept trial builds.
  for level in sfe_part sfe_top; do
    mkdir -p "build/$level"
    find "build/$level" -mindepth 1 -maxdepth 1 ! -name trials -exec rm -rf {} +
  done
  rm -rf build/so/early_part build/so/early_top

  # LAYOUT
  # The partition is routed and its views written before the top starts.
  make part-final part-views > "$log_dir/part.log" 2>&1
  result $? "partition flow through detailed routing and views ($log_dir/part.log)"
  make top-final > "$log_dir/top.log" 2>&1
  result $? "top flow through detailed routing with the partition views ($log_dir/top.log)"
fi

# SLACK AFTER ROUTING
# Every endpoint with negative setup or hold slack on the routed, extracted
# layout, timed one corner a session in sta (final_ss.txt, final_ff.txt),
# must stand in signoff/pending under LEVEL:slack, LEVEL:slack:ENDPOINT or
# the flow's own key flow_slack_LEVEL.
check_slack() {
  local level=$1
  local reports=$root/$level/reports
  local wns
  local hold
  wns=$(awk '$1 == "setup_ps" {print $2}' "$reports/final_ss.txt" 2>/dev/null)
  hold=$(awk '$1 == "hold_ps" {print $2}' "$reports/final_ss.txt" "$reports/final_ff.txt" 2>/dev/null | sort -g | head -n 1)
  local report
  for report in final_ss_setup_violators final_ss_hold_violators final_ff_hold_violators; do
    if [ ! -f "$reports/$report.txt" ]; then
      echo "      $level: no $report.txt"
      return 1
    fi
  done
  if [ -z "$wns" ] || [ -z "$hold" ] || [ "$(grep -c hold_ps "$reports/final_ss.txt" "$reports/final_ff.txt" | awk -F: '{n += $2} END {print n}')" -ne 2 ]; then
    echo "      $level: no timing summary"
    return 1
  fi
  if awk -v w="$wns" -v h="$hold" 'BEGIN {exit !(w >= 0 && h >= 0)}'; then
    echo "      $level: WNS $wns ps, hold $hold ps"
    return 0
  fi
  local endpoints
  endpoints=$(awk '/\(VIOLATED\)$/ {print $1}' "$reports/final_ss_setup_violators.txt" "$reports/final_ss_hold_violators.txt" "$reports/final_ff_hold_violators.txt")
  if [ -z "$endpoints" ]; then
    echo "      $level: WNS $wns ps, hold $hold ps, but no endpoint read from the violator reports"
    return 1
  fi
  local unlisted=0
  local endpoint
  for endpoint in $endpoints; do
    local covered=1
    if [ -f "$pending" ]; then
      while read -r key _; do
        case "$key" in
          "$level:slack" | "$level:slack:*" | "flow_slack_$level") covered=0 ;;
          "$level:slack:"*) [[ "$endpoint" == ${key#"$level:slack:"} ]] && covered=0 ;;
        esac
      done < "$pending"
    fi
    if [ $covered -ne 0 ]; then
      unlisted=$((unlisted + 1))
      [ $unlisted -le 5 ] && echo "      $level: $endpoint misses setup or hold and is not pending"
    fi
  done
  echo "      $level: WNS $wns ps, hold $hold ps, $unlisted failing endpoints not pending"
  [ $unlisted -eq 0 ]
}

# ROUTER VIOLATIONS
# The router's own count after detailed routing must be 0, unless
# signoff/pending lists LEVEL:routing.
check_router() {
  local level=$1
  local count
  count=$(awk '$1 == "router_violations" {print $2}' "$root/$level/reports/final.txt" 2>/dev/null)
  [ -n "$count" ] || { echo "      $level: no router count"; return 1; }
  echo "      $level: $count router violations"
  [ "$count" -eq 0 ] && return 0
  [ -f "$pending" ] && grep -q "^$level:routing[[:space:]]" "$pending"
}

# SUPPLY
# check_power_grid must find every shape of both nets connected.
check_supply() {
  local log=$root/$1/pdn_${1#sfe_}.log
  [ -f "$log" ] || { echo "      $1: no grid log"; return 1; }
  grep -q 'PSM-0040\] All shapes on net VDD are connected' "$log" &&
    grep -q 'PSM-0040\] All shapes on net VSS are connected' "$log" &&
    ! grep -qE '(WARNING|ERROR) PSM' "$log"
}

# MACROS
check_macros() {
  local report=$root/$1/reports/place_macros.txt
  local illegal
  illegal=$(awk '$1 == "illegal" {print $2}' "$report" 2>/dev/null)
  [ -n "$illegal" ] || { echo "      $1: no macro report"; return 1; }
  sed -n '3,7p' "$report"
  [ "$illegal" -eq 0 ]
}

# UNCONSTRAINED ENDPOINTS
# Scan inputs are timed in shift mode only, so an endpoint fails when the
# functional report lists it and the shift-mode report does too.
check_unconstrained() {
  local level=$1
  local func=$root/$level/reports/place_unconstrained.txt
  local shift=$root/$level/reports/place_unconstrained_shift.txt
  if [ ! -f "$func" ]; then
    echo "      $level: no check_setup report"
    return 1
  fi
  if ! grep -q 'unconstrained endpoints' "$func"; then
    echo "      $level: none in function mode"
    return 0
  fi
  DESIGN=$level BUILD_DIR=$root/$level SDC=${CI_SDC_DIR:-constraints}/$level.sdc THREADS=8 CORNER=ss \
    PHY_LEF=views/ddr5_phy.lef PHY_LIB=views/ddr5_phy_ss.lib PART_VIEWS=views SIGNOFF_MODE=shift \
    laypnr -exit flow/scripts/check_setup.tcl > "$log_dir/${level}_check_setup.log" 2>&1 || { echo "      $level: shift-mode check did not run"; return 1; }
  # Clock outputs that the configuration names carry no timed data.
  local clock_outputs
  clock_outputs=$(tclsh <<TCL
set ::env(PHY_LEF) ""
set ::env(PHY_LIB) ""
set ::env(PART_VIEWS) ""
source flow/config/asap7.tcl
source flow/config/$level.tcl
puts [join \$clock_outputs "\n"]
TCL
)
  local both
  both=$(comm -12 <(grep -E '^  \S' "$func" | sed 's/^  //' | sort -u) <(grep -E '^  \S' "$shift" | sed 's/^  //' | sort -u) \
    | grep -vxF -f <(echo "$clock_outputs"; echo "-") | wc -l)
  echo "      $level: $(grep -c '^  ' "$func") unconstrained in function mode, $both in both modes"
  [ "$both" -eq 0 ]
}

# CONSTRAINTS THAT MATCH NOTHING
check_matches() {
  local logs="$root/$1/floorplan_${1#sfe_}.log $root/$1/place.log"
  local log
  for log in $logs; do
    [ -f "$log" ] || { echo "      $1: no $log"; return 1; }
  done
  local misses
  misses=$(grep -hE 'STA-0(363|366|367|368|471)|not found\.|does nothing' $logs | sort -u)
  [ -z "$misses" ] || { echo "$misses" | head -5 | sed 's/^/      /'; return 1; }
}

for level in ${CI_LEVELS:-sfe_part sfe_top}; do
  check_slack $level; result $? "$level setup and hold slack after routing"
  check_router $level; result $? "$level router violations"
  check_supply $level; result $? "$level supplies connected (check_power_grid)"
  check_macros $level; result $? "$level macros legal"
  check_unconstrained $level; result $? "$level no unconstrained endpoint (check_setup)"
  check_matches $level; result $? "$level every constraint matches"
done

if [ "$checks_only" = 1 ]; then
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# EARLY SIGN-OFF
for pair in part:sfe_part top:sfe_top; do
  name=${pair%%:*}
  level=${pair#*:}
  signoff run signoff/$level.toml --early build/$level/4_place.def --out build/so/early_$name > "$log_dir/early_$name.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$log_dir/early_$name.log")
  echo "      $level: exit $status, ${verdict%% (*}"
  [ $status -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL "* ]]
  result $? "$level early sign-off"
done

# FLOORPLAN AND SCAN TARGETS
# Every item that fails must stand in signoff/pending under the flow's own
# key floorplan_ITEM_LEVEL, ITEM being the first word of its line, and
# each level's verdict must count exactly the failing lines read.
check_floorplan_pending() {
  local unlisted=0
  local level
  for level in sfe_part sfe_top; do
    local log=$root/$level/check_floorplan.log
    local counted
    counted=$(sed -n "s/^check_floorplan $level: \([0-9]*\) failed$/\1/p" "$log" 2>/dev/null)
    if [ -z "$counted" ]; then
      echo "      $level: no verdict in $log"
      unlisted=$((unlisted + 1))
      continue
    fi
    local found=0
    local item
    while read -r _ item _; do
      found=$((found + 1))
      if [ -f "$pending" ] && grep -q "^floorplan_${item}_$level[[:space:]]" "$pending"; then
        echo "      $level: $item fails and is pending"
      else
        echo "      $level: $item fails and is not pending"
        unlisted=$((unlisted + 1))
      fi
    done < <(grep '^FAIL' "$log")
    if [ "$found" -ne "$counted" ]; then
      echo "      $level: $found failing lines read, the verdict counts $counted"
      unlisted=$((unlisted + 1))
    fi
  done
  [ $unlisted -eq 0 ]
}

make check-floorplan > "$log_dir/check_floorplan.log" 2>&1
status=$?
grep '^check_floorplan' "$log_dir/check_floorplan.log" | sed 's/^/      /'
if [ $status -ne 0 ]; then
  check_floorplan_pending
  status=$?
fi
result $status "floorplan and scan targets"

# EQUIVALENCE
# One level after the other: both makes check the partition's stage stamps,
# and two of them at once race on the stamps' temporary files.
make eqcheck-part > "$log_dir/eqcheck_part.log" 2>&1
result $? "partition netlist equal to its RTL ($log_dir/eqcheck_part.log)"
make eqcheck-top > "$log_dir/eqcheck_top.log" 2>&1
result $? "top netlist equal to its RTL ($log_dir/eqcheck_top.log)"

echo "ci-flow took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
