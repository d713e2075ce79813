#!/bin/sh
set -u

build=${LANE_UNIT_BUILD:-build/unit/lane}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# BUILD
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
  --Mdir "$build/obj" -o tb_lane "$kit" rtl/macros/*.sv rtl/common/tlsrx_sram_*.sv \
  rtl/common/tlsrx_clock_gate.sv rtl/common/tlsrx_gf128_*.sv rtl/lane/*.sv tests/unit/lane/tb_lane.sv \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

passed=0
failed=0

# One case: vectors from the generator, then the bench, which ends with PASS or a fatal FAIL.
run_case() {
  name=$1
  plusargs=$2
  shift 2
  python3 tests/unit/lane/make_vectors.py --stimulus "$build/$name.stimulus" --expected "$build/$name.expected" "$@" \
    > "$build/$name.log" 2>&1 &&
  "$build/obj/tb_lane" +stimulus="$build/$name.stimulus" +expected="$build/$name.expected" $plusargs \
    >> "$build/$name.log" 2>&1
  if [ $? -eq 0 ] && grep -q '^PASS' "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name: $(grep '^RESULT' "$build/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -E '^ERROR|Error|Traceback' "$build/$name.log" | head -n 5
  fi
}

# CASES
for seed in 1 2 3 4; do
  run_case in_order_$seed "+seed=$seed" --seed $seed --flows 3 --records 4 --max-segment 100
  run_case reorder_$seed "+seed=$seed" --seed $seed --flows 2 --records 3 --max-segment 24 --reorder 0.5 \
    --repeat 0.3 --max-length 120
  run_case scatter_$seed "+seed=$seed +ready=30" --seed $seed --flows 3 --records 5 --max-segment 40 \
    --scatter 0.5 --reorder 0.2 --repeat 0.2 --max-length 200 --stop 0.05 --rearm 0.3
done
run_case large "+seed=7 +ready=100 +send=100" --seed 7 --flows 4 --records 2 --min-length 16384 \
  --max-length 16384 --min-segment 1448 --max-segment 1448 --key256 0
grep '^RATE' "$build/large.log"

# BAD CASE
# One plaintext byte of the expected output is changed, and the bench must report it.
python3 tests/unit/lane/make_vectors.py --seed 1 --flows 1 --records 1 --stimulus "$build/bad.stimulus" \
  --expected "$build/bad.expected" > "$build/bad.log" 2>&1
awk 'BEGIN { done = 0 } /^O / && !done { $NF = "ff" substr($NF, 3); done = 1 } { print }' \
  "$build/bad.expected" > "$build/bad.changed"
if "$build/obj/tb_lane" +stimulus="$build/bad.stimulus" +expected="$build/bad.changed" >> "$build/bad.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL bad: a changed output byte was not reported"
elif grep -q '^ERROR beat' "$build/bad.log"; then
  passed=$((passed + 1))
  echo "pass bad: the changed byte was reported"
else
  failed=$((failed + 1))
  echo "FAIL bad: the bench stopped without the expected finding"
fi

echo "$passed passed, $failed failed"
test $failed -eq 0
