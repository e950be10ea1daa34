#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Lint, synthesis and benches of the top level
# ----------------------------------------------------------------------
# Usage: tests/unit/top/run.sh [lint|synth|sim|mutants|all]
#        MUTANTS="name ..." limits the mutant step to those named
#
# The benches run the top around slice_standin.sv, a behavioural model of
# the engines' ports. SLICE_STANDIN names another.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/top"
build=${BUILD_DIR:-$root/build/unit/top}
standin=${SLICE_STANDIN:-$here/slice_standin.sv}
jobs=${THREADS:-2}
step=${1:-all}

mkdir -p "$build"
cd "$root"

rtl_files=(
  rtl/dscd_pkg.sv
  rtl/dscd_clock_gate.sv
  rtl/dscd_sync.sv
  rtl/dscd_reset_sync.sv
  rtl/dscd_in_fifo.sv
  rtl/dscd_credit.sv
  rtl/dscd_dispatch.sv
  rtl/dscd_frame_ctrl.sv
  rtl/dscd_top.sv
)

need_standin() {
  if [[ -z "$standin" || ! -f "$standin" ]]; then
    echo "FAIL: SLICE_STANDIN does not name the engine stand-in (got '$standin')"
    exit 1
  fi
}

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------
run_lint() {
  need_standin
  local status=0
  for module in dscd_sync dscd_reset_sync dscd_in_fifo dscd_credit dscd_dispatch dscd_frame_ctrl dscd_top; do
    if verilator --lint-only -Wall "$here/lint.vlt" sim/ICGx2_ASAP7_75t_L.v "${rtl_files[@]}" "$standin" \
         --top-module "$module" > "$build/lint_$module.log" 2>&1; then
      echo "PASS lint $module"
    else
      echo "FAIL lint $module"
      grep -E "^%(Warning|Error)" "$build/lint_$module.log" | head -20
      status=1
    fi
  done
  return $status
}

