#!/usr/bin/env bash
# Release latency check

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD:-build}
case $build_root in /*) ;; *) build_root=$root/$build_root ;; esac
build=${CHECKS_SIM_BUILD:-$build_root/checks_sim}/release_latency
threads=${CHECKS_SIM_THREADS:-2}
limit=${RELEASE_LATENCY_TIMEOUT:-300}
bench=$root/scripts/sim/release_latency_tb.sv

fail() {
  echo "release_latency: ERROR $*"
  echo "RELEASE-LATENCY FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
echo "release_latency: $(verilator --version)"

# collect the top's sources; the partition is the bench's stand-in
cd "$root"
sources=(rtl/common/pob_pkg.sv)
for file in rtl/common/*.sv rtl/top/*.sv rtl/macros/*.sv tb/cells/*.v; do
  [ "$file" = rtl/common/pob_pkg.sv ] || sources+=("$file")
done
for file in "${sources[@]}" "$bench"; do
  [ -f "$file" ] || fail "missing source $file"
done

# build once for every run, rebuilding when a source is newer
mkdir -p "$build"
binary=$build/obj/Vrelease_latency_tb
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" "$bench" -newer "$binary" | head -1)" ]; then
  echo "release_latency: building pob_top with the partition stand-in, $threads threads"
  rm -rf "$build/obj"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module release_latency_tb -j "$threads" --build-jobs "$threads" -Mdir "$build/obj" \
      "${sources[@]}" "$bench" > "$build/build.log" 2>&1; then
    grep -m 20 -E "%Error|error:" "$build/build.log"
    fail "verilator could not build the bench, log in $build/build.log"
  fi
  echo "release_latency: built in $(( $(date +%s) - start )) s"
fi

# run, with any plusargs (+bound=N) passed on to the bench
tag=$(echo "$*" | tr -cs 'A-Za-z0-9' _ | sed 's/^_//; s/_$//')
log=$build/run${tag:+_$tag}.log
echo "release_latency: running${*:+ with $*}, log in $log"
timeout "$limit" "$binary" "$@" > "$log" 2>&1
status=$?
grep "^release_latency:" "$log"
[ $status -eq 124 ] && fail "run stopped after $limit s"
[ $status -eq 0 ] || fail "bench exited with status $status"

last=$(grep "^RELEASE-LATENCY" "$log" | tail -1)
if [ "$last" = "RELEASE-LATENCY PASS" ] && ! grep -q "release_latency: ERROR" "$log"; then
  echo "RELEASE-LATENCY PASS"
  exit 0
fi
echo "RELEASE-LATENCY FAIL"
exit 1
