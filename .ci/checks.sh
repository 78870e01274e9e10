#!/usr/bin/env bash
# The checks of every landing, on both levels. Each step logs to build/ci/STEP.log and
# leaves its verdict in build/ci/STEP.status; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
levels="met_asap7 met_ihp"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo PASS > "build/ci/$name.status"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo FAIL > "build/ci/$name.status"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# reference model and generated cases
step model python3 model/test_met_model.py
step cases sh -c "python3 tests/gen_cases.py && python3 tests/gen_reset_stall_vectors.py && git diff --exit-code -- tests/cases"

# bench, mutants and coverage under sign-off, beside the flow through placement
for level in $levels; do
    step "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
        -j 3 --out "build/ci/signoff_$level" &
    step "place_$level" make place equivalence "LEVEL=$level" NUM_CORES=3 &
done
wait

# The IHP derivative with upset protection: its source copy, its bench with mutants and coverage,
# the product's bench unchanged on its RTL, the short upset bench, and its placement with the
# equivalence proof of the placed netlist
step eco_source_seu make eco-source ECO=seu LEVEL=met_ihp_seu
step function_met_ihp_seu signoff run signoff/met_ihp_seu.toml --only lock,design,bench,mutants,coverage \
    -j 3 --out build/ci/signoff_met_ihp_seu &
step locked_bench_met_ihp_seu make check-locked-bench LEVEL=met_ihp_seu CHECK_THREADS=1 &
step upsets_met_ihp_seu make check-upsets LEVEL=met_ihp_seu UPSET_SHORT=1 &
{ step place_met_ihp_seu make place LEVEL=met_ihp_seu NUM_CORES=3
  step equivalence_met_ihp_seu make equivalence LEVEL=met_ihp_seu NUM_CORES=3; } &

# The speed grade is a timing ECO of the ASAP7 product's routed database, which CI does not build:
# its netlist is synthesised, and its constraints are held to the limits on that netlist.
step synth_met_asap7_1120 make synth LEVEL=met_asap7_1120 NUM_CORES=3 &

# The derivative for a wider link receiver synthesizes the product's RTL and is placed in its own
# outline, with the equivalence proof of the placed netlist. It and the speed grade run the
# product's bench, with the directed event of a tower of 1023 below the threshold.
{ step place_met_asap7_wide make place LEVEL=met_asap7_wide NUM_CORES=3
  step equivalence_met_asap7_wide make equivalence LEVEL=met_asap7_wide NUM_CORES=3; } &
step saturated_tower_asap7 make check-saturated-tower LEVEL=met_asap7_wide CHECK_THREADS=1 &
wait

# constraints on the placed layout, and the floorplan and scan targets
for level in $levels; do
    step "early_$level" signoff run "signoff/$level.toml" --early "build/$level/place/bruchsal_met.def" \
        --out "build/ci/early_$level" &
    step "floorplan_$level" python3 checks/floorplan.py "$level" &
done
step early_met_asap7_1120 signoff run signoff/met_asap7_1120.toml --early build/met_asap7_1120/synth/bruchsal_met.v \
    --out build/ci/early_met_asap7_1120 &
step early_met_asap7_wide signoff run signoff/met_asap7_wide.toml --early build/met_asap7_wide/place/bruchsal_met.def \
    --out build/ci/early_met_asap7_wide &
step floorplan_met_asap7_wide python3 checks/floorplan.py met_asap7_wide &
step early_met_ihp_seu signoff run signoff/met_ihp_seu.toml --early build/met_ihp_seu/place/bruchsal_met.def \
    --out build/ci/early_met_ihp_seu &
step floorplan_met_ihp_seu python3 checks/floorplan.py met_ihp_seu &
step separation_met_ihp_seu make check-separation LEVEL=met_ihp_seu &
wait

# Two steps, four for each level, two for the speed grade, five for the wider derivative and
# nine for the derivative with upset protection; a step that left no verdict counts as failed.
expected=$((2 + 4 * $(echo $levels | wc -w) + 2 + 5 + 9))
passed=$(grep -l PASS build/ci/*.status | wc -l)
failed=$((expected - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
