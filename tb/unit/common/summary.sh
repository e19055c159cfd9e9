#!/bin/bash
# Prints one line per unit and the pass/fail totals, fails on any failure
out=$1
shift
passed=0
failed=0
for unit in "$@"; do
  line=$(cat "$out/$unit/result" 2>/dev/null)
  case "$line" in
    "PASS")  passed=$((passed + 1)); printf '%-16s PASS\n' "$unit" ;;
    FAIL*)   failed=$((failed + 1)); printf '%-16s %s\n' "$unit" "$line" ;;
    *)       failed=$((failed + 1)); printf '%-16s FAIL no result\n' "$unit" ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
