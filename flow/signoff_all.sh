#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_all.sh
# Both revisions rebuilt and signed off, side by side
# ----------------------------------------------------------------------
# Called by 'make signoff' from the repository root. Revision B's slice
# starts from revision A's scan-inserted netlist and then builds beside
# revision A. The two detailed routes take about 26 GB each, so the
# route stage runs one slice at a time under a lock (flow.mk), and
# revision A's sign-off runs and checks go beside revision B's route.
set -u

make_cmd=${MAKE:-make}
signoff_cmd=${SIGNOFF:-signoff}
python_cmd=${PYTHON_EXE:-python3}
jobs_beside_route=${SIGNOFF_JOBS_SHARED:-3}
jobs_alone=${SIGNOFF_JOBS:-6}
log_dir=build/signoff_all
rm -rf "$log_dir"
mkdir -p "$log_dir"

note() {
  echo "$(date -u '+%F %T') $*" | tee -a "$log_dir/schedule.txt"
}

# Verdict line of one level
signoff_level() {
  local level=$1 revision=$2 jobs=$3 verdict
  note "start signoff $level -j $jobs"
  "$signoff_cmd" run "signoff/$level.toml" -j "$jobs" --record --out "build/signoff/$level" \
    > "$log_dir/$level.log" 2>&1
  verdict=$("$python_cmd" -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
            "build/signoff/$level/report.json" 2>/dev/null || echo "no report")
  echo "$revision ${level%_b} SIGNOFF $verdict" > "$log_dir/$level.verdict"
  note "end signoff $level: $verdict"
}

# Project checks of one revision on its final databases
checks_revision() {
  local revision=$1
  note "start checks $revision"
  if $make_cmd --no-print-directory -k REVISION="$revision" check-phys check-scan check-xprop-final \
       flat-timing FLAT_SPEF=signoff > "$log_dir/checks_$revision.log" 2>&1; then
    echo "$revision checks PASS" > "$log_dir/checks_$revision.verdict"
  else
    echo "$revision checks FAIL" > "$log_dir/checks_$revision.verdict"
  fi
  note "end checks $revision: $(cat "$log_dir/checks_$revision.verdict")"
}

# Revision A through placement, which gives B its netlist
note "start revision A to its scan-inserted netlist"
if ! $make_cmd --no-print-directory scan-inserted-slice > "$log_dir/slice_a_place.log" 2>&1; then
  note "revision A stopped before its scan-inserted netlist"
  tail -40 "$log_dir/slice_a_place.log"
  exit 1
fi

# Revision B's slice
(
  note "start slice B"
  if $make_cmd --no-print-directory DSCD_REVISION=B final-slice > "$log_dir/slice_b.log" 2>&1 &&
     $make_cmd --no-print-directory views-slice-b >> "$log_dir/slice_b.log" 2>&1; then
    note "end slice B"
  else
    note "slice B failed"
    exit 1
  fi
) &
slice_b=$!

# Revision A's slice, views and top, then its sign-off beside B's route.
# The views take the slice's final database only if it exists when make
# starts, so they follow in a make run of their own.
note "start revision A slice, views and top"
if $make_cmd --no-print-directory final-slice > "$log_dir/revision_a.log" 2>&1 &&
   $make_cmd --no-print-directory views-slice final-top views-top views-top-modes \
     >> "$log_dir/revision_a.log" 2>&1; then
  note "end revision A build"
  (
    signoff_level dscd_slice A "$jobs_beside_route" &
    signoff_level dscd_top A "$jobs_beside_route" &
    wait
    checks_revision A
  ) &
  revision_a=$!
else
  note "revision A build failed"
  echo "A build FAIL" > "$log_dir/build_A.verdict"
  revision_a=
fi

# Revision B's top, its sign-off and checks
slice_b_built=1
wait "$slice_b" || slice_b_built=0
if [ -z "$revision_a" ]; then
  note "revision B's top starts from revision A's top; not built"
  echo "B build FAIL" > "$log_dir/build_B.verdict"
elif [ "$slice_b_built" = 0 ]; then
  echo "B build FAIL" > "$log_dir/build_B.verdict"
else
  note "start top B"
  if $make_cmd --no-print-directory views-top-b > "$log_dir/top_b.log" 2>&1; then
    note "end top B"
    wait "$revision_a"
    signoff_level dscd_slice_b B "$jobs_alone" &
    signoff_level dscd_top_b B "$jobs_alone" &
    wait
    checks_revision B
  else
    note "top B failed"
    echo "B build FAIL" > "$log_dir/build_B.verdict"
  fi
fi
[ -n "$revision_a" ] && wait "$revision_a"

# Pin comparison of the two revisions' hand-off views
note "start pin comparison"
if $make_cmd --no-print-directory -k check-pin-revisions check-pin-revisions-faults \
     > "$log_dir/pins.log" 2>&1; then
  echo "A-B pin comparison PASS" > "$log_dir/pins.verdict"
else
  echo "A-B pin comparison FAIL" > "$log_dir/pins.verdict"
fi
note "end"

# One line per level and revision; any miss or missing line fails
status=0
for name in build_A build_B dscd_slice dscd_top checks_A dscd_slice_b dscd_top_b checks_B pins; do
  file=$log_dir/$name.verdict
  if [ -s "$file" ]; then
    line=$(cat "$file")
  else
    [[ $name == build_* ]] && continue
    line="$name not run"
  fi
  echo "$line" | tee -a "$log_dir/verdicts.txt"
  [[ $line == *" PASS" ]] || status=1
done
exit $status
