#!/bin/bash
# ============================================================================
# ahb_in_reset.sh : an AHB transfer driven while hresetn is low
# ============================================================================

# Runs test=reset_hclk with +ahb_in_reset, which adds a CTRL write driven
# while hresetn is low. AHB-Lite has the master drive HTRANS IDLE in reset,
# so the stimulus lies outside the protocol and is not one of the sign-off
# bench's runs. The register file samples the hresetn pin with the address
# phase and must drop the write (interface section 7.2).

set -u
source "$(dirname "$0")/bench_common.sh"
cd "$ROOT"

FOLDER=$BUILD_DIR/ahb_in_reset
if ! verilate distinct_filter_tb "$FOLDER/obj" rtl/ddf_pkg.sv $BENCH_FILES; then
  echo "ahb-in-reset: build failed, see $FOLDER/obj/build.log"
  exit 1
fi
"$FOLDER/obj/distinct_filter_tb" +test=reset_hclk +ahb_in_reset +period_ns="$PERIOD_NS" > "$FOLDER/run.log" 2>&1
if grep -q '^BENCH PASS' "$FOLDER/run.log"; then
  echo "ahb-in-reset: PASS"
  exit 0
fi
echo "ahb-in-reset: FAIL: $(grep -m1 '^BENCH FAIL' "$FOLDER/run.log" || echo 'no verdict'), see $FOLDER/run.log"
exit 1
