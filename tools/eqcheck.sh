#!/bin/bash
set -euo pipefail

netlist=$1
build=$(realpath "$BUILD_DIR")
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work"

# LIBRARIES
libraries=()
for vt in $PNR_VT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${SYNTH_CORNER}_nldm_*.lib.gz | sort | head -n 1)")
  done
  libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${SYNTH_CORNER}_nldm_220123.lib")
done

# The memories are compared at their pins, as cells of their own Liberty views
for macro in $MACROS; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

# REFERENCE
# The RTL ties scan_out low and the layout drives it from the chains, so the port leaves both
# sides. Scan is held off by scan_en = 0 in the job, and rst_n is held low for the interface's
# 64-cycle minimum, without which no register of the two designs can be paired.
ref_args=()
for library in "${libraries[@]}"; do
  ref_args+=(--lib "$library")
done
gatesyn ref --top "$TOP" "${ref_args[@]}" --remove-port scan_out \
  --ignore-assertions --findings "$work/findings.txt" -o "$work/reference.v" $RTL_FILES

# NETLIST
python3 - "$netlist" "$work/netlist.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("the netlist declares no scan_out[15:0] output")
open(sys.argv[2], "w").write(text)
PY

# JOB
# Datapath registers have no reset in either design, so the job lets each of them start from a
# value chosen after the reset (unset_registers: chosen_after_reset). Without it the search
# pairs no registers and ends without an answer. The reference reads past the end of the
# nine-entry egress queue with an x (its findings name it), which golden_x: dont_care lets
# stand for any value, as in synthesis.
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@BUDGET@|$EQCHECK_BUDGET|" \
  -e "s|@THREADS@|$THREADS|" tools/eqcheck.yaml > "$work/job.yaml"

# CHECK
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder and reads its inputs one level down. Only exit 0 is a proof.
cd "$build"
status=0
eqcheck --config equivalence/job.yaml || status=$?
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: NOT EQUIVALENT (eqcheck exit 1)" ;;
  2) echo "equivalence: no answer within the budget (eqcheck exit 2)" ;;
  *) echo "equivalence: eqcheck could not run or refused the inputs (exit $status)" ;;
esac
exit $status
