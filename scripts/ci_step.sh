#!/bin/sh
# CI step with its own log and times
set -u

name=$1
shift

# Only show the commands under make -n
# The first word of MAKEFLAGS holds the one-letter options.
flags=${MAKEFLAGS:-}
case "${flags%% *}" in
  -*) ;;
  *n*) exec "$@" ;;
esac

mkdir -p build/ci
log=build/ci/$name.log
times=build/ci/times.txt

# Run the step into its log
start=$(date +%s)
echo "$name: started, log in $log"
status=0
"$@" > "$log" 2>&1 || status=$?
end=$(date +%s)
seconds=$((end - start))
if [ "$status" -eq 0 ]; then
  result=pass
else
  result="FAIL (exit $status)"
fi

# Record the times and print the log
# Steps can end in the same second, so both are written under a lock to keep their lines whole.
(
  flock 9
  [ -s "$times" ] || printf '%-15s %-20s %-20s %7s  %s\n' step start end seconds result > "$times"
  printf '%-15s %-20s %-20s %7d  %s\n' "$name" "$(date -u -d "@$start" +%FT%TZ)" \
    "$(date -u -d "@$end" +%FT%TZ)" "$seconds" "$result" >> "$times"
  if [ "$status" -eq 0 ]; then
    echo "$name: passed in $seconds s"
    sed 's/^/  /' "$log"
  else
    echo "$name: FAILED after $seconds s (exit $status), last lines of $log:"
    tail -40 "$log" | sed 's/^/  /'
  fi
) 9>> build/ci/lock

exit "$status"
