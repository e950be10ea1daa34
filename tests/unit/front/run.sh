#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Front-end unit bench runner
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/front"
build=${BUILD_DIR:-$root/build/unit_front}
jobs=${THREADS:-2}
mkdir -p "$build"

# Runs: name, case, column, back_go %, beat_valid %, extra beats, seed, and the
# cycles that each frame may lose between its first and last decode (- unchecked).
# The bench adds one cycle for each line but the last of a frame with one or two
# groups per line, the empty record of the specification's line memory section.
runs=(
  "narrow_c0        narrow        0 100 100 0 1  0"
  "narrow_c1_slow   narrow        1  60  50 2 2  -"
  "ich_text_c0      ich_text      0 100 100 0 3  0"
  "ich_text_c1_slow ich_text      1  70  80 1 4  -"
  "odd_groups_c0    odd_groups    0 100 100 0 5  0"
  "odd_groups_c1    odd_groups    1  75 100 0 6  -"
  "ten_bit_c0       ten_bit       0 100 100 0 7  0"
  "ten_bit_c1_slow  ten_bit       1  50  70 3 8  -"
  "unsupported_c0   unsupported   0  90 100 0 9  -"
  "pps_change_c1    pps_change    1  85  90 0 10 -"
  "diverse_c1       diverse       1 100 100 0 11 0"
  "workload_c0      workload      0  95 100 0 12 -"
  "rc_low_c0        rc_low        0 100 100 0 13 0"
  "rc_high_c1       rc_high       1  80  90 0 14 -"
  "rc_thresh_c0     rc_thresh     0  90 100 0 15 -"
  "flat_qp_c0       flat_qp       0 100 100 0 16 0"
  "tiny_c0          tiny          0 100 100 0 21 7"
  "tiny_c1          tiny          1  70  60 1 17 -"
  "rejected_c0      rejected      0  90 100 0 18 -"
  "short_frame_c0   short_frame   0  90 100 0 19 -"
  "reset_traffic_c1 reset_traffic 1  80 100 0 20 -"
)
source "$root/tests/unit/select_runs.sh"
select_runs "$@"

# ----------------------------------------------------------------------
# Cases and traces from the reference model
# ----------------------------------------------------------------------
front_names=" rc_low rc_high rc_thresh flat_qp tiny rejected "
cases=$(for run in "${runs[@]}"; do echo "$run" | awk '{print $2}'; done | sort -u)
project=()
front=()
for case in $cases; do
  if [[ $front_names == *" $case "* ]]; then front+=("$case"); else project+=("$case"); fi
