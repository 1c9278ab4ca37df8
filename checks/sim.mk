# Scan shift simulations of the routed partition and of the whole block from the top's pins, and the
# four-state check

KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_SIM   := $(PART)/sim
SCAN_CELLS := $(foreach flavour,R L SL,$(SCAN_SIM)/cells_$(flavour).v)
SCAN_SEED  ?= 1

.PHONY: check-scan check-scan-fault check-scan-top check-scan-top-fault check-x

# Cell models of each flavour
# The kit models RVT cells only, so the L and SL models are renamed copies. Their primitives are renamed
# too, with the macros that guard each primitive's definition, or the second copy would define none.
# Each flop output gets 50 ps, so that no flop sees a neighbour's new value through the zero-delay
# clock tree whatever order the simulator takes the edge in.
$(SCAN_SIM)/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' \
	    -e 's/\bbuf (Q\(N\?\), int_fwire_IQ\(N\?\));/buf #0.05 (Q\1, int_fwire_IQ\2);/' > $@.new
	mv $@.new $@

# $(call scan_shift,NETLIST,NAME): the shift bench on one copy of the netlist, with the netlist's
# count of scan flops
define scan_shift
printf '%s\n' $(SCAN_CELLS) $(1) tb/scan_shift_tb.sv > $(SCAN_SIM)/$(2)_files.f && \
	$(call simulate_netlist,$(SCAN_SIM)/$(2)_files.f,scan_shift_tb,+scan_flops=$$(grep -c '^ *SDFH' $(1)),$(SCAN_SEED)) \
	> $(SCAN_SIM)/$(2).log 2>&1
endef

# Shift through every chain
# The layout rewrites final.v every few minutes, so the bench runs on a copy.
check-scan: $(PART)/final.v $(SCAN_CELLS)
	cp $(PART)/final.v $(SCAN_SIM)/dsk_part.v
	$(call scan_shift,$(SCAN_SIM)/dsk_part.v,scan) || { tail -20 $(SCAN_SIM)/scan.log; exit 1; }
	@grep -h '^scan:' $(PART)/place.log | sed 's/^/placement log, /'
	@grep -E '^chain' $(SCAN_SIM)/scan.log
	@grep -x 'SCAN SHIFT PASS' $(SCAN_SIM)/scan.log

# One chain cut: the first scan input pin of the netlist tied to 0
check-scan-fault: $(PART)/final.v $(SCAN_CELLS)
	sed "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $(PART)/final.v > $(SCAN_SIM)/dsk_part_cut.v
	@awk '/^ [A-Za-z]/ { instance = $$2 } /\.SI\(1.b0\)/ { print "cut at the scan input of " instance; exit }' \
	    $(SCAN_SIM)/dsk_part_cut.v
	! { $(call scan_shift,$(SCAN_SIM)/dsk_part_cut.v,scan_fault); }
	grep -E '^chains checked|no consistent delay' $(SCAN_SIM)/scan_fault.log
	grep -qx 'chains checked 15 of 16, .*' $(SCAN_SIM)/scan_fault.log
	! grep -q 'SCAN SHIFT PASS' $(SCAN_SIM)/scan_fault.log
	@echo "scan fault caught"

# Shift through all 136 chains from the top's pins: the top's final netlist over the partition's, read
# once for the eight instances, with the SRAM model. Each chain's delay must be its length in the
# stitching's report in the placement log of its level, and the chains together must hold the scan
# flops of the top and of eight partitions. The flush and the window follow from the longest chain.
SCAN_TOP_SIM := $(TOP)/sim

