#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Builds and runs the rate buffer testbench
# ----------------------------------------------------------------------
# Usage: tests/unit/rate_buffer/run.sh [RUN ...]
#   BUILD_DIR  build and log folder (default build/unit_rate_buffer)
#   JOBS       Verilator build jobs (default 2)
#   RTL_DIR    folder of the rate buffer and its register file wrapper (default rtl)
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/unit/rate_buffer"
build="${BUILD_DIR:-$root/build/unit_rate_buffer}"
jobs="${JOBS:-2}"
cd "$root"

rtl="${RTL_DIR:-rtl}"
units=("$rtl/dscd_sram_rb.sv" "$rtl/dscd_rate_buffer.sv" rtl/dscd_clock_gate.sv)
models=(sim/fakeregfile_128x64.v sim/ICGx2_ASAP7_75t_L.v)

# ----------------------------------------------------------------------
# Runs: name and bench options
# ----------------------------------------------------------------------
# Percentages: beat offered per cycle (+beat), PPS beats among the offers
# (+pps), every offered word taken (+take) and stall start per cycle
# (+stall). refill_s6 lets the queue fill during stalls and then takes six
# words at once.
# +early is the chance per thousand cycles that a frame ends before its
# last beat.
runs=(
  "mixed_s1    +seed=1"
  "bursty_s2   +seed=2 +beat=95 +take=40 +stall=8"
  "sparse_s3   +seed=3 +beat=20 +take=90 +stall=2"
  "early_s4    +seed=4 +early=10 +pps=10"
  "mixed_s5    +seed=5 +beat=75 +take=60 +stall=4"
  "refill_s6   +seed=6 +beat=100 +take=95 +stall=10"
)
source "$root/tests/unit/select_runs.sh"
select_runs "$@"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
mkdir -p "$build/logs"
verilator --binary --timing -Wall -Wno-fatal -Wno-LATCH --top-module tb_rate_buffer --timescale 1ns/1ps \
  --build-jobs "$jobs" -Mdir "$build/obj" -o tb_rate_buffer \
  "${models[@]}" "${units[@]}" "$here/tb_rate_buffer.sv" \
  > "$build/logs/build.log" 2>&1 || { tail -40 "$build/logs/build.log"; echo "0 passed, 1 failed (build)"; exit 1; }

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name options <<< "$run"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/tb_rate_buffer" $options > "$build/logs/$name.log" 2>&1 || true
  summary="$(grep -m1 '^seed' "$build/logs/$name.log" || true)"
  if grep -q '^RESULT PASS' "$build/logs/$name.log"; then
    passed=$((passed + 1))
    printf '%-12s PASS  %s\n' "$name" "$summary"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %s\n' "$name" "$summary"
    { grep '^ERROR' "$build/logs/$name.log" | head -6; grep '^checks failed' "$build/logs/$name.log"; } | sed 's/^/    /' || true
  fi
done
echo "rate buffer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
