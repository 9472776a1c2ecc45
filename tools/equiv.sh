#!/usr/bin/env bash
# ==============================================================================
# equiv.sh
# Equivalence of one level's layout netlist with its RTL
# ==============================================================================

# Reads EQUIV_WORK, EQUIV_TOP, EQUIV_SOURCES, EQUIV_LIBERTY, EQUIV_BLACKBOX,
# EQUIV_SYNTH, EQUIV_STAGES, EQUIV_SYNTH_COPY, EQUIV_NETLIST, EQUIV_CONSTANTS,
# EQUIV_GLITCH_RULE, EQUIV_THREADS and EQUIV_WALL_S from the environment, and
# EQUIV_DEFINES, the macros of a speed grade, where it is set.
# Exits with 0 when both proofs pass, 1 when one finds a difference and 2 for
# any other end, an RTL that holds x and an undecided proof included.
#
# Repair rebuilds some logic cones in layout, and a direct proof of the final
# netlist against the RTL was still undecided after nine minutes. The proof
# therefore has two steps: the RTL against the synthesized netlist, guided by
# the stages of synthesis, and that netlist against the layout's, register by
# register. Both run in functional mode with the scan outputs taken off the
# netlists, because the RTL has no chains.

set -uo pipefail

case "${EQUIV_GLITCH_RULE:-}" in
  on|off) ;;
  *) echo "equiv: EQUIV_GLITCH_RULE must be on or off"; exit 2 ;;
esac

# ------------------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

libraries=()
liberty_list=()
for file in $EQUIV_LIBERTY; do
  real=$(realpath "$file") || { echo "equiv: no Liberty $file"; exit 2; }
  libraries+=(--lib "$real")
  liberty_list+=("'$real'")
done
liberty_yaml=$(IFS=,; echo "${liberty_list[*]}")
liberty_yaml=${liberty_yaml//,/, }

defines=()
for name in ${EQUIV_DEFINES:-}; do
  defines+=(-D "$name")
done

boxes=()
for module in ${EQUIV_BLACKBOX:-}; do
  boxes+=(--blackbox "$module")
done

# $1 folder, $2 job name; prints the verdict and returns the checker's status
prove() {
  (cd "$1" && eqcheck --config job.yaml > run.txt 2>&1)
  local status=$?
  grep -E 'diagnosis:|Verdict:' "$1/run.txt" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' \
    | sed "s/^/$2: /" | cut -c1-600
  return $status
}

# ------------------------------------------------------------------------------
# RTL against the synthesized netlist
# ------------------------------------------------------------------------------

findings="$work/rtl/in/findings.txt"
if ! gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${boxes[@]}" \
       --threads "$EQUIV_THREADS" --findings "$findings" "${defines[@]}" \
       -o "$work/rtl/in/ref.v" $EQUIV_SOURCES > "$work/rtl/ref.log" 2>&1; then
  tail -n 20 "$work/rtl/ref.log"
  echo "equiv: no reference was written"
  exit 2
fi
if [ ! -s "$findings" ]; then
  echo "equiv: the reference step wrote no findings"
  exit 2
fi
if grep -q '^stop' "$findings"; then
  grep '^stop' "$findings"
  exit 2
fi

# An x of the RTL (a read past the end of an array, an unknown default, an
# undriven net) has no one value in hardware, so the run stops and names the
# places rather than prove around them.
if grep -Eq '^(x|z|undriven|full_case|parallel_case) ' "$findings"; then
  echo "equiv: the RTL of $EQUIV_TOP holds x, which the proof does not accept:"
  grep -E '^(x|z|undriven|full_case|parallel_case|warning) ' "$findings" | sed 's/^/  /' | cut -c1-300
  exit 2
fi

cp "$EQUIV_SYNTH" "$work/rtl/in/net.v" || exit 2
cp -r "$EQUIV_STAGES" "$work/rtl/in/stages" || exit 2

# The box file goes among the hints too, or the stages that name a black box
# can't be read.
cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$liberty_yaml]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$EQUIV_CONSTANTS}
hints: ['in/stages', 'in/ref.v.boxes']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

prove "$work/rtl" "RTL to synthesis"
first=$?

# ------------------------------------------------------------------------------
# Synthesized netlist against the layout's
# ------------------------------------------------------------------------------

cp "$EQUIV_SYNTH_COPY" "$work/layout/in/synth.v" || exit 2
cp "$EQUIV_NETLIST" "$work/layout/in/net.v" || exit 2
cp "$work/rtl/in/ref.v.boxes" "$work/layout/in/boxes.v" || exit 2

cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['in/synth.v', 'in/boxes.v']
  - ['in/net.v', 'in/boxes.v']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$liberty_yaml]
registers: paired
control_rule: $EQUIV_GLITCH_RULE
clock: ['clk']
constants: {$EQUIV_CONSTANTS}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

prove "$work/layout" "synthesis to layout"
second=$?

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $first -eq 0 ] && [ $second -eq 0 ]; then
  exit 0
fi
if [ $first -eq 1 ] || [ $second -eq 1 ]; then
  exit 1
fi
echo "equiv: the checker ended with $first and $second, which is no proof"
exit 2
