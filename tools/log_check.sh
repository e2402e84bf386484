#!/bin/sh
# Fails when a layout log shows a constraint that matched nothing: the timer warns of an
# unknown port, pin, cell, net or clock, or of an exception with an empty list.
status=0
if grep -E 'STA-036[3-9]|STA-047[0-9]|STA-0391' "$@"; then
  echo "a constraint matches nothing in $*"
  status=1
fi
exit $status
