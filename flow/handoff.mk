# Hand-off views of both levels for chip integration, under build/handoff/LEVEL/

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff

# The functional modes carry the lane periods, so the chip gets one SDC of each a speed grade
# (LEVEL_func_hi_6400.sdc). The scan modes define scan_clk alone and serve both grades.
HANDOFF_GRADE_MODES := func_hi func_lo
HANDOFF_SCAN_MODES := scan_shift scan_capture

.PHONY: handoff handoff-fault handoff-views-grade handoff-views-grade-fault

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
	_$(corner).spef) $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_GRADE_MODES),_$(mode)_$(grade).sdc)) \
	$(foreach mode,$(HANDOFF_SCAN_MODES),_$(mode).sdc))

handoff: $(call handoff_files,dsk_part) $(call handoff_files,dsk_top)

# The layout files that the views come from. HANDOFF_AS_BUILT=1 takes them as they stand in build/,
# without bringing them up to date, and writes every view again.
handoff_layout = $(if $(filter 1,$(HANDOFF_AS_BUILT)),FORCE,$(1))

# Partition
PART_HANDOFF := $(call handoff_files,dsk_part)
$(PART_HANDOFF): $(call handoff_layout,$(PART)/final.def)
$(HANDOFF)/dsk_part/dsk_part.gds: $(call handoff_layout,$(PART)/final.gds)
$(filter %.lib,$(PART_HANDOFF)): constraints/dsk_part/views.sdc constraints/grade.sdc
$(filter %.sdc,$(PART_HANDOFF)): $(filter-out %/views.sdc,$(wildcard constraints/dsk_part/*.sdc)) constraints/grade.sdc \
	$(addprefix $(HANDOFF)/dsk_part/dsk_part,.v _ss.spef)

# Top, whose sessions read the partition's views
TOP_HANDOFF := $(call handoff_files,dsk_top)
$(TOP_HANDOFF): $(call handoff_layout,$(TOP)/final.def $(PART_VIEWS))
$(HANDOFF)/dsk_top/dsk_top.gds: $(call handoff_layout,$(TOP)/final.gds)
$(filter %.lib,$(TOP_HANDOFF)): constraints/dsk_top/views.sdc constraints/grade.sdc
$(filter %.sdc,$(TOP_HANDOFF)): $(filter-out %/views.sdc,$(wildcard constraints/dsk_top/*.sdc)) constraints/grade.sdc \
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

# The views SDC defines the lane clocks at the layout's grade, and no arc or check of a model depends
# on a clock's period. The slow view of each level written again at 5.6 Gb/s must equal the
# hand-off's byte for byte.
HANDOFF_GRADE_VIEWS := $(HANDOFF)/grade

# $(call same_view,HANDOFF_VIEW,OTHER_GRADE_VIEW)
same_view = cmp -s $(1) $(2) && echo "handoff views: $(2) equals $(1)" \
	|| { echo "HANDOFF VIEWS FAIL $(2) differs from $(1)"; exit 1; }

handoff-views-grade: $(HANDOFF)/dsk_part/dsk_part_ss.lib $(HANDOFF)/dsk_top/dsk_top_ss.lib
	for level in dsk_part dsk_top; do \
	    mkdir -p $(HANDOFF_GRADE_VIEWS)/$$level/log; \
	    GRADE=5600 CORNER=SS LEVEL=$$level HANDOFF_VIEW_DIR=$(HANDOFF_GRADE_VIEWS)/$$level \
	        $(call pnr,flow/handoff/views.tcl,$(HANDOFF_GRADE_VIEWS)/$$level/log/views_ss.log) || exit 1; \
	    grep -h '^handoff: .* lane clocks at $(call grade_period,5600,hi) $(call grade_period,5600,lo) ps' \
	        $(HANDOFF_GRADE_VIEWS)/$$level/log/views_ss.log || exit 1; \
	    $(call same_view,$(HANDOFF)/$$level/$${level}_ss.lib,$(HANDOFF_GRADE_VIEWS)/$$level/$${level}_ss.lib); \
	done

# The comparison must fail on a copy of the partition's view with one setup value changed
handoff-views-grade-fault: $(HANDOFF)/dsk_part/dsk_part_ss.lib
	@mkdir -p $(HANDOFF_GRADE_VIEWS)/fault
	awk '/setup_rising/ { armed = 1 } armed && !done && /values\("/ { sub(/values\("-?/, "&9"); done = 1 } { print }' \
	    $< > $(HANDOFF_GRADE_VIEWS)/fault/dsk_part_ss.lib
	! cmp -s $< $(HANDOFF_GRADE_VIEWS)/fault/dsk_part_ss.lib
	! ( $(call same_view,$<,$(HANDOFF_GRADE_VIEWS)/fault/dsk_part_ss.lib) ) > $(HANDOFF_GRADE_VIEWS)/fault/compare.log
	grep -q '^HANDOFF VIEWS FAIL $(HANDOFF_GRADE_VIEWS)/fault/dsk_part_ss.lib differs' $(HANDOFF_GRADE_VIEWS)/fault/compare.log
	@echo "handoff views fault caught"

$(HANDOFF)/%_ss.spef $(HANDOFF)/%_tt.spef $(HANDOFF)/%_ff.spef: flow/handoff/spef.tcl flow/common.tcl
	@mkdir -p $(@D)/log
	LEVEL=$(*D) $(call pnr,flow/handoff/spef.tcl,$(@D)/log/spef.log)

# SDC of each mode, at the grade that its name gives, then its read-back alone at each corner; a file
# that fails it is removed
handoff_name = $(patsubst $(*D)_%,%,$(*F))
handoff_grade = $(filter $(GRADES),$(lastword $(subst _, ,$(handoff_name))))
handoff_mode = $(patsubst %_$(handoff_grade),%,$(handoff_name))
handoff_grade_env = GRADE=$(or $(handoff_grade),$(GRADE)) HANDOFF_GRADE=$(handoff_grade)

$(HANDOFF)/%.sdc: flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl flow/common.tcl
	@mkdir -p $(@D)/log
	LEVEL=$(*D) SIGNOFF_MODE=$(handoff_mode) $(handoff_grade_env) SDC=$@ \
	    $(call pnr,flow/handoff/sdc.tcl,$(@D)/log/sdc_$(handoff_name).log) || { rm -f $@; exit 1; }
	for corner in SS TT FF; do \
	    log=$(@D)/log/check_$(handoff_name)_$$corner.log; \
	    LEVEL=$(*D) SIGNOFF_MODE=$(handoff_mode) $(handoff_grade_env) CORNER=$$corner SDC=$@ \
	        $(call pnr,flow/handoff/sdc_check.tcl,$$log) || { grep -h 'HANDOFF SDC FAIL' $$log; rm -f $@; exit 1; }; \
	    grep -h '^handoff sdc\|^HANDOFF SDC' $$log; \
	done

# The read-back must fail, at each grade, on a written SDC that sources a file, names a port that the
# netlist lacks, has its lane clock's period changed, names a library of the slow corner when read at
# the fast one, or is the other grade's file, and on a scan SDC that defines a lane clock
HANDOFF_FAULT := $(HANDOFF)/fault

handoff-fault: $(addprefix handoff-fault-,$(GRADES)) $(HANDOFF)/dsk_part/dsk_part_scan_shift.sdc
	@mkdir -p $(HANDOFF_FAULT)
	(cat $(HANDOFF)/dsk_part/dsk_part_scan_shift.sdc; echo 'create_clock -name lclk_hi -period 625 [get_ports lclk_hi]') \
	    > $(HANDOFF_FAULT)/lane_clock.sdc
	! LEVEL=dsk_part SIGNOFF_MODE=scan_shift HANDOFF_GRADE= CORNER=TT SDC=$(HANDOFF_FAULT)/lane_clock.sdc \
	    $(call pnr,flow/handoff/sdc_check.tcl,$(HANDOFF_FAULT)/lane_clock.log)
	grep -h 'HANDOFF SDC FAIL.*lane clock lclk_hi in a file of no grade' $(HANDOFF_FAULT)/lane_clock.log
	@echo "handoff faults caught"

# Each grade's copies, from that grade's partition func_hi SDC
handoff_fault_sdc = $(HANDOFF)/dsk_part/dsk_part_func_hi_$*.sdc
handoff_fault_dir = $(HANDOFF_FAULT)/$*
handoff_fault_period = $(call grade_period,$*,hi)
handoff_fault_short_period = $(shell expr $(handoff_fault_period) - 100)

handoff-fault-%: $(foreach grade,$(GRADES),$(HANDOFF)/dsk_part/dsk_part_func_hi_$(grade).sdc)
	@mkdir -p $(handoff_fault_dir)
	(echo 'source /opt/signoff/sdc.tcl'; cat $(handoff_fault_sdc)) > $(handoff_fault_dir)/source.sdc
	(cat $(handoff_fault_sdc); echo 'set_false_path -to [get_ports no_such_port]') > $(handoff_fault_dir)/port.sdc
	sed 's/-name lclk_hi -period $(handoff_fault_period).0000/-name lclk_hi -period $(handoff_fault_short_period).0000/' $(handoff_fault_sdc) \
	    > $(handoff_fault_dir)/period.sdc
	sed 's#{\*/\(SDFH[^}]*_L\)}#{asap7sc7p5t_SEQ_LVT_SS_nldm_220123/\1}#' $(handoff_fault_sdc) > $(handoff_fault_dir)/library.sdc
	cp $(HANDOFF)/dsk_part/dsk_part_func_hi_$(filter-out $*,$(GRADES)).sdc $(handoff_fault_dir)/grade.sdc
	grep -q 'period $(handoff_fault_short_period).0000' $(handoff_fault_dir)/period.sdc
	grep -q 'SS_nldm_220123/SDFH' $(handoff_fault_dir)/library.sdc
	for item in "source:SS:it sources a file" "port:SS:messages while reading" "period:SS:slack" \
	        "library:FF:messages while reading" "grade:TT:lane clock"; do \
	    IFS=: read -r name corner reason <<< "$$item"; \
	    ! LEVEL=dsk_part SIGNOFF_MODE=func_hi GRADE=$* HANDOFF_GRADE=$* CORNER=$$corner SDC=$(handoff_fault_dir)/$$name.sdc \
	        $(call pnr,flow/handoff/sdc_check.tcl,$(handoff_fault_dir)/$$name.log) || exit 1; \
	    grep -h "HANDOFF SDC FAIL.*$$reason" $(handoff_fault_dir)/$$name.log || exit 1; \
	done
	@echo "handoff faults caught at $*"
