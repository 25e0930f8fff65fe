# faults that the router plants in the sign-off run's copy of the build. They damage the checkpoint
# in place, so they are never run in a working tree.

.PHONY: fault-clock-buffer

fault-clock-buffer:
	@mkdir -p $(LOGS)
	CHECK_STAGE=12_eco $(PNR_RUN) tests/faults/clock_extra_buffer.tcl > $(LOGS)/fault_clock_buffer.log 2>&1 \
	    || (tail -20 $(LOGS)/fault_clock_buffer.log; exit 1)
	@tail -1 $(LOGS)/fault_clock_buffer.log
