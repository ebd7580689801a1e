#!/usr/bin/env bash
set -u
CHECK=check_rx_latency
NETLIST=$1
ODB=$2
OUT=$3
RTL=${4:-}
source "$(dirname "$0")/../isolation/gatesim.sh"

mkdir -p "$OUT"
require_tools openroad iverilog vvp
require_files "$ODB" $NETLIST
cell_models

# RECEIVE MACROS FROM THE DATABASE
ODB=$ODB OUT_DIR=$OUT DUT_PATH=${DUT_PATH:-dut} NAMES=netlist \
    openroad_script "$OUT/rx_macros.log" "$CHECKS_DIR/rx_latency/rx_macros.tcl"
require_files "$OUT/rx_macros.vh"

# NETLIST
simulate rx_latency_netlist "$CHECKS_DIR/rx_latency/spfi_rx_latency_tb.v" $NETLIST $CELL_MODELS $SRAM_MODELS
[[ $VERDICT == PASS* ]] || fail "${VERDICT#FAIL $CHECK }"
figures=${VERDICT#PASS $CHECK }

# RTL
# The RTL keeps the netlist's instance names as its hierarchy.
if [[ -n $RTL ]]; then
    mkdir -p "$OUT/rtl"
    ODB=$ODB OUT_DIR=$OUT/rtl DUT_PATH=dut NAMES=rtl \
        openroad_script "$OUT/rtl/rx_macros.log" "$CHECKS_DIR/rx_latency/rx_macros.tcl"
    OUT=$OUT/rtl simulate rx_latency_rtl "$CHECKS_DIR/rx_latency/spfi_rx_latency_tb.v" $RTL $ZERO_DELAY_MODELS $SRAM_MODELS
    [[ $VERDICT == PASS* ]] || fail "RTL: ${VERDICT#FAIL $CHECK }"
    rtl_figures=(${VERDICT#PASS $CHECK })
    figures="$figures; RTL ${rtl_figures[0]} cycles"
fi
echo "PASS $CHECK $figures ($(basename "${NETLIST%% *}"), $(elapsed))"
