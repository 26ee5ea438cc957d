#!/bin/bash
set -uo pipefail

folder=$1
reference=$2
shift 2
status=0

for log in "$folder/$reference".*.log; do
  label=${log#"$folder/$reference".}
  label=${label%.log}
  for name in "$reference" "$@"; do
    grep '^ports ' "$folder/$name.$label.log" > "$folder/$name.$label.ports"
    verdict=$(grep -x 'BENCH PASS' "$folder/$name.$label.log" || echo 'no pass')
    changes=$(wc -l < "$folder/$name.$label.ports")
    if [ "$name" = "$reference" ]; then
      compared=reference
    elif cmp -s "$folder/$reference.$label.ports" "$folder/$name.$label.ports"; then
      compared="same outputs"
    else
      compared="outputs differ at $(cmp "$folder/$reference.$label.ports" "$folder/$name.$label.ports" | sed 's/.*line //')"
      status=1
    fi
    [ "$verdict" = "BENCH PASS" ] || status=1
    printf '%-18s %-22s %-12s %7s changes  %s\n' "$name" "$label" "$verdict" "$changes" "$compared"
  done
done

exit $status
