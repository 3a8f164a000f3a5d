#!/bin/sh
# usage: prove.sh FOLDER SBY_FILE [copy options]
# exits 0 only on a passed proof; a failure, an error or a time-out is not a pass
set -u
folder=$1
sby_file=$2
shift 2
sources=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$sources/../.." && pwd)

rm -rf "$folder"
mkdir -p "$folder"
python3 "$sources/pool_bank_copies.py" --rtl "$root/rtl" --out "$folder" "$@" || exit 1
cp "$sources"/*.sv "$sources/$sby_file" "$folder/"

cd "$folder"
timeout "${PROOF_WALL:-600}" sby -f "$sby_file" > sby.log 2>&1
status=$?
grep -E "summary: (engine|successful|failed|counterexample)|DONE" sby.log
[ $status -eq 0 ] && tail -n 1 sby.log | grep -q "DONE (PASS, rc=0)"
