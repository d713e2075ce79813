#!/bin/sh
# $1 sby file, $2 task, $3 mutated module renamed to <module>_mutant, $4 work folder,
# $5 expected result (PASS or FAIL), $6 status file, $7 time limit in seconds.
set -u
sby_file=$(realpath "$1")
task=$2
mutant=$3
workdir=$4
expected=$5
limit=$7
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$(dirname "$6")" "$(dirname "$workdir")"
status_file=$(cd "$(dirname "$6")" && pwd)/$(basename "$6")
rm -rf "$workdir"

if [ ! -f "$mutant" ]; then
  echo "fail sby-$task 0 missing $mutant" > "$status_file"
  cat "$status_file"
  exit 0
fi

start=$(date +%s)
TLSRX_ROOT=$root MUTANT_SOURCE=$(realpath "$mutant") timeout "$limit" sby -f -d "$workdir" "$sby_file" "$task" \
  > "$workdir.log" 2>&1
code=$?
seconds=$(($(date +%s) - start))
summary=$(sed -n 's/^.*DONE (\([A-Z]*\), rc=.*$/\1/p' "$workdir.log" | tail -n 1)
[ "$code" -eq 124 ] && summary=TIMEOUT
[ -n "$summary" ] || summary="no result, exit $code"
trace=$(sed -n 's/^.*summary: *failed assertion \(.*\)$/\1/p' "$workdir.log" | head -n 1)

if [ "$summary" = "$expected" ]; then result=pass; else result=fail; fi
echo "$result sby-$task $seconds $summary${trace:+, failed assertion $trace}" > "$status_file"
cat "$status_file"
