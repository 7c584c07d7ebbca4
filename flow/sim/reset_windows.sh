#!/bin/sh
# ============================================================================
# reset_windows.sh : worst ring discard windows against their limits
# ============================================================================
# Usage: reset_windows.sh WORK CORE_LIMIT RING_LIMIT SIMULATION...
# Each simulation runs every case, clock phase and response start. A window
# is the ring edge from the later release at which a header is first taken,
# less one, which counts as the interface document counts its windows.

work=$1
core_limit=$2
ring_limit=$3
shift 3
status=0

for vvp in "$@"; do
  for test_case in 0 1 2 3; do
    worst=0
    failed=0
    for phase in 0 700 1400 2100 2800 3500 4200 4900 5600 6300 7000 7700 8400 9100 9800; do
      for start in 0 2 4 6 8 10 12; do
        for gap in 0 10000 20000 50000 100000 200000; do
          for order in 0 1; do
            [ "$test_case" -lt 3 ] && { [ "$gap" -ne 0 ] || [ "$order" -ne 0 ]; } && continue
            [ "$test_case" -ne 0 ] && [ "$start" -ne 0 ] && continue
            line=$(vvp -n "$vvp" +case=$test_case +phase=$phase +start=$start +gap=$gap +order=$order | grep "^reset_windows:")
            case "$line" in
              "reset_windows: window "*) window=$(( ${line##* } - 1 )) ;;
              *) echo "${line:-reset_windows: FAIL no verdict from $vvp case $test_case}"; failed=1; continue ;;
            esac
            [ "$window" -gt "$worst" ] && worst=$window
          done
        done
      done
    done
    limit=$core_limit
    [ "$test_case" -eq 2 ] && limit=$ring_limit
    verdict=PASS
    { [ "$worst" -gt "$limit" ] || [ "$failed" -eq 1 ]; } && { verdict=FAIL; status=1; }
    echo "reset_windows: $verdict $(basename "$vvp" .vvp) case $test_case worst $worst ring cycles, limit $limit"
  done
done
exit $status
