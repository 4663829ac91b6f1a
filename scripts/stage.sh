#!/bin/sh
# Run one build stage with its output in build/logs/NAME.log, and add its wall time to
# build/schedule.csv: scripts/stage.sh NAME THREADS COMMAND...
set -u
name=$1
threads=$2
shift 2
mkdir -p build/logs
start=$(date +%s)
echo "stage $name: started on $threads threads at $(date -u +%H:%M:%S)"
"$@" >build/logs/$name.log 2>&1
status=$?
end=$(date +%s)
echo "$name,$threads,$(date -u -d @$start +%H:%M:%S),$(date -u -d @$end +%H:%M:%S),$((end - start)),$status" >>build/schedule.csv
echo "stage $name: ended with status $status after $((end - start)) s"
exit $status
