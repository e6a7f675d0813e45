# the modes of the 120 MHz levels (base, wear revision, change 1): the constraints' core period is their
# default, 8.333 ns. The grade pantin_cgp_140 names the same files with CORE_PERIOD = 7.142.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
