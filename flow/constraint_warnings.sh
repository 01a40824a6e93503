#!/bin/bash
# fails on any STA warning between the log's marks around the constraints
# (flow/load.tcl, read_constraints), and on a log without those marks
set -u
log=$1
section=$(sed -n '/^constraints: reading/,/^constraints: read$/p' "$log") || { echo "FAIL: cannot read $log"; exit 1; }
if ! grep -q "^constraints: read$" <<< "$section"; then
  echo "FAIL: $log does not show the constraints read from start to end"
  exit 1
fi
if grep -n "WARNING STA-" <<< "$section"; then
  echo "FAIL: STA warnings while reading the constraints"
  exit 1
fi
echo "pass: no STA warning while reading the constraints"
