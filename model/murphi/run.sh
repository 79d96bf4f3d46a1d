#!/usr/bin/env bash
# usage: model/murphi/run.sh [BUILD_DIR]
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
mkdir -p "$build_dir" || exit 1
build_dir=$(cd "$build_dir" && pwd)
time_limit=300
passed=0
failed=0

for tool in rumur cc perl timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# run NAME MODEL THREADS EXPECT [EDIT...]
# EXPECT is "pass" or the message that the run must stop on.
# EDIT is CONST=VALUE for a constant, or OLD@@NEW for one exact line.
run() {
  local name=$1 model=$2 threads=$3 expect=$4
  shift 4
  local source=$build_dir/$name.m
  local log=$build_dir/$name.log
  cp "$model_dir/$model" "$source" || return 1

  local edit count
  for edit in "$@"; do
    if [[ $edit == *@@* ]]; then
      local old=${edit%%@@*} new=${edit#*@@}
      count=$(grep -cxF -- "$old" "$source")
      if [ "$count" != 1 ]; then
        echo "FAIL $name: line '$old' found $count times"
        return 1
      fi
      OLD="$old" NEW="$new" perl -i -pe 'chomp; $_ = $ENV{NEW} if $_ eq $ENV{OLD}; $_ .= "\n"' "$source"
    else
      local constant=${edit%%=*} value=${edit#*=}
      count=$(grep -c "^  $constant: .*;\$" "$source")
      if [ "$count" != 1 ]; then
        echo "FAIL $name: constant $constant found $count times"
        return 1
      fi
      sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$source"
    fi
  done

  rumur --quiet --threads "$threads" --deadlock-detection off \
    --output "$build_dir/$name.c" "$source" > "$log" 2>&1 || {
    echo "FAIL $name: rumur did not translate the model"
    return 1
  }
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1 || {
    echo "FAIL $name: verifier did not compile"
    return 1
  }

  local start=$SECONDS status
  timeout "$time_limit" "$build_dir/$name" >> "$log" 2>&1
  status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc 0-9)

  if [ "$status" = 124 ]; then
    echo "FAIL $name: no result within $time_limit s"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $log"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states states, $elapsed s"
      return 0
    fi
    echo "FAIL $name: $(grep -m1 -A2 'error trace\|violated' "$log" | tr -s '\t\n' '  ')"
    return 1
  fi

  if [ "$status" != 0 ] && grep -qF -- "$expect" "$log"; then
    echo "PASS $name: stops on \"$expect\" after $states states, $elapsed s"
    return 0
  fi
  echo "FAIL $name: expected to stop on \"$expect\""
  return 1
}

check() {
  if run "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# message model
check messages_3 credit_messages.m 4 pass
check messages_4 credit_messages.m 4 pass SLOTS=4 MAX_RESETS=2
check messages_reset_adapter_only credit_messages.m 1 \
  "payload arrived with no credit outstanding" \
  RESET_CLEARS_SWITCH=false CHECK_BALANCE=false
check messages_reset_switch_only credit_messages.m 1 \
  'liveness property "every credit returns to the switch" violated' \
  RESET_CLEARS_ADAPTER=false CHECK_BALANCE=false
check messages_reset_keeps_pulses credit_messages.m 1 \
  "payload arrived with no credit outstanding" \
  RESET_DROPS_PULSES=false CHECK_BALANCE=false
check messages_reset_keeps_payloads credit_messages.m 1 \
  "payload arrived with no credit outstanding" \
  RESET_DROPS_PAYLOADS=false CHECK_BALANCE=false
check messages_no_retire credit_messages.m 1 \
  'invariant "granted credits balance" failed' \
  "  in_use := in_use - 1;@@  in_use := in_use;"

# pipeline model
check pipeline_3 credit_pipeline.m 4 pass
check pipeline_4 credit_pipeline.m 4 pass SLOTS=4
check pipeline_3_beats_3 credit_pipeline.m 4 pass BEATS_MAX=3
check pipeline_switch_reset_late_1 credit_pipeline.m 4 pass \
  SWITCH_RESET_EXTRA=1
check pipeline_switch_reset_late_2 credit_pipeline.m 1 \
  'liveness property "every credit returns to the switch" violated' \
  SWITCH_RESET_EXTRA=2 CHECK_BALANCE=false
check pipeline_record_through_macro credit_pipeline.m 4 \
  'cover "cut-through of a first beat sent right after its header" not hit' \
  RECORD_FROM_HEADER=false
check pipeline_grant_at_pool credit_pipeline.m 1 \
  "grant takes in_use above the pool" \
  "    grant := in_use < pool;@@    grant := in_use <= pool;"
check pipeline_no_retire credit_pipeline.m 1 \
  'invariant "granted credits balance" failed' \
  "      in_use := in_use - 1;@@      in_use := in_use;"
check pipeline_cut_through_early credit_pipeline.m 1 \
  "beat lost, duplicated or out of order" \
  "       bank_write_slot = read_slot & bank_write.index = read_index then@@       bank_write_slot = read_slot then"

# outbound slot model
check outbound_5 outbound_slots.m 4 pass
check outbound_6 outbound_slots.m 4 pass SLOTS=6
check outbound_6_merge_3 outbound_slots.m 4 pass SLOTS=6 MERGE_ENTRIES=3
check outbound_7_merge_4 outbound_slots.m 4 pass SLOTS=7 MERGE_ENTRIES=4
check outbound_released_1 outbound_slots.m 1 \
  "record written over one that sw_tx has not fetched" \
  SLOTS=1 BEATS_MAX=1 HELD_RULE=false
check outbound_released_5 outbound_slots.m 1 \
  "record written over one that sw_tx has not fetched" \
  HELD_RULE=false
check outbound_released_sent outbound_slots.m 1 \
  "payload sent with another payload's record" \
  SLOTS=2 HELD_RULE=false \
  '        error "record written over one that sw_tx has not fetched";@@        store[s].live := false;'
check outbound_write_when_full outbound_slots.m 1 \
  "beat written into a held slot" \
  SLOTS=2 HELD_RULE=false \
  '        error "record written over one that sw_tx has not fetched";@@        store[s].live := false;' \
  "    write_go := staged & !staged_close_only & held < SLOTS & !read_request;@@    write_go := staged & !staged_close_only & !read_request;"
check outbound_limit_plus_2 outbound_slots.m 1 \
  'invariant "closed payloads not freed stay below the slots" failed' \
  "HELD_LIMIT=SLOTS - MERGE_ENTRIES"
check outbound_no_free outbound_slots.m 1 \
  'liveness property "every closed payload reaches the switch" violated' \
  "    slot_free := tx_valid & tx_last & tx_ready;@@    slot_free := false;"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
