#!/usr/bin/env bash
# ==============================================================================
# run_models.sh : check the Murphi protocol models with rumur
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
src=$root/model/murphi
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# variant MODEL NAME SETTINGS... : copy a model with constants rewritten
variant() {
  local model=$1 name=$2
  shift 2
  cp "$src/$model.m" "$out/$name.m" || return 1
  local setting const value
  for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $const *: *\)[a-z0-9]*;/\1$value;/" "$out/$name.m"
    if ! grep -q "^  $const *: *$value;" "$out/$name.m"; then
      echo "run_models: $model.m has no constant $const" >&2
      return 1
    fi
  done
}

# check NAME EXPECT [PATTERN] : build and run a verifier; EXPECT is pass or fail
check() {
  local name=$1 expect=$2 pattern=${3:-}
  local log=$out/$name.log status result states seconds message
  local count=$threads

  # one thread gives the same shortest counterexample on every run
  [ "$expect" = fail ] && count=1
  if ! rumur --quiet --threads "$count" --output "$out/$name.c" "$out/$name.m" \
       > "$out/$name.rumur.log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.gcc.log" 2>&1; then
    printf '%-34s %-5s %-6s\n' "$name" "$expect" "BUILD" | tee -a "$summary"
    failed=1
    return
  fi

  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* in \([0-9]*\)s\.$/\1/p' "$log" | tail -1)
  seconds=$(sed -n 's/^[[:space:]]*[0-9]* states, .* in \([0-9]*\)s\.$/\1/p' "$log" | tail -1)
  message=$(grep -A2 "error trace for" "$log" | sed -n '3s/^[[:space:]]*//p')
  grep "fired\.$" "$log" > "$out/$name.trace" || true

  result=FAIL
  if [ "$status" -eq 124 ]; then
    result=TIME
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then result=ok; fi
  else
    if [ "$status" -ne 0 ] && [ -n "$message" ] && echo "$message" | grep -Eq "$pattern"; then
      result=ok
    fi
  fi
  [ "$result" = ok ] || failed=1
  printf '%-34s %-5s %-6s %10s states %5ss  %s\n' "$name" "$expect" "$result" \
    "${states:--}" "${seconds:--}" "$message" | tee -a "$summary"
}

# run NAME EXPECT PATTERN MODEL SETTINGS... : one verifier run, always recorded
run() {
  local name=$1 expect=$2 pattern=$3 model=$4
  shift 4
  if variant "$model" "$name" "$@"; then
    check "$name" "$expect" "$pattern"
  else
    printf '%-34s %-5s %-6s\n' "$name" "$expect" "MODEL" | tee -a "$summary"
    failed=1
  fi
}

# ------------------------------------------------------------------------------
# Models as specified, both packer sizes
# ------------------------------------------------------------------------------
for tiles in 1 2; do
  run messages_pack$tiles pass "" cmc_messages PACK_TILES=$tiles
  run pipeline_pack$tiles pass "" cmc_pipeline PACK_TILES=$tiles
done

# ------------------------------------------------------------------------------
# Broken variants and the rules as first written: each must give its
# counterexample
# ------------------------------------------------------------------------------
run messages_no_lock fail "other data|last written value" \
  cmc_messages REQUESTS=2 BAD_NO_LOCK=true
run messages_read_bypass fail "other data|last written value" \
  cmc_messages REQUESTS=2 BAD_READ_BYPASS=true
run messages_flush_early fail "line not cached|before a FLUSH" \
  cmc_messages REQUESTS=2 BAD_FLUSH_EARLY=true
run pipeline_no_inflight fail "one hazard entry per tile|other data" \
  cmc_pipeline REQUESTS=2 BAD_NO_INFLIGHT=true
run pipeline_early_close fail "does not expect|last written value" \
  cmc_pipeline REQUESTS=2 BAD_EARLY_CLOSE=true
run pipeline_join_at_issue fail "does not expect|has closed|been freed" \
  cmc_pipeline REQUESTS=2 JOIN_RECHECK=false
run pipeline_config_no_drain fail "before a FLUSH|line not cached" \
  cmc_pipeline REQUESTS=2 CONFIG_DRAIN=false

if [ "$failed" -ne 0 ]; then
  echo "run_models: FAILED, see $out" >&2
  exit 1
fi
echo "run_models: all models behave as expected"
