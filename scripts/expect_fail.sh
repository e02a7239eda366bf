#!/bin/sh
# passes only when COMMAND fails and its output matches PATTERN, so that a crash for another reason is not taken as the expected failure
log=$1
pattern=$2
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "expected a failure: $*"
  exit 1
fi
if ! grep -E -q "$pattern" "$log"; then
  echo "failed without '$pattern' (see $log):"
  tail -5 "$log"
  exit 1
fi
echo "failed as expected: $(grep -E -m1 "$pattern" "$log")"
