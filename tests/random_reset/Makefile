.PHONY: check check-bad

check:
	./run.sh

# Must fail: every clock gate loses its reset term in a copy of clock_gate.sv made under build/random_reset/bad.
check-bad:
	./run.sh --bad
