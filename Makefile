# Build of the read deskew and margin monitor: synthesis, layout stages and checks for each level.
# Tool bindings are in tools/tools.mk. Every stage writes under build/LEVEL/ and redoes itself only
# when the content of its inputs changes.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

json_files = $(shell python3 -c 'import json,sys; d=json.load(open("$(1)")); print(" ".join(d["files"]))')
PART_RTL := $(call json_files,designs/dsk_part.json)
TOP_RTL  := $(call json_files,design.json)

PART := build/dsk_part
TOP  := build/dsk_top

# The top's mode constraints; its views file serves only the hand-off and rebuilds nothing
TOP_SDC := $(filter-out constraints/dsk_top/views.sdc,$(wildcard constraints/dsk_top/*.sdc)) constraints/grade.sdc

# Speed grades (constraints/grade.sdc). Every layout stage is built at the 6.4 Gb/s grade, whatever the
# caller's environment holds; the sign-off judges the layout at SIGNOFF_GRADE, 6400 or 5600 (the
# requirements' grade), into a folder of its own.
export GRADE := 6400
SIGNOFF_GRADE ?= 6400
SIGNOFF_DIR ?= build/signoff-$(SIGNOFF_GRADE)

# Checks that hold at both grades take each in turn; $(call grade_period,GRADE,hi|lo) gives a lane
# period in ps as the constraints take it
GRADES := 6400 5600
grade_period = $(shell printf 'set GRADE %s\nsource constraints/grade.sdc\nputs $$lane_%s_period\n' $(1) $(2) | tclsh)

# Design descriptions of each grade (designs/grades.py)
check-grades:
	python3 designs/grades.py --check

.PHONY: check-grades signoff-grade release-grade
.PHONY: all part top synth-part floorplan-part place-part cts-part route-part eco-part final-part cts-top route-top eco-top final-top synth-top floorplan-top place-top clean \
	function early early-part early-top early-fault ci-layout ci-function ci-mutants ci-early-top ci-routed check-floorplan check-util check-util-fault check-bumps check-vt check-faults check-flow check-eco-fault check-flat check-flat-fault mutants ci signoff pictures \
	proof-mux proof-mux-fault

all: part top
part: place-part
top: synth-top

# Content stamps: a stamp is rewritten only when the digest of its inputs changes
define stamp
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

# Partition: synthesis
$(PART)/synth.stamp: FORCE
	$(call stamp,$(PART_RTL) constraints/dsk_part/*.sdc constraints/grade.sdc tools/synth.tcl)

$(PART)/synth/dsk_part.v: $(PART)/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(PART_RTL) > $(@D)/files.f
	$(call synthesize,dsk_part,$(@D),constraints/dsk_part/func_hi.sdc,$(@D)/files.f)
	@grep -E 'FLOW-040|^Cells|^Area|slack' $(@D)/synth.log | tail -5

synth-part: $(PART)/synth/dsk_part.v

# Partition: floorplan with pins, taps, grid and scan flops
$(PART)/floorplan.stamp: FORCE $(PART)/synth/dsk_part.v
	$(call stamp,$(PART)/synth/dsk_part.v flow/common.tcl flow/scan.tcl flow/dsk_part/floorplan.tcl flow/dsk_part/pins.tcl flow/dsk_part/grid.tcl constraints/dsk_part/*.sdc constraints/grade.sdc)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp $(PART)/synth/dsk_part.v
	LEVEL=dsk_part $(call pnr,flow/dsk_part/floorplan.tcl,$(PART)/floorplan.log)

floorplan-part: $(PART)/floorplan.odb

# Partition: placement with scan stitching and repair
$(PART)/place.stamp: FORCE $(PART)/floorplan.odb
	$(call stamp,$(PART)/floorplan.odb flow/place.tcl flow/scan.tcl)

$(PART)/placed.odb: $(PART)/place.stamp $(PART)/floorplan.odb
	LEVEL=dsk_part $(call pnr,flow/place.tcl,$(PART)/place.log)

place-part: $(PART)/placed.odb

# Repair sessions after the tree and before routing, one mode each: hold in every mode (scan inputs
# at their load pins), then setup at the slow corner. The partition's lane clock is generated at its
# mux, so its sessions load one corner each; the top has no generated clock and repairs hold with
# both corners loaded (SSFF), which keeps the slow corner's setup in view. The partition repairs
# capture hold only in its ECO rounds: its capture misses are the ring node's held data into the lane
# domain, beside the dq_ port registers, and 1,200 hold buffers placed there before routing cost the
# port paths 3.5 ps of their 1 ps margin.
# $(call repair_steps,LEVEL,FIRST_DB,WIRES,PREFIX,LAST_DB)
REPAIR_STEPS_dsk_part := hold:FF:func_hi hold:SS:func_hi hold:FF:func_lo hold:SS:func_lo hold:FF:scan_shift \
	hold:SS:scan_shift scan_hold:FF:scan_shift scan_hold:SS:scan_shift setup:SS:func_lo setup:SS:func_hi
REPAIR_STEPS_dsk_top := hold:SSFF:func_hi hold:SSFF:func_lo hold:SSFF:scan_shift scan_hold:FF:scan_shift \
	scan_hold:SS:scan_shift scan_balance:FF:scan_capture hold:SSFF:scan_capture setup:SS:func_lo setup:SS:func_hi

define repair_steps
	@in=$(2); n=0; \
	for step in $(REPAIR_STEPS_$(1)); do \
	    IFS=: read -r what corner mode <<< "$$step"; n=$$((n + 1)); \
	    out=build/$(1)/$(4)_$$n.odb; log=build/$(1)/$(4)_$${n}_$${what}_$${mode}_$$corner.log; \
	    if [ $$corner = SSFF ]; then corners="CORNERS=SS FF"; else corners="CORNER=$$corner"; fi; \
	    env "$$corners" LEVEL=$(1) IN=$$in OUT=$$out WIRES=$(3) STEP=$$what SIGNOFF_MODE=$$mode \
	        $(call pnr,flow/repair.tcl,$$log) || { tail -3 $$log; exit 1; }; \
	    grep -h '^repair ' $$log; in=$$out; \
	done; cp $$in $(5)
endef

# ECO rounds on the routed database, one mode each, each routing what it changed. The design round
# buffers scan_en, which case analysis hides from the earlier repairs, so that its slew at the port
# registers' SE pins stays within the limit. The partition's second capture round at FF takes what
# the first left once its hold cells are routed (5.8 ps at FF).
# $(call eco_steps,LEVEL,FIRST_DB,LAST_DB)
ECO_STEPS_dsk_part := design:SS:func_hi hold:FF:scan_shift hold:SS:scan_shift hold:FF:scan_capture hold:SS:scan_capture \
	hold:FF:scan_capture hold:FF:func_hi hold:FF:func_lo setup:SS:func_hi
# A step may end in a hold margin for the scan inputs in ps (default 8). The top's last shift round
# takes 20 there: chain hops from the ring's scan tree to the controller's cross 180 ps of skew behind
# a dozen hold buffers, and the sign-off's extraction read one of them 11.5 ps worse than ours. Other
# endpoints keep 5, since shift-mode hold buffers on functional inputs cost setup in func_hi.
ECO_STEPS_dsk_top := design:SSFF:func_hi hold:SSFF:scan_shift hold:SSFF:scan_capture hold:SSFF:func_hi hold:SSFF:func_lo \
	setup:SSFF:func_hi unhold:SSFF:func_hi hold:SSFF:scan_shift:20

# The stage checks every mode's hold at SS and FF before and after each round, each mode and corner
# in a session of its own: a round that leaves another mode's hold worse than it found it, and under
# 10 ps, is followed at once by a hold round in that mode at a raised margin. Final hold rounds then
# take every mode and corner under 8 ps, and the stage stops with an error if any is under 5 ps, the
# aim at sign-off, after its last round. The top's guard and final rounds load both corners.
define eco_steps
	ROUTER="$(PNR) -threads $(THREADS) -exit" CHECK_ROUTER="$(PNR) -threads 2 -exit" \
	    ECO_CHECK_JOBS=$(if $(filter dsk_top,$(1)),3,4) $(if $(filter dsk_top,$(1)),JOINT_CORNERS=1) \
	    flow/eco_stage.sh $(1) $(2) $(3) $(ECO_STEPS_$(1))
endef

# Partition: clock trees and repair
$(PART)/cts.stamp: FORCE $(PART)/placed.odb
	$(call stamp,$(PART)/placed.odb flow/cts.tcl flow/repair.tcl flow/scan.tcl tools/pnr_options.tcl)

$(PART)/cts.odb: $(PART)/cts.stamp $(PART)/placed.odb
	LEVEL=dsk_part $(call pnr,flow/cts.tcl,$(PART)/cts.log)
	$(call repair_steps,dsk_part,$(PART)/cts_tree.odb,placement,cts,$@)

cts-part: $(PART)/cts.odb

# Partition: routing, fill and the final database, GDS
$(PART)/route.stamp: FORCE $(PART)/cts.odb
	$(call stamp,$(PART)/cts.odb flow/route.tcl flow/repair.tcl flow/scan.tcl)

$(PART)/routed.odb: $(PART)/route.stamp $(PART)/cts.odb
	@mkdir -p $(PART)/reports
	$(call repair_steps,dsk_part,$(PART)/cts.odb,global,groute,$(PART)/route_ready.odb)
	LEVEL=dsk_part $(call pnr,flow/route.tcl,$(PART)/route.log)

$(PART)/eco.stamp: FORCE $(PART)/routed.odb
	$(call stamp,$(PART)/routed.odb flow/eco.tcl flow/eco_stage.sh flow/hold_check.tcl flow/scan.tcl)

$(PART)/eco.odb: $(PART)/eco.stamp $(PART)/routed.odb
	$(call eco_steps,dsk_part,$(PART)/routed.odb,$@)

$(PART)/finish.stamp: FORCE $(PART)/eco.odb
	$(call stamp,$(PART)/eco.odb flow/finish.tcl)

$(PART)/final.def: $(PART)/finish.stamp $(PART)/eco.odb
	LEVEL=dsk_part $(call pnr,flow/finish.tcl,$(PART)/finish.log)

$(PART)/gds.stamp: FORCE $(PART)/final.def
	$(call stamp,$(PART)/final.def flow/gds.py)

$(PART)/final.gds: $(PART)/gds.stamp $(PART)/final.def
	$(PYTHON_EXE) flow/gds.py dsk_part $(PART)/final.def $@ > $(PART)/gds.log 2>&1

route-part: $(PART)/routed.odb
eco-part: $(PART)/eco.odb
final-part: $(PART)/final.gds

# Top: synthesis with the partition as a black box
$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(TOP)/synth/dsk_top.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(call synthesize,dsk_top,$(@D),constraints/dsk_top/func_hi.sdc,$(@D)/files.f,dsk_part)

synth-top: $(TOP)/synth/dsk_top.v

# Partition abstract for the top: outline, pins and blockages from the placed partition
PART_VIEWS := $(PART)/views/dsk_part.lef $(foreach c,ss tt ff,$(PART)/views/dsk_part_$(c).lib)

$(PART)/views.stamp: FORCE $(PART)/eco.odb
	$(call stamp,$(PART)/eco.odb flow/abstract.tcl flow/view_checks.tcl constraints/dsk_part/views.sdc constraints/grade.sdc)

$(PART_VIEWS) &: $(PART)/views.stamp $(PART)/eco.odb
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	    STAGE=eco CORNER=$$corner LEVEL=dsk_part $(call pnr,flow/abstract.tcl,$(PART)/abstract_$$corner.log) || exit 1; \
	done

# Top: floorplan and placement
$(TOP)/floorplan.stamp: FORCE $(TOP)/synth/dsk_top.v $(PART_VIEWS)
	$(call stamp,$(TOP)/synth/dsk_top.v $(PART_VIEWS) flow/common.tcl flow/dsk_top/floorplan.tcl flow/dsk_top/pins.tcl flow/dsk_top/grid.tcl $(TOP_SDC))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/synth/dsk_top.v $(PART_VIEWS)
	LEVEL=dsk_top $(call pnr,flow/dsk_top/floorplan.tcl,$(TOP)/floorplan.log)

floorplan-top: $(TOP)/floorplan.odb

$(TOP)/place.stamp: FORCE $(TOP)/floorplan.odb
	$(call stamp,$(TOP)/floorplan.odb flow/place.tcl flow/scan.tcl)

$(TOP)/placed.odb: $(TOP)/place.stamp $(TOP)/floorplan.odb
	LEVEL=dsk_top $(call pnr,flow/place.tcl,$(TOP)/place.log)

place-top: $(TOP)/placed.odb

# Top: clock trees, routing, fill and the final database, GDS with the partition's
$(TOP)/cts.stamp: FORCE $(TOP)/placed.odb
	$(call stamp,$(TOP)/placed.odb flow/cts.tcl flow/repair.tcl flow/scan.tcl flow/dsk_top/scan_balance.tcl tools/pnr_options.tcl)

$(TOP)/cts.odb: $(TOP)/cts.stamp $(TOP)/placed.odb
	LEVEL=dsk_top $(call pnr,flow/cts.tcl,$(TOP)/cts.log)
	$(call repair_steps,dsk_top,$(TOP)/cts_tree.odb,placement,cts,$@)

$(TOP)/route.stamp: FORCE $(TOP)/cts.odb
	$(call stamp,$(TOP)/cts.odb flow/route.tcl flow/repair.tcl flow/scan.tcl flow/dsk_top/scan_balance.tcl)

$(TOP)/routed.odb: $(TOP)/route.stamp $(TOP)/cts.odb
	@mkdir -p $(TOP)/reports
	$(call repair_steps,dsk_top,$(TOP)/cts.odb,global,groute,$(TOP)/route_ready.odb)
	LEVEL=dsk_top $(call pnr,flow/route.tcl,$(TOP)/route.log)

$(TOP)/eco.stamp: FORCE $(TOP)/routed.odb
	$(call stamp,$(TOP)/routed.odb flow/eco.tcl flow/eco_stage.sh flow/hold_check.tcl flow/scan.tcl)

$(TOP)/eco.odb: $(TOP)/eco.stamp $(TOP)/routed.odb
	$(call eco_steps,dsk_top,$(TOP)/routed.odb,$@)

$(TOP)/finish.stamp: FORCE $(TOP)/eco.odb
	$(call stamp,$(TOP)/eco.odb flow/finish.tcl)

$(TOP)/final.def: $(TOP)/finish.stamp $(TOP)/eco.odb
	LEVEL=dsk_top $(call pnr,flow/finish.tcl,$(TOP)/finish.log)

$(TOP)/gds.stamp: FORCE $(TOP)/final.def $(PART)/final.gds
	$(call stamp,$(TOP)/final.def $(PART)/final.gds flow/gds.py)

$(TOP)/final.gds: $(TOP)/gds.stamp $(TOP)/final.def $(PART)/final.gds
	$(PYTHON_EXE) flow/gds.py dsk_top $(TOP)/final.def $@ $(PART)/final.gds > $(TOP)/gds.log 2>&1

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/routed.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.gds

# Timing reports of one stage in each mode, one corner a session: make reports-part STAGE=routed
STAGE ?= eco
MODES := func_hi func_lo scan_shift scan_capture

reports-%:
	@mkdir -p build/dsk_$*/reports
	for mode in $(MODES); do for corner in SS FF; do \
	    STAGE=$(STAGE) CORNER=$$corner SIGNOFF_MODE=$$mode LEVEL=dsk_$* \
	        $(call pnr,flow/report.tcl,build/dsk_$*/reports/$(STAGE)_$${mode}_$$corner.log) || exit 1; \
	    head -3 build/dsk_$*/reports/$(STAGE)_$${mode}_$$(echo $$corner | tr A-Z a-z).summary; \
	    grep -h '^clock gates' build/dsk_$*/reports/$(STAGE)_$${mode}_$$corner.log; \
	done; done

# Layout pictures for the README and the run records, from the final DEFs
PICTURES := doc/pictures/dsk_part.png doc/pictures/dsk_top.png doc/pictures/dsk_part_units.png \
    doc/pictures/dsk_top_centre.png

pictures: $(PICTURES)

doc/pictures/dsk_part.png: $(PART)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=dsk_part DEF=$< PNG=$@ RESOLUTION=0.1 openroad -exit flow/picture.tcl > $(PART)/picture.log 2>&1

doc/pictures/dsk_top.png: $(TOP)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=dsk_top DEF=$< PNG=$@ RESOLUTION=1.0 openroad -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

# The SRAM centre's west half, routed, with the grid up to M9
doc/pictures/dsk_top_centre.png: $(TOP)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=dsk_top DEF=$< PNG=$@ RESOLUTION=0.15 AREA="600 0 760 117.72" \
	    openroad -exit flow/picture.tcl > $(TOP)/picture_centre.log 2>&1

doc/pictures/dsk_part_units.png: $(PART)/final.def flow/unit_map.py
	@mkdir -p $(@D)
	python3 flow/unit_map.py $< $@ 4

# Simulations of the netlist and the four-state check, equivalence, hand-off views
include checks/sim.mk
include tools/equiv.mk
include flow/handoff.mk
include flow/power.mk

# Flat timing of the paths between the levels, each mode at SS and FF, on the final databases
$(PART)/spef.stamp: FORCE $(PART)/final.def
	$(call stamp,$(PART)/final.def flow/spef.tcl)

$(PART)/final.spef: $(PART)/spef.stamp $(PART)/final.def
	LEVEL=dsk_part $(call pnr,flow/spef.tcl,$(PART)/spef.log)

$(TOP)/spef.stamp: FORCE $(TOP)/final.def
	$(call stamp,$(TOP)/final.def flow/spef.tcl)

$(TOP)/final.spef: $(TOP)/spef.stamp $(TOP)/final.def
	LEVEL=dsk_top $(call pnr,flow/spef.tcl,$(TOP)/spef.log)

FLAT_INPUTS = PART_NETLIST=$(PART)/final.v TOP_NETLIST=$(TOP)/final.v PART_SPEF=$(PART)/final.spef \
	TOP_SPEF=$(TOP)/final.spef

# Clock insertion and skew, pin orders and the PHY's black-box view, hand-off views
include checks/clocks.mk
include flow/pins.mk
include checks/docs.mk
include checks/formal.mk
include flow/timing.mk
include checks/bench_cases.mk

# Flat timing at both grades; the 6.4 Gb/s logs stay in flat/, where the timing summary reads them
check-flat: $(PART)/final.spef $(TOP)/final.spef
	for grade in $(GRADES); do \
	    dir=$(TOP)/flat; [ $$grade = 6400 ] || dir=$(TOP)/flat-$$grade; mkdir -p $$dir; \
	    for mode in $(MODES); do for corner in SS FF; do \
	        $(FLAT_INPUTS) GRADE=$$grade SIGNOFF_MODE=$$mode CORNER=$$corner \
	            $(call pnr,checks/flat_timing.tcl,$$dir/$${mode}_$$corner.log); status=$$?; \
	        echo "grade $$grade"; grep -h '^flat \|^FLAT' $$dir/$${mode}_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	    done; done; \
	done

# The flat check must fail with ctl_clk cut to 300 ps
check-flat-fault: $(PART)/final.spef $(TOP)/final.spef
	@mkdir -p $(TOP)/flat
	! $(FLAT_INPUTS) FLAT_SDC=tests/cases/flat_short_period.sdc SIGNOFF_MODE=func_hi CORNER=SS \
	    $(call pnr,checks/flat_timing.tcl,$(TOP)/flat/fault.log)
	grep -q '^FLAT TIMING FAIL func_hi SS' $(TOP)/flat/fault.log
	@echo "flat fault caught"

# Every level from a clean build to GDS, ECOs included, then the whole sign-off of each at
# SIGNOFF_GRADE, and the project's own checks of the final layouts. After a change that moves the
# recorded figures, give SIGNOFF_RECORD=--record and commit runs/signoff.csv (one row set a grade).
# signoff-grade signs off the layout as built, at SIGNOFF_GRADE, without building anything.
SIGNOFF_RECORD ?=

signoff:
	$(MAKE) clean
	$(MAKE) final-part final-top
	$(MAKE) handoff-pins
	$(MAKE) signoff-grade
	$(MAKE) reports-part reports-top
	$(MAKE) check-flow check-flat check-clocks check-mux check-util check-bumps check-vt check-phy-view check-constraints-doc equiv \
	    check-scan check-scan-top check-x proof-mux proof-mux-fault power-breakdown-part power-breakdown-top \
	    power-breakdown-fault

signoff-grade:
	signoff run signoff/dsk_part.toml -D grade=$(SIGNOFF_GRADE) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/dsk_part
	signoff run signoff/dsk_top.toml -D grade=$(SIGNOFF_GRADE) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/dsk_top

# The release bars at one grade on the layout as built, building nothing. The sign-off compares the
# figures with runs/signoff.csv and refuses to record in the same run, so the record comes first, from
# make signoff SIGNOFF_RECORD=--record or a run with --only and --record of the checks whose figures
# moved.
# Into folders of their own, so that the whole runs in build/signoff-GRADE stay; the top's level
# check reads the partition's release report beside it
RELEASE_DIR = build/release-$(SIGNOFF_GRADE)
release-grade:
	signoff run signoff/dsk_part.toml -D grade=$(SIGNOFF_GRADE) --release --out $(RELEASE_DIR)/dsk_part
	signoff run signoff/dsk_top.toml -D grade=$(SIGNOFF_GRADE) --release --out $(RELEASE_DIR)/dsk_top

# Checks that CI runs: the sign-off's function group, its early checks on each placed level, and the
# floorplan and scan targets
SIGNOFF_OUT := build/signoff-ci

# Cores of each sign-off run that CI starts beside the layout
SIGNOFF_JOBS ?= 3

# The bench group of each level at each grade, four runs side by side. Coverage is taken at the top at
# 6.4 Gb/s only: the top's bench holds every module of both levels, the RTL is the same at both grades,
# and the bench differs in its clock period alone.
FUNCTION_RUNS := dsk_top-6400 dsk_part-6400 dsk_top-5600 dsk_part-5600

function: check-grades
	signoff lock
	$(MAKE) -Otarget -j4 $(addprefix function-,$(FUNCTION_RUNS))

function-%:
	checks=lock,design,bench; if [ $* = dsk_top-6400 ]; then checks=$$checks,coverage; fi; \
	    signoff run signoff/$(word 1,$(subst -, ,$*)).toml -D grade=$(word 2,$(subst -, ,$*)) -j $(SIGNOFF_JOBS) \
	        --only $$checks --out $(SIGNOFF_OUT)/$*

# An early run takes no pending row, so the top's report is held to signoff/pending here: it fails
# on any item that the list does not name
early: $(PART)/placed.def $(TOP)/placed.def
	$(MAKE) early-part early-top

# Each level's early run on its placed DEF as it stands, with no prerequisite, so that CI can start
# it while the same level is routed. The top's audits of its four modes take up to an hour each
# and run side by side only with enough cores: at 3 they ran one after another.
EARLY_JOBS ?= 8

early-part:
	@test -s $(PART)/placed.def || { echo "MISS $(PART)/placed.def is missing"; exit 1; }
	signoff run signoff/dsk_part.toml --early $(PART)/placed.def -j $(EARLY_JOBS) --out $(SIGNOFF_OUT)/dsk_part.early

early-top:
	@test -s $(TOP)/placed.def || { echo "MISS $(TOP)/placed.def is missing"; exit 1; }
	-signoff run signoff/dsk_top.toml --early $(TOP)/placed.def -j $(EARLY_JOBS) --out $(SIGNOFF_OUT)/dsk_top.early
	$(PYTHON_EXE) checks/early_listed.py $(SIGNOFF_OUT)/dsk_top.early/report.json signoff/pending dsk_top

# The same reading must fail on a copy of the top's report with one item of exceptions failed, which
# the pending list does not name
early-fault:
	$(PYTHON_EXE) tests/cases/early_failed_item.py $(SIGNOFF_OUT)/dsk_top.early/report.json exceptions \
	    $(SIGNOFF_OUT)/dsk_top.early/fault_report.json
	! $(PYTHON_EXE) checks/early_listed.py $(SIGNOFF_OUT)/dsk_top.early/fault_report.json signoff/pending dsk_top \
	    > $(SIGNOFF_OUT)/dsk_top.early/fault.log
	grep -q '^MISS dsk_top-[0-9]*: exceptions:.* failed in the early run and is not in the pending list' \
	    $(SIGNOFF_OUT)/dsk_top.early/fault.log
	@echo "early fault caught"

$(PART)/placed.def: $(PART)/placed.odb
$(TOP)/placed.def: $(TOP)/placed.odb

check-floorplan: $(PART)/placed.odb $(TOP)/placed.odb
	LEVEL=dsk_part ODB=$(PART)/placed.odb $(PNR) -exit checks/floorplan.tcl
	LEVEL=dsk_top ODB=$(TOP)/placed.odb $(PNR) -exit checks/floorplan.tcl

# The floorplan check must fail on a partition with a misplaced pin and a broken chain, and the SLVT
# check on a limit that the routed partition exceeds
check-faults: $(PART)/placed.odb $(PART)/final.odb
	$(PNR) -exit tests/cases/misplaced_pin.tcl > $(PART)/fault_misplaced_pin.log 2>&1
	! LEVEL=dsk_part ODB=$(PART)/fault_misplaced_pin.odb $(PNR) -exit checks/floorplan.tcl > $(PART)/fault_check.log 2>&1
	grep -q "MISS pin dq_vld on the south edge" $(PART)/fault_check.log
	grep -q "MISS chain 3 does not end" $(PART)/fault_check.log
	! LEVEL=dsk_part ODB=$(PART)/final.odb SLVT_MAX_PCT=1 $(PNR) -exit checks/vt_share.tcl > $(PART)/fault_vt.log 2>&1
	grep -q "SLVT SHARE FAIL" $(PART)/fault_vt.log
	! checks/flow_clean.sh tests/cases/flow_negative_slack dsk_part /dev/null > $(PART)/fault_flow.log 2>&1
	grep -q "MISS dsk_part: setup slack -12.5 ps" $(PART)/fault_flow.log
	@echo "check faults caught"

# The ECO stage's closing check must stop on the routed partition, whose capture hold misses, when
# it may run no round
check-eco-fault: $(PART)/routed.odb
	@mkdir -p $(PART)/eco_fault
	! ROUTER="$(PNR) -threads $(THREADS) -exit" ECO_CHECK_DIR=$(PART)/eco_fault HOLD_TARGET=-1000 \
	    flow/eco_stage.sh dsk_part $(PART)/routed.odb $(PART)/eco_fault/eco.odb > $(PART)/eco_fault.log 2>&1
	grep -q '^ECO HOLD FAIL dsk_part: under 5 ps: ' $(PART)/eco_fault.log
	grep -q '^\(ECO HOLD FAIL dsk_part: under 5 ps: \)\?scan_capture:SS:' $(PART)/eco_fault.log
	@echo "eco hold fault caught"

# Router violations and slack of the last stage at each level, unless signoff/pending lists them
check-flow:
	checks/flow_clean.sh $(PART)/reports dsk_part
	checks/flow_clean.sh $(TOP)/reports dsk_top

# The sign-off's mutants at the top, whose bench holds every module of both levels
mutants:
	signoff run signoff/dsk_top.toml --only mutants -j $(MUTANTS_JOBS) --out $(SIGNOFF_OUT)/dsk_top.mutants

MUTANTS_JOBS ?= 6

# The bump sites in the top's sign-off configuration against those of its final DEF, since the
# outline moves them
check-bumps: $(TOP)/final.def
	python3 flow/bumps.py $< > $(TOP)/bumps.toml
	sed -n '/^# Supply bumps, written by flow\/bumps.py/,/^sources.VSS/p' signoff/dsk_top.toml | diff -q - $(TOP)/bumps.toml \
	    || { echo "MISS bump sites in signoff/dsk_top.toml differ from flow/bumps.py on $<"; exit 1; }
	@echo "bump sites match the final DEF"

# The routed partition's logic cells at 61 to 63% of its core, and the same check failing on a band
# that no routed partition of this outline can meet
check-util: $(PART)/final.odb
	ODB=$(PART)/final.odb $(PNR) -exit checks/utilization.tcl > $(PART)/utilization.log 2>&1; status=$$?; \
	    tail -2 $(PART)/utilization.log; exit $$status

check-util-fault: $(PART)/final.odb
	! ODB=$(PART)/final.odb UTIL_MIN=63.5 UTIL_MAX=65.5 $(PNR) -exit checks/utilization.tcl > $(PART)/fault_util.log 2>&1
	grep -q "UTILIZATION FAIL" $(PART)/fault_util.log
	@echo "utilization fault caught"

check-vt: $(PART)/final.odb $(TOP)/final.odb
	LEVEL=dsk_part ODB=$(PART)/final.odb $(PNR) -exit checks/vt_share.tcl
	LEVEL=dsk_top ODB=$(TOP)/final.odb $(PNR) -exit checks/vt_share.tcl

# CI in three lanes side by side: the layout with its checks, the bench group with the bench cases,
# and the mutants. Each lane's targets print as they end (-Otarget). The layout lane starts each
# level's early run as soon as that level is placed, beside the stages that follow, because the
# top's early run takes an hour or more.
ci:
	$(MAKE) -Otarget -j3 ci-layout ci-function ci-mutants

# The bench and mutant lanes yield the processor to the layout lane, whose top early run is the
# longest step and runs its four audits on one core each
ci-function:
	nice -n 10 $(MAKE) function
	nice -n 10 $(MAKE) bench-cases

ci-mutants:
	nice -n 10 $(MAKE) mutants

ci-layout:
	$(MAKE) $(PART)/placed.odb
	$(MAKE) -Otarget -j3 early-part final-part synth-top
	$(MAKE) $(TOP)/placed.odb
	$(MAKE) -Otarget -j2 ci-early-top ci-routed

ci-early-top:
	$(MAKE) early-top
	$(MAKE) early-fault

ci-routed:
	$(MAKE) final-part final-top
	$(MAKE) reports-part reports-top
	$(MAKE) check-flow check-flat check-flat-fault check-clocks check-clocks-fault check-mux check-mux-fault check-util check-util-fault check-bumps \
	    check-phy-view check-phy-view-fault check-constraints-doc check-constraints-doc-fault equiv equiv-fault check-floorplan check-vt check-faults check-eco-fault check-scan \
	    check-scan-fault check-scan-top check-scan-top-fault check-x proof-mux proof-mux-fault

clean:
	rm -rf build/dsk_part build/dsk_top build/pins build/phy
