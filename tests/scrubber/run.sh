#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/scrubber}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j 4 --top rce_scrubber_tb -Itb -Mdir "$build/obj" \
  rtl/rce_pkg.sv model/rce_model_pkg.sv $(ls rtl/*.sv | grep -v rce_pkg.sv) macros/*.sv \
  tb/cells/icg_cell.v tests/scrubber/rce_scrubber_tb.sv > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vrce_scrubber_tb" "$@" | tee "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
