#!/bin/bash
# Run w11 analysis aid, not part of the flow: samples the available memory
# every 10 s into the build folder's logs, and stops revision A's slice
# sign-off run (never the router) if a route or ECO session runs and less
# than 1.5 GB is left. It never had to stop it in run w11.
# samples available memory; stops a sign-off run (not the router) below 1.5 GB
while true; do
  avail=$(awk '/MemAvailable/ {print int($2/1024)}' /proc/meminfo)
  echo "$(date -u +%T) $avail" >> /var/cache/dscd/b2/logs/mem.txt
  if [ "$avail" -lt 1500 ] && pgrep -f "detailed_route\|flow/route.tcl\|flow/eco.tcl" >/dev/null; then
    echo "$(date -u +%T) killing signoff at $avail MB" >> /var/cache/dscd/b2/logs/mem.txt
    pkill -f "signoff run signoff/dscd_slice.toml"
  fi
  sleep 10
done
