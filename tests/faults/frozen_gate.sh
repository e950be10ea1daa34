#!/usr/bin/env bash
# ----------------------------------------------------------------------
# frozen_gate.sh
# Deliberate test bug: one gate of B's frozen start changed
# ----------------------------------------------------------------------
# The first AND2 of revision A's scan netlist becomes an OR2 with the
# same pins, so revision B's final netlist no longer keeps its logic.
set -eu
netlist=build/dscd_top/scan_stitched.v
grep -q '^ *AND2x2_ASAP7_75t_R ' "$netlist"
sed -i '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' "$netlist"
grep -c '^ *OR2x2_ASAP7_75t_R ' "$netlist"
