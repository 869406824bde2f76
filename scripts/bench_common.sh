# ============================================================================
# bench_common.sh : file lists and build steps for the bench scripts
# ============================================================================

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tb}
PERIOD_NS=${PERIOD_NS:-0.938}
JOBS=${JOBS:-4}

# package first, then every other RTL file and the simulation models
rtl_files() {
  local package=${1:-rtl/ddf_pkg.sv}
  echo "$package"
  ls rtl/*.sv | grep -v '^rtl/ddf_pkg.sv$'
  ls rtl/models/*.v
}

# The queue overflow checks are bound into the RTL, so they are built here
# and not in the sign-off bench, whose design check rejects a bind.
BENCH_FILES="tb/ddf_tb_pkg.sv tb/ddf_tb_source.sv tb/ddf_tb_ready.sv tb/ddf_tb_ahb.sv tb/distinct_filter_tb.sv tb/ddf_tb_overflow.sv"

# verilate a top with the given RTL package into a folder
verilate() {
  local top=$1
  local folder=$2
  local package=$3
  shift 3
  mkdir -p "$folder"
  # -O1 and split output files: the full bench built in 14 minutes at the
  # compiler's default optimization.
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --output-split 3000 -CFLAGS -O1 \
    --top-module "$top" -Itb --Mdir "$folder" -o "$top" -j "$JOBS" \
    $(rtl_files "$package") "$@" > "$folder/build.log" 2>&1
}
