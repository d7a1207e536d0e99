#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

simulator=verilator
random_start=""
build_root=build/tb
patterns=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) simulator=project ;;
    --random-start) random_start="$2"; shift ;;
    --build) build_root="$2"; shift ;;
    *) patterns+=("$1") ;;
  esac
  shift
done

build=$build_root/$simulator
mkdir -p "$build/logs"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# FILE LIST
python3 - "$build/files.f" <<'EOF'
import json, sys
design = json.load(open('design.json'))
files = design['files'] + ['tb/macros/%s.sv' % name for name in design['macros']]
files += ['tb/models/ICGx1_ASAP7_75t_L.sv'] + design['bench']['files']
open(sys.argv[1], 'w').write('\n'.join(files) + '\n')
EOF
mapfile -t runs < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)')

missing=0
while read -r file; do
  [ -f "$file" ] || { echo "missing source $file"; missing=1; }
done < "$build/files.f"
[ $missing -eq 0 ] || { echo "0 passed, ${#runs[@]} failed"; exit 1; }

# BUILD
if [ $simulator = verilator ]; then
  if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module qrd_tb \
       -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
elif [ ! -x tools/bench_sim.sh ]; then
  echo "tools/bench_sim.sh is missing, so the project simulator cannot run"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  if [ ${#patterns[@]} -gt 0 ]; then
    selected=0
    for pattern in "${patterns[@]}"; do
      case "$plusargs" in *"$pattern"*) selected=1 ;; esac
    done
    [ $selected -eq 1 ] || continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ $simulator = verilator ]; then
    timeout 600 "$build/obj/Vqrd_tb" $plusargs +period_ns=$period > "$log" 2>&1
  else
    timeout 1800 tools/bench_sim.sh "$build/files.f" "${random_start:-}" $plusargs \
      +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-42s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-42s FAIL %6.1f s (exit %d)\n' "$name" "$seconds" "$status"
    grep -E '^ERROR' "$log" | head -n 3 | sed 's/^/    /'
  fi
  grep -E '^FIGURE ' "$log" | sed 's/^/    /'
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
