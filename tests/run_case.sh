#!/bin/sh
# ----------------------------------------------------------------------------
# run_case.sh -- one testbench case on the RTL with assertions
# ----------------------------------------------------------------------------
#
# usage: [BEAM_WIDTH=N] [PLUSARGS=...] tests/run_case.sh CASE [PROCEDURE]
#
# The testbench chooses its procedure by the name after +test= and reads
# tests/cases/NAME, so a case of another name is linked under the name of
# the procedure (default node_pressure, which measures every step) in a
# run folder of its own. CASE - runs a procedure that reads no case file
# (apb_ready, start_arming, status_copy, tap_update, mbist_drain), which
# holds at any BEAM_WIDTH (default 6). The bench sets no parameter of the
# slice, so another width is built from a copy of bsd_slice.sv with that
# default, placed in the build folder.

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
case_name=$1
procedure=${2:-node_pressure}
width=${BEAM_WIDTH:-6}
build=$root/build/run_case
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

if [ "$case_name" = "-" ]; then
    case_name=$procedure
    [ "$width" = 6 ] || case_name=${procedure}_w$width
else
    [ -d "$root/tests/cases/$case_name" ] || { echo "no case tests/cases/$case_name"; exit 2; }
    linked=1
fi

# Memory models
# The kit's fakeram models OR each write into the old word, so the copies
# write the word as the macro does.
mkdir -p "$build/models"
for ram in fakeram7_256x34 fakeram7_64x21 fakeram_256x128 fakeram_32x46; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$kit/$ram.v" > "$build/models/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$ram.v"
done

# Testbench binary
rtl=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['bench']['files']))")
monitor=$root/tests/commit_monitor.sv

# Slice of another width
if [ "$width" != 6 ]; then
    mkdir -p "$build/rtl_w$width"
    sed -e "s/^\(  parameter int BEAM_WIDTH *= *\)6\b/\1$width/" "$root/rtl/bsd_slice.sv" \
        > "$build/rtl_w$width/bsd_slice.sv"
    grep -q "^  parameter int BEAM_WIDTH *= *$width\b" "$build/rtl_w$width/bsd_slice.sv" || {
        echo "no BEAM_WIDTH default of 6 in rtl/bsd_slice.sv"; exit 2; }
    rtl=$(echo "$rtl" | sed -e "s#$root/rtl/bsd_slice.sv#$build/rtl_w$width/bsd_slice.sv#")
fi
stamp=$(cat $rtl $bench $monitor | md5sum | cut -c1-12)
if [ ! -x "$build/obj_$stamp/bench" ]; then
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 -CFLAGS -O1 --output-split 20000 \
        --top-module bsd_slice_tb -Mdir "$build/obj_$stamp" -o bench \
        -I"$root/tb" -I"$root/rtl" "$build"/models/*.v "$root/models/fakeregfile_64x64.sv" \
        "$root/tests/unit/BUFx2_ASAP7_75t_L.sv" "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" \
        $rtl $bench $monitor > "$build/build_$stamp.log" 2>&1
fi

# Run folder
run=$build/$case_name
rm -rf "$run"
mkdir -p "$run/tests/cases"
[ -z "${linked:-}" ] || ln -s "$root/tests/cases/$case_name" "$run/tests/cases/$procedure"
cd "$run"
status=0
"$build/obj_$stamp/bench" +verilator+seed+1 +test="$procedure" +beam_width="$width" +period_ns=1.06667 ${PLUSARGS:-} > run.log 2>&1 || status=$?
grep -v '^- ' run.log | grep -v '^$' | tail -n 40
if [ $status -ne 0 ] || grep -q '%Error\|BENCH FAIL' run.log || ! grep -q 'BENCH PASS' run.log; then
    echo "CASE FAIL $case_name (log $run/run.log)"
    exit 1
fi
echo "CASE PASS $case_name"
