#!/bin/bash
# Clock figures of the top at SS and FF
set -u
cd "$(dirname "$0")/.."
: "${PLACE_LIBS:?the Liberty lists of the top come from make LEVEL=top}"
db=${1:?usage: scripts/clock_report.sh DB [SPEF]}
spef=${2:-}
out=${CLOCK_REPORT_DIR:-build/clock_report}
name=$(basename "$db" .odb)
export THREADS=${CLOCK_REPORT_THREADS:-4}
mkdir -p "$out"

for corner in SS FF; do
    CORNER=$corner DB=$db SPEF=$spef REPORT=$out/${name}_$corner.txt \
        openroad -exit -no_init -no_splash scripts/clock_report.tcl > "$out/${name}_$corner.log" 2>&1 &
done

status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
for corner in SS FF; do
    if [ -s "$out/${name}_$corner.txt" ]; then
        echo "clock report $name $corner: $out/${name}_$corner.txt"
    else
        echo "clock report $name $corner FAIL: see $out/${name}_$corner.log"
        status=1
    fi
done
exit $status
