#!/usr/bin/env bash
# Usage: tests/unit/run.sh [fma|divsqrt|all]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
cases=${CASES_DIR:-$root/tests/cases}
threads=${THREADS:-4}
which=${1:-all}
status=0

declare -A rtl_files=(
  [fma]="$root/rtl/fp32_fma.sv"
  [divsqrt]="$root/rtl/fp32_divsqrt.sv"
)
declare -A case_files=(
  [fma]="fp32_fma.hex fp32_fma_chain.hex"
  [divsqrt]="fp32_div.hex fp32_sqrt.hex"
)

run_bench() {
  local unit=$1
  local top=fp32_${unit}_tb
  local dir=$build/$unit
  local log=$dir/run.log
  mkdir -p "$dir"

  for file in ${case_files[$unit]}; do
    if [ ! -s "$cases/$file" ]; then
      echo "FAIL $top: missing vector file $cases/$file"
      return 1
    fi
  done

  local list=$dir/files.f
  printf '%s\n' ${rtl_files[$unit]} "$root/tests/unit/$top.sv" > "$list"

  # SIM_CMD selects another simulator that takes a file list, a top and a seed
  if [ -n "${SIM_CMD:-}" ]; then
    (cd "$dir" && timeout 300 $SIM_CMD -f "$list" --top "$top" --seed 1 "+cases=$cases") > "$log" 2>&1
  else
    if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$top" \
        --Mdir "$dir/obj" -o "$top" -f "$list" > "$dir/build.log" 2>&1; then
      cat "$dir/build.log"
      echo "FAIL $top: build"
      return 1
    fi
    (cd "$dir" && timeout 300 "$dir/obj/$top" +verilator+seed+1 "+cases=$cases") > "$log" 2>&1
  fi
  local rc=$?
  grep -E 'MISMATCH|passed, .* failed|Error|Fatal|fatal' "$log" | head -30

  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $rc -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL $top: exit code $rc"
    return 1
  fi
  local passed=${summary%% passed*}
  local failed=${summary#*, }
  failed=${failed%% failed}
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "FAIL $top: $summary"
    return 1
  fi
  echo "PASS $top"
  return 0
}

case $which in
  fma|divsqrt) units=$which ;;
  all) units="fma divsqrt" ;;
  *) echo "unknown bench: $which"; exit 2 ;;
esac

for unit in $units; do
  run_bench "$unit" || status=1
done
exit $status
