# DEF and netlist of a stage's database, for the open tools and the checks.
# env: STAGE_DB, OUT

read_db $::env(STAGE_DB)
write_def $::env(OUT).def
write_verilog $::env(OUT).v
