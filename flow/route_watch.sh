#!/usr/bin/env bash
# Ends a detailed route whose violation counts have stopped falling.
# Usage: flow/route_watch.sh PID LOG... (the newest LOG is read)
set -u
pid=$1
shift
window=${ROUTE_WATCH_WINDOW:-8}
progress=${ROUTE_WATCH_PROGRESS:-0.95}
period=${ROUTE_WATCH_PERIOD:-60}

# logs of earlier runs are ignored
marker=$(mktemp)
trap 'rm -f "$marker"' EXIT

while kill -0 "$pid" 2>/dev/null; do
  sleep "$period"
  log=$(ls -t "$@" 2>/dev/null | head -n 1)
  [ -n "$log" ] && [ "$log" -nt "$marker" ] || continue

  # passes of the newest detailed_route call in that log
  verdict=$(awk -v window="$window" -v progress="$progress" '
    /Start detail routing/ { passes = 0 }
    /Number of violations = / { counts[++passes] = $NF }
    END {
      if (passes < 2 * window) { print "running"; exit }
      before = counts[1]
      for (i = 2; i <= passes - window; i++) if (counts[i] < before) before = counts[i]
      recent = counts[passes - window + 1]
      for (i = passes - window + 2; i <= passes; i++) if (counts[i] < recent) recent = counts[i]
      if (recent > 0 && recent > progress * before)
        printf "stalled after %d passes: best %d in the last %d against %d before\n", passes, recent, window, before
      else
        print "running"
    }' "$log")

  if [ "${verdict%% *}" = stalled ]; then
    echo "route watch: $log $verdict, so the route is stopped"
    kill -TERM "$pid"
    exit 0
  fi
done
