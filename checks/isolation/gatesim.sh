KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=${SRAM_DIR:-$KIT/sg13g2_sram}
SRAM_MODELS="$SRAM/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $SRAM/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
             $SRAM/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
CHECKS_DIR=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
START_SECONDS=$SECONDS

# VERDICT
# CHECK and OUT come from the script that sources this file
fail() {
    echo "FAIL $CHECK $*"
    exit 1
}

elapsed() {
    echo "$((SECONDS - START_SECONDS)) s"
}

require_files() {
    local file
    for file in "$@"; do
        [[ -s $file ]] || fail "missing $file"
    done
}

require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "$tool not found"
    done
}

# CELL MODELS
# The kit's cells have zero delay, and a flop behind more clock buffers then samples data that a
# flop nearer the root has already changed in the same time step. Every flop and latch output
# therefore gets 100 ps in a copy of the models, far below the period and above zero.
cell_models() {
    require_files "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" $SRAM_MODELS
    sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        > "$OUT/sg13g2_stdcell_q100ps.v"
    local delayed
    delayed=$(grep -c 'buf #(0.1) (Q' "$OUT/sg13g2_stdcell_q100ps.v")
    [[ $delayed -ge 10 ]] || fail "flop outputs not found in the kit's cell models ($delayed)"
    CELL_MODELS="$OUT/sg13g2_stdcell_q100ps.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    ZERO_DELAY_MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
}

# OPENROAD
openroad_script() {
    local log=$1
    local script=$2
    timeout 600 openroad -exit -no_init -threads "${NUM_CORES:-4}" "$script" > "$log" 2>&1 \
        || fail "$(basename "$script") failed, see $log"
}

# SIMULATION
# simulate NAME FILE... compiles the files, runs them and leaves the bench's verdict in VERDICT
simulate() {
    local name=$1
    shift
    timeout 600 iverilog -g2012 -DFUNCTIONAL -I "$OUT" -I "$CHECKS_DIR/isolation" -o "$OUT/$name.vvp" "$@" \
        > "$OUT/$name.compile.log" 2>&1 || fail "$name does not compile, see $OUT/$name.compile.log"
    timeout "${SIM_TIMEOUT:-900}" vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1 \
        || fail "$name simulation stopped or timed out, see $OUT/$name.log"
    VERDICT=$(grep -E "^(PASS|FAIL) $CHECK( |$)" "$OUT/$name.log" | tail -n 1)
    [[ -n $VERDICT ]] || fail "$name gave no verdict, see $OUT/$name.log"
}
