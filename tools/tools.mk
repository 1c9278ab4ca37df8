# Tool bindings. The rest of the build names only the variables and macros below.

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
THREADS  ?= 4

# $(call synthesize,TOP,OUT_DIR,SDC,FILELIST,BLACKBOXES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(2)/synth.log 2>&1

# $(call pnr,SCRIPT,LOG)
pnr = $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call simulate,FILELIST,TOP,PLUSARGS,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(4) $(3)

# $(call simulate_threads,FILELIST,TOP,PLUSARGS,SEED,SIM_THREADS)
simulate_threads = $(SIM) sim -f $(1) --top $(2) --seed $(4) --threads $(5) $(3)

# $(call simulate_bench,FILELIST,TOP,PLUSARGS,SEED,SIM_THREADS): the testbench at the sign-off's time unit,
# with its build held to SIM_THREADS as well
simulate_bench = $(SIM) sim -f $(1) --top $(2) --seed $(4) --threads $(5) --build-threads $(5) --timescale 1ns/1ps $(3)

# $(call simulate_netlist,FILELIST,TOP,PLUSARGS,SEED): a netlist on the kit's cell models, without
# their specify blocks
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed $(4) --threads $(THREADS) -nospecify $(3)
