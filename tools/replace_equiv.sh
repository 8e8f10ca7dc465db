#!/bin/sh
# Proves that a gate netlist can stand for the RTL from any power-up: tools/replace_equiv.sh TOP NETLIST WORK RTL...
set -e
top=$1
netlist=$2
work=$(realpath -m "$3")
shift 3
threads=${THREADS:-4}
budget=120

# INPUTS
# The checker refuses inputs in its working folder and paths through links, so they go one folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top "$top" --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
sed -e "s/TOP/$top/g" -e "s/THREADS/$threads/" -e "s/BUDGET/$budget/" "$(dirname "$0")/replace_equiv.job" > "$work/job.yaml"

# PROOF
# The budget bounds the search, and the time-out catches a run that overstays it. Either ends as no answer.
cd "$work"
status=0
timeout $((budget + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
cat eqcheck.out

# VERDICT
# A pass must be the one verdict of the run and read word for word as below, so that a pass which lets more off
# does not count.
proved="Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free\
 (not paired one to one), assuming the golden powers up in whatever state serves; coarse_cells: true (the golden's\
 controls are not looked at for their form or for logic that cancels); the control rule is a best-effort guard,\
 no clock-crossing sign-off"
verdicts=$(grep -c '^\[[^]]*\] \[info\] \[eqcheck\] Verdict: ' eqcheck.out || true)
verdict=$(sed -n 's/^\[[^]]*\] \[info\] \[eqcheck\] \(Verdict: .*\)$/\1/p' eqcheck.out | tail -n 1)
if [ "$status" = 0 ] && [ "$verdicts" = 1 ] && [ "$verdict" = "$proved" ] && python3 - <<'PY'
import json
report = json.load(open("report.json"))
counted = report["counted"]
assert report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0
assert report["comparison"]["differences_found"] == 0
print(f"EQUIVALENCE PROVED: {counted['outputs_compared']} outputs compared from every power-up of the netlist, "
      f"{counted['stores'][0]} registers in the RTL and {counted['stores'][1]} in the netlist")
PY
then
    exit 0
fi
if [ "$status" = 1 ] && [ "$verdicts" = 1 ] && [ "$verdict" = "Verdict: NOT-EQUIVALENT (exit 1)" ] && [ -s trace.vcd ] \
    && WORK="$work" python3 - <<'PY'
import json, os
report = json.load(open("report.json"))
difference = report["comparison"]["differences"][0]
assert report["verdict"] == "NOT-EQUIVALENT" and difference["witness_complete"]
print(f"EQUIVALENCE REFUTED: {difference['candidate']} differs in frame {difference['frames']}, "
      f"waves in {os.environ['WORK']}/trace.vcd")
PY
then
    exit 1
fi
echo "EQUIVALENCE UNDECIDED: exit $status, ${verdict:-no verdict}"
exit 2
