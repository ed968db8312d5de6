#!/usr/bin/env bash
# Scan shift simulation through every chain of a placed or routed database
# usage: scripts/scan_shift.sh OUT_DIR DATABASE [SLICE_DATABASE]
# With a top database, the slice database supplies the slices' netlist, so
# that chains 0 to 15 are shifted through the slices too.
set -euo pipefail

out=${1:?usage: scan_shift.sh OUT_DIR DATABASE [SLICE_DATABASE]}
shift
databases=("$@")
[[ ${#databases[@]} -ge 1 ]] || { echo "scan_shift: FAIL, no database given" >&2; exit 1; }
platform=${PLATFORM_DIR:-build/platform}
limit=${SCAN_SHIFT_TIMEOUT:-3600}

fail() {
  echo "scan_shift: FAIL, $*" >&2
  exit 1
}

# Any output of a step is a line this script does not expect.
quiet() {
  local log=$1
  [[ ! -s $log ]] || fail "unparsed line in $log: $(head -n 1 "$log")"
}

# tools and inputs
for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "${databases[@]}" "$platform/lists/lib_tt.txt" macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
    tests/xcheck/ICGx1_ASAP7_75t_R.v tests/scan/saury_scan_tb.sv scripts/scan_shift.tcl scripts/scan_shift.py; do
  [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$out"
start=$(date +%s)

# netlists
netlists=()
for database in "${databases[@]}"; do
  netlist=$out/$(basename "$(dirname "$database")").v
  ODB_IN=$database NETLIST_OUT=$netlist timeout $limit openroad -no_init -no_splash -exit -threads 1 \
    scripts/scan_shift.tcl > "$out/netlist.log" 2>&1 || fail "openroad could not write $netlist, see $out/netlist.log"
  quiet "$out/netlist.log"
  netlists+=("$netlist")
done
top=$(awk '/^module / {print $2; exit}' "${netlists[0]}")
[[ -n $top ]] || fail "no module in ${netlists[0]}"

# Cell models from the kit's Liberty functions. Yosys cannot read the clock
# gates' state tables, so those come from the hand-written model instead.
libraries=$(grep -v '^lib/macro/' "$platform/lists/lib_tt.txt" | sed "s|^|read_liberty -ignore_miss_func $platform/|; s|$|;|")
timeout $limit yosys -q -l "$out/cells.log" -p "$libraries write_verilog -noattr $out/cells.v" \
  > "$out/cells_out.log" 2>&1 || fail "yosys could not read the Liberty, see $out/cells.log"
quiet "$out/cells_out.log"

# The hand-written clock gate model, once for each gate cell that the netlists use
{ grep -oh 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" || true; } | sort -u | while read -r cell; do
  sed "s/ICGx1_ASAP7_75t_R/$cell/g" tests/xcheck/ICGx1_ASAP7_75t_R.v
done > "$out/clock_gates.v"
[[ -s $out/clock_gates.v ]] || fail "no clock gate in the netlists"

# chain table and design instance
python3 scripts/scan_shift.py "$top" "$out" "${netlists[@]}" | tee "$out/chains.log"

# simulation
timeout $limit iverilog -g2012 -s saury_scan_tb -I "$out" -o "$out/sim.vvp" "$out/cells.v" \
  "$out/clock_gates.v" macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
  "${netlists[@]}" tests/scan/saury_scan_tb.sv > "$out/compile.log" 2>&1 || {
  head -n 5 "$out/compile.log" >&2
  fail "iverilog stopped, see $out/compile.log"
}
quiet "$out/compile.log"

status=0
timeout $limit vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "simulation took over $limit s"
while IFS= read -r line; do
  case $line in
    "scan_shift: "*) echo "$line" ;;
    *'$finish called at'* | "FATAL: "* | *"Time: "*) ;;
    *) fail "unparsed simulator line: $line" ;;
  esac
done < "$out/sim.log"
[[ $status -eq 0 ]] || fail "simulation exit $status, see $out/sim.log"
grep -q '^scan_shift: PASS' "$out/sim.log" || fail "no PASS line in $out/sim.log"
echo "scan_shift: $top done in $(( $(date +%s) - start )) s"
