#!/bin/sh
# eco/route_retry.sh DATABASE COPY COMMAND...
# Runs a route stage on DATABASE. When the detailed router stops on
# DRT-1231 (a pin without an access point, on a net that kept its wire),
# the nets of the pins that it names lose their wires in COPY, a copy of
# DATABASE (eco/free_pins.tcl), and the stage runs again from the start on
# that copy, at most three times. A retry inside the stopped session does
# not serve: the router keeps what the stopped pass had done, and in a
# trial the retry ended with the 46 markers of that pass unrepaired.
set -u
database=$1
copy=$2
shift 2
pins=$copy.pins
rm -f "$pins" "$copy"
input=$database
attempt=0
while :; do
  output=$copy.attempt$attempt.log
  { DATABASE=$input "$@"; echo $? > "$copy.status"; } 2>&1 | tee "$output"
  status=$(cat "$copy.status")
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$output")
  if [ -z "$found" ] || [ $attempt -ge 3 ]; then
    exit "$status"
  fi
  printf '%s\n' "$found" >> "$pins"
  attempt=$((attempt + 1))
  echo "route_retry: DRT-1231 on $(printf '%s\n' "$found" | wc -l) pins; attempt $attempt on $copy with their nets unrouted"
  if ! DATABASE=$database PINS=$pins OUT=$copy openroad -no_init -exit "$(dirname "$0")/free_pins.tcl"; then
    exit 1
  fi
  input=$copy
done
