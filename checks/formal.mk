# Proofs of the lane clock mux interlock with its rate sequencer

FORMAL_OUT ?= build/formal
MUX_JOB    := formal/mux_interlock.sby
MUX_PROOFS := interlock gates margin overlap

# The proofs and the overlap cover must each end in PASS. The witness claims that no switch to the
# low leg and back ever completes, so it must fail, and on that claim alone, or the assumptions of
# the proofs would leave nothing to prove.
proof-mux:
	@mkdir -p $(FORMAL_OUT)
	sby -f -j $(THREADS) --prefix $(FORMAL_OUT)/mux $(MUX_JOB) $(MUX_PROOFS) > $(FORMAL_OUT)/mux.log 2>&1; status=$$?; \
	    grep -h 'DONE\|summary: *\(failed\|reached\)' $(FORMAL_OUT)/mux.log; [ $$status -eq 0 ]
	for task in $(MUX_PROOFS); do grep -q '^PASS' $(FORMAL_OUT)/mux_$$task/status || exit 1; done
	sby -f --prefix $(FORMAL_OUT)/mux $(MUX_JOB) witness > $(FORMAL_OUT)/mux_witness.log 2>&1; status=$$?; \
	    grep -h 'DONE\|summary: *failed' $(FORMAL_OUT)/mux_witness.log; [ $$status -eq 2 ]
	grep -q 'summary: *failed assertion dsk_mux_formal.no_round_trip ' $(FORMAL_OUT)/mux_witness.log
	[ $$(grep -c 'summary: *failed assertion' $(FORMAL_OUT)/mux_witness.log) -eq 1 ]
	@echo "MUX INTERLOCK PROOF PASS"

# The same proof on a copy of the mux whose high leg no longer waits for the low leg's enable
proof-mux-fault:
	@mkdir -p $(FORMAL_OUT)/fault
	sed 's/assign request_hi = sel_hi & ~en_lo;/assign request_hi = sel_hi;/' rtl/dsk_clk_mux.sv > $(FORMAL_OUT)/fault/dsk_clk_mux.sv
	! cmp -s rtl/dsk_clk_mux.sv $(FORMAL_OUT)/fault/dsk_clk_mux.sv
	sed 's#^rtl/dsk_clk_mux.sv$$#dsk_clk_mux.sv $(FORMAL_OUT)/fault/dsk_clk_mux.sv#' $(MUX_JOB) > $(FORMAL_OUT)/fault/mux_fault.sby
	grep -q '^dsk_clk_mux.sv $(FORMAL_OUT)/fault/' $(FORMAL_OUT)/fault/mux_fault.sby
	sby -f --prefix $(FORMAL_OUT)/fault/mux $(FORMAL_OUT)/fault/mux_fault.sby interlock > $(FORMAL_OUT)/fault/mux.log 2>&1; \
	    [ $$? -eq 2 ]
	grep -h 'DONE\|summary: *failed' $(FORMAL_OUT)/fault/mux.log
	grep -q 'summary: *failed assertion dsk_mux_formal.enables_apart ' $(FORMAL_OUT)/fault/mux.log
	@echo "mux interlock fault caught"
