# Power of each level of a sign-off run by group and by unit, as build/LEVEL/power_breakdown_GRADE.rst.
# For example: make power-breakdown-part SIGNOFF_GRADE=5600 POWER_RUN=build/signoff-release-5600
POWER_RUN ?= $(SIGNOFF_DIR)
NETLIST_DIR ?= build
POWER_FAULT ?= build/power-fault

# $(call power_breakdown,LEVEL,RUN,OUT)
power_breakdown = python3 flow/power_breakdown.py --level $(1) --power $(2)/$(1)/power \
	--activity $(2)/$(1)/activity/activity.tcl --netlist $(NETLIST_DIR)/$(1)/final.v --rst $(3)

.PHONY: power-breakdown-part power-breakdown-top power-breakdown-fault

power-breakdown-part:
	$(call power_breakdown,dsk_part,$(POWER_RUN),$(NETLIST_DIR)/dsk_part/power_breakdown_$(SIGNOFF_GRADE).rst)

power-breakdown-top:
	$(call power_breakdown,dsk_top,$(POWER_RUN),$(NETLIST_DIR)/dsk_top/power_breakdown_$(SIGNOFF_GRADE).rst)

# The breakdown must stop, and write nothing, on a copy of the partition's power table that has lost
# its last lines. The copy links the rest of the run.
power-breakdown-fault:
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/dsk_part/power $(POWER_FAULT)/dsk_part/activity
	cp -s $(abspath $(POWER_RUN))/dsk_part/report.json $(POWER_FAULT)/dsk_part/
	cp -s $(abspath $(POWER_RUN))/dsk_part/activity/activity.tcl $(POWER_FAULT)/dsk_part/activity/
	cp -s $(abspath $(POWER_RUN))/dsk_part/power/*.* $(POWER_FAULT)/dsk_part/power/
	rm $(POWER_FAULT)/dsk_part/power/instances.tsv
	head -n -2000 $(POWER_RUN)/dsk_part/power/instances.tsv > $(POWER_FAULT)/dsk_part/power/instances.tsv
	$(call power_breakdown,dsk_part,$(POWER_FAULT),$(POWER_FAULT)/cut.rst) > $(POWER_FAULT)/cut.log; [ $$? -eq 1 ]
	grep -q '^POWER BREAKDOWN FAIL: .*/dsk_part/power/instances.tsv: no power row for ' $(POWER_FAULT)/cut.log
	test ! -e $(POWER_FAULT)/cut.rst
	@echo "power breakdown fault caught"
