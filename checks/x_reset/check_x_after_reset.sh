#!/usr/bin/env bash
set -u
CHECK=check_x_after_reset
NETLIST=$1
OUT=$2
RTL=${3:-}
source "$(dirname "$0")/../isolation/gatesim.sh"

mkdir -p "$OUT"
require_tools iverilog vvp
require_files "$NETLIST"
cell_models

# NETLIST
simulate x_reset_netlist "$CHECKS_DIR/x_reset/spfi_x_reset_tb.v" "$NETLIST" $CELL_MODELS $SRAM_MODELS
[[ $VERDICT == PASS* ]] || fail "netlist: ${VERDICT#FAIL $CHECK }"
netlist_figures=${VERDICT#PASS $CHECK }

# RTL
if [[ -n $RTL ]]; then
    simulate x_reset_rtl "$CHECKS_DIR/x_reset/spfi_x_reset_tb.v" $RTL $ZERO_DELAY_MODELS $SRAM_MODELS
    [[ $VERDICT == PASS* ]] || fail "RTL: ${VERDICT#FAIL $CHECK }"
    netlist_figures="$netlist_figures; RTL too"
fi
echo "PASS $CHECK $netlist_figures ($(basename "$NETLIST"), $(elapsed))"
