.PHONY: check check-bad

check:
	./run.sh

# Must fail: lock_slot loses its reset in a copy of symbol_lock.sv made under build/xreset/bad.
check-bad:
	./run.sh --bad
