#!/usr/bin/env bash
# Runs every CI step, each to its end, and fails if any step failed that tb/pending does not list.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci/logs
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status "$log_dir/memory.txt"
passed=0
failed=0
open=0
failures=()

# SCHEDULE
# Six lanes run side by side within 15 cores and 48 GiB. Each lane runs its steps in order and waits
# for a step of another lane only where it reads that step's results. Threads are pinned below.
#
#   lane     steps                                              threads      peak GB
#   layout   synth-ldpc_dec beside synth-llr_cond               4 + 4        0.6 + 0.5
#            flow-ldpc_dec beside flow-llr_cond                 4 + 4 (1)    2.5 + 1.6
#            synth-ibanda, flow-ibanda                          4 (1)        1.8
#            flat-timing                                        4            4.1
#   proofs   after both partition flows:
#            equiv-ldpc_dec, equiv-llr_cond                     4            2.2, 1.3
#            early-ldpc_dec beside early-llr_cond               2 + 2        2.3 + 1.5
#            check-clock-gating, equiv-ibanda, then             1, 4, 2      0.1, 0.8, 1.3
#            early-ibanda after flow-ibanda
#   checks   after both partition flows: check-route-ldpc_dec,  1            0.8
#            check-route-llr_cond, gds-repeat
#            after flow-ibanda: check-route-ibanda, sim-cases,  2            1.7
#            sim-checks, the six layout checks (2),
#            then final-flow and final-bench                    4 (1), 2     2.5, 1.0
#   resets   mend-bench, mend-bench-before, pin-bench-before,   2            0.5 (4)
#            then after final-bench: final-mend-bench,
#            final-mend-bench-before, final-pin-bench-before
#   benches  bench-ibanda, bench-ldpc_dec, bench-llr_cond       2            2.7
#            model-test, check-codes, top-logic-test,           2            0.3
#            check-cases, lanes, throughput
#   mutants  mutants-ibanda                                     4            34 (3)
#            then mutants-ldpc_dec beside mutants-llr_cond      4 + 4        21 + 19 (3)
#
# (1) Detailed routing takes 8 threads for about 10 s a level.
# (2) These reach the layouts through the stage checksums. Two make runs that rewrite the same checksum
#     file at once can leave it corrupt, so they run one at a time and after every flow.
# (3) Estimates from the mutant checks of the sign-off runs on the layouts of 63653de. The netlist builds
#     that start together in a mutant run are summed as if they peaked together (three of 11 to 12 GB at
#     the top). The rest of a run was not measured.
# (4) Measured on one run of release 1.3's patched benches, which held reset_phases, beside other work.
#
# The flows and flat timing were read from the stage logs of those layouts, sim-checks from an earlier
# build log, equivalence from its reports, and the rest was measured on one step alone on two cores
# (bench-llr_cond for the benches). At most 15 threads run at once, apart from the routing bursts, and
# at most about 43 GB, while mutants-ibanda runs beside the top's flow, the early checks and a bench.
# The mutant runs bound the whole run at about 40 minutes (estimate), so the top's run starts first.
# memory.txt keeps the memory in use every 10 s, so that a real run can check these figures.
synthesis=(SYNTH_THREADS=4)
layout=(PNR_THREADS=4 ROUTE_THREADS=8)
proofs=(EQUIV_THREADS=4)
checks=(SIM_THREADS=2 PNR_THREADS=2)
benches=(SIM_THREADS=2)

# STEPS
# A step leaves its exit status, start and end time beside its log. They are reported once every lane
# has ended.
step() {
  local name=$1
  shift
  local begin status
  begin=$(date +%s)
  "$@" > "$log_dir/$name.log" 2>&1
  status=$?
  echo "$status $begin $(date +%s)" > "$log_dir/$name.status"
  echo "$(date +%T)  ended $name ($status)"
}

after() {
  local name
  for name in "$@"; do
    until [ -e "$log_dir/$name.status" ]; do
      sleep 2
    done
  done
}

