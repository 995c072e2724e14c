`verilator_config

// the kit's cell model behind the clock gate wrapper
lint_off -file "*asap7sc7p5t_*"

// scan is stitched after placement, and the partition never reads the high block bit
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile.sv" -match "*'bus_block'*"

// inputs and sums that only some fitter counts use
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile.sv" -match "*'bus_config'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'moment_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'corner_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'far_corner'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'diff_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'span_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'gradient_corners'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_sums.sv" -match "*'top_right'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_sums.sv" -match "*'origin'*"

// low bits below an arithmetic shift and high bits past the gradient range
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'product_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'shifted'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_predict.sv" -match "*'low'*"

// only colors 0 of the first and last pixel of row 0 and each channel are read by the sums
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_sums.sv" -match "*'row'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_sums.sv" -match "*'last_row'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_sums.sv" -match "*'row_index'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_tile_fit.sv" -match "*'gradient_channel'*"

// the block spacing assertion looks back over 15 edges
lint_off -rule TICKCOUNT -file "*rtl/mce_tile.sv"