# ----------------------------------------------------------------------
# Synthesis with the engine as a black box
# ----------------------------------------------------------------------
run_synth() {
  need_standin
  local lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
  local libs="$build/libs"
  mkdir -p "$libs"
  for name in SIMPLE SEQ INVBUF AO OA; do
    for file in "$lib_dir"/asap7sc7p5t_${name}_LVT_TT_nldm_*.lib*; do
      case "$file" in
        *.gz) gunzip -c "$file" > "$libs/$(basename "${file%.gz}")" ;;
        *)    cp "$file" "$libs/" ;;
      esac
    done
  done
  local liberty_args=""
  for file in "$libs"/*.lib; do
    liberty_args+=" -liberty $file"
  done
  local read_libs=""
  for file in "$libs"/*.lib; do
    read_libs+="read_liberty -lib $file; "
  done

  cat > "$build/synth.ys" <<EOF
$read_libs
read_slang --blackboxed-module dscd_slice ${rtl_files[*]} $standin --top dscd_top
hierarchy -top dscd_top
synth -top dscd_top -flatten
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFSR_PNN_ 01
dfflibmap -dont_use *DFFHQx4* $liberty_args
abc $liberty_args
opt_clean
stat $liberty_args
check -assert
EOF
  if yosys -q -l "$build/synth.log" -s "$build/synth.ys" > /dev/null 2>&1; then
    echo "PASS synth"
    awk '/Printing statistics/ { block = "" } { block = block $0 "\n" } END { printf "%s", block }' "$build/synth.log" \
      | grep -E "cells|Chip area|DFF|ICG|dscd_slice" | head -20
  else
    echo "FAIL synth"
    grep -iE "error|warning" "$build/synth.log" | head -20
    return 1
  fi
}

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------
build_bench() {
  local out=$1
  shift
  mkdir -p "$out"
  verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-ZERODLY \
    --build-jobs "$jobs" -Mdir "$out/obj" --top-module tb_top -o tb_top \
    sim/ICGx2_ASAP7_75t_L.v "$@" "$standin" "$here/tb_top.sv" > "$out/build.log" 2>&1
}

# test name, then plusargs
cases=(
  "basic           +test=basic +seed=1"
  "basic           +test=basic +seed=2 +gap_pct=0"
  "basic           +test=basic +seed=3 +px_ready_pct=50"
  "basic           +test=basic +seed=6 +pps_latency=24"
  "basic           +test=basic +seed=7 +gap_pct=0 +alternate=1 +frames=3 +max_beats=1500"
  "abort           +test=abort +seed=1"
  "abort           +test=abort +seed=2 +frames=12"
  "abort           +test=abort +seed=3 +starved_delay=6"
  "unsupported     +test=unsupported +seed=1"
  "unsupported     +test=unsupported +seed=2 +pps_ok_hold=1"
  "unsupported     +test=unsupported +seed=3 +pps_latency=24"
  "excess          +test=excess +seed=1"
  "drop            +test=drop +seed=1"
  "enable          +test=enable +seed=1 +frames=20 +max_beats=40"
  "vsync           +test=vsync +seed=1"
  "credit          +test=credit +seed=1 +read_pct=5 +frames=4"
  "stall           +test=basic +seed=4 +ready_pct=30 +pps_split_ok=1"
  "pps_gap         +test=basic +seed=5 +ready_gap1=3"
  "core_reset      +test=core_reset +seed=1"
  "core_reset      +test=core_reset +seed=2 +link_ps=1000 +core_ps=2900"
  "link_reset      +test=link_reset +seed=1"
  "link_reset      +test=link_reset +seed=2 +link_ps=3000 +core_ps=1000"
  "both_reset      +test=both_reset +seed=1"
  "short_reset     +test=short_core_reset +seed=1"
  "short_reset     +test=short_link_reset +seed=2"
  "short_reset     +test=short_link_reset +seed=3 +link_ps=3100 +core_ps=900"
  "clocks          +test=basic +seed=11 +jitter_pct=20"
  "clocks          +test=basic +seed=12 +link_ps=900 +core_ps=2900 +jitter_pct=30"
  "clocks          +test=basic +seed=13 +link_ps=3000 +core_ps=1000 +jitter_pct=30"
  "clocks          +test=basic +seed=14 +link_ps=1250 +core_ps=1250 +jitter_pct=40"
  "clocks          +test=credit +seed=15 +read_pct=5 +frames=4 +link_ps=1601 +core_ps=1177 +jitter_pct=45"
  "clocks          +test=link_reset +seed=16 +link_ps=1333 +core_ps=2111 +jitter_pct=35"
)

run_cases() {
  local binary=$1
  local log_dir=$2
  local filter=${3:-}
  local failed=0
  local index=0
  for line in "${cases[@]}"; do
    local name=${line%% *}
    local args=${line#* }
    index=$((index + 1))
    if [[ -n "$filter" && " $filter " != *" $name "* ]]; then
      continue
    fi
    local log="$log_dir/case_${index}_${name}.log"
    timeout 300 "$binary" $args > "$log" 2>&1
    if grep -q "^PASS " "$log"; then
      echo "PASS $name $args"
    else
      echo "FAIL $name $args"
      grep -E "ERROR|FAIL" "$log" | head -5 | sed 's/^/  /'
      failed=1
    fi
  done
  return $failed
}

run_sim() {
  need_standin
  if ! build_bench "$build/sim" "${rtl_files[@]}"; then
    echo "FAIL bench build"
    grep -E "^%Error" "$build/sim/build.log" | head -20
    return 1
  fi
  local status=0
  rm -f "$build"/sim/case_*.log
  run_cases "$build/sim/obj/tb_top" "$build/sim" | tee "$build/sim/results.txt" || status=1
  grep -h "^SUMMARY" "$build"/sim/case_*.log > "$build/sim/summary.txt"
  if grep -q "^FAIL" "$build/sim/results.txt"; then
    status=1
  fi
  return $status
}

# ----------------------------------------------------------------------
# Mutants: each must make at least one of its cases fail
# ----------------------------------------------------------------------
# name @ file @ search @ replacement @ cases
mutants=(
  "credit_limit@dscd_credit.sv@(outstanding < count_t'(BEAT_CREDITS))@(outstanding <= count_t'(BEAT_CREDITS))@credit"
  "fifo_room@dscd_in_fifo.sv@(write_committed < (POINTER_BITS+1)'(DEPTH))@(write_committed <= (POINTER_BITS+1)'(DEPTH))@stall basic"
  "no_first_hold@dscd_frame_ctrl.sv@enable_sample && !(|pending) && !(|active_sample)@enable_sample@basic abort"
  "no_enable_hold@dscd_frame_ctrl.sv@enable_sample && !(|pending)@!(|pending)@enable"
  "ready_early@dscd_top.sv@in_ready_rst_n  = ready_rst_n && link_state_n@in_ready_rst_n  = ready_rst_n@core_reset link_reset short_reset"
  "engines_unreset@dscd_frame_ctrl.sv@{SLICES{fifo_rst_n}} & ~abort@~abort@core_reset link_reset"
  "pps_not_idle@dscd_dispatch.sv@~|beat_valid && &beat_ready@&slot_free@basic stall pps_gap"
  "binary_pointer@dscd_in_fifo.sv@return value ^ (value >> 1);@return value;@basic clocks"
  "abort_anytime@dscd_frame_ctrl.sv@(quiet == QUIET_CYCLES) && first_waiting@(quiet == QUIET_CYCLES)@abort"
  "abort_early@dscd_frame_ctrl.sv@QUIET_CYCLES = 4'd13@QUIET_CYCLES = 4'd2@abort"
  "link_reset_silent@dscd_frame_ctrl.sv@|abort || (link_reset && |active_sample)@|abort@link_reset"
  "no_handshake@dscd_top.sv@ready_rst_n && (link_live || !core_live_link)@ready_rst_n@short_reset"
  "no_core_live@dscd_credit.sv@core_live && link_room@link_room@short_reset core_reset"
  "vsync_any@dscd_frame_ctrl.sv@vsync_sample && !vsync_last && busy_last@vsync_sample && !vsync_last@vsync"
  "busy_early@dscd_frame_ctrl.sv@sts_busy       <= |pending_next;@sts_busy       <= |pending_next || first_waiting;@basic"
  "pps_valid_early@dscd_frame_ctrl.sv@CHECK_CYCLES = 3'd7@CHECK_CYCLES = 3'd0@unsupported"
  "pps_valid_once@dscd_frame_ctrl.sv@end else if (pps_checked && &pps_ok_sample) begin@end else if (pps_checked) begin@unsupported basic"
  "drop_silent@dscd_frame_ctrl.sv@|excess_sample || dropped_sample@|excess_sample@drop"
  "pps_tag_short@dscd_in_fifo.sv@3'(PPS_BEATS - 1)@3'(PPS_BEATS - 2)@basic"
)

run_mutants() {
  need_standin
  local survived=0
  for entry in "${mutants[@]}"; do
    IFS='@' read -r name file search replace filter <<< "$entry"
    if [[ -n "${MUTANTS:-}" && " $MUTANTS " != *" $name "* ]]; then
      continue
    fi
    local dir="$build/mutants/$name"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "${rtl_files[@]}" "$dir/rtl/"
    SEARCH="$search" REPLACE="$replace" python3 - "$dir/rtl/$file" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
search = os.environ["SEARCH"]
replace = os.environ["REPLACE"]
if search not in text:
    sys.exit("search text not found in " + path)
open(path, "w").write(text.replace(search, replace, 1))
EOF
    if [[ $? -ne 0 ]]; then
      echo "FAIL mutant $name: not applied"
      survived=1
      continue
    fi
    local mutant_files=()
    for file_path in "${rtl_files[@]}"; do
      mutant_files+=("$dir/rtl/$(basename "$file_path")")
    done
    if ! build_bench "$dir" "${mutant_files[@]}"; then
      echo "caught $name (does not build)"
      continue
    fi
    if run_cases "$dir/obj/tb_top" "$dir" "$filter" > "$dir/results.txt" 2>&1; then
      echo "SURVIVED $name"
      survived=1
    else
      echo "caught $name by $(grep -c '^FAIL' "$dir/results.txt") of $(grep -cE '^(PASS|FAIL)' "$dir/results.txt") cases"
    fi
  done
  return $survived
}

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------
status=0
case "$step" in
  lint)    run_lint || status=1 ;;
  synth)   run_synth || status=1 ;;
  sim)     run_sim || status=1 ;;
  mutants) run_mutants || status=1 ;;
  all)
    run_lint || status=1
    run_synth || status=1
    run_sim || status=1
    run_mutants || status=1
    ;;
  *) echo "unknown step $step"; exit 2 ;;
esac
exit $status
