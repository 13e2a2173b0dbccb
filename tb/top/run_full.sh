#!/bin/sh
# Release runs of the top-level testbench, side by side: run_full.sh BINARY LOG_DIR [COVERAGE_DIR]
binary=$1
logs=$2
coverage=$3
runs="sustained burst-28 burst-40 burst-140 overload relock stall plant-rates"
rate_plants="rates rates-level"
for seed in 1 2 3 4 5 6 7 8 9 10 11 12 13 14; do
  runs="$runs short-$seed"
done
for seed in 1 2 3 4; do
  runs="$runs resets-$seed"
done

mkdir -p "$logs"
for run in $runs; do
  case $run in
    burst-*) args="+scenario=burst +words_tenths=${run#burst-}" ;;
    short-*) args="+scenario=short +seed=${run#short-}" ;;
    resets-*) args="+scenario=resets +long_resets +seed=${run#resets-}" ;;
    plant-rates) args="+scenario=sustained +plant=$(echo $rate_plants | tr ' ' ',')" ;;
    *) args="+scenario=$run" ;;
  esac
  if [ -n "$coverage" ]; then
    mkdir -p "$coverage"
    args="$args +verilator+coverage+file+$coverage/$run.dat"
  fi
  (timeout 14400 "$binary" $args +limit_us=40000 > "$logs/$run.log" 2>&1; echo "exit $?" >> "$logs/$run.log") &
done
wait

# A run passes only with exit code 0 and PASS, a planted run only when it
# fails and reports its planted fault
status=0
for run in $runs; do
  log=$logs/$run.log
  printf '%-10s %s, %s\n' "$run" "$(tail -1 "$log")" "$(grep -E '^[0-9]+ passed' "$log")"
  grep -h 'figures ' "$log" | sed 's/^\[ *[0-9.]* us\] /    /'
  case $run in
    plant-*)
      for plant in $rate_plants; do
        grep -q "planted fault caught: $plant\$" "$log" || status=1
      done
      [ "$(tail -1 "$log")" != "exit 0" ] || status=1 ;;
    *)
      if [ "$(tail -1 "$log")" != "exit 0" ] || ! grep -q '^PASS$' "$log"; then
        status=1
      fi ;;
  esac
done
exit $status
