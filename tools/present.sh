#!/bin/sh
# Fails unless every tool that the landing checks call is on the PATH.
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout tclsh; do
  if command -v "$tool" > /dev/null 2>&1; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing $tool"
    status=1
  fi
done
exit $status
