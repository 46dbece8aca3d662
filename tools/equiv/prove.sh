#!/usr/bin/env bash
# Equivalence proof of a level

set -euo pipefail

top=$EQUIV_TOP
expect=${EQUIV_EXPECT:-equivalent}
tools_dir=$(cd "$(dirname "$0")/.." && pwd -P)

# Work in the real folder, because the checker refuses paths through symbolic links
mkdir -p "$EQUIV_DIR"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/in" "$work/out"
cd "$work"
echo "equivalence of $top in $work"

[[ -n $EQUIV_SOURCES ]] || { echo "FAIL: no RTL sources for $top"; exit 1; }
for file in "$EQUIV_NETLIST" $EQUIV_SOURCES $EQUIV_LIBS; do
  [[ -f $file ]] || { echo "FAIL: missing input $file"; exit 1; }
done
[[ -d $EQUIV_STAGES ]] || { echo "FAIL: missing synthesis stages $EQUIV_STAGES"; exit 1; }
stages=$(cd "$EQUIV_STAGES" && pwd -P)

# Write the reference from the RTL, without the outputs that only the layout drives
lib_options=()
for lib in $EQUIV_LIBS; do lib_options+=(--lib "$lib"); done
port_options=()
for port in ${EQUIV_REMOVE_PORTS:-}; do port_options+=(--remove-port "$port"); done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do box_options+=(--blackbox "$box"); done
if ! ${EQUIV_SYNTH_EXE:-gatesyn} ref --top "$top" "${lib_options[@]}" "${port_options[@]}" "${box_options[@]}" \
    --findings in/ref.findings -o in/ref.v $EQUIV_SOURCES > out/ref.log 2>&1; then
  tail -20 out/ref.log
  echo "FAIL: the reference of $top could not be written"
  exit 1
fi
echo "reference: $(grep -c . in/ref.v) lines"
grep -vE '^(wire|memory|module|file) ' in/ref.findings || true

# Copy the netlist without those outputs, and change one gate where a fault is wanted
python3 "$tools_dir/equiv/candidate.py" "$EQUIV_NETLIST" in/net.v "${port_options[@]}"
# EQUIV_PLANT=0 compares the netlist as it is with sources that it should differ from
if [[ $expect == different && ${EQUIV_PLANT:-1} == 1 ]]; then
  [[ -n ${EQUIV_FAULT_PORT:-} ]] || { echo "FAIL: no output named for the planted fault"; exit 1; }
  python3 "$tools_dir/equiv/mutate.py" in/net.v "${lib_options[@]}" --port "$EQUIV_FAULT_PORT" ||
    { echo "FAIL: no gate could be changed behind $EQUIV_FAULT_PORT"; exit 1; }
fi

# Fill in the job
liberty=$(printf "'%s', " $EQUIV_LIBS)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@STAGES@|$stages|" \
  -e "s|@THREADS@|${EQUIV_THREADS:-8}|" -e "s|@WALL@|${EQUIV_WALL_SECONDS:-900}|" \
  "$tools_dir/equiv/$top.yaml" > job.yaml

echo "proving, at most ${EQUIV_WALL_SECONDS:-900} s"
start=$SECONDS
status=0
${EQUIV_EXE:-eqcheck} --config job.yaml > out/eqcheck.txt 2>&1 || status=$?
grep -hE "Verdict|Found difference" out/eqcheck.txt || tail -20 out/eqcheck.txt
python3 -c 'import json, sys; why = json.load(open(sys.argv[1])).get("why"); why and print("reason:", why)' \
  out/report.json 2>/dev/null || true
echo "eqcheck exit $status after $((SECONDS - start)) s"

# Only exit 0 passes, and a planted fault must end as exit 1, not as no answer
case $expect:$status in
  equivalent:0) echo "PASS: the netlist of $top is equivalent to its RTL" ;;
  different:1) echo "PASS: the changed netlist of $top was found different" ;;
  equivalent:*) echo "FAIL: the netlist of $top is not proved equivalent to its RTL"; exit 1 ;;
  *) echo "FAIL: the changed netlist of $top was not found different"; exit 1 ;;
esac
