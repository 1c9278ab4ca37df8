# Hand-off views of both levels for chip integration, under build/handoff/LEVEL/

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func_hi func_lo scan_shift scan_capture

.PHONY: handoff handoff-fault

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
	_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff: $(call handoff_files,dsk_part) $(call handoff_files,dsk_top)

# The layout files that the views come from. HANDOFF_AS_BUILT=1 takes them as they stand in build/,
# without bringing them up to date, and writes every view again.
handoff_layout = $(if $(filter 1,$(HANDOFF_AS_BUILT)),FORCE,$(1))

# Partition
PART_HANDOFF := $(call handoff_files,dsk_part)
$(PART_HANDOFF): $(call handoff_layout,$(PART)/final.def)
$(HANDOFF)/dsk_part/dsk_part.gds: $(call handoff_layout,$(PART)/final.gds)
$(filter %.lib,$(PART_HANDOFF)): constraints/dsk_part/views.sdc
$(filter %.sdc,$(PART_HANDOFF)): $(filter-out %/views.sdc,$(wildcard constraints/dsk_part/*.sdc)) \
	$(addprefix $(HANDOFF)/dsk_part/dsk_part,.v _ss.spef)

# Top, whose sessions read the partition's views
TOP_HANDOFF := $(call handoff_files,dsk_top)
$(TOP_HANDOFF): $(call handoff_layout,$(TOP)/final.def $(PART_VIEWS))
$(HANDOFF)/dsk_top/dsk_top.gds: $(call handoff_layout,$(TOP)/final.gds)
$(filter %.lib,$(TOP_HANDOFF)): constraints/dsk_top/views.sdc
$(filter %.sdc,$(TOP_HANDOFF)): $(filter-out %/views.sdc,$(wildcard constraints/dsk_top/*.sdc)) \
	$(addprefix $(HANDOFF)/dsk_top/dsk_top,.v _ss.spef)

# GDS and netlist as the layout wrote them
$(HANDOFF)/%.gds:
	@mkdir -p $(@D)
	cp build/$(*D)/final.gds $@

$(HANDOFF)/%.v:
	@mkdir -p $(@D)
	cp build/$(*D)/final.v $@

$(HANDOFF)/%.lef: flow/handoff/lef.tcl flow/common.tcl
	@mkdir -p $(@D)/log
	LEVEL=$(*D) $(call pnr,flow/handoff/lef.tcl,$(@D)/log/lef.log)

# Liberty, one corner a session
$(HANDOFF)/%.lib: flow/handoff/views.tcl flow/view_checks.tcl flow/common.tcl
	@mkdir -p $(@D)/log
	CORNER=$$(echo $(lastword $(subst _, ,$(*F))) | tr a-z A-Z) LEVEL=$(*D) \
	    $(call pnr,flow/handoff/views.tcl,$(@D)/log/views_$(lastword $(subst _, ,$(*F))).log)

$(HANDOFF)/%_ss.spef $(HANDOFF)/%_tt.spef $(HANDOFF)/%_ff.spef: flow/handoff/spef.tcl flow/common.tcl
	@mkdir -p $(@D)/log
	LEVEL=$(*D) $(call pnr,flow/handoff/spef.tcl,$(@D)/log/spef.log)

# SDC of each mode, then its read-back alone at each corner; a file that fails it is removed
handoff_mode = $(patsubst $(*D)_%,%,$(*F))

$(HANDOFF)/%.sdc: flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl flow/common.tcl
	@mkdir -p $(@D)/log
	LEVEL=$(*D) SIGNOFF_MODE=$(handoff_mode) \
	    $(call pnr,flow/handoff/sdc.tcl,$(@D)/log/sdc_$(handoff_mode).log) || { rm -f $@; exit 1; }
	for corner in SS TT FF; do \
	    log=$(@D)/log/check_$(handoff_mode)_$$corner.log; \
	    LEVEL=$(*D) SIGNOFF_MODE=$(handoff_mode) CORNER=$$corner SDC=$@ $(call pnr,flow/handoff/sdc_check.tcl,$$log) \
	        || { grep -h 'HANDOFF SDC FAIL' $$log; rm -f $@; exit 1; }; \
	    grep -h '^handoff sdc\|^HANDOFF SDC' $$log; \
	done

# The read-back must fail on a written SDC that sources a file, names a port that the netlist lacks,
# has its lane clock's period changed, or names a library of the slow corner when read at the fast one
HANDOFF_FAULT := $(HANDOFF)/fault

handoff-fault: $(HANDOFF)/dsk_part/dsk_part_func_hi.sdc
	@mkdir -p $(HANDOFF_FAULT)
	(echo 'source /opt/signoff/sdc.tcl'; cat $<) > $(HANDOFF_FAULT)/source.sdc
	(cat $<; echo 'set_false_path -to [get_ports no_such_port]') > $(HANDOFF_FAULT)/port.sdc
	sed 's/-name lclk_hi -period 714.0000/-name lclk_hi -period 614.0000/' $< > $(HANDOFF_FAULT)/period.sdc
	sed 's#{\*/\(SDFH[^}]*_L\)}#{asap7sc7p5t_SEQ_LVT_SS_nldm_220123/\1}#' $< > $(HANDOFF_FAULT)/library.sdc
	grep -q 'period 614.0000' $(HANDOFF_FAULT)/period.sdc
	grep -q 'SS_nldm_220123/SDFH' $(HANDOFF_FAULT)/library.sdc
	for item in "source:SS:it sources a file" "port:SS:messages while reading" "period:SS:slack" \
	        "library:FF:messages while reading"; do \
	    IFS=: read -r name corner reason <<< "$$item"; \
	    ! LEVEL=dsk_part SIGNOFF_MODE=func_hi CORNER=$$corner SDC=$(HANDOFF_FAULT)/$$name.sdc \
	        $(call pnr,flow/handoff/sdc_check.tcl,$(HANDOFF_FAULT)/$$name.log) || exit 1; \
	    grep -h "HANDOFF SDC FAIL.*$$reason" $(HANDOFF_FAULT)/$$name.log || exit 1; \
	done
	@echo "handoff faults caught"
