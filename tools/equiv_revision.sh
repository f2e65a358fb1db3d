#!/bin/sh
set -eu

# Two RTL folders or two netlists of the top, the cut list, the output folder
golden=$1
revised=$2
cuts=$3
folder=$4
level=pwc
wall=${EQUIV_WALL:-1800}
threads=${EQUIV_THREADS:-4}
cpus=${EQUIV_CPUS:-4-7}
tools=$(cd "$(dirname "$0")" && pwd)

# INPUTS
missing=0
for input in "$golden" "$revised" "$cuts"; do
  if [ ! -e "$input" ]; then
    echo "FAIL missing input $input"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  exit 4
fi
if [ -d "$golden" ] && [ -d "$revised" ]; then
  kind=reference
elif [ -f "$golden" ] && [ -f "$revised" ]; then
  kind=netlist
else
  echo "FAIL give two RTL folders or two netlists"
  exit 4
fi

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
work=$(cd -P "$folder" && pwd)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
lib_flags=
for lib in $SYNTH_LIBS; do
  lib_flags="$lib_flags --lib $lib"
done

# REFERENCES
# Both sides are written from their RTL. The revised one is then taken to
# single-bit cells by a plain technology map, with no optimization, because
# the checker reads word cells on the golden side only; an x of its RTL
# becomes 0 there, and the golden's x stays free.
if [ $kind = reference ]; then
  for side in golden revised; do
    eval "rtl=\$$side"
    rtl=$(cd -P "$rtl" && pwd)
    taskset -c "$cpus" $SYNTH_TOOL ref --top $level $lib_flags --blackbox pwc_bank --blackbox pwc_epoch \
      -y "$rtl" --ignore-assertions --remove-port scan_out \
      --findings "$work/in/$side.findings" -o "$work/in/$side.full.v" \
      "$rtl/pwc_pkg.sv" "$rtl/$level.sv" > "$work/out/$side.ref.log" 2>&1 \
      || { echo "FAIL the reference of $side: $work/out/$side.ref.log"; tail -3 "$work/out/$side.ref.log"; exit 4; }
  done
  cp "$work/in/golden.full.v.boxes" "$work/in/boxes.v"
fi

# NETLISTS WITHOUT SCAN OUTPUTS
# The chains differ by placement and are checked by the scan tests, so
# scan_out becomes an inner wire, as in the check against the RTL.
if [ $kind = netlist ]; then
  for side in golden revised; do
    eval "netlist=\$$side"
    LEVEL=$level perl -0pe '
      s/(module\s+$ENV{LEVEL}\s*\([^;]*?)\bscan_out\s*,\s*/$1/s
        or s/(module\s+$ENV{LEVEL}\s*\([^;]*?),\s*scan_out(\s*\))/$1$2/s
        or die "no scan_out port\n";
      s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;/$1wire$2 scan_out;/m
        or die "no scan_out declaration\n";
    ' "$netlist" > "$work/in/$side.full.v" \
      || { echo "FAIL the netlist $netlist has no scan_out port"; exit 4; }
  done
  # The partitions' ports, from the RTL of this tree: a revision of the top
  # leaves them as they are.
  rtl=$(cd "$tools/../rtl" && pwd)
  taskset -c "$cpus" $SYNTH_TOOL ref --top $level $lib_flags --blackbox pwc_bank --blackbox pwc_epoch \
    -y "$rtl" --ignore-assertions --remove-port scan_out -o "$work/in/boxes.full.v" \
    "$rtl/pwc_pkg.sv" "$rtl/$level.sv" > "$work/out/boxes.log" 2>&1 \
    || { echo "FAIL the box ports: $work/out/boxes.log"; exit 4; }
  mv "$work/in/boxes.full.v.boxes" "$work/in/boxes.v"
  rm -f "$work/in/boxes.full.v"
fi

# CUT REGISTERS
python3 "$tools/equiv_cut.py" $kind "$cuts" "$work/in/golden.full.v" "$work/in/golden.v" \
  "$work/in/revised.full.v" "$work/in/revised.cut.v" > "$work/out/cut.log" 2>&1 \
  || { echo "FAIL the cut: $work/out/cut.log"; cat "$work/out/cut.log"; exit 4; }
cat "$work/out/cut.log"

if [ $kind = reference ]; then
  TMPDIR=/tmp taskset -c "$cpus" yosys -q -l "$work/out/map.log" -p "
    read_verilog $work/in/boxes.v
    read_verilog -icells $work/in/revised.cut.v
    hierarchy -top $level
    techmap
    setundef -zero
    write_verilog -noexpr -noattr $work/in/revised.mapped.v" > /dev/null 2>&1 \
    || { echo "FAIL the map of the revised reference: $work/out/map.log"; exit 4; }
  # A single-bit register is bit 0 of its word cell on the golden side.
  perl -pe 's/^(\s*\\\$_\w+\s+)\\?(\S+_reg)\s/$1\\$2\[0\] /' "$work/in/revised.mapped.v" > "$work/in/revised.v"
else
  mv "$work/in/revised.cut.v" "$work/in/revised.v"
fi

# JOB
golden_x=free
if [ $kind = reference ] && grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.findings"; then
  golden_x=dont_care
  echo "the golden RTL leaves these values open, and any value of the revised passes there:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.findings" | head -5
fi
lib_list=$(for lib in $SYNTH_LIBS; do echo "'$lib'"; done | paste -sd, -)
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/boxes.v']"
  echo "  - ['in/revised.v', 'in/boxes.v']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$lib_list]"
  echo "registers: paired"
  if [ $kind = reference ]; then
    echo "coarse_cells: true"
    echo "fine_cells: both"
  fi
  echo "golden_x: $golden_x"
  echo "clock: ['core_clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "max_reported_differences: 64"
  echo "report_json: 'out/report.json'"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused
# input, and the time-out's 124 a run past the wall budget.
status=0
(cd "$work" && timeout $((wall + 300)) taskset -c "$cpus" $EQUIV_TOOL --config job.yaml) \
  > "$work/out/check.log" 2>&1 || status=$?
grep -E 'Verdict|points that differ' "$work/out/check.log" || tail -5 "$work/out/check.log"
if [ $status -eq 124 ]; then
  echo "FAIL no verdict within $((wall + 300)) s"
fi

# UNPAIRED REGISTERS
# A register that nothing compared reads is left out of a pass unseen, so a
# pass counts only with every register paired.
if [ $status -eq 0 ]; then
  unpaired=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["registers"]["unpaired"])' \
    "$work/out/report.json")
  if [ "$unpaired" != "0 0" ]; then
    echo "FAIL registers left unpaired, golden and revised: $unpaired"
    status=1
  fi
fi
exit $status
