#!/bin/bash
# Peak size of a build folder while a run goes on
# Usage: scripts/watch_disk.sh FOLDER PID LOG [SECONDS]
# Every SECONDS (30 by default) while process PID lives, it writes the folder's size in MiB to LOG,
# and at the end the peak. Sizes are those of du on the resolved folder, so a file written and
# removed between two samples is not seen.
set -uo pipefail
folder=$1
pid=$2
log=$3
step=${4:-30}
peak=0
: > "$log"
while kill -0 "$pid" 2>/dev/null; do
    size=$(du -sm "$(realpath "$folder")" 2>/dev/null | awk '{print $1}')
    size=${size:-0}
    echo "$(date -u +%FT%TZ) $size" >> "$log"
    [ "$size" -gt "$peak" ] && peak=$size
    sleep "$step"
done
echo "peak $peak MiB of $folder while process $pid ran" >> "$log"
