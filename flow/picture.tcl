# Small layout picture of a placed level for the run records
read_db $::env(ODB)
save_image -resolution $::env(RESOLUTION) $::env(PNG)
