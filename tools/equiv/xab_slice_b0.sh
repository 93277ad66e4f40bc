#!/bin/sh
# Slice equivalence of the respin
# Usage: xab_slice_b0.sh WORK NETLIST STAGES SOURCES...
EQUIV_RESET=rst_core_n exec "$(dirname "$0")/xab_slice.sh" "$@"
