#!/bin/sh
# drt1231_instance.sh LOG
# Prints the instance whose pin the detailed router named in DRT-1231 (a pin
# without an access point) in LOG, the last one if several. Exits with 1 and
# prints nothing when LOG is missing or holds no such line, so that the ECO
# round that called it fails with its own status.
log=$1
[ -f "$log" ] || { echo "drt1231_instance: no log $log" >&2; exit 1; }
instance=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\)\/[^/ ]* does not have access point.*/\1/p' "$log" | tail -n 1)
[ -n "$instance" ] || exit 1
printf '%s\n' "$instance"
