#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Lints the back-end units and runs their testbench
# ----------------------------------------------------------------------
# Usage: tests/unit/back/run.sh [RUN ...]
#   BUILD_DIR  build, case and log folder (default /var/cache/dscd/h3/unit)
#   JOBS       Verilator build jobs (default 2)
#   RTL_DIR    folder of the back-end units (default rtl)
#   SKIP_LINT  set to 1 to build without the lint step
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/unit/back"
build="${BUILD_DIR:-/var/cache/dscd/h3/unit}"
jobs="${JOBS:-2}"
cd "$root"

rtl="${RTL_DIR:-rtl}"
units=("$rtl/dscd_recon.sv" "$rtl/dscd_ich.sv" "$rtl/dscd_line_mem.sv" "$rtl/dscd_sram_lm.sv"
       "$rtl/dscd_csc.sv" "$rtl/dscd_out.sv" rtl/dscd_clock_gate.sv)
models=(sim/fakeram_256x64.v sim/ICGx2_ASAP7_75t_L.v)

# ----------------------------------------------------------------------
# Runs: name, case, bench options
# ----------------------------------------------------------------------
# A second frame follows the first after its end, with its own PPS
# values (second=CASE). Lines of one or two groups need a bubble after
# each line's last group (+line_gap=1), because the next line's first
# group needs the line memory word of a group still in the loop stage.
# Full rate has no bubble, no adv hold and px_ready always high, and
# +max_extra=0 fails a run whose groups do not load one a cycle. The
# random runs insert bubbles, hold adv and toggle px_ready.
full="+bubble=0 +stall=0 +ready=100"
random="+bubble=25 +stall=15 +ready=60"
runs=(
  "narrow_full         narrow      $full"
  "narrow_random       narrow      $random +seed=11"
  "narrow_random2      narrow      +bubble=60 +stall=40 +ready=30 +seed=12"
  "narrow_reset        narrow      $random +seed=13 +reset_at=150"
  "ich_text_full       ich_text    $full"
  "ich_text_random     ich_text    $random +seed=21"
  "ich_text_backpress  ich_text    +bubble=0 +stall=0 +ready=10 +seed=22"
  "ich_text_drain      ich_text    +bubble=40 +stall=0 +ready=5 +seed=24"
  "ich_invalid_full    ich_invalid $full"
  "ich_invalid_random  ich_invalid $random +seed=23"
  "odd_groups_full     odd_groups  $full +max_extra=0"
  "odd_groups_random   odd_groups  $random +seed=31"
  "ten_bit_full        ten_bit     $full +max_extra=0"
  "ten_bit_random      ten_bit     $random +seed=41"
  "ten_bit_reset       ten_bit     $random +seed=42 +reset_at=3000"
  "workload_full       workload    $full +lines=4 +max_extra=0"
  "workload_random     workload    $random +seed=51 +lines=3"
  "width3_gap_full     width3      $full +line_gap=1"
  "width3_gap_random   width3      $random +seed=31 +line_gap=1"
  "width5_gap_random   width5      $random +seed=51 +line_gap=1"
  "width6_gap_full     width6      $full +line_gap=1"
  "width7_full         width7      $full"
  "width7_random       width7      $random +seed=71"
  "width8_random       width8      $random +seed=81"
  "width13_full        width13     $full"
  "width13_random      width13     $random +seed=131"
  "width14_random      width14     $random +seed=141"
  "width22_full        width22     $full +max_extra=0"
  "width25_random      width25     $random +seed=251"
  "pad25_full          pad25       $full +max_extra=0"
  "pad25_random        pad25       $random +seed=252"
  "pad26_random        pad26       $random +seed=262"
  "lines9_full         lines9      $full"
  "lines16_random      lines16     $random +seed=161"
  "two_frames_up       narrow      $random +seed=91 second=ich_text"
  "two_frames_down     ich_text    $random +seed=92 second=width25"
)
source "$root/tests/unit/select_runs.sh"
select_runs "$@"

