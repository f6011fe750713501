#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : mutant 108 proof on one lane copy
# ------------------------------------------------------------------------------
# Usage: run.sh COPY OUT_DIR   (COPY: mutant, bad_hold or bad_reload; run from
# the repository root)
set -uo pipefail

copy=${1:?COPY missing}
out=${2:?OUT_DIR missing}
here=$(cd "$(dirname "$0")" && pwd)
yosys=${YOSYS:-yosys}
sby=${SBY:-sby}
limit=${FORMAL_LIMIT:-600}

say()  { echo "$1 mutant108 $copy: $2"; }
fail() { say FAIL "$1"; exit 1; }

for tool in "$yosys" "$sby" python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$out"
"$here/copies.sh" "$out" "$copy" || fail "copies not made"
cd "$out" || fail "no folder $out"

# Proven and total $equiv points of an equivalence log
points() {
  sed -nE 's/^ *Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\1 \2/p' "$1" | head -1 \
    | awk '{ printf "%d of %d points proven", $1, $1 + $2 }'
}

# Runs a tool under the time limit, logging to the named file, and gives its
# exit status and seconds in status and seconds. A time-out fails the run.
run() {
  local log=$1 start
  shift
  start=$SECONDS
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  [ "$status" != 124 ] || fail "$* timed out after $limit s, see $out/$log"
}

# ==============================================================================
# netlist mutant against the patched copy
# ==============================================================================
if [ "$copy" = mutant ]; then
  run elaborate.log "$yosys" -m slang -s elaborate.ys
  [ "$status" = 0 ] || fail "lane not elaborated, see $out/elaborate.log"
  run mutation.txt python3 mutation.py lane.json netlist.json
  [ "$status" = 0 ] || fail "$(tail -1 mutation.txt)"
  run mutation.log "$yosys" -m slang -s mutation.ys
  proven=$(points mutation.log)
  if [ "$status" != 0 ] || ! grep -q 'Equivalence successfully proven' mutation.log; then
    fail "netlist mutant differs from the patched copy ($proven), see $out/mutation.log"
  fi
  say PASS "$(sed 's/^mutation: //' mutation.txt), equal to the patched copy ($proven, $seconds s)"
fi

# ==============================================================================
# lock-step: which registers can leave step
# ==============================================================================
# Only the head entry may stay open, under its own name or one of the wires
# that are just its bits.
head_names=" buf_beat[0] head etop_wide head_flush "

run lockstep.log "$yosys" -m slang -s lockstep.ys
[ "$status" = 0 ] || fail "lock-step pass did not run, see $out/lockstep.log"
open=$(grep 'Unproven \$equiv' lockstep.log | sed -E 's/.*: \\?([^ ]+)_gold .*/\1/' | sort -u | tr '\n' ' ')
proven=$(points lockstep.log)
[ -n "$proven" ] || fail "lock-step pass gave no status, see $out/lockstep.log"
others=""
for name in $open; do
  [[ $head_names == *" $name "* ]] || others="$others $name"
done

if [ "$copy" = bad_reload ]; then
  case " $open " in
    *" r1_beat "*) say PASS "lock-step fails as expected, r1_beat leaves step ($proven, $seconds s)" ;;
    *)              fail "lock-step did not catch the reload, open: $open" ;;
  esac
else
  [ -n "$open" ] && [ -z "$others" ] || fail "lock-step leaves more than the head entry open:$others"
  say PASS "lock-step holds for every register but buf_beat[0] ($proven, $seconds s)"
fi

# ==============================================================================
# head entry: k-induction with the helper invariants
# ==============================================================================
if [ "$copy" != bad_reload ]; then
  run prove.log "$sby" -f mutant108.sby prove
  result=$(cat mutant108_prove/status 2> /dev/null | cut -d' ' -f1)
  failed=$(sed -nE 's/.*failed assertion mutant108_miter\.([a-z_]+) at .* (step [0-9]+)$/\1 at \2/p' prove.log | paste -sd, - | sed "s/,/, /g")
  if [ "$copy" = mutant ]; then
    [ "$result" = PASS ] || fail "head proof ${result:-not run}, ${failed:-no trace}, see $out/prove.log"
    say PASS "head proof closed by k-induction ($seconds s)"
  else
    if [ "$result" = FAIL ] && grep -q 'counterexample trace \[basecase\]' prove.log \
       && [[ $failed == *head_equal* ]]; then
      say PASS "head proof fails as expected in the base case, $failed ($seconds s)"
    else
      fail "head proof ${result:-not run} on a bad copy, ${failed:-no trace}, see $out/prove.log"
    fi
  fi
fi

# ==============================================================================
# outputs of a bad copy: bounded run from zeros
# ==============================================================================
if [ "$copy" != mutant ]; then
  run outputs.log "$sby" -f mutant108.sby outputs
  result=$(cat mutant108_outputs/status 2> /dev/null | cut -d' ' -f1)
  failed=$(sed -nE 's/.*failed assertion mutant108_miter\.([a-z_]+) at .* (step [0-9]+)$/\1 at \2/p' outputs.log | paste -sd, - | sed "s/,/, /g")
  if [ "$result" = FAIL ] && [[ $failed == *outputs_equal* ]]; then
    say PASS "outputs differ as expected, $failed ($seconds s)"
  else
    fail "no output difference found (${result:-not run}), see $out/outputs.log"
  fi
fi
