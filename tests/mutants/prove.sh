#!/bin/sh
# usage: prove.sh FOLDER SBY_FILE COPIER [copy options]
# COPIER writes the proof's copies of the RTL (PROOF_RTL, else rtl/) into
# FOLDER; exits 0 only on a passed proof, and a failure, an error or a
# time-out is not a pass
set -u
folder=$1
sby_file=$2
copier=$3
shift 3
sources=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$sources/../.." && pwd)

rm -rf "$folder"
mkdir -p "$folder"
python3 "$sources/$copier" --rtl "${PROOF_RTL:-$root/rtl}" --out "$folder" "$@" || exit 1
cp "$sources"/*.sv "$sources/$sby_file" "$folder/"
[ -e "$folder/clock_gate.sv" ] || cp "${PROOF_RTL:-$root/rtl}/clock_gate.sv" "$folder/"

cd "$folder"
timeout "${PROOF_WALL:-600}" sby -f "$sby_file" > sby.log 2>&1
status=$?
[ $status -eq 124 ] && echo "time-out after ${PROOF_WALL:-600} s"
grep -E "summary: (engine|successful|failed|counterexample|  failed)|DONE" sby.log
[ $status -eq 0 ] && tail -n 1 sby.log | grep -q "DONE (PASS, rc=0)"