# A failed step whose name is a key of tb/pending is open, not failed.
pending() {
  grep -q "^$1[[:space:]]" tb/pending 2>/dev/null
}

# LANES
layout_lane() {
  step synth-ldpc_dec make "${synthesis[@]}" synth-ldpc_dec &
  step synth-llr_cond make "${synthesis[@]}" synth-llr_cond &
  wait
  step flow-ldpc_dec make "${layout[@]}" final-ldpc_dec gds-ldpc_dec views-ldpc_dec &
  step flow-llr_cond make "${layout[@]}" final-llr_cond gds-llr_cond views-llr_cond &
  wait
  step synth-ibanda make "${synthesis[@]}" synth-ibanda
  step flow-ibanda make "${layout[@]}" final-ibanda gds-ibanda
  step flat-timing make "${layout[@]}" flat-timing
}

proof_lane() {
  after flow-ldpc_dec flow-llr_cond
  step equiv-ldpc_dec make "${proofs[@]}" equiv-ldpc_dec
  step equiv-llr_cond make "${proofs[@]}" equiv-llr_cond
  step early-ldpc_dec make early-ldpc_dec &
  step early-llr_cond make early-llr_cond &
  wait
  after synth-ibanda
  step check-clock-gating make check-clock-gating
  step equiv-ibanda make "${proofs[@]}" equiv-ibanda
  after flow-ibanda
  step early-ibanda make early-ibanda
}

check_lane() {
  after flow-ldpc_dec flow-llr_cond
  step check-route-ldpc_dec make check-route-ldpc_dec
  step check-route-llr_cond make check-route-llr_cond
  step gds-repeat make check-gds-repeat-llr_cond
  after flow-ibanda
  step check-route-ibanda make check-route-ibanda
  step sim-cases make "${checks[@]}" sim-cases
  step sim-checks make "${checks[@]}" sim-checks
  for check in check-floorplan check-utilization check-utilization-band check-slvt check-channels check-final; do
    step "$check" make "$check"
  done
  # The final revision reads the base layouts through the same checksums and writes one patched copy, so
  # its flow and its benches follow every other make of the layouts, one after the other.
  after flat-timing
  step final-flow make "${layout[@]}" final-flow
  step final-bench make "${benches[@]}" final-bench
}

# The reset and shift runs of the top bench, with the reset trees' delays modelled, need no layout. The
# final revision's copy is written by final-flow and read by final-bench, so its runs follow them.
reset_lane() {
  step mend-bench make "${benches[@]}" mend-bench
  step mend-bench-before make "${benches[@]}" mend-bench-before
  step pin-bench-before make "${benches[@]}" pin-bench-before
  after final-bench
  step final-mend-bench make "${benches[@]}" final-mend-bench
  step final-mend-bench-before make "${benches[@]}" final-mend-bench-before
  step final-pin-bench-before make "${benches[@]}" final-pin-bench-before
}

bench_lane() {
  for level in ibanda ldpc_dec llr_cond; do
    step "bench-$level" make "bench-$level"
  done
  step model-test make "${benches[@]}" model-test
  step check-codes make check-codes
  step top-logic-test make "${benches[@]}" top-logic-test
  step cond-reset-test make "${benches[@]}" cond-reset-test
  step chain-fields-test make "${benches[@]}" chain-fields-test
  step check-cases make check-cases
  step lanes make "${benches[@]}" lanes
  step throughput make "${benches[@]}" -f tb/throughput.mk throughput
}

# A partition's mutant run beside the top's would pass 48 GiB at their estimated peaks, so both follow it.
mutant_lane() {
  step mutants-ibanda make mutants-ibanda
  step mutants-ldpc_dec make mutants-ldpc_dec &
  step mutants-llr_cond make mutants-llr_cond &
  wait
}

