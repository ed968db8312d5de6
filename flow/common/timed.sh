#!/bin/sh
# Runs a stage's command and appends its wall time to a log: timed.sh LOG STAGE THREADS COMMAND...
log=$1
stage=$2
threads=$3
shift 3
start=$(date +%s)
"$@"
status=$?
mkdir -p "$(dirname "$log")"
echo "$stage $(( $(date +%s) - start )) s, $threads threads, exit $status" >> "$log"
exit $status
