#!/usr/bin/env bash
# =====================================================================
# faults.sh
# Runs each simulation check on its bad input
# =====================================================================

# faults.sh CASES FOLDER
#
# A case passes when its check fails and prints the expected text. The
# bad inputs are made in FOLDER, and each run keeps its output there and
# its work under the tag fault_CASE.

set -uo pipefail

cases=$1
folder=$2
make=(${CHECK_MAKE:-make})
case_folder=$(dirname "$cases")
mkdir -p "$folder"

passed=0
failed=0
while read -r name target kind argument message; do
  if [[ -z "$name" || "$name" == \#* ]]; then
    continue
  fi
  log="$folder/$name.log"
  settings=("SIM_TAG=fault_$name")

  case "$kind" in
    rtl)
      copy="$folder/$name/$(basename "$argument")"
      mkdir -p "$(dirname "$copy")"
      sed -f "$case_folder/$name.sed" "$argument" > "$copy"
      if cmp -s "$argument" "$copy"; then
        echo "FAULT $name ($target): FAIL, $name.sed changes nothing in $argument"
        failed=$((failed + 1))
        continue
      fi
      settings+=("SIM_SWAP=$argument=$(realpath "$copy")") ;;
    netlist)
      source=$("${make[@]}" --no-print-directory -s "sim-value-$argument" < /dev/null 2> "$log")
      if [[ -z "$source" || "$source" == *" "* ]]; then
        echo "FAULT $name ($target): FAIL, the variable $argument names no file, see $log"
        failed=$((failed + 1))
        continue
      fi
      copy="$folder/$name.${source##*.}"
      if [[ ! -s "$source" ]]; then
        "${make[@]}" --no-print-directory "$source" < /dev/null >> "$log" 2>&1
      fi
      if ! sed -f "$case_folder/$name.v.sed" "$source" > "$copy" 2>> "$log" || cmp -s "$source" "$copy"; then
        echo "FAULT $name ($target): FAIL, the bad input could not be made from '$source', see $log"
        failed=$((failed + 1))
        continue
      fi
      settings+=("$argument=$(realpath "$copy")") ;;
    missing)
      settings+=("$argument=$(realpath -m "$folder/$name.missing")") ;;
    setting)
      settings+=("$argument") ;;
    *)
      echo "FAULT $name: input kind '$kind' not known"
      failed=$((failed + 1))
      continue ;;
  esac

  if "${make[@]}" --no-print-directory "$target" "${settings[@]}" < /dev/null >> "$log" 2>&1; then
    echo "FAULT $name ($target): FAIL, the check passed on its bad input, see $log"
    failed=$((failed + 1))
  elif ! grep -a -q -F -- "$message" "$log"; then
    echo "FAULT $name ($target): FAIL, the check failed without '$message', see $log"
    failed=$((failed + 1))
  else
    echo "FAULT $name ($target): PASS, $(grep -a -m 1 -F -- "$message" "$log" | sed 's/^ *//' | cut -c 1-200)"
    passed=$((passed + 1))
  fi
done < "$cases"

echo "sim-faults: $passed passed, $failed failed"
(( failed == 0 && passed > 0 ))
