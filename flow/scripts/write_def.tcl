# DEF of a saved stage, for tools that can't read the database
read_db $::env(DEF_ODB)
write_def $::env(DEF_FILE)
