# Bench runs of the rate-change, drift and sweep cases, at both grades and at every legal MON_SLICES.
# The slice counts come from a copy of the package under CASES_DIR, so rtl/ is never touched.
# BENCH_RTL names another folder of the same RTL files to run them on instead.

BENCH_CASES := rate_return halt_answer drift_cut dwell_write rate_toggle rate_flutter rate_switch offset_lead drift dwell_max
BENCH_SLICES := 38 76 152
BENCH_PERIODS := 0.625 0.714
BENCH_RTL ?= rtl

# Listed misses, as run:period:slices[:plusarg...], each at a period and slice count where it was seen
# failing: open defects kept as runs that must fail (testbench README, Misses). None is listed now.
BENCH_MISSES :=

# The first error with which a listed miss must fail. The misses listed last failed first on the rate
# that st_rate shows against cu_rate, once the PHY had resumed before the change was done; any other
# first error is a new failure.
MISS_FIRST := first: p[0-9] st_rate [01] differs from cu_rate [01]$$
CASES_DIR ?= build/bench-cases

# Two simulator threads a run, so THREADS / 2 runs side by side
CASES_JOBS = $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )))

BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
case_rtl = $(patsubst $(BENCH_RTL)/dsk_pkg.sv,$(CASES_DIR)/s$(1)/dsk_pkg.sv,$(patsubst rtl/%,$(BENCH_RTL)/%,$(TOP_RTL)))
CASE_LOGS := $(foreach slices,$(BENCH_SLICES),$(foreach period,$(BENCH_PERIODS),\
	$(foreach test,$(BENCH_CASES),$(CASES_DIR)/s$(slices)/$(test)-$(period).log)))

miss_field = $(word $(2),$(subst :, ,$(1)))
miss_args = $(wordlist 4,99,$(subst :, ,$(1)))
miss_log = $(CASES_DIR)/s$(call miss_field,$(1),3)/miss-$(call miss_field,$(1),1)$(subst =,,$(subst +,-,$(call miss_args,$(1))))-$(call miss_field,$(1),2).log
MISS_LOGS := $(foreach miss,$(BENCH_MISSES),$(call miss_log,$(miss)))
CASE_SLICES := $(sort $(BENCH_SLICES) $(foreach miss,$(BENCH_MISSES),$(call miss_field,$(miss),3)))

.PRECIOUS: $(CASES_DIR)/s%/dsk_pkg.sv

$(CASES_DIR)/s%/dsk_pkg.sv: FORCE
	@mkdir -p $(@D)
	@sed 's/^\( *localparam int MON_SLICES = \)[0-9]*;/\1$*;/' $(BENCH_RTL)/dsk_pkg.sv > $@
	@grep -q '^ *localparam int MON_SLICES = $*;' $@ || { echo "MISS MON_SLICES not set to $* in $@"; exit 1; }

$(CASES_DIR)/s%/files.f: $(CASES_DIR)/s%/dsk_pkg.sv
	@printf '%s\n' tb/kit_cells.sv model/fakeram_256x64.v $(call case_rtl,$*) $(BENCH_TB) > $@

define case_run
$(CASES_DIR)/s$(1)/$(2)-$(3).log: $(CASES_DIR)/s$(1)/files.f FORCE
	@$$(call simulate_bench,$$<,dsk_tb,+test=$(2) +period_ns=$(3),1,2) > $$@ 2>&1; \
	    status=$$$$?; tail -1 $$@ | grep -qx 'BENCH PASS' && [ $$$$status -eq 0 ]
endef
$(foreach slices,$(BENCH_SLICES),$(foreach period,$(BENCH_PERIODS),$(foreach test,$(BENCH_CASES),\
	$(eval $(call case_run,$(slices),$(test),$(period))))))

# A listed miss is judged from its log, so its recipe never stops the other runs
define miss_run
$(call miss_log,$(1)): $(CASES_DIR)/s$(call miss_field,$(1),3)/files.f FORCE
	@$$(call simulate_bench,$$<,dsk_tb,+test=$(call miss_field,$(1),1) +period_ns=$(call miss_field,$(1),2) $(call miss_args,$(1)),1,2) > $$@ 2>&1; true
endef
$(foreach miss,$(BENCH_MISSES),$(eval $(call miss_run,$(miss))))

# Every run must end with its pass line. The table gives each run's last line and the figures that
# the runs print (read latency, rate change times, full sweep length). A listed miss must end with the
# bench's own fail line, and a watchdog or a missing verdict counts against it as much as a pass does.
bench-cases:
	@mkdir -p $(CASES_DIR)
	@rm -f $(CASE_LOGS) $(MISS_LOGS)
	@for slices in $(CASE_SLICES); do $(MAKE) --no-print-directory $(CASES_DIR)/s$$slices/files.f || exit 1; done
	-@$(MAKE) --no-print-directory -k -j$(CASES_JOBS) $(CASE_LOGS) $(MISS_LOGS) > $(CASES_DIR)/make.log 2>&1
	@failed=0; for log in $(CASE_LOGS); do \
	    last=$$(tail -1 $$log 2>/dev/null | cut -c1-150); \
	    figures=$$(grep -hoE '^FIGURE [a-z_]+ [0-9.]+|(sweep_cycles|read_latency_cycles) [0-9]+' $$log 2>/dev/null | sed 's/^FIGURE //' | tr '\n' ' '); \
	    printf '%-44s %s %s\n' "$$log" "$$last" "$$figures"; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	listed=0; unlisted=0; for log in $(MISS_LOGS); do \
	    last=$$(tail -1 $$log 2>/dev/null | cut -c1-150); \
	    last="$${last:-no log}"; \
	    if printf '%s\n' "$$last" | grep -Eq '^BENCH FAIL: [0-9]+ errors, $(MISS_FIRST)'; then \
	        verdict="listed miss"; listed=$$((listed + 1)); \
	    else \
	        verdict="LISTED MISS DID NOT FAIL AS LISTED"; unlisted=$$((unlisted + 1)); \
	    fi; \
	    printf '%-60s %s: %s\n' "$$log" "$$verdict" "$$last"; \
	done; \
	echo "bench cases: $$failed of $(words $(CASE_LOGS)) runs failed, $$listed of $(words $(MISS_LOGS)) listed misses failed as listed (BENCH_RTL=$(BENCH_RTL))"; \
	[ $$failed -eq 0 ] && [ $$unlisted -eq 0 ]

.PHONY: bench-cases
