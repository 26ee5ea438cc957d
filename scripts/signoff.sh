#!/bin/bash
# SIGNOFF_ARGS=--release applies the release bars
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

verdict() {
  local level=$1
  signoff run signoff/$level.toml -j 12 $SIGNOFF_ARGS --out build/signoff/$level | tee build/signoff-$level.log
  tail -1 build/signoff-$level.log | grep -q '^SIGNOFF PASS'
}

step "rce_bank to GDS" make --no-print-directory gds LEVEL=rce_bank
step "rce_bank views" make --no-print-directory bank-abstract
step "rce_bank sign-off" verdict rce_bank
step "rce_top to GDS" make --no-print-directory gds LEVEL=rce_top
step "rce_top sign-off" verdict rce_top

# ECO 1 on the release layouts, its sign-off at both levels, and the own checks on its layouts
eco=build/eco1
eco3=build/eco3/release
step "ECO 1 bank" make --no-print-directory eco-bank
step "ECO 1 bank views" make --no-print-directory eco-views
step "ECO 1 bank sign-off" verdict rce_bank_eco
step "ECO 1 top GDS" make --no-print-directory eco-top
step "ECO 3 sources, patches applied" make --no-print-directory eco3-sources
step "ECO 3 benches in the four-state simulator" make --no-print-directory eco3-bench
step "ECO 3 staging test fails on the released RTL" make --no-print-directory eco3-fails
step "release 1.1.1 top, ECO 3 on release 1.1's" make --no-print-directory eco3-release
step "release 1.1.1 rce_top sign-off" verdict rce_top_eco3
step "ECO 1 netlist equivalent to the patched RTL" make --no-print-directory eco-equivalence
step "ECO 1 scrubber at reduced widths" make --no-print-directory eco-scrubber
step "ECO 1 cadence check fails on the release scrubber" make --no-print-directory eco-scrubber-fails
for level in rce_bank rce_top; do
  step "$level scan shift" make --no-print-directory scan-sim LEVEL=$level CHECK_STAGE=final BUILD=$eco3
done
step "scan shift fails on a cut enable" make --no-print-directory scan-sim-fails CHECK_STAGE=final BUILD=$eco3
step "reset from X" make --no-print-directory reset-sim CHECK_STAGE=final BUILD=$eco3 DESIGN_SUFFIX=_eco3 BANK_DESIGN_SUFFIX=_eco
step "reset from X fails without reset" make --no-print-directory reset-sim-fails CHECK_STAGE=final BUILD=$eco3 DESIGN_SUFFIX=_eco3 BANK_DESIGN_SUFFIX=_eco
step "flat timing" make --no-print-directory flat-timing CHECK_STAGE=final BUILD=$eco3
step "flat timing fails on a missing instance or check" make --no-print-directory flat-timing-fails BUILD=$eco3
step "own targets" make --no-print-directory own-checks CHECK_STAGE=final BUILD=$eco3
step "own targets fail on bad inputs" make --no-print-directory own-checks-fail
step "power and drop by rail" make --no-print-directory eco-power-record
step "top survivors 7 and 102 change no output" make --no-print-directory mutants-proof

# 1,250 MHz grade
grade=build/grade1250
grade3=build/eco3/grade
step "grade rce_bank to GDS" make --no-print-directory grade-bank
step "grade rce_bank views" make --no-print-directory grade-views
step "grade rce_bank sign-off" verdict rce_bank_1250
step "grade rce_top to GDS" make --no-print-directory grade-top
step "release 1.2.2 top, ECO 3 on the grade's" make --no-print-directory eco3-grade
step "release 1.2.2 rce_top sign-off" verdict rce_top_1250_eco3
step "grade rce_bank netlist equivalent to the RTL" make --no-print-directory equivalence-final LEVEL=rce_bank GRADE=_1250 BUILD=$grade
step "grade rce_bank floorplan and scan targets" make --no-print-directory check-floorplan LEVEL=rce_bank GRADE=_1250 BUILD=$grade
for level in rce_bank rce_top; do
  step "grade $level scan shift" make --no-print-directory scan-sim LEVEL=$level CHECK_STAGE=final GRADE=_1250 BUILD=$grade3
done
step "grade reset from X" make --no-print-directory reset-sim CHECK_STAGE=final GRADE=_1250 BUILD=$grade3 DESIGN_SUFFIX=_1250_eco3 BANK_DESIGN_SUFFIX=_1250
step "grade flat timing" make --no-print-directory flat-timing CHECK_STAGE=final GRADE=_1250 BUILD=$grade3
step "grade flat timing fails on a missing instance or check" make --no-print-directory flat-timing-fails GRADE=_1250 BUILD=$grade3
step "grade own targets" make --no-print-directory own-checks CHECK_STAGE=final GRADE=_1250 BUILD=$grade3
step "grade interfaces of the top" make --no-print-directory interface-timing LEVEL=rce_top GRADE=_1250 BUILD=$grade3
step "grade power and drop by rail" make --no-print-directory grade-power-record

