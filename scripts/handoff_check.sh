#!/bin/bash
# Read every hand-off view back, with a tool other than its writer where there is one.
# usage: scripts/handoff_check.sh HANDOFF_DIR BUILD_DIR

set -u
handoff=$1
build=$2
corners="slow typical fast"
threads=${THREADS:-2}
python=${PYTHON_EXE:-python3}
openroad=${OPENROAD:-openroad}
yosys=${YOSYS:-yosys}
kit=$FLOW_HOME/platforms/asap7
logs=$handoff/logs
mkdir -p "$logs"
export HANDOFF_DIR=$handoff HANDOFF_LOG_DIR=$logs

passed=0
failed=0
report() {
  echo "$1 $2"
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# run_tool NAME COMMAND...: the tool's PASS and FAIL lines go to the report. A tool that
# stops early, exits non-zero or gives no result line fails the step.
run_tool() {
  local name=$1 log=$logs/${1// /_}.log status lines error
  shift
  "$@" > "$log" 2>&1
  status=$?
  lines=$(grep -E '^(PASS|FAIL) ' "$log")
  while IFS= read -r line; do
    [ -n "$line" ] && report "${line%% *}" "${line#* }"
  done <<< "$lines"
  if [ $status -ne 0 ] || ! grep -qx END "$log" || [ -z "$lines" ]; then
    error=$(grep -m1 -E '^(Error|ERROR|\[ERROR|Traceback)' "$log")
    report FAIL "$name: tool stopped with exit status $status${error:+ on \"$error\"}, see $log"
  fi
}

level_files() {
  local level=$1 corner
  echo "$level.gds $level.lef $level.v"
  for corner in $corners; do
    echo "${level}_$corner.lib ${level}_$corner.spef"
  done
  if [ "$level" = lpm_tile ]; then
    echo "lpm_tile.func.sdc lpm_tile.shift.sdc"
  else
    echo "lpm_cluster.func.sdc lpm_cluster.func_scan.sdc lpm_cluster.tile_ties.sdc lpm_cluster.shift.sdc"
  fi
}

for level in lpm_tile lpm_cluster; do
  folder=$handoff/$level
  export HANDOFF_LEVEL=$level

  # files
  missing=
  count=0
  for file in $(level_files $level); do
    count=$((count + 1))
    [ -s "$folder/$file" ] || missing="$missing $file"
  done
  if [ -z "$missing" ]; then
    report PASS "$level files: $count views present"
  else
    report FAIL "$level files: missing or empty:$missing"
  fi

  # abstract
  if [ $level = lpm_tile ]; then edge=W top=M6; else edge=S top=M9; fi
  HANDOFF_PIN_EDGE=$edge HANDOFF_OBSTRUCTION_TOP=$top HANDOFF_DEF=$build/$level/final.def \
    run_tool "$level lef" "$openroad" -no_init -no_splash -exit -threads "$threads" scripts/handoff_lef.tcl

  # timing views
  ports=$(grep -s '^  PIN ' "$folder/$level.lef" | awk '{print $2}' | sed 's/\[.*//' | sort -u | wc -l)
  for corner in $corners; do
    export HANDOFF_CORNER=$corner
    HANDOFF_CHECK=liberty run_tool "$level liberty $corner sta" sta -no_init -no_splash -exit scripts/handoff_sta.tcl
    log=$logs/${level}_liberty_${corner}_yosys.log
    if "$yosys" -q -l "$log" -p "read_liberty -lib $folder/${level}_$corner.lib; select -assert-mod-count 1 =$level; select -assert-count $ports =$level/x:*" > /dev/null 2>&1; then
      report PASS "$level liberty $corner yosys: module $level with $ports ports, as the LEF's pin names"
    else
      report FAIL "$level liberty $corner yosys: $(grep -m1 ERROR "$log" || echo "no module $level"), see $log"
    fi
    HANDOFF_CHECK=parasitics run_tool "$level parasitics $corner" sta -no_init -no_splash -exit -threads "$threads" scripts/handoff_sta.tcl
  done

  # A session with several corners gives every view the slow clock-to-output, so the
  # worst clock-to-output at the lightest load must fall from slow to typical to fast.
  delays=
  for corner in $corners; do
    delays="$delays $(awk '/timing_type : rising_edge/ {arc = 1} arc && /cell_rise/ {table = 1}
      table && /values/ {gsub(/.*values\("|".*/, ""); split($0, value, ","); if (value[1] + 0 > worst) worst = value[1] + 0; arc = 0; table = 0}
      END {print worst + 0}' "$folder/${level}_$corner.lib" 2> /dev/null)"
  done
  set -- $delays
  if awk "BEGIN {exit !($1 > $2 && $2 > $3 && $3 > 0)}"; then
    report PASS "$level liberty corners: worst clock-to-output $1 ps slow, $2 ps typical, $3 ps fast"
  else
    report FAIL "$level liberty corners: worst clock-to-output $1 ps slow, $2 ps typical, $3 ps fast, not falling"
  fi

  # netlist and constraints, at the slow corner
  export HANDOFF_CORNER=slow
  HANDOFF_CHECK=netlist run_tool "$level netlist" sta -no_init -no_splash -exit -threads "$threads" scripts/handoff_sta.tcl
  for mode in func shift; do
    HANDOFF_CHECK=constraints HANDOFF_MODE=$mode \
      run_tool "$level constraints $mode" sta -no_init -no_splash -exit -threads "$threads" scripts/handoff_sta.tcl
  done

  # layout
  if [ $level = lpm_tile ]; then
    blocks=
    for macro in $(sed -n 's/^set sram_masters {\(.*\)}$/\1/p' flow/lpm_tile.cfg.tcl); do
      blocks="$blocks --lef $kit/lef/$macro.lef"
    done
  else
    blocks="--lef $handoff/lpm_tile/lpm_tile.lef --block-gds lpm_tile=$handoff/lpm_tile/lpm_tile.gds"
  fi
  run_tool "$level gds" "$python" scripts/handoff_gds.py --level $level --gds "$folder/$level.gds" \
    --def "$build/$level/final.def" $blocks
done

echo "handoff checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
