#!/bin/sh
# Four-state reset simulation of kx_chip
# Usage: reset_sim.sh WORK_DIR [RTL_FILE ...], where each RTL_FILE replaces the file of its name in rtl/
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
fail() { echo "reset-sim: FAIL: $*"; exit 1; }
[ -n "$work" ] || fail "no work folder given"
mkdir -p "$work" || fail "cannot create $work"
command -v iverilog > /dev/null || fail "iverilog not found"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
io=$kit/sg13g2_io/verilog/sg13g2_io.v
for file in "$io" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# Write models of the standard cells that the RTL instantiates
cat > "$work/cells.v" <<'CELLS'
// Standard cells used in the RTL
`timescale 1ns/1ps

module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule

module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule
CELLS

# Collect the RTL, with any replacement files in place of their namesakes
for swap in "$@"; do
  [ -f "$swap" ] || fail "missing $swap"
  [ -f "$root/rtl/$(basename "$swap")" ] || fail "$swap replaces no file in rtl/"
  echo "reset-sim: replacing rtl/$(basename "$swap") with $swap"
done
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
for file in "$root"/rtl/*.sv; do
  for swap in "$@"; do
    [ "$(basename "$swap")" = "$(basename "$file")" ] && file=$swap
  done
  # Drop the concurrent assertions, since Icarus cannot parse |-> even with -gno-assertions
  perl -0pe 's/^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b[^;]*;[ \t]*\n//mg' "$file" \
    > "$work/rtl/$(basename "$file")" || fail "cannot copy $file"
done
dropped=$(cat "$root"/rtl/*.sv | grep -c 'assert property')
echo "reset-sim: $dropped concurrent assertions left out of the copies in $work/rtl"

# Rewrite two statements that Icarus rejects: a whole unpacked array copy, and an
# enum assigned from a conditional operator without a cast
patch() {
  perl -0pi -e "s/\Q$2\E/$3/ or exit 1" "$work/rtl/$1" || fail "$1 no longer holds '$2'"
  echo "reset-sim: in $1, '$2' becomes '$3'"
}
patch kx_path_test.sv 'conflict_q <= conflict;' 'for (int o = 0; o < 8; o++) conflict_q[o] <= conflict[o];'
patch kx_route_search.sv 'state <= op_disconnect ? SETTLE : IDLE;' "state <= state_t'(op_disconnect ? SETTLE : IDLE);"
sources=$(ls "$work"/rtl/*.sv)

# Compile and run
echo "reset-sim: compiling with $(iverilog -V 2>&1 | head -1)"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s reset_sim_tb -o "$work/reset_sim.vvp" \
  "$root/scripts/reset_sim_tb.sv" "$work/cells.v" "$io" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" $sources > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "iverilog exited with an error, see $work/compile.log"; }
echo "reset-sim: compiled in $(( $(date +%s) - start )) s, running"
timeout 600 vvp -n "$work/reset_sim.vvp" > "$work/simulation.log" 2>&1
status=$?
grep '^reset-sim' "$work/simulation.log"
[ $status -eq 0 ] || fail "vvp exited with $status (124 is the time-out), see $work/simulation.log"
grep -q '^reset-sim: PASS' "$work/simulation.log" || fail "no pass line from the testbench"
echo "reset-sim: simulated in $(( $(date +%s) - start )) s in all"
