# Pin orders of both levels and the PHY's black-box view, generated from the final databases into
# build/ and copied under doc/ to be committed, and the top timed against that view. The Makefile
# includes this file after its own variables.

PINS_BUILD := build/pins
PHY_BUILD := build/phy
PHY_VIEW := dsk_phy_bb.v dsk_phy_bb.lef dsk_phy_bb_ss.lib dsk_phy_bb_tt.lib dsk_phy_bb_ff.lib
PHY_VIEW_BUILT := $(addprefix $(PHY_BUILD)/view/,$(PHY_VIEW))
PIN_ORDERS_BUILT := $(PINS_BUILD)/dsk_part_pins.csv $(PINS_BUILD)/dsk_top_pins.csv

.PHONY: handoff-pins pin-orders phy-view check-phy-view check-phy-view-fault

$(PINS_BUILD)/%_pins.csv: build/%/final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py $< $@

$(PHY_VIEW_BUILT) &: $(PINS_BUILD)/dsk_top_pins.csv flow/phy_view.py
	python3 flow/phy_view.py $< $(PHY_BUILD)/view

# The files that the sign-off's rebuilt check holds the committed copies to
handoff-pins: $(PIN_ORDERS_BUILT) $(PHY_VIEW_BUILT)

pin-orders: $(PIN_ORDERS_BUILT)
	@mkdir -p doc/pins
	cp $^ doc/pins/

phy-view: $(PHY_VIEW_BUILT)
	@mkdir -p doc/phy
	cp $^ doc/phy/

# The top in each functional mode at SS and FF, at each speed grade, timed against its own port
# delays (sdc) and against the committed view with the lane clocks at the top's ports (phy:ports),
# which must agree within the tolerance in ps. A third timing with the lane clocks driven from the
# view's pins (phy:phy) is shown beside them and not judged, since it moves the edge that the port
# delays count from. The view itself has no period in it, so one view serves both grades.
PHY_VIEW_SPEF ?= $(TOP)/final.spef
PHY_VIEW_RUNS := func_hi_SS func_hi_FF func_lo_SS func_lo_FF
PHY_VIEW_TOLERANCE := 3
PHY_WRAP := $(PHY_BUILD)/check/dsk_top_core.v $(PHY_BUILD)/check/wrap_ports.v $(PHY_BUILD)/check/wrap_phy.v

$(PHY_WRAP) &: $(TOP)/final.def doc/phy/dsk_phy_bb.v checks/phy_view_wrap.py
	python3 checks/phy_view_wrap.py $(TOP)/final.v doc/phy/dsk_phy_bb.v $(PHY_BUILD)/check

# $(call phy_view_run,OUT_DIR,VIEW_DIR,RUN,VIEW:LANE_CLOCK,GRADE)
define phy_view_run
	IFS=: read -r view lane_clock <<< "$(4)"; run=$(3); name=$(1)/$${run}_$${lane_clock:-sdc}; \
	GRADE=$(5) SPEF=$(PHY_VIEW_SPEF) WRAP_DIR=$(PHY_BUILD)/check VIEW_DIR=$(2) VIEW=$$view LANE_CLOCK=$$lane_clock \
	    SIGNOFF_MODE=$${run%_*} CORNER=$${run##*_} OUT=$$name.slack \
	    $(call pnr,checks/phy_view.tcl,$$name.log) || { tail -3 $$name.log; exit 1; }
endef

# Each grade is compared on its own, and both are compared before the target fails
check-phy-view: $(PHY_VIEW_SPEF) $(PHY_WRAP)
	@for grade in $(GRADES); do rm -rf $(PHY_BUILD)/check/$$grade; mkdir -p $(PHY_BUILD)/check/$$grade; done
	@for grade in $(GRADES); do for run in $(PHY_VIEW_RUNS); do for step in sdc: phy:ports phy:phy; do \
	    $(call phy_view_run,$(PHY_BUILD)/check/$$grade,doc/phy,$$run,$$step,$$grade); \
	done; done; done
	status=0; for grade in $(GRADES); do \
	    python3 checks/phy_view_compare.py $(PHY_VIEW_TOLERANCE) $(PHY_BUILD)/check/$$grade $(PHY_VIEW_RUNS) --phy-clock \
	        --grade $$grade || status=1; \
	done; exit $$status

# At each grade, the comparison must fail on a view whose sample window comes 30 ps late, and on a
# missing report
check-phy-view-fault: $(PHY_VIEW_SPEF) $(PHY_WRAP)
	@rm -rf $(PHY_BUILD)/fault
	python3 flow/phy_view.py doc/pins/dsk_top_pins.csv $(PHY_BUILD)/fault/view --late 494 --early 430
	@for grade in $(GRADES); do mkdir -p $(PHY_BUILD)/fault/$$grade; for step in sdc: phy:ports; do \
	    $(call phy_view_run,$(PHY_BUILD)/fault/$$grade,$(PHY_BUILD)/fault/view,func_hi_SS,$$step,$$grade); \
	done; done
	for grade in $(GRADES); do \
	    dir=$(PHY_BUILD)/fault/$$grade; \
	    ! python3 checks/phy_view_compare.py $(PHY_VIEW_TOLERANCE) $$dir func_hi_SS --grade $$grade > $$dir/late.log || exit 1; \
	    grep -q "^MISS func_hi SS samples p0 max: .* ps beyond" $$dir/late.log || exit 1; \
	    grep -q "^MISS func_hi SS samples p0 min: .* ps beyond" $$dir/late.log || exit 1; \
	    rm $$dir/func_hi_SS_sdc.slack; \
	    ! python3 checks/phy_view_compare.py $(PHY_VIEW_TOLERANCE) $$dir func_hi_SS --grade $$grade > $$dir/missing.log || exit 1; \
	    grep -q "^MISS no report $$dir/func_hi_SS_sdc.slack" $$dir/missing.log || exit 1; \
	    echo "phy view fault caught at $$grade"; \
	done
