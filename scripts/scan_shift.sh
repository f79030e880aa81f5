#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation through every chain of a netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 part|top [--part NETLIST] [--top NETLIST] [--out DIR] [--sim verilator|icarus]" >&2
  echo "       [--chains-from TABLE] [--allow-unstitched-top] [--fault]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  part) top=ceq_part chains=4 ;;
  top)  top=ceq_top chains=40 ;;
  *)    usage ;;
esac

part_netlist=build/ceq_part/final.v
top_netlist=build/ceq_top/final.v
out=build/scan/$top
sim=verilator
chains_from=
allow=
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --part)                 part_netlist=$2; shift ;;
    --top)                  top_netlist=$2; shift ;;
    --out)                  out=$2; shift ;;
    --sim)                  sim=$2; shift ;;
    --chains-from)          chains_from=$2; shift ;;
    --allow-unstitched-top) allow=--allow-unstitched-top ;;
    --fault)                fault=1 ;;
    *)                      usage ;;
  esac
  shift
done

threads=${NUM_THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

netlists=("$part_netlist")
blocks=()
if [ "$level" = top ]; then
  netlists+=("$top_netlist")
  blocks=(--block ceq_part:4)
fi
for file in "${netlists[@]}"; do
  [ -s "$file" ] || { echo "SCAN SHIFT FAIL: no netlist $file"; exit 1; }
done
simulator=$sim
[ "$sim" = icarus ] && simulator=iverilog
for tool in python3 yosys "$simulator"; do
  command -v "$tool" > /dev/null || { echo "SCAN SHIFT FAIL: $tool not found"; exit 1; }
done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Functional models of every Vt from the typical Liberty. Yosys skips the clock
# gate, whose Liberty has no function, so its model comes from tb/macros.
liberty=()
for vt in L R SL; do
  lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  liberty+=("$lib/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz"
            "$lib/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz"
            "$lib/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz"
            "$lib/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz"
            "$lib/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib")
done
for file in "${liberty[@]}"; do
  [ -s "$file" ] || { echo "SCAN SHIFT FAIL: no Liberty $file"; exit 1; }
done

models=build/scan/cells.v
if [ ! -s "$models" ] || [ "$0" -nt "$models" ]; then
  mkdir -p build/scan
  script=$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}")
  yosys -q -l build/scan/cells.log -p "$script write_verilog -noattr $models.new" > /dev/null
  mv -f "$models.new" "$models"
fi

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# The damaged copy is simulated against the intact netlist's chain table, so
# that the shift itself must see the shorter chain, not only the trace
if [ $fault -eq 1 ]; then
  [ "$level" = part ] || usage
  mkdir -p "$out/intact"
  python3 scripts/scan_chains.py --liberty "${liberty[@]}" --netlist "$part_netlist" \
    --top ceq_part --chains 4 --table "$out/intact/chains.txt" --order "$out/intact/order.txt" \
    > "$out/intact/trace.log" \
    || { tail -20 "$out/intact/trace.log"; echo "SCAN SHIFT FAIL: intact netlist does not trace"; exit 1; }
  python3 scripts/scan_fault.py "$part_netlist" "$out/intact/order.txt" 1 "$out/ceq_part_fault.v"
  part_netlist=$out/ceq_part_fault.v
  netlists=("$part_netlist")
  chains_from=$out/intact/chains.txt
fi

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

echo "=== chain trace of $top"
rm -f "$out/chains.txt" "$out/order.txt" "$out/stubs.v" "$out/shift.log"
trace=0
python3 scripts/scan_chains.py --liberty "${liberty[@]}" --netlist "${netlists[@]}" \
  --top "$top" --chains "$chains" "${blocks[@]}" $allow \
  --table "$out/chains.txt" --order "$out/order.txt" --stubs "$out/stubs.v" \
  | tee "$out/trace.log" || trace=1

table=$out/chains.txt
if [ -n "$chains_from" ]; then
  echo "chain table taken from $chains_from"
  table=$chains_from
fi
if ! awk '$2 == 1 { found = 1 } END { exit !found }' "$table"; then
  echo "SCAN SHIFT FAIL: no chain to simulate"
  exit 1
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

defines=()
if [ "$level" = top ]; then
  defines=(-DSCAN_TOP)
fi
# Every clock gate size that repair chose behaves as the ICGx1 model
gates=$out/clock_gates.v
: > "$gates"
for gate in $(grep -ho "ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" "${netlists[@]}" | sort -u); do
  [ "$gate" = ICGx1_ASAP7_75t_R ] && continue
  printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n' "$gate" >> "$gates"
done
sources=(tb/ceq_scan_tb.sv "${netlists[@]}" "$models" "$out/stubs.v" "$gates" tb/macros/*.sv)

echo "=== $sim build"
start=$SECONDS
case $sim in
  verilator)
    # The model runs for well under a second, so its C++ is compiled without
    # optimization, which halves the build. At the top the partition is built
    # once as a hierarchical block. That block is verilated by a make rule with
    # two targets, which make -j runs twice at once, so it goes first alone.
    rm -rf "$out/obj"
    options=(--main --exe --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
             --top-module ceq_scan_tb "${defines[@]}" -j "$threads" -Mdir "$out/obj" -o sim)
    optimization=(OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0)
    {
      if [ "$level" = top ]; then
        printf '`verilator_config\nhier_block -module "ceq_part"\n' > "$out/hier.vlt"
        verilator "${options[@]}" --hierarchical "$out/hier.vlt" "${sources[@]}" &&
          make -C "$out/obj" -f Vceq_scan_tb_hier.mk Vceq_part/Vceq_part.mk &&
          make -C "$out/obj" -j "$threads" -f Vceq_scan_tb_hier.mk hier_build "${optimization[@]}"
      else
        verilator "${options[@]}" "${sources[@]}" &&
          make -C "$out/obj" -j "$threads" -f Vceq_scan_tb.mk "${optimization[@]}"
      fi
    } > "$out/build.log" 2>&1 \
      || { tail -20 "$out/build.log"; echo "SCAN SHIFT FAIL: build, see $out/build.log"; exit 1; }
    command=("$out/obj/sim" "+chains=$table")
    ;;
  icarus)
    iverilog -g2012 -s ceq_scan_tb "${defines[@]}" -o "$out/sim.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
      || { tail -20 "$out/build.log"; echo "SCAN SHIFT FAIL: build, see $out/build.log"; exit 1; }
    command=(vvp -n "$out/sim.vvp" "+chains=$table")
    ;;
  *)
    usage
    ;;
esac
echo "build took $((SECONDS - start)) s"

echo "=== $sim shift"
start=$SECONDS
"${command[@]}" > "$out/shift.log" 2>&1 || true
grep -v "^- \|^%Warning" "$out/shift.log" || true
echo "shift took $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

shift_ok=0
grep -q "^SCAN SHIFT PASS" "$out/shift.log" && shift_ok=1
if [ $trace -ne 0 ] || [ $shift_ok -ne 1 ]; then
  echo "SCAN SHIFT FAIL: $top (trace $([ $trace -eq 0 ] && echo passed || echo failed)," \
       "shift $([ $shift_ok -eq 1 ] && echo passed || echo failed))"
  exit 1
fi
idle=$(awk '$2 == 0' "$table" | wc -l)
if [ "$idle" -ne 0 ]; then
  echo "SCAN SHIFT PASS: $top, with $idle unstitched chains not checked ($allow)"
else
  echo "SCAN SHIFT PASS: $top"
fi
