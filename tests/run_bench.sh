#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build and run the top-level testbench with Verilator
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tests/run_bench.sh [--radius N] [test ...]
# With --radius, the top is built with SEARCH_RADIUS_X and SEARCH_RADIUS_Y
# of N, and the cases are written for it in the build folder.
radius=""
if [ "${1:-}" = "--radius" ]; then
  radius=$2
  shift 2
fi

build=${BENCH_BUILD:-build/bench${radius:+-radius$radius}}
period_ns=0.909
tests=(workload backpressure edges core_reset apb_reset short_reset starvation errors residual staging wide race)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
mkdir -p "$build"

# RTL file list from design.json, else every RTL file, with the SRAM models
if [ -f design.json ]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  sources=(rtl/*.sv)
fi
sources+=(sim/*.sv)

# Extra bench files and plusargs, such as the gate duty monitor
extra_files=(${BENCH_EXTRA:-})
extra_args=(${BENCH_PLUSARGS:-})

# ----------------------------------------------------------------------------
# Other radii
# ----------------------------------------------------------------------------
# The bench never overrides a parameter, so the top is compiled from a copy
# whose defaults are changed.
cases=tests/cases
if [ -n "$radius" ]; then
  sed -E "s/(parameter int SEARCH_RADIUS_[XY] *= *)[0-9]+/\1$radius/" rtl/tnr.sv > "$build/tnr.sv"
  if [ "$(grep -cE "SEARCH_RADIUS_[XY] *= *$radius\b" "$build/tnr.sv")" != 2 ]; then
    echo "no search radius defaults found in rtl/tnr.sv"
    exit 1
  fi
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = rtl/tnr.sv ]; then
      sources[$index]=$build/tnr.sv
    fi
  done
  cases=$build/cases
  python3 tests/gen_cases.py --radius "$radius" "$radius" --out "$cases" "${tests[@]}"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Sign-off brings its own kit cell models. The kit's Verilog ones use
# primitives that Verilator rejects, so a local clock gate is written here.
cat > "$build/kit_cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# The latency assertion is bound into the RTL, which the sign-off bench may
# not do, so it is compiled here alone.
# The bench's figures hold under this Verilator release only: 5.032 orders
# two processes on one pclk edge differently and moves the fill count.
verilator_release=5.046
found=$(verilator --version 2>/dev/null | awk '{print $2}')
if [ "$found" != "$verilator_release" ]; then
  echo "the bench needs Verilator $verilator_release, found ${found:-none}"
  exit 1
fi

echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tnr_tb -Mdir "$build/obj" -o tnr_tb \
    tb/tnr_tb.sv tb/tnr_tb_stream_check.sv tb/tnr_tb_latency.sv "${sources[@]}" "$build/kit_cells.sv" "${extra_files[@]}" \
    > "$build/verilator.log" 2>&1; then
  grep -m 20 "%Error" "$build/verilator.log" || tail -20 "$build/verilator.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  "$build/obj/tnr_tb" "+test=$test" "+cases=$cases" "+period_ns=$period_ns" "${extra_args[@]}" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1 || true)
  if grep -q -E "^BENCH FAIL|^%Error|^ERROR" "$log"; then
    verdict="BENCH FAIL"
  fi
  printf "%-14s %-11s %7.2f s  %s\n" "$test" "${verdict:-crashed}" "$seconds" "$log"
  grep -E "^FIGURE|^latency:|^power window:" "$log" | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    grep -m 1 -E "^ERROR|^%Error" "$log" | sed 's/^/    /' || true
  fi
done
exit $failed
