# FOUR-STATE RESET CHECK
.PHONY: xcheck xcheck-planted
xcheck:
	python3 flow/checks/xcheck.py --out $(BUILD_ROOT)/xcheck/rtl

# The copy without the clear of the done request must fail, and on done.
xcheck-planted:
	! python3 flow/checks/xcheck.py --plant done_request_reset --out $(BUILD_ROOT)/xcheck/planted
	grep -q '^X done ' $(BUILD_ROOT)/xcheck/planted/sim.log
