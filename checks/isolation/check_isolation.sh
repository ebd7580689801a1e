#!/usr/bin/env bash
set -u
CHECK=check_isolation
NETLIST=$1
ODB=$2
OUT=$3
source "$(dirname "$0")/gatesim.sh"

mkdir -p "$OUT"
require_tools openroad iverilog vvp
require_files "$NETLIST" "$ODB"
cell_models

# LINK CELLS AND CORE BITS FROM THE DATABASE
ODB=$ODB OUT_DIR=$OUT DUT_PATH=dut CLAMP_INSTANCE=u_iso \
    openroad_script "$OUT/domain_lists.log" "$CHECKS_DIR/isolation/domain_lists.tcl"
require_files "$OUT/link_force.vh" "$OUT/core_watch.vh" "$OUT/domains.txt"
unclamped=$(awk '$1 == "unclamped_sinks" {print $2}' "$OUT/domains.txt")
[[ $unclamped == 0 ]] || fail "$unclamped core cells read link nets outside u_iso, listed in $OUT/domains.txt"

# SIMULATION
simulate isolation "$CHECKS_DIR/isolation/spfi_isolation_tb.v" "$NETLIST" $CELL_MODELS $SRAM_MODELS
[[ $VERDICT == PASS* ]] || fail "${VERDICT#FAIL $CHECK }"
echo "$VERDICT ($(basename "$NETLIST"), $(elapsed))"
