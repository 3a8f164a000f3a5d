#!/bin/sh
# usage: prove.sh FOLDER [miter.py options]
# passes only on a proof; a failure, an error or a time-out is no pass
set -u
folder=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$folder"
mkdir -p "$folder"
python3 "$here/miter.py" --reference "$here/reference" --rtl "${GATING_RTL:-$root/rtl}" --out "$folder" "$@" || exit 1

cd "$folder"
timeout "${GATING_WALL:-1800}" sby -f gating.sby > sby.log 2>&1
status=$?
[ $status -eq 124 ] && echo "time-out after ${GATING_WALL:-1800} s"
grep -E "summary: (engine|Elapsed clock|  failed)|DONE" sby.log
[ $status -eq 0 ] && tail -n 1 sby.log | grep -q "DONE (PASS, rc=0)"
