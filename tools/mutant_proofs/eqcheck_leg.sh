#!/bin/sh
# $1 job folder, $2 top, $3 golden_x, $4 claim (reset or combinational), $5 expected result
# (equal, unequal, or open for equal or no answer), $6 status file. MUTANT_LIBS lists the
# libraries, MUTANT_THREADS and MUTANT_BUDGET_S set the job's threads and wall budget.
set -u
folder=$1
top=$2
golden_x=$3
claim=$4
expected=$5
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$(dirname "$6")"
status_file=$(cd "$(dirname "$6")" && pwd)/$(basename "$6")

if [ -z "${MUTANT_LIBS:-}" ] || [ ! -f "$folder/in/ref.v" ] || [ ! -f "$folder/in/net.v" ]; then
  echo "fail eqcheck 0 missing libraries, reference or netlist" > "$status_file"
  cat "$status_file"
  exit 0
fi

# JOB
libs=$(printf "'%s', " $MUTANT_LIBS | sed 's/, $//')
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|$libs|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|$MUTANT_THREADS|" -e "s|@BUDGET@|$MUTANT_BUDGET_S|" "$here/job.yaml" \
  | cat - "$here/$claim.yaml" > "$folder/job.yaml"

# RUN
# The checker refuses a path through a symbolic link, so it runs in the real folder.
cd -P "$folder" || exit 1
start=$(date +%s)
timeout $((MUTANT_BUDGET_S + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
code=$?
seconds=$(($(date +%s) - start))
verdict=$(grep -h 'Verdict' eqcheck.out | tail -n 1 | sed 's/^.*Verdict: //' | cut -c1-400)
[ -n "$verdict" ] || verdict="no verdict, exit $code"
difference=$(sed -n 's/^.*Found difference for PO: \([^ ]*\).*$/\1/p' eqcheck.out | head -n 1)
[ -n "$difference" ] && verdict="$verdict at $difference"

# Only exit 0 is a proof and exit 1 a difference. Exit 2 is no answer.
case "$expected:$code" in
  equal:0 | unequal:1 | open:0) result=pass ;;
  open:2) result=open ;;
  *) result=fail ;;
esac
echo "$result eqcheck $seconds $verdict" > "$status_file"
cat "$status_file"
