#!/usr/bin/env bash
# Model check runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/formal}
threads=2
limit=300

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (install the rumur package and a C compiler)"
    exit 1
  fi
done
mkdir -p "$out" || { echo "FAIL: cannot create $out"; exit 1; }
echo "rumur $(rumur --version 2>&1 | head -n 1), output in $out"

failures=0

# Run one case. expect is pass or the text of the property that must fail.
# Further arguments are sed expressions applied to the model first.
run_case() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source=$out/$name.m
  cp "$here/$model.m" "$source"
  local edit
  for edit in "$@"; do
    sed -i "$edit" "$source"
  done
  if [ $# -gt 0 ] && cmp -s "$here/$model.m" "$source"; then
    echo "FAIL $name: edit did not change the model"
    failures=$((failures + 1))
    return
  fi

  echo "---- $name"
  if ! TMPDIR=/tmp rumur --quiet --threads $threads --deadlock-detection "$deadlock" \
        --colour off -o "$out/$name.c" "$source" >"$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur did not generate the verifier"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS rc
  timeout $limit "$out/$name" >"$out/$name.log" 2>&1
  rc=$?
  local took=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: no error, $explored (${took} s)"
    else
      echo "FAIL $name: expected no error, rc $rc"
      grep -E 'failed|read of|error' "$out/$name.log" | grep -v further | head -n 3
      failures=$((failures + 1))
    fi
  else
    if [ $rc -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
      echo "PASS $name: fails as expected on \"$expect\", $explored (${took} s)"
    else
      echo "FAIL $name: expected a failure of \"$expect\", rc $rc"
      grep -E 'failed|read of|error' "$out/$name.log" | grep -v further | head -n 3
      failures=$((failures + 1))
    fi
  fi
}

# Turn one named assertion or invariant off.
off() {
  echo "s/^\\(\\s*\\)\\(assert\\|invariant\\) \"$1\"/\\1\\2 \"$1 (off)\" true |/"
}

# Remove the long outage, which otherwise resets every stuck state.
no_long_outage='/rule "core relock after more than 30 ms"/,/==>/ s/!core_run/!core_run \& false/'

echo "== stripe buffer and frame protocol"
run_case stripe_protocol stripe_protocol stuck pass
run_case stripe_take_priming stripe_protocol stuck "sequencer does not own the opened buffer" \
  's/^  FIX_TAKE : true;/  FIX_TAKE : false;/'
run_case stripe_no_drain stripe_protocol stuck "DMA writes only a receiving buffer" \
  's/^  FIX_DRAIN : true;/  FIX_DRAIN : false;/'
run_case stripe_open_keeps_resume stripe_protocol stuck "RESUME never passes EXPECT" \
  's/^  FIX_OPEN_RESUME : true;/  FIX_OPEN_RESUME : false;/'
run_case stripe_open_keeps_resume_data stripe_protocol stuck "frames written in order" \
  's/^  FIX_OPEN_RESUME : true;/  FIX_OPEN_RESUME : false;/' "$(off 'RESUME never passes EXPECT')"
run_case stripe_no_flush stripe_protocol stuck "RESUME never passes EXPECT" \
  's/^  FIX_FLUSH : true;/  FIX_FLUSH : false;/'
run_case stripe_no_flush_commit stripe_protocol stuck "commit has a receiving stripe" \
  's/^  FIX_FLUSH : true;/  FIX_FLUSH : false;/' "$(off 'RESUME never passes EXPECT')"
run_case stripe_outage_keeps_open stripe_protocol stuck "DMA frame has a receiving buffer" \
  's/^  FIX_OUTAGE_CLOSE : true;/  FIX_OUTAGE_CLOSE : false;/'
run_case stripe_resume_on_accept stripe_protocol stuck "frames written in order" \
  's/^  MUT_RESUME_ON_ACCEPT : false;/  MUT_RESUME_ON_ACCEPT : true;/' \
  "$(off 'GAP holds exactly while RESUME has not passed the highest drop')"
run_case stripe_resume_on_accept_data stripe_protocol stuck \
  "complete, armed or exposed buffers hold their stripe" \
  's/^  MUT_RESUME_ON_ACCEPT : false;/  MUT_RESUME_ON_ACCEPT : true;/' \
  "$(off 'GAP holds exactly while RESUME has not passed the highest drop')" \
  "$(off 'frames written in order')"
run_case stripe_no_long_outage stripe_protocol stuck pass "$no_long_outage"
run_case stripe_close_waits_for_end stripe_protocol stuck \
  'liveness property "every stripe can still be exposed" violated' "$no_long_outage" \
  's/closing & core_run & resume = expect/closing \& core_run \& resume = FRAMES \& resume = expect/'
run_case stripe_trigger_lost stripe_protocol stuck \
  'liveness property "every stripe can still be exposed" violated' \
  's/sq_phase = WAIT$/sq_phase = WAIT \& false/'
run_case stripe_gap_sticky stripe_protocol stuck "GAP holds exactly while RESUME has not passed the highest drop" \
  's/if buf\[rbuf\].state = GAP & !in_gap() then/if false then/'

echo "== tile-cache ring pipeline"
run_case cache_ring cache_ring off pass
run_case ring_lead_plus_one cache_ring off "fill lead within the ring" \
  's/^  MUT_LEAD_PLUS_ONE : false;/  MUT_LEAD_PLUS_ONE : true;/'
run_case ring_lead_plus_one_owner cache_ring off "fill never overwrites a line the slowest lane still needs" \
  's/^  MUT_LEAD_PLUS_ONE : false;/  MUT_LEAD_PLUS_ONE : true;/' "$(off 'fill lead within the ring')"
run_case ring_lead_plus_one_read cache_ring off "lane reads only whole lines of its window" \
  's/^  MUT_LEAD_PLUS_ONE : false;/  MUT_LEAD_PLUS_ONE : true;/' \
  "$(off 'fill never overwrites a line the slowest lane still needs')" "$(off 'fill lead within the ring')"
run_case ring_lane0_oldest cache_ring off "fill never overwrites a line the slowest lane still needs" \
  's/^  MUT_LANE0_OLDEST : false;/  MUT_LANE0_OLDEST : true;/' "$(off 'fill lead within the ring')"
run_case ring_gate_short cache_ring off "lane reads only whole lines of its window" \
  's/return fill >= y + HALF + 1;/return fill >= y + HALF;/'
run_case ring_gate_short_exposure cache_ring off "gate passes only with the window in the ring" \
  's/return fill >= y + HALF + 1;/return fill >= y + HALF;/' \
  "$(off 'lane reads only whole lines of its window')"
run_case ring_gate_long cache_ring off "underrun only when the window is missing" \
  's/return fill >= y + HALF + 1;/return fill >= y + HALF + 2;/'
run_case ring_never_armed cache_ring off 'liveness property "the stripe ends" violated' \
  's/elsif last_done = 1 then/elsif last_done = 2 then/' '/^cover/d'
run_case ring_slow_fill cache_ring off "no underrun while the fill keeps its rate" \
  's/^  STALL_BUDGET : 2;/  STALL_BUDGET : 6;/'

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures case(s) did not give the expected result"
  exit 1
fi
echo "PASS: every case gave the expected result"
