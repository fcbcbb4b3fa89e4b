# Export a stage database as DEF

read_db $::env(DESIGN_DB)
write_def $::env(DEF_OUT)
