#!/usr/bin/env bash
set -euo pipefail

# fourstate.sh FILE_LIST TOP LOG [PLUSARGS...]
files=$1
top=$2
log=$3
shift 3

# Registers, memories and latches start unknown; the cell models carry no timing.
{
  poppy --version
  poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads 1 --build-threads 2 --seed 1 "$@"
} > "$log" 2>&1
