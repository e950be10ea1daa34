#!/bin/bash
# Analysis aid of run w09, not part of the flow: samples the available memory
# Kills the A slice sign-off run if the router's machine runs out of memory
while pgrep -f "flow/eco.tcl" >/dev/null; do
  avail=$(awk '/MemAvailable/ {print int($2/1024)}' /proc/meminfo)
  echo "$(date -u +%T) $avail MB" >> /var/cache/dscd/release/w09/mem.txt
  if [ "$avail" -lt 1500 ]; then
    echo "$(date -u +%T) killing signoff at $avail MB" >> /var/cache/dscd/release/w09/mem.txt
    pkill -f "signoff.cli import main.*dscd_slice.toml"
  fi
  sleep 10
done
