#!/bin/bash
set -euo pipefail
database=$1
stages=$2
threads=${THREADS:-4}
wall=480                      # backstop behind the job's budget_wall_s

fail() {
    echo "equiv: FAIL $*"
    exit 1
}

# INPUTS
[ -f "$database" ] || fail "$database is missing"
[ -f "$stages/hints.lec" ] || fail "$stages holds no hints.lec; the netlist was synthesized without stages"
[ -f tools/equiv.yaml ] || fail "run from the top of the repository"
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input in in/.
mkdir -p "$3"
folder=$(realpath "$3")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# PLACED NETLIST
DB=$database NETLIST=$folder/in/placed.v LIBRARIES=$folder/in/libraries.txt THREADS=$threads \
    laypnr -exit scripts/equiv_netlist.tcl > "$folder/netlist.log" 2>&1 ||
    { tail -5 "$folder/netlist.log"; fail "the netlist was not written"; }
grep "^netlist:" "$folder/netlist.log" || fail "the netlist log has no summary line"

# REFERENCE
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mapfile -t libraries < "$folder/in/libraries.txt"
[ ${#libraries[@]} -gt 0 ] || fail "no libraries listed"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --threads "$threads" -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" $sources \
    > "$folder/ref.log" 2>&1 || { tail -5 "$folder/ref.log"; fail "the reference was not written"; }
cp -r "$stages" "$folder/in/stages"

# JOB
{
    cat tools/equiv.yaml
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "threads: $threads"
} > "$folder/job.yaml"

# PROOF
# Only exit 0 is a pass. A time-out, no answer (2) or a refusal fails too.
status=0
(cd "$folder" && timeout $wall eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict:" "$folder/eqcheck.out" | sed 's/^.*\] //' || true
[ $status -ne 124 ] || fail "no verdict within $wall s"
[ $status -eq 0 ] || fail "exit $status, see $folder/eqcheck.out"
echo "equiv: PASS"
