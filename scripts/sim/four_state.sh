#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail

level=${1:?usage: four_state.sh pob_top|pob_link [REPLACEMENT.sv ...]}
shift
replacements=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD:-build}
case $build_root in /*) ;; *) build_root=$root/$build_root ;; esac
build=${CHECKS_SIM_BUILD:-$build_root/checks_sim}/four_state/$level${FOUR_STATE_TAG:+_$FOUR_STATE_TAG}
limit=${FOUR_STATE_TIMEOUT:-600}

fail() {
  echo "four_state: ERROR $*"
  echo "FOUR-STATE FAIL $level"
  exit 1
}

case $level in
  pob_top) bench=$root/scripts/sim/four_state_top_tb.sv ;;
  pob_link) bench=$root/scripts/sim/four_state_link_tb.sv ;;
  *) fail "unknown level $level" ;;
esac

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
echo "four_state: $(iverilog -V 2>&1 | head -1)"

# collect the sources in compile order
cd "$root"
sources=(rtl/common/pob_pkg.sv)
for file in rtl/common/*.sv rtl/link/*.sv; do
  [ "$file" = rtl/common/pob_pkg.sv ] || sources+=("$file")
done
if [ "$level" = pob_top ]; then
  sources+=(rtl/top/*.sv rtl/macros/*.sv)
fi
sources+=(tb/cells/*.v)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# A replacement file stands in for the RTL file that defines its module.
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "missing replacement $replacement"
  module=$(sed -n -E 's/^\s*module\s+(\w+).*/\1/p' "$replacement" | head -1)
  [ -n "$module" ] || fail "no module in $replacement"
  kept=()
  dropped=""
  for file in "${sources[@]}"; do
    if grep -q -E "^\s*module\s+$module\b" "$file"; then
      dropped=$file
    else
      kept+=("$file")
    fi
  done
  [ -n "$dropped" ] || fail "no RTL file defines $module"
  sources=("${kept[@]}" "$replacement")
  echo "four_state: $replacement stands in for $dropped"
done

rm -rf "$build"
mkdir -p "$build/rtl"

# Copy the sources and rewrite the constructs that Icarus 13 rejects, so
# that the RTL itself stays as it is. Icarus takes a variable index only in
# the last dimension of a packed array, and none in a packed struct's field.
# So a multi-dimensional packed array indexed with loop variables becomes an
# unpacked array (of vectors, or of bytes), its reset to '0 becomes a loop
# over its elements, and a hold entry's fence_lap field indexed by a link is
# read from the hold queue's own copy of that field (head_fence_lap and
# next_fence_lap, assigned from the entries in pob_holdq). An enum assigned
# from a conditional operator gets an explicit cast.
compiled=()
for file in "${sources[@]}"; do
  copy=$build/rtl/$(echo "$file" | tr / _)
  sed -E \
    -e 's/^(\s*)logic \[NUM_LINKS-1:0\]\[NUM_LINKS-1:0\] (beats|loses);/\1logic [NUM_LINKS-1:0] \2 [NUM_LINKS];/' \
    -e 's/^(\s*)logic \[NUM_LINKS-1:0\]\[1:0\]\s+(pushed_counted|popped_counted);/\1logic [1:0] \2 [NUM_LINKS];/' \
    -e 's/^(\s*)logic \[NUM_LINKS-1:0\]\[1:0\]\[7:0\] (lap_count|stale_count);/\1logic [7:0] \2 [NUM_LINKS][2];/' \
    -e "s/^(\s*)(lap_count|stale_count) <= '0;/\1for (int i = 0; i < NUM_LINKS; i++) for (int j = 0; j < 2; j++) \2[i][j] <= '0;/" \
    -e 's/\b(head|next)_entry\.fence_lap\[l\]/\1_fence_lap[l]/g' \
    -e "s/^(\s*\w+: state_next = )([^;]+\?[^;]+);/\1state_t'(\2);/" \
    "$file" > "$copy"
  if ! cmp -s "$file" "$copy"; then
    echo "four_state: rewrote for Icarus: $file"
    diff "$file" "$copy" | sed -n 's/^> /    /p'
  fi
  compiled+=("$copy")
done

# compile
echo "four_state: compiling $level with $(( ${#compiled[@]} + 1 )) files"
echo "four_state: concurrent assertions are left out (-gsupported-assertions)"
if ! iverilog -g2012 -gsupported-assertions -s "$(basename "$bench" .sv)" -o "$build/sim.vvp" \
    "${compiled[@]}" "$bench" > "$build/compile.log" 2>&1; then
  grep -v "constant selects in always_\* processes" "$build/compile.log" | head -20
  fail "iverilog could not compile $level, log in $build/compile.log"
fi

# simulate
echo "four_state: simulating, log in $build/sim.log"
start=$(date +%s)
timeout "$limit" vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
status=$?
grep "^four_state:" "$build/sim.log"
echo "four_state: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation stopped after $limit s"
[ $status -eq 0 ] || fail "vvp exited with status $status"

last=$(grep "^FOUR-STATE" "$build/sim.log" | tail -1)
if [ "$last" = "FOUR-STATE PASS $level" ] && ! grep -q "four_state: ERROR " "$build/sim.log"; then
  echo "FOUR-STATE PASS $level"
  exit 0
fi
echo "FOUR-STATE FAIL $level"
exit 1
