# Top global route: no crosstalk cures

# Leave out laypnr's cures of nets that switching neighbours throw
# Its repair_design put 30,328 buffers on the top's nets into and along the lanes against crosstalk,
# which no limit of the specification or the sign-off asks for. repair_timing then took 4,911 of them
# out of the long corridor links to meet the clock, and its last step put 4,307 back untimed: misses of
# 112 to 223 ps at the end of the stage (runs T13, T14, T17). Without the cures the stage ends with
# 148 design buffers and +59 ps. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
