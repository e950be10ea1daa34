#!/usr/bin/env bash
# Run w07 sampler (not part of the flow): prints one line every 30 s until killed.
# every 30 s: time, used memory (GB), and each openroad's RSS (GB) with its stage
while true; do
  line="$(date -u +%H:%M:%S) used=$(free -g | awk '/Mem:/{print $3}')"
  for p in $(pgrep -f openroad.bin); do
    rss=$(awk '/VmRSS/{printf "%.1f", $2/1048576}' /proc/$p/status 2>/dev/null)
    st=$(tr '\0' '\n' < /proc/$p/environ 2>/dev/null | awk -F= '/^DSCD_STAGE=|^DSCD_REVISION=|^DSCD_ECO_ROUND=/{printf "%s,", $2}')
    line="$line $st$rss"
  done
  echo "$line"
  sleep 30
done