# ----------------------------------------------------------------------
# Cases and traces from the reference model
# ----------------------------------------------------------------------
# ich_invalid is made from the ich_text trace, so ich_text comes first
mkdir -p "$build/logs"
streams=()
extras=()
for run in "${runs[@]}"; do
  read -r _ first _ <<< "$run"
  second="$(grep -o 'second=[a-z0-9_]*' <<< "$run" | cut -d= -f2 || true)"
  for case in $first $second; do
    [ "$case" = ich_invalid ] && [ ! -f "$build/trace/ich_text/f0/trace0.txt" ] && streams+=(ich_text)
    [ -f "$build/trace/$case/f0/trace0.txt" ] && continue
    case "$case" in
      width* | edge* | pad* | lines* | ich_invalid) extras+=("$case") ;;
      *)                                             streams+=("$case") ;;
    esac
  done
done
if [ ${#streams[@]} -gt 0 ]; then
  mapfile -t streams < <(printf '%s\n' "${streams[@]}" | sort -u)
  python3 tests/gen_cases.py --out "$build/cases" --trace "$build/trace" --only "${streams[@]}" \
    > "$build/logs/gen_cases.log" 2>&1 || { tail -20 "$build/logs/gen_cases.log"; exit 1; }
fi
if [ ${#extras[@]} -gt 0 ]; then
  mapfile -t extras < <(printf '%s\n' "${extras[@]}" | sort -u)
  python3 "$here/extra_cases.py" --out "$build" "${extras[@]}" \
    > "$build/logs/extra_cases.log" 2>&1 || { tail -20 "$build/logs/extra_cases.log"; exit 1; }
fi

# ----------------------------------------------------------------------
# Lint and build
# ----------------------------------------------------------------------
for unit in dscd_recon dscd_ich dscd_line_mem dscd_csc dscd_out; do
  [ "${SKIP_LINT:-0}" = 1 ] && break
  verilator --lint-only -Wall "$here/lint.vlt" --top-module "$unit" "${units[@]}" "${models[@]}" \
    > "$build/logs/lint_$unit.log" 2>&1 || { cat "$build/logs/lint_$unit.log"; echo "lint failed: $unit"; exit 1; }
done

verilator --binary --timing -Wall -Wno-fatal --top-module back_tb --timescale 1ns/1ps \
  --build-jobs "$jobs" -Mdir "$build/obj" -o back_tb \
  "$here/lint.vlt" "${models[@]}" "${units[@]}" "$here/back_top.sv" "$here/back_tb.sv" \
  > "$build/logs/build.log" 2>&1 || { tail -40 "$build/logs/build.log"; echo "build failed"; exit 1; }

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name case options <<< "$run"
  args=(+trace="$build/trace/$case/f0/trace0.txt" +expect="$build/cases/$case/f0/expect0.hex"
        +meta="$build/cases/$case/f0/meta.hex")
  for option in $options; do
    case "$option" in
      second=*)
        other="${option#second=}"
        args+=(+trace2="$build/trace/$other/f0/trace0.txt" +expect2="$build/cases/$other/f0/expect0.hex"
               +meta2="$build/cases/$other/f0/meta.hex") ;;
      *) args+=("$option") ;;
    esac
  done
  "$build/obj/back_tb" "${args[@]}" > "$build/logs/$name.log" 2>&1 || true
  summary="$(grep -m1 '^groups' "$build/logs/$name.log" || true)"
  if grep -q '^RESULT PASS' "$build/logs/$name.log"; then
    passed=$((passed + 1))
    printf '%-20s PASS  %s\n' "$name" "$summary"
  else
    failed=$((failed + 1))
    printf '%-20s FAIL  %s\n' "$name" "$summary"
    grep -v '^RESULT' "$build/logs/$name.log" | head -8 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
