#!/bin/bash
# ============================================================================
# run.sh : build the testbench with Verilator and run cases
# ============================================================================

set -u
cd "$(dirname "$0")/.."

CASES="workload gaps frame motion core_reset axil_reset errors cancel flush_drop cosited table"
PERIOD_NS=0.889
SEED=${SEED:-1}
WORK=build/bench
OBJ=$WORK/obj

if [ $# -ne 1 ]; then
  echo "usage: tb/run.sh NAME|all   (NAME one of: $CASES)" >&2
  exit 2
fi
if [ "$1" = "all" ]; then
  SELECTED=$CASES
else
  SELECTED=$1
fi

# ============================================================================
# Build
# ============================================================================

# The design's file list comes from design.json where it exists, so that the
# order of packages matches sign-off.
if [ -f design.json ]; then
  RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  RTL=$(ls rtl/*.sv)
fi

mkdir -p "$WORK"
# The design's own assertions (one access a cycle on each SRAM, no FIFO
# overflow, read tags) run here with --assert. TNR_WHITE_BOX builds the
# bench's checks on nets inside the design, which exist only in the RTL.
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -DTNR_WHITE_BOX \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique \
  --top-module tnr_tb --Mdir "$OBJ" -o tnr_tb \
  tb/models/*.sv $RTL tb/tnr_tb.sv \
  > "$WORK/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$OBJ/tnr_tb" ]; then
  tail -30 "$WORK/build.log"
  echo "BUILD FAILED (see $WORK/build.log)"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

FAILED=0
for NAME in $SELECTED; do
  LOG=$WORK/$NAME.log
  START=$(date +%s%N)
  "$OBJ/tnr_tb" +verilator+seed+$SEED +test="$NAME" +period_ns=$PERIOD_NS > "$LOG" 2>&1
  STATUS=$?
  SECONDS_TAKEN=$(awk -v start="$START" -v end="$(date +%s%N)" 'BEGIN { printf "%.2f", (end - start) / 1e9 }')
  LAST=$(grep -v -E '^(- |FIGURE )' "$LOG" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $STATUS -eq 0 ] && [ "$LAST" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|file not found' "$LOG"; then
    RESULT=PASS
  else
    RESULT=FAIL
    FAILED=1
  fi
  grep '^FIGURE' "$LOG"
  printf '%-12s %s  %6.2f s  %s\n' "$NAME" "$RESULT" "$SECONDS_TAKEN" "$LOG"
  if [ $RESULT = FAIL ]; then
    grep -m 3 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|file not found' "$LOG"
  fi
done
exit $FAILED
