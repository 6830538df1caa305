#!/usr/bin/env bash
# =====================================================================
# faults.sh
# Runs each check on its bad input
# =====================================================================

# faults.sh CASES FOLDER LEVEL
#
# Runs the cases whose target ends in -LEVEL. A case passes when its
# check exits non-zero and prints the expected text. The bad inputs are
# made by make in FOLDER/LEVEL, and each run's output is kept there
# beside them.

set -uo pipefail

cases=$1
level=$3
folder=$2/$level
make=(${CHECK_MAKE:-make})
case_folder=$(dirname "$cases")
mkdir -p "$folder"

passed=0
failed=0
while read -r name target kind message; do
  if [[ -z "$name" || "$name" == \#* ]]; then
    continue
  fi
  if [[ "${target##*-}" != "$level" ]]; then
    continue
  fi
  log="$folder/$name.$target.log"

  case "$kind" in
    layout)  input="$folder/$name.odb"
             settings=("${level}_CHECK_LAYOUT=$input") ;;
    missing) input=""
             settings=("${level}_CHECK_LAYOUT=$folder/$name.odb") ;;
    sdc)     input=""
             settings=("${level}_CHECK_SDC=$case_folder/$name.sdc") ;;
    config)  input="$folder/$name.mk"
             settings=("${level}_CHECK_CONFIG=$input") ;;
    final)   input="$folder/$name.odb"
             settings=("${level}_SUPPLY_LAYOUT=$input" "${level}_SUPPLY_DIR=$folder/$name.supply") ;;
    netlist) input="$folder/$name.v"
             settings=("${level}_EQUIV_NETLIST=$input" "${level}_EQUIV_DIR=$folder/$name.equiv") ;;
    *)       echo "fault $name: input kind '$kind' not known"
             failed=$((failed + 1))
             continue ;;
  esac

  if [[ -n "$input" ]] && ! "${make[@]}" --no-print-directory "$input" < /dev/null > "$log" 2>&1; then
    echo "FAULT $name ($target): FAIL, the bad input could not be made, see $log"
    failed=$((failed + 1))
    continue
  fi

  if "${make[@]}" --no-print-directory "$target" "${settings[@]}" CHECK_LOG="fault_$name" < /dev/null >> "$log" 2>&1; then
    echo "FAULT $name ($target): FAIL, the check passed on its bad input, see $log"
    failed=$((failed + 1))
  elif ! grep -q -F -- "$message" "$log"; then
    echo "FAULT $name ($target): FAIL, the check failed without '$message', see $log"
    failed=$((failed + 1))
  else
    echo "FAULT $name ($target): PASS, $(grep -m 1 -F -- "$message" "$log" | sed 's/^ *//')"
    passed=$((passed + 1))
  fi
done < "$cases"

echo "check-faults-$level: $passed passed, $failed failed"
(( failed == 0 && passed > 0 ))
