# Lane clock mux interlock with its rate sequencer, run from the repository root

[tasks]
interlock prove free
gates_6400 prove gates
gates_5600 prove gates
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
free: read_slang -G HI_RISE_LIMIT=0 -G LO_RISE_LIMIT=0 --top dsk_mux_formal -f files.f
# Each gates task takes its grade's lane periods from the constraints, and the harness turns them
# into edge counts under the lane clocks' duty cycle in the specification
--pycode-begin--
import subprocess
if "gates" in tags:
    grade = task.split("_")[1]
    script = f"set GRADE {grade}\nsource constraints/grade.sdc\nputs \"$lane_hi_period $lane_lo_period\"\n"
    hi, lo = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
    output(f"read_slang -G LANE_HI_PERIOD={hi} -G LANE_LO_PERIOD={lo} --top dsk_mux_formal -f files.f")
--pycode-end--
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
