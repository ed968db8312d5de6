#!/usr/bin/env bash
# Clock insertion and skew of one routed level at SS and TT, and the transitions and power of its
# clock network
# usage: scripts/clock_report.sh OUT_DIR DATABASE SPEF SDC [BLOCK_LIB]
# In SPEF and BLOCK_LIB, {corner} stands for the corner (SS or TT) and {vt} for it in lower case.
# BLOCK_LIB is the Liberty view of a hardened block inside the level (the slice in saury_top).
set -euo pipefail

out=${1:?usage: clock_report.sh OUT_DIR DATABASE SPEF SDC [BLOCK_LIB]}
database=${2:?usage: clock_report.sh OUT_DIR DATABASE SPEF SDC [BLOCK_LIB]}
spef=${3:?usage: clock_report.sh OUT_DIR DATABASE SPEF SDC [BLOCK_LIB]}
sdc=${4:?usage: clock_report.sh OUT_DIR DATABASE SPEF SDC [BLOCK_LIB]}
block_lib=${5:-}
platform=${PLATFORM_DIR:-build/platform}
corners=${CLOCK_CORNERS:-SS TT}
limit=${CLOCK_REPORT_TIMEOUT:-900}

fail() {
  echo "clock_report: FAIL, $*" >&2
  exit 1
}

corner_path() {
  local path=${1//\{corner\}/$2}
  echo "${path//\{vt\}/${2,,}}"
}

# tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$database" "$sdc" scripts/clock_report.tcl; do
  [[ -f $file ]] || fail "missing $file"
done
for corner in $corners; do
  for file in "$(corner_path "$spef" $corner)" "$platform/lists/lib_${corner,,}.txt" \
      ${block_lib:+"$(corner_path "$block_lib" $corner)"}; do
    [[ -f $file ]] || fail "missing $file (corner $corner)"
  done
done
mkdir -p "$out"
name=$(basename "$(dirname "$database")")

rows=()
networks=()
notes=()
for corner in $corners; do
  libs=$out/${name}_$corner.libs
  sed "s|^|$platform/|" "$platform/lists/lib_${corner,,}.txt" > "$libs"
  [[ -z $block_lib ]] || corner_path "$block_lib" $corner >> "$libs"

  log=$out/${name}_$corner.log
  status=0
  ODB_IN=$database SPEF=$(corner_path "$spef" $corner) LIBS=$libs SDC=$sdc CORNER=$corner \
    BLOCK_LIB=${block_lib:+$(corner_path "$block_lib" $corner)} \
    POWER_REPORT=$out/${name}_$corner.power \
    timeout $limit openroad -no_init -no_splash -exit -threads 1 scripts/clock_report.tcl > "$log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || fail "openroad took over $limit s at $corner, see $log"

  # The kit's Liberty warns of timing groups on output pins, and the SDC's
  # asynchronous clocks share no period. Any other line is unexpected.
  while IFS= read -r line; do
    case $line in
      "clock_report: result "*) rows+=("${line#clock_report: result }") ;;
      "clock_report: network "*) networks+=("${line#clock_report: network }") ;;
      "clock_report: "*" memory clock pins, left out of the register rows") notes+=("${line#clock_report: }") ;;
      "clock_report: done") ;;
      "clock_report: FAIL"*) fail "${line#clock_report: FAIL, }" ;;
      *"STA-1212"*"timing group from output port.") ;;
      *) fail "unparsed line in $log: $line" ;;
    esac
  done < "$log"
  [[ $status -eq 0 ]] || fail "openroad exit $status at $corner, see $log"
  grep -q '^clock_report: done$' "$log" || fail "no result at $corner in $log"
done

{
  echo "clock arrival at the registers of $database (ps), skew is the spread of each register's mean of early and late"
  printf '%-12s %-6s %-10s %9s %9s %9s %8s %6s\n' level corner clock registers early_min late_max mean skew
  for row in "${rows[@]}"; do
    printf '%-12s %-6s %-10s %9s %9s %9s %8s %6s\n' $row
  done
  for note in "${notes[@]}"; do
    echo "$note"
  done
  echo
  echo "transitions at every pin of the clock network (ps), and the network's power (mW)"
  printf '%-12s %-6s %6s %7s %-44s %5s %6s %7s\n' level corner pins worst at over limit power
  for row in "${networks[@]}"; do
    printf '%-12s %-6s %6s %7s %-44s %5s %6s %7s\n' $row
  done
} | tee "$out/$name.txt"

# Every pin of the clock network is held to the registers' clock-pin limit at TT.
for row in "${networks[@]}"; do
  read -r level corner pins worst at over limit power <<< "$row"
  if [[ $corner == TT && $over -gt 0 ]]; then
    fail "$over clock network pins of $level over $limit ps at TT, the worst $worst ps at $at"
  fi
done
