#!/usr/bin/env bash
# Runs the sign-off bench runs of one level from random start states.
#
#   scripts/bench_random.sh DESIGN_JSON BUILD_DIR "START_SEEDS" [VERILATOR_FLAGS...]
#
# The bench, its RTL and its run list (bench.plusargs) are those of DESIGN_JSON, which sign-off runs from a
# zero start. Here every register and memory bit starts at random (+verilator+rand+reset+2), once for each
# start seed, and each run must end in BENCH PASS. The extra Verilator flags are given by the caller:
# mk/bench.mk passes --x-initial-edge, which fires the edge from an unknown start to the first value at time 0,
# as a four-state simulator does, so that a reset that is low from power-on acts at once, as its level does
# in silicon. Without it, a synchronized reset whose register starts at 0 never falls, and registers on a
# stopped gated clock keep their random start through the reset.
#
# Runs from the repository's root, since the benches read their cases by relative path. Prints one line a
# run and exits 1 if any run failed, did not end or could not be built.
set -u
json=$1
work=$2
seeds=$3
shift 3
extra=("$@")

models_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$models_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$models_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        tb/sg13g2_slgcp_1.v)
for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "bench-random: FAIL, no model $file"; exit 1; }
done

read_json() {
    python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "sources":
    print(" ".join(d["files"] + d["bench"]["files"]))
elif key == "top":
    print(d["bench"]["top"])
else:
    print("\n".join(d["bench"]["plusargs"]))' "$json" "$1"
}
sources=$(read_json sources) || { echo "bench-random: FAIL, cannot read $json"; exit 1; }
top=$(read_json top) || exit 1
mapfile -t runs < <(read_json plusargs)
[ "${#runs[@]}" -gt 0 ] || { echo "bench-random: FAIL, $json lists no bench runs"; exit 1; }

rm -rf "$work" && mkdir -p "$work/logs"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL "${extra[@]}" --top-module "$top" --Mdir "$work/obj" \
        -o bench -j 4 "${models[@]}" $sources > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "bench-random: FAIL, the bench of $json does not build"
    exit 1
fi

# One job a run and start seed, four at a time; each log is judged as make bench judges it.
for index in "${!runs[@]}"; do
    for seed in $seeds; do
        echo "$index $seed ${runs[$index]}"
    done
done > "$work/jobs"
export BENCH_RANDOM_WORK=$work
xargs -P 4 -L 1 bash -c 'index=$0; seed=$1; shift 1
    timeout 600 "$BENCH_RANDOM_WORK/obj/bench" "$@" +period_ns=7.352 +verilator+rand+reset+2 \
        +verilator+seed+$seed > "$BENCH_RANDOM_WORK/logs/run$index.start$seed.log" 2>&1
    true' < "$work/jobs"

names_runs=no
# shellcheck disable=SC2086
grep -q 'display("run %s' $sources && names_runs=yes
failed=0
for index in "${!runs[@]}"; do
    for seed in $seeds; do
        log=$work/logs/run$index.start$seed.log
        last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' "$log" | tail -1)
        # A bench that names each run it starts (that of 1.1) must name those of the list.
        named=$(grep -o '^run [a-z_]*' "$log" | cut -c5- | paste -sd, -)
        wanted=$(echo "${runs[$index]}" | grep -o '+test=[a-z_,]*' | cut -c7-)
        reason=$(grep -m1 'BENCH FAIL' "$log" | cut -c1-90)
        if [ "$names_runs" = yes ] && [ "$named" != "$wanted" ]; then
            verdict=FAIL
            failed=1
            reason="ran ${named:-nothing}, the entry lists $wanted"
        elif ! grep -q 'BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]; then
            verdict=pass
        else
            verdict=FAIL
            failed=1
        fi
        printf '%-44s start %-3s %-5s %s\n' "${runs[$index]}" "$seed" "$verdict" "$reason"
    done
done
if [ $failed -eq 0 ]; then
    echo "bench-random: $json, ${#runs[@]} runs from each of the starts $seeds, every run passed"
else
    echo "bench-random: FAIL, $json, see $work/logs"
fi
exit $failed
