#!/bin/sh
# fails a layout step whose constraints name an object that does not exist, or whose
# exceptions are left empty; the router and the timer only warn about these
log="$1"
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
  echo "$log: a constraint matches nothing" >&2
  exit 1
fi
exit 0
