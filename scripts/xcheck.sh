#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state simulation of the top's control outputs after reset
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
export TMPDIR=/tmp

# --no-reset builds the bad input: no reset is applied, so the check must fail
defines=()
if [ "${1:-}" = "--no-reset" ]; then
  defines+=(-DXCHECK_NO_RESET)
fi

# Icarus cannot elaborate members of unpacked arrays of structs, so the RTL
# and the macro models are first lowered to plain Verilog without mapping.
yosys -q -l "$out/lower.log" -p "
read_slang --keep-hierarchy rtl/ceq_pkg.sv rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv tb/macros/*.sv --top ceq_top
hierarchy -top ceq_top
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/ceq_top_lowered.v
"

iverilog -g2012 -o "$out/sim" -s ceq_xcheck_tb "${defines[@]}" "$out/ceq_top_lowered.v" tb/ceq_xcheck_tb.sv

vvp -n "$out/sim" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
