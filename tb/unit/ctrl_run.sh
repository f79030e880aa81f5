#!/bin/bash
# =============================================================================
# ctrl_run.sh
# Runs the control unit tests
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/ctrl/unit
mkdir -p "$out"

rtl="rtl/ceq_pkg.sv rtl/lib/*.sv rtl/part/ceq_config.sv rtl/part/ceq_map.sv
     rtl/part/ceq_ingest.sv rtl/part/ceq_report.sv rtl/part/ceq_mbist.sv tb/macros/*.sv"

# Two-state runs
for bench in ctrl_wrapper_tb ctrl_part_tb; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/$bench" \
    --top-module "$bench" $rtl "tb/unit/$bench.sv" -o sim > "$out/$bench.build.log"
  "$out/$bench/sim" | tee "$out/$bench.log"
  grep -q "^PASS $bench" "$out/$bench.log"
done

# Four-state run
iverilog -g2012 -o "$out/ctrl_xcheck_tb.vvp" $rtl tb/unit/ctrl_xcheck_tb.sv 2> "$out/ctrl_xcheck_tb.build.log"
vvp -n "$out/ctrl_xcheck_tb.vvp" | tee "$out/ctrl_xcheck_tb.log"
grep -q "^PASS ctrl_xcheck_tb" "$out/ctrl_xcheck_tb.log"