# DISK
# A full disk fails the steps that happen to write at that moment, each with a message of its own (a
# truncated netlist that no longer parses, a compiler that cannot write, a router that exits 1), so the
# run first checks that the build folder's file system has room for it. CI_DISK_GB is the need: a run in
# a clean clone at commit 9654981 took at most 14.4 GB of the free space (79.4 GB at the start, at least
# 65.0 GB at 1,632 s), and the need is about twice that.
CI_DISK_GB=${CI_DISK_GB:-30}
free_gb() {
  df -P -k build/ | awk 'NR == 2 { printf "%.1f", $4 / 1048576 }'
}
free_now=$(free_gb)
if [ -z "$free_now" ]; then
  echo "CI FAIL: the free space of the build folder's file system could not be read"
  exit 1
fi
if awk -v free="$free_now" -v need="$CI_DISK_GB" 'BEGIN { exit !(free < need) }'; then
  echo "CI FAIL: $free_now GB free for build/, and a run needs $CI_DISK_GB GB; no step was started"
  exit 1
fi
echo "$free_now GB free for build/ at the start, $CI_DISK_GB GB needed"

# MEMORY AND DISK IN USE
# Each sample: seconds since the start, GB of memory in use, GB free for build/.
sample_memory() {
  while true; do
    awk -v time=$SECONDS -v disk="$(free_gb)" '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { free = $2 }
      END { printf "%d %.1f %s\n", time, (total - free) / 1048576, disk }' /proc/meminfo >> "$log_dir/memory.txt"
    sleep 10
  done
}

# RUN
sample_memory &
sampler=$!
lane_jobs=()
for lane in layout_lane proof_lane check_lane bench_lane mutant_lane reset_lane; do
  "$lane" &
  lane_jobs+=($!)
done
wait "${lane_jobs[@]}"
kill "$sampler"

# REPORT
# A step that left no status did not run, and fails.
steps=(synth-ldpc_dec synth-llr_cond flow-ldpc_dec flow-llr_cond synth-ibanda flow-ibanda flat-timing final-flow
       final-bench mend-bench mend-bench-before pin-bench-before final-mend-bench final-mend-bench-before
       final-pin-bench-before
       equiv-ldpc_dec equiv-llr_cond early-ldpc_dec early-llr_cond check-clock-gating equiv-ibanda early-ibanda
       check-route-ldpc_dec check-route-llr_cond gds-repeat check-route-ibanda sim-cases sim-checks
       check-floorplan check-utilization check-utilization-band check-slvt check-channels check-final
       bench-ibanda bench-ldpc_dec bench-llr_cond model-test check-codes top-logic-test cond-reset-test
       chain-fields-test check-cases lanes throughput
       mutants-ibanda mutants-ldpc_dec mutants-llr_cond)
# A step that ran but is missing from the list above would go unreported: it is reported and fails.
declare -A unlisted=()
for file in "$log_dir"/*.status; do
  name=$(basename "$file" .status)
  if [[ " ${steps[*]} " != *" $name "* ]]; then
    steps+=("$name")
    unlisted[$name]=1
    echo "unlisted: $name is missing from the report's list of steps" >> "$log_dir/$name.log"
  fi
done
echo
first=$(cat "$log_dir"/*.status 2>/dev/null | awk 'NR == 1 || $2 < first { first = $2 } END { print first + 0 }')
for name in "${steps[@]}"; do
  if [ -e "$log_dir/$name.status" ]; then
    read -r status begin end < "$log_dir/$name.status"
    timing="$((begin - first)) to $((end - first)) s"
    if [ -n "${unlisted[$name]:-}" ]; then
      status=1
    fi
  else
    status=1
    timing="no status"
    echo "no status: $name did not run to its end" >> "$log_dir/$name.log"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $timing"
    continue
  fi
  if pending "$name"; then
    open=$((open + 1))
    echo "OPEN  $name  $timing  (listed in tb/pending)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $timing"
  fi
  tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
done

echo
sort -k 2 -n -r "$log_dir/memory.txt" | head -n 1 | awk '{ print "memory in use: at most " $2 " GB, at " $1 " s" }'
sort -k 3 -n "$log_dir/memory.txt" | head -n 1 | awk '{ print "free for build/: at least " $3 " GB, at " $1 " s" }'
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "open steps: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
