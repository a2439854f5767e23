#!/bin/sh
# flow/stage_times.sh LOGDIR...
# Wall time and peak memory of each stage, from the /usr/bin/time -v files
# (LOG.time) that flow/stage.sh writes beside each stage's log. Fails on a
# missing folder or a time file without both figures.
status=0
printf '%-44s %10s %9s\n' stage 'wall min' 'peak GB'
for dir in "$@"; do
  if [ ! -d "$dir" ]; then
    echo "$dir: no such folder"
    status=1
    continue
  fi
  for file in "$dir"/*.log.time; do
    [ -e "$file" ] || { echo "$dir: no time files"; status=1; break; }
    stage="$dir/$(basename "$file" .log.time)"
    line=$(awk -F': ' '
      /Elapsed \(wall clock\)/ { n = split($2, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i]; wall = s }
      /Maximum resident set size/ { rss = $2 }
      END { if (wall == "" || rss == "") exit 1; printf "%10.1f %9.1f", wall / 60, rss / 1048576 }' "$file") || {
      printf '%-44s %s\n' "$stage" 'no wall time or peak memory in the time file'
      status=1
      continue
    }
    printf '%-44s %s\n' "$stage" "$line"
  done
done
exit $status