# derivative of 2,048 flows
f2048=build/f2048
f20483=build/eco3/f2048
step "derivative rce_bank to GDS" make --no-print-directory f2048-bank
step "derivative rce_bank views" make --no-print-directory f2048-views
step "derivative rce_bank sign-off" verdict rce_bank_f2048
step "derivative rce_top to GDS" make --no-print-directory f2048-top
step "release 1.3.1 top, ECO 3 on the derivative's" make --no-print-directory eco3-f2048
step "release 1.3.1 rce_top sign-off" verdict rce_top_f2048_eco3
step "derivative rce_bank netlist equivalent to the RTL" make --no-print-directory f2048-equivalence CHECK_STAGE=final
step "derivative rce_bank floorplan and scan targets" make --no-print-directory f2048-check-floorplan
step "derivative floorplan check fails on a closed channel" make --no-print-directory f2048-check-floorplan-fails
step "derivative scrubber at reduced widths" make --no-print-directory f2048-scrubber
step "derivative cadence check fails on the release scrubber" make --no-print-directory f2048-scrubber-fails
step "derivative register file clock gates by half" make --no-print-directory f2048-read-gates
step "derivative gate check fails with the upper read held" make --no-print-directory f2048-read-gates-fails
for level in rce_bank rce_top; do
  step "derivative $level scan shift" make --no-print-directory scan-sim LEVEL=$level CHECK_STAGE=final GRADE=_f2048 BUILD=$f20483
done
step "derivative scan shift fails on a cut enable" make --no-print-directory scan-sim-fails CHECK_STAGE=final GRADE=_f2048 BUILD=$f20483
step "derivative reset from X" make --no-print-directory reset-sim CHECK_STAGE=final GRADE=_f2048 BUILD=$f20483 DESIGN_SUFFIX=_f2048_eco3 BANK_DESIGN_SUFFIX=_f2048
step "derivative reset from X fails without reset" make --no-print-directory reset-sim-fails CHECK_STAGE=final GRADE=_f2048 BUILD=$f20483 DESIGN_SUFFIX=_f2048_eco3 BANK_DESIGN_SUFFIX=_f2048
step "derivative flat timing" make --no-print-directory flat-timing CHECK_STAGE=final GRADE=_f2048 BUILD=$f20483
step "derivative flat timing fails on a missing instance or check" make --no-print-directory flat-timing-fails GRADE=_f2048 BUILD=$f20483
step "derivative own targets" make --no-print-directory own-checks CHECK_STAGE=final GRADE=_f2048 BUILD=$f20483
step "derivative interfaces of the top" make --no-print-directory interface-timing LEVEL=rce_top GRADE=_f2048 BUILD=$f20483
step "derivative power and drop by rail" make --no-print-directory f2048-power-record

# spare base of release 1.4.1 on release 1.1's pins, and ECO 2 in metal layers on its top
spare=build/spare
metal=build/eco2
metal3=build/eco3/spare
step "release 1.1 pin tables written again from its layouts" make --no-print-directory pin-tables-check
step "pin table check fails on a moved pin" make --no-print-directory pin-tables-check-fails
step "spare base rce_bank to GDS" make --no-print-directory spare-bank
step "spare base rce_bank views" make --no-print-directory spare-views
step "spare base rce_bank sign-off" verdict rce_bank_spare
step "spare base rce_top to GDS" make --no-print-directory spare-top
step "spare base rce_top sign-off" verdict rce_top_spare
step "ECO 2 sources, patches applied" make --no-print-directory eco2-source
step "ECO 2 synthesis of the patched RTL" make --no-print-directory metal-synth
step "ECO 2 in metal layers" make --no-print-directory metal-top
step "release 1.4.2 top, ECO 3 in metal layers on release 1.4.1's" make --no-print-directory eco3-spare
step "release 1.4.2 rce_top sign-off" verdict rce_top_metal_eco3
step "ECO 2 benches in the four-state simulator" make --no-print-directory eco2-bench
step "ECO 2 line rate test fails on release 1.1" make --no-print-directory eco2-fails
step "spare base rce_bank netlist equivalent to release 1.1's RTL" make --no-print-directory equivalence-final LEVEL=rce_bank GRADE=_spare BUILD=$spare
step "spare base rce_bank floorplan and scan targets" make --no-print-directory check-floorplan LEVEL=rce_bank GRADE=_spare BUILD=$spare
for level in rce_bank rce_top; do
  step "spare base $level spares" make --no-print-directory check-spares LEVEL=$level CHECK_STAGE=final GRADE=_spare BUILD=$spare
done
step "spare check fails on a group out of its region and a flop on a chain" make --no-print-directory check-spares-fails CHECK_STAGE=final BUILD=$spare
for build in $spare $metal3; do
  for level in rce_bank rce_top; do
    step "$build $level scan shift" make --no-print-directory scan-sim LEVEL=$level CHECK_STAGE=final GRADE=_spare BUILD=$build
  done
done
step "spare base reset from X" make --no-print-directory reset-sim CHECK_STAGE=final GRADE=_spare BUILD=$spare
step "ECO 3 on ECO 2 reset from X" make --no-print-directory reset-sim CHECK_STAGE=final GRADE=_spare BUILD=$metal3 DESIGN_SUFFIX=_metal_eco3 BANK_DESIGN_SUFFIX=_spare
for build in $spare $metal3; do
  step "$build flat timing" make --no-print-directory flat-timing CHECK_STAGE=final GRADE=_spare BUILD=$build
  step "$build own targets" make --no-print-directory own-checks CHECK_STAGE=final GRADE=_spare BUILD=$build
done
step "spare base flat timing fails on a missing instance or check" make --no-print-directory flat-timing-fails GRADE=_spare BUILD=$spare
step "spare base and release 1.4.2 power and drop by rail" make --no-print-directory spare-power-record
step "pins of the spare base, ECO 2, the grade and ECO 3 kept from release 1.1" make --no-print-directory pins-compare
step "layouts of releases 1.0 to 1.4.2 equal to those of run release-9" sha256sum --check runs/release-9.layouts.sha256
step "hand-off views of every product" make --no-print-directory handoff

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
