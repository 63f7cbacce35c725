# Apiary-SF timing ECO: setup and the steps that every round repeats

source flow/common.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco/reports

# 937.5 MHz
# The SDC takes its period from here and scales the port budgets with it.
set clock_tree_built 1
set clock_period 1066.7

# limits of the late change, in percent
set change_limit 3.0
set slvt_limit 28.0

source flow/rounds.tcl
