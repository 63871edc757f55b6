# DEF of a stage's database, for sign-off and the pictures
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
