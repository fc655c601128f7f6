# Bench faults of the metal-only change

# Base rule: a cone of one track over L_CUT[0] is tagged
[[fault]]
name = "tag_one_track"
build = "sh eco/faults/tag_condition.sh one_track"
fails = "bench:run/test=first_event"

# Bit 1 of the count lost: cones of two or three tracks are never tagged
[[fault]]
name = "tag_bit1_lost"
build = "sh eco/faults/tag_condition.sh bit1_lost"
fails = "bench:run/test=first_event"

# Bit 4 of the count lost: a full list of 16 is never tagged
[[fault]]
name = "tag_bit4_lost"
build = "sh eco/faults/tag_condition.sh bit4_lost"
fails = "bench:run/test=first_event"
