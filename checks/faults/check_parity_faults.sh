#!/usr/bin/env bash
set -u
CHECK=check_parity_faults
NETLIST=$1
OUT=$2
CASES=$3
source "$(dirname "$0")/../isolation/gatesim.sh"
FAULTS_DIR=$CHECKS_DIR/faults

mkdir -p "$OUT"
require_tools tclsh iverilog vvp
cell_models
PROBES=
if [[ $NETLIST == rtl ]]; then
    DESIGN=$(ls "$CHECKS_DIR"/../rtl/*.v)
    MODELS=$ZERO_DELAY_MODELS
    PROBES=-DRTL_PROBES
    LEVEL=RTL
else
    require_files "$NETLIST"
    DESIGN=$NETLIST
    MODELS=$CELL_MODELS
    LEVEL=$(basename "$NETLIST")
fi

# CASES
# name, macro, read data bits inverted at address 0 on port B (kind 4) or on port A (kind 5), ERR expected.
# Bits 15:8 of a flag macro are the byte parity. Port A's read data is never used, so a flip there must
# go unseen, and the check must then fail.
case $CASES in
    detected)
        cases=("no_fault u_txbuf.u_ram_b0_flag 0 0 0"
               "transmit_parity u_txbuf.u_ram_b0_flag 4 16'h0800 32'h400"
               "receive_parity u_rxbuf.u_ram_b0_flag 4 16'h2000 32'h200") ;;
    unread)
        cases=("unread_port u_txbuf.u_ram_b0_flag 5 16'h0800 32'h400") ;;
    *)
        fail "no case set $CASES" ;;
esac

figures=()
for entry in "${cases[@]}"; do
    read -r name macro kind mask expected <<< "$entry"
    case_dir=$OUT/$name
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
    tclsh "$FAULTS_DIR/fault_models.tcl" "$SRAM/verilog" "$case_dir/models" "$macro" "$kind" 0 0 0 0 "$mask" \
        > "$case_dir/models.log" 2>&1 || fail "$name: the fault models could not be made, see $case_dir/models.log"
    OUT=$case_dir simulate "parity_$name" -DEXPECTED_ERR="$expected" -DSPFI_FAULT_READ_HOOK=parity_tb.faulty_read $PROBES \
        "$FAULTS_DIR/parity_tb.v" $DESIGN $MODELS \
        "$case_dir"/models/*.v
    planted=$(grep -c '^FAULT kind' "$case_dir/parity_$name.log")
    [[ $planted -eq $((kind != 0)) ]] || fail "$name: the fault was planted in $planted macros"
    [[ $VERDICT == PASS* ]] || fail "$name ($macro): ${VERDICT#FAIL $CHECK }"
    figures+=("$name ${VERDICT#PASS $CHECK }")
    echo "${figures[-1]}"
done
echo "PASS $CHECK $(IFS=,; echo "${figures[*]}" | sed 's/,/, /g') ($LEVEL, $(elapsed))"
