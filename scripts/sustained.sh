#!/bin/bash
# ============================================================================
# sustained.sh : workload throughput at the outer and the chosen replay depths
# ============================================================================

set -u
source "$(dirname "$0")/bench_common.sh"
cd "$ROOT"

BAR=3.0
if [ "${1:-}" = "--bar" ]; then
  BAR=$2
fi

# the ends of the accepted range and the depth chosen in the package
CHOSEN=$(sed -nE 's/.*localparam int +REPLAY_DEPTH += ([0-9]+);.*/\1/p' rtl/ddf_pkg.sv)
if [ -z "$CHOSEN" ]; then
  echo "sustained: REPLAY_DEPTH not found in rtl/ddf_pkg.sv"
  exit 1
fi

STATUS=0
for DEPTH in $(printf '%s\n' 8 24 "$CHOSEN" | sort -nu); do
  FOLDER=$BUILD_DIR/sustained/depth$DEPTH
  mkdir -p "$FOLDER"

  # package copy with the replay depth changed
  sed -E "s/(localparam int +REPLAY_DEPTH += )[0-9]+;/\1$DEPTH;/" rtl/ddf_pkg.sv > "$FOLDER/ddf_pkg.sv"
  if ! grep -Eq "REPLAY_DEPTH += $DEPTH;" "$FOLDER/ddf_pkg.sv"; then
    echo "sustained: REPLAY_DEPTH not found in rtl/ddf_pkg.sv"
    exit 1
  fi

  if ! verilate distinct_filter_tb "$FOLDER/obj" "$FOLDER/ddf_pkg.sv" $BENCH_FILES; then
    echo "sustained: build at depth $DEPTH failed, see $FOLDER/obj/build.log"
    STATUS=1
    continue
  fi
  "$FOLDER/obj/distinct_filter_tb" +test=workload +period_ns="$PERIOD_NS" > "$FOLDER/run.log" 2>&1
  FIGURE=$(awk '/^FIGURE rows_per_cycle/ {print $3}' "$FOLDER/run.log")
  if [ -z "$FIGURE" ]; then
    echo "sustained: REPLAY_DEPTH $DEPTH gave no figure, see $FOLDER/run.log"
    STATUS=1
    continue
  fi
  if ! grep -q '^BENCH PASS' "$FOLDER/run.log"; then
    echo "sustained: REPLAY_DEPTH $DEPTH rows_per_cycle $FIGURE FAIL, the workload run did not pass its checks, see $FOLDER/run.log"
    STATUS=1
    continue
  fi
  if awk -v figure="$FIGURE" -v bar="$BAR" 'BEGIN { exit !(figure >= bar) }'; then
    echo "sustained: REPLAY_DEPTH $DEPTH rows_per_cycle $FIGURE (bar $BAR) PASS"
  else
    echo "sustained: REPLAY_DEPTH $DEPTH rows_per_cycle $FIGURE (bar $BAR) FAIL"
    STATUS=1
  fi
done
exit $STATUS
