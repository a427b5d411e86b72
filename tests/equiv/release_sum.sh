#!/bin/sh
# Equivalence of the release unit whose compares against the bases plus the offset form
# no sum (rtl/pie_release.sv) with the frozen RTL (kept in
# tests/cases/equiv/pie_release_frozen.sv), by Yosys's equiv_make, equiv_simple and
# equiv_induct on the flattened module at its default parameters. The registers are the
# same in both, so the proof is of the logic between them. The clock gate cell is a
# combinational stand-in, the same in both. With BAD=1 the new RTL has the zero test of
# after_sum left out, and the run must fail.
set -e
out=${OUT:-build/equiv}
mkdir -p "$out"
frozen=tests/cases/equiv/pie_release_frozen.sv
new=rtl/pie_release.sv
if [ "${BAD:-0}" = 1 ]; then
  sed 's/return ~(s\[39\] ^ e\[39\] ^ generate_bits\[0\]) & ~zero;/return ~(s[39] ^ e[39] ^ generate_bits[0]);/' \
    rtl/pie_release.sv > "$out/pie_release_bad.sv"
  cmp -s rtl/pie_release.sv "$out/pie_release_bad.sv" && { echo "bad input not made"; exit 1; }
  new="$out/pie_release_bad.sv"
fi
cat > "$out/icg.sv" <<'SV'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
SV
cat > "$out/release_sum.ys" <<YS
read_slang $frozen rtl/pie_clock_gate.sv $out/icg.sv --top pie_release --ignore-assertions
hierarchy -top pie_release
proc; flatten; opt_clean
rename pie_release gold
design -stash gold
read_slang $new rtl/pie_clock_gate.sv $out/icg.sv --top pie_release --ignore-assertions
hierarchy -top pie_release
proc; flatten; opt_clean
rename pie_release gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
yosys -q -l "$out/release_sum.log" "$out/release_sum.ys"
grep "Equivalence successfully proven" "$out/release_sum.log"
