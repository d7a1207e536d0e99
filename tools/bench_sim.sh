#!/usr/bin/env bash
# An empty RANDOM_START runs in four states; a number starts the engine from that random state.
set -u
files=$1
random_start=$2
shift 2
options=(--timescale 1ns/1ps --top qrd_tb)
if [ -n "$random_start" ]; then
  options+=(--seed "$random_start" --two-state=random:"$random_start" --two-state-module qrd_engine)
fi
exec poppy sim -f "$files" "${options[@]}" "$@"
