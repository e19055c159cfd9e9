#!/bin/sh
# Plant one known fault per check and require the model to catch it.
set -u
mkdir -p "${1:-../build/formal}"
build=$(cd "${1:-../build/formal}" && pwd)
cd "$(dirname "$0")"
failed=0

plant() {
  name=$1 model=$2 expr=$3
  out=$build/mutant_$name
  if ! perl -0pe "$expr" "$model.m" > "$out.m"; then
    echo "$name: could not read $model.m"
    failed=1
    return
  fi
  if cmp -s "$out.m" "$model.m"; then
    echo "$name: the fault did not apply to $model.m"
    failed=1
    return
  fi
  if ! rumur --threads 2 --deadlock-detection off --output "$out.c" "$out.m" > "$out.build.log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$out" "$out.c" -lpthread >> "$out.build.log" 2>&1; then
    echo "$name: did not build, see $out.build.log"
    failed=1
    return
  fi
  timeout 300 "$out" > "$out.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q 'error(s) found' "$out.log"; then
    echo "$name: caught, $(grep -m1 -E 'Assertion failed|failed|violated|undefined' "$out.log" | sed 's/^[[:space:]]*//')"
  else
    echo "$name: NOT caught (exit $status)"
    failed=1
  fi
}

# retrain forgets the credit still held in the FIFO and the pool
plant credit_zeroed_at_retrain update_path \
  's/(  record_accounted := 0;\n  update_accounted := 0;\n)/$1  record_in_use := 0;\n  update_in_use := 0;\n/'

# channel writes an update without waiting for the batches it let in
plant update_ignores_marker update_path \
  's/\n    & forall e: epoch_t do !passed\[c\]\[e\] end//'

# flush finishes with an OPEN still in the record FIFO
plant flush_leaves_records update_path \
  's/  & record_fifo.count = 0 & update_fifo.count = 0\n/  & update_fifo.count = 0\n/'

# SDRAM reset does not count the cleared ENDs as returned
plant sdram_reset_keeps_ends update_path \
  's/          batch\[b\].ends\[c\] := E_BACK;\n          batch\[b\].dropped := true;\n//'

# no forwarding from the write of the previous cycle
plant no_previous_write_forward insert_pipeline \
  's/  if written_last.valid & written_last.group = g then\n    d\[written_last.way\] := written_last.entry;\n  end;\n//'

# a stalled cycle drops the previous-write register
plant stall_clears_forward insert_pipeline \
  's/(      if !stage_w.valid \| link_ready then\n)/      if !(!stage_w.valid | link_ready) then clear_write(written_last); end;\n$1/'

# a stopped scan ends at once instead of clearing
plant stopped_scan_ends insert_pipeline \
  's/rule "scan ends"\n  phase = P_SCAN & forall/rule "scan ends"\n  phase = P_SCAN & scan_stopped | phase = P_SCAN & forall/'

exit $failed
