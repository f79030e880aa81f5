#!/usr/bin/env bash
# =============================================================================
# top_run.sh
# Lint, unit benches and planted faults of the top
# =============================================================================
#
# Usage: tb/unit/top_run.sh [seeds]     from the repository root
# Each bench runs once per seed and must print PASS. Each planted fault is a copy of
# one RTL file with a known fault, built in the build folder, and its bench
# must fail, which shows that the bench can see that fault.

set -u
cd "$(dirname "$0")/../.."

SEEDS=${1:-4}
BUILD=build/top/unit
PART=rtl/part/ceq_part.sv
[ -f "$PART" ] || PART=build/top/stub/ceq_part.sv
failures=0
mkdir -p "$BUILD"

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# Only findings in the top's own files count. The package parameters that
# only the partition uses, and the partition's own files, are left out.
PART_SOURCES="$PART"
[ "$PART" = rtl/part/ceq_part.sv ] && PART_SOURCES="$(ls rtl/part/*.sv) tb/macros/*.sv"
if [ ! -f "$PART" ]; then
  echo "FAIL lint: no ceq_part source"
  failures=$((failures + 1))
else
  verilator --lint-only -Wall --top-module ceq_top \
    rtl/ceq_pkg.sv rtl/lib/*.sv $PART_SOURCES rtl/top/*.sv > "$BUILD/lint.log" 2>&1
  if grep -q 'Exiting due to [0-9]* error' "$BUILD/lint.log" && ! grep -q '^%Warning' "$BUILD/lint.log"; then
    echo "FAIL lint: errors (see $BUILD/lint.log)"
    failures=$((failures + 1))
  elif grep '^%' "$BUILD/lint.log" | grep -q 'rtl/top/'; then
    echo "FAIL lint (see $BUILD/lint.log)"
    failures=$((failures + 1))
  else
    echo "PASS lint of rtl/top with $PART"
  fi
fi

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

FIFO_SOURCES="rtl/lib/ceq_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.sv tb/unit/top_sync_model.sv tb/unit/top_fifo_agent.sv tb/unit/top_cdc_fifo_tb.sv"
AXIS_SOURCES="rtl/ceq_pkg.sv rtl/lib/ceq_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.sv tb/unit/top_bench_pkg.sv tb/unit/top_sync_model.sv tb/unit/top_part_model.sv tb/axis_checker.sv tb/unit/top_mac_axis_tb.sv"

build() {
  local dir=$1 top=$2
  shift 2
  rm -rf "$dir"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1ps --top-module "$top" \
    -Mdir "$dir" "$@" > "$dir.build.log" 2>&1
}

run_seeds() {
  local binary=$1 name=$2 seed
  for seed in $(seq 1 "$SEEDS"); do
    if ! "$binary" +verilator+seed+"$seed" > "$binary.$seed.log" 2>&1; then
      return 1
    fi
    grep -q "^PASS $name" "$binary.$seed.log" || return 1
  done
  return 0
}

check_bench() {
  local dir=$1 top=$2
  shift 2
  if ! build "$dir" "$top" "$@"; then
    echo "FAIL $top: build (see $dir.build.log)"
    failures=$((failures + 1))
  elif run_seeds "$dir/V$top" "$top"; then
    echo "PASS $top ($SEEDS seeds)"
  else
    echo "FAIL $top (see $dir/V$top.*.log)"
    failures=$((failures + 1))
  fi
}

check_bench "$BUILD/fifo" top_cdc_fifo_tb rtl/top/ceq_reset.sv rtl/top/ceq_cdc_fifo.sv $FIFO_SOURCES
check_bench "$BUILD/axis" top_mac_axis_tb rtl/top/*.sv $AXIS_SOURCES

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# fault NAME FILE BENCH SED-EXPRESSIONS...
fault() {
  local name=$1 file=$2 top=$3
  shift 3
  local dir="$BUILD/fault_$name"
  mkdir -p "$dir/src"
  sed "$@" "rtl/top/$file" > "$dir/src/$file"
  if cmp -s "rtl/top/$file" "$dir/src/$file"; then
    echo "FAIL fault $name: the edit did not apply"
    failures=$((failures + 1))
    return
  fi
  local sources
  if [ "$top" = top_cdc_fifo_tb ]; then
    sources="rtl/top/ceq_reset.sv $dir/src/ceq_cdc_fifo.sv $FIFO_SOURCES"
    [ "$file" = ceq_cdc_fifo.sv ] || sources="rtl/top/ceq_reset.sv rtl/top/ceq_cdc_fifo.sv $FIFO_SOURCES"
  else
    sources="$(ls rtl/top/*.sv | grep -v "/$file\$") $dir/src/$file $AXIS_SOURCES"
  fi
  if ! build "$dir/obj" "$top" $sources; then
    echo "FAIL fault $name: build (see $dir/obj.build.log)"
    failures=$((failures + 1))
  elif run_seeds "$dir/obj/V$top" "$top"; then
    echo "FAIL fault $name: $top did not see the fault"
    failures=$((failures + 1))
  else
    echo "PASS fault $name: $top fails as it must"
  fi
}

# Pointer cleared by its own reset and no stop on the peer's reset
fault own_reset ceq_cdc_fifo.sv top_cdc_fifo_tb \
  -e 's/if (!wr_run \&\& !rd_run_seen) begin/if (!wr_reset_n || (!wr_run \&\& !rd_run_seen)) begin/' \
  -e 's/assign rd_stop  = !rd_reset_n || !rd_peer_reset_n;/assign rd_stop  = !rd_reset_n;/'

# No reset marker
fault no_marker ceq_cdc_fifo.sv top_cdc_fifo_tb \
  -e "s/rd_valid <= open_after;/rd_valid <= 1'b0;/"

# Offered beat replaced before it is taken
fault no_hold ceq_mac_tx.sv top_mac_axis_tb \
  -e 's/assign fifo_ready = !mac_out_tvalid || mac_out_tready;/assign fifo_ready = 1'"'"'b1;/'

# Tail of a cut packet decoded as a new packet
fault no_discard ceq_mac_rx.sv top_mac_axis_tb \
  -e 's/discard   <= discard || in_packet;/discard   <= discard;/'

# Tkeep errors not counted
fault keep_ignored ceq_mac_rx.sv top_mac_axis_tb \
  -e "s/assign bad_keep      = mac_in_tkeep != 8'hFF;/assign bad_keep      = 1'b0;/"

echo
if [ "$failures" -eq 0 ]; then
  echo "top unit checks: all passed"
  exit 0
fi
echo "top unit checks: $failures failed"
exit 1
