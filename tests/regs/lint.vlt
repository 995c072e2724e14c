`verilator_config

// the synchronizers in the register block are cleared by the same reset that the block uses synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/mce_regs.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/mce_core_cfg.sv"

// only CONFIG's fields and the STATUS clear bit are written
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_regs.sv" -match "*'reg_wdata'*"
