`verilator_config

// writer 2 takes no raw rows, so its raw inputs are left unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_packer_writer.sv" -match "*'take_raw'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_packer_writer.sv" -match "*'raw_word'*"
