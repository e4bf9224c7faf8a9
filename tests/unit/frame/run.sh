#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh -- build and run the frame and trie unit testbenches
# ----------------------------------------------------------------------------

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_frame
status=0
mkdir -p "$build"

common="$root/rtl/bsd_mbist_collar.sv $root/rtl/bsd_mem_trie.sv $root/rtl/bsd_mem_heap.sv
        $root/rtl/bsd_mem_finished.sv $root/models/fakeregfile_64x64.sv
        $root/tests/unit/frame/fakeram7_256x34.sv $root/tests/unit/frame/fakeram_32x46.sv
        $root/rtl/bsd_label_queue.sv $root/rtl/bsd_trie.sv $root/rtl/bsd_frame.sv"

for bench in ${BENCHES:-tb_frame tb_trie}; do
    verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
        --top-module $bench -Mdir "$build/$bench" -o $bench \
        $common "$root/tests/unit/frame/$bench.sv" > "$build/$bench.build.log" 2>&1
    "$build/$bench/$bench" +verilator+seed+${SEED:-1} > "$build/$bench.log" 2>&1 || true
    grep -v '^- ' "$build/$bench.log"
    # A failed assertion is reported without stopping the run.
    if grep -q '%Error' "$build/$bench.log" || ! grep -q "UNIT PASS $bench" "$build/$bench.log"; then
        echo "UNIT FAIL $bench: see $build/$bench.log"
        status=1
    fi
done
exit $status