# $(call scan_lengths,LOG,OUT): the stitched length of each chain of one level, one a line in chain
# order, into OUT, from the per-chain lines of the placement log ("scan: chain K from PORT to PORT, L
# flip-flops"), whose sum must be the count in the summary line ("scan: N scan flip-flops in M chains
# of up to L")
define scan_lengths
awk -v file=$(1) -v out=$(2) ' \
	    /^scan: chain [0-9]+ from .*, [0-9]+ flip-flops$$/ { stitched[$$3] = $$(NF-1); listed++ } \
	    /^scan: [0-9]+ scan flip-flops in [0-9]+ chains of up to [0-9]+$$/ { flops = $$2; chains = $$6; most = $$NF; summaries++ } \
	    END { \
	        if (summaries != 1) { print "MISS " file ": " summaries + 0 " stitching summaries, not 1"; exit 1 } \
	        if (listed != chains) { \
	            print "MISS " file ": " listed + 0 " per-chain lines for " chains " chains"; exit 1 \
	        } \
	        source = "the per-chain lines"; \
	        printf "" > out; \
	        for (k = 0; k < chains; k++) { \
	            if (!(k in stitched) || stitched[k] < 1) { print "MISS " file ": no length for chain " k; exit 1 } \
	            sum += stitched[k]; lengths = lengths " " stitched[k]; print stitched[k] > out \
	        } \
	        if (sum != flops) { print "MISS " file ": chains of " sum " flip-flops in all, summary " flops; exit 1 } \
	        print "placement log " file ", from " source ": " flops " scan flip-flops, chains" lengths \
	    }' $(1)
endef

# $(call scan_top_inputs,PREFIX): copies of both netlists, since the layout rewrites them, and the
# stitched lengths of both levels, under names of the target's own
define scan_top_inputs
@mkdir -p $(SCAN_TOP_SIM)
cp $(PART)/final.v $(SCAN_TOP_SIM)/$(1)_dsk_part.v
cp $(TOP)/final.v $(SCAN_TOP_SIM)/$(1)_dsk_top.v
@$(call scan_lengths,$(PART)/place.log,$(SCAN_TOP_SIM)/$(1)_part_lengths.txt)
@$(call scan_lengths,$(TOP)/place.log,$(SCAN_TOP_SIM)/$(1)_top_lengths.txt)
endef

# $(call scan_shift_top,TOP_NETLIST,NAME,PREFIX): the bench on one copy of the top's netlist with the
# partition's copy and the lengths of scan_top_inputs PREFIX, given the count of scan flops of the top
# and eight partitions; prints the time taken
define scan_shift_top
printf '%s\n' $(SCAN_CELLS) model/fakeram_256x64.v $(SCAN_TOP_SIM)/$(3)_dsk_part.v $(1) tb/scan_shift_top_tb.sv \
	    > $(SCAN_TOP_SIM)/$(2)_files.f && \
	start=$$(date +%s) && \
	{ $(call simulate_netlist,$(SCAN_TOP_SIM)/$(2)_files.f,scan_shift_top_tb,+top_lengths=$(SCAN_TOP_SIM)/$(3)_top_lengths.txt \
	    +part_lengths=$(SCAN_TOP_SIM)/$(3)_part_lengths.txt \
	    +scan_flops=$$(( $$(grep -c '^ *SDFH' $(1)) + 8 * $$(grep -c '^ *SDFH' $(SCAN_TOP_SIM)/$(3)_dsk_part.v) )),$(SCAN_SEED)) \
	    > $(SCAN_TOP_SIM)/$(2).log 2>&1; status=$$?; \
	  echo "$(2): $$(( $$(date +%s) - start )) s of simulation at $(THREADS) threads"; [ $$status -eq 0 ]; }
endef

check-scan-top: $(PART)/final.v $(TOP)/final.v $(PART)/place.log $(TOP)/place.log $(SCAN_CELLS)
	$(call scan_top_inputs,scan_top)
	$(call scan_shift_top,$(SCAN_TOP_SIM)/scan_top_dsk_top.v,scan_top,scan_top) || { grep -E '^(ERROR|FATAL)|stays at|repeats' \
	    $(SCAN_TOP_SIM)/scan_top.log | head -40; tail -5 $(SCAN_TOP_SIM)/scan_top.log; exit 1; }
	@grep -E '^shift cycles|^(top|u_part[0-7]) lengths:|^chains checked' $(SCAN_TOP_SIM)/scan_top.log
	@grep -x 'SCAN SHIFT TOP PASS' $(SCAN_TOP_SIM)/scan_top.log

