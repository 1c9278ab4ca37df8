# Timing summary of one sign-off run and of the project's own timing checks, as doc/timing.rst.
# For example: make timing-summary TIMING_RUN="make signoff of commit HASH"
TIMING_RUN ?=
TIMING_PART ?= $(SIGNOFF_DIR)/dsk_part
TIMING_TOP ?= $(SIGNOFF_DIR)/dsk_top
TIMING_FLAT ?= build/dsk_top/flat
TIMING_CLOCKS ?= build/dsk_top/clocks
TIMING_MUX ?= build/dsk_top/mux
TIMING_REPORTS_PART ?= build/dsk_part/reports
TIMING_REPORTS_TOP ?= build/dsk_top/reports
TIMING_FAULT := build/timing-fault
TIMING_FAULT_RUN = fault copy of commit $(shell git rev-parse --short HEAD)

# $(call timing_summary,RUN,PART,TOP,FLAT,OUT)
timing_summary = python3 flow/timing_summary.py --run "$(1)" --part $(2) --top $(3) --flat $(4) \
	--clocks $(TIMING_CLOCKS) --mux $(TIMING_MUX) --grade $(SIGNOFF_GRADE) --reports-part $(TIMING_REPORTS_PART) --reports-top $(TIMING_REPORTS_TOP) --out $(5)

.PHONY: timing-summary timing-summary-fault

timing-summary:
	@test -n "$(TIMING_RUN)" || { echo "timing-summary: TIMING_RUN must name the run and its commit"; exit 1; }
	$(call timing_summary,$(TIMING_RUN),$(TIMING_PART),$(TIMING_TOP),$(TIMING_FLAT),doc/timing.rst)
	python3 -m docutils --halt=2 doc/timing.rst /dev/null

# The summary must stop, and write nothing, on a copy of the run with one timer session's slack list
# removed, and on a flat log with a line it cannot read. The copy links the run's timing folders.
timing-summary-fault:
	rm -rf $(TIMING_FAULT) && mkdir -p $(TIMING_FAULT)/dsk_part $(TIMING_FAULT)/dsk_top
	cp -rs $(abspath $(TIMING_PART))/timing $(TIMING_FAULT)/dsk_part/timing
	cp -rs $(abspath $(TIMING_TOP))/timing $(TIMING_FAULT)/dsk_top/timing
	cp -r $(TIMING_FLAT) $(TIMING_FAULT)/flat

	rm $(TIMING_FAULT)/dsk_top/timing/func_lo/FF/sta.tsv
	$(call timing_summary,$(TIMING_FAULT_RUN),$(TIMING_FAULT)/dsk_part,$(TIMING_FAULT)/dsk_top,$(TIMING_FLAT),\
	    $(TIMING_FAULT)/missing.rst) > $(TIMING_FAULT)/missing.log; [ $$? -eq 1 ]
	grep -q '^TIMING SUMMARY FAIL: missing report .*/dsk_top/timing/func_lo/FF/sta.tsv$$' $(TIMING_FAULT)/missing.log
	test ! -e $(TIMING_FAULT)/missing.rst
	cp -s $(abspath $(TIMING_TOP))/timing/func_lo/FF/sta.tsv $(TIMING_FAULT)/dsk_top/timing/func_lo/FF/

	sed -i 's/^\(flat func_hi SS max: [-0-9.]*\) ps,/\1,/' $(TIMING_FAULT)/flat/func_hi_SS.log
	! cmp -s $(TIMING_FLAT)/func_hi_SS.log $(TIMING_FAULT)/flat/func_hi_SS.log
	$(call timing_summary,$(TIMING_FAULT_RUN),$(TIMING_FAULT)/dsk_part,$(TIMING_FAULT)/dsk_top,$(TIMING_FAULT)/flat,\
	    $(TIMING_FAULT)/unparsed.rst) > $(TIMING_FAULT)/unparsed.log; [ $$? -eq 1 ]
	grep -q '^TIMING SUMMARY FAIL: .*/flat/func_hi_SS.log:[0-9]*: unparsed line: flat func_hi SS max: ' \
	    $(TIMING_FAULT)/unparsed.log
	test ! -e $(TIMING_FAULT)/unparsed.rst
	@echo "timing summary faults caught"
