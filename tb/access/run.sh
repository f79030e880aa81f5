#!/usr/bin/env bash
# =============================================================================
# run.sh
# Macro access counts of one partition bench run
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

test_name=${1:?usage: tb/access/run.sh TEST [OUT]}
out=${2:-build/access}
mkdir -p "$out"

# Sources
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/ceq_part.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')

# Build
if [ ! -x "$out/obj/Vceq_access_tb" ]; then
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ceq_access_tb \
        --Mdir "$out/obj" "${sources[@]}" tb/access/ceq_access_tb.sv > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "access bench build failed"; exit 1; }
fi

# Run
"$out/obj/Vceq_access_tb" "+test=$test_name" +period_ns=0.943 > "$out/$test_name.log" 2>&1 \
    || { tail -20 "$out/$test_name.log"; echo "access bench run $test_name failed"; exit 1; }
tail -1 "$out/$test_name.log" | grep -q "BENCH PASS" || grep -q "^BENCH PASS" "$out/$test_name.log" \
    || { echo "access bench run $test_name did not pass"; exit 1; }
grep "^ACCESS\|^FIGURE" "$out/$test_name.log"