# Two faults, each in a copy of the top's netlist, that the bench must fail on: one of the top's own
# chains cut (the first scan input pin of the top's netlist tied to 0), and one partition chain's
# hook-up crossed (bits 15 and 14 of u_part3's scan_in swapped where the top connects them)
check-scan-top-fault: $(PART)/final.v $(TOP)/final.v $(PART)/place.log $(TOP)/place.log $(SCAN_CELLS)
	$(call scan_top_inputs,scan_top_fault)
	sed "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_TOP_SIM)/scan_top_fault_dsk_top.v > $(SCAN_TOP_SIM)/dsk_top_cut.v
	@awk '/^ [A-Za-z]/ { instance = $$2 } /\.SI\(1.b0\)/ { print "cut at the scan input of " instance; exit }' \
	    $(SCAN_TOP_SIM)/dsk_top_cut.v
	! { $(call scan_shift_top,$(SCAN_TOP_SIM)/dsk_top_cut.v,scan_top_cut,scan_top_fault); }
	grep -E '^chains checked|no consistent delay|stays at|repeats' $(SCAN_TOP_SIM)/scan_top_cut.log
	grep -qx 'chains checked 135 of 136, .*' $(SCAN_TOP_SIM)/scan_top_cut.log
	grep -qE '^ERROR: .*chain top\.[0-7] \(scan_in\[[0-7]\] to scan_out\[[0-7]\]\): no consistent delay' \
	    $(SCAN_TOP_SIM)/scan_top_cut.log
	grep -qE '^chain top\.[0-7]: scan_out\[[0-7]\] stays at [01] through the window' $(SCAN_TOP_SIM)/scan_top_cut.log
	! grep -q 'SCAN SHIFT TOP PASS' $(SCAN_TOP_SIM)/scan_top_cut.log
	awk '$$1 == "dsk_part" { inside = ($$2 == "u_part3") } \
	    inside && /^ *\.scan_in\(\{[^,]+,$$/ { bit15 = $$0; getline bit14; sub(/^ *\.scan_in\(\{/, "", bit15); \
	        sub(/^ */, "", bit14); print "    .scan_in({" bit14; print "    " bit15; sub(/,$$/, "", bit15); sub(/,$$/, "", bit14); \
	        print "crossed u_part3 scan_in[15] " bit15 " and scan_in[14] " bit14 " at the top" > "/dev/stderr"; \
	        inside = 0; next } \
	    { print }' $(SCAN_TOP_SIM)/scan_top_fault_dsk_top.v > $(SCAN_TOP_SIM)/dsk_top_crossed.v
	! cmp -s $(SCAN_TOP_SIM)/scan_top_fault_dsk_top.v $(SCAN_TOP_SIM)/dsk_top_crossed.v
	! { $(call scan_shift_top,$(SCAN_TOP_SIM)/dsk_top_crossed.v,scan_top_crossed,scan_top_fault); }
	grep -E '^chains checked|no consistent delay|stays at|repeats' $(SCAN_TOP_SIM)/scan_top_crossed.log
	grep -qx 'chains checked 134 of 136, .*' $(SCAN_TOP_SIM)/scan_top_crossed.log
	grep -q '^chain p3\.14: scan_out_p3\[14\] repeats scan_in_p3\[15\] after ' $(SCAN_TOP_SIM)/scan_top_crossed.log
	grep -q '^chain p3\.15: scan_out_p3\[15\] repeats scan_in_p3\[14\] after ' $(SCAN_TOP_SIM)/scan_top_crossed.log
	! grep -q 'SCAN SHIFT TOP PASS' $(SCAN_TOP_SIM)/scan_top_crossed.log
	@echo "scan top faults caught"

# Four-state check of the whole RTL
check-x:
	@mkdir -p $(TOP)/sim
	printf '%s\n' tb/kit_cells.sv model/fakeram_256x64.v $(call json_files,design.json) tb/x_check.sv \
	    > $(TOP)/sim/x_files.f
	$(call simulate_threads,$(TOP)/sim/x_files.f,dsk_x_check,,1,2) > $(TOP)/sim/x_check.log 2>&1 \
	    || { tail -20 $(TOP)/sim/x_check.log; exit 1; }
	@grep -E '^X CHECK' $(TOP)/sim/x_check.log
	@grep -q '^X CHECK PASS' $(TOP)/sim/x_check.log
