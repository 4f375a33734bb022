# Stand-in steps for the cases of scripts/signoff_steps.sh (make signoff-steps-cases). Each prints what a real step
# of make signoff prints for one verdict; none checks anything.
.PHONY: passes opens fails signoff-opens signoff-fails silent

passes:
	@echo "PASS  lock         2 of 2 items passed, 0 s"
	@echo "clock: PASS"

opens:
	@echo "OPEN  func slow: 698 of 1938 port registers over 30 ps from the mean, worst -45.4 ps at r (pending as clock_port_skew)"
	@echo "clock: OPEN (open: port registers, pending as clock_port_skew)"

fails:
	@echo "FAIL  func slow: 1 of 1938 port registers over 30 ps from the mean, worst +40.0 ps at r"
	@echo "clock: FAIL"
	@exit 1

signoff-opens:
	@echo "signoff 1.6d: case (block, asap7); logs in case"
	@echo "PASS  lock         2 of 2 items passed, 0 s"
	@echo "OPEN  slack        1 of 4 items passed, 0 s"
	@echo "        open setup: -10.4 ps at SS"
	@echo "PASS  drc          1 of 1 items passed, 0 s"
	@echo "        note: a note under a passed check"
	@echo "SIGNOFF OPEN case (not signed off): 2 passed; open: slack"

signoff-fails:
	@echo "FAIL  slack        1 of 4 items passed, 0 s"
	@echo "        fail setup: -10.4 ps at SS"
	@echo "SIGNOFF FAIL case (not signed off): 1 passed; failed: slack"
	@exit 1

silent:
	@echo "the last line of a step that names no miss"
	@exit 2
