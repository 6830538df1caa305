#!/usr/bin/env bash
# =====================================================================
# own_tools.sh
# Programs of the own checks, installed from Debian
# =====================================================================

# own_tools.sh COMMAND=PACKAGE ...
#
# Each missing command is installed from its Debian package with
# apt-get where the user may do so. A command that is still missing
# afterwards fails the script with its name.

set -uo pipefail
export DEBIAN_FRONTEND=noninteractive

missing=()
for pair in "$@"; do
  command -v "${pair%%=*}" > /dev/null || missing+=("$pair")
done
if (( ${#missing[@]} == 0 )); then
  exit 0
fi

# Install
packages=("${missing[@]#*=}")
if [[ $(id -u) -eq 0 ]] && command -v apt-get > /dev/null; then
  echo "own tools: installing ${packages[*]}"
  apt-get update -qq && apt-get install -y -qq "${packages[@]}"
else
  echo "own tools: apt-get can not run here as $(id -un)"
fi

# Still missing
status=0
for pair in "${missing[@]}"; do
  if ! command -v "${pair%%=*}" > /dev/null; then
    echo "own tools: ${pair%%=*} is not installed (Debian package ${pair#*=}), and the own checks need it"
    status=1
  fi
done
exit $status
