# Reference model, word schedule and vector files

.PHONY: cases model-test schedule-report

# Regenerate in place, then fail if the committed vectors differ.
cases:
	python3 model/gen_cases.py --out tests/cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git ls-files --others --exclude-standard -- tests/cases)"

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

schedule-report:
	mkdir -p $(BUILD)/model
	set -o pipefail; python3 model/schedule.py | tee $(BUILD)/model/schedule_report.txt
