#!/bin/sh
set -eu

level=$1
netlist=$2

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$BUILD/$level"
work=$(cd -P "$BUILD/$level" && pwd)
rm -rf "$work/equiv"
mkdir -p "$work/equiv/in"

# REFERENCE
boxes=
if [ "$level" = pwc ]; then
  boxes="--blackbox pwc_bank --blackbox pwc_epoch"
fi
libs=
for lib in $SYNTH_LIBS; do
  libs="$libs --lib $lib"
done
$SYNTH_TOOL ref --top "$level" $libs $boxes -y rtl --ignore-assertions --remove-port scan_out \
  --findings "$work/equiv/in/reference.findings" -o "$work/equiv/in/reference.v" \
  rtl/pwc_pkg.sv "rtl/$level.sv" > "$work/equiv/reference.log" 2>&1

# NETLIST WITHOUT SCAN OUTPUTS
# The chains are compared in scan tests, not here, so scan_out becomes an inner wire.
LEVEL=$level perl -0pe '
  s/(module\s+$ENV{LEVEL}\s*\([^;]*?)\bscan_out\s*,\s*/$1/s
    or s/(module\s+$ENV{LEVEL}\s*\([^;]*?),\s*scan_out(\s*\))/$1$2/s
    or die "no scan_out port\n";
  s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;/$1wire$2 scan_out;/m
    or die "no scan_out declaration\n";
' "$netlist" > "$work/equiv/in/netlist.v"

# JOB
# An x, an undriven net or a full or parallel case of the RTL lets the netlist take any value there.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/equiv/in/reference.findings"; then
  golden_x=dont_care
  echo "$level: the RTL leaves these values open, and any value of the netlist passes there:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/equiv/in/reference.findings" | head -5
fi
clocks=$(sed -n 's/^ *input \([a-z_]*_clk\);$/'"'"'\1'"'"'/p' "$work/equiv/in/reference.v" | paste -sd, -)
lib_list=$(for lib in $SYNTH_LIBS; do echo "'$lib'"; done | paste -sd, -)
{
  echo "input_paths:"
  echo "  - ['equiv/in/reference.v', 'equiv/in/reference.v.boxes']"
  echo "  - ['equiv/in/netlist.v', 'equiv/in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: ${EQUIV_WALL:-3600}"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "report_json: 'equiv/report.json'"
  case $clocks in
    *,*) echo "control_rule: off" ;;
  esac
  if [ -d "$work/1_synth/stages" ]; then
    echo "hints: ['1_synth/stages']"
  fi
} > "$work/equiv/job.yaml"

# CHECK
# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused input.
status=0
(cd "$work" && $EQUIV_TOOL --config equiv/job.yaml) > "$work/equiv/eqcheck.log" 2>&1 || status=$?
grep 'Verdict' "$work/equiv/eqcheck.log" || tail -5 "$work/equiv/eqcheck.log"
exit $status
