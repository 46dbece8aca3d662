#!/usr/bin/env bash
# Decoder unit checks
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${DEC_WORK:-build/rtl_dec}
segments=${DEC_SEGMENTS:-32}
mkdir -p "$work"

# Check the line memory wrapper and its macro model
for file in rtl/sram_line.sv tb/macros/fakeram_256x128.v; do
  if [[ ! -f $file ]]; then
    echo "FAIL: $file is missing" >&2
    exit 1
  fi
done

# Make the cases
echo "== cases"
python3 -m model.dump --style smooth --seed 7 --stream 1 --rows 64 --budget 300 --qstart 2 \
  --segments "$segments" --out "$work/case_smooth" > /dev/null
python3 -m model.dump --style dense --seed 11 --stream 2 --rows 64 --budget 448 --qstart 0 \
  --segments "$segments" --out "$work/case_dense" > /dev/null
python3 -m model.dump --style banded --seed 5 --stream 3 --rows 64 --budget 224 --qstart 9 \
  --segments "$segments" --out "$work/case_banded" > /dev/null
for kind in widest random zeros; do
  python3 tb/unit/dec_cases.py --kind "$kind" --rows 64 --segments "$segments" \
    --out "$work/case_$kind" > /dev/null
done

# Build the bench
echo "== build"
verilator --binary --timing --assert -O2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -GNOISE_SEGMENTS="$segments" --top-module dec_tb -Mdir "$work/obj_$segments" -o dec_tb \
  tb/unit/dec_tb.sv rtl/decoder.sv rtl/dec_unpacker.sv rtl/dec_line_store.sv \
  rtl/dec_reconstruct.sv rtl/sram_line.sv tb/macros/fakeram_256x128.v > "$work/build_$segments.log" 2>&1 \
  || { tail -20 "$work/build_$segments.log"; echo "FAIL: build"; exit 1; }

# Run every case with and without stalls
echo "== run"
passed=0
failed=0
for case_name in smooth dense banded widest random zeros; do
  seed=1
  for stalls in "0 0" "30 0" "0 30" "40 40" "90 0" "85 50"; do
    read -r cw_stall pix_stall <<< "$stalls"
    log="$work/run_${case_name}_${cw_stall}_${pix_stall}.log"
    if "$work/obj_$segments/dec_tb" +case="$work/case_$case_name" +cw_stall="$cw_stall" \
        +pix_stall="$pix_stall" +verilator+seed+"$seed" > "$log" 2>&1 \
        && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass $case_name, stalls $cw_stall/$pix_stall: $(grep -m1 'first pixel' "$log" | sed 's/.*taken, //')"
    else
      failed=$((failed + 1))
      echo "FAIL $case_name, stalls $cw_stall/$pix_stall (see $log)"
      grep -m3 -E 'Error|FAIL' "$log" || true
    fi
    seed=$((seed + 1))
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
