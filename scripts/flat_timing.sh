#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing sessions by mode and corner, with summary
# ============================================================================

set -u
cd "$(dirname "$0")/.."

out=build/flat_timing
if [ "${FAULT:-0}" = 1 ]; then
  out=build/flat_timing/fault
fi
threads=${FLAT_THREADS:-3}
limit=${FLAT_TIME_LIMIT:-1800}

mkdir -p "$out/logs"
rm -f "$out"/*.rpt "$out/summary.txt"

if ! command -v sta > /dev/null; then
  echo "sta (OpenSTA) is not on the path" | tee "$out/summary.txt"
  exit 1
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One corner a session, so each reads only its own Liberty.
for mode in func shift; do
  for corner in SS FF; do
    started=$(date +%s)
    MODE=$mode CORNER=$corner OUT=$out \
      timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
      > "$out/logs/${mode}_$corner.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - started ))" > "$out/logs/${mode}_$corner.status"
    echo "$mode $corner: exit $status after $(( $(date +%s) - started )) s"
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# A value of the result line, or a dash
field() {
  local value
  value=$(echo "$line" | tr ' ' '\n' | sed -n "s/^$1=//p")
  echo "${value:--}"
}

failed=0
{
  echo "Flat timing of tme_top with u_slice0 to u_slice3 (slack and TNS in ps)"
  if [ "${FAULT:-0}" = 1 ]; then
    echo "FAULT RUN: clock periods tightened by 60%, so this run must fail"
  fi
  echo
  printf "%-6s %-6s %-10s %-11s %10s %14s %10s %14s %12s %8s  %s\n" \
    mode corner parasitics clocks "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated time verdict
  for mode in func shift; do
    for corner in SS FF; do
      read -r status seconds < "$out/logs/${mode}_$corner.status"
      line=$(grep -s '^result ' "$out/${mode}_$corner.rpt" | tail -n 1)
      if [ -z "$line" ]; then
        printf "%-6s %-6s %s\n" "$mode" "$corner" \
          "did not finish: exit $status after $seconds s, see $out/logs/${mode}_$corner.log"
        failed=1
        continue
      fi
      verdict=$(field verdict)
      if [ "$verdict" != PASS ] || [ "$status" != 0 ]; then
        failed=1
      fi
      printf "%-6s %-6s %-10s %-11s %10s %14s %10s %14s %12s %7ss  %s\n" \
        "$mode" "$corner" "$(field parasitics)" "$(field clocks)" \
        "$(field setup_wns)" "$(field setup_tns)" "$(field hold_wns)" "$(field hold_tns)" \
        "$(field unannotated)" "$seconds" "$verdict"
    done
  done
  echo
  for mode in func shift; do
    for corner in SS FF; do
      grep -s '^FAULT: ' "$out/${mode}_$corner.rpt" | head -n 10 | sed "s/^FAULT: /${mode} $corner: /"
    done
  done
  grep -h '^DEVELOPMENT RUN' "$out"/*.rpt 2>/dev/null | sort -u
} > "$out/summary.txt"

if [ "$failed" != 0 ]; then
  echo "FLAT TIMING FAIL" >> "$out/summary.txt"
else
  echo "FLAT TIMING PASS" >> "$out/summary.txt"
fi
cat "$out/summary.txt"
exit "$failed"
