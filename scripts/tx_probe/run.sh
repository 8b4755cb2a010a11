#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# One variant of the transmit stage probe
# ------------------------------------------------------------------

# run.sh DIR ROUTED GENERATOR-ARGUMENTS...
set -euo pipefail
probe_dir=$1
routed=$2
shift 2
scripts=$(dirname "$0")
mkdir -p "$probe_dir"

python3 "$scripts/tx_probe.py" --out "$probe_dir" "$@"
PROBE_DIR=$probe_dir openroad -exit -no_init -no_splash -threads 1 "$scripts/place.tcl" > "$probe_dir/place.log" 2>&1

passes=0
if [ "$routed" = 1 ]; then
  PROBE_DIR=$probe_dir openroad -exit -no_init -no_splash -threads 2 "$scripts/route.tcl" > "$probe_dir/route.log" 2>&1
  passes="0 1"
fi
for pass in $passes; do
  for corner in SS TT FF; do
    PROBE_DIR=$probe_dir PROBE_CORNER=$corner PROBE_ROUTED=$pass \
      openroad -exit -no_init -no_splash -threads 1 "$scripts/time.tcl" > "$probe_dir/time_${pass}_$corner.log" 2>&1 &
  done
  wait
done

# Six figures per corner and pass, or the variant fails
: > "$probe_dir/edges.txt"
for pass in $passes; do
  for corner in SS TT FF; do
    count=$(grep -c '^EDGE' "$probe_dir/time_${pass}_$corner.log" || true)
    if [ "$count" != 2 ]; then
      echo "FAIL tx_probe: $probe_dir corner $corner pass $pass gave $count edge lines" >&2
      exit 1
    fi
    grep '^EDGE' "$probe_dir/time_${pass}_$corner.log" >> "$probe_dir/edges.txt"
  done
done
cat "$probe_dir/edges.txt"
