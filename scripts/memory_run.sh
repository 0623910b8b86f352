#!/bin/bash
# Runs a command in a memory cgroup (cgroup v1 memory controller) of its own, with a memory limit and a CPU set,
# as on a smaller machine, and records the memory the command and all its children hold.
#
#   scripts/memory_run.sh LIMIT_GIB CPUS LOG command [arguments...]
#
# LIMIT_GIB caps the group's memory (page cache is reclaimed first, and with no swap the kernel's out-of-memory
# killer ends a process of the group when its anonymous memory reaches the cap); 0 sets no cap. CPUS is a list for
# taskset (0-7). Every 5 s LOG gets a line: seconds, anonymous memory (rss + shmem) and the group's usage with page
# cache, in MiB. The last lines give the peak anonymous memory seen by that sampling (a peak shorter than 5 s can be
# missed), the group's own peak usage with cache, the failure and out-of-memory kill counts, and the command's
# exit status, which the script returns. Needs root and a cgroup v1 memory controller at /sys/fs/cgroup/memory;
# without them it fails and runs nothing.
set -u
if [ $# -lt 4 ]; then echo "usage: $0 LIMIT_GIB CPUS LOG command [arguments...]" >&2; exit 2; fi
limit_gib=$1 cpus=$2 log=$3
shift 3
root=/sys/fs/cgroup/memory
group=$root/maracas_run_$$
mkdir "$group" || { echo "memory_run: cannot make the cgroup $group" >&2; exit 2; }
cleanup() { rmdir "$group" 2>/dev/null; }
trap cleanup EXIT
if [ "$limit_gib" != 0 ]; then
  echo $(( limit_gib * 1024 * 1024 * 1024 )) > "$group/memory.limit_in_bytes" \
    || { echo "memory_run: cannot set the limit" >&2; exit 2; }
fi
taskset -c "$cpus" true || { echo "memory_run: bad CPU list $cpus" >&2; exit 2; }
: > "$log" || exit 2
echo "# limit ${limit_gib} GiB (0: none), CPUs $cpus, command: $*" >> "$log"
echo "# seconds anon_MiB usage_with_cache_MiB" >> "$log"

stat_field() { awk -v k="$1" '$1 == k { print $2 }' "$group/memory.stat"; }
start=$(date +%s)
(
  peak=0
  while [ -d "$group" ]; do
    rss=$(stat_field total_rss); shmem=$(stat_field total_shmem)
    usage=$(cat "$group/memory.usage_in_bytes" 2>/dev/null) || break
    anon=$(( (${rss:-0} + ${shmem:-0}) / 1048576 ))
    [ "$anon" -gt "$peak" ] && peak=$anon
    echo "$(( $(date +%s) - start )) $anon $(( usage / 1048576 ))" >> "$log"
    echo "$peak" > "$log.peak"
    sleep 5
  done
) &
sampler=$!

( echo $BASHPID > "$group/cgroup.procs" && exec taskset -c "$cpus" "$@" )
status=$?
sleep 6
kill $sampler 2>/dev/null; wait $sampler 2>/dev/null
peak=$(cat "$log.peak" 2>/dev/null || echo unknown); rm -f "$log.peak"
{
  echo "peak anonymous memory: $peak MiB (5 s sampling)"
  echo "peak usage with page cache: $(( $(cat "$group/memory.max_usage_in_bytes") / 1048576 )) MiB"
  echo "limit reached: $(cat "$group/memory.failcnt") times; out-of-memory kills: $(awk '$1 == "oom_kill" { print $2 }' "$group/memory.oom_control")"
  echo "exit status: $status; wall time: $(( $(date +%s) - start )) s"
} | tee -a "$log"
exit $status
