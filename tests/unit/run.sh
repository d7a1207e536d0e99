#!/usr/bin/env bash
# Usage: tests/unit/run.sh [fma|divsqrt|collision|fifo|lanes4|reset_entry|all]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
cases=${CASES_DIR:-$root/tests/cases}
threads=${THREADS:-4}
which=${1:-all}
status=0

declare -A tops=(
  [fma]=fp32_fma_tb
  [divsqrt]=fp32_divsqrt_tb
  [collision]=sram_collision_tb
  [fifo]=egress_fifo_tb
  [lanes4]=lanes4_tb
  [reset_entry]=reset_entry_tb
)
declare -A sources=(
  [fma]="rtl/fp32_fma.sv"
  [divsqrt]="rtl/fp32_divsqrt.sv"
  [collision]="rtl/sram_sp_256x64.sv rtl/sram_sp_128x64.sv rtl/sram_1r1w_128x64.sv
    tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv tb/macros/fakeregfile_128x64.sv"
  [fifo]="rtl/qrd_egress_fifo.sv"
)
declare -A case_files=(
  [fma]="fp32_fma.hex fp32_fma_chain.hex"
  [divsqrt]="fp32_div.hex fp32_sqrt.hex"
  [lanes4]="lanes4.in.hex lanes4.out.hex"
)

# Writes DIR/files.f and, for Verilator, builds the bench in DIR/obj
build_bench() {
  local dir=$1
  local top=$2
  shift 2
  mkdir -p "$dir"
  printf '%s\n' "$@" "$root/tests/unit/$top.sv" > "$dir/files.f"
  [ -n "${SIM_CMD:-}" ] && return 0
  if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$top" \
      --Mdir "$dir/obj" -o "$top" -f "$dir/files.f" > "$dir/build.log" 2>&1; then
    cat "$dir/build.log"
    echo "FAIL $top: build"
    return 1
  fi
}

# SIM_CMD selects another simulator that takes a file list, a top and a seed
simulate() {
  local dir=$1
  local top=$2
  local log=$3
  shift 3
  if [ -n "${SIM_CMD:-}" ]; then
    (cd "$dir" && timeout 300 $SIM_CMD -f "$dir/files.f" --top "$top" --seed 1 "+cases=$cases" "$@") > "$log" 2>&1
  else
    (cd "$dir" && timeout 300 "$dir/obj/$top" +verilator+seed+1 "+cases=$cases" "$@") > "$log" 2>&1
  fi
}

