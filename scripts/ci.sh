#!/bin/bash
# landing checks: each step runs, a failed one is listed, the count closes the log
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAILED in $((SECONDS - start)) s"
  fi
}

for level in rce_bank rce_top; do
  step "$level function" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$level.function -j 4
done

step "rce_bank flow to placement" make --no-print-directory ci-flow LEVEL=rce_bank
step "rce_bank floorplan and scan targets" make --no-print-directory check-floorplan LEVEL=rce_bank
step "floorplan check fails on a flipped macro" make --no-print-directory check-floorplan-fails LEVEL=rce_bank
step "rce_bank placed netlist equivalent to RTL" make --no-print-directory equivalence LEVEL=rce_bank
step "rce_bank early sign-off" make --no-print-directory signoff-early LEVEL=rce_bank
step "rce_bank abstract from the placement" make --no-print-directory bank-abstract BANK_SOURCE=build/rce_bank/place.odb
step "ECO 1 sources, patches applied" make --no-print-directory eco-source
for level in rce_bank rce_top; do
  step "$level ECO 1 function" signoff run signoff/${level}_eco.toml --only lock,design,bench --out build/signoff/${level}_eco.function -j 4
done
step "ECO 1 scrubber at reduced widths" make --no-print-directory eco-scrubber
step "ECO 1 cadence check fails on the release scrubber" make --no-print-directory eco-scrubber-fails
step "ECO 1 patch from the synthesized netlists" make --no-print-directory eco-patch
step "rce_top synthesis" make --no-print-directory synth LEVEL=rce_top
step "rce_top early sign-off" make --no-print-directory signoff-early LEVEL=rce_top EARLY_INPUT=build/rce_top/synth.v

# 1,250 MHz grade
for level in rce_bank rce_top; do
  step "$level grade function" signoff run signoff/${level}_1250.toml --only lock,design,bench --out build/signoff/${level}_1250.function -j 4
done
step "rce_bank grade flow to placement" make --no-print-directory ci-flow LEVEL=rce_bank GRADE=_1250 BUILD=build/grade1250
step "rce_bank grade pins as release 1.1's table" make --no-print-directory pins-placed LEVEL=rce_bank GRADE=_1250 BUILD=build/grade1250
step "rce_bank grade placed netlist equivalent to RTL" make --no-print-directory equivalence LEVEL=rce_bank GRADE=_1250 BUILD=build/grade1250
step "rce_bank grade early sign-off" make --no-print-directory signoff-early LEVEL=rce_bank GRADE=_1250 BUILD=build/grade1250

# derivative of 2,048 flows
step "derivative sources, patches applied" make --no-print-directory f2048-source
for level in rce_bank rce_top; do
  step "$level derivative function" signoff run signoff/${level}_f2048.toml --only lock,design,bench --out build/signoff/${level}_f2048.function -j 4
done
step "derivative scrubber at reduced widths" make --no-print-directory f2048-scrubber
step "derivative cadence check fails on the release scrubber" make --no-print-directory f2048-scrubber-fails
step "derivative register file clock gates by half" make --no-print-directory f2048-read-gates
step "derivative gate check fails with the upper read held" make --no-print-directory f2048-read-gates-fails
step "rce_bank derivative flow to placement" make --no-print-directory ci-flow LEVEL=rce_bank GRADE=_f2048 BUILD=build/f2048
step "rce_bank derivative floorplan and scan targets" make --no-print-directory f2048-check-floorplan
step "derivative floorplan check fails on a closed channel" make --no-print-directory f2048-check-floorplan-fails
step "rce_bank derivative placed netlist equivalent to RTL" make --no-print-directory f2048-equivalence CHECK_STAGE=placed
step "rce_bank derivative early sign-off" make --no-print-directory signoff-early LEVEL=rce_bank GRADE=_f2048 BUILD=build/f2048

# spare base of release 1.4.1 and ECO 2
step "ECO 2 sources, patches applied" make --no-print-directory eco2-source
for config in rce_bank_spare rce_top_spare rce_top_metal; do
  step "$config function" signoff run signoff/$config.toml --only lock,design,bench --out build/signoff/$config.function -j 4
done
step "ECO 2 line rate test fails on release 1.1" make --no-print-directory eco2-fails
step "rce_bank spare base flow to placement" make --no-print-directory ci-flow LEVEL=rce_bank GRADE=_spare BUILD=build/spare
step "rce_bank spare base pins as release 1.1's table" make --no-print-directory pins-placed LEVEL=rce_bank GRADE=_spare BUILD=build/spare
step "rce_bank spare base spares" make --no-print-directory check-spares LEVEL=rce_bank CHECK_STAGE=placed GRADE=_spare BUILD=build/spare
step "rce_bank spare base placed netlist equivalent to RTL" make --no-print-directory equivalence LEVEL=rce_bank GRADE=_spare BUILD=build/spare
step "rce_bank spare base early sign-off" make --no-print-directory signoff-early LEVEL=rce_bank GRADE=_spare BUILD=build/spare

# ECO 3 on the top of every product
step "ECO 3 sources, patches applied" make --no-print-directory eco3-sources
for config in rce_top_eco3 rce_top_1250_eco3 rce_top_f2048_eco3 rce_top_metal_eco3; do
  step "$config function" signoff run signoff/$config.toml --only lock,design,bench --out build/signoff/$config.function -j 4
done
step "ECO 3 staging test fails on the released RTL" make --no-print-directory eco3-fails

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
