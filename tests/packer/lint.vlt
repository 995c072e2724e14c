`verilator_config

// the kit's cell models are not ours to lint
lint_off -file "*asap7sc7p5t_*"

// the word count and the low length bits of a header follow from its length,
// so the spine checks them and the units behind it leave them unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_pk_spine.sv" -match "*'pk_hdr_words'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_hdr_collect.sv" -match "*_hdr_words'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_hdr_collect.sv" -match "*_hdr_length'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_packer.sv" -match "*'head_words'*"

// only partitions 1 and 2 of an arm may change lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_pk_spine.sv" -match "*'req_lane'*"

// writer 2 takes no raw rows, so its raw inputs are left unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_packer_writer.sv" -match "*'take_raw'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_packer_writer.sv" -match "*'raw_word'*"

// only the sign of the distance between the arms' next blocks is read
lint_off -rule UNUSEDSIGNAL -file "*rtl/mce_hdr_collect.sv" -match "*'apart'*"
