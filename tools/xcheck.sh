#!/bin/bash
set -u

cd "$(dirname "$0")/.."
seed=${1:-1}
list=${2:-}
out=${XCHECK_DIR:-build/xcheck}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
for cells in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$kit/$cells" ] || fail "kit cell models missing: $kit/$cells"
done

# FILE LIST: design sources, macro models and the bench, as design.json names them
if [ -z "$list" ]; then
  list=$out/files.f
  python3 - "$list" <<'EOF' || fail "design.json unreadable"
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + ["macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv"] + bench["files"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF
fi
[ -f "$list" ] || fail "file list $list missing"
while read -r source; do
  [ -z "$source" ] || [ -f "$source" ] || fail "source $source missing"
done < "$list"

# FOUR-STATE RUN
log=$out/xcheck_seed$seed.log
timeout 600 poppy sim -f "$list" -v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -nospecify --timescale 1ns/1ps --top tb_ijiraq_flt --seed "$seed" --threads 4 --build-threads 4 \
  +test=xcheck +period_ns=0.943 > "$log" 2>&1
status=$?

# VERDICT
[ $status -eq 124 ] && fail "time-out, see $log"
unknown=$(grep -c "unknown" "$log")
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
[ "$unknown" -eq 0 ] || fail "$unknown reports of unknown outputs, see $log"
[ "$verdict" = "BENCH PASS" ] || fail "bench verdict '${verdict:-none}', exit $status, see $log"
[ $status -eq 0 ] || fail "simulator exit $status, see $log"
echo "XCHECK PASS: seed $seed, no unknown control output after reset ($log)"
