# Lane clock mux interlock with its rate sequencer, run from the repository root

[tasks]
interlock prove free
gates prove
margin prove
overlap cover free
witness bmc

[options]
prove: mode prove
cover: mode cover
cover: depth 40
bmc: mode bmc
bmc: depth 150
multiclock on
timeout 600

[engines]
prove: abc pdr
cover: smtbmc yices
bmc: abc bmc3

[script]
# The gates task's limits follow from the lane clocks' duty cycle in the specification
free: read_slang -G HI_RISE_LIMIT=0 -G LO_RISE_LIMIT=0 --top dsk_mux_formal -f files.f
gates: read_slang -G HI_RISE_LIMIT=2 -G LO_RISE_LIMIT=1 --top dsk_mux_formal -f files.f
margin: read_slang -G HI_RISE_LIMIT=1 -G LO_RISE_LIMIT=1 --top dsk_mux_formal -f files.f
witness: read_slang -G HI_RISE_LIMIT=1 -G LO_RISE_LIMIT=1 -G WITNESS=1 --top dsk_mux_formal -f files.f
prep -top dsk_mux_formal
# Harness registers step with the solver; clk2fflogic then takes the leg clocks
formalff -clk2ff w:global_clock %co:+[CLK] t:$dff %i

[files]
rtl/dsk_pkg.sv
rtl/dsk_sync.sv
rtl/dsk_rst_sync.sv
rtl/dsk_clk_tmux.sv
rtl/dsk_icg.sv
rtl/dsk_clk_or.sv
rtl/dsk_clk_mux.sv
rtl/dsk_rate_seq.sv
formal/cells.sv
formal/dsk_mux_formal.sv

[file files.f]
dsk_pkg.sv
dsk_sync.sv
dsk_rst_sync.sv
dsk_clk_tmux.sv
dsk_icg.sv
dsk_clk_or.sv
dsk_clk_mux.sv
dsk_rate_seq.sv
cells.sv
dsk_mux_formal.sv
