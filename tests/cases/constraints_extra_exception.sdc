# Added to a copy of the partition's functional constraints: a false path inside the lane domain
# that no row of the constraints document names
set_false_path -from [get_pins u_capture.vld_q/CLK] -to [get_pins u_dqout.vld_q/D]
