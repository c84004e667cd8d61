#!/usr/bin/env bash
# ============================================================================
# lockstep.sh  Release 1.0 and current RTL compared cycle by cycle
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tests/lockstep.sh [--negative] [test ...]
# With --negative, one register of the current RTL's copy is changed and the
# script passes only if the comparison reports it.
negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi

release_commit=e465d38
period_ns=0.909
cases=tests/cases
build=${LOCKSTEP_BUILD:-build/lockstep}
if [ $negative = 1 ]; then
  build=$build-negative
fi
started=$(date +%s)

# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------
mapfile -t tests < <(python3 -c '
import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    if plusarg.startswith("+test="):
        print(plusarg[len("+test="):])
')
if [ $negative = 1 ]; then
  tests=(workload)
fi
if [ $# -gt 0 ]; then
  tests=("$@")
fi
if [ ${#tests[@]} = 0 ]; then
  echo "lockstep: no bench runs listed in design.json"
  exit 1
fi

# ----------------------------------------------------------------------------
# Sources of both designs
# ----------------------------------------------------------------------------
if ! git rev-parse --quiet --verify "$release_commit^{commit}" > /dev/null; then
  echo "lockstep: release 1.0 commit $release_commit is not in this clone, which needs its full history"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build/release" "$build/current"
git archive "$release_commit" rtl design.json | tar -x -C "$build/release"
mkdir -p "$build/current/rtl"
cp design.json "$build/current/"
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  cp "$file" "$build/current/$file"
done

# Every module defined in a copy takes the copy's prefix, at its definition
# and at each instance, so both designs fit in one model. The kit's SRAM
# models and clock gate cell are defined outside the copies and are shared.
copy_sources() {
  local copy=$1
  local prefix=$2
  local files
  mapfile -t files < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/" + path)
' "$copy")
  for module in $(sed -n -E 's/^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' "${files[@]}"); do
    sed -i -E \
      -e "s/^(\s*(module\s+)?)$module\b/\1$prefix$module/" \
      -e "s/^(\s*endmodule\s*:\s*)$module\b/\1$prefix$module/" \
      "${files[@]}"
  done
  printf "%s\n" "${files[@]}"
}

mapfile -t release_sources < <(copy_sources "$build/release" r10_)
mapfile -t current_sources < <(copy_sources "$build/current" r11_)
if [ ${#release_sources[@]} = 0 ] || [ ${#current_sources[@]} = 0 ]; then
  echo "lockstep: no RTL file list in one of the copies"
  exit 1
fi

# Both tops must have the wrapper's ports, and every output must be compared
port_list() {
  grep -E '^\s*(input|output)\b' "$1" | sed -E 's/,?\s*$//; s/\s+/ /g; s/^ //'
}
port_list tests/lockstep_tnr.sv > "$build/ports.txt"
for top in "$build/release/rtl/tnr.sv" "$build/current/rtl/tnr.sv"; do
  if ! diff "$build/ports.txt" <(port_list "$top") > "$build/ports.diff"; then
    echo "lockstep: the ports of $top differ from those of tests/lockstep_tnr.sv"
    cat "$build/ports.diff"
    exit 1
  fi
done
for port in $(sed -n -E 's/^output .* ([A-Za-z0-9_]+)$/\1/p' "$build/ports.txt"); do
  if ! grep -q "compare(\"$port\"" tests/lockstep_tnr.sv; then
    echo "lockstep: output $port is not compared in tests/lockstep_tnr.sv"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------
# Bit 0 of the output pixel register is inverted on every load, which the
# workload shows at its first output pixel.
if [ $negative = 1 ]; then
  target=$build/current/rtl/tnr_blend.sv
  pattern='^(\s*pix_out_tdata\s*<=\s*)(.*);'
  if [ "$(grep -c -E "$pattern" "$target")" != 1 ]; then
    echo "lockstep: the negative change needs exactly one load of pix_out_tdata in tnr_blend.sv"
    exit 1
  fi
  sed -i -E "s/$pattern/\1(\2) ^ 16'd1;/" "$target"
  echo "negative: $(grep -E "pix_out_tdata\s*<=" "$target" | sed 's/^ *//')"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The kit's Verilog clock gate uses primitives that Verilator rejects, so a
# local model is written, as for the bench.
cat > "$build/kit_cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# The bench's figures hold under this Verilator release only: 5.032 orders
# two processes on one pclk edge differently and moves the fill count.
verilator_release=5.046
found=$(verilator --version 2>/dev/null | awk '{print $2}')
if [ "$found" != "$verilator_release" ]; then
  echo "the bench needs Verilator $verilator_release, found ${found:-none}"
  exit 1
fi

echo "building in $build"
build_start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tnr_tb -Mdir "$build/obj" -o tnr_tb \
    tb/tnr_tb.sv tb/tnr_tb_stream_check.sv tests/lockstep_tnr.sv \
    "${release_sources[@]}" "${current_sources[@]}" sim/*.sv "$build/kit_cells.sv" \
    > "$build/verilator.log" 2>&1; then
  grep -m 20 "%Error" "$build/verilator.log" || tail -20 "$build/verilator.log"
  echo "LOCKSTEP FAIL: build"
  exit 1
fi
echo "built in $(($(date +%s) - build_start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The clk outputs are compared from the clk edge that follows four clk edges
# in a row sampling rst_n low, and the APB outputs from the pclk edge that
# follows four pclk edges sampling presetn low. Both designs' outputs are
# undefined until then. From there every edge is compared to the end of the
# run, later resets included, except that race ends where its frame starts
# meet writes of the frame times. Differences in the first cycle of a reset
# that the current RTL's reset gating explains are counted as allowed.
#
# A run passes with BENCH PASS, no error line, the comparison's closing count
# and no mismatch in a nonzero number of cycles of both clocks. The error
# limit is raised so that a run goes on past its first mismatch.
failed=0
caught=0
total_core=0
total_apb=0
total_mismatches=0
total_allowed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  status=0
  timeout 600 "$build/obj/tnr_tb" "+test=$test" "+cases=$cases" "+period_ns=$period_ns" \
    +verilator+error+limit+1000000 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1 || true)
  verdict=${verdict:-crashed}
  if [ $status = 124 ]; then
    verdict=timeout
  fi
  counts=$(sed -n -E 's/^LOCKSTEP COMPARED clk_cycles ([0-9]+) pclk_cycles ([0-9]+) mismatches ([0-9]+) allowed ([0-9]+)$/\1 \2 \3 \4/p' "$log")
  lines=$(grep -c "^LOCKSTEP MISMATCH" "$log" || true)
  read -r core_cycles apb_cycles mismatches allowed <<< "${counts:-0 0 -1 -1}"

  result=pass
  if [ "$verdict" != "BENCH PASS" ] || [ $status != 0 ] || grep -q -E "%Error|^ERROR" "$log" \
      || [ -z "$counts" ] || [ "$mismatches" != 0 ] || [ "$lines" != 0 ] \
      || [ "$core_cycles" = 0 ] || [ "$apb_cycles" = 0 ]; then
    result=FAIL
    failed=1
  fi
  if [ "$lines" != 0 ] && [ "${mismatches:-0}" -gt 0 ]; then
    caught=1
  fi
  if [ -n "$counts" ]; then
    total_core=$((total_core + core_cycles))
    total_apb=$((total_apb + apb_cycles))
    total_mismatches=$((total_mismatches + mismatches))
    total_allowed=$((total_allowed + allowed))
  fi
  printf "%-13s %-4s %-10s %9d clk %7d pclk %9s mismatches %5s allowed %7.2f s\n" \
    "$test" "$result" "$verdict" "$core_cycles" "$apb_cycles" "${counts:+$mismatches}" "${counts:+$allowed}" "$seconds"
  grep -m 5 -E "^LOCKSTEP MISMATCH|%Error|^ERROR" "$log" | sed 's/^/    /' || true
  grep -E "^LOCKSTEP (PORT|END)" "$log" | sed 's/^/    /' || true
  if [ -z "$counts" ]; then
    echo "    no LOCKSTEP COMPARED line, so the run did not finish"
  fi

  # Window and fill figures of the workload, as release 1.0 printed them
  if [ "$test" = workload ] && [ $negative = 0 ]; then
    grep -E "^FIGURE" "$log" | sed 's/^/    /' || true
    for figure in "steady_from_ns 19075" "steady_to_ns 255762" "stripe_fill_cycles 1747"; do
      if [ "$(grep -c -x "FIGURE $figure" "$log" || true)" != 1 ]; then
        echo "    expected exactly one line FIGURE $figure"
        failed=1
      fi
    done
  fi
done

# ----------------------------------------------------------------------------
# Allowance on a bad input
# ----------------------------------------------------------------------------
# core_reset is compared once more with the two designs trading places, so
# that release 1.0's ports, high in the first cycle of each core reset, are
# judged as the current RTL's. The allowance must refuse every one of them.
if [ $negative = 0 ]; then
  log=$build/core_reset-swapped.log
  timeout 600 "$build/obj/tnr_tb" +test=core_reset "+cases=$cases" "+period_ns=$period_ns" \
    +verilator+error+limit+1000000 +lockstep_swap > "$log" 2>&1 || true
  counts=$(sed -n -E 's/^LOCKSTEP COMPARED .* mismatches ([0-9]+) allowed ([0-9]+)$/\1 \2/p' "$log")
  read -r mismatches allowed <<< "${counts:-0 -1}"
  refused=$(grep -c -E "^LOCKSTEP PORT (pix_in_tready|pix_out_tvalid|mv_valid|gyro_ready) mismatches [1-9]" "$log" || true)
  if [ "$refused" = 0 ] || [ "$allowed" != 0 ] || [ "$mismatches" = 0 ]; then
    echo "core_reset with the designs swapped: ${mismatches} mismatches, ${allowed} allowed, so the allowance took release 1.0's ports"
    failed=1
  else
    echo "core_reset with the designs swapped: ${mismatches} mismatches, none allowed, as required"
  fi
  grep -E "^LOCKSTEP PORT" "$log" | sed 's/^/    /' || true
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
seconds=$(($(date +%s) - started))
summary="${#tests[@]} runs, $total_core clk and $total_apb pclk cycles compared, $total_mismatches mismatches, $total_allowed allowed differences, $seconds s"
if [ $negative = 1 ]; then
  if [ $caught = 1 ]; then
    echo "LOCKSTEP NEGATIVE PASS: the changed register was reported ($summary)"
    exit 0
  fi
  echo "LOCKSTEP NEGATIVE FAIL: the changed register was not reported ($summary)"
  exit 1
fi
if [ $failed = 1 ]; then
  echo "LOCKSTEP FAIL: $summary"
  exit 1
fi
echo "LOCKSTEP PASS: $summary"