done
if [[ ${#project[@]} -gt 0 ]]; then
  python3 "$root/tests/gen_cases.py" --out "$build/cases" --trace "$build/trace" \
    --only "${project[@]}" >"$build/gen_cases.log"
fi
if [[ ${#front[@]} -gt 0 ]]; then
  python3 "$here/gen_front_cases.py" --out "$build/cases" --trace "$build/trace" \
    --only "${front[@]}" >"$build/gen_front_cases.log"
fi

# ----------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top tb_front -o tb_front \
  "$here/lint.vlt" \
  "$root/rtl/dscd_pkg.sv" \
  "$root/rtl/dscd_clock_gate.sv" \
  "$root/sim/ICGx2_ASAP7_75t_L.v" \
  "$root/sim/fakeregfile_128x64.v" \
  "$root/rtl/dscd_sram_rb.sv" \
  "$root/rtl/dscd_rate_buffer.sv" \
  "$root/rtl/dscd_pps_regs.sv" \
  "$root/rtl/dscd_slice_ctrl.sv" \
  "$root/rtl/dscd_ssm_demux.sv" \
  "$root/rtl/dscd_vld.sv" \
  "$root/rtl/dscd_rate_control.sv" \
  "$here/tb_front.sv" >"$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
failed=0
printf "%-18s %8s %8s %10s %8s %s\n" run groups compared mismatches cycles verdict

write_manifest() {
  local case=$1 column=$2 extra=$3 manifest=$4
  : >"$manifest"
  frames=$(( 16#$(head -1 "$build/cases/$case/meta.hex") ))
  for ((f = 0; f < frames; f++)); do
    folder="$build/cases/$case/f$f"
    mapfile -t meta < "$folder/meta.hex"
    beats=$(( 16#${meta[$column]} ))
    groups=$(( 16#${meta[$((2 + column))]} ))
    starving=-1
    if [[ $(( 16#${meta[10]} )) -eq 1 && $column -eq 0 ]]; then
      starving=$(python3 - "$root" "$folder" <<'PY'
import sys
sys.path.insert(0, sys.argv[1])
from model.dscd_model import decode_beats
folder = sys.argv[2]
pps = bytes.fromhex("".join(open(f"{folder}/pps.hex").read().split()))
beats = [int(line, 16) for line in open(f"{folder}/col0.hex").read().split()]
print(decode_beats(pps, beats).detail.starved_group)
PY
)
    fi
    echo "$folder/pps.hex $folder/col$column.hex $build/trace/$case/f$f/trace$column.txt" \
         "$beats $groups $(( 16#${meta[9]} )) $(( 16#${meta[5]} )) $(( 16#${meta[7]} )) $extra" \
         "$starving" >>"$manifest"
  done
}

run_bench() {
  local name=$1 manifest=$2 go=$3 beat=$4 seed=$5
  local options=${6:-}
  local log="$build/$name.log"
  "$build/obj/tb_front" +manifest="$manifest" +go="$go" +beat="$beat" +seed="$seed" $options >"$log" 2>&1 || true
  result=$(grep '^RESULT' "$log" || true)
  verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1 || true)
  verdict=${verdict:-FAIL}
  [[ -z $result ]] && verdict=FAIL
  read -r _ _ _ _ groups _ compared _ mismatches _ _ _ cycles _ <<<"${result:-RESULT x x x 0 x 0 x -1 x x x 0 x}"
  row=$(printf "%-18s %8s %8s %10s %8s" "$name" "$groups" "$compared" "$mismatches" "$cycles")
}

for run in "${runs[@]}"; do
  read -r name case column go beat extra seed limit <<<"$run"
  write_manifest "$case" "$column" "$extra" "$build/$name.manifest"
  options=""
  [[ $name == reset_traffic* ]] && options="+reset_at=300"
  [[ $limit != - ]] && options="$options +stall_limit=$limit"
  run_bench "$name" "$build/$name.manifest" "$go" "$beat" "$seed" $options
  [[ $verdict == PASS ]] || failed=1
  echo "$row $verdict"
done

# ----------------------------------------------------------------------
# Optional sweep
# ----------------------------------------------------------------------
# SWEEP=1 repeats every run with three seeds under three mixes of
# back-pressure (back_go %) and link gaps (beat_valid %).
if [[ ${SWEEP:-0} == 1 ]]; then
  swept=0
  sweep_failed=0
  for run in "${runs[@]}"; do
    read -r name _ <<<"$run"
    for seed in 101 202 303; do
      for mix in "30 40" "70 100" "100 25"; do
        read -r go beat <<<"$mix"
        run_bench "sweep_$name" "$build/$name.manifest" "$go" "$beat" "$seed"
        swept=$((swept + 1))
        if [[ $verdict != PASS ]]; then
          sweep_failed=$((sweep_failed + 1))
          echo "$row FAIL (seed $seed, back_go $go %, beat_valid $beat %)"
        fi
      done
    done
  done
  echo "sweep: $swept runs, $sweep_failed failed"
  [[ $sweep_failed -eq 0 ]] || failed=1
fi

# ----------------------------------------------------------------------
# Negative controls
# ----------------------------------------------------------------------
# One residual of the trace and one bit of the stream are changed; each
# run must fail, or the comparison is not working.
if [[ -d $build/cases/narrow ]]; then
  bad="$build/negative"
  mkdir -p "$bad"
  write_manifest narrow 0 0 "$bad/base.manifest"
  read -r pps data trace rest <"$bad/base.manifest"
  awk 'NR == 7 { $13 = $13 + 1 } { print }' "$trace" >"$bad/trace0.txt"
  echo "$pps $data $bad/trace0.txt $rest" >"$bad/trace.manifest"
  awk 'NR == 3 { c = substr($0, 9, 1); d = (c == "0") ? "1" : "0"; $0 = substr($0, 1, 8) d substr($0, 10) }
       { print }' "$data" >"$bad/col0.hex"
  echo "$pps $bad/col0.hex $trace $rest" >"$bad/stream.manifest"
  for kind in trace stream; do
    run_bench "negative_$kind" "$bad/$kind.manifest" 100 100 1
    if [[ $verdict == FAIL && $mismatches -gt 0 ]]; then
      echo "$row FAIL as required"
    else
      failed=1
      echo "$row $verdict, a failure was required"
    fi
  done
fi
exit $failed
