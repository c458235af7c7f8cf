#!/bin/sh
# Usage: scripts/run_check.sh NAME COMMAND [ARGUMENT...]
# The log goes to $CHECKS_DIR/NAME/log.txt, build/checks by default. Item
# lines are shown and the closing counts of every step are summed. A command
# that stops without counting a failure, prints no count or runs out of time
# fails as well.
name=$1
shift
dir=${CHECKS_DIR:-build/checks}/$name
mkdir -p "$dir"
timeout "${CHECK_TIMEOUT:-1800}" "$@" > "$dir/log.txt" 2>&1
status=$?

grep -E '^(pass|FAIL|note)  ' "$dir/log.txt"
set -- $(awk '/^[0-9]+ passed, [0-9]+ failed$/ { passed += $1; failed += $3; steps++ }
  END { print passed + 0, failed + 0, steps + 0 }' "$dir/log.txt")
passed=$1
failed=$2
steps=$3

if [ "$steps" -eq 0 ] || [ "$status" -eq 124 ] || { [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; }; then
  tail -n 5 "$dir/log.txt" | sed 's/^/note  /'
  echo "FAIL  $name stopped with status $status after $steps counted steps, see $dir/log.txt"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
