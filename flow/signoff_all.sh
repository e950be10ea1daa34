#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_all.sh
# Both revisions rebuilt and signed off, side by side
# ----------------------------------------------------------------------
# Called by 'make signoff' from the repository root. Revision B's slice
# starts from revision A's scan-inserted netlist and builds to global
# route beside revision A. The detailed router takes 26 to 32 GB in the
# route and ECO stages, so those run one slice at a time under a lock
# (flow.mk), in a fixed order: A's route and ECO, then B's. A's final
# stage, views, top, sign-off runs and checks then run beside B's route
# and ECO at low priority, at five sign-off jobs.
# Each top's sign-off reads its slice's passing run, so a slice's run
# comes first, and revision B's top starts from revision A's top.
set -u

make_cmd=${MAKE:-make}
signoff_cmd=${SIGNOFF:-signoff}
python_cmd=${PYTHON_EXE:-python3}
# Sign-off jobs of each run; two run side by side at the end
jobs=${SIGNOFF_JOBS:-5}
log_dir=build/signoff_all
rm -rf "$log_dir"
mkdir -p "$log_dir"

note() {
  echo "$(date -u '+%F %T') $*" | tee -a "$log_dir/schedule.txt"
}

# $1 log name, then make's goals and settings
build() {
  local name=$1
  shift
  note "start make $*"
  if $make_cmd --no-print-directory "$@" >> "$log_dir/$name.log" 2>&1; then
    note "end make $*"
  else
    note "failed make $*"
    return 1
  fi
}

# Verdict line of one level: $3 sign-off jobs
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

# Project checks of one revision on its final databases, then the flat
# timing on the parasitics of its sign-off runs once both have ended
checks_revision() {
  local revision=$1 top=$2 status=PASS
  note "start checks $revision"
  $make_cmd --no-print-directory -k REVISION="$revision" check-phys check-scan check-xprop-final \
    > "$log_dir/checks_$revision.log" 2>&1 || status=FAIL
  note "end checks $revision: $status; flat timing waits for $top's sign-off"
  wait_for "$log_dir/$top.verdict"
  $make_cmd --no-print-directory -k -j4 REVISION="$revision" flat-timing FLAT_SPEF=signoff \
    >> "$log_dir/checks_$revision.log" 2>&1 || status=FAIL
  echo "$revision checks $status" > "$log_dir/checks_$revision.verdict"
  note "end checks $revision: $(cat "$log_dir/checks_$revision.verdict")"
}

wait_for() {
  until [ -e "$1" ] || { [ $# -gt 1 ] && [ -e "$2" ]; }; do
    sleep 20
  done
}

# Work that runs beside a router session yields the processor to it:
# with revision A's sign-off (-j 4) and top route beside it at normal
# priority, the first pass of revision B's ECO took 10.7 minutes in run
# w09, against 8.4 in run w08. A subshell that starts with 'low' passes its priority on to
# everything it starts.
low() {
  renice -n 19 -p "$BASHPID" > /dev/null
}

# Revision A through placement, which gives B its netlist
build slice_a scan-inserted-slice || exit 1

# Revision B's slice to global route beside A, at low priority, then,
# once A's ECO has ended, its route, ECO, views (four sessions at once)
# and sign-off. Its make runs take revision A's scan-inserted netlist and
# floorplan as built above (-o), since checking their stamps would claim
# A's folder, which A's own run holds.
frozen_a=(-o "$PWD/build/dscd_slice/scan_inserted.v" -o "$PWD/build/dscd_slice/floorplan.odb")
(
  if ( low; build slice_b DSCD_REVISION=B "${frozen_a[@]}" grt-slice ) &&
     { wait_for "$log_dir/slice_a.routed" "$log_dir/slice_a.failed"; [ -e "$log_dir/slice_a.routed" ]; } &&
     build slice_b DSCD_REVISION=B "${frozen_a[@]}" eco-slice; then
    touch "$log_dir/slice_b.routed"
  fi
  if [ -e "$log_dir/slice_b.routed" ] &&
     build slice_b DSCD_REVISION=B "${frozen_a[@]}" final-slice &&
     build slice_b -j4 "${frozen_a[@]}" views-slice-b; then
    touch "$log_dir/slice_b.built"
    signoff_level dscd_slice_b B "$jobs"
  else
    touch "$log_dir/slice_b.failed"
  fi
) &

# Revision A's slice to the end of its ECO, which frees the router for B
if build slice_a eco-slice; then
  touch "$log_dir/slice_a.routed"
else
  touch "$log_dir/slice_a.failed"
fi

# Then, beside B's route and ECO at low priority: A's final stage, its
# views, top, sign-off runs and checks. The views take the slice's final
# database only if it exists when make starts, so they follow in a make
# run of their own. With A's top sign-off and checks beside B's route,
# 5.97 GB stayed free at the least (run w11); the top's own route is
# over before they start. A top's sign-off reads the slice's passing run.
(
  low
  if [ -e "$log_dir/slice_a.routed" ] && build slice_a final-slice && build slice_a -j4 views-slice &&
     build top_a final-top views-top views-top-modes; then
    touch "$log_dir/top_a.built"
    signoff_level dscd_slice A "$jobs" &
    checks_revision A dscd_top &
    wait_for "$log_dir/dscd_slice.verdict"
    signoff_level dscd_top A "$jobs"
  else
    touch "$log_dir/top_a.failed"
    echo "A build FAIL" > "$log_dir/build_A.verdict"
  fi
  wait
) &

# Revision B's top starts from A's top and B's slice views, and its
# sign-off follows B's slice's
wait_for "$log_dir/slice_b.built" "$log_dir/slice_b.failed"
wait_for "$log_dir/top_a.built" "$log_dir/top_a.failed"
if [ -e "$log_dir/top_a.built" ] && [ -e "$log_dir/slice_b.built" ] && build top_b views-top-b; then
  checks_revision B dscd_top_b &
  wait_for "$log_dir/dscd_slice_b.verdict"
  signoff_level dscd_top_b B "$jobs"
else
  echo "B build FAIL" > "$log_dir/build_B.verdict"
fi
wait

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
