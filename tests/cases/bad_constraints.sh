#!/usr/bin/env bash
# ------------------------------------------------------------------
# bad_constraints.sh
# Func SDC with unbounded outputs and a dead name
# ------------------------------------------------------------------

# Writes a copy of the func SDC in which the data-bank outputs lose their
# output delays and one exception names a port that does not exist. The
# CI checks must reject it on both counts.
set -euo pipefail
source_sdc=$1
broken_sdc=$2

sed -e '/set_output_delay .*\$bank_outputs/d' "$source_sdc" > "$broken_sdc"
grep -q 'bank_outputs' "$source_sdc" || { echo "no data-bank outputs in $source_sdc"; exit 1; }

cat >> "$broken_sdc" <<'SDC'
# dead name
set_false_path -to [get_ports no_such_port]
SDC
