#!/bin/sh
# Usage: acquire_one.sh FOLDER CASE/SEED[:PPM]
folder=$1
entry=$2
kind=${entry%%/*}
rest=${entry#*/}
seed=${rest%%:*}
ppm=0
case $rest in
  *:*) ppm=${rest#*:} ;;
esac
run=$folder/${kind}_${seed}_${ppm}

if ! python3 tests/repairs/acquire_tape.py "$kind" "$seed" "$run" "$ppm" > "$run.tape" 2>&1; then
  echo "$entry: no tape"
  echo "$entry" >> "$folder/broken"
  exit 0
fi

"$folder/obj/acquire_sim" +folder="$run" > "$run.log" 2>&1
status=$?
verdict=$(grep -m 1 -oE '(PASS|FAIL) acquire_tb.*' "$run.log")
echo "$entry: $(cat "$run.tape")"
grep -E '^error' "$run.log" | head -3 | sed "s|^|$entry: |"
if [ $status -eq 0 ] && echo "$verdict" | grep -q '^PASS'; then
  echo "$entry: $verdict"
  echo "$entry" >> "$folder/passed"
elif echo "$verdict" | grep -q '^FAIL'; then
  echo "$entry: $verdict"
  echo "$entry" >> "$folder/failed"
else
  echo "$entry: ended without a verdict (status $status)"
  echo "$entry" >> "$folder/broken"
fi
