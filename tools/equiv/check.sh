#!/usr/bin/env bash
# Proves a level's netlist or layout equal to the RTL: check.sh LEVEL NETLIST RUN_DIR
set -o pipefail

[ $# -eq 3 ] || { echo "usage: check.sh LEVEL NETLIST RUN_DIR" >&2; exit 5; }
level=$1
netlist=$(readlink -f "$2")
here=$(cd "$(dirname "$0")" && pwd)
template=$here/$level.yaml

# Exit 1 means a difference, so every failure of this script itself is 3 or above.
for name in EQUIV_LIBS EQUIV_RTL EQUIV_THREADS EQUIV_BUDGET_S; do
  [ -n "${!name}" ] || { echo "equiv: $name is empty" >&2; exit 5; }
done
[ -f "$netlist" ] || { echo "equiv: no netlist $2" >&2; exit 5; }
[ -f "$template" ] || { echo "equiv: no job template for $level" >&2; exit 5; }

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved run folder with every input one folder below.
mkdir -p "$3"
run=$(readlink -f "$3")
cd "$run" || exit 5
rm -rf ref net hints out job.yaml
mkdir -p ref net out

# reference without scan outputs
boxes=()
for box in $EQUIV_BOXES; do
  boxes+=(--blackbox "$box")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  -o ref/$level.v --findings ref/findings.txt $EQUIV_RTL > ref/ref.log 2>&1 || {
  cat ref/ref.log >&2
  exit 4
}

# Under golden_x: free an x of the reference has to match every value, so these
# findings can only fail a check, never pass one.
grep -E '^(x|z|undriven|latch|full_case|parallel_case|async) ' ref/findings.txt | sed 's/^/equiv: reference finding: /'

# netlist copy without scan outputs, from a layout database if need be
source_netlist=$netlist
if [[ $netlist == *.odb ]]; then
  source_netlist=$run/net/layout.v
  EQUIV_ODB=$netlist EQUIV_VERILOG=$source_netlist \
    laypnr -exit -no_splash -threads "$EQUIV_THREADS" "$here/odb_netlist.tcl" > net/layout.log 2>&1 || {
    cat net/layout.log >&2
    exit 5
  }
fi
python3 "$here/remove_ports.py" --top "$level" --port scan_out "$source_netlist" net/$level.v || exit 3

# A flop that a late change claimed keeps its spare's name, which pairs it with no
# register of the RTL: the search then found no relation at all. The copy takes the
# register's name, which only guides the search.
if [ -n "$EQUIV_CLAIMS" ]; then
  python3 "$here/rename_claims.py" --claims "$EQUIV_CLAIMS" net/$level.v || exit 3
fi
rm -f net/layout.v

# synthesis stages that guide the search
hints=
if [ -n "$EQUIV_HINTS" ]; then
  [ -f "$EQUIV_HINTS/hints.lec" ] || { echo "equiv: no stages in $EQUIV_HINTS" >&2; exit 5; }
  source_hints=$(readlink -f "$EQUIV_HINTS")
  cp -al "$source_hints" hints 2>/dev/null || cp -r "$source_hints" hints
  hints="hints: ['hints']"
fi

quoted=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
{
  echo "input_paths:"
  echo "  - ['ref/$level.v', 'ref/$level.v.boxes']"
  echo "  - ['net/$level.v', 'ref/$level.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files: [${quoted%, }]"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
  cat "$template"
} > job.yaml

echo "equiv: $level, $2, in $run"
start=$SECONDS
eqcheck --config job.yaml > out/eqcheck.out 2>&1
status=$?
grep -E 'Verdict|difference|refused|ERROR|error' out/eqcheck.out | tail -n 8
echo "equiv: $level exit $status after $((SECONDS - start)) s"
exit $status
