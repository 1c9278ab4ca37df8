# Clock targets of the specification on the final databases, flat across the levels: lane insertion
# and skew of each partition in each leg's own mode, and ctl_clk skew at the top, at SS and FF, one
# corner a session (checks/clock_targets.tcl). Every session runs; then any miss or error fails, but
# for lane skew misses while signoff/pending lists them under the project's own key clocks-lane-skew.
CLOCK_RUNS := func_hi:SS func_hi:FF func_lo:SS func_lo:FF
CLOCK_LINES := '^lane p0 [a-z]* [A-Z]*: \|^ctl_clk top [A-Z]*: \|^lane p[0-7] [a-z]* [A-Z]* \(insertion\|skew\) \|^ctl_clk top [A-Z]* skew \|^lane skew across\|^clocks \|^CLOCK TARGETS'

.PHONY: check-clocks check-clocks-fault

check-clocks: $(PART)/final.spef $(TOP)/final.spef
	@mkdir -p $(TOP)/clocks
	@failed=0; listed=0; for run in $(CLOCK_RUNS); do \
	    IFS=: read -r mode corner <<< "$$run"; log=$(TOP)/clocks/$${mode}_$$corner.log; \
	    $(FLAT_INPUTS) SIGNOFF_MODE=$$mode CORNER=$$corner \
	        $(call pnr,checks/clock_targets.tcl,$$log); status=$$?; \
	    grep -q "^CLOCK TARGETS PASS $$mode $$corner" $$log || [ $$status -ne 0 ] || status=1; \
	    grep -h $(CLOCK_LINES) $$log || tail -3 $$log; \
	    if [ $$status -eq 1 ] && grep -q '^clocks-lane-skew ' signoff/pending && \
	        ! grep ' MISS$$' $$log | grep -qv '^lane p[0-7] [a-z]* [A-Z]* skew '; then \
	        echo "listed: lane skew misses of $$mode $$corner (signoff/pending, clocks-lane-skew)"; \
	        listed=$$((listed + 1)); status=0; \
	    fi; \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "CHECK CLOCKS FAIL: $$failed of 4 sessions"; exit 1; fi; \
	echo "CHECK CLOCKS PASS: 4 sessions, $$listed with listed lane skew misses"

# The check must miss on a slow leaf of partition 3's lane tree, which reads at least 5 ps more skew
# there than in partition 2, and stop with an error, not a verdict, when a partition's lane clock is
# held off
check-clocks-fault: $(PART)/final.spef $(TOP)/final.spef
	@mkdir -p $(TOP)/clocks
	$(FLAT_INPUTS) CLOCK_SDC=tests/cases/clock_slow_leaf.sdc SIGNOFF_MODE=func_hi CORNER=SS \
	    $(call pnr,checks/clock_targets.tcl,$(TOP)/clocks/fault_slow_leaf.log); [ $$? -eq 1 ]
	grep -q '^lane p3 hi SS skew .* MISS$$' $(TOP)/clocks/fault_slow_leaf.log
	awk '/^lane p[23] hi SS skew / { skew[$$2] = $$6 } END { exit !(skew["p3"] > skew["p2"] + 5) }' \
	    $(TOP)/clocks/fault_slow_leaf.log
	grep -q '^CLOCK TARGETS MISS func_hi SS' $(TOP)/clocks/fault_slow_leaf.log
	$(FLAT_INPUTS) CLOCK_SDC=tests/cases/clock_held_lane.sdc SIGNOFF_MODE=func_hi CORNER=SS \
	    $(call pnr,checks/clock_targets.tcl,$(TOP)/clocks/fault_held_lane.log); [ $$? -eq 2 ]
	grep -q '^CLOCK TARGETS ERROR func_hi SS: .*u_part5' $(TOP)/clocks/fault_held_lane.log
	@echo "clock faults caught"

# Pulse width at the lane mux's gates and OR, and the clock gating check at the OR, flat across the
# levels, in each rate at SS and FF and at both grades (checks/lane_mux.tcl). Every session runs; then
# any miss or error fails, but for a gating check that the timer does not form while signoff/pending
# lists it under the project's own key mux-gating.
MUX_RUNS := $(foreach grade,$(GRADES),$(addsuffix :$(grade),$(CLOCK_RUNS)))
MUX_LINES := '^mux p0:\|^required p0 \|^pulse worst \|^pulse .* MISS$$\|^gating p0 \|^gating worst \|^gating func\|^MUX CHECKS'

.PHONY: check-mux check-mux-fault

check-mux: $(PART)/final.spef $(TOP)/final.spef
	@mkdir -p $(TOP)/mux
	@failed=0; listed=0; for run in $(MUX_RUNS); do \
	    IFS=: read -r mode corner grade <<< "$$run"; log=$(TOP)/mux/$${mode}_$${corner}_$$grade.log; \
	    $(FLAT_INPUTS) SIGNOFF_MODE=$$mode CORNER=$$corner GRADE=$$grade \
	        $(call pnr,checks/lane_mux.tcl,$$log); status=$$?; \
	    grep -q "^MUX CHECKS PASS $$mode $$corner $$grade" $$log || [ $$status -ne 0 ] || status=1; \
	    grep -h $(MUX_LINES) $$log || tail -3 $$log; \
	    if [ $$status -eq 1 ] && grep -q '^mux-gating ' signoff/pending && \
	        grep -q "^MUX CHECKS MISS $$mode $$corner $$grade: the gating check is not formed" $$log; then \
	        echo "listed: gating check not formed in $$mode $$corner $$grade (signoff/pending, mux-gating)"; \
	        listed=$$((listed + 1)); status=0; \
	    fi; \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "CHECK MUX FAIL: $$failed of 8 sessions"; exit 1; fi; \
	echo "CHECK MUX PASS: 8 sessions, $$listed with the listed gating check not formed"

# The check must miss the high pulse of partition 4's high leg at the gate's clock input, the gate
# output and the OR, and nowhere else, when that lane clock's rising edge comes 300 ps late at the
# top's pin (a high phase of 12.5 ps)
check-mux-fault: $(PART)/final.spef $(TOP)/final.spef
	@mkdir -p $(TOP)/mux
	$(FLAT_INPUTS) MUX_SDC=tests/cases/mux_short_pulse.sdc SIGNOFF_MODE=func_hi CORNER=SS GRADE=6400 \
	    $(call pnr,checks/lane_mux.tcl,$(TOP)/mux/fault_short_pulse.log); [ $$? -eq 1 ]
	for kind in 'or hi' 'gclk hi' 'clk hi'; do \
	    grep -q "^pulse p4 func_hi SS 6400 $$kind high: .* MISS$$" $(TOP)/mux/fault_short_pulse.log || exit 1; \
	done
	[ $$(grep -c '^pulse p[0-7] .* MISS$$' $(TOP)/mux/fault_short_pulse.log) -eq 3 ]
	grep -q '^MUX CHECKS MISS func_hi SS 6400: 3 figures under their requirement' $(TOP)/mux/fault_short_pulse.log
	@echo "mux pulse fault caught"
