#!/bin/bash
# Run a command and log its resident memory every ten seconds.
# usage: memory_watch.sh LOG LIMIT_GB command ...
# The command is stopped when its resident size passes LIMIT_GB, so that a
# router that outgrows the machine fails on its own rather than through the
# kernel's out-of-memory killer, which may pick another job.
set -uo pipefail
log=$1
limit_gb=$2
shift 2

"$@" &
pid=$!
peak_kb=0
start=$(date +%s)
: > "$log"

# SAMPLES
while kill -0 "$pid" 2>/dev/null; do
    rss_kb=$(awk '/^VmRSS:/ {print $2}' "/proc/$pid/status" 2>/dev/null || echo 0)
    swap_kb=$(awk '/^VmSwap:/ {print $2}' "/proc/$pid/status" 2>/dev/null || echo 0)
    rss_kb=${rss_kb:-0}
    swap_kb=${swap_kb:-0}
    (( rss_kb > peak_kb )) && peak_kb=$rss_kb
    awk -v t=$(( $(date +%s) - start )) -v r="$rss_kb" -v s="$swap_kb" \
        'BEGIN { printf "%d s rss %.2f GB swap %.2f GB\n", t, r / 1048576, s / 1048576 }' >> "$log"
    if (( rss_kb + swap_kb > limit_gb * 1048576 )); then
        echo "memory_watch: stopped at $(( (rss_kb + swap_kb) / 1048576 )) GB, above the limit of $limit_gb GB" | tee -a "$log" >&2
        kill -TERM "$pid"
        sleep 5
        kill -KILL "$pid" 2>/dev/null
        wait "$pid"
        exit 3
    fi
    sleep 10
done
wait "$pid"
status=$?
awk -v p="$peak_kb" -v e="$status" 'BEGIN { printf "peak rss %.2f GB, exit %d\n", p / 1048576, e }' | tee -a "$log"
exit $status
