#!/usr/bin/env bash
# ==============================================================
# check_tools.sh
# Fails when a design tool is missing
# ==============================================================

status=0
for command in signoff openroad klayout laypnr gatesyn eqcheck poppy; do
  if ! command -v "$command" > /dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
