#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

level=${1:?usage: scan_shift.sh pob_link|pob_top [--break CHAIN]}
shift
broken_chain=""
if [ "${1:-}" = "--break" ]; then
  broken_chain=${2:?chain to break}
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD:-build}
case $build_root in /*) ;; *) build_root=$root/$build_root ;; esac
build=${CHECKS_SIM_BUILD:-$build_root/checks_sim}/scan_shift/$level${broken_chain:+_break$broken_chain}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
limit=${SCAN_SHIFT_TIMEOUT:-3600}
chains=$root/scripts/sim/scan_chains.py

fail() {
  echo "scan_shift: ERROR $*"
  echo "SCAN-SHIFT FAIL $level"
  exit 1
}

case $level in
  pob_link|pob_top) ;;
  *) fail "unknown level $level" ;;
esac
for tool in openroad yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Write a database as a netlist, and say whether it holds stitched chains.
# A swapped but unstitched netlist still has the scan_tie_* cells on SI.
netlist_of() {
  local source=$1 out=$2
  case $source in
    *.v) cp "$source" "$out" ;;
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out" > "$out.tcl"
      openroad -no_init -no_splash -threads 1 -exit "$out.tcl" > "$out.log" 2>&1 || return 2
      ;;
    *) return 2 ;;
  esac
  grep -q "SDFH" "$out" && ! grep -q "scan_tie_" "$out"
}

# Take the latest stage of a level's flow whose netlist has chains: the final
# netlist when there is one, else the placed or stitched database. A stage
# older than the level's stitched database is left from an earlier run.
find_netlist() {
  local level_dir=$1 out=$2 stitched=$1/stitched.odb candidate
  for candidate in final.v final.odb routed.odb grouted.odb hold.odb cts.odb placed.odb stitched.odb; do
    candidate=$level_dir/$candidate
    [ -f "$candidate" ] || continue
    if [ -f "$stitched" ] && [ "$candidate" -ot "$stitched" ]; then
      echo "scan_shift: $candidate is older than $stitched, left out" >&2
      continue
    fi
    netlist_of "$candidate" "$out"
    case $? in
      0) echo "$candidate"; return 0 ;;
      1) echo "scan_shift: $candidate has no stitched chains, left out" >&2 ;;
      *) echo "scan_shift: ERROR $candidate could not be written as a netlist, log in $out.log" >&2; return 1 ;;
    esac
  done
  return 1
}

# netlists
# SCAN_NETLIST, and SCAN_LINK_NETLIST at the top, name a netlist or database
# in place of the flow's.
netlists=()
link_netlist=$build/pob_link.v
link_source=${SCAN_LINK_NETLIST:-}
[ "$level" = pob_link ] && link_source=${SCAN_NETLIST:-}
if [ -n "$link_source" ]; then
  source=$link_source
  netlist_of "$source" "$link_netlist" || fail "$source has no stitched scan chains"
else
  source=$(find_netlist "$build_root/pob_link" "$link_netlist") || fail "no stitched netlist of pob_link under $build_root/pob_link"
fi
echo "scan_shift: pob_link netlist from $source ($(date -r "$source" '+%F %T'))"
netlists+=("$link_netlist")
if [ "$level" = pob_top ]; then
  top_netlist=$build/pob_top.v
  if [ -n "${SCAN_NETLIST:-}" ]; then
    source=$SCAN_NETLIST
    netlist_of "$source" "$top_netlist" || fail "$source has no stitched scan chains"
  else
    source=$(find_netlist "$build_root/pob_top" "$top_netlist") || fail "no stitched netlist of pob_top under $build_root/pob_top"
  fi
  echo "scan_shift: pob_top netlist from $source ($(date -r "$source" '+%F %T'))"
  netlists=("$top_netlist" "${netlists[@]}")
fi

# cell models from the kit's typical Liberty, for every threshold in the netlists
libs=()
for tag in $(grep -ohE "_ASAP7_75t_(L|R|SL)\b" "${netlists[@]}" | sort -u | sed 's/.*_//'); do
  case $tag in L) vt=LVT ;; R) vt=RVT ;; SL) vt=SLVT ;; esac
  for group in SEQ INVBUF SIMPLE AO OA; do
    lib=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$lib" ] || fail "no $group $vt Liberty in $flow_home/platforms/asap7/lib/NLDM"
    libs+=("$lib")
  done
done
[ ${#libs[@]} -gt 0 ] || fail "no ASAP7 cells in the netlists"
echo "scan_shift: cell models from ${#libs[@]} Liberty files of the kit"
yosys -q -l "$build/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty files, log in $build/cells.log"

# Liberty leaves out the clock gates, so each one in the netlists gets the
# project's ICGx1 model under its own name.
models=("$build/cells.v")
for master in $(grep -ohE "\bICG\w+_ASAP7_75t_\w+" "${netlists[@]}" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$master/" tb/cells/ICGx1_ASAP7_75t_L.v > "$build/$master.v"
  models+=("$build/$master.v")
done
if [ "$level" = pob_top ]; then
  models+=(rtl/macros/*.sv)
fi

# trace the chains
top=$level
echo "scan_shift: tracing the chains of $top"
python3 "$chains" trace --top "$top" $(printf -- '--netlist %s ' "${netlists[@]}") \
  $(printf -- '--models %s ' "${models[@]}") --out "$build/chains.json"
traced=$?
if [ -f "$build_root/$level/reports/scan_chains.rpt" ] && [ "$level" = pob_link ]; then
  echo "scan_shift: the flow's chain report, for comparison:"
  sed 's/^/    /' "$build_root/$level/reports/scan_chains.rpt"
fi
[ $traced -eq 0 ] || fail "the chains of $level do not trace from scan_out to scan_in"

# With --break, the middle flip-flop of one chain gets an open scan input in a
# copy of the netlist, and the copy is simulated against the chains traced in
# the original, so the simulation must fail on that chain.
simulated=("${netlists[@]}")
if [ -n "$broken_chain" ]; then
  target=${netlists[0]}
  python3 "$chains" break --netlist "$target" --flops "$build/chains_flops.txt" --chain "$broken_chain" \
    --out "$build/broken.v" || fail "could not break chain $broken_chain"
  simulated[0]=$build/broken.v
  echo "scan_shift: tracing the broken copy"
  python3 "$chains" trace --top "$top" $(printf -- '--netlist %s ' "${simulated[@]}") \
    $(printf -- '--models %s ' "${models[@]}") --out "$build/broken_chains.json"
fi

# write the bench
# The partition's core_clk comes from the top's test multiplexer, so at this
# level it carries scan_clk in shift.
scan_clocks=()
[ "$level" = pob_link ] && scan_clocks=(--scan-clock core_clk)
python3 "$chains" bench --chains "$build/chains.json" "${scan_clocks[@]}" --out "$build/scan_shift_tb.sv" \
  || fail "could not write the bench"

# simulate
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -s scan_shift_tb -o "$build/sim.vvp" "${models[@]}" "$build/chains_stubs.v" \
    "${simulated[@]}" "$build/scan_shift_tb.sv" > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  fail "iverilog could not compile the netlist, log in $build/compile.log"
fi
echo "scan_shift: simulating, log in $build/sim.log"
start=$(date +%s)
timeout "$limit" vvp -n "$build/sim.vvp" 2>&1 | tee "$build/sim.log" | grep --line-buffered "^scan_shift:"
status=${PIPESTATUS[0]}
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"
[ "$status" -eq 124 ] && fail "simulation stopped after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"

if [ "$(grep '^SCAN-SHIFT' "$build/sim.log" | tail -1)" = "SCAN-SHIFT PASS" ] && [ -z "$broken_chain" ]; then
  echo "SCAN-SHIFT PASS $level"
  exit 0
fi
echo "SCAN-SHIFT FAIL $level"
exit 1
