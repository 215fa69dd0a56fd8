#!/usr/bin/env bash
# Four-state simulation in Poppy: simulate.sh [--gates] FILE_LIST TOP [+PLUSARG ...]
set -euo pipefail

options=(sim --timescale 1ns/1ps --seed 1 --threads "${THREADS:-4}")
if [ "${1:-}" = --gates ]; then
    # Function only. The kit's specify blocks hold zero delays, and without
    # them a scan shift of the placed netlist runs four times faster.
    options+=(-nospecify)
    shift
fi
if [ $# -lt 2 ]; then
    echo "usage: simulate.sh [--gates] FILE_LIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
list=$1
top=$2
shift 2

exec poppy "${options[@]}" -f "$list" --top "$top" "$@"
