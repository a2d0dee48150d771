#!/bin/sh
# memlog.sh LOG [SECONDS] : samples the machine's memory while a run goes on,
# one line per sample: UTC time, memory in use (MiB, total less available),
# and the three largest processes by resident size (MiB and command).
# Stop it with kill; the largest "used" figure is the run's peak.
log=$1; step=${2:-15}
while :; do
  used=$(awk '/^MemTotal/ {t=$2} /^MemAvailable/ {a=$2} END {printf "%d", (t-a)/1024}' /proc/meminfo)
  top=$(ps -eo rss=,comm= --sort=-rss | head -3 | awk '{printf "%s %d %s", (NR>1?";":""), $1/1024, $2}')
  echo "$(date -u +%H:%M:%S) used=$used top=$top" >> "$log"
  sleep "$step"
done
