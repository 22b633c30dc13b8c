#!/bin/sh
# Stops CI when a tool of the flow is not on the PATH.
status=0
for command in gatesyn laypnr eqcheck poppy; do
  if found=$(command -v "$command"); then
    echo "tool: $command $found"
  else
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
