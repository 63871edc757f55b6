#!/bin/bash
# Overflow after global routing: route_overflow.sh REPORT LOG
# laypnr writes the congestion report of an incremental global route even when that route stored no
# markers, and fills it with the markers of an earlier route (GRT-1279, naming the report). Such a
# report says nothing of the last route. Any other report, or a missing log, counts as overflow.
set -u
report=$1
log=$2

if [ ! -e "$report" ]; then
    echo "route overflow: none (no congestion report)"
    exit 0
fi
if [ ! -r "$log" ]; then
    echo "route overflow: FAIL, the log $log is missing"
    exit 1
fi
if grep -q "GRT-1279.*$(basename "$report"), this route's congestion report, holds those old markers" "$log"; then
    echo "route overflow: none; $report holds an earlier route's markers (GRT-1279)"
    exit 0
fi
echo "route overflow: FAIL, $report holds this route's markers"
exit 1
