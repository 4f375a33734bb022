#!/usr/bin/env bash
# Runs the steps of make signoff one after another, each into its own log, whatever the verdict of the ones before.
# A step fails when its make target fails. A step that passes is OPEN when its log shows an item left open (a line
# that starts with OPEN, or a SIGNOFF OPEN verdict). The summary at the end gives each step's result with the lines
# of its log that name what failed or stayed open and their figures, then one verdict line:
#   make signoff: FAIL   a step failed (exit 1)
#   make signoff: OPEN   no step failed, and one or more left items open, each on the pending list (exit 0)
#   make signoff: PASS   every step passed with nothing open (exit 0)
# Only a SIGNOFF PASS of the sign-off runs is signed off, so OPEN is not signed off either.
set -u
logs="${BUILD:-build}/signoff/steps"
mkdir -p "${logs}"

# The lines of a log that name a miss: check lines that did not pass with the item lines indented under them, the
# sign-off verdicts, and the FAIL and OPEN lines of the own checks.
misses() {
  awk '
    /^(PASS|FAIL|OPEN|ERROR|N\/A) +[^ ]/ { show = ($1 != "PASS" && $1 != "N/A") }
    /^[^ ]/ && !/^(PASS|FAIL|OPEN|ERROR|N\/A) +[^ ]/ { show = 0 }
    show || /SIGNOFF (FAIL|OPEN|ERROR|PARTIAL)/ || /^[A-Za-z-]+: (FAIL|OPEN)/ || /^make(\[[0-9]+\])?: \*\*\*/ { print "    " $0 }
  ' "$1" | head -n 40
}

results=()
for step in "$@"; do
  log="${logs}/${step}.log"
  if make --no-print-directory "${step}" > "${log}" 2>&1; then
    if grep -q '^OPEN \|SIGNOFF OPEN' "${log}"; then
      result="OPEN"
    else
      result="PASS"
    fi
  else
    result="FAIL"
  fi
  results+=("${result}")
  echo "=== ${step}: ${result} (log ${log})"
done

echo
echo "make signoff summary (logs in ${logs}):"
failed=""
opened=""
index=0
for step in "$@"; do
  result="${results[$index]}"
  printf '  %-26s %s\n' "${step}" "${result}"
  if [ "${result}" != "PASS" ]; then
    found=$(misses "${logs}/${step}.log")
    named=$(grep -v '^    make\(\[[0-9]*\]\)\?: \*\*\*' <<< "${found}" | grep -c '[^ ]')
    if [ "${result}" = "FAIL" ] && [ "${named}" -eq 0 ]; then
      # nothing in the log names the miss, so its last lines stand in
      found=$(tail -n 5 "${logs}/${step}.log" | sed 's/^/    /')
    fi
    echo "${found}"
  fi
  [ "${result}" = "FAIL" ] && failed="${failed} ${step}"
  [ "${result}" = "OPEN" ] && opened="${opened} ${step}"
  index=$((index + 1))
done
if [ -n "${failed}" ]; then
  echo "make signoff: FAIL (failed:${failed}${opened:+; open:${opened}}); not signed off"
  exit 1
elif [ -n "${opened}" ]; then
  echo "make signoff: OPEN (open:${opened}); not signed off, the open items are in signoff/pending"
  exit 0
fi
echo "make signoff: PASS"
