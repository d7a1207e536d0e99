#!/usr/bin/env bash
# The simulator for the project's own checks, in four states. Arguments: a file list, the top, then plusargs or options.
set -u
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps "$@"
