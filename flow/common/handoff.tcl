source flow/common/load.tcl

check_endpoints
report_stage handoff
write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
