#!/usr/bin/env bash
# Four-state reset check of the saury_top RTL in Icarus
set -euo pipefail

out=${1:-build/own_checks/xcheck}
limit=${XCHECK_TIMEOUT:-300}

fail() {
  echo "xcheck: FAIL, $*" >&2
  exit 1
}

# tools and sources
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

sources=(rtl/saury_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/saury_pkg.sv ]] || sources+=("$file")
done
sources+=(macros/fakeram_256x64.v macros/fakeregfile_128x64.v
  tests/xcheck/ICGx1_ASAP7_75t_R.v tests/xcheck/saury_xcheck_tb.sv)
for file in rtl/saury_top.sv "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$out"
start=$(date +%s)

# compile
# Icarus reports every part-select read in an always_comb as a "sorry" and
# then makes the process sensitive to the whole vector, which is only slower.
# It also warns that the queues' immediate assertions in always_ff cannot be
# synthesized. They still run in simulation.
if ! timeout $limit iverilog -g2012 -s saury_xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" \
    > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log" >&2
  fail "iverilog stopped (exit or time-out), see $out/compile.log"
fi
unexpected=$(grep -v -m 1 -e 'sorry: constant selects in always_\* processes are not fully supported' \
  -e 'warning: System task (\$error) cannot be synthesized in an always_ff process\.$' "$out/compile.log" || true)
[[ -z $unexpected ]] || fail "unparsed compiler line: $unexpected"

# simulate
status=0
timeout $limit vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "simulation took over $limit s"

# Every line must be one of the bench's own or the simulator's end lines.
while IFS= read -r line; do
  case $line in
    "xcheck: "*) echo "$line" ;;
    *'$finish called at'* | "FATAL: "* | *"Time: "*) ;;
    *) fail "unparsed simulator line: $line" ;;
  esac
done < "$out/sim.log"

[[ $status -eq 0 ]] || fail "simulation exit $status, see $out/sim.log"
grep -q '^xcheck: PASS' "$out/sim.log" || fail "no PASS line in $out/sim.log"
echo "xcheck: done in $(( $(date +%s) - start )) s"
