#!/bin/sh
set -eu

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_FILE" >&2
  exit 2
fi

# The kit model ORs new data into the old word, so replace it with a plain write.
source_model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x64.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$source_model" > "$1"

if ! grep -q 'mem\[addr_in\] <= wd_in;' "$1"; then
  echo "$0: write statement not found in $source_model" >&2
  rm -f "$1"
  exit 1
fi
