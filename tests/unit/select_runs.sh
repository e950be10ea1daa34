# ----------------------------------------------------------------------
# select_runs.sh
# Keeps the named runs of a unit bench's run table
# ----------------------------------------------------------------------
# Each entry of the array runs starts with its name. With no names given,
# every run is kept.
select_runs() {
  [ $# -gt 0 ] || return 0
  local selected=() run name
  for run in "${runs[@]}"; do
    for name in "$@"; do
      if [ "${run%% *}" = "$name" ]; then
        selected+=("$run")
      fi
    done
  done
  runs=("${selected[@]}")
  return 0
}
