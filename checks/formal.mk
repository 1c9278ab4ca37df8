# Proofs of the lane clock mux interlock with its rate sequencer

FORMAL_OUT ?= build/formal
MUX_JOB    := formal/mux_interlock.sby
MUX_PROOFS := interlock gates_6400 gates_5600 margin overlap

# The proofs and the overlap cover must each end in PASS, and each gates task must have read its
# grade's lane periods. The witness claims that no switch to the low leg and back ever completes, so
# it must fail, and on that claim alone, or the assumptions of the proofs would leave nothing to
# prove.
proof-mux:
	@mkdir -p $(FORMAL_OUT)
	sby -f -j $(THREADS) --prefix $(FORMAL_OUT)/mux $(MUX_JOB) $(MUX_PROOFS) > $(FORMAL_OUT)/mux.log 2>&1; status=$$?; \
	    grep -h 'DONE\|summary: *\(failed\|reached\)' $(FORMAL_OUT)/mux.log; [ $$status -eq 0 ]
	for task in $(MUX_PROOFS); do grep -q '^PASS' $(FORMAL_OUT)/mux_$$task/status || exit 1; done
	$(foreach grade,$(GRADES),grep -h 'LANE_HI_PERIOD=$(call grade_period,$(grade),hi) -G LANE_LO_PERIOD=$(call grade_period,$(grade),lo) ' \
	    $(FORMAL_OUT)/mux_gates_$(grade)/model/design.ys || exit 1;)
	sby -f --prefix $(FORMAL_OUT)/mux $(MUX_JOB) witness > $(FORMAL_OUT)/mux_witness.log 2>&1; status=$$?; \
	    grep -h 'DONE\|summary: *failed' $(FORMAL_OUT)/mux_witness.log; [ $$status -eq 2 ]
	grep -q 'summary: *failed assertion dsk_mux_formal.no_round_trip ' $(FORMAL_OUT)/mux_witness.log
	[ $$(grep -c 'summary: *failed assertion' $(FORMAL_OUT)/mux_witness.log) -eq 1 ]
	@echo "MUX INTERLOCK PROOF PASS"

# The same proofs, free and at each grade, on a copy of the mux whose high leg no longer waits for
# the low leg's enable. Each must fail on the enable assertion.
MUX_FAULT_PROOFS := interlock $(addprefix gates_,$(GRADES))

proof-mux-fault:
	@mkdir -p $(FORMAL_OUT)/fault
	sed 's/assign request_hi = sel_hi & ~en_lo;/assign request_hi = sel_hi;/' rtl/dsk_clk_mux.sv > $(FORMAL_OUT)/fault/dsk_clk_mux.sv
	! cmp -s rtl/dsk_clk_mux.sv $(FORMAL_OUT)/fault/dsk_clk_mux.sv
	sed 's#^rtl/dsk_clk_mux.sv$$#dsk_clk_mux.sv $(FORMAL_OUT)/fault/dsk_clk_mux.sv#' $(MUX_JOB) > $(FORMAL_OUT)/fault/mux_fault.sby
	grep -q '^dsk_clk_mux.sv $(FORMAL_OUT)/fault/' $(FORMAL_OUT)/fault/mux_fault.sby
	sby -f -j $(THREADS) --prefix $(FORMAL_OUT)/fault/mux $(FORMAL_OUT)/fault/mux_fault.sby $(MUX_FAULT_PROOFS) \
	    > $(FORMAL_OUT)/fault/mux.log 2>&1; [ $$? -eq 2 ]
	grep -h 'DONE\|summary: *failed assertion dsk_mux_formal.enables_apart' $(FORMAL_OUT)/fault/mux.log
	for task in $(MUX_FAULT_PROOFS); do \
	    grep -q '^FAIL' $(FORMAL_OUT)/fault/mux_$$task/status || exit 1; \
	    grep -q "\[$(FORMAL_OUT)/fault/mux_$$task\] summary: *failed assertion dsk_mux_formal.enables_apart " \
	        $(FORMAL_OUT)/fault/mux.log || exit 1; \
	done
	@echo "mux interlock fault caught"
