#!/usr/bin/env bash
# =====================================================================
# run_check.sh
# Runs one check and judges its log
# =====================================================================

# run_check.sh NAME LOG SECONDS COMMAND...
#
# The check passes only when every file in CHECK_INPUTS exists, the
# command ends within SECONDS with status 0, and its log holds the line
# 'NAME: PASS' and no line 'NAME: FAIL'. Lines that start with 'NAME:'
# are the check's report and are printed.

set -uo pipefail

name=$1
log=$2
seconds=$3
shift 3
mkdir -p "$(dirname "$log")"

verdict() {
  echo "$name: FAIL, $1"
  exit 1
}

for input in ${CHECK_INPUTS:-}; do
  if [[ ! -s "$input" ]]; then
    verdict "no input file at $input"
  fi
done

timeout --kill-after=10 "$seconds" "$@" < /dev/null > "$log" 2>&1
status=$?

# Keep the report and the first errors, and cut a runaway log down to
# its head and tail.
grep -a "^$name:" "$log" | grep -v "^$name: \(PASS\|FAIL\)"
lines=$(wc -l < "$log")
if (( lines > 20000 )); then
  { head -n 10000 "$log"; echo "... $((lines - 12000)) lines left out ..."; tail -n 2000 "$log"; } > "$log.cut"
  mv "$log.cut" "$log"
fi

if (( status == 124 || status == 137 )); then
  verdict "timed out after $seconds s, see $log"
elif [[ ! -s "$log" ]]; then
  verdict "the log $log is empty"
elif grep -a -q "^$name: FAIL" "$log"; then
  grep -a "$name: " "$log" | grep -a -m 8 "ERROR\|error" | cut -c 1-400
  verdict "$(grep -a -m 1 "^$name: FAIL" "$log" | sed "s/^$name: FAIL,* *//"), see $log"
elif ! grep -a -q "^$name: PASS" "$log"; then
  grep -a -m 5 -i "error\|fatal" "$log" | cut -c 1-400
  verdict "no verdict in the log (status $status), see $log"
elif (( status != 0 )); then
  grep -a -m 5 "ERROR\|error" "$log" | cut -c 1-400
  verdict "the command ended with status $status, see $log"
fi
echo "$name: $(grep -a -m 1 "^$name: PASS" "$log" | sed "s/^$name: //")"
