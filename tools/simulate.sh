#!/bin/bash
# Simulator wrapper

set -u

zero_delay=0
seed=1
threads=${SIM_THREADS:-4}
timeout_seconds=${SIM_TIMEOUT:-1800}
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --zero-delay) zero_delay=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $# -lt 3 ]]; then
  echo "usage: simulate.sh [--zero-delay] [--seed N] [--threads N] [--timeout S] FILES.f TOP LOG [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
log=$3
shift 3

# Four-state run from all-X, with the cell models' timing off where asked
command=(${SIM_EXE:-poppy} sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads")
if [[ $zero_delay -eq 1 ]]; then
  command+=(-nospecify)
fi
command+=("$@")

echo "${command[*]}" > "$log"
timeout --kill-after=10 "$timeout_seconds" "${command[@]}" >> "$log" 2>&1
status=$?
if [[ $status -eq 124 || $status -eq 137 ]]; then
  echo "simulate.sh: $top stopped after $timeout_seconds s" | tee -a "$log" >&2
fi
exit $status
