#!/usr/bin/env bash
# Slice encoder checks
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${ENC_WORK:-build/rtl_enc}
segments=${ENC_SEGMENTS:-32}
mkdir -p "$work"

cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -f $cell_models ]]; then
  echo "FAIL: the kit's sequential cell models are missing (is FLOW_HOME set?)" >&2
  exit 1
fi

# Make two frames per case, the second with the first as its reference
echo "== cases"
make_case() {
  local name=$1
  shift
  python3 -m model.dump --frames 2 --segments "$segments" --out "$work/case_${segments}_$name" "$@" \
    > /dev/null || { echo "FAIL: dump of $name"; exit 1; }
}
make_case banded --style banded --seed 0x1234 --stream 1 --rows 64 --budget 300 --qstart 3
make_case dense --style dense --seed 0x77 --stream 2 --rows 96 --budget 448 --qstart 0
make_case tight --style dense --seed 0x99 --stream 0 --rows 64 --budget 224 --qstart 0
make_case smooth --style smooth --seed 0x5 --stream 3 --rows 64 --budget 260 --qstart 14
make_case flat --style flat --seed 0x2D4B --stream 0 --rows 32 --budget 448 --qstart 1

# Build the bench
echo "== build"
verilator --binary --timing -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-TIMESCALEMOD \
  -GNOISE_SEGMENTS="$segments" --top-module enc_slice_tb -Mdir "$work/obj_$segments" -o enc_slice_tb \
  tb/unit/enc_slice_tb.sv rtl/billow_slice.sv rtl/encoder.sv rtl/packer.sv rtl/rate_control.sv \
  rtl/receive_buffer.sv rtl/send_buffer.sv rtl/noise_tables.sv rtl/clock_gate.sv rtl/sram_line.sv \
  rtl/decoder.sv rtl/dec_*.sv \
  tb/macros/fakeram_256x128.v "$cell_models" > "$work/build_$segments.log" 2>&1 \
  || { tail -20 "$work/build_$segments.log"; echo "FAIL: build"; exit 1; }

# Run each case at full rate, then with stalls on every port
echo "== run"
passed=0
failed=0
seed=1
for case_name in banded dense tight smooth flat; do
  for stalls in "" "+cw_stall=90 +pix_gap=20" "+cw_stall=95 +pix_gap=10 +ti_stall=80 +dec_stall=50"; do
    log="$work/run_${segments}_${case_name}_${seed}.log"
    # shellcheck disable=SC2086
    if "$work/obj_$segments/enc_slice_tb" +dump="$work/case_${segments}_$case_name" $stalls \
        +verilator+seed+"$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass $case_name ${stalls:-full rate}"
    else
      failed=$((failed + 1))
      echo "FAIL $case_name ${stalls:-full rate} (see $log)"
      grep -m3 'FAIL' "$log" || true
    fi
    seed=$((seed + 1))
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
