#!/bin/bash
# Verdict bad inputs

folder=$1
failed=0

# Write one configuration's files: log's last line, exit status, report verdict
write_run() {
  mkdir -p "$folder/$1"
  echo "$2" > "$folder/$1.log"
  echo "$3" > "$folder/$1.status"
  echo "{\"verdict\": \"$4\"}" > "$folder/$1/report.json"
}

# Run the verdict on one case and expect the given outcome
expect() {
  local want=$1
  local name=$2
  if flow/check/verdicts.sh "$folder" "$folder/started" good run > "$folder/$name.out" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ $got = "$want" ]; then
    echo "as expected ($want) $name: $(grep -m1 'run' "$folder/$name.out")"
  else
    echo "WRONG $name: verdict gave $got, expected $want"
    cat "$folder/$name.out"
    failed=1
  fi
}

rm -rf "$folder"
mkdir -p "$folder"

# Leave a passing run from before the start stamp
echo "writing an earlier passing run"
write_run good "SIGNOFF PASS good" 0 PASS
write_run run "SIGNOFF PASS run" 0 PASS
sleep 0.1
touch "$folder/started"
sleep 0.1
write_run good "SIGNOFF PASS good" 0 PASS
expect fail stale_log

# Remove the earlier run, as the target does, so that nothing is left to read
rm -rf "$folder/run" "$folder/run.log" "$folder/run.status"
expect fail missing_log

write_run run "SIGNOFF PASS run" 1 PASS
expect fail failed_exit

write_run run "SIGNOFF OPEN run" 0 OPEN
expect fail open_verdict

write_run run "SIGNOFF PASS run" 0 PASS
expect pass fresh_pass

if [ $failed -eq 0 ]; then
  echo "CAUGHT tests/cases/verdict_stale.sh"
else
  echo "NOT CAUGHT tests/cases/verdict_stale.sh"
fi
exit $failed
