#!/usr/bin/env bash
# Spine unit tests in Verilator
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/rtl_top}/unit
mkdir -p "$out"

passed=0
failed=0

# run one test: name, then its plusargs
run() {
  local name=$1
  shift
  echo "== $name $*"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb \
       -Mdir "$out/$name" -f "tb/unit/$name.f" > "$out/$name.build.log" 2>&1; then
    echo "   build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/$name/Vtb" "$@" > "$out/$name.log" 2>&1
  if grep -q "^1 passed, 0 failed" "$out/$name.log" && ! grep -q "FAIL\|%Error" "$out/$name.log"; then
    echo "   passed"
    passed=$((passed + 1))
  else
    grep -m 10 "FAIL\|%Error\|failed" "$out/$name.log" | sed 's/^/   /'
    failed=$((failed + 1))
  fi
}

run top_parser
run top_index +seed=1
run top_write +seed=1
run top_system +seed=1
run top_system +seed=2 +midreset +latency=190
run top_system +seed=3 +fullrate +latency=190

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
