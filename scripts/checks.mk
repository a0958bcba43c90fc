.PHONY: reset-xcheck reset-xcheck-fault

# no control output is unknown after both resets
reset-xcheck:
	scripts/reset_xcheck

# a ready left without reset must fail the same check, with exit code 1
reset-xcheck-fault:
	@scripts/reset_xcheck --patch tests/cases/reset_xcheck_unreset_ready.patch --build build/xcheck/fault; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "reset-xcheck-fault: caught"; else echo "reset-xcheck-fault: not caught (exit $$status)"; exit 1; fi
