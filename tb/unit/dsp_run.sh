#!/bin/bash
# =============================================================================
# dsp_run.sh
# Runs the datapath unit benches at COEF_W 10, 12 and 14
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dsp/unit
widths=${WIDTHS:-"10 12 14"}
status=0

for width in $widths; do
  folder=$out/w$width
  mkdir -p "$folder"

  # Package with the coefficient width under test
  sed "s/localparam int COEF_W      = [0-9]*;/localparam int COEF_W      = $width;/" \
    "$root/rtl/ceq_pkg.sv" > "$folder/ceq_pkg.sv"
  grep -q "COEF_W      = $width;" "$folder/ceq_pkg.sv" || { echo "FAIL W=$width: package not set"; status=1; continue; }

  python3 "$root/tb/unit/dsp_vectors.py" "$width" "$folder" || { echo "FAIL W=$width: vectors"; status=1; continue; }

  for bench in dsp_recip_tb dsp_fit_tb; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $bench \
      -Mdir "$folder/obj_$bench" -I"$root/tb/macros" \
      "$folder/ceq_pkg.sv" "$root"/rtl/lib/*.sv "$root"/tb/macros/*.sv "$root"/rtl/part/*.sv \
      "$root/tb/unit/$bench.sv" -o sim > "$folder/$bench.build.log" 2>&1 \
      || { echo "FAIL W=$width $bench: build, see $folder/$bench.build.log"; status=1; continue; }
    timeout 600 "$folder/obj_$bench/sim" +vectors="$folder" > "$folder/$bench.log" 2>&1
    if grep -q "^PASS" "$folder/$bench.log"; then
      grep "^PASS" "$folder/$bench.log"
    else
      echo "FAIL W=$width $bench"
      grep -m 5 "ERROR\|FAIL" "$folder/$bench.log"
      status=1
    fi
  done
done

exit $status
