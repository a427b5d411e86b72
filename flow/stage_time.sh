#!/usr/bin/env bash
# Runs one build stage and appends a row to the build's table of stage times:
# stage, end time (UTC), wall time in minutes, peak resident memory in GB, threads, exit
# status. The row is written whether the stage passes or fails, and the stage's status
# is returned.
# usage: flow/stage_time.sh TABLE STAGE COMMAND...
set -u
table=$1
stage=$2
shift 2
mkdir -p "$(dirname "$table")"
measure=$(mktemp)
/usr/bin/time -f '%e %M' -o "$measure" "$@"
status=$?
# GNU time writes a line on a non-zero exit ahead of its format; the figures are last
read -r wall peak < <(tail -n 1 "$measure")
rm -f "$measure"
if [[ ! -s $table ]]; then
  echo "stage,end_utc,wall_min,peak_gb,threads,status" > "$table"
fi
if [[ -z ${wall:-} || -z ${peak:-} ]]; then
  echo "stage_time: no measurement for $stage" >&2
  wall=nan
  peak=nan
  [[ $status -eq 0 ]] && status=1
fi
awk -v s="$stage" -v t="$(date -u +%FT%TZ)" -v w="$wall" -v p="$peak" \
    -v n="${PIE_THREADS:-}" -v r="$status" \
    'BEGIN { printf "%s,%s,%.1f,%.1f,%s,%d\n", s, t, w / 60, p / 1048576, n, r }' >> "$table"
exit $status