# A run passes with exit 0 and a summary of some checks passed and none failed
expect_pass() {
  local name=$1
  local dir=$2
  local top=$3
  local log=$4
  shift 4
  simulate "$dir" "$top" "$log" "$@"
  local rc=$?
  grep -E 'MISMATCH|passed, .* failed|Error|ERROR|Fatal|fatal' "$log" | head -30

  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $rc -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL $name: exit code $rc"
    return 1
  fi
  local passed=${summary%% passed*}
  local failed=${summary#*, }
  failed=${failed%% failed}
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "FAIL $name: $summary"
    return 1
  fi
  echo "PASS $name"
}

# A must-fail run passes only when the simulator stops with the assertion's own message
expect_fail() {
  local name=$1
  local dir=$2
  local top=$3
  local log=$4
  local message=$5
  shift 5
  simulate "$dir" "$top" "$log" "$@"
  local rc=$?
  if [ $rc -eq 0 ] || ! grep -q -F "$message" "$log"; then
    echo "FAIL $name: the fault was not flagged (exit $rc), see $log"
    return 1
  fi
  echo "PASS $name: flagged, $(grep -c -F "$message" "$log") times"
}

run_vectors() {
  local unit=$1
  local top=${tops[$unit]}
  local dir=$build/$unit

  for file in ${case_files[$unit]}; do
    if [ ! -s "$cases/$file" ]; then
      echo "FAIL $top: missing vector file $cases/$file"
      return 1
    fi
  done
  build_bench "$dir" "$top" $(printf "$root/%s " ${sources[$unit]}) || return 1
  expect_pass "$top" "$dir" "$top" "$dir/run.log"
}

# COLLISION ASSERTIONS
run_collision() {
  local top=${tops[collision]}
  local dir=$build/collision
  local result=0
  build_bench "$dir" "$top" $(printf "$root/%s " ${sources[collision]}) || return 1

  expect_pass "$top clean" "$dir" "$top" "$dir/clean.log" || result=1
  expect_fail "$top panel" "$dir" "$top" "$dir/panel.log" \
    "sram_sp_256x64: read and write in the same cycle" +collision=panel || result=1
  expect_fail "$top vstore" "$dir" "$top" "$dir/vstore.log" \
    "sram_sp_128x64: read and write in the same cycle" +collision=vstore || result=1
  expect_fail "$top normstore" "$dir" "$top" "$dir/normstore.log" \
    "sram_1r1w_128x64: read and write of one word in the same cycle" +collision=normstore || result=1
  expect_fail "$top later reset" "$dir" "$top" "$dir/reset.log" \
    "sram_sp_256x64: read and write in the same cycle" +collision=reset || result=1
  return $result
}

# EGRESS QUEUE
# The must-fail case is a copy of the queue that wraps its pointers at DEPTH instead of
# DEPTH - 1, written into the build folder at each run.
run_fifo() {
  local top=${tops[fifo]}
  local dir=$build/fifo
  local result=0
  build_bench "$dir" "$top" "$root/rtl/qrd_egress_fifo.sv" || return 1
  expect_pass "$top" "$dir" "$top" "$dir/run.log" || result=1

  local bad=$build/fifo_wrap/qrd_egress_fifo.sv
  mkdir -p "$(dirname "$bad")"
  sed "s/POINTER_BITS'(DEPTH - 1)/POINTER_BITS'(DEPTH)/" "$root/rtl/qrd_egress_fifo.sv" > "$bad"
  if [ "$(grep -c "POINTER_BITS'(DEPTH)" "$bad")" -ne 2 ]; then
    echo "FAIL $top wrap: the copy with the late wrap could not be written"
    return 1
  fi
  build_bench "$build/fifo_wrap" "$top" "$bad" || return 1
  expect_fail "$top wrap" "$build/fifo_wrap" "$top" "$build/fifo_wrap/run.log" \
    "qrd_egress_fifo: pointer or count out of range" || result=1
  return $result
}

# FOUR-LANE ENGINE
# Both engine benches run on one build of the engine. Their must-fail runs use a second build, of
# a copy of the RTL with two fixes undone, written into the build folder at each run: the v
# broadcast compares its row with the current step again, and s_axis_tready no longer falls one
# edge ahead of the reset tree.
engine=$build/engine
engine_undone=$build/engine_undone
engine_status=""
undone_status=""

engine_files() {
  local rtl=$1
  python3 -c 'import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(path.replace("rtl/", sys.argv[2] + "/", 1))' "$root/design.json" "$rtl" || return 1
  printf '%s\n' "$root"/tb/macros/*.sv "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/tests/unit/lanes4_tb.sv" "$root/tests/unit/reset_entry_tb.sv"
}

build_engine() {
  if [ -z "$engine_status" ]; then
    local files
    files=$(engine_files "$root/rtl") || { echo "FAIL engine_benches_tb: no file list"; engine_status=1; return 1; }
    build_bench "$engine" engine_benches_tb $files
    engine_status=$?
  fi
  return "$engine_status"
}

build_engine_undone() {
  if [ -z "$undone_status" ]; then
    undone_status=1
    local copy=$engine_undone/rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$root"/rtl/*.sv "$copy/"
    sed 's/if (late_row == late_step)/if (late_row == step)/' \
      "$root/rtl/qrd_reflector.sv" > "$copy/qrd_reflector.sv"
    sed 's/s_axis_tready <= ready_next & ~reset_entry;/s_axis_tready <= ready_next;/' \
      "$root/rtl/qrd_stream_ingress.sv" > "$copy/qrd_stream_ingress.sv"
    for file in qrd_reflector.sv qrd_stream_ingress.sv; do
      if cmp -s "$root/rtl/$file" "$copy/$file"; then
        echo "FAIL engine_benches_tb undone: the fix in rtl/$file was not found, so the copy is unchanged"
        return 1
      fi
    done
    local files
    files=$(engine_files "$copy") || { echo "FAIL engine_benches_tb undone: no file list"; return 1; }
    build_bench "$engine_undone" engine_benches_tb $files
    undone_status=$?
  fi
  return "$undone_status"
}

run_engine_bench() {
  local unit=$1
  local message=$2
  local top=${tops[$unit]}
  local result=0
  for file in ${case_files[$unit]:-}; do
    if [ ! -s "$cases/$file" ]; then
      echo "FAIL $top: missing case file $cases/$file"
      return 1
    fi
  done
  build_engine || { echo "FAIL $top: no engine build"; return 1; }
  expect_pass "$top" "$engine" engine_benches_tb "$engine/$unit.log" "+unit=$unit" || result=1

  build_engine_undone || { echo "FAIL $top undone: no build of the copy with the fixes undone"; return 1; }
  expect_fail "$top undone" "$engine_undone" engine_benches_tb "$engine_undone/$unit.log" \
    "$message" "+unit=$unit" || result=1
  return $result
}

case $which in
  fma|divsqrt|collision|fifo|lanes4|reset_entry) units=$which ;;
  all) units="fma divsqrt collision fifo lanes4 reset_entry" ;;
  *) echo "unknown bench: $which"; exit 2 ;;
esac

for unit in $units; do
  case $unit in
    collision) run_collision || status=1 ;;
    fifo) run_fifo || status=1 ;;
    lanes4) run_engine_bench lanes4 "lanes4_tb: beat differs from the model" || status=1 ;;
    reset_entry) run_engine_bench reset_entry \
      "reset_entry_tb: s_axis_tready high at an edge where the ingress reset acts" || status=1 ;;
    *) run_vectors "$unit" || status=1 ;;
  esac
done
exit $status
