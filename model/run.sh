#!/bin/bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
limit=300
failures=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$out"
summary="$out/summary.txt"
printf '%-34s %-8s %12s %8s  %s\n' run result states seconds message > "$summary"

# Run one model with constant overrides
# Usage: run NAME SOURCE THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that a broken variant must report.
run() {
  local name=$1 source=$2 threads=$3 expect=$4
  shift 4
  local model="$out/$name.m"
  local log="$out/$name.log"

  # Apply the overrides
  cp "$root/model/$source" "$model"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant:\) .*;\$/\1 $value;/" "$model"
    if ! grep -q "^  $constant: $value;\$" "$model"; then
      echo "model $name: constant $constant not found in $source"
      failures=$((failures + 1))
      return
    fi
  done

  # Generate and compile the verifier
  echo "model $name: generating and compiling ($*)"
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
      --counterexample-trace diff --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: rumur failed, see $out/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
    echo "model $name: compile failed, see $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  # Run the check
  echo "model $name: checking, limit $limit s"
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | grep -Eo '[0-9]+')
  local message
  message=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //')

  # Judge the result
  local result
  if [ "$status" -eq 124 ]; then
    result=timeout
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      result=pass
    else
      result=FAIL
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      result=caught
    else
      result=MISSED
    fi
  fi
  printf '%-34s %-8s %12s %8s  %s\n' "$name" "$result" "${states:-?}" "$seconds" "${message:-}" >> "$summary"
  echo "model $name: $result, ${states:-?} states in $seconds s ${message:+($message)}"
  if [ "$result" != pass ] && [ "$result" != caught ]; then
    echo "model $name: see $log"
    failures=$((failures + 1))
  fi
}

# Message model, two entries and one row
run messages_entries lsu_messages.m 3 pass \
  ENTRY_COUNT=2 ROW_COUNT=1 CORE_RESETS=0
run messages_entries_full_ignored lsu_messages.m 3 pass \
  ENTRY_COUNT=2 ROW_COUNT=1 CORE_RESETS=0 SCHEDULER_OBEYS_FULL=false

# Message model, one entry, two rows and a core reset
run messages_rows lsu_messages.m 3 pass \
  ENTRY_COUNT=1 ROW_COUNT=2 CORE_RESETS=1
run messages_rows_full_ignored lsu_messages.m 3 pass \
  ENTRY_COUNT=1 ROW_COUNT=2 CORE_RESETS=1 SCHEDULER_OBEYS_FULL=false

# Message model, broken rules
run broken_commit_first_slice lsu_messages.m 1 \
  "load returns a value older than its warp's earlier store" \
  ENTRY_COUNT=1 ROW_COUNT=2 CORE_RESETS=1 BANKS_WAIT_FOR_ALL_SLICES=false
run broken_commit_without_write lsu_messages.m 1 \
  "commit for an entry that is not pending" \
  ENTRY_COUNT=1 ROW_COUNT=2 CORE_RESETS=1 BANKS_NEED_WRITE=false
run broken_replay_after_store lsu_messages.m 1 \
  "replayed load returns the value of a younger store of its warp" \
  ENTRY_COUNT=1 ROW_COUNT=2 CORE_RESETS=1 SCHEDULER_REPLAYS_FIRST=false
run broken_reset_keeps_commits lsu_messages.m 1 \
  "commit frees an entry that another store holds" \
  ENTRY_COUNT=1 ROW_COUNT=2 CORE_RESETS=1 BANKS_DROP_COMMITS_ON_RESET=false

# Slice pipeline model
run slice_pipeline lsu_slice_pipeline.m 3 pass

# Slice pipeline model, broken rules
run broken_read_before_sram_stage lsu_slice_pipeline.m 1 \
  "load reads a row set before the store that holds the entry has written it" \
  LOAD_READS_AT_SRAM_STAGE=false
run broken_third_row_dropped lsu_slice_pipeline.m 1 \
  "row set loses a row of its store" \
  OVERFLOW_FROM_THIRD_GROUP=false
run broken_compare_ignores_overflow lsu_slice_pipeline.m 1 \
  "load request issues while an older store of its warp owes its row" \
  COMPARE_USES_OVERFLOW=false

# Report
echo
cat "$summary"
if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: every model passed and every broken variant was caught"
