#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of the scan netlist
# ============================================================================
#
# usage: scan_shift.sh [--cut CHAIN]

set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

cut_chain=""
if [[ ${1:-} == --cut ]]; then
    cut_chain=${2:?"scan_shift: --cut needs a chain number"}
elif [[ $# -gt 0 ]]; then
    echo "usage: scan_shift.sh [--cut CHAIN]" >&2
    exit 2
fi

# Verdict of the run
verdict_on_exit() {
    local status=$?
    if (( status != 0 )); then
        echo "SCAN SHIFT FAIL"
    fi
}
trap verdict_on_exit EXIT

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

design=buddleia_wld
flow_build=${FLOW_BUILD:-build/flow}
database=${SCAN_ODB:-$flow_build/scan/$design.odb}
chain_list=${SCAN_CHAINS:-$flow_build/scan/chains.txt}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

work=${SCAN_WORK:-build/scanshift}/main
[[ -z $cut_chain ]] || work=${SCAN_WORK:-build/scanshift}/cut_$cut_chain
mkdir -p "$work"

for tool in openroad yosys verilator; do
    command -v "$tool" > /dev/null || { echo "scan_shift: $tool is not installed" >&2; exit 1; }
done
for file in "$database" "$chain_list" tb/scan_shift_tb.sv; do
    [[ -f $file ]] || { echo "scan_shift: missing $file" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

cat > "$work/netlist.tcl" << 'EOF'
read_db $::env(SCAN_ODB_IN)
set block [ord::get_db_block]

# A cut chain is made by tying one SI pin to scan_en, which is constant 1
# in shift mode, so the netlist needs no tie cell.
if {$::env(SCAN_CUT) ne ""} {
    set header "chain $::env(SCAN_CUT) "
    set names {}
    set inside 0
    set handle [open $::env(SCAN_CHAINS_IN)]
    while {[gets $handle line] >= 0} {
        if {[string first "chain " $line] == 0} {
            set inside [expr {[string first $header $line] == 0}]
        } elseif {$inside} {
            lappend names [string trim $line]
        }
    }
    close $handle
    if {[llength $names] == 0} {
        error "scan_shift: chain $::env(SCAN_CUT) not in the chain list"
    }
    set name [lindex $names [expr {[llength $names] / 2}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_shift: no instance $name"
    }
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect [[$block findBTerm scan_en] getNet]
    puts "scan_shift: SI of $name ([expr {[llength $names] / 2}] of [llength $names]) tied to scan_en"
}

# Fill, decap and tap cells of a routed layout have no signal pin and no
# function, so they are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST_OUT)
EOF

SCAN_ODB_IN=$database SCAN_CHAINS_IN=$chain_list SCAN_CUT=$cut_chain SCAN_NETLIST_OUT=$work/$design.v \
    openroad -no_init -no_splash -exit -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { cat "$work/netlist.log" >&2; exit 1; }
grep '^scan_shift:' "$work/netlist.log" || true

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

liberty_reads=""
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in L R SL; do
        file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib* | head -1)
        [[ -f $file ]] || { echo "scan_shift: no $group ${vt}VT Liberty" >&2; exit 1; }
        liberty_reads+="read_liberty -ignore_miss_func -overwrite $file; "
    done
done
yosys -q -p "$liberty_reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log" >&2; exit 1; }

# read_liberty leaves out the clock gate, whose function is a statetable, and
# the tap cell, which has no pins.
cat > "$work/extra_cells.v" << 'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module TAPCELL_ASAP7_75t_R ();
endmodule
EOF

cat > "$work/lint.vlt" << EOF
\`verilator_config
lint_off -file "$PWD/$work/*"
lint_off -file "$PWD/tb/models/*"
EOF

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

threads=${SCAN_THREADS:-4}
verilator --binary --timing -Wall -Wno-fatal --top-module scan_shift_tb \
    --build-jobs $threads --threads 1 --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1" \
    --Mdir "$work/obj" -o scan_shift_sim \
    "$PWD/$work/lint.vlt" \
    "$PWD/$work/cells.v" "$PWD/$work/extra_cells.v" "$PWD/$work/$design.v" \
    "$PWD"/tb/models/*.sv tb/scan_shift_tb.sv > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log" >&2; exit 1; }

"$work/obj/scan_shift_sim" +verilator+quiet +chains="$chain_list" > "$work/sim.log" 2>&1 \
    || { cat "$work/sim.log"; exit 1; }

# Verdict
# The run passes only on the testbench's own PASS line with 17 passing chains.
trap - EXIT
grep -vE '^SCAN SHIFT (PASS|FAIL)$' "$work/sim.log" || true
passing=$(grep -cE '^ +[0-9]+ .* pass$' "$work/sim.log" || true)
if grep -qx 'SCAN SHIFT PASS' "$work/sim.log" && (( passing == 17 )); then
    echo "SCAN SHIFT PASS"
else
    echo "SCAN SHIFT FAIL"
    exit 1
fi
