#!/usr/bin/env bash
# ===========================================================================
# run.sh : four-state reset simulation of trk_chip
# ===========================================================================

set -u

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
OUT=build/tb/xcheck
OVERRIDE=""
DESIGN=design.json

usage() {
  echo "usage: tb/xcheck/run.sh [--rtl DIR] [--design FILE] [--out DIR]" >&2
  echo "  --rtl DIR  take any source found in DIR in place of the listed one" >&2
  exit 2
}

fail() {
  echo "XCHECK FAIL $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; OVERRIDE=$2; shift 2 ;;
    --design) [ $# -ge 2 ] || usage; DESIGN=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; OUT=$2; shift 2 ;;
    *) usage ;;
  esac
done

cd "$ROOT" || fail "no project root at $ROOT"

# tools
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

if [ -n "$OVERRIDE" ] && [ ! -d "$OVERRIDE" ]; then
  fail "override folder $OVERRIDE does not exist"
fi

# ---------------------------------------------------------------------------
# RTL list
# ---------------------------------------------------------------------------

[ -f "$DESIGN" ] || fail "$DESIGN is missing"
FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN") \
  || fail "$DESIGN gives no file list"
[ -n "$FILES" ] || fail "$DESIGN gives no file list"

pick() {
  local file=$1
  if [ -n "$OVERRIDE" ] && [ -f "$OVERRIDE/$(basename "$file")" ]; then
    file=$OVERRIDE/$(basename "$file")
    echo "xcheck: $file replaces the listed copy" >&2
  fi
  [ -f "$file" ] || fail "$file is missing"
  echo "$file"
}

SOURCES=""
for file in $FILES; do
  file=$(pick "$file") || exit 1
  SOURCES="$SOURCES $file"
done

MODELS=$(pick tb/xcheck/models.v) || exit 1
BENCH=$(pick tb/xcheck/xcheck_tb.v) || exit 1

mkdir -p "$OUT" || fail "cannot create $OUT"
rm -f "$OUT"/trk_chip_plain.v "$OUT"/xcheck.vvp "$OUT"/*.log

# ---------------------------------------------------------------------------
# Plain Verilog through read_slang
# ---------------------------------------------------------------------------

# Icarus cannot read the enumerated state assignments of the RTL, so Yosys
# elaborates it first. Case statements become mux trees, because the casez
# functions that write_verilog would give take the default arm on an unknown
# select and hide it.
cat > "$OUT/plain.ys" <<EOF
read_verilog -lib $MODELS
read_slang $SOURCES
hierarchy -top trk_chip
proc
bwmuxmap
pmuxtree
opt_clean
write_verilog -noattr $OUT/trk_chip_plain.v
EOF

timeout 600 yosys -q -l "$OUT/yosys.log" -s "$OUT/plain.ys" > /dev/null 2>&1 \
  || fail "Yosys could not read the RTL, see $OUT/yosys.log"
[ -s "$OUT/trk_chip_plain.v" ] || fail "Yosys wrote no netlist"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

timeout 600 iverilog -g2012 -s xcheck_tb -o "$OUT/xcheck.vvp" \
  "$MODELS" "$OUT/trk_chip_plain.v" "$BENCH" > "$OUT/iverilog.log" 2>&1 \
  || fail "iverilog could not compile the bench, see $OUT/iverilog.log"

timeout 600 vvp -n "$OUT/xcheck.vvp" > "$OUT/sim.log" 2>&1
status=$?
cat "$OUT/sim.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^XCHECK FAIL" "$OUT/sim.log" && exit 1
grep -qx "XCHECK PASS" "$OUT/sim.log" || fail "the simulation gave no verdict"
exit 0
