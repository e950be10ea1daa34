#!/usr/bin/env bash
# ----------------------------------------------------------------------
# level_lock.sh
# One make run at a time per level folder
# ----------------------------------------------------------------------
# Usage: flow/level_lock.sh FOLDER MAKE_PID
# The first recipe of a make run that writes into FOLDER claims it for
# that run, and the claim lasts until the run ends. A second run stops
# at once instead of waiting: a run that waited would still rebuild the
# targets it had found out of date before it blocked.
set -u
folder=$1
owner=$2

# Process start time, so that a reused process number is not taken for
# the run that claimed the folder
started() {
  [ -r "/proc/$1/stat" ] || return 1
  sed 's/^.*) //' "/proc/$1/stat" | cut -d' ' -f20
}

if ! [[ $owner =~ ^[0-9]+$ ]] || ! own_start=$(started "$owner"); then
  echo "level lock: no running make with process $owner" >&2
  exit 1
fi

mkdir -p "$folder"
claim=$folder/.make_run

# Read and claim under one lock, so that two runs cannot both find the
# folder free
exec 9>>"$folder/.make_run.lock"
flock 9

if [ -s "$claim" ]; then
  read -r pid start < "$claim"
  [ "$pid" = "$owner" ] && exit 0
  if [ "$(started "$pid")" = "$start" ]; then
    command=$(tr '\0' ' ' < "/proc/$pid/cmdline" 2>/dev/null)
    echo "level lock: $folder is in use by make run $pid (${command% }); this run stops" >&2
    exit 1
  fi
fi

echo "$owner $own_start" > "$claim"
