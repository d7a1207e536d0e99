#!/usr/bin/env bash
# The simulator for the project's own checks, in four states. Arguments: a file list, the top, then plusargs or options.
# CHECK_SIM_THREADS pins its threads (4 unless set), so that runs side by side share the machine.
set -u
files=$1
top=$2
shift 2
threads=${CHECK_SIM_THREADS:-4}
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" "$@"
