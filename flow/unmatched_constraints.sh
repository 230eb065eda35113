#!/bin/bash
# Fails when a stage log shows a constraint or query that matched nothing
if grep -E "STA-0(349|351|354|361|363|366|471)" "$1"; then
  echo "$(basename "$1" .log): a constraint matches nothing"
  exit 1
fi
