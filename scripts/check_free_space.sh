#!/bin/bash
# Free space of a build folder against what a run needs at its peak
# Usage: scripts/check_free_space.sh FOLDER NEEDED_GIB WHAT
# FOLDER is made if it is missing and read through its link. NEEDED_GIB is the measured peak of the
# run WHAT with its margin (Gladewater-SEA specification, Disk room). The check ends with
# exit 1 and a message when the folder's file system has less free space, or when its free space
# cannot be read.
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "FREE SPACE FAIL: usage: $0 FOLDER NEEDED_GIB WHAT"
    exit 1
fi
folder=$1
needed=$2
what=$3
if ! [[ "$needed" =~ ^[0-9]+$ ]]; then
    echo "FREE SPACE FAIL: the room needed for $what is '$needed', not a whole number of GiB"
    exit 1
fi
mkdir -p "$folder" || { echo "FREE SPACE FAIL: cannot make $folder"; exit 1; }
resolved=$(realpath "$folder") || { echo "FREE SPACE FAIL: cannot resolve $folder"; exit 1; }
line=$(df -P -k "$resolved" 2>/dev/null | awk 'NR == 2') || line=""
free_kib=$(awk '{print $4}' <<< "$line")
if ! [[ "$free_kib" =~ ^[0-9]+$ ]]; then
    echo "FREE SPACE FAIL: cannot read the free space of $resolved (df printed '$line')"
    exit 1
fi
free_gib=$((free_kib / 1048576))
if [ "$free_kib" -lt $((needed * 1048576)) ]; then
    echo "FREE SPACE FAIL: $what needs $needed GiB free in $folder ($resolved), which has $free_gib GiB;" \
        "free room there (remove stale build folders) and run again"
    exit 1
fi
echo "free space: $free_gib GiB in $folder ($resolved), $what needs $needed GiB"
