#!/usr/bin/env bash
# Runs the ECO stage (the command given), and runs it again while it ends with exit status 3: the router
# stopped on pins without an access point (DRT-1231), which the stage has added to $ECO_ACCESS_PINS, and
# the next run unroutes their nets before detailed routing. At most five runs; any other status ends it.
set -u
rm -f "$ECO_ACCESS_PINS"
for run in 1 2 3 4 5; do
  "$@"
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  echo "eco_retry: run $run stopped on pins without an access point; $(sort -u "$ECO_ACCESS_PINS" | wc -l) pins listed, running again"
done
echo "eco_retry: five runs stopped on pins without an access point"
exit 1
