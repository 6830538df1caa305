#!/usr/bin/env bash
# =====================================================================
# equiv.sh
# Equivalence of a level's netlist against its RTL
# =====================================================================

# Settings come from equiv.mk: EQUIV_TOP, EQUIV_DIR, EQUIV_NETLIST,
# EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_CONSTANTS (name=value), EQUIV_SCAN_PORTS,
# EQUIV_DROP_CELLS and EQUIV_WALL_S. The RTL files are the arguments.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

for setting in EQUIV_TOP EQUIV_DIR EQUIV_NETLIST EQUIV_LIBS EQUIV_CLOCKS EQUIV_WALL_S; do
  if [[ -z "${!setting:-}" ]]; then
    echo "equiv: $setting is not set" >&2
    exit 4
  fi
done
if [[ ! -f "$EQUIV_NETLIST" ]]; then
  echo "equiv: no netlist at $EQUIV_NETLIST" >&2
  exit 4
fi

# The checker refuses paths through symbolic links and inputs in its
# working folder, so it runs in the resolved folder with its inputs one
# folder below.
folder=$(realpath -m "$EQUIV_DIR")
rm -rf "$folder"
mkdir -p "$folder/in"

# ---------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------

lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
port_args=()
for port in ${EQUIV_SCAN_PORTS:-}; do
  port_args+=(--remove-port "$port")
done

"$gatesyn" ref --top "$EQUIV_TOP" "${lib_args[@]}" "${port_args[@]}" \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
  || { cat "$folder/ref.log"; exit 4; }

# Findings other than names in use, and the scan outputs taken off,
# change what a pass means.
expected='^(wire|module|file|memory|box) '
for port in ${EQUIV_SCAN_PORTS:-}; do
  expected+="|^warning the output $port is left out\$"
done
if grep -v -E "$expected" "$folder/in/ref.findings"; then
  echo "equiv: the reference has the findings above"
fi

# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

tclsh "$here/strip_netlist.tcl" "$EQUIV_NETLIST" "$folder/in/net.v" \
  "${EQUIV_SCAN_PORTS:-}" "${EQUIV_DROP_CELLS:-}"

# ---------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------

joined() {
  local text=$1
  shift
  for item in "$@"; do
    text+=", $item"
  done
  echo "$text"
}

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  echo "[$(joined "${items[@]}")]"
}

constants=()
for constant in ${EQUIV_CONSTANTS:-}; do
  constants+=("${constant%%=*}: ${constant#*=}")
done

clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  if (( ${#clocks[@]} > 1 )); then
    echo "control_rule: off"
  fi
  if (( ${#constants[@]} > 0 )); then
    echo "constants: {$(joined "${constants[@]}")}"
  fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "threads: 4"
} > "$folder/job.yaml"

# ---------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------

# Only exit 0 is a pass. 1 is a difference, and 2 is no answer, which
# can hide a real fault.
cd "$folder"
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'diagnosis: suspect|Verdict' eqcheck.out | head -12 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
if (( status == 0 )) && ! grep -q 'Verdict: EQUIVALENT' eqcheck.out; then
  echo "equiv: exit 0 without a verdict of equivalence"
  status=5
fi
echo "equiv $EQUIV_TOP: $( (( status == 0 )) && echo PASS || echo "FAIL (exit $status)" ), log $folder/eqcheck.out"
exit $status
