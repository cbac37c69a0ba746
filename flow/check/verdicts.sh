#!/bin/bash
# Sign-off verdicts of one make signoff

folder=$1
stamp=$2
shift 2
status=0

if [ ! -f "$stamp" ]; then
  echo "FAIL verdict: no start stamp $stamp"
  exit 1
fi

for config in "$@"; do
  log=$folder/$config.log
  code=$folder/$config.status
  report=$folder/$config/report.json

  # Take only files that this run wrote
  fresh=1
  for file in "$log" "$code" "$report"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $config: $file is missing, so its run did not start or did not end"
      fresh=0
    elif [ ! "$file" -nt "$stamp" ]; then
      echo "FAIL $config: $file is older than this run's start"
      fresh=0
    fi
  done
  if [ $fresh -eq 0 ]; then
    status=1
    continue
  fi

  # Read the exit status, the log's last line and the report's verdict
  exit_code=$(cat "$code")
  last=$(tail -n 1 "$log")
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null)
  if [ "$exit_code" = 0 ] && [[ $last == "SIGNOFF PASS"* ]] && [ "$verdict" = PASS ]; then
    echo "PASS $config: $last"
  else
    echo "FAIL $config: exit ${exit_code:-unreadable}, report ${verdict:-unreadable}, last line: $last"
    status=1
  fi
done

exit $status
