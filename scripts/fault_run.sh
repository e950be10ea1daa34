#!/usr/bin/env bash
# ----------------------------------------------------------------------
# fault_run.sh
# Run a check on a planted input and judge the outcome
# ----------------------------------------------------------------------
# Usage: scripts/fault_run.sh NAME LOG PATTERN COMMAND...
# The command must fail with a line matching PATTERN. A PATTERN of PASS
# marks a control run, which must pass.
set -u
name=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [ "$pattern" = PASS ]; then
  if [ $status -eq 0 ]; then
    echo "passed $name (control): $(grep -Em1 '^PASS' "$log")"
    exit 0
  fi
  echo "failed $name (control): exit $status"
  tail -5 "$log"
  exit 1
fi

if [ $status -ne 0 ] && grep -Eq -- "$pattern" "$log"; then
  echo "caught $name: $(grep -Em1 -- "$pattern" "$log" | sed 's/^ *//')"
  exit 0
fi
echo "missed $name: exit $status, no line matching '$pattern'"
tail -5 "$log"
exit 1
